set widest_spread 150
set longest_launch 700
set design $::env(DESIGN)

set failed 0
proc fail {text} {
    incr ::failed
    puts "FAIL $text"
}

# pointers the RTL declares: each gray_pointer instance and the width of its
# Gray register, as elaborated by Yosys
set expected {}
set stream [open $::env(EXPECTED)]
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*wire width (\d+) \\(\S+)\.gray_q$} $line -> width name]} {
        dict set expected $name $width
    }
}
close $stream
if {![dict size $expected]} {
    puts "FAIL the RTL of $design declares no Gray pointer, or $::env(EXPECTED) was not read"
    exit 1
}

# measured rows, one file per mode and corner
set measured {}
foreach file $::env(ROWS) {
    if {![file exists $file]} {
        fail "no measurement $file"
        continue
    }
    set stream [open $file]
    foreach row [split [string trim [read $stream]] \n] {
        if {[llength $row]} {
            lassign $row name clocks mode corner bits spread launch state
            dict set measured [list $name $mode $corner] $row
        }
    }
    close $stream
}

set header [format "%-48s %-20s %-5s %-4s %4s %9s %9s  %s" "pointer bus" clocks mode corn bits spread launch result]
set lines {}
foreach name [lsort -dictionary [dict keys $expected]] {
    foreach mode $::env(MODES) {
        foreach corner $::env(CORNERS) {
            set key [list $name $mode $corner]
            if {![dict exists $measured $key]} {
                fail "$name at $corner/$mode: declared in the RTL but missing from the report"
                lappend lines [format "%-48s %-20s %-5s %-4s %4s %9s %9s  %s" $name - $mode $corner - - - MISSING]
                continue
            }
            lassign [dict get $measured $key] name clocks mode corner bits spread launch state
            set result PASS
            if {$state ne "measured"} {
                fail "$name at $corner/$mode: not every bit was measured"
                set result FAIL
            }
            if {$bits != [dict get $expected $name]} {
                fail "$name at $corner/$mode: $bits bits synchronized, the RTL's pointer has [dict get $expected $name]"
                set result FAIL
            }
            if {$spread > $widest_spread} {
                fail "$name at $corner/$mode: spread $spread ps, over $widest_spread ps"
                set result FAIL
            }
            if {$launch > $longest_launch} {
                fail "$name at $corner/$mode: launch to synchronizer $launch ps, over $longest_launch ps"
                set result FAIL
            }
            lappend lines [format "%-48s %-20s %-5s %-4s %4d %9.1f %9.1f  %s" $name $clocks $mode $corner $bits $spread $launch $result]
        }
    }
}
foreach key [dict keys $measured] {
    if {![dict exists $expected [lindex $key 0]]} {
        fail "[lindex $key 0] is measured but the RTL declares no such pointer"
    }
}

set partitions [lsort -unique [lmap name [dict keys $expected] {lindex [split $name .] 0}]]
set report [open $::env(REPORT) w]
puts $report "Gray pointer buses of $design, measured flat on the final layouts (times in ps)"
puts $report "spread: widest difference of arrival between the bits at the first synchronizer stage, limit $widest_spread"
puts $report "launch: from the source register's clock pin to the first synchronizer stage, limit $longest_launch"
puts $report "pointers in the RTL: [dict size $expected], under [join $partitions {, }]\n"
puts $report $header
puts $report [join $lines \n]
close $report

puts $header
puts [join $lines \n]
if {$failed} {
    puts "Gray bus report of $design: $failed faults"
    exit 1
}
puts "Gray bus report of $design: [dict size $expected] pointer buses within $widest_spread ps of spread and $longest_launch ps from launch in every mode and corner"
