# denc.limits.toml: sign-off limits of the DENC block from its specification

kind  = "block"
kit   = "asap7"
cells = 100000                    # ceiling at twice the planned 50,000

[limits]
ir_drop_pct   = 2                 # static drop on each rail
clock_slew_ps = 50                # clock pins, typical corner

[timing]
max_slew_ns = 0.075               # data transitions

# Clocks
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets
[[timing.port]]
name      = "s_row_*"
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "m_line_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "m_dict_*"
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "s_axil_*"
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

# Layers
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power for analysis
[power]
macro_mw = { fakeram7_256x256 = 4.0, fakeram_256x128 = 2.5, fakeregfile_128x64 = 1.5 }

# Outline fixed at RTL freeze: a rectangle of 1.3:1 at 56% utilization,
# die 308.18 x 237.06 um (73,057 um2), derived from the frozen netlist's
# cell area at the clock tree stage. A larger outline does not pass.
[[goal]]
figure = "die_area_um2"
max    = 73058

[[goal]]
figure = "aspect_ratio"
value  = "die_width_um / die_height_um"
min    = 1.295
max    = 1.305

# Throughput: one row per cycle on hits plus one cycle per new key.
# The workload run prints FIGURE cycles, FIGURE rows and FIGURE new_keys,
# counted from the first accepted row to the last with both outputs ready.
[[goal]]
figure = "excess_cycles"
value  = "bench_cycles - bench_rows - bench_new_keys"
max    = 0
