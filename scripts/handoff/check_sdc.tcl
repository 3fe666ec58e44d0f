set level $::env(LEVEL)
set sdc $::env(SDC)

set failed 0
proc fail {text} {
    incr ::failed
    puts "FAIL $text"
}

# The constraints stand alone: nothing sourced, every budget a number.
set stream [open $sdc]
set text [read $stream]
close $stream
foreach pattern {{^\s*source\s} reference_pin at_mean_arrival mean_clock_arrival {\$::env}} {
    set found [lsearch -all -inline -regexp [split $text \n] $pattern]
    if {[llength $found]} {
        fail "$sdc is not resolved, [llength $found] lines match $pattern, first: [lindex $found 0]"
    }
}

# hand-off netlist and views
suppress_msg 1212
foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $level

# A warning while the SDC is read, such as a name that matches nothing, fails.
set sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_unwatched
proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_unwatched $id $message
}
set read_failed [catch {read_sdc $sdc} message]
rename ::sta::sta_warn {}
rename ::sta::sta_warn_unwatched ::sta::sta_warn
if {$read_failed} {
    fail "$sdc does not read: $message"
}
foreach warning $sdc_warnings {
    fail "$sdc: $warning"
}

# clocking and endpoints
if {![check_setup -multiple_clock -no_clock -loops -generated_clocks]} {
    fail "check_setup finds clocking errors"
}
# An endpoint held only by a crossing bound (set_max_delay on a reset pin)
# counts as constrained when a path to it is timed.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listing [sta::redirect_string_end]
set open {}
foreach line [split $listing \n] {
    if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
        continue
    }
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
        set pin [get_ports -quiet $endpoint]
    }
    set bounded [find_timing_paths -to $pin -path_delay max]
    if {![llength $bounded] || [[lindex $bounded 0] slack] > 1e20} {
        lappend open $endpoint
    }
}
if {[llength $open]} {
    fail "[llength $open] unconstrained endpoints, for example [lrange $open 0 9]"
}

if {$failed} {
    puts "constraints [file tail $sdc] of $level: $failed checks failed"
    exit 1
}
puts "constraints [file tail $sdc] of $level: read cleanly on [file tail $::env(NETLIST)], no unconstrained endpoint"
