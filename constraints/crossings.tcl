# synchronizer first stages
set synchronizer_inputs {}
foreach cell [get_cells -hierarchical *stage1_q*] {
    if {![llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == RESETN"]]} {
        lappend synchronizer_inputs {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
}

# Each synchronizer first stage samples a register of another clock, so its input is held to the crossing bound and has no hold check.
set_max_delay 700 -ignore_clock_latency -to $synchronizer_inputs
set_false_path -hold -to $synchronizer_inputs

# reset synchronizers
set reset_sync_pins [get_pins -of_objects [get_cells -hierarchical *stage*_q*] -filter "lib_pin_name == RESETN"]

# A reset synchronizer is cleared at any time by a port or by another clock's reset state and released through its own two stages, so its reset pins are held to the crossing bound alone.
set_max_delay 700 -ignore_clock_latency -to $reset_sync_pins
set_false_path -hold -to $reset_sync_pins
