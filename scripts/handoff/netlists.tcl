set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set out $::env(OUT)

read_db $::env(DATABASE)
if {[[ord::get_db_block] getName] ne $level} {
    error "$::env(DATABASE) holds [[ord::get_db_block] getName], not $level"
}
file mkdir $out

# netlists
# Cells without a signal pin (fillers, taps) stay out of both, as in the
# netlist that LVS compares.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/$level.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/$level.pg.v

# parasitics
# The kit has one set of extraction rules, so the corners' files hold the
# same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $out/spef
write_spef $out/spef/${level}_slow.spef
foreach corner {typical fast} {
    file copy -force $out/spef/${level}_slow.spef $out/spef/${level}_$corner.spef
}
puts "views of $level written to $out"
