include = "signoff/calmar_ll.limits.toml"
design = "designs/calmar_ll.json"

[files]
synth = "build/calmar_ll/synth.v"
odb = "build/calmar_ll/final.odb"
gds = "build/calmar_ll/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/calmar_ll_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/calmar_ll_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "lane_east"
lef = "build/lane_east/lane_east.lef"
gds = "build/lane_east/final.gds"
lib = { slow = "build/lane_east/lane_east_slow.lib", typical = "build/lane_east/lane_east_typical.lib", fast = "build/lane_east/lane_east_fast.lib" }

[[macro]]
name = "lane_north"
lef = "build/lane_north/lane_north.lef"
gds = "build/lane_north/final.gds"
lib = { slow = "build/lane_north/lane_north_slow.lib", typical = "build/lane_north/lane_north_typical.lib", fast = "build/lane_north/lane_north_fast.lib" }

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request_toggle", "u_reg_file.acknowledge_toggle"]
reason = "the APB request and acknowledge are toggles that change once a transfer, and each side waits for the other before the next"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.cfg_tx_enable", "u_reg_file.cfg_os_interval"]
reason = "transmit settings change only on a register write, and tx_sequencer takes the interval only when two successive samples agree"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "tx_rst_n", "presetn"]
reason = "each reset is asserted asynchronously and released through the top's own reset synchronizer of its clock"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset_sync.stage2_q", "u_apb_reset_sync.stage2_q"]
reason = "the core and APB reset states cross into the other side of the register handshake, so that an access during a core reset ends with an error"

[[crossing]]
scheme = "other"
from = ["rx_rst0_n", "rx_rst1_n", "rx_rst2_n", "rx_rst3_n"]
reason = "each receive reset goes straight to its lane partition, which synchronizes it and signs off that crossing at its own level"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_write", "u_apb_slave.request_address", "u_apb_slave.request_data"]
reason = "the request words are held in pclk while the request toggle crosses, and the core side reads them only after its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.response_data", "u_reg_file.response_error"]
reason = "the response words are held in core_clk while the acknowledge toggle crosses, and the APB side reads them a cycle after its synchronizer"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "apb_paddr is a byte address of 32-bit registers and its bits 1:0 are ignored (Interface, APB registers)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement, and functional comparison holds scan off"

# written by DATABASE=build/calmar_ll/pdn.odb openroad -exit scripts/power_sources.tcl:
# the bump array (each rail every 50 um, 16 um pads) with each bump on the M9 strap of its rail
[power]
sources.VDD = [
    ["M9", 32.20, 25.00],
    ["M9", 32.20, 75.00],
    ["M9", 32.20, 125.00],
    ["M9", 32.20, 175.00],
    ["M9", 32.20, 225.00],
    ["M9", 32.20, 275.00],
    ["M9", 32.20, 325.00],
    ["M9", 82.20, 25.00],
    ["M9", 82.20, 75.00],
    ["M9", 82.20, 125.00],
    ["M9", 82.20, 175.00],
    ["M9", 82.20, 225.00],
    ["M9", 82.20, 275.00],
    ["M9", 82.20, 325.00],
    ["M9", 132.20, 25.00],
    ["M9", 132.20, 75.00],
    ["M9", 132.20, 125.00],
    ["M9", 132.20, 175.00],
    ["M9", 132.20, 225.00],
    ["M9", 132.20, 275.00],
    ["M9", 132.20, 325.00],
    ["M9", 182.20, 25.00],
    ["M9", 182.20, 75.00],
    ["M9", 182.20, 125.00],
    ["M9", 182.20, 175.00],
    ["M9", 232.20, 25.00],
    ["M9", 232.20, 75.00],
    ["M9", 232.20, 125.00],
    ["M9", 232.20, 175.00],
    ["M9", 282.20, 25.00],
    ["M9", 282.20, 75.00],
    ["M9", 282.20, 125.00],
    ["M9", 282.20, 175.00],
]
sources.VSS = [
    ["M9", 54.00, 50.00],
    ["M9", 54.00, 100.00],
    ["M9", 54.00, 150.00],
    ["M9", 54.00, 200.00],
    ["M9", 54.00, 250.00],
    ["M9", 54.00, 300.00],
    ["M9", 54.00, 350.00],
    ["M9", 104.00, 50.00],
    ["M9", 104.00, 100.00],
    ["M9", 104.00, 150.00],
    ["M9", 104.00, 200.00],
    ["M9", 104.00, 250.00],
    ["M9", 104.00, 300.00],
    ["M9", 104.00, 350.00],
    ["M9", 154.00, 50.00],
    ["M9", 154.00, 100.00],
    ["M9", 154.00, 150.00],
    ["M9", 204.00, 50.00],
    ["M9", 204.00, 100.00],
    ["M9", 204.00, 150.00],
    ["M9", 254.00, 50.00],
    ["M9", 254.00, 100.00],
    ["M9", 254.00, 150.00],
]
