set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)

# cell views of the corner
source $platform/liberty_suppressions.tcl
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
foreach library $::env(LIBERTY) {
    read_liberty $library
}

read_db $::env(DATABASE)
read_spef $::env(SPEF)

# constraints as sign-off reads them
# A warning while the SDC is read (a name that matches nothing) stops the run.
set ::clock_tree_built 1
set sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_unwatched
proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_unwatched $id $message
}
read_sdc $::env(SDC)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_unwatched ::sta::sta_warn
if {[llength $sdc_warnings]} {
    puts "FAIL $::env(SDC) does not read cleanly:\n[join $sdc_warnings \n]"
    exit 1
}
set_propagated_clock [all_clocks]

# mean clock arrival at the registers, in ps
set means {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    dict set means $clock [mean_clock_arrival $clock]
}

# Port budgets that count from a reference pin become plain numbers from
# the ideal edge: an input delay grows by the clock's mean arrival, and an
# output delay shrinks by it.
set written [file rootname $::env(OUT)].raw
write_sdc -no_timestamp $written
set stream [open $written]
set lines [split [read $stream] \n]
close $stream
file delete $written

set resolved 0
set out [open $::env(OUT) w]
puts $out "# $level, mode $mode, corner $corner ($corner_tag), from $::env(SDC) on $::env(DATABASE)"
puts $out "# Port budgets count from the mean clock arrival at the registers, which is written into each delay:"
dict for {clock mean} $means {
    puts $out [format "#   %-10s %8.1f ps" $clock $mean]
}
foreach line $lines {
    if {[regexp {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{[^\}]*\}\] (.*)$} \
            $line -> command kind value clock options ports]} {
        set mean [dict get $means $clock]
        set value [expr {$kind eq "input" ? $value + $mean : $value - $mean}]
        set line [format "%s %.4f -clock \[get_clocks {%s}\] %s%s" $command $value $clock $options $ports]
        incr resolved
    }
    if {[regexp {reference_pin|^\s*source\s} $line]} {
        puts "FAIL unresolved line in the written constraints: $line"
        exit 1
    }
    puts $out $line
}
close $out
puts "constraints of $level in $mode at $corner: $resolved port delays resolved against the mean clock arrival, written to $::env(OUT)"
