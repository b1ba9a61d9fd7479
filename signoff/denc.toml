# =============================================================================
# denc.toml  Sign-off configuration of the DENC block
# =============================================================================

include = ["signoff/denc.limits.toml", "signoff/denc.feed.toml"]
design  = "design.json"
patience = 3

# cfg_clk is divided outside from the core_clk source and rises on every
# other core_clk edge, so the two are timed as one synchronous system
related_clocks = [["core_clk", "cfg_clk"]]

# The flow variant that synthesizes and routes, and the one whose layout is
# judged: the ECO stage's database after the clock-driver stage, which swaps
# slow clock drivers to SLVT and slows the clocks of early port registers
# with RVT drivers (make eco eco-vt, both part of make flow)
[vars]
flow   = "base"
layout = "ecovt"

[files]
synth = "build/flow/results/asap7/denc/$flow/1_2_yosys.v"
odb   = "build/flow/results/asap7/denc/$layout/6_final.odb"
gds   = "build/flow/results/asap7/denc/$layout/6_final.gds"

# =============================================================================
# Macros and their own models
# =============================================================================

[[macro]]
name  = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/denc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/denc_shift.sdc"]

# =============================================================================
# Port budgets in the other mode
# =============================================================================

# The locked budgets name scan ports in shift and the functional ports in
# func. In shift the functional ports keep the same figures, so no port goes
# unjudged. In func the scan ports carry no data and take a token 100 ps outside.
# Clocks and resets take the locked driver.

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "s_row_*"
modes     = ["shift"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "m_line_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "m_dict_*"
modes     = ["shift"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "s_axil_*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "*_rst_n"
input_ns  = [0.0, 0.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "*_clk"
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

# =============================================================================
# Scan and clock relations
# =============================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from cfg_clk to core_clk"

[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "the registers are 32-bit words at word-aligned addresses, so the byte address bits are not decoded"

[[allow]]
what   = "unread_input"
names  = ["s_axil_wdata[1]", "s_axil_wdata[2]", "s_axil_wdata[3]",
          "s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]",
          "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]",
          "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]",
          "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]",
          "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]",
          "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]",
          "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]",
          "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
          "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]",
          "s_axil_wdata[31]", "s_axil_wstrb[1]", "s_axil_wstrb[2]",
          "s_axil_wstrb[3]"]
reason = "CTRL.CLEAR in bit 0 under wstrb[0] is the only writable field; the other data and strobe bits are ignored"

[[allow]]
what   = "unread_input"
names  = ["s_row_tdata[454]", "s_row_tdata[455]", "s_row_tdata[456]",
          "s_row_tdata[457]", "s_row_tdata[458]", "s_row_tdata[459]",
          "s_row_tdata[460]", "s_row_tdata[461]", "s_row_tdata[462]",
          "s_row_tdata[463]", "s_row_tdata[464]", "s_row_tdata[465]",
          "s_row_tdata[466]", "s_row_tdata[467]", "s_row_tdata[468]",
          "s_row_tdata[469]", "s_row_tdata[470]", "s_row_tdata[471]",
          "s_row_tdata[472]", "s_row_tdata[473]", "s_row_tdata[474]",
          "s_row_tdata[475]", "s_row_tdata[476]", "s_row_tdata[477]",
          "s_row_tdata[478]", "s_row_tdata[479]", "s_row_tdata[480]",
          "s_row_tdata[481]", "s_row_tdata[482]", "s_row_tdata[483]",
          "s_row_tdata[484]", "s_row_tdata[485]", "s_row_tdata[486]",
          "s_row_tdata[487]", "s_row_tdata[488]", "s_row_tdata[489]",
          "s_row_tdata[490]", "s_row_tdata[491]", "s_row_tdata[492]",
          "s_row_tdata[493]", "s_row_tdata[494]", "s_row_tdata[495]",
          "s_row_tdata[496]", "s_row_tdata[497]", "s_row_tdata[498]",
          "s_row_tdata[499]", "s_row_tdata[500]", "s_row_tdata[501]",
          "s_row_tdata[502]", "s_row_tdata[503]", "s_row_tdata[504]",
          "s_row_tdata[505]", "s_row_tdata[506]", "s_row_tdata[507]",
          "s_row_tdata[508]", "s_row_tdata[509]", "s_row_tdata[510]",
          "s_row_tdata[511]"]
reason = "bits 511:454 of a row beat are ignored, beyond the key, the columns and the key length"

[[allow]]
what   = "constant_output"
names  = ["m_line_tkeep[0]", "m_line_tkeep[1]", "m_line_tkeep[2]",
          "m_line_tkeep[3]", "m_line_tkeep[4]", "m_line_tkeep[5]",
          "m_line_tkeep[6]", "m_line_tkeep[7]", "m_line_tkeep[8]",
          "m_line_tkeep[9]", "m_line_tkeep[10]", "m_line_tkeep[11]",
          "m_line_tkeep[12]", "m_line_tkeep[13]", "m_line_tkeep[14]",
          "m_line_tkeep[15]", "m_line_tkeep[16]", "m_line_tkeep[17]",
          "m_line_tkeep[18]", "m_line_tkeep[19]", "m_line_tkeep[20]",
          "m_line_tkeep[21]", "m_line_tkeep[22]", "m_line_tkeep[23]",
          "m_line_tkeep[24]", "m_line_tkeep[25]", "m_line_tkeep[26]",
          "m_line_tkeep[27]", "m_line_tkeep[28]", "m_line_tkeep[29]",
          "m_line_tkeep[30]", "m_line_tkeep[31]"]
reason = "the lower 32-byte record of a line is always present, so its keep bits are high"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "every response is OKAY or SLVERR, so bit 0 of the response is low"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, so the RTL ties scan_out low and leaves scan_in unread"

# =============================================================================
# Crossings
# =============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["core_reset_sync.stage1", "core_reset_sync.stage2"]
modes  = ["func"]
reason = "core_rst_n is asynchronous at the pin; it sets the two-stage synchronizer, whose release is synchronous to core_clk"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
to     = ["cfg_reset_sync.stage1", "cfg_reset_sync.stage2"]
modes  = ["func"]
reason = "cfg_rst_n is asynchronous at the pin; it sets the two-stage synchronizer, whose release is synchronous to cfg_clk"

