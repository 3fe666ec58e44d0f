set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]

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

# timing views of one corner
source $platform/liberty_suppressions.tcl
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner_tag]
  }
}
if {$level eq "calmar_ll"} {
  # the SRAM has a typical view only, used at every corner
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  foreach footprint {lane_east lane_north} {
    read_liberty $::env(FLOW_BUILD_ROOT)/$footprint/${footprint}_$corner.lib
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
