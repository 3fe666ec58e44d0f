# flat design of both levels, with each partition's exceptions
set ::flat_design_only 1
source [file join [file dirname [info script]] .. flat_timing.tcl]
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] .. gray_bus_measure.tcl]

# buses
# A bus is named by its pointer, as the RTL names the gray_pointer instance.
set buses [gray_pointer_buses]
if {![dict size $buses]} {
    fail "no Gray pointer synchronizer was found in $design"
}

# launch and spread
set rows {}
dict for {pointer bits} $buses {
    lassign [gray_bus_timing $pointer $bits] launch spread complete
    lassign [lindex $bits 0] bit clock_pin data capture_pin synchronizer
    set clocks "[clock_names $clock_pin]>[clock_names $capture_pin]"
    lappend rows [list [string map {/ .} $pointer] $clocks $mode $corner [llength $bits] \
        [format %.1f $spread] [format %.1f $launch] [expr {$complete ? "measured" : "incomplete"}]]
}

if {[llength $untreed]} {
    fail "clock tree of $design is missing, so launch times are those of unbuffered nets: [lrange $untreed 0 4]"
}

# Each session's rows go to their own file; the table is put together from
# all of them and from the RTL's list of pointers.
set stream [open $::env(ROWS) w]
foreach row $rows {
    puts $stream $row
}
close $stream
puts "Gray buses of $design at $corner/$mode: [llength $rows] buses measured, $failed faults"
exit [expr {$failed ? 1 : 0}]
