set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set mode $::env(MODE)
set widest_leaf 100

# cell views of the corner
suppress_msg 1212
set corner_tag [dict get {slow SS fast FF} $corner]
# A sequential view given in SEQUENTIAL_LIBERTY replaces the kit's of the same name.
set sequential [expr {[info exists ::env(SEQUENTIAL_LIBERTY)] ? $::env(SEQUENTIAL_LIBERTY) : ""}]
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        set library asap7sc7p5t_[format $group $vt $corner_tag]
        set replaced [lsearch -inline $sequential */$library]
        read_liberty [expr {$replaced ne "" ? $replaced : "$platform/lib/NLDM/$library"}]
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

# partition exceptions
# Each partition's SDC of the mode (PARTITION_SDC, as CELL=FILE) runs again for
# every instance of the cell, in a child interpreter whose object queries look
# below the instance and whose clocks are the top's clocks at the same ports.
# Only its exceptions and case analysis are applied. Its clocks, port delays,
# drivers, loads, uncertainty and derating are dropped, because the top's reach
# the partition through its pins. Any other command fails the check.
set applied_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis set_disable_timing}
set dropped_commands {set_clock_uncertainty set_clock_latency set_clock_transition set_propagated_clock set_timing_derate
                      set_driving_cell set_drive set_input_transition set_load set_input_delay set_output_delay}
set port_budget_helper /opt/signoff/sdc.tcl

# OpenSTA parses each calling command as a list to name an exception's SDC
# line, so these calls avoid {*} expansion.
proc in_instance {instance command args} {
    sta::set_current_instance $instance
    try {
        return [uplevel #0 [linsert $args 0 $command]]
    } finally {
        sta::set_current_instance [sta::top_instance]
    }
}

proc instance_ports {instance args} {
    set quiet [expr {"-quiet" in $args}]
    set found {}
    foreach pattern [lsearch -all -inline -not -exact [concat {*}$args] -quiet] {
        set pins [get_pins -quiet [get_full_name $instance]/$pattern]
        if {![llength $pins] && !$quiet} {
            error "port $pattern not found on [get_full_name $instance]"
        }
        lappend found {*}$pins
    }
    return $found
}

proc instance_direction {instance direction} {
    get_pins -of_objects $instance -filter "direction == $direction"
}

# The clocks at the leaf pins that a port's own net reaches inside the instance.
proc clocks_at_port {instance port} {
    set net [in_instance $instance get_nets -quiet [get_property $port lib_pin_name]]
    set clocks {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property $pin is_hierarchical]} {
            set clocks [concat $clocks [get_property $pin clocks]]
        }
    }
    return [lsort -unique $clocks]
}

proc partition_clock {instance args} {
    upvar #0 partition_clocks clocks
    set name ""
    set sources {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        switch -- [lindex $args $i] {
            -name {set name [lindex $args [incr i]]}
            -period - -waveform - -comment {incr i}
            -add {}
            default {lappend sources {*}[lindex $args $i]}
        }
    }
    set found {}
    foreach source $sources {
        set found [concat $found [clocks_at_port $instance $source]]
        if {$name eq ""} {
            set name [get_property $source lib_pin_name]
        }
    }
    if {![llength $found]} {
        error "no clock of the top reaches the pins of its clock $name"
    }
    dict set clocks $name [lsort -unique $found]
    dropped create_clock
}

proc partition_clocks {args} {
    upvar #0 partition_clocks clocks
    set found {}
    foreach pattern [lsearch -all -inline -not -exact [concat {*}$args] -quiet] {
        set matched [dict filter $clocks key $pattern]
        if {![dict size $matched] && "-quiet" ni $args} {
            error "clock $pattern is not defined"
        }
        dict for {name list} $matched {
            lappend found {*}$list
        }
    }
    return [lsort -unique $found]
}

proc applied {instance command args} {
    incr ::applied_count
    eval [linsert $args 0 in_instance $instance $command]
}

proc dropped {command args} {
    incr ::dropped_count
}

set partition_sdc [expr {[info exists ::env(PARTITION_SDC)] ? $::env(PARTITION_SDC) : ""}]
set constrained {}
foreach entry $partition_sdc {
    if {![regexp {^([^=]+)=(.+)$} $entry -> cell file]} {
        fail "partition constraints: $entry is not CELL=FILE"
        continue
    }
    set instances [get_cells -quiet -hierarchical -filter "ref_name == $cell"]
    if {![llength $instances]} {
        fail "partition constraints: $design has no instance of $cell"
    }
    foreach instance $instances {
        set name [get_full_name $instance]
        lappend constrained $name
        set partition_clocks {}
        set applied_count 0
        set dropped_count 0
        set child [interp create]
        $child eval {rename source tcl_source}
        $child eval [list set port_budget_helper $port_budget_helper]
        $child eval {
            proc source {file} {
                if {[file normalize $file] ne $::port_budget_helper} {
                    uplevel 1 [list tcl_source $file]
                }
            }
        }
        foreach command {get_cells get_pins get_nets} {
            $child alias $command in_instance $instance $command
        }
        foreach command {get_property get_full_name get_name get_lib_cells} {
            $child alias $command $command
        }
        $child alias get_ports instance_ports $instance
        $child alias all_inputs instance_direction $instance input
        $child alias all_outputs instance_direction $instance output
        $child alias create_clock partition_clock $instance
        $child alias get_clocks partition_clocks
        $child alias all_clocks partition_clocks *
        $child eval {proc at_mean_arrival {clock} {list -clock $clock}}
        $child eval {proc mean_clock_arrival {clock args} {return 0.0}}
        foreach command $applied_commands {
            $child alias $command applied $instance $command
        }
        foreach command $dropped_commands {
            $child alias $command dropped $command
        }
        if {[catch {$child eval [list source $file]} message]} {
            fail "partition constraints of $name from $file: $message"
        } else {
            puts "note $name: $applied_count exception commands of $file applied, $dropped_count clock and port commands dropped"
        }
        interp delete $child
    }
}
foreach block $blocks {
    if {[get_full_name $block] ni $constrained} {
        fail "[get_full_name $block] has no partition constraints, so its exceptions are missing"
    }
}

# The hand-off Gray bus report loads the flat design up to here and takes
# its own measurements.
if {[info exists ::flat_design_only] && $::flat_design_only} {
    return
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
