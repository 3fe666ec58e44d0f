# Routing of the nets that an ECO touched, and of those only.
#
# The detailed router has no mode for a subset of nets: on a routed database
# it works through every tile of the die in each pass, whatever changed. So,
# before it runs, every routed net that the ECO did not touch is held: its
# wire is copied shape for shape into special wiring of its own net and the
# net is marked special, which the router reads as fixed metal of that net
# and does not route. The router's writer destroys a special net's regular
# wire, so each held net's wire is detached while the router runs and
# attached again afterwards, unchanged; the copies are then removed and the
# nets are regular again.

# the wire's shapes as {layer x0 y0 x1 y1} rectangles and {via x y} vias
proc wire_shapes {wire} {
  set tech [ord::get_db_tech]
  set shapes {}
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {$via eq "NULL"} {
          error "wire_shapes: a via without a master on [[$wire getNet] getName]"
        }
        lassign [$shape getViaXY] x y
        lappend shapes [list via $via $x $y]
      } else {
        lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  # The path iterator passes over the router's patches (RECT), each written
  # as a path of its own: layer, point, then four offsets from the point.
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) != 14} {
      continue
    }
    if {$i < 3 || ([$wire getOpcode [expr {$i - 3}]] & 0x1f) != 0 ||
        ([$wire getOpcode [expr {$i - 2}]] & 0x1f) != 4 || ([$wire getOpcode [expr {$i - 1}]] & 0x1f) != 5} {
      error "wire_shapes: a patch on [[$wire getNet] getName] that does not follow its own path and point"
    }
    set layer [odb::dbTechLayer_getTechLayer $tech [$wire getData [expr {$i - 3}]]]
    set x [$wire getData [expr {$i - 2}]]
    set y [$wire getData [expr {$i - 1}]]
    set offsets {}
    for {set j 0} {$j < 4} {incr j} {
      lappend offsets [$wire getData [expr {$i + $j}]]
    }
    lassign $offsets dx0 dy0 dx1 dy1
    lappend shapes [list rect $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
  }
  return $shapes
}

# Holds every signal net outside the given dict of names; returns the held
# nets, each with its detached wire (NULL for a net without one).
proc hold_untouched_nets {touched} {
  set block [ord::get_db_block]
  set held {}
  set shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
      continue
    }
    if {[llength [$net getSWires]] > 0} {
      error "hold_untouched_nets: [$net getName] already has special wiring"
    }
    # A net without a wire that the ECO did not touch needs none (one pin,
    # or pins that meet), and is held as it is.
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      $net clearGuides
      $net setSpecial
      lappend held [list $net NULL]
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $shape - layer x0 y0 x1 y1
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
      }
      incr shapes
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    lappend held [list $net $wire]
  }
  puts "eco: [llength $held] nets held as fixed wiring ($shapes shapes)"
  return $held
}

proc release_held_nets {held} {
  foreach pair $held {
    lassign $pair net wire
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      error "release_held_nets: the router gave the held net [$net getName] a wire"
    }
    if {$wire ne "NULL"} {
      $wire attach $net
    }
  }
  puts "eco: [llength $held] held nets released"
}

# A partition's geometry as the router sees it: size, pins and obstructions
# (not the signal type, which the flow sets on clock pins).
proc master_fingerprint {master} {
  set print [list [$master getWidth] [$master getHeight]]
  foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
    lappend print [$mterm getName] [$mterm getIoType]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend print [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend print [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return $print
}
proc lef_master_fingerprint {lef_file name} {
  set scratch [odb::dbDatabase_create]
  odb::read_lef $scratch $::platform/lef/asap7_tech_1x_201209.lef
  set lib [odb::read_lef $scratch $lef_file]
  set master [$lib findMaster $name]
  if {$master eq "NULL"} {
    error "eco: $lef_file has no macro $name"
  }
  set print [master_fingerprint $master]
  odb::dbDatabase_destroy $scratch
  return $print
}
