set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set database $::env(DATABASE)

# targets in ps
set widest_spread 150
set longest_launch 700
set widest_leaf 100

# cell views of the corner
source $platform/liberty_suppressions.tcl
set corner_tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner_tag]
    }
}

# design: a database, or a netlist that is linked to the kit's cells
if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_verilog $database
    link_design $::env(DESIGN)
}
set design [[ord::get_db_block] getName]

# parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    puts "note: no SPEF given, so parasitics are estimated from the placement"
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set failed 0
proc fail {text} {
    incr ::failed
    puts "FAIL $text"
}

source [file join [file dirname [info script]] gray_bus_measure.tcl]

# buses
set buses [gray_pointer_buses]
set pointers [get_cells -quiet -hierarchical -regexp {.*u_(elastic_buffer|tx_fifo)\.u_(write|read)_pointer\.gray\[\d+\].*}]
set synchronized 0
dict for {bus bits} $buses {
    incr synchronized [llength $bits]
}
if {[llength $pointers] != $synchronized} {
    fail "[llength $pointers] Gray pointer registers, but $synchronized synchronizer bits behind them"
}
if {![dict size $buses]} {
    fail "no Gray pointer synchronizer was found in $design"
}

# launch and spread
set lines {}
dict for {pointer bits} $buses {
    lassign [gray_bus_timing $pointer $bits] launch spread
    lassign [lindex $bits 0] bit clock_pin data capture_pin synchronizer
    regsub {_sync$} $synchronizer {} crossing
    set clocks "[clock_names $clock_pin]>[clock_names $capture_pin]"
    set result PASS
    if {$launch > $longest_launch} {
        fail [format "%s at %s: launch to D %.1f ps, over %d ps" $crossing $corner $launch $longest_launch]
        set result FAIL
    }
    if {$spread > $widest_spread} {
        fail [format "%s at %s: spread %.1f ps, over %d ps" $crossing $corner $spread $widest_spread]
        set result FAIL
    }
    lappend lines [format "%-48s %-18s %-5s %4d %10.1f %8.1f  %s" $crossing $clocks $corner [llength $bits] $launch $spread $result]
}

# clock trees
# Launch times mean little on a clock net that no tree buffers: the port's
# own net, or one net over widest_leaf register clock pins.
set untreed {}
set drivers {}
foreach sink [all_registers -clock_pins] {
    set driver [lindex [sta::net_driver_pins [$sink net]] 0]
    if {$driver ne ""} {
        dict incr drivers [get_full_name $driver]
        if {[$driver is_top_level_port] && [get_full_name $driver] ni $untreed} {
            lappend untreed [get_full_name $driver]
        }
    }
}
dict for {driver count} $drivers {
    if {$count > $widest_leaf && $driver ni $untreed} {
        lappend untreed $driver
    }
}

set header [format "%-48s %-18s %-5s %4s %10s %8s  %s" crossing clocks corner bits "launch-D" spread result]
puts $header
puts [join $lines \n]
# Each corner's session adds its lines to one report.
if {[info exists ::env(REPORT)]} {
    set fresh [expr {![file exists $::env(REPORT)]}]
    set stream [open $::env(REPORT) a]
    if {$fresh} {
        puts $stream "Gray pointer buses of $design, in ps: launch to D from the source register's clock pin, spread of the arrivals at the first synchronizer stage"
        puts $stream "limits: launch to D $longest_launch, spread $widest_spread\n"
        puts $stream $header
    }
    puts $stream [join $lines \n]
    close $stream
}

if {[llength $untreed]} {
    fail "clock tree of $design is missing, so launch times are those of unbuffered nets: register clock pins hang on [lrange $untreed 0 4]"
}
if {$failed} {
    puts "Gray buses of $design at $corner: $failed checks failed"
    exit 1
}
puts "Gray buses of $design at $corner: [dict size $buses] buses within $widest_spread ps of spread and $longest_launch ps from launch"
