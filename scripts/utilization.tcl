set platform $::env(FLOW_HOME)/platforms/asap7

# targets
# The statement of work gives the utilization at the start, so the figure at
# placement is held to it within one point, and the end is reported alone.
set tolerance 1.0
set widest_channel 12.0

set failed 0
proc fail {text} {
    incr ::failed
    puts "FAIL $text"
}

proc load {database} {
    if {[file extension $database] eq ".odb"} {
        read_db $database
        return
    }
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $::platform/lef/fakeram_256x128.lef
    foreach lef [expr {[info exists ::env(LEFS)] ? $::env(LEFS) : ""}] {
        read_lef $lef
    }
    read_def $database
}

# Instance area over the core polygon, so the top counts over its L. The top
# counts cells, SRAMs and partitions; a partition counts its cells. Taps,
# fill and decap are left out.
proc utilization {block} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set points [[$block getCoreAreaPolygon] getPoints]
    set core 0.0
    for {set i 0} {$i < [$points size]} {incr i} {
        set a [$points get $i]
        set b [$points get [expr {($i + 1) % [$points size]}]]
        set core [expr {$core + ([$a getX] * double([$b getY]) - [$b getX] * double([$a getY])) / 2}]
    }
    set core [expr {abs($core) / $dbu / $dbu}]
    set top 0
    foreach inst [$block getInsts] {
        if {[string match lane_* [[$inst getMaster] getName]]} {
            set top 1
        }
    }
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP} || [string match DECAP* [$master getName]]
            || (!$top && [$master isBlock])} {
            continue
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
    return [list [$block getName] $top $area $core]
}

# start
load $::env(START_DATABASE)
lassign [utilization [ord::get_db_block]] level top area core
set target [expr {$top ? 52.0 : 58.0}]
set start [expr {100.0 * $area / $core}]
puts [format "utilization of %s at placement: %.1f%% (%.0f of %.0f um2), target %.0f%% within %.0f point" \
    $level $start $area $core $target $tolerance]
if {abs($start - $target) > $tolerance} {
    fail [format "utilization of %s at placement is %.1f%%, not %.0f%% within %.0f point" $level $start $target $tolerance]
}

# channels between partitions
# Two partitions that face each other over a gap free of other blocks form a
# channel; its width is the gap.
if {$top} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set partitions {}
    set blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend blocks $outline
            if {[string match lane_* [[$inst getMaster] getName]]} {
                lappend partitions [list [$inst getName] $outline]
            }
        }
    }
    set channels 0
    foreach one $partitions {
        foreach other $partitions {
            lassign $one one_name one_box
            lassign $other other_name other_box
            if {$one_name >= $other_name} {
                continue
            }
            lassign $one_box ax0 ay0 ax1 ay1
            lassign $other_box bx0 by0 bx1 by1
            if {min($ay1, $by1) > max($ay0, $by0) && (max($ax0, $bx0) >= min($ax1, $bx1))} {
                set gap [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
            } elseif {min($ax1, $bx1) > max($ax0, $bx0) && (max($ay0, $by0) >= min($ay1, $by1))} {
                set gap [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
            } else {
                continue
            }
            lassign $gap gx0 gy0 gx1 gy1
            set blocked 0
            foreach box $blocks {
                lassign $box cx0 cy0 cx1 cy1
                if {$cx0 < $gx1 && $gx0 < $cx1 && $cy0 < $gy1 && $gy0 < $cy1} {
                    set blocked 1
                }
            }
            if {$blocked} {
                continue
            }
            incr channels
            set width [expr {min($gx1 - $gx0, $gy1 - $gy0) / $dbu}]
            puts [format "channel %s to %s: %.2f um" $one_name $other_name $width]
            if {$width > $widest_channel} {
                fail [format "channel between %s and %s is %.2f um wide, over %.0f um" $one_name $other_name $width $widest_channel]
            }
        }
    }
    if {$channels == 0} {
        fail "no channel between partitions was found in $level"
    }
}

# end
# The final layout is read into a database of its own beside the first.
if {[info exists ::env(END_DATABASE)]} {
    if {![file exists $::env(END_DATABASE)]} {
        fail "no layout at $::env(END_DATABASE) to report the final utilization"
    } else {
        set final [odb::dbDatabase_create]
        odb::read_db $final $::env(END_DATABASE)
        lassign [utilization [[$final getChip] getBlock]] level top area core
        puts [format "utilization of %s at the end: %.1f%% (%.0f of %.0f um2), reported only" $level [expr {100.0 * $area / $core}] $area $core]
    }
}

if {$failed} {
    puts "utilization of $level: $failed checks failed"
    exit 1
}
puts "utilization of $level: within its targets"
