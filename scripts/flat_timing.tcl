set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set mode $::env(MODE)
set widest_leaf 100

# cell views of the corner
suppress_msg 1212
set corner_tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner_tag]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# netlists of both levels
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
set design $::env(DESIGN)
link_design $design

set failed 0
proc fail {text} {
    incr ::failed
    puts "FAIL $text"
}

set blocks [get_cells -quiet -hierarchical -filter "ref_name =~ lane_*"]
foreach block $blocks {
    if {[get_property $block is_hierarchical] ne "1"} {
        fail "[get_full_name $block] has no netlist, so the top is not flat"
    }
}

# parasitics, each partition's SPEF on its instance as PATH=FILE
if {![info exists ::env(PARASITICS)] || $::env(PARASITICS) eq ""} {
    puts "FAIL parasitics: no SPEF given"
    exit 1
}
foreach entry $::env(PARASITICS) {
    if {[regexp {^([^=]+)=(.+)$} $entry -> instance file]} {
        read_spef -path $instance $file
    } else {
        read_spef $entry
    }
}
report_parasitic_annotation

# clock trees
# A tree is missing where a register's clock net is the port's own net, or
# one net serves more than widest_leaf registers. The clocks then stay ideal,
# and the slack is only that of the placement.
set untreed {}
set drivers {}
foreach sink [all_registers -clock_pins] {
    set net [$sink net]
    if {$net eq "NULL"} {
        continue
    }
    set driver [lindex [sta::net_driver_pins $net] 0]
    if {$driver ne ""} {
        dict incr drivers [get_full_name $driver]
        if {[$driver is_top_level_port] && [get_full_name $driver] ni $untreed} {
            lappend untreed [get_full_name $driver]
        }
    }
}
dict for {driver count} $drivers {
    if {$count > $widest_leaf && $driver ni $untreed} {
        lappend untreed $driver
    }
}

# constraints
# With a tree, the SDC's port budgets count from the mean clock arrival.
if {![llength $untreed]} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {![llength $untreed]} {
    set_propagated_clock [all_clocks]
}

# slack
proc ps {seconds} {
    format %.1f [sta::time_sta_ui $seconds]
}
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "/dev/null"}]
report_checks -path_delay max -group_path_count 10 -format end > $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
foreach check {setup hold} delay {max min} {
    set worst [sta::worst_slack_cmd $delay]
    set total [sta::total_negative_slack_cmd $delay]
    if {abs($worst) > 1e20} {
        fail "$check at $corner/$mode: no path was timed"
        continue
    }
    puts [format "%s %s/%s: worst slack %s ps, total negative slack %s ps" $check $corner $mode [ps $worst] [ps $total]]
    if {$worst < 0} {
        set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
        fail "$check slack at $corner/$mode is [ps $worst] ps, at [get_full_name [$path pin]]"
    }
}

if {[llength $untreed]} {
    fail "clock tree of $design is missing, so clocks stay ideal: register clock pins hang on [lrange $untreed 0 4]"
}
if {$failed} {
    puts "flat timing of $design at $corner/$mode: $failed checks failed"
    exit 1
}
puts "flat timing of $design at $corner/$mode: no negative slack"
