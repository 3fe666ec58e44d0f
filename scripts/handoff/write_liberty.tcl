set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)

# cell views of the one corner
# With several corners in one session every view gets the slow
# clock-to-output, so each corner has a session of its own.
source $platform/liberty_suppressions.tcl
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
foreach library $::env(LIBERTY) {
    read_liberty $library
}

read_db $::env(DATABASE)
read_spef $::env(SPEF)

# The view is written from the hand-off SDC less its driving cells, since
# write_timing_model counts the clock port's driver into every arc.
set stream [open $::env(SDC)]
set constraints [read $stream]
close $stream
set view_sdc [file rootname $::env(OUT)].view.sdc
set stream [open $view_sdc w]
puts $stream [join [lsearch -all -inline -not -regexp [split $constraints \n] {^set_driving_cell }] \n]
close $stream
read_sdc $view_sdc
file delete $view_sdc

# ports whose arcs rest on the SRAM's typical-only view
set sram_cells [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x128"]
set estimates {}
if {[llength $sram_cells]} {
    set sram_names [lmap cell $sram_cells {get_full_name $cell}]
    # clock ports whose clock reaches an SRAM
    set sram_clock_ports {}
    foreach cell $sram_cells {
        foreach pin [get_pins -of_objects $cell] {
            foreach clock [get_property $pin clocks] {
                foreach source [get_property $clock sources] {
                    lappend sram_clock_ports [get_full_name $source]
                }
            }
        }
    }
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            if {$name in $sram_clock_ports} {
                lappend estimates $name
            }
            continue
        }
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            if {[get_full_name [$pin instance]] in $sram_names} {
                lappend estimates $name
                break
            }
        }
    }
    foreach port [all_outputs] {
        foreach pin [get_fanin -to $port -startpoints_only -flat] {
            if {[$pin is_top_level_port]} {
                continue
            }
            if {[get_full_name [$pin instance]] in $sram_names} {
                lappend estimates [get_full_name $port]
                break
            }
        }
    }
    set estimates [lsort -unique $estimates]
}

set written [file rootname $::env(OUT)].raw.lib
set library_name [expr {$mode eq "func" ? "${level}_$corner" : "${level}_${mode}_$corner"}]
write_timing_model -library_name $library_name -cell_name $level $written

# notes in the view
set note "$level in $mode mode at $corner_tag, from $::env(DATABASE) and its extracted parasitics"
if {[llength $sram_cells]} {
    append note ". SRAM timing rests on the typical-only fakeram_256x128 model (derated 10% each way), so pins marked estimate are estimates"
}
set stream [open $written]
set lines [split [read $stream] \n]
close $stream
file delete $written
set out [open $::env(OUT) w]
set pins {}
set clock_pins {}
set timed {}
set trees {}
set pin ""
foreach line $lines {
    if {[regexp {^\s*comment\s*:} $line]} {
        set line "  comment                        : \"$note\";"
    }
    puts $out $line
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        lappend pins $pin
        if {$pin in $estimates} {
            puts $out "      /* estimate: this pin's timing rests on the typical-only SRAM model */"
        }
    }
    if {$pin ne "" && [regexp {^\s*clock : true} $line]} {
        lappend clock_pins $pin
    }
    if {$pin ne "" && [regexp {^\s*related_pin} $line]} {
        dict set timed $pin 1
    }
    if {$pin ne "" && [regexp {timing_type : (min|max)_clock_tree_path} $line -> side]} {
        dict set trees $pin $side 1
    }
}
close $out

# every port in the view, a clock tree path on each clock pin
set failed 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {$name ni $pins} {
        puts "FAIL $name is missing from the view"
        incr failed
    }
}
foreach pin $clock_pins {
    if {![dict exists $trees $pin min] || ![dict exists $trees $pin max]} {
        puts "FAIL clock pin $pin has no clock tree path in the view"
        incr failed
    }
}
set untimed [lsearch -all -inline -not -regexp [lmap pin $pins {expr {[dict exists $timed $pin] || $pin in $clock_pins ? "" : $pin}}] {^$}]
puts "view of $level in $mode at $corner: [llength $pins] pins, [llength $clock_pins] clocks, [dict size $timed] pins timed against a clock, [llength $estimates] marked estimate"
if {[llength $untimed]} {
    puts "note: no arc to a clock (constant in the mode, or bounded only by a crossing limit): [lsort -dictionary $untimed]"
}
if {$failed} {
    exit 1
}
