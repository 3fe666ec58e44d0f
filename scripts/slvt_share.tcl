set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(DATABASE)
set widest_share 32.0

# design: a database, a DEF or a netlist, on the kit's cells
if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    if {[file extension $database] eq ".def"} {
        read_def $database
    } else {
        read_verilog $database
        link_design $::env(DESIGN)
    }
}
set block [ord::get_db_block]
set level [$block getName]

# cells of this level by threshold voltage
# Taps, fill, decap and blocks are left out: the share is of the logic cells
# that the level places itself.
set flavours [dict create L 0 R 0 SL 0]
set cells 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
        || [string match DECAP* [$master getName]]} {
        continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr flavours $vt
    } else {
        lappend unknown [$master getName]
    }
}

if {$cells == 0} {
    puts "FAIL slvt: $level has no logic cell"
    exit 1
}
foreach {vt name} {L LVT R RVT SL SLVT} {
    puts [format "%-5s %7d  %5.1f%%" $name [dict get $flavours $vt] [expr {100.0 * [dict get $flavours $vt] / $cells}]]
}
set share [expr {100.0 * [dict get $flavours SL] / $cells}]
set failed 0
if {[llength $unknown]} {
    puts "FAIL slvt: [llength $unknown] cells of $level have no known threshold voltage, for example [lsort -unique [lrange $unknown 0 4]]"
    incr failed
}
if {$share > $widest_share} {
    puts [format "FAIL slvt: %.1f%% of the %d cells of %s are SLVT, over %.0f%%" $share $cells $level $widest_share]
    incr failed
}
if {$failed} {
    exit 1
}
puts [format "SLVT share of %s: %.1f%% of %d cells, at most %.0f%%" $level $share $cells $widest_share]
