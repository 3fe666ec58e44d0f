set database $::env(DATABASE)
set platform $::env(FLOW_HOME)/platforms/asap7

# inputs
if {[file extension $database] eq ".def"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x128.lef
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set level [$block getName]
set top [expr {$level eq "calmar_ll"}]

# targets
# The starting utilization is met within 2 points: a micron more or less on the
# short side of a lane moves it by about 0.9 point, and between the floorplan
# and global placement the flow swaps buffers, which moved lane_east by 1.0.
set utilization_target [expr {$top ? 0.52 : 0.58}]
set utilization_tolerance 0.02
set sram_halo 10.0
set row_keep_out 2.0
set widest_channel 12.0
set longest_chain 1000
set top_signal_layer [expr {$top ? "M7" : "M5"}]
if {$top} {
    set chain_clocks {}
    for {set chain 24} {$chain < 38} {incr chain} {
        lappend chain_clocks $chain core_clk
    }
    lappend chain_clocks 38 tx_clk 39 pclk
} else {
    set chain_clocks {0 core_clk 1 core_clk 2 core_clk 3 rx_rclk 4 rx_rclk 5 tx_clk}
}

# open items
# A miss that signoff/pending lists under check_floorplan/LEVEL/CHECK is shown
# as open, and a listed check that passes fails, so that the row is removed.
set pending {}
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
if {[file exists $pending_file]} {
    set stream [open $pending_file]
    foreach line [split [read $stream] \n] {
        if {[regexp "^check_floorplan/$level/(\\w+)\\s+(.*)$" [string trim $line] -> check reason]} {
            dict set pending $check $reason
        }
    }
    close $stream
}

set failed 0
set open 0
proc verdict {name faults detail} {
    set listed [dict exists $::pending $name]
    if {[llength $faults] && $listed} {
        incr ::open
        puts "OPEN $name: [join [lrange $faults 0 4] {; }] \[open: [dict get $::pending $name]\]"
    } elseif {[llength $faults]} {
        incr ::failed
        puts "FAIL $name: [llength $faults] faults, for example [join [lrange $faults 0 4] {; }]"
    } elseif {$listed} {
        incr ::failed
        puts "FAIL $name: $detail, and nothing fails under its pending row: remove the row"
    } else {
        puts "PASS $name: $detail"
    }
}

proc um {value} {
    return [format %.2f [expr {$value / $::dbu}]]
}

proc box_of {object} {
    set box [$object getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {one other} {
    lassign $one ax0 ay0 ax1 ay1
    lassign $other bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc grown {box margin} {
    lassign $box x0 y0 x1 y1
    set m [expr {round($margin * $::dbu)}]
    return [list [expr {$x0 - $m}] [expr {$y0 - $m}] [expr {$x1 + $m}] [expr {$y1 + $m}]]
}

proc physical {master} {
    expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP} || [string match DECAP* [$master getName]]}
}

# outline
set die_area [$block getDieArea]
set die [list [$die_area xMin] [$die_area yMin] [$die_area xMax] [$die_area yMax]]
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend corners [list [$point getX] [$point getY]]
}
lassign $die die_x0 die_y0 die_x1 die_y1
set notch {}
foreach corner [lsort -unique $corners] {
    lassign $corner x y
    if {$x > $die_x0 && $x < $die_x1 && $y > $die_y0 && $y < $die_y1} {
        set notch [list $x $y $die_x1 $die_y1]
    }
}
if {$top && ![llength $notch]} {
    verdict outline [list "the die is no L with its notch at the upper right"] ""
}

# utilization
set core_points [[$block getCoreAreaPolygon] getPoints]
set core_area 0.0
for {set i 0} {$i < [$core_points size] - 1} {incr i} {
    set a [$core_points get $i]
    set b [$core_points get [expr {$i + 1}]]
    set core_area [expr {$core_area + ([$a getX] * double([$b getY]) - [$b getX] * double([$a getY])) / 2}]
}
set core_area [expr {abs($core_area) / $dbu / $dbu}]
set instance_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical $master] || (!$top && [$master isBlock])} {
        continue
    }
    set instance_area [expr {$instance_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {$instance_area / $core_area}]
set faults {}
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    lappend faults [format "%.1f%% of the core, against %.0f%% within %.0f points" \
        [expr {100 * $utilization}] [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
}
verdict utilization $faults [format "%.1f%% (%.0f of %.0f um2)" [expr {100 * $utilization}] $instance_area $core_area]

# macros
set macros {}
set partitions {}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        if {[string match lane_* [[$inst getMaster] getName]]} {
            lappend partitions $inst
        } else {
            lappend srams $inst
        }
    }
}
set faults {}
foreach macro $macros {
    if {[$macro getOrient] ni {R0 MX MY R180}} {
        lappend faults "[$macro getName] is [$macro getOrient]"
    }
}
verdict orientation $faults "[llength $macros] macros in R0, MX, MY or R180"

# halos and keep-outs
set faults {}
foreach sram $srams {
    set halo [grown [box_of $sram] $sram_halo]
    lassign $halo x0 y0 x1 y1
    if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1 || ([llength $notch] && [overlaps $halo $notch])} {
        lappend faults "[$sram getName] is within $sram_halo um of the outline"
    }
    foreach other $macros {
        if {$other ne $sram && [overlaps $halo [box_of $other]]} {
            lappend faults "[$sram getName] is within $sram_halo um of [$other getName]"
        }
    }
}
set kept [lmap macro $macros {grown [box_of $macro] $row_keep_out}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    foreach box $kept macro $macros {
        if {[overlaps [box_of $inst] $box]} {
            lappend faults "[$inst getName] is within $row_keep_out um of [$macro getName]"
        }
    }
}
verdict halos $faults "[llength $srams] SRAMs keep $sram_halo um, and cells keep $row_keep_out um from [llength $macros] macros"

# notch
set faults {}
if {[llength $notch]} {
    foreach inst [$block getInsts] {
        if {[overlaps [box_of $inst] $notch]} {
            lappend faults "instance [$inst getName]"
        }
    }
    foreach row [$block getRows] {
        if {[overlaps [box_of $row] $notch]} {
            lappend faults "row [$row getName]"
        }
    }
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            if {[overlaps [box_of $pin] $notch]} {
                lappend faults "pin [$bterm getName]"
            }
        }
    }
}
verdict notch $faults [expr {[llength $notch] ? "nothing placed in it" : "no notch at this level"}]

# channels between partitions
set faults {}
set channels 0
foreach one $partitions {
    foreach other $partitions {
        if {[$one getName] >= [$other getName]} {
            continue
        }
        lassign [box_of $one] ax0 ay0 ax1 ay1
        lassign [box_of $other] bx0 by0 bx1 by1
        set gap {}
        if {min($ay1, $by1) > max($ay0, $by0)} {
            set gap [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
        } elseif {min($ax1, $bx1) > max($ax0, $bx0)} {
            set gap [expr {max($ay0, $by0) - min($ay1, $by1)}]
        }
        if {$gap eq ""} {
            continue
        }
        incr channels
        if {$gap < 0 || $gap > $widest_channel * $dbu} {
            lappend faults "[$one getName] and [$other getName] are [um $gap] um apart"
        }
    }
}
verdict channels $faults "$channels channels between partitions, none over $widest_channel um"

# pin sides
proc side_of {bterm} {
    lassign $::die x0 y0 x1 y1
    set sides {}
    foreach pin [$bterm getBPins] {
        lassign [box_of $pin] px0 py0 px1 py1
        if {$px0 <= $x0} { lappend sides left }
        if {$px1 >= $x1} { lappend sides right }
        if {$py0 <= $y0} { lappend sides bottom }
        if {$py1 >= $y1} { lappend sides top }
        if {[llength $::notch]} {
            lassign $::notch nx ny
            if {$px1 >= $nx && $px0 <= $nx && $py0 >= $ny} { lappend sides notch_vertical }
            if {$py1 >= $ny && $py0 <= $ny && $px0 >= $nx} { lappend sides notch_horizontal }
            if {$py1 >= $y1 && $px1 <= $nx} { lappend sides left_arm_top }
        }
    }
    return [lsort -unique $sides]
}

if {$top} {
    set wanted {phy_rx0_* notch_vertical phy_tx0_* notch_vertical phy_rx1_* notch_vertical phy_tx1_* notch_vertical
                phy_rx2_* notch_horizontal phy_tx2_* notch_horizontal phy_rx3_* notch_horizontal phy_tx3_* notch_horizontal
                fab_* bottom apb_* left_arm_top}
} elseif {$level eq "lane_east"} {
    set wanted {phy_* right rxl_* left txl_* left txs_* left sts_* left cfg_* left}
} else {
    set wanted {phy_* top rxl_* bottom txl_* bottom txs_* bottom sts_* bottom cfg_* bottom}
}
set faults {}
set placed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach {pattern side} $wanted {
        if {[string match $pattern $name]} {
            incr placed
            if {$side ni [side_of $bterm]} {
                lappend faults "$name is on [join [side_of $bterm] /], not $side"
            }
            break
        }
    }
}
verdict pins $faults "$placed pins on their edges"

# routing layers
proc level_of {name} {
    [$::tech findLayer $name] getRoutingLevel
}
set faults {}
set highest [level_of $top_signal_layer]
if {[$block getMaxRoutingLayer] > $highest} {
    lappend faults "the flow routes signals up to [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest && [$bterm getSigType] ni {POWER GROUND}} {
                lappend faults "pin [$bterm getName] on [$layer getName]"
            }
        }
    }
}
set power_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} {
                continue
            }
            dict set power_layers [$layer getName] 1
            if {[$net getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $highest} {
                lappend faults "special wire of [$net getName] on [$layer getName]"
            }
            if {[$layer getRoutingLevel] > ($top ? [level_of M9] : $highest)} {
                lappend faults "supply wire of [$net getName] on [$layer getName]"
            }
        }
    }
}
if {$top} {
    foreach layer {M8 M9} {
        if {![dict exists $power_layers $layer]} {
            lappend faults "no supply strap on $layer"
        }
    }
}
verdict layers $faults "signals up to $top_signal_layer, supplies on [join [lsort [dict keys $power_layers]] {, }]"

# scan chains
proc passes_through {inst} {
    set name [[$inst getMaster] getName]
    expr {[regexp {^(BUF|INV|HB)} $name]}
}

proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL" && [passes_through $inst]} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# The chain link out of a net, through buffers and inverters: scan inputs and ports that it reaches.
proc successors {net} {
    set found {}
    set waiting [list $net]
    set seen {}
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                lappend found [list block [$inst getName]/$pin]
            } elseif {$pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[passes_through $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend waiting [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set faults {}
set on_chain {}
set summary {}
foreach {chain clock} $chain_clocks {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        lappend faults "no port scan_in\[$chain\]"
        continue
    }
    set links [successors [$port getNet]]
    set flops {}
    set domains {}
    while {[llength [set next [lsearch -all -inline -exact -index 0 $links flop]]] == 1} {
        set flop [lindex $next 0 1]
        if {[dict exists $on_chain [$flop getName]]} {
            lappend faults "chain $chain loops at [$flop getName]"
            break
        }
        dict set on_chain [$flop getName] $chain
        lappend flops $flop
        dict set domains [clock_port [$flop findITerm CLK]] 1
        set links [successors [[$flop findITerm QN] getNet]]
    }
    if {[llength $next] > 1} {
        lappend faults "chain $chain forks after [llength $flops] flops"
    } elseif {[list port "scan_out\[$chain\]"] ni $links} {
        lappend faults "chain $chain does not end at scan_out\[$chain\]"
    }
    if {![llength $flops]} {
        lappend faults "chain $chain holds no flop"
        continue
    }
    if {[dict keys $domains] ne [list $clock]} {
        lappend faults "chain $chain is clocked by [join [dict keys $domains] { and }], not $clock alone"
    }
    if {[llength $flops] > $longest_chain} {
        lappend faults "chain $chain holds [llength $flops] flops"
    }
    if {[string match *stage1_q* [[lindex $flops end] getName]]} {
        lappend faults "chain $chain ends on the synchronizer stage [[lindex $flops end] getName]"
    }
    lappend summary "$chain:[llength $flops]"
}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
        lappend faults "[$inst getName] is on no chain"
    }
}
if {$top} {
    foreach lane {0 1 2 3} {
        foreach link {0 1 2 3 4 5} {
            set chain [expr {6 * $lane + $link}]
            set into [successors [[$block findBTerm "scan_in\[$chain\]"] getNet]]
            if {$into ne [list [list block "u_lane$lane/scan_in\[$link\]"]]} {
                lappend faults "scan_in\[$chain\] does not feed u_lane$lane/scan_in\[$link\] alone"
            }
            set out [[[$block findInst u_lane$lane] findITerm "scan_out\[$link\]"] getNet]
            if {[successors $out] ne [list [list port "scan_out\[$chain\]"]]} {
                lappend faults "u_lane$lane/scan_out\[$link\] does not reach scan_out\[$chain\] alone"
            }
        }
    }
}
verdict chains $faults "[dict size $on_chain] flops in chains [join $summary { }] (chain:flops)"

if {$failed} {
    puts "floorplan check of $level: $failed checks failed"
    exit 1
}
puts "floorplan check of $level: no check failed, $open open"
