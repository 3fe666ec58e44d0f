# setup margin into the partitions' pins, by threshold swaps on the top's cells
# A partition's timing view holds each input to a scalar setup constraint,
# taken at the characterisation slew; at the top a long wire into the pin
# brings a slower slew, and the partition's first cell behind the pin (often
# a hold buffer) is then slower than the view says. Flat timing of the seventh
# build after its second eco read -19.6 ps at u_lane1/scan_in[2] where the
# top's timing of the view gave +39.1 ps (58.7 ps apart; 40 to 51 ps at three
# other scan inputs). Paths into a partition's input pin therefore keep a
# setup margin at the top: on each such path below it, the top's cells are
# taken one threshold faster at a time (RVT to LVT, LVT to SLVT), the cell
# with the longest stage delay first, where the path's slack grows and the hold paths
# through the cell keep their margins (or, where they miss already, get no
# worse). The footprint and pins stay, so no net is routed again. The eco
# stage (flow/tcl/eco.tcl) sources this file after port_skew_vt.tcl and
# supplies faster_flavour, scene_args and the extracted parasitics.

# input pins of the partitions' instances, clock pins left out
proc partition_input_pins {partitions} {
  set pins {}
  foreach cell [get_cells -quiet -filter "is_hierarchical == 0"] {
    if {[get_property $cell ref_name] ni $partitions} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[regexp {(^|_)r?clk$} [get_property $pin lib_pin_name]]} {
        continue
      }
      lappend pins $pin
    }
  }
  return $pins
}

proc partition_setup_at {scene pin} {
  set worst 1e6
  foreach path_end [find_timing_paths {*}[scene_args $scene] -path_delay max -to $pin -group_path_count 1] {
    set worst [expr {min($worst, [$path_end slack] * 1e12)}]
  }
  return $worst
}

# worst hold slack of the paths through a cell's outputs
proc partition_hold_through {scene cell} {
  set worst 1e6
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $outputs]} {
    foreach path_end [find_timing_paths {*}[scene_args $scene] -path_delay min -through $outputs -group_path_count 1] {
      set worst [expr {min($worst, [$path_end slack] * 1e12)}]
    }
  }
  return $worst
}

proc partition_arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# the top's cells on the worst path into a pin, longest stage first: the
# delay of a cell counts from its input on the path to its output, with the
# wire before it
proc partition_path_cells {scene pin} {
  set path_ends [find_timing_paths {*}[scene_args $scene] -path_delay max -to $pin -group_path_count 1]
  if {![llength $path_ends]} {
    return {}
  }
  set pins [lreverse [[[lindex $path_ends 0] path] pins]]
  set stages {}
  set previous ""
  foreach path_pin $pins {
    if {[get_property $path_pin direction] eq "output"} {
      set cell [get_cells -quiet -of_objects $path_pin]
      if {[llength $cell] == 1 && $previous ne ""} {
        set delay [expr {[partition_arrival $path_pin] - [partition_arrival $previous]}]
        lappend stages [list $delay $cell]
      }
    }
    set previous $path_pin
  }
  return [lmap stage [lsort -real -decreasing -index 0 $stages] {lindex $stage 1}]
}

# margin_ps: setup kept at the partitions' pins; hold_margin_ps: the hold kept
# through a swapped cell; max_swaps: the most swaps in all
proc partition_setup_margin_by_vt {partitions setup_scene hold_scene margin_ps hold_margin_ps max_swaps} {
  set pins [partition_input_pins $partitions]
  if {![llength $pins]} {
    error "partition_setup: no input pin on an instance of $partitions"
  }
  set short {}
  foreach path_end [find_timing_paths {*}[scene_args $setup_scene] -path_delay max -to $pins \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max [sta::time_sta_ui [expr {$margin_ps * 1e-12}]]] {
    lappend short [$path_end pin]
  }
  puts "partition_setup: [llength $pins] partition input pins, [llength $short] with less than $margin_ps ps of setup"
  set swaps 0
  set left 0
  foreach pin $short {
    set name [get_full_name $pin]
    set start [partition_setup_at $setup_scene $pin]
    set slack $start
    set tried {}
    while {$slack < $margin_ps && $swaps < $max_swaps} {
      set accepted 0
      foreach cell [partition_path_cells $setup_scene $pin] {
        set cell_name [get_full_name $cell]
        if {[dict exists $tried $cell_name]} {
          continue
        }
        dict set tried $cell_name 1
        set old [get_property $cell ref_name]
        if {[string match {*x1p*_ASAP7*} $old] || [string match {*xp*_ASAP7*} $old] || [string match {DFFHQx4_ASAP7*} $old]} {
          continue
        }
        set new [faster_flavour $old]
        if {$new eq "" || [llength [get_lib_cells -quiet */$new]] == 0} {
          continue
        }
        set hold_before [partition_hold_through $hold_scene $cell]
        replace_cell $cell [lindex [get_lib_cells */$new] 0]
        set new_slack [partition_setup_at $setup_scene $pin]
        set hold_after [partition_hold_through $hold_scene $cell]
        if {$new_slack > $slack + 0.1 && $hold_after >= min($hold_margin_ps, $hold_before)} {
          puts [format "partition_setup: %s from %.1f to %.1f ps: %s from %s to %s (hold through it %.1f ps)" \
            $name $slack $new_slack $cell_name $old $new $hold_after]
          set slack $new_slack
          incr swaps
          set accepted 1
          # the cell may go one threshold further in a later round
          dict unset tried $cell_name
          break
        }
        replace_cell $cell [lindex [get_lib_cells */$old] 0]
      }
      if {!$accepted} {
        break
      }
    }
    if {$slack < $margin_ps} {
      incr left
      puts [format "partition_setup: %s left at %.1f ps (%.1f before)" $name $slack $start]
    }
  }
  puts "partition_setup: $swaps threshold swaps; $left partition pins left under $margin_ps ps"
  return $swaps
}
