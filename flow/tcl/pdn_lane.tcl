source $::env(FLOW_DIR)/tcl/setup.tcl
load_stage floorplan
read_constraints $::env(FLOW_SDC)

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# grid
# Rails on M1 and M2 feed vertical M5 straps, which are the block's supply
# pins; the top reaches them from its M6 straps.
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5 -extend_to_boundary
add_pdn_connect -grid lane -layers {M1 M2}
# Three-cut V2 arrays with M3 pads at every rail under the straps crowd the
# router beside the cell pins, so each stack takes one cut a layer.
add_pdn_connect -grid lane -layers {M2 M5} -max_columns 1
pdngen

check_supplies
save_stage pdn
