# =============================================================================
# denc_func.sdc  Functional mode constraints of the DENC block
# =============================================================================

source build/grade/grade.tcl
source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# cfg_clk is divided outside from the core_clk source and rises on every
# other core_clk rising edge, so paths between them are timed synchronously.
create_clock -name core_clk -period 1000 -waveform {0 500}  [get_ports core_clk]
create_clock -name cfg_clk  -period 2000 -waveform {0 1000} [get_ports cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan enable held low: the scan muxes pass functional data and the clock
# gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Interfaces
# -----------------------------------------------------------------------------

source constraints/denc_common.sdc

# Scan
# The scan ports carry no data in this mode, so scan_in and scan_out take a
# token 100 ps outside and their paths inside are timed at the functional
# period. scan_in reaches only the scan inputs of the flops, and scan_out
# carries the last flop of each chain. The shift mode gives them their 2 ns
# budgets, and scan_en is held at 0 above.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_outside -max 100 $scan_inputs
set_input_delay  {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 100 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
