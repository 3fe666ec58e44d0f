package require json

# The static drop of a partition adds to the drop of the top above it, so
# each rail's worst partition drop and the top's drop are summed.
set widest_drop 3.0

set failed 0
proc fail {text} {
    incr ::failed
    puts "FAIL $text"
}

# {rail percent} from the ir check of one sign-off report
proc rail_drops {file} {
    if {![file exists $file]} {
        fail "ir: no sign-off report at $file"
        return {}
    }
    set stream [open $file]
    set report [json::json2dict [read $stream]]
    close $stream
    if {![dict exists $report checks ir]} {
        fail "ir: $file has no ir check"
        return {}
    }
    set check [dict get $report checks ir]
    if {[dict get $check status] ni {pass fail}} {
        fail "ir: the ir check in $file is [dict get $check status]"
        return {}
    }
    set drops {}
    foreach item [dict get $check items] {
        if {![regexp {^drop/(.+)$} [dict get $item name] -> rail]} {
            continue
        }
        if {![regexp {^([-0-9.eE+]+) %} [dict get $item text] -> percent]} {
            fail "ir: $file gives no figure for $rail: [dict get $item text]"
            continue
        }
        dict set drops $rail $percent
    }
    if {![dict size $drops]} {
        fail "ir: $file gives no drop for any rail"
    }
    return $drops
}

set top [rail_drops $::env(TOP_REPORT)]
set worst {}
foreach file $::env(PARTITION_REPORTS) {
    set drops [rail_drops $file]
    dict for {rail percent} $top {
        if {![dict exists $drops $rail]} {
            if {[dict size $drops]} {
                fail "ir: $file gives no drop for $rail"
            }
            continue
        }
        set value [dict get $drops $rail]
        if {![dict exists $worst $rail] || $value > [lindex [dict get $worst $rail] 0]} {
            dict set worst $rail [list $value $file]
        }
    }
}

puts [format "%-6s %8s %10s %8s  %s" rail top partition sum "worst partition"]
dict for {rail percent} $top {
    if {![dict exists $worst $rail]} {
        fail "ir: no partition drop for $rail"
        continue
    }
    lassign [dict get $worst $rail] partition file
    set sum [expr {$percent + $partition}]
    puts [format "%-6s %7.3f%% %9.3f%% %7.3f%%  %s" $rail $percent $partition $sum $file]
    if {$sum > $widest_drop} {
        fail [format "ir: %s drops %.3f%% over both levels (top %.3f%%, partition %.3f%%), over %.1f%%" $rail $sum $percent $partition $widest_drop]
    }
}

if {$failed} {
    puts "static drop over both levels: $failed checks failed"
    exit 1
}
puts "static drop over both levels: every rail within $widest_drop%"
