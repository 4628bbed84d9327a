include = ["signoff/deneb_dpd.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/deneb_dpd.v"
def = "build/final/deneb_dpd.def"
gds = "build/final/deneb_dpd.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
# Every input is driven by a BUFx4 and every output loads 4 fF, as the
# integration notes state.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Scan ports are static in functional mode and carry only loose budgets.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.5, 2.0]
output_ns = [0.0, 2.0]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.bridge_ack_q", "u_apb.bridge_req_q", "u_apb.cfg_ack_q", "u_apb.cfg_req_q", "u_apb.event_ack_q", "u_apb.event_req_q", "u_back_sub.u_coef_tx.swap_toggle", "u_back_sub.u_coef_tx.u_fifo.rd_gray_q", "u_back_sub.u_coef_tx.u_fifo.wr_gray_q", "u_capture.u_fb_fifo.rd_gray_q", "u_capture.u_fb_fifo.wr_gray_q", "u_capture.u_ref_fifo.rd_gray_q", "u_capture.u_ref_fifo.wr_gray_q"]
reason = "four-phase request and acknowledge of the register bridge, configuration copy and events; the swap-sent toggle; Gray pointers of the three FIFOs"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_rst_core.clear_q", "u_rst_core_apb.clear_q", "u_rst_core_fb.clear_q", "u_rst_core_tx.clear_q"]
reason = "asynchronous core reset, released through a synchronizer in each clock that it clears"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["fb_rst_n"]
to = ["u_rst_fb.clear_q", "u_rst_fb_core.clear_q"]
reason = "asynchronous feedback reset, released in fb_clk and in clk_core"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["tx_rst_n"]
to = ["u_rst_tx.clear_q", "u_rst_tx_core.clear_q"]
reason = "asynchronous actuator reset, released in clk_tx and in clk_core"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_rst_apb.clear_q"]
reason = "asynchronous APB reset, released in pclk; it clears nothing in clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_capture.u_fb_fifo.memory", "u_capture.u_ref_fifo.memory", "u_back_sub.u_coef_tx.u_fifo.memory"]
reason = "FIFO words are read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_hold_q", "u_apb.clamp_hold_q", "u_apb.pending_write_q", "u_apb.pending_wdata_q", "u_apb.pending_sel_q", "u_apb.pending_idx_q", "u_apb.core_rdata_q", "u_apb.core_error_q", "u_apb.event_hold_q"]
reason = "words held stable while their four-phase request or acknowledge is raised"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# RETIMED
# The QR row buffer is one packed word per slot in the RTL and a
# three-dimensional array in the netlist, so its bits find no partner by name.
# The next states of the cell tag pipelines and the slot flags differ from the
# RTL's register by register, while every output is proved equal; with array
# indices from 0 they still did. The flow's equivalence check proves the
# netlist equal to the RTL.
[[retimed]]
registers = ["u_qr.buffer", "u_qr.cell_valid", "u_qr.cell_final", "u_qr.cell_data", "u_qr.slot_valid", "u_qr.slot_depends"]
reason = "the row buffer's bits are named by other dimensions in the netlist, and the cell tags and slot flags differ by register although every output is proved equal; the flow's equivalence check proves them"

# SCAN
# The bump feed points are written by the power-grid stage.
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/power_sources.toml"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"
