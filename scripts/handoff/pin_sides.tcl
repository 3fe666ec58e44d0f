# Pin sides on a rectilinear outline, shared by the pin table and its check
# against the LEF. Coordinates are in um. An edge on the bounding box takes
# the compass side it faces; an edge inside it (the notch of the L) takes
# notch_ and the side it faces.

proc outline_edges {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set top [tcl::mathfunc::max {*}$ys]

    # winding, for the outward side of each edge
    set area 0.0
    set count [llength $points]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] x0 y0
        lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
        set area [expr {$area + $x0 * $y1 - $x1 * $y0}]
    }
    set clockwise [expr {$area < 0}]

    set edges {}
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] x0 y0
        lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
        if {$x0 == $x1 && $y0 == $y1} {
            continue
        }
        # outward normal of a counter-clockwise outline is (dy, -dx)
        set nx [expr {$y1 - $y0}]
        set ny [expr {$x0 - $x1}]
        if {$clockwise} {
            set nx [expr {-$nx}]
            set ny [expr {-$ny}]
        }
        if {$x0 == $x1} {
            set facing [expr {$nx > 0 ? "east" : "west"}]
            set outer [expr {$x0 == $left || $x0 == $right}]
        } else {
            set facing [expr {$ny > 0 ? "north" : "south"}]
            set outer [expr {$y0 == $bottom || $y0 == $top}]
        }
        set name [expr {$outer ? $facing : "notch_$facing"}]
        lappend edges [list $name [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
    }
    return $edges
}

# {side offset distance} of a box {x0 y0 x1 y1}: the nearest edge to its
# centre, and the centre's offset from the edge's lower or left end
proc box_side {edges box} {
    lassign $box bx0 by0 bx1 by1
    set cx [expr {($bx0 + $bx1) / 2.0}]
    set cy [expr {($by0 + $by1) / 2.0}]
    set best {}
    foreach edge $edges {
        lassign $edge name ex0 ey0 ex1 ey1
        set px [expr {min(max($cx, $ex0), $ex1)}]
        set py [expr {min(max($cy, $ey0), $ey1)}]
        set distance [expr {hypot($cx - $px, $cy - $py)}]
        set offset [expr {$ex0 == $ex1 ? $cy - $ey0 : $cx - $ex0}]
        if {$best eq "" || $distance < [lindex $best 2] - 1e-6} {
            set best [list $name $offset $distance]
        }
    }
    return $best
}

# Rows {name direction side layer offset order} of pins given as
# {name direction {{layer x0 y0 x1 y1} ...}}. A pin of several shapes is
# placed by the shape nearest the outline.
proc pin_rows {edges pins} {
    set placed {}
    foreach pin $pins {
        lassign $pin name direction shapes
        set chosen {}
        foreach shape $shapes {
            set side [box_side $edges [lrange $shape 1 4]]
            if {$chosen eq "" || [lindex $side 2] < [lindex $chosen 2] - 1e-6} {
                set chosen [concat $side [lindex $shape 0]]
            }
        }
        lassign $chosen side offset distance layer
        lappend placed [list $name $direction $side $layer [format %.3f $offset]]
    }
    set rows {}
    foreach side [lsort -unique [lmap row $placed {lindex $row 2}]] {
        set order 0
        foreach row [lsort -real -index 4 [lsort -dictionary -index 0 [lsearch -all -inline -index 2 -exact $placed $side]]] {
            lappend rows [concat $row [incr order]]
        }
    }
    return $rows
}

proc format_pin_row {row} {
    format "%-28s %-7s %-12s %-5s %10s %6s" {*}$row
}
