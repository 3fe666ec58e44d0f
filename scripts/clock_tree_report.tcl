set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set mode $::env(MODE)

# targets in ps: insertion, skew
# The top is measured flat across its partitions. A partition's rx_rclk tree
# gets 330 ps of the 350, because the top's stub to its pin takes up to 20.
set targets {
    calmar_ll {core_clk {595 100} tx_clk {595 100} rx_rclk* {350 80}}
    lane_* {core_clk {400 50} tx_clk {400 50} rx_rclk {330 80}}
}
set widest_leaf 100

# cell views of the corner
if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
} else {
    suppress_msg 1212
}
set corner_tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner_tag]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# design
# A database is read in openroad, one level alone; netlists are read in sta,
# where each partition's SPEF goes to its instance as PATH=FILE.
if {[info exists ::env(DATABASE)]} {
    read_db $::env(DATABASE)
    set design [[ord::get_db_block] getName]
} else {
    foreach netlist $::env(NETLISTS) {
        read_verilog $netlist
    }
    set design $::env(DESIGN)
    link_design $design
}

# parasitics
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : ""}]
if {$parasitics ne ""} {
    foreach entry $parasitics {
        if {[regexp {^([^=]+)=(.+)$} $entry -> instance file]} {
            read_spef -path $instance $file
        } else {
            read_spef $entry
        }
    }
} elseif {[info exists ::env(DATABASE)]} {
    puts "note: no SPEF given, so parasitics are estimated from the placement"
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    puts "FAIL parasitics: no SPEF given for the netlists"
    exit 1
}

# clock-path transition limits
# The SDC's set_max_transition -clock_path is noted as it is read, because
# OpenSTA keeps no query for it.
set clock_slew_limits {}
rename set_max_transition set_max_transition_of_sdc
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set positional [lsearch -all -inline -not -glob $args -*]
        lappend ::clock_slew_limits [lindex $positional 0] [lmap clock [lindex $positional 1] {get_name $clock}]
    }
    set_max_transition_of_sdc {*}$args
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set failed 0
proc fail {text} {
    incr ::failed
    puts "FAIL $text"
}

proc ps {value} {
    format %.1f $value
}

proc arrival {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return ""
    }
    return $value
}

# the top is read flat
set blocks [get_cells -quiet -hierarchical -filter "ref_name =~ lane_*"]
foreach block $blocks {
    if {[get_property $block is_hierarchical] ne "1"} {
        fail "[get_full_name $block] is read as a timing view, so the top is not flat"
    }
}

set limits {}
foreach {pattern entries} $targets {
    if {[string match $pattern $design]} {
        set limits $entries
    }
}

# tree pins
# Each sink is traced back through the cells that carry its clock, up to the
# port. The driver of a sink's net shows whether a tree was built: the port
# itself, or one net over widest_leaf sinks, means that none was.
set driver_of {}
set sink_count {}
set tree_pins {}
set gate_of {}
proc trace {pin} {
    set net [$pin net]
    if {$net eq "NULL"} {
        return ""
    }
    set driver [lindex [sta::net_driver_pins $net] 0]
    if {$driver eq ""} {
        return ""
    }
    set name [get_full_name $driver]
    if {[dict exists $::gate_of $name]} {
        return $name
    }
    dict set ::gate_of $name ""
    dict set ::tree_pins $name $driver
    if {[$driver is_top_level_port]} {
        return $name
    }
    set instance [$driver instance]
    set gate ""
    if {[string match ICG* [get_property $instance ref_name]]} {
        set gate [get_full_name $instance]
    }
    foreach input [get_pins -of_objects $instance -filter "direction == input"] {
        if {[llength [get_property $input clocks]]} {
            dict set ::tree_pins [get_full_name $input] $input
            trace $input
            if {$gate eq ""} {
                set gate [dict get $::gate_of [get_full_name [lindex [sta::net_driver_pins [$input net]] 0]]]
            }
        }
    }
    dict set ::gate_of $name $gate
    return $name
}

set report {}
set untreed {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set source [get_full_name [lindex [get_property $clock sources] 0]]
    set sinks [get_pins -quiet [all_registers -clock $clock -clock_pins]]
    set drivers {}
    set latest ""
    set earliest ""
    set stopped {}
    set excused 0
    set times {}
    set group_times {}
    foreach sink $sinks {
        dict set tree_pins [get_full_name $sink] $sink
        set driver [trace $sink]
        dict incr drivers $driver
        set time [arrival $sink arrival_max_rise]
        set sink_name [get_full_name $sink]
        if {[regexp {^(u_lane\d)/} $sink_name -> group]} {
        } elseif {[string match fakeram* [get_property [$sink instance] ref_name]]} {
            set group srams
        } else {
            regexp {^([^./]+)} $sink_name -> group
            if {[dict get $gate_of $driver] ne ""} {
                append group " gated"
            }
        }
        if {$time ne ""} {
            dict lappend group_times $group $time
        }
        if {$time eq ""} {
            # OpenSTA passes no edge through a clock gate whose enable is held
            # by a constant, so registers behind a gate held open in this mode
            # are left out; the same tree is measured in the mode that clocks it.
            set gate [dict get $gate_of $driver]
            if {$gate ne "" && [arrival [get_pins $gate/GCLK] arrival_max_rise] eq ""} {
                incr excused
            } else {
                lappend stopped [get_full_name $sink]
            }
            continue
        }
        lappend times $time
    }

    # insertion counts from the block pin, past the port's driver
    set source_arrival 0.0
    if {[dict exists $tree_pins $source]} {
        set port_arrival [arrival [dict get $tree_pins $source] arrival_max_rise]
        if {$port_arrival ne ""} {
            set source_arrival $port_arrival
        }
    }
    if {[llength $times]} {
        set latest [expr {[tcl::mathfunc::max {*}$times] - $source_arrival}]
        set earliest [expr {[tcl::mathfunc::min {*}$times] - $source_arrival}]
    }
    dict for {driver count} $drivers {
        if {$driver eq ""} {
            continue
        }
        if {[[dict get $tree_pins $driver] is_top_level_port] || $count > $widest_leaf} {
            lappend untreed "$clock_name ($driver drives $count clock pins)"
            break
        }
    }

    set target ""
    foreach {pattern pair} $limits {
        if {[string match $pattern $clock_name]} {
            set target $pair
        }
    }
    if {![llength $sinks]} {
        fail "$clock_name at $corner/$mode: no register or SRAM clock pin is clocked"
        continue
    }
    if {[llength $stopped]} {
        fail "$clock_name at $corner/$mode: [llength $stopped] clock pins get no edge, for example [lrange $stopped 0 2]"
    }
    if {$latest eq ""} {
        continue
    }
    set skew [expr {$latest - $earliest}]
    set result PASS
    if {$target ne ""} {
        lassign $target insertion_limit skew_limit
        if {$latest > $insertion_limit} {
            fail "$clock_name at $corner/$mode: insertion [ps $latest] ps over $insertion_limit ps"
            set result FAIL
        }
        if {$skew > $skew_limit} {
            fail "$clock_name at $corner/$mode: skew [ps $skew] ps over $skew_limit ps"
            set result FAIL
        }
        set target "[lindex $target 0]/[lindex $target 1]"
    } else {
        set target "none"
        set result "-"
    }
    lappend report [format "%-10s %-6s %-6s %7d %10s %8s %10s  %s" $clock_name $corner $mode [expr {[llength $sinks] - $excused}] \
        [ps $latest] [ps $skew] $target $result]
    # arrivals by group of sinks: partitions, SRAMs, and the top's units with
    # and without a clock gate
    if {[dict size $group_times] > 1} {
        foreach group [lsort [dict keys $group_times]] {
            set group_list [dict get $group_times $group]
            lappend report [format "  %-30s %7d  earliest %7s  latest %7s" $group [llength $group_list] \
                [ps [expr {[tcl::mathfunc::min {*}$group_list] - $source_arrival}]] \
                [ps [expr {[tcl::mathfunc::max {*}$group_list] - $source_arrival}]]]
        }
    }
    if {$excused} {
        puts "note: $clock_name at $corner/$mode: $excused clock pins behind clock gates held open by a constant get no edge in OpenSTA and are left out"
    }
}

# clock-tree slew
foreach {limit clocks} $clock_slew_limits {
    set worst 0.0
    set over {}
    foreach clock $clocks {
        foreach name [dict keys $tree_pins] {
            set pin [dict get $tree_pins $name]
            if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock] < 0} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {[string is double -strict $slew] && $slew > $limit} {
                lappend over "$name [ps $slew] ps"
            }
            if {[string is double -strict $slew] && $slew > $worst} {
                set worst $slew
            }
        }
    }
    if {[llength $over]} {
        fail "clock slew of $clocks at $corner/$mode: [llength $over] tree pins over $limit ps, worst [ps $worst] ps, for example [lrange $over 0 2]"
    } else {
        puts "clock slew of $clocks at $corner/$mode: worst [ps $worst] ps, limit $limit ps"
    }
}

set header [format "%-10s %-6s %-6s %7s %10s %8s %10s  %s" clock corner mode sinks "insertion" skew target result]
puts $header
puts [join $report \n]

# Each session of a corner and mode adds its lines to one report.
if {[info exists ::env(REPORT)]} {
    set fresh [expr {![file exists $::env(REPORT)]}]
    set stream [open $::env(REPORT) a]
    if {$fresh} {
        puts $stream "Clock trees of $design, in ps: insertion from the block pin to every register and SRAM clock pin, skew among them\n"
        puts $stream $header
    }
    puts $stream [join $report \n]
    close $stream
}

if {[llength $untreed]} {
    fail "clock tree of $design is missing, so the figures above are those of unbuffered nets: [join $untreed {, }]"
}
if {$failed} {
    puts "clock tree of $design at $corner/$mode: $failed checks failed"
    exit 1
}
puts "clock tree of $design at $corner/$mode: every clock within its targets"
