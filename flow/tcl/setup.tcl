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

proc set_flow_derates {} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  if {$::level eq "calmar_ll"} {
    set_timing_derate -cell_delay -early 0.95 [get_lib_cells */fakeram_256x128]
    set_timing_derate -cell_delay -late 1.05 [get_lib_cells */fakeram_256x128]
  }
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
