set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
# FLOW_CORNERS names the corners of a session that repairs at several, slow
# first; otherwise the session has the one corner FLOW_CORNER.
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : $corner}]
set corner [lindex $corners 0]

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "calmar_ll"} {
  read_lef $platform/lef/fakeram_256x128.lef
  foreach footprint {lane_east lane_north} {
    read_lef $::env(FLOW_BUILD_ROOT)/$footprint/$footprint.lef
  }
}

# timing views
source $platform/liberty_suppressions.tcl
if {[llength $corners] > 1} {
  define_corners {*}$corners
  # The FF and SS views of a few XOR, XNOR and half-adder cells list their
  # arcs under different conditions; each corner still times its own view.
  suppress_message STA 1111
}
foreach view_corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
  set corner_tag [dict get {slow SS typical TT fast FF} $view_corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner_tag]
    }
  }
  if {$level eq "calmar_ll"} {
    # the SRAM has a typical view only, used at every corner
    read_liberty {*}$corner_option $platform/lib/NLDM/fakeram_256x128.lib
    foreach footprint {lane_east lane_north} {
      read_liberty {*}$corner_option $::env(FLOW_BUILD_ROOT)/$footprint/${footprint}_$view_corner.lib
    }
  }
}

proc save_stage {name} {
  write_db $::build/$name.odb
  puts "saved $::build/$name.odb"
}

proc load_stage {name} {
  read_db $::build/$name.odb
}

# constraints
# A constraint that matches nothing is only a warning in OpenSTA, so every
# warning raised while the SDC is read stops the flow.
proc read_constraints {sdc} {
  set ::sdc_warnings {}
  rename ::sta::sta_warn ::sta::sta_warn_unwatched
  proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_unwatched $id $message
  }
  set failed [catch {read_sdc $sdc} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_unwatched ::sta::sta_warn
  if {$failed} {
    error $result
  }
  if {[llength $::sdc_warnings] > 0} {
    error "constraints in $sdc do not apply cleanly:\n[join $::sdc_warnings \n]"
  }
}

# DFFHQx4 has no scan twin; the rest follows the platform's list.
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
}

proc set_flow_parasitics {} {
  source $::platform/setRC.tcl
  # clock nets are routed on M5, not at the platform's average clock wire
  set_wire_rc -clock -layer M5
}

# extracted parasitics, the same rules at every corner
proc read_flow_spef {spef} {
  foreach view_corner $::corners {
    read_spef {*}[expr {[llength $::corners] > 1 ? [list -corner $view_corner] : {}}] $spef
  }
}

# the derates of the level's constraints, from the same file
proc set_flow_derates {} {
  set prefix [expr {$::level eq "calmar_ll" ? "calmar_ll" : "lane"}]
  source [file join [file dirname $::env(FLOW_SDC)] ${prefix}_variation.tcl]
}


# check_setup also counts an endpoint that only a set_max_delay bounds, such
# as a partition's reset pin; those are kept out of the error.
proc check_constraints {} {
  if {![check_setup -multiple_clock -no_clock -loops -generated_clocks]} {
    error "check_setup found clocking errors"
  }
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set listing [utl::teeStringEnd]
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
    if {[llength $bounded] == 0 || [[lindex $bounded 0] slack] > 1e20} {
      lappend open $endpoint
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] unconstrained endpoints, for example [lrange $open 0 9]"
  }
}

proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins are unconnected, for example [lrange $open 0 4]"
  }
}

# area of standard cells and of blocks, in um2, and the core that holds them
proc area_summary {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set cells 0.0
  set blocks 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set blocks [expr {$blocks + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core 0.0
  foreach row [$block getRows] {
    set core [expr {$core + [[$row getBBox] area] / $dbu / $dbu}]
  }
  return [dict create cells $cells blocks $blocks rows $core]
}

# setup and hold at each corner, and each clock's latency once the tree is built
proc report_stage {stage} {
  file mkdir $::build/reports
  set report [open $::build/reports/$stage.rpt w]
  puts $report "$::level after $stage, 5% OCV\n"
  puts $report [format "%-8s %-6s %10s %12s %9s" corner check "WNS (ps)" "TNS (ps)" failing]
  foreach view_corner $::corners {
    set scene [expr {[llength $::corners] > 1 ? [list -scenes $view_corner] : {}}]
    foreach delay {max min} {
      # path ends live only until the next search, so the slack is taken at once
      set worst 1e6
      foreach path_end [find_timing_paths {*}$scene -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set worst [expr {min($worst, [$path_end slack] * 1e12)}]
      }
      set total 0.0
      set failing 0
      foreach path_end [find_timing_paths {*}$scene -path_delay $delay -slack_max 0 -group_path_count 1000000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set total [expr {$total + [$path_end slack] * 1e12}]
        incr failing
      }
      set line [format "%-8s %-6s %10.1f %12.1f %9d" $view_corner [dict get {max setup min hold} $delay] \
        $worst $total $failing]
      puts $report $line
      puts "$stage: $line"
    }
  }

  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    puts $report "\nclock latency from the port to the register clock pins, rising edge (ps)"
    puts $report [format "%-8s %-9s %8s %10s %8s" corner clock shortest insertion skew]
    foreach view_corner $::corners {
      foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        utl::teeStringBegin
        report_clock_latency -clocks $clock {*}[expr {[llength $::corners] > 1 ? [list -scenes $view_corner] : {}}]
        set listing [utl::teeStringEnd]
        regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew} $listing -> shortest longest skew
        set line [format "%-8s %-9s %8.1f %10.1f %8.1f" $view_corner $clock $shortest $longest $skew]
        puts $report $line
        puts "$stage: $line"
      }
    }
  }
  close $report
}

# A pin inside the die is not snapped to a track by the pin placer, and one
# off its track has no access for the router. This moves such a pin's centre
# onto the nearest track of its layer, across the layer's direction.
proc place_pin_on_track {name layer x y} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
    set position [expr {round($y * $dbu)}]
  } else {
    set tracks [$grid getGridX]
    set position [expr {round($x * $dbu)}]
  }
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $position) < abs($best - $position)} {
      set best $track
    }
  }
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set y [expr {double($best) / $dbu}]
  } else {
    set x [expr {double($best) / $dbu}]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y]
}

# Supply straps that run out to an edge end short of the edge pins beside
# them. A pin placed on the track next to a strap touches it (a short, and a
# bent shape on that layer). A strap closer than near um to a pin (the wide-wire
# spacing on M5 is 0.072 um) then stops clearance um before the pin's inner end,
# and the vias under the removed piece go with it. Returns the number of
# straps cut.
proc clear_straps_at_pins {{near 0.08} {clearance 0.12} {block_clearance 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round($clearance * $dbu)}]
  set reach [expr {round($near * $dbu)}]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [$bterm getName] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $gap $reach $reach port]
      }
    }
  }
  # With block_clearance, the signal pins of hardened blocks count too. A
  # strap that runs on a block pin's own track has to stop far enough short of
  # it for the route to come in on that layer from the side, so these pins
  # take the wider clearance, and a strap that ends within it is cut too.
  if {$block_clearance > 0} {
    set block_gap [expr {round($block_clearance * $dbu)}]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
          continue
        }
        set mpins [[$iterm getMTerm] getMPins]
        if {[llength $mpins] == 0} {
          continue
        }
        set layer [[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer]
        set box [$iterm getBBox]
        lappend pins [list "[$inst getName]/[[$iterm getMTerm] getName]" $layer [$box xMin] [$box yMin] \
          [$box xMax] [$box yMax] $block_gap $block_gap $reach block]
      }
    }
  }
  # pins by layer, so that a strap is held only against pins on its own layer
  set pins_on {}
  foreach pin $pins {
    dict lappend pins_on [[lindex $pin 1] getName] $pin
  }
  set edits {}
  set doomed [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          continue
        }
        set layer [$sbox getTechLayer]
        set x0 [$sbox xMin]; set y0 [$sbox yMin]; set x1 [$sbox xMax]; set y1 [$sbox yMax]
        set vertical [expr {$y1 - $y0 > $x1 - $x0}]
        set keep [list $x0 $y0 $x1 $y1]
        set hit {}
        if {![dict exists $pins_on [$layer getName]]} {
          continue
        }
        foreach pin [dict get $pins_on [$layer getName]] {
          lassign $pin name pin_layer px0 py0 px1 py1 gap reach lateral kind
          # A block pin's wider reach runs along the strap only, so that a
          # strap on a neighbouring track stays, and holds against straps
          # alone: the landing shapes of a supply via stack in a port buffer
          # strip feed its rows and stay.
          if {$kind eq "block" && max($x1 - $x0, $y1 - $y0) < 1000} {
            continue
          }
          # touching, or closer than near
          set reach_x [expr {$vertical ? $lateral : $reach}]
          set reach_y [expr {$vertical ? $reach : $lateral}]
          if {$px0 >= $x1 + $reach_x || $px1 <= $x0 - $reach_x || $py0 >= $y1 + $reach_y || $py1 <= $y0 - $reach_y} {
            continue
          }
          lassign $keep kx0 ky0 kx1 ky1
          if {$vertical} {
            if {($py0 + $py1) < ($y0 + $y1)} {
              set ky0 [expr {max($ky0, $py1 + $gap)}]
            } else {
              set ky1 [expr {min($ky1, $py0 - $gap)}]
            }
          } else {
            if {($px0 + $px1) < ($x0 + $x1)} {
              set kx0 [expr {max($kx0, $px1 + $gap)}]
            } else {
              set kx1 [expr {min($kx1, $px0 - $gap)}]
            }
          }
          set keep [list $kx0 $ky0 $kx1 $ky1]
          lappend hit $name
        }
        if {[llength $hit] == 0} {
          continue
        }
        lassign $keep kx0 ky0 kx1 ky1
        if {$kx1 <= $kx0 || $ky1 <= $ky0} {
          error "clear_straps_at_pins: [join $hit {, }] would leave nothing of a [$net getName] strap"
        }
        # vias on this strap outside the piece that stays
        foreach via [$swire getWires] {
          if {![$via isVia]} {
            continue
          }
          set vx [expr {([$via xMin] + [$via xMax]) / 2}]
          set vy [expr {([$via yMin] + [$via yMax]) / 2}]
          if {$vx >= $x0 && $vx <= $x1 && $vy >= $y0 && $vy <= $y1 &&
              !($vx >= $kx0 && $vx <= $kx1 && $vy >= $ky0 && $vy <= $ky1)} {
            dict set doomed $via 1
          }
        }
        lappend edits [list $net $swire $sbox $layer $keep $hit]
      }
    }
  }
  # The supply pins on the removed pieces go, and those along a whole strap
  # are cut back with it.
  set pin_edits {}
  foreach net [lsort -unique [lmap edit $edits {lindex $edit 0}]] {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set boxes {}
        set modified 0
        foreach box [$bpin getBoxes] {
          set shape [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          foreach edit $edits {
            lassign $edit edit_net swire sbox layer keep hit
            lassign $keep kx0 ky0 kx1 ky1
            lassign $shape box_layer bx0 by0 bx1 by1
            if {$edit_net ne $net || $box_layer ne $layer || $bx0 < [$sbox xMin] || $bx1 > [$sbox xMax] ||
                $by0 < [$sbox yMin] || $by1 > [$sbox yMax]} {
              continue
            }
            if {$bx1 <= $kx0 || $bx0 >= $kx1 || $by1 <= $ky0 || $by0 >= $ky1} {
              set shape {}
            } else {
              set shape [list $layer [expr {max($bx0, $kx0)}] [expr {max($by0, $ky0)}] \
                [expr {min($bx1, $kx1)}] [expr {min($by1, $ky1)}]]
            }
            break
          }
          if {$shape ne [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            incr modified
          }
          if {$shape ne {}} {
            lappend boxes $shape
          }
        }
        if {$modified} {
          lappend pin_edits [list $bterm $bpin $boxes $modified]
        }
      }
    }
  }

  # Shapes change only once all are read.
  foreach via [dict keys $doomed] {
    odb::dbSBox_destroy $via
  }
  set pin_shapes 0
  foreach pin_edit $pin_edits {
    lassign $pin_edit bterm bpin boxes modified
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $boxes {
      odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus $status
    incr pin_shapes $modified
  }
  foreach edit $edits {
    lassign $edit net swire sbox layer keep hit
    lassign $keep kx0 ky0 kx1 ky1
    set x0 [$sbox xMin]; set y0 [$sbox yMin]; set x1 [$sbox xMax]; set y1 [$sbox yMax]
    set type [$sbox getWireShapeType]
    odb::dbSBox_destroy $sbox
    odb::dbSBox_create $swire $layer $kx0 $ky0 $kx1 $ky1 $type
    puts [format "clear_straps_at_pins: %s strap on %s at %.3f %.3f %.3f %.3f um now %.3f %.3f %.3f %.3f um (pins %s)" \
      [$net getName] [$layer getName] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$kx0 / double($dbu)}] \
      [expr {$ky0 / double($dbu)}] [expr {$kx1 / double($dbu)}] [expr {$ky1 / double($dbu)}] [join $hit {, }]]
  }
  puts "clear_straps_at_pins: [llength $edits] straps cut, [dict size $doomed] vias removed, $pin_shapes supply pin shapes cut or removed"
  return [llength $edits]
}

# Output ports driven by a cell other than a buffer (or a tie cell): a port
# buffer isolates the block's own logic from the port (sign-off's port-buffer
# rule).
proc unbuffered_output_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} {
      continue
    }
    # a partition's or an SRAM's pin is its own boundary
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] && ![$master isBlock] && ![regexp {^(BUF|TIE)} [$master getName]]} {
        lappend ports $bterm
      }
    }
  }
  return $ports
}

# A buffer between a port and its net; the buffer stands at (x, y) in dbu.
proc buffer_output_port {bterm x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set base "port_buffer_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]"
  set inst [odb::dbInst_create $block $master $base]
  # The port's own name goes to the net between buffer and port, or the
  # netlist would join the port to the buffer's input.
  set net [$bterm getNet]
  if {[$net getName] eq [$bterm getName]} {
    $net rename "${base}_in"
  }
  set port_net [$block findNet [$bterm getName]]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block [$bterm getName]]
  } else {
    set port_net [odb::dbNet_create $block "${base}_out"]
  }
  $bterm disconnect
  $bterm connect $port_net
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $port_net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# The partitions as their current LEF gives them. A database keeps the masters
# of the LEFs it was built from, so a partition repaired later (such as supply
# straps cut back at its edge pins) reaches the top's database only when its
# instances take the master of the LEF read again.
proc refresh_block_masters {lef_files} {
  set db [ord::get_db]
  set swapped 0
  set fresh {}
  foreach lef_file $lef_files {
    # A database that took these masters once already holds a library of the
    # file's name, so a later refresh reads a copy under a new name.
    set name [file tail $lef_file]
    set copy 0
    while {[$db findLib $name] ne "NULL"} {
      incr copy
      set name "[file rootname [file tail $lef_file]]_$copy.lef"
    }
    if {$copy > 0} {
      file mkdir $::build/refreshed_lefs
      file copy -force $lef_file $::build/refreshed_lefs/$name
      set lef_file $::build/refreshed_lefs/$name
    }
    set lib [odb::read_lef $db $lef_file]
    if {$lib eq "NULL" || $lib eq ""} {
      error "refresh_block_masters: $lef_file could not be read"
    }
    foreach master [$lib getMasters] {
      dict set fresh [$master getName] $master
      foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq [$master getName] && [$inst getMaster] ne $master} {
          if {![$inst swapMaster $master]} {
            error "refresh_block_masters: [$inst getName] cannot take the master of $lef_file"
          }
          incr swapped
        }
      }
    }
  }
  # The old masters of those names go once no instance uses them, so that a
  # reader of the database that looks a master up by name finds the new one
  # (with the old one still in the database, sign-off's macros check found
  # lane_north's VDD and VSS pins different from its LEF).
  set removed 0
  set used {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set used [$inst getMaster] 1
  }
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {[dict exists $fresh [$master getName]] && [dict get $fresh [$master getName]] ne $master &&
          ![dict exists $used $master]} {
        odb::dbMaster_destroy $master
        incr removed
      }
    }
  }
  puts "refresh_block_masters: $swapped instances take the masters of [join $lef_files {, }]; $removed old masters removed"
  return $swapped
}
