set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set out $::env(OUT)
source [file join [file dirname [info script]] pin_sides.tcl]

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
if {[$block getName] ne $level} {
    error "$::env(DATABASE) holds [$block getName], not $level"
}
proc um {value} {
    format %.3f [expr {$value / $::dbu}]
}
file mkdir $out

# outline, the L of the die area or its rectangle
set outline {}
set corners [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$corners size]} {incr i} {
    set point [$corners get $i]
    lappend outline [list [um [$point getX]] [um [$point getY]]]
}
if {[lindex $outline 0] eq [lindex $outline end]} {
    set outline [lrange $outline 0 end-1]
}
set edges [outline_edges $outline]
set die [$block getDieArea]

# signal pins and their shapes
set pins {}
set supplies {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    if {![llength $shapes]} {
        error "port [$bterm getName] has no pin shape"
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        # the supply's straps on the pin layers, where the chip's grid lands
        foreach swire [[$bterm getNet] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] in $::env(POWER_LAYERS)} {
                    lappend shapes [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
                }
            }
        }
        lappend supplies [list [$bterm getName] [$bterm getSigType] $shapes]
    } else {
        lappend pins [list [$bterm getName] [string tolower [$bterm getIoType]] $shapes [$bterm getSigType]]
    }
}

# pin table
set table [open $out/${level}_pins.txt w]
puts $table "pins of $level from $::env(DATABASE), offsets in um from the lower or left end of each edge"
puts $table "outline $outline"
puts $table [format_pin_row {name direction side layer offset order}]
foreach row [pin_rows $edges $pins] {
    puts $table [format_pin_row $row]
}
close $table

# abstract
# Obstructions fill the outline on every routing layer up to the level's
# top layer, so the notch of the L stays open. The kit's technology has no
# OVERLAP layer, so the L is given by the obstruction polygons alone.
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
    if {[$layer getName] eq $::env(OBSTRUCTION_TOP)} {
        break
    }
}
set lef [open $out/$level.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "UNITS\n  DATABASE MICRONS [expr {int($dbu)}] ;\nEND UNITS\n"
puts $lef "MACRO $level"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $level 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
puts $lef "  SYMMETRY X Y ;"
foreach pin $pins {
    lassign $pin name direction shapes use
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION [string toupper $direction] ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    foreach shape $shapes {
        puts $lef "      LAYER [lindex $shape 0] ;"
        puts $lef "        RECT [lrange $shape 1 4] ;"
    }
    puts $lef "    END"
    puts $lef "  END $name"
}
set supply_layers $::env(POWER_LAYERS)
foreach supply $supplies {
    lassign $supply name use shapes
    set kept [lsearch -all -inline -regexp $shapes "^([join $supply_layers |]) "]
    foreach layer $supply_layers {
        if {![llength [lsearch -all -inline -index 0 -exact $kept $layer]]} {
            error "supply $name has no pin shape on $layer"
        }
    }
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION INOUT ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    foreach layer $supply_layers {
        puts $lef "      LAYER $layer ;"
        foreach shape [lsort -unique [lsearch -all -inline -index 0 -exact $kept $layer]] {
            puts $lef "        RECT [lrange $shape 1 4] ;"
        }
    }
    puts $lef "    END"
    puts $lef "  END $name"
}
if {![llength $supplies]} {
    error "$level has no supply pins"
}
puts $lef "  OBS"
foreach layer $routing_layers {
    puts $lef "    LAYER $layer ;"
    if {[llength $outline] == 4} {
        puts $lef "      RECT 0.000 0.000 [um [$die dx]] [um [$die dy]] ;"
    } else {
        puts $lef "      POLYGON [join $outline] ;"
    }
}
puts $lef "  END"
puts $lef "END $level\n\nEND LIBRARY"
close $lef
puts "abstract: [llength $pins] signal pins, [llength $supplies] supply pins on $supply_layers, obstructions on $routing_layers"
