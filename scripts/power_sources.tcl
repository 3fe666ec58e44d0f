# bump array
# Each rail has a bump every 50 um both ways, and the two rails are staggered
# by half that, so VDD sits at (25 + 50i, 25 + 50j) um and VSS at (50 + 50i,
# 50 + 50j) um. A bump is a 16 um pad, and counts only where the whole pad lies
# on the L-shaped die.
set pitch 50.0
set pad 16.0
set rails {VDD 25.0 VSS 50.0}

# outline
# In openroad with DATABASE set, the die and the M9 straps come from the top's
# database. In tclsh, OUTLINE gives the planned width, height and notch in um.
set straps {}
if {[info exists ::env(DATABASE)]} {
    read_db $::env(DATABASE)
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set width [expr {[$die xMax] / $dbu}]
    set height [expr {[$die yMax] / $dbu}]
    set points [[$block getDieAreaPolygon] getPoints]
    set notch_x $width
    set notch_y $height
    for {set i 0} {$i < [$points size]} {incr i} {
        set point [$points get $i]
        set x [expr {[$point getX] / $dbu}]
        set y [expr {[$point getY] / $dbu}]
        if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
            set notch_x $x
            set notch_y $y
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] eq "M9"} {
                    dict lappend straps [$net getName] [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
                }
            }
        }
    }
} else {
    lassign $::env(OUTLINE) width height notch
    set notch_x [expr {$width - $notch}]
    set notch_y [expr {$height - $notch}]
}

proc on_die {x0 y0 x1 y1} {
    expr {$x0 >= 0 && $y0 >= 0 && $x1 <= $::width && $y1 <= $::height && !($x1 > $::notch_x && $y1 > $::notch_y)}
}

# source points
# With straps, points lie every 2 um along each M9 strap of the rail under the
# pad, over the pad's whole height; without them, one at the pad's centre,
# where the grid must then run a strap of that rail.
puts "\[power\]"
foreach {rail offset} $rails {
    set found {}
    for {set x $offset} {$x < $width} {set x [expr {$x + $pitch}]} {
        for {set y $offset} {$y < $height} {set y [expr {$y + $pitch}]} {
            set half [expr {$pad / 2}]
            if {![on_die [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]} {
                continue
            }
            if {![dict size $straps]} {
                lappend found [format {["M9", %.2f, %.2f]} $x $y]
                continue
            }
            set under 0
            foreach strap [expr {[dict exists $straps $rail] ? [dict get $straps $rail] : {}}] {
                lassign $strap sx0 sy0 sx1 sy1
                if {$sx1 > $x - $half && $sx0 < $x + $half && $sy0 <= $y && $sy1 >= $y} {
                    # the pad touches the strap along its whole height: a point
                    # every 2 um of the strap under the pad
                    for {set dy [expr {1 - $half}]} {$dy < $half} {set dy [expr {$dy + 2.0}]} {
                        set py [expr {$y + $dy}]
                        if {$py >= $sy0 && $py <= $sy1} {
                            lappend found [format {["M9", %.2f, %.2f]} [expr {($sx0 + $sx1) / 2}] $py]
                        }
                    }
                    incr under
                }
            }
            if {!$under} {
                error "no M9 strap of $rail runs under the pad at ($x, $y)"
            }
        }
    }
    # one line a puts: openroad's output garbles a long string
    puts "sources.$rail = \["
    foreach point $found {
        puts "    $point,"
    }
    puts "\]"
}
