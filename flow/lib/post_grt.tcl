# =============================================================================
# post_grt.tcl  Repair at global route, kept off the macros
# =============================================================================

# The stock repair at this stage drops wire repeaters on a net's route, which
# can lie over a macro row. The detailed placer searches 27 um each way and
# cannot reach a row from the middle of an 84 um macro (DPL-0036), so each
# repair here is followed by a move of such cells to the nearest macro edge.
source $::env(DENC_FLOW_LIB)/macro_keepout.tcl

# After the first two repairs the cells are legalized and every net is
# routed again from the start. The incremental global route of the stock
# flow, which reroutes only the nets that a repair touched and widens the
# set around any overflow, ran for over 40 minutes after each large repair
# in the candidate runs of the second round (C1 stopped after 85 minutes,
# run record 047; the trial of 9bbf57d sat in its maze routing for over 30
# minutes after the first repair, run record 048), where a whole global
# route of the block takes two to three minutes. A whole route also moves
# nets that no repair touched: in the trial of 05bf694, whose last route was
# a whole one, the dictionary data outputs came out of it 175 ps short after
# setup repair had left them at +0.9 ps (run record 048). The last route
# after the last, small repair is therefore incremental, and setup is
# repaired once more ahead of it on the second whole route's wires.
proc denc_legalize_and_route {mode} {
  if {$mode eq "whole"} {
    detailed_placement
    global_route -congestion_report_file $::global_route_congestion_report \
      {*}$::env(GLOBAL_ROUTE_ARGS)
  } else {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
  }
  estimate_parasitics -global_routing
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# The port budgets count from the register whose arrival is nearest the mean
# clock arrival at each corner, picked when the constraints are read. The one
# picked after the tree lay 54 ps after the mean with global-route parasitics
# (run 014), so repair judged the ports against a reference that sign-off,
# which picks it afresh, does not use. The constraints are read again here
# and the parasitics estimated once more for the port loads.
set ::clock_tree_built 1
source $::env(DENC_SDC_FILE)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout

# -----------------------------------------------------------------------------
# Slew, capacitance and long wires
# -----------------------------------------------------------------------------

# SDF* stays barred for synthesis and the scan swap, but a SDFHx1 whose QN
# drives 20 um or more cannot meet the slew limit (13 flops in run record
# 039), so from here on the repairs may size scan flops up.
unset_dont_use {SDFHx2_ASAP7* SDFHx3_ASAP7* SDFHx4_ASAP7*}

repair_design_helper
denc_cells_off_macros
denc_legalize_and_route whole

# -----------------------------------------------------------------------------
# Setup and hold
# -----------------------------------------------------------------------------

# Buffer removal in setup repair took out the repeaters of a 212 um output
# wire in run 013 (609 ps of slew in this stage's report, 544 ps at sign-off).
# The repeaters stay. Slew is repaired before setup, since repair_design
# buffers a long net for slew alone: in the trial of 569043f the slew repair
# after the last setup repair strung six BUFx2 and BUFx3 on a wire from a
# dictionary output multiplexer to its m_dict_data pin. With this order the
# trial of a235882 still ended 115 ps short there; the cause was the crowded
# column of the dictionary output stage (dict_output_stage.tcl, run record
# 048).
repair_design_helper
repair_timing_helper -setup -skip_buffer_removal
source $::env(DENC_FLOW_LIB)/hold_cells.tcl
denc_repair_hold
denc_cells_off_macros
denc_legalize_and_route whole

# -----------------------------------------------------------------------------
# Slew after hold repair
# -----------------------------------------------------------------------------

# The hold buffers and the moves off the macros come after the slew repair
# above. In release run 036 the stage ended with 142 pins over the limit on
# its own estimate, among them weak hold buffers on long wires and nets that
# the moves detoured (run record 039), so slew is repaired once more on the
# legal placement, then setup on the wires of the second whole route, and
# hold again behind them.
repair_design_helper
repair_timing_helper -setup -skip_buffer_removal
denc_repair_hold
denc_cells_off_macros
denc_legalize_and_route incremental

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
check_placement -verbose
global_connect
