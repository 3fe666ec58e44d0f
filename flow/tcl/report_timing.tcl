source $::env(FLOW_DIR)/tcl/setup.tcl
load_stage placed
read_constraints $::env(FLOW_SDC)
set_flow_parasitics
set_flow_derates
estimate_parasitics -placement

proc value_or {values key fallback} {
  return [expr {[dict exists $values $key] ? [dict get $values $key] : $fallback}]
}

file mkdir $build/reports

# congestion estimate
set top_layer [expr {$level eq "calmar_ll" ? "M7" : "M5"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $build/reports/place_congestion.rpt
set route_log [utl::teeStringEnd]
set report [open $build/reports/place_timing.rpt w]
puts $report "$level after detailed placement, slow corner, ideal clocks, 5% OCV\n"

# slack by clock
foreach delay {max min} {
  set worst [dict create]
  set total [dict create]
  set failing [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock [expr {[$path_end target_clk] eq "NULL" ? "none" : [get_name [$path_end target_clk]]}]
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
      dict set worst $clock $slack
    }
    if {$slack < 0} {
      dict incr failing $clock
      dict set total $clock [expr {[value_or $total $clock 0.0] + $slack}]
    }
  }
  puts $report [format "%-10s %-9s %10s %12s %9s" [expr {$delay eq "max" ? "setup" : "hold"}] clock "WNS (ps)" "TNS (ps)" failing]
  foreach clock [lsort [dict keys $worst]] {
    puts $report [format "%-10s %-9s %10.1f %12.1f %9d" "" $clock [dict get $worst $clock] \
      [value_or $total $clock 0.0] [value_or $failing $clock 0]]
  }
  puts $report ""
}

# area
set area [area_summary]
set counts [dict create]
set flavours [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[regexp {^(DFF|SDF|ASYNC)} $master]} {
    dict incr counts registers
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    dict incr flavours $vt
  }
}
puts $report [format "cells %d (registers %d, taps %d)" [dict get $counts cells] [dict get $counts registers] [value_or $counts taps 0]]
foreach vt {L R SL} {
  puts $report [format "  %-2s %6d  %4.1f%%" $vt [value_or $flavours $vt 0] [expr {100.0 * [value_or $flavours $vt 0] / [dict get $counts cells]}]]
}
puts $report [format "standard cell area %.1f um2, blocks %.1f um2, rows %.1f um2, cell utilization %.1f%%\n" \
  [dict get $area cells] [dict get $area blocks] [dict get $area rows] [expr {100 * [dict get $area cells] / [dict get $area rows]}]]

# worst paths
# Combinational cells lose their names in synthesis, so a path is described by
# its start and end registers and the number of cells between them.
proc unit_of {name} {
  regsub {^u_lane\.} $name {} name
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}
proc describe_paths {report path_ends} {
  puts $report [format "%-8s %-9s %6s %-18s %-18s %s" slack clock levels from to "start -> end"]
  foreach path_end $path_ends {
    # pins run from the endpoint back to the clock source; keep the data part
    set pins [lreverse [[$path_end path] pins]]
    set clock_pins [lsearch -all -regexp [lmap pin $pins {get_full_name $pin}] {/CLK$}]
    if {[llength $clock_pins] > 0} {
      set pins [lrange $pins [lindex $clock_pins end] end]
    }
    set cells {}
    foreach pin $pins {
      regsub {/[^/]*$} [get_full_name $pin] {} inst
      if {$inst ni $cells} {
        lappend cells $inst
      }
    }
    set start [lindex $cells 0]
    set end [get_full_name [lindex $pins end]]
    puts $report [format "%-8.1f %-9s %6d %-18s %-18s %s -> %s" [expr {[$path_end slack] * 1e12}] \
      [get_name [$path_end target_clk]] [expr {max(0, [llength $cells] - 2)}] \
      [unit_of $start] [unit_of $end] $start $end]
  }
}
puts $report "worst paths"
describe_paths $report [lrange [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] 0 19]
puts $report "\nworst register-to-register paths"
describe_paths $report [lrange [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] 0 19]
puts $report "\nglobal route estimate"
set final_route [string range $route_log [string first "Final congestion report" $route_log] end]
puts $report [join [regexp -all -inline -line {^\s*(?:Layer|Total|M[0-9]) .*$} $final_route] \n]
close $report

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $build/reports/place_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/place_hold.rpt

