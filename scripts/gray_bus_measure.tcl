# Gray pointer buses at their first synchronizer stage. The script that
# sources this file defines fail.

proc arrival {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return ""
    }
    return $value
}

proc clock_names {pin} {
    join [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]] ,
}

# Each first stage of a pointer synchronizer is traced back to the register
# that launches its bit, which must be a bit of one Gray pointer. The result
# is {pointer {{bit launch_clock_pin data_pin capture_clock_pin synchronizer} ...}}.
proc gray_pointer_buses {} {
    set buses {}
    foreach cell [get_cells -hierarchical *_pointer_sync*stage1_q*] {
        set name [get_full_name $cell]
        if {![regexp {^(.*_pointer_sync)\.stage1_q\[(\d+)\]} $name -> synchronizer bit]} {
            fail "$name is no bit of a pointer synchronizer"
            continue
        }
        set data [get_pins -of_objects $cell -filter "lib_pin_name == D"]
        set sources {}
        foreach start [get_fanin -to $data -startpoints_only -flat] {
            if {[$start is_top_level_port]} {
                fail "$synchronizer bit $bit is reached from the port [get_full_name $start]"
                continue
            }
            set instance [get_full_name [$start instance]]
            if {[regexp {^(.*u_(write|read)_pointer)\.gray\[(\d+)\]} $instance -> pointer]} {
                lappend sources [list $pointer [get_pins $instance/CLK]]
            } else {
                fail "$synchronizer bit $bit is also reached from $instance"
            }
        }
        if {[llength $sources] != 1} {
            fail "$synchronizer bit $bit has [llength $sources] Gray pointer registers behind it, not one"
            continue
        }
        lassign [lindex $sources 0] pointer clock_pin
        set capture_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        dict lappend buses $pointer [list $bit $clock_pin $data $capture_pin $synchronizer]
    }
    return $buses
}

# {launch spread complete} of one bus, in the session's time unit. Launch to
# D counts from the edge at the source register's clock pin, late on both.
# Spread compares late arrivals with late ones and early with early, because
# the bits share their clock path, so the derates between early and late on
# it are no spread between the bits.
proc gray_bus_timing {pointer bits} {
    # A full search first: queried one pin at a time, the flat design at the
    # top left whole buses of one partition instance without arrivals.
    if {![info exists ::gray_bus_searched]} {
        sta::redirect_string_begin
        report_checks -path_delay min_max
        sta::redirect_string_end
        set ::gray_bus_searched 1
    }
    set launch 0.0
    set spread 0.0
    set complete 1
    foreach side {max min} {
        set latest ""
        set earliest ""
        foreach entry $bits {
            lassign $entry bit clock_pin data
            set times [list [arrival $data arrival_${side}_rise] [arrival $data arrival_${side}_fall]]
            set edge [arrival $clock_pin arrival_max_rise]
            if {"" in $times || $edge eq ""} {
                fail "$pointer bit $bit has no $side arrival at [get_full_name $data] ($times) or no clock edge at [get_full_name $clock_pin] ($edge)"
                set complete 0
                continue
            }
            set late [tcl::mathfunc::max {*}$times]
            set early [tcl::mathfunc::min {*}$times]
            if {$latest eq "" || $late > $latest} {
                set latest $late
            }
            if {$earliest eq "" || $early < $earliest} {
                set earliest $early
            }
            if {$side eq "max"} {
                set launch [expr {max($launch, $late - $edge)}]
            }
        }
        if {$latest ne ""} {
            set spread [expr {max($spread, $latest - $earliest)}]
        }
    }
    return [list $launch $spread $complete]
}
