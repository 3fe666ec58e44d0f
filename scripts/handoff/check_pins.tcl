set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
source [file join [file dirname [info script]] pin_sides.tcl]

set failed 0
proc fail {text} {
    incr ::failed
    puts "FAIL $text"
}

# the LEF must read in OpenROAD
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(LEF)
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    puts "FAIL $::env(LEF) has no macro $level"
    exit 1
}

# pins and outline as the LEF states them
set stream [open $::env(LEF)]
set text [read $stream]
close $stream
set pins {}
set supplies 0
set outline {}
set section ""
foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} [string map {; ""} $line]]
    switch -- [lindex $words 0] {
        PIN {
            set section pin
            set name [lindex $words 1]
            set direction ""
            set use SIGNAL
            set shapes {}
        }
        DIRECTION {
            set direction [string tolower [lindex $words 1]]
        }
        USE {
            set use [lindex $words 1]
        }
        LAYER {
            set layer [lindex $words 1]
        }
        RECT {
            if {$section eq "pin"} {
                lappend shapes [concat $layer [lrange $words 1 4]]
            } elseif {$section eq "obs" && ![llength $outline]} {
                lassign [lrange $words 1 4] x0 y0 x1 y1
                set outline [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1] [list $x1 $y0]]
            }
        }
        POLYGON {
            if {$section eq "obs" && ![llength $outline]} {
                foreach {x y} [lrange $words 1 end] {
                    lappend outline [list $x $y]
                }
            }
        }
        END {
            if {$section eq "pin" && [lindex $words 1] eq $name} {
                if {$use in {POWER GROUND}} {
                    incr supplies
                } else {
                    lappend pins [list $name $direction $shapes]
                }
                set section ""
            } elseif {$section eq "obs"} {
                set section ""
            }
        }
        OBS {
            set section obs
        }
    }
}
if {![llength $outline]} {
    puts "FAIL $::env(LEF) has no obstruction that gives the outline"
    exit 1
}
if {[llength [$master getMTerms]] != [llength $pins] + $supplies} {
    fail "OpenROAD reads [llength [$master getMTerms]] pins of $level, the text holds [expr {[llength $pins] + $supplies}]"
}

# the table, from the final database
set stream [open $::env(TABLE)]
set lines [split [string trim [read $stream]] \n]
close $stream
set table_outline [lrange [lindex $lines 1] 1 end]
set expected {}
foreach line [lrange $lines 3 end] {
    dict set expected [lindex $line 0] $line
}
set same [expr {[llength $table_outline] == [llength $outline]}]
foreach table_value [join $table_outline] lef_value [join $outline] {
    if {$same && abs($table_value - $lef_value) > 0.001} {
        set same 0
    }
}
if {!$same} {
    fail "outline of the table ($table_outline) differs from the LEF's ($outline)"
}

set fields {direction side layer offset order}
set seen {}
foreach row [pin_rows [outline_edges $outline] $pins] {
    set name [lindex $row 0]
    lappend seen $name
    if {![dict exists $expected $name]} {
        fail "$name is in the LEF but not in the table"
        continue
    }
    set wanted [dict get $expected $name]
    foreach field $fields index {1 2 3 4 5} {
        set have [lindex $row $index]
        set want [lindex $wanted $index]
        if {$field eq "offset" ? abs($have - $want) > 0.001 : $have ne $want} {
            fail "$name: $field $want in the table, $have in the LEF"
        }
    }
}
foreach name [dict keys $expected] {
    if {$name ni $seen} {
        fail "$name is in the table but not in the LEF"
    }
}

if {$failed} {
    puts "pin order of $level: $failed differences between [file tail $::env(TABLE)] and [file tail $::env(LEF)]"
    exit 1
}
puts "pin order of $level: [llength $pins] signal pins and $supplies supply pins agree between [file tail $::env(TABLE)] and [file tail $::env(LEF)]"
