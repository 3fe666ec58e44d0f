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
scheme = "synchroniser"
from = ["u_reg_file.response_error"]
reason = "the response error changes with the acknowledge toggle or on a core reset, and the APB side decides from its own synchronizer, as deep as the acknowledge's, a cycle after the acknowledge arrives"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.response_data"]
reason = "the response word has no reset and changes only with the acknowledge toggle, so it is held in core_clk while the toggle crosses, and the APB side loads it only after its synchronizer"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "apb_paddr is a byte address of 32-bit registers and its bits 1:0 are ignored (Interface, APB registers)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement, and functional comparison holds scan off"

# written by DATABASE=build/calmar_ll/final.odb openroad -exit scripts/power_sources.tcl:
# the bump array (each rail every 50 um, 16 um pads), each pad on the M9 straps of its rail,
# with a source point every 2 um of each strap under the pad
[power]
sources.VDD = [
    ["M9", 32.20, 18.00],
    ["M9", 32.20, 20.00],
    ["M9", 32.20, 22.00],
    ["M9", 32.20, 24.00],
    ["M9", 32.20, 26.00],
    ["M9", 32.20, 28.00],
    ["M9", 32.20, 30.00],
    ["M9", 32.20, 32.00],
    ["M9", 19.70, 18.00],
    ["M9", 19.70, 20.00],
    ["M9", 19.70, 22.00],
    ["M9", 19.70, 24.00],
    ["M9", 19.70, 26.00],
    ["M9", 19.70, 28.00],
    ["M9", 19.70, 30.00],
    ["M9", 19.70, 32.00],
    ["M9", 32.20, 68.00],
    ["M9", 32.20, 70.00],
    ["M9", 32.20, 72.00],
    ["M9", 32.20, 74.00],
    ["M9", 32.20, 76.00],
    ["M9", 32.20, 78.00],
    ["M9", 32.20, 80.00],
    ["M9", 32.20, 82.00],
    ["M9", 19.70, 68.00],
    ["M9", 19.70, 70.00],
    ["M9", 19.70, 72.00],
    ["M9", 19.70, 74.00],
    ["M9", 19.70, 76.00],
    ["M9", 19.70, 78.00],
    ["M9", 19.70, 80.00],
    ["M9", 19.70, 82.00],
    ["M9", 32.20, 118.00],
    ["M9", 32.20, 120.00],
    ["M9", 32.20, 122.00],
    ["M9", 32.20, 124.00],
    ["M9", 32.20, 126.00],
    ["M9", 32.20, 128.00],
    ["M9", 32.20, 130.00],
    ["M9", 32.20, 132.00],
    ["M9", 19.70, 118.00],
    ["M9", 19.70, 120.00],
    ["M9", 19.70, 122.00],
    ["M9", 19.70, 124.00],
    ["M9", 19.70, 126.00],
    ["M9", 19.70, 128.00],
    ["M9", 19.70, 130.00],
    ["M9", 19.70, 132.00],
    ["M9", 32.20, 168.00],
    ["M9", 32.20, 170.00],
    ["M9", 32.20, 172.00],
    ["M9", 32.20, 174.00],
    ["M9", 32.20, 176.00],
    ["M9", 32.20, 178.00],
    ["M9", 32.20, 180.00],
    ["M9", 32.20, 182.00],
    ["M9", 19.70, 168.00],
    ["M9", 19.70, 170.00],
    ["M9", 19.70, 172.00],
    ["M9", 19.70, 174.00],
    ["M9", 19.70, 176.00],
    ["M9", 19.70, 178.00],
    ["M9", 19.70, 180.00],
    ["M9", 19.70, 182.00],
    ["M9", 32.20, 218.00],
    ["M9", 32.20, 220.00],
    ["M9", 32.20, 222.00],
    ["M9", 32.20, 224.00],
    ["M9", 32.20, 226.00],
    ["M9", 32.20, 228.00],
    ["M9", 32.20, 230.00],
    ["M9", 32.20, 232.00],
    ["M9", 19.70, 218.00],
    ["M9", 19.70, 220.00],
    ["M9", 19.70, 222.00],
    ["M9", 19.70, 224.00],
    ["M9", 19.70, 226.00],
    ["M9", 19.70, 228.00],
    ["M9", 19.70, 230.00],
    ["M9", 19.70, 232.00],
    ["M9", 32.20, 268.00],
    ["M9", 32.20, 270.00],
    ["M9", 32.20, 272.00],
    ["M9", 32.20, 274.00],
    ["M9", 32.20, 276.00],
    ["M9", 32.20, 278.00],
    ["M9", 32.20, 280.00],
    ["M9", 32.20, 282.00],
    ["M9", 19.70, 268.00],
    ["M9", 19.70, 270.00],
    ["M9", 19.70, 272.00],
    ["M9", 19.70, 274.00],
    ["M9", 19.70, 276.00],
    ["M9", 19.70, 278.00],
    ["M9", 19.70, 280.00],
    ["M9", 19.70, 282.00],
    ["M9", 32.20, 318.00],
    ["M9", 32.20, 320.00],
    ["M9", 32.20, 322.00],
    ["M9", 32.20, 324.00],
    ["M9", 32.20, 326.00],
    ["M9", 32.20, 328.00],
    ["M9", 32.20, 330.00],
    ["M9", 32.20, 332.00],
    ["M9", 19.70, 318.00],
    ["M9", 19.70, 320.00],
    ["M9", 19.70, 322.00],
    ["M9", 19.70, 324.00],
    ["M9", 19.70, 326.00],
    ["M9", 19.70, 328.00],
    ["M9", 19.70, 330.00],
    ["M9", 19.70, 332.00],
    ["M9", 82.20, 18.00],
    ["M9", 82.20, 20.00],
    ["M9", 82.20, 22.00],
    ["M9", 82.20, 24.00],
    ["M9", 82.20, 26.00],
    ["M9", 82.20, 28.00],
    ["M9", 82.20, 30.00],
    ["M9", 82.20, 32.00],
    ["M9", 69.70, 18.00],
    ["M9", 69.70, 20.00],
    ["M9", 69.70, 22.00],
    ["M9", 69.70, 24.00],
    ["M9", 69.70, 26.00],
    ["M9", 69.70, 28.00],
    ["M9", 69.70, 30.00],
    ["M9", 69.70, 32.00],
    ["M9", 82.20, 68.00],
    ["M9", 82.20, 70.00],
    ["M9", 82.20, 72.00],
    ["M9", 82.20, 74.00],
    ["M9", 82.20, 76.00],
    ["M9", 82.20, 78.00],
    ["M9", 82.20, 80.00],
    ["M9", 82.20, 82.00],
    ["M9", 69.70, 68.00],
    ["M9", 69.70, 70.00],
    ["M9", 69.70, 72.00],
    ["M9", 69.70, 74.00],
    ["M9", 69.70, 76.00],
    ["M9", 69.70, 78.00],
    ["M9", 69.70, 80.00],
    ["M9", 69.70, 82.00],
    ["M9", 82.20, 118.00],
    ["M9", 82.20, 120.00],
    ["M9", 82.20, 122.00],
    ["M9", 82.20, 124.00],
    ["M9", 82.20, 126.00],
    ["M9", 82.20, 128.00],
    ["M9", 82.20, 130.00],
    ["M9", 82.20, 132.00],
    ["M9", 69.70, 118.00],
    ["M9", 69.70, 120.00],
    ["M9", 69.70, 122.00],
    ["M9", 69.70, 124.00],
    ["M9", 69.70, 126.00],
    ["M9", 69.70, 128.00],
    ["M9", 69.70, 130.00],
    ["M9", 69.70, 132.00],
    ["M9", 82.20, 168.00],
    ["M9", 82.20, 170.00],
    ["M9", 82.20, 172.00],
    ["M9", 82.20, 174.00],
    ["M9", 82.20, 176.00],
    ["M9", 82.20, 178.00],
    ["M9", 82.20, 180.00],
    ["M9", 82.20, 182.00],
    ["M9", 69.70, 168.00],
    ["M9", 69.70, 170.00],
    ["M9", 69.70, 172.00],
    ["M9", 69.70, 174.00],
    ["M9", 69.70, 176.00],
    ["M9", 69.70, 178.00],
    ["M9", 69.70, 180.00],
    ["M9", 69.70, 182.00],
    ["M9", 82.20, 218.00],
    ["M9", 82.20, 220.00],
    ["M9", 82.20, 222.00],
    ["M9", 82.20, 224.00],
    ["M9", 82.20, 226.00],
    ["M9", 82.20, 228.00],
    ["M9", 82.20, 230.00],
    ["M9", 82.20, 232.00],
    ["M9", 69.70, 218.00],
    ["M9", 69.70, 220.00],
    ["M9", 69.70, 222.00],
    ["M9", 69.70, 224.00],
    ["M9", 69.70, 226.00],
    ["M9", 69.70, 228.00],
    ["M9", 69.70, 230.00],
    ["M9", 69.70, 232.00],
    ["M9", 82.20, 268.00],
    ["M9", 82.20, 270.00],
    ["M9", 82.20, 272.00],
    ["M9", 82.20, 274.00],
    ["M9", 82.20, 276.00],
    ["M9", 82.20, 278.00],
    ["M9", 82.20, 280.00],
    ["M9", 82.20, 282.00],
    ["M9", 69.70, 268.00],
    ["M9", 69.70, 270.00],
    ["M9", 69.70, 272.00],
    ["M9", 69.70, 274.00],
    ["M9", 69.70, 276.00],
    ["M9", 69.70, 278.00],
    ["M9", 69.70, 280.00],
    ["M9", 69.70, 282.00],
    ["M9", 82.20, 318.00],
    ["M9", 82.20, 320.00],
    ["M9", 82.20, 322.00],
    ["M9", 82.20, 324.00],
    ["M9", 82.20, 326.00],
    ["M9", 82.20, 328.00],
    ["M9", 82.20, 330.00],
    ["M9", 82.20, 332.00],
    ["M9", 69.70, 318.00],
    ["M9", 69.70, 320.00],
    ["M9", 69.70, 322.00],
    ["M9", 69.70, 324.00],
    ["M9", 69.70, 326.00],
    ["M9", 69.70, 328.00],
    ["M9", 69.70, 330.00],
    ["M9", 69.70, 332.00],
    ["M9", 132.20, 18.00],
    ["M9", 132.20, 20.00],
    ["M9", 132.20, 22.00],
    ["M9", 132.20, 24.00],
    ["M9", 132.20, 26.00],
    ["M9", 132.20, 28.00],
    ["M9", 132.20, 30.00],
    ["M9", 132.20, 32.00],
    ["M9", 119.70, 18.00],
    ["M9", 119.70, 20.00],
    ["M9", 119.70, 22.00],
    ["M9", 119.70, 24.00],
    ["M9", 119.70, 26.00],
    ["M9", 119.70, 28.00],
    ["M9", 119.70, 30.00],
    ["M9", 119.70, 32.00],
    ["M9", 132.20, 68.00],
    ["M9", 132.20, 70.00],
    ["M9", 132.20, 72.00],
    ["M9", 132.20, 74.00],
    ["M9", 132.20, 76.00],
    ["M9", 132.20, 78.00],
    ["M9", 132.20, 80.00],
    ["M9", 132.20, 82.00],
    ["M9", 119.70, 68.00],
    ["M9", 119.70, 70.00],
    ["M9", 119.70, 72.00],
    ["M9", 119.70, 74.00],
    ["M9", 119.70, 76.00],
    ["M9", 119.70, 78.00],
    ["M9", 119.70, 80.00],
    ["M9", 119.70, 82.00],
    ["M9", 132.20, 118.00],
    ["M9", 132.20, 120.00],
    ["M9", 132.20, 122.00],
    ["M9", 132.20, 124.00],
    ["M9", 132.20, 126.00],
    ["M9", 132.20, 128.00],
    ["M9", 132.20, 130.00],
    ["M9", 132.20, 132.00],
    ["M9", 119.70, 118.00],
    ["M9", 119.70, 120.00],
    ["M9", 119.70, 122.00],
    ["M9", 119.70, 124.00],
    ["M9", 119.70, 126.00],
    ["M9", 119.70, 128.00],
    ["M9", 119.70, 130.00],
    ["M9", 119.70, 132.00],
    ["M9", 132.20, 168.00],
    ["M9", 132.20, 170.00],
    ["M9", 132.20, 172.00],
    ["M9", 132.20, 174.00],
    ["M9", 132.20, 176.00],
    ["M9", 132.20, 178.00],
    ["M9", 132.20, 180.00],
    ["M9", 132.20, 182.00],
    ["M9", 119.70, 168.00],
    ["M9", 119.70, 170.00],
    ["M9", 119.70, 172.00],
    ["M9", 119.70, 174.00],
    ["M9", 119.70, 176.00],
    ["M9", 119.70, 178.00],
    ["M9", 119.70, 180.00],
    ["M9", 119.70, 182.00],
    ["M9", 132.20, 218.00],
    ["M9", 132.20, 220.00],
    ["M9", 132.20, 222.00],
    ["M9", 132.20, 224.00],
    ["M9", 132.20, 226.00],
    ["M9", 132.20, 228.00],
    ["M9", 132.20, 230.00],
    ["M9", 132.20, 232.00],
    ["M9", 119.70, 218.00],
    ["M9", 119.70, 220.00],
    ["M9", 119.70, 222.00],
    ["M9", 119.70, 224.00],
    ["M9", 119.70, 226.00],
    ["M9", 119.70, 228.00],
    ["M9", 119.70, 230.00],
    ["M9", 119.70, 232.00],
    ["M9", 132.20, 268.00],
    ["M9", 132.20, 270.00],
    ["M9", 132.20, 272.00],
    ["M9", 132.20, 274.00],
    ["M9", 132.20, 276.00],
    ["M9", 132.20, 278.00],
    ["M9", 132.20, 280.00],
    ["M9", 132.20, 282.00],
    ["M9", 119.70, 268.00],
    ["M9", 119.70, 270.00],
    ["M9", 119.70, 272.00],
    ["M9", 119.70, 274.00],
    ["M9", 119.70, 276.00],
    ["M9", 119.70, 278.00],
    ["M9", 119.70, 280.00],
    ["M9", 119.70, 282.00],
    ["M9", 132.20, 318.00],
    ["M9", 132.20, 320.00],
    ["M9", 132.20, 322.00],
    ["M9", 132.20, 324.00],
    ["M9", 132.20, 326.00],
    ["M9", 132.20, 328.00],
    ["M9", 132.20, 330.00],
    ["M9", 132.20, 332.00],
    ["M9", 119.70, 318.00],
    ["M9", 119.70, 320.00],
    ["M9", 119.70, 322.00],
    ["M9", 119.70, 324.00],
    ["M9", 119.70, 326.00],
    ["M9", 119.70, 328.00],
    ["M9", 119.70, 330.00],
    ["M9", 119.70, 332.00],
    ["M9", 182.20, 18.00],
    ["M9", 182.20, 20.00],
    ["M9", 182.20, 22.00],
    ["M9", 182.20, 24.00],
    ["M9", 182.20, 26.00],
    ["M9", 182.20, 28.00],
    ["M9", 182.20, 30.00],
    ["M9", 182.20, 32.00],
    ["M9", 169.70, 18.00],
    ["M9", 169.70, 20.00],
    ["M9", 169.70, 22.00],
    ["M9", 169.70, 24.00],
    ["M9", 169.70, 26.00],
    ["M9", 169.70, 28.00],
    ["M9", 169.70, 30.00],
    ["M9", 169.70, 32.00],
    ["M9", 182.20, 68.00],
    ["M9", 182.20, 70.00],
    ["M9", 182.20, 72.00],
    ["M9", 182.20, 74.00],
    ["M9", 182.20, 76.00],
    ["M9", 182.20, 78.00],
    ["M9", 182.20, 80.00],
    ["M9", 182.20, 82.00],
    ["M9", 169.70, 68.00],
    ["M9", 169.70, 70.00],
    ["M9", 169.70, 72.00],
    ["M9", 169.70, 74.00],
    ["M9", 169.70, 76.00],
    ["M9", 169.70, 78.00],
    ["M9", 169.70, 80.00],
    ["M9", 169.70, 82.00],
    ["M9", 182.20, 118.00],
    ["M9", 182.20, 120.00],
    ["M9", 182.20, 122.00],
    ["M9", 182.20, 124.00],
    ["M9", 182.20, 126.00],
    ["M9", 182.20, 128.00],
    ["M9", 182.20, 130.00],
    ["M9", 182.20, 132.00],
    ["M9", 169.70, 118.00],
    ["M9", 169.70, 120.00],
    ["M9", 169.70, 122.00],
    ["M9", 169.70, 124.00],
    ["M9", 169.70, 126.00],
    ["M9", 169.70, 128.00],
    ["M9", 169.70, 130.00],
    ["M9", 169.70, 132.00],
    ["M9", 182.20, 168.00],
    ["M9", 182.20, 170.00],
    ["M9", 182.20, 172.00],
    ["M9", 182.20, 174.00],
    ["M9", 182.20, 176.00],
    ["M9", 182.20, 178.00],
    ["M9", 182.20, 180.00],
    ["M9", 182.20, 182.00],
    ["M9", 169.70, 168.00],
    ["M9", 169.70, 170.00],
    ["M9", 169.70, 172.00],
    ["M9", 169.70, 174.00],
    ["M9", 169.70, 176.00],
    ["M9", 169.70, 178.00],
    ["M9", 169.70, 180.00],
    ["M9", 169.70, 182.00],
    ["M9", 232.20, 18.00],
    ["M9", 232.20, 20.00],
    ["M9", 232.20, 22.00],
    ["M9", 232.20, 24.00],
    ["M9", 232.20, 26.00],
    ["M9", 232.20, 28.00],
    ["M9", 232.20, 30.00],
    ["M9", 232.20, 32.00],
    ["M9", 219.70, 18.00],
    ["M9", 219.70, 20.00],
    ["M9", 219.70, 22.00],
    ["M9", 219.70, 24.00],
    ["M9", 219.70, 26.00],
    ["M9", 219.70, 28.00],
    ["M9", 219.70, 30.00],
    ["M9", 219.70, 32.00],
    ["M9", 232.20, 68.00],
    ["M9", 232.20, 70.00],
    ["M9", 232.20, 72.00],
    ["M9", 232.20, 74.00],
    ["M9", 232.20, 76.00],
    ["M9", 232.20, 78.00],
    ["M9", 232.20, 80.00],
    ["M9", 232.20, 82.00],
    ["M9", 219.70, 68.00],
    ["M9", 219.70, 70.00],
    ["M9", 219.70, 72.00],
    ["M9", 219.70, 74.00],
    ["M9", 219.70, 76.00],
    ["M9", 219.70, 78.00],
    ["M9", 219.70, 80.00],
    ["M9", 219.70, 82.00],
    ["M9", 232.20, 118.00],
    ["M9", 232.20, 120.00],
    ["M9", 232.20, 122.00],
    ["M9", 232.20, 124.00],
    ["M9", 232.20, 126.00],
    ["M9", 232.20, 128.00],
    ["M9", 232.20, 130.00],
    ["M9", 232.20, 132.00],
    ["M9", 219.70, 118.00],
    ["M9", 219.70, 120.00],
    ["M9", 219.70, 122.00],
    ["M9", 219.70, 124.00],
    ["M9", 219.70, 126.00],
    ["M9", 219.70, 128.00],
    ["M9", 219.70, 130.00],
    ["M9", 219.70, 132.00],
    ["M9", 232.20, 168.00],
    ["M9", 232.20, 170.00],
    ["M9", 232.20, 172.00],
    ["M9", 232.20, 174.00],
    ["M9", 232.20, 176.00],
    ["M9", 232.20, 178.00],
    ["M9", 232.20, 180.00],
    ["M9", 232.20, 182.00],
    ["M9", 219.70, 168.00],
    ["M9", 219.70, 170.00],
    ["M9", 219.70, 172.00],
    ["M9", 219.70, 174.00],
    ["M9", 219.70, 176.00],
    ["M9", 219.70, 178.00],
    ["M9", 219.70, 180.00],
    ["M9", 219.70, 182.00],
    ["M9", 282.20, 18.00],
    ["M9", 282.20, 20.00],
    ["M9", 282.20, 22.00],
    ["M9", 282.20, 24.00],
    ["M9", 282.20, 26.00],
    ["M9", 282.20, 28.00],
    ["M9", 282.20, 30.00],
    ["M9", 282.20, 32.00],
    ["M9", 269.70, 18.00],
    ["M9", 269.70, 20.00],
    ["M9", 269.70, 22.00],
    ["M9", 269.70, 24.00],
    ["M9", 269.70, 26.00],
    ["M9", 269.70, 28.00],
    ["M9", 269.70, 30.00],
    ["M9", 269.70, 32.00],
    ["M9", 282.20, 68.00],
    ["M9", 282.20, 70.00],
    ["M9", 282.20, 72.00],
    ["M9", 282.20, 74.00],
    ["M9", 282.20, 76.00],
    ["M9", 282.20, 78.00],
    ["M9", 282.20, 80.00],
    ["M9", 282.20, 82.00],
    ["M9", 269.70, 68.00],
    ["M9", 269.70, 70.00],
    ["M9", 269.70, 72.00],
    ["M9", 269.70, 74.00],
    ["M9", 269.70, 76.00],
    ["M9", 269.70, 78.00],
    ["M9", 269.70, 80.00],
    ["M9", 269.70, 82.00],
    ["M9", 282.20, 118.00],
    ["M9", 282.20, 120.00],
    ["M9", 282.20, 122.00],
    ["M9", 282.20, 124.00],
    ["M9", 282.20, 126.00],
    ["M9", 282.20, 128.00],
    ["M9", 282.20, 130.00],
    ["M9", 282.20, 132.00],
    ["M9", 269.70, 118.00],
    ["M9", 269.70, 120.00],
    ["M9", 269.70, 122.00],
    ["M9", 269.70, 124.00],
    ["M9", 269.70, 126.00],
    ["M9", 269.70, 128.00],
    ["M9", 269.70, 130.00],
    ["M9", 269.70, 132.00],
    ["M9", 282.20, 168.00],
    ["M9", 282.20, 170.00],
    ["M9", 282.20, 172.00],
    ["M9", 282.20, 174.00],
    ["M9", 282.20, 176.00],
    ["M9", 282.20, 178.00],
    ["M9", 282.20, 180.00],
    ["M9", 282.20, 182.00],
    ["M9", 269.70, 168.00],
    ["M9", 269.70, 170.00],
    ["M9", 269.70, 172.00],
    ["M9", 269.70, 174.00],
    ["M9", 269.70, 176.00],
    ["M9", 269.70, 178.00],
    ["M9", 269.70, 180.00],
    ["M9", 269.70, 182.00],
]
sources.VSS = [
    ["M9", 54.00, 43.00],
    ["M9", 54.00, 45.00],
    ["M9", 54.00, 47.00],
    ["M9", 54.00, 49.00],
    ["M9", 54.00, 51.00],
    ["M9", 54.00, 53.00],
    ["M9", 54.00, 55.00],
    ["M9", 54.00, 57.00],
    ["M9", 41.50, 43.00],
    ["M9", 41.50, 45.00],
    ["M9", 41.50, 47.00],
    ["M9", 41.50, 49.00],
    ["M9", 41.50, 51.00],
    ["M9", 41.50, 53.00],
    ["M9", 41.50, 55.00],
    ["M9", 41.50, 57.00],
    ["M9", 54.00, 93.00],
    ["M9", 54.00, 95.00],
    ["M9", 54.00, 97.00],
    ["M9", 54.00, 99.00],
    ["M9", 54.00, 101.00],
    ["M9", 54.00, 103.00],
    ["M9", 54.00, 105.00],
    ["M9", 54.00, 107.00],
    ["M9", 41.50, 93.00],
    ["M9", 41.50, 95.00],
    ["M9", 41.50, 97.00],
    ["M9", 41.50, 99.00],
    ["M9", 41.50, 101.00],
    ["M9", 41.50, 103.00],
    ["M9", 41.50, 105.00],
    ["M9", 41.50, 107.00],
    ["M9", 54.00, 143.00],
    ["M9", 54.00, 145.00],
    ["M9", 54.00, 147.00],
    ["M9", 54.00, 149.00],
    ["M9", 54.00, 151.00],
    ["M9", 54.00, 153.00],
    ["M9", 54.00, 155.00],
    ["M9", 54.00, 157.00],
    ["M9", 41.50, 143.00],
    ["M9", 41.50, 145.00],
    ["M9", 41.50, 147.00],
    ["M9", 41.50, 149.00],
    ["M9", 41.50, 151.00],
    ["M9", 41.50, 153.00],
    ["M9", 41.50, 155.00],
    ["M9", 41.50, 157.00],
    ["M9", 54.00, 193.00],
    ["M9", 54.00, 195.00],
    ["M9", 54.00, 197.00],
    ["M9", 54.00, 199.00],
    ["M9", 54.00, 201.00],
    ["M9", 54.00, 203.00],
    ["M9", 54.00, 205.00],
    ["M9", 54.00, 207.00],
    ["M9", 41.50, 193.00],
    ["M9", 41.50, 195.00],
    ["M9", 41.50, 197.00],
    ["M9", 41.50, 199.00],
    ["M9", 41.50, 201.00],
    ["M9", 41.50, 203.00],
    ["M9", 41.50, 205.00],
    ["M9", 41.50, 207.00],
    ["M9", 54.00, 243.00],
    ["M9", 54.00, 245.00],
    ["M9", 54.00, 247.00],
    ["M9", 54.00, 249.00],
    ["M9", 54.00, 251.00],
    ["M9", 54.00, 253.00],
    ["M9", 54.00, 255.00],
    ["M9", 54.00, 257.00],
    ["M9", 41.50, 243.00],
    ["M9", 41.50, 245.00],
    ["M9", 41.50, 247.00],
    ["M9", 41.50, 249.00],
    ["M9", 41.50, 251.00],
    ["M9", 41.50, 253.00],
    ["M9", 41.50, 255.00],
    ["M9", 41.50, 257.00],
    ["M9", 54.00, 293.00],
    ["M9", 54.00, 295.00],
    ["M9", 54.00, 297.00],
    ["M9", 54.00, 299.00],
    ["M9", 54.00, 301.00],
    ["M9", 54.00, 303.00],
    ["M9", 54.00, 305.00],
    ["M9", 54.00, 307.00],
    ["M9", 41.50, 293.00],
    ["M9", 41.50, 295.00],
    ["M9", 41.50, 297.00],
    ["M9", 41.50, 299.00],
    ["M9", 41.50, 301.00],
    ["M9", 41.50, 303.00],
    ["M9", 41.50, 305.00],
    ["M9", 41.50, 307.00],
    ["M9", 54.00, 343.00],
    ["M9", 54.00, 345.00],
    ["M9", 54.00, 347.00],
    ["M9", 54.00, 349.00],
    ["M9", 54.00, 351.00],
    ["M9", 54.00, 353.00],
    ["M9", 54.00, 355.00],
    ["M9", 54.00, 357.00],
    ["M9", 41.50, 343.00],
    ["M9", 41.50, 345.00],
    ["M9", 41.50, 347.00],
    ["M9", 41.50, 349.00],
    ["M9", 41.50, 351.00],
    ["M9", 41.50, 353.00],
    ["M9", 41.50, 355.00],
    ["M9", 41.50, 357.00],
    ["M9", 104.00, 43.00],
    ["M9", 104.00, 45.00],
    ["M9", 104.00, 47.00],
    ["M9", 104.00, 49.00],
    ["M9", 104.00, 51.00],
    ["M9", 104.00, 53.00],
    ["M9", 104.00, 55.00],
    ["M9", 104.00, 57.00],
    ["M9", 91.50, 43.00],
    ["M9", 91.50, 45.00],
    ["M9", 91.50, 47.00],
    ["M9", 91.50, 49.00],
    ["M9", 91.50, 51.00],
    ["M9", 91.50, 53.00],
    ["M9", 91.50, 55.00],
    ["M9", 91.50, 57.00],
    ["M9", 104.00, 93.00],
    ["M9", 104.00, 95.00],
    ["M9", 104.00, 97.00],
    ["M9", 104.00, 99.00],
    ["M9", 104.00, 101.00],
    ["M9", 104.00, 103.00],
    ["M9", 104.00, 105.00],
    ["M9", 104.00, 107.00],
    ["M9", 91.50, 93.00],
    ["M9", 91.50, 95.00],
    ["M9", 91.50, 97.00],
    ["M9", 91.50, 99.00],
    ["M9", 91.50, 101.00],
    ["M9", 91.50, 103.00],
    ["M9", 91.50, 105.00],
    ["M9", 91.50, 107.00],
    ["M9", 104.00, 143.00],
    ["M9", 104.00, 145.00],
    ["M9", 104.00, 147.00],
    ["M9", 104.00, 149.00],
    ["M9", 104.00, 151.00],
    ["M9", 104.00, 153.00],
    ["M9", 104.00, 155.00],
    ["M9", 104.00, 157.00],
    ["M9", 91.50, 143.00],
    ["M9", 91.50, 145.00],
    ["M9", 91.50, 147.00],
    ["M9", 91.50, 149.00],
    ["M9", 91.50, 151.00],
    ["M9", 91.50, 153.00],
    ["M9", 91.50, 155.00],
    ["M9", 91.50, 157.00],
    ["M9", 104.00, 193.00],
    ["M9", 104.00, 195.00],
    ["M9", 104.00, 197.00],
    ["M9", 104.00, 199.00],
    ["M9", 104.00, 201.00],
    ["M9", 104.00, 203.00],
    ["M9", 104.00, 205.00],
    ["M9", 104.00, 207.00],
    ["M9", 91.50, 193.00],
    ["M9", 91.50, 195.00],
    ["M9", 91.50, 197.00],
    ["M9", 91.50, 199.00],
    ["M9", 91.50, 201.00],
    ["M9", 91.50, 203.00],
    ["M9", 91.50, 205.00],
    ["M9", 91.50, 207.00],
    ["M9", 104.00, 243.00],
    ["M9", 104.00, 245.00],
    ["M9", 104.00, 247.00],
    ["M9", 104.00, 249.00],
    ["M9", 104.00, 251.00],
    ["M9", 104.00, 253.00],
    ["M9", 104.00, 255.00],
    ["M9", 104.00, 257.00],
    ["M9", 91.50, 243.00],
    ["M9", 91.50, 245.00],
    ["M9", 91.50, 247.00],
    ["M9", 91.50, 249.00],
    ["M9", 91.50, 251.00],
    ["M9", 91.50, 253.00],
    ["M9", 91.50, 255.00],
    ["M9", 91.50, 257.00],
    ["M9", 104.00, 293.00],
    ["M9", 104.00, 295.00],
    ["M9", 104.00, 297.00],
    ["M9", 104.00, 299.00],
    ["M9", 104.00, 301.00],
    ["M9", 104.00, 303.00],
    ["M9", 104.00, 305.00],
    ["M9", 104.00, 307.00],
    ["M9", 91.50, 293.00],
    ["M9", 91.50, 295.00],
    ["M9", 91.50, 297.00],
    ["M9", 91.50, 299.00],
    ["M9", 91.50, 301.00],
    ["M9", 91.50, 303.00],
    ["M9", 91.50, 305.00],
    ["M9", 91.50, 307.00],
    ["M9", 104.00, 343.00],
    ["M9", 104.00, 345.00],
    ["M9", 104.00, 347.00],
    ["M9", 104.00, 349.00],
    ["M9", 104.00, 351.00],
    ["M9", 104.00, 353.00],
    ["M9", 104.00, 355.00],
    ["M9", 104.00, 357.00],
    ["M9", 91.50, 343.00],
    ["M9", 91.50, 345.00],
    ["M9", 91.50, 347.00],
    ["M9", 91.50, 349.00],
    ["M9", 91.50, 351.00],
    ["M9", 91.50, 353.00],
    ["M9", 91.50, 355.00],
    ["M9", 91.50, 357.00],
    ["M9", 154.00, 43.00],
    ["M9", 154.00, 45.00],
    ["M9", 154.00, 47.00],
    ["M9", 154.00, 49.00],
    ["M9", 154.00, 51.00],
    ["M9", 154.00, 53.00],
    ["M9", 154.00, 55.00],
    ["M9", 154.00, 57.00],
    ["M9", 141.50, 43.00],
    ["M9", 141.50, 45.00],
    ["M9", 141.50, 47.00],
    ["M9", 141.50, 49.00],
    ["M9", 141.50, 51.00],
    ["M9", 141.50, 53.00],
    ["M9", 141.50, 55.00],
    ["M9", 141.50, 57.00],
    ["M9", 154.00, 93.00],
    ["M9", 154.00, 95.00],
    ["M9", 154.00, 97.00],
    ["M9", 154.00, 99.00],
    ["M9", 154.00, 101.00],
    ["M9", 154.00, 103.00],
    ["M9", 154.00, 105.00],
    ["M9", 154.00, 107.00],
    ["M9", 141.50, 93.00],
    ["M9", 141.50, 95.00],
    ["M9", 141.50, 97.00],
    ["M9", 141.50, 99.00],
    ["M9", 141.50, 101.00],
    ["M9", 141.50, 103.00],
    ["M9", 141.50, 105.00],
    ["M9", 141.50, 107.00],
    ["M9", 154.00, 143.00],
    ["M9", 154.00, 145.00],
    ["M9", 154.00, 147.00],
    ["M9", 154.00, 149.00],
    ["M9", 154.00, 151.00],
    ["M9", 154.00, 153.00],
    ["M9", 154.00, 155.00],
    ["M9", 154.00, 157.00],
    ["M9", 141.50, 143.00],
    ["M9", 141.50, 145.00],
    ["M9", 141.50, 147.00],
    ["M9", 141.50, 149.00],
    ["M9", 141.50, 151.00],
    ["M9", 141.50, 153.00],
    ["M9", 141.50, 155.00],
    ["M9", 141.50, 157.00],
    ["M9", 204.00, 43.00],
    ["M9", 204.00, 45.00],
    ["M9", 204.00, 47.00],
    ["M9", 204.00, 49.00],
    ["M9", 204.00, 51.00],
    ["M9", 204.00, 53.00],
    ["M9", 204.00, 55.00],
    ["M9", 204.00, 57.00],
    ["M9", 191.50, 43.00],
    ["M9", 191.50, 45.00],
    ["M9", 191.50, 47.00],
    ["M9", 191.50, 49.00],
    ["M9", 191.50, 51.00],
    ["M9", 191.50, 53.00],
    ["M9", 191.50, 55.00],
    ["M9", 191.50, 57.00],
    ["M9", 204.00, 93.00],
    ["M9", 204.00, 95.00],
    ["M9", 204.00, 97.00],
    ["M9", 204.00, 99.00],
    ["M9", 204.00, 101.00],
    ["M9", 204.00, 103.00],
    ["M9", 204.00, 105.00],
    ["M9", 204.00, 107.00],
    ["M9", 191.50, 93.00],
    ["M9", 191.50, 95.00],
    ["M9", 191.50, 97.00],
    ["M9", 191.50, 99.00],
    ["M9", 191.50, 101.00],
    ["M9", 191.50, 103.00],
    ["M9", 191.50, 105.00],
    ["M9", 191.50, 107.00],
    ["M9", 204.00, 143.00],
    ["M9", 204.00, 145.00],
    ["M9", 204.00, 147.00],
    ["M9", 204.00, 149.00],
    ["M9", 204.00, 151.00],
    ["M9", 204.00, 153.00],
    ["M9", 204.00, 155.00],
    ["M9", 204.00, 157.00],
    ["M9", 191.50, 143.00],
    ["M9", 191.50, 145.00],
    ["M9", 191.50, 147.00],
    ["M9", 191.50, 149.00],
    ["M9", 191.50, 151.00],
    ["M9", 191.50, 153.00],
    ["M9", 191.50, 155.00],
    ["M9", 191.50, 157.00],
    ["M9", 254.00, 43.00],
    ["M9", 254.00, 45.00],
    ["M9", 254.00, 47.00],
    ["M9", 254.00, 49.00],
    ["M9", 254.00, 51.00],
    ["M9", 254.00, 53.00],
    ["M9", 254.00, 55.00],
    ["M9", 254.00, 57.00],
    ["M9", 241.50, 43.00],
    ["M9", 241.50, 45.00],
    ["M9", 241.50, 47.00],
    ["M9", 241.50, 49.00],
    ["M9", 241.50, 51.00],
    ["M9", 241.50, 53.00],
    ["M9", 241.50, 55.00],
    ["M9", 241.50, 57.00],
    ["M9", 254.00, 93.00],
    ["M9", 254.00, 95.00],
    ["M9", 254.00, 97.00],
    ["M9", 254.00, 99.00],
    ["M9", 254.00, 101.00],
    ["M9", 254.00, 103.00],
    ["M9", 254.00, 105.00],
    ["M9", 254.00, 107.00],
    ["M9", 241.50, 93.00],
    ["M9", 241.50, 95.00],
    ["M9", 241.50, 97.00],
    ["M9", 241.50, 99.00],
    ["M9", 241.50, 101.00],
    ["M9", 241.50, 103.00],
    ["M9", 241.50, 105.00],
    ["M9", 241.50, 107.00],
    ["M9", 254.00, 143.00],
    ["M9", 254.00, 145.00],
    ["M9", 254.00, 147.00],
    ["M9", 254.00, 149.00],
    ["M9", 254.00, 151.00],
    ["M9", 254.00, 153.00],
    ["M9", 254.00, 155.00],
    ["M9", 254.00, 157.00],
    ["M9", 241.50, 143.00],
    ["M9", 241.50, 145.00],
    ["M9", 241.50, 147.00],
    ["M9", 241.50, 149.00],
    ["M9", 241.50, 151.00],
    ["M9", 241.50, 153.00],
    ["M9", 241.50, 155.00],
    ["M9", 241.50, 157.00],
]
