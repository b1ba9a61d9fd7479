# =============================================================================
# denc_shift.sdc  Scan shift mode constraints of the DENC block
# =============================================================================

source build/grade/grade.tcl
source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# Both clocks shift at 100 MHz from one tester edge
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
create_clock -name cfg_clk  -period 10000 -waveform {0 5000} [get_ports cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan enable held high at the scan flops, which then take their scan inputs.
# The clock gates see scan_en as a timed input instead: with its test enable
# held at 1 by case analysis, OpenSTA passes no rising edge through the gate
# and leaves every register behind it untimed. The gates are open in this
# mode either way, since scan_en is high throughout the shift.
#
# Every DFFHQN flop becomes its SDFH twin at the floorplan
# (flow/lib/post_floorplan.tcl), and shift is timed only on databases from
# then on. The synthesized netlist has no SDFH flop, but nothing times this
# mode on it, so a design without one stops here.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]
if {![llength $scan_flops]} {
  error "no scan flop (SDFH*) in the design, so scan_en cannot be held at the SE pins"
}
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "direction == input && name == SE"]

# -----------------------------------------------------------------------------
# Interfaces
# -----------------------------------------------------------------------------

source constraints/denc_common.sdc

# Scan (core_clk, whose edge cfg_clk shares in this mode)
set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_outside -max 2000 $scan_inputs
set_input_delay  {*}$core_outside -min 0    $scan_inputs
set_output_delay {*}$core_outside -max 2000 $scan_outputs
set_output_delay {*}$core_outside -min 0    $scan_outputs
