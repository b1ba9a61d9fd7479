# =============================================================================
# denc_flow.sdc  Flow constraints with scan enable left free
# =============================================================================

source build/grade/grade.tcl
source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name core_clk -period 1000 -waveform {0 500}  [get_ports core_clk]
create_clock -name cfg_clk  -period 2000 -waveform {0 1000} [get_ports cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Interfaces
# -----------------------------------------------------------------------------

source constraints/denc_common.sdc

# Scan
# scan_en has no case analysis here, so that the shift paths from QN to SI
# are timed and get hold repair at the functional clocks. Sign-off's func
# mode holds it at 0, and its shift mode holds the flops' SE pins at 1.
# scan_in and scan_out take func mode's token 100 ps outside, so that the
# repair closes their paths to sign-off's budget and not to the port.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_outside 0 [get_ports scan_en]
set_input_delay  {*}$core_outside -max 100 $scan_inputs
set_input_delay  {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 100 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

