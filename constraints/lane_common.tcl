# uncertainty
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 90 [get_clocks {rx_rclk tx_clk}]
set_clock_uncertainty -hold 10 [all_clocks]

# variation
source [file join [file dirname [info script]] lane_variation.tcl]

# drivers and loads
# The timing views are written with WRITING_VIEWS set, because write_timing_model would add the port driver to every arc.
if {![info exists ::env(WRITING_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# core_clk interface
set inside [expr {0.55 * [get_property [get_clocks core_clk] period]}]
set outside [at_mean_arrival core_clk]
set core_inputs [get_ports {core_srst_n rxl_pop rxl_realign txl_block* txl_write cfg_lane_id* cfg_rx_invert}]
set core_outputs [get_ports {rxl_block* rxl_marker txl_ready txl_low sts_*}]
set_input_delay {*}$outside -max $inside $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $inside $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# tx_clk interface
set inside [expr {0.55 * [get_property [get_clocks tx_clk] period]}]
set outside [at_mean_arrival tx_clk]
set sequencer_inputs [get_ports {tx_srst_n txs_start txs_os_insert txs_os_kind*}]
set_input_delay {*}$outside -max $inside $sequencer_inputs
set_input_delay {*}$outside -min 0 $sequencer_inputs
set_output_delay {*}$outside -max $inside [get_ports txs_avail]
set_output_delay {*}$outside -min 0 [get_ports txs_avail]

# scan chains
foreach {clock chains} {core_clk {0 1 2} rx_rclk {3 4} tx_clk {5}} {
    set inside [expr {0.55 * [get_property [get_clocks $clock] period]}]
    set outside [at_mean_arrival $clock]
    foreach chain $chains {
        set_input_delay {*}$outside -max $inside [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$outside -max $inside [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
    }
}

source [file join [file dirname [info script]] crossings.tcl]

# fifo words
set elastic_words [get_cells -hierarchical *u_elastic_buffer*g_entry*entry_q*]
set transmit_words [get_cells -hierarchical *u_tx_fifo*g_entry*entry_q*]

# A FIFO word is read only after its write pointer has passed a synchronizer, so the path from the storage to the reading clock is held to the crossing bound and has no hold check.
set_max_delay 700 -ignore_clock_latency -from $elastic_words -to [get_clocks core_clk]
set_false_path -hold -from $elastic_words -to [get_clocks core_clk]
set_max_delay 700 -ignore_clock_latency -from $transmit_words -to [get_clocks tx_clk]
set_false_path -hold -from $transmit_words -to [get_clocks tx_clk]
