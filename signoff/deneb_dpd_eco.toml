include = ["signoff/deneb_dpd.limits.toml", "signoff/power_sources.toml"]
design = "design_eco.json"
patience = 3

[files]
synth = "build/eco/synth/deneb_dpd.v"
def = "build/eco/final/deneb_dpd.def"
gds = "build/eco/final/deneb_dpd.gds"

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
model = ["build/eco/src/rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/rtl/models/fakeregfile_128x64.sv"]

# RETIMED
# The QR row buffer is one packed word per slot in the RTL and a
# three-dimensional array in the netlist, so its bits find no partner by name.
# The next states of the cell tag pipelines and the slot flags differ from the
# RTL's register by register, while every output is proved equal.
[[retimed]]
registers = ["u_qr.buffer", "u_qr.cell_valid", "u_qr.cell_final", "u_qr.cell_data", "u_qr.slot_valid", "u_qr.slot_depends"]
reason = "the row buffer's bits are named by other dimensions in the netlist, and the cell tags and slot flags differ by register although every output is proved equal; the flow's equivalence check proves them"

# POWER GRID
# The patch keeps the release's grid, so the bump feed points are still
# those that the release's grid stage wrote.
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/power_sources.toml"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement; the new registers of the patch are scan flops from the start"

# FROZEN
# The start is the release's final DEF, written with its database by the same
# stage, because the sign-off tools read no database of the router's newer
# schema (0.139 against 0.129). Signal routing stops at M7 and its vias at V6,
# so V7 to M9 carry only the power grid.
[frozen]
start = "build/final/deneb_dpd.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = [
    # cells of the replaced cones (written by scripts/eco_except.py)
    "_105971_", "_105973_", "_106943_", "_107003_", "_107191_", "_107195_", "_114366_", "_117753_",
    "_124805_", "_124814_", "_124920_", "_125453_", "_125456_", "_125609_", "_125614_", "_125622_",
    "_126173_", "_137602_", "_137603_", "_137604_", "_137605_", "_137606_", "_137607_", "_137608_",
    "_137609_", "_137610_", "_137611_", "_137612_", "_137613_", "_137614_", "_137615_", "_137616_",
    "_138228_", "_138231_", "_138232_", "_138233_", "_140204_", "_140227_", "_140228_", "_140233_",
    "_140234_", "_140237_", "_140238_", "_140239_", "_140240_", "_140241_", "_140242_", "_140243_",
    "_140244_", "_140245_", "_140246_", "_140247_", "_140248_", "_140253_", "_140255_", "_140268_",
    "_140269_", "_140270_", "_140332_", "_140377_", "_140378_", "_140379_", "_140380_", "_140381_",
    "_140382_", "_140383_", "_140384_", "_140387_", "_140464_", "_140465_", "_140474_", "_140782_",
    "_140783_", "_140784_", "_140785_", "_140796_", "_140797_", "_140798_", "_140799_", "_140800_",
    "_140801_", "_140802_", "_140803_", "_140804_", "_140805_", "_140806_", "_140807_", "_140808_",
    "_140809_", "_140810_", "_140811_", "_140812_", "_140813_", "_140814_", "_140815_", "_140816_",
    "_140817_", "_140818_", "_140819_", "_140820_", "_140825_", "_140835_", "_140846_", "_140848_",
    "_140851_", "_140860_", "_140861_", "_140863_", "_140996_", "_141000_", "_141147_", "_141344_",
    "_141345_", "_141346_", "_152072_", "_152073_", "_152074_", "_152075_", "_152076_", "_152077_",
    "_152078_", "_152254_", "_152255_", "_152256_", "_152257_", "_152258_", "_152259_", "_152260_",
    "_152261_", "_152262_", "_152263_", "_152264_", "_152265_", "_152266_", "_152267_", "_152268_",
    "_152269_", "_152270_", "_152271_", "_152272_", "_152273_", "_152274_", "_152454_", "_152455_",
    "_152459_", "_152460_", "_152463_", "_152464_", "_152465_", "_152466_", "_152577_", "_152578_",
    "_152579_", "_152580_", "_152581_", "_152582_", "_152583_", "_152585_", "_152692_", "_152693_",
    "_152694_", "_152695_", "_152696_", "_152697_", "_152698_", "_152699_", "_152702_", "_152820_",
    "_152821_", "_152886_", "_152887_", "_152888_", "_152891_", "_152892_", "_152896_", "_152934_",
    "_152935_", "_152936_", "_152937_", "_152938_", "_152939_", "_152947_", "_152948_", "_152953_",
    "_152954_", "_153060_", "_153061_", "_153125_", "_153126_", "_153128_", "_153129_", "_153130_",
    "_153131_", "_153132_", "_153133_", "_153134_", "_153135_", "_153136_", "_153137_", "_153138_",
    "_153139_", "_153140_", "_153141_", "_153142_", "_153143_", "_153144_", "_153145_", "_153146_",
    "_153147_", "_153148_", "_153149_", "_153150_", "_153151_", "_153152_", "_153153_", "_153154_",
    "_153155_", "_153156_", "_153157_", "_153158_", "_153159_", "_153160_", "_153161_", "_153162_",
    "_153163_", "_153164_", "_153165_", "_153166_", "_153167_", "_153168_", "_153169_", "_153170_",
    "_153171_", "_153172_", "_153173_", "_153190_", "_153191_", "_153218_", "_153219_", "_153247_",
    "_153248_", "_153249_", "_153250_", "_153251_", "_153252_", "_153253_", "_153254_", "_153255_",
    "_153256_", "_153257_", "_153258_", "_153259_", "_153266_", "_162090_", "_162091_", "_162092_",
    "_162093_", "_162094_", "_162095_", "_162096_", "_162097_", "_162098_", "_162099_", "_162100_",
    "_162101_", "_162102_", "_162103_", "_162104_", "_162105_", "_162106_", "_162107_", "_162108_",
    "_162109_", "_162110_", "_162111_", "_162112_", "_162113_", "_162115_", "_162116_", "_162118_",
    "_162119_", "_162120_", "_162153_", "_162154_", "_162155_", "_162156_", "_162342_", "_162343_",
    "_162344_", "_162345_", "_162348_", "_162349_", "_162350_", "_162352_", "_162357_", "_165768_",
    "_165783_", "rebuffer2139", "rebuffer2448", "rebuffer2859", "rebuffer2860", "rebuffer3215", "rebuffer3216", "rebuffer80",
    # new registers on clock leaves of the release
    "u_apb.event_bits_q[2]$_SDFF_PP0_", "u_apb.event_hold_q[2]$_SDFFE_PP0P_", "u_apb.event_pending_q[2]$_SDFF_PP0_",
    "u_apb.fault_enable_q[0]$_SDFFE_PP0P_", "u_apb.fault_enable_q[10]$_SDFFE_PP0P_", "u_apb.fault_enable_q[11]$_SDFFE_PP0P_",
    "u_apb.fault_enable_q[1]$_SDFFE_PP0P_", "u_apb.fault_enable_q[2]$_SDFFE_PP0P_", "u_apb.fault_enable_q[3]$_SDFFE_PP0P_",
    "u_apb.fault_enable_q[4]$_SDFFE_PP0P_", "u_apb.fault_enable_q[5]$_SDFFE_PP0P_", "u_apb.fault_enable_q[6]$_SDFFE_PP0P_",
    "u_apb.fault_enable_q[7]$_SDFFE_PP0P_", "u_apb.fault_enable_q[8]$_SDFFE_PP0P_", "u_apb.fault_enable_q[9]$_SDFFE_PP0P_",
    "u_apb.irq_enable_q[2]$_DFFE_PP_", "u_apb.irq_status_q[2]$_DFF_P_",
]
reason = "the patch removes the gates, repair buffers and inverters whose only loads lay in the replaced cones of u_apb, and its 17 new registers join the nearest leaf of their own clock tree"

# ECO TARGETS
# At most twice the 343 cells by which the patched synthesized netlist
# exceeds the released one.
[[goal]]
figure = "cells_added"
max = 686

[[goal]]
figure = "cells_moved"
max = 0

# Recorded only, because the router also rewires neighbours of changed nets.
[[goal]]
figure = "nets_rerouted"
