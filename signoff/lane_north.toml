include = "signoff/lane_north.limits.toml"
design = "designs/lane_north.json"

[files]
synth = "build/lane_north/synth.v"
odb = "build/lane_north/final.odb"
gds = "build/lane_north/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[timing.port]]
name = ["phy_rx_data"]
modes = ["func"]
input_ns = [0.0, 1.43]
against = "pin"

[[timing.port]]
name = ["phy_tx_data"]
modes = ["func"]
output_ns = [0.0, 1.27]

[[timing.port]]
name = ["*"]
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[crossing]]
scheme = "synchroniser"
from = ["u_lane.u_elastic_buffer.u_write_pointer.gray", "u_lane.u_elastic_buffer.u_read_pointer.gray", "u_lane.u_tx_fifo.u_write_pointer.gray", "u_lane.u_tx_fifo.u_read_pointer.gray"]
reason = "FIFO pointers are Gray coded, one bit changes per step and at the wrap, so each bit is synchronized on its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane.u_block_lock.locked", "u_lane.u_descrambler.seeded", "u_lane.u_bad_header_sync.toggle_q", "u_lane.u_overflow_sync.toggle_q", "u_lane.u_underflow_sync.toggle_q"]
reason = "lane status levels and event toggles change at most once in many cycles of the receiving clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane.cfg_lane_id_q", "u_lane.cfg_rx_invert_q"]
reason = "static settings, written while the link is idle, sampled through a synchronizer in the clock that uses them"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rx_rst_n"]
reason = "the receive reset is asserted asynchronously and released through the lane's own reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_lane.core_srst_q", "u_lane.u_bad_header_sync.source_reset_q", "u_lane.u_underflow_sync.source_reset_q", "u_lane.u_elastic_buffer.write_clear_q", "u_lane.u_tx_fifo.read_clear_q"]
reason = "each FIFO and each status pulse takes the reset of its other clock through a synchronizer, so that a reset of either side alone clears both"

[[crossing]]
scheme = "qualified"
from = ["u_lane.u_elastic_buffer.g_entry[*].entry_q"]
reason = "an elastic buffer entry is read only after the synchronized write pointer has passed it"

[[crossing]]
scheme = "qualified"
from = ["u_lane.u_tx_fifo.g_entry[*].entry_q"]
reason = "a transmit FIFO entry is read only after the synchronized write pointer has passed it"

[[allow]]
what = "unread_input"
names = ["txl_block[66]"]
reason = "bit 66 of txl_block is unused, because the lane chooses each codeword's inversion bit itself from the running disparity"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement, and functional comparison holds scan off"
