# =============================================================================
# denc_common.sdc  Grade and interface budgets shared by every mode
# =============================================================================

# -----------------------------------------------------------------------------
# Grade
# -----------------------------------------------------------------------------

# Derates
set_timing_derate -late  -cell_delay $grade_cell_late
set_timing_derate -early -cell_delay $grade_cell_early
set_timing_derate -late  -net_delay  $grade_net_late
set_timing_derate -early -net_delay  $grade_net_early

# The macros have a typical view only, so they take the wider derate.
set_timing_derate -late  -cell_delay $grade_macro_late  [get_lib_cells $grade_typical_only]
set_timing_derate -early -cell_delay $grade_macro_early [get_lib_cells $grade_typical_only]

# Slew limits
set_max_transition $grade_data_transition [current_design]
set_max_transition -data_path  $grade_data_transition  [all_clocks]
set_max_transition -clock_path $grade_clock_transition [all_clocks]

# Uncertainty
set_clock_uncertainty -setup $grade_setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  $grade_hold_uncertainty  [all_clocks]

# Clock pins of the two domains may stand up to the pin skew apart.
foreach {launch capture} {core_clk cfg_clk cfg_clk core_clk} {
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] \
    -setup [expr {$grade_setup_uncertainty + $grade_pin_skew}]
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] \
    -hold  [expr {$grade_hold_uncertainty + $grade_pin_skew}]
}

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

# The hand-off timing model is written without the driving cell, which it
# would otherwise count into every arc.
if {![info exists ::denc_no_driving_cell]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers, through the
# register whose arrival is nearest that mean at each corner
set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

# Rows in (core_clk)
set row_inputs  [get_ports {s_row_tvalid s_row_tlast s_row_tdata[*]}]
set row_outputs [get_ports s_row_tready]
set_input_delay  {*}$core_outside -max 400 $row_inputs
set_input_delay  {*}$core_outside -min 0   $row_inputs
set_output_delay {*}$core_outside -max 400 $row_outputs
set_output_delay {*}$core_outside -min 0   $row_outputs

# Lines out (core_clk)
set line_inputs  [get_ports m_line_tready]
set line_outputs [get_ports {m_line_tvalid m_line_tlast m_line_tdata[*]
                             m_line_tkeep[*] m_line_tdest[*] m_line_tuser[*]}]
set_input_delay  {*}$core_outside -max 450 $line_inputs
set_input_delay  {*}$core_outside -min 0   $line_inputs
set_output_delay {*}$core_outside -max 450 $line_outputs
set_output_delay {*}$core_outside -min 0   $line_outputs

# Dictionary out (core_clk)
set dict_inputs  [get_ports m_dict_ready]
set dict_outputs [get_ports {m_dict_valid m_dict_data[*]}]
set_input_delay  {*}$core_outside -max 550 $dict_inputs
set_input_delay  {*}$core_outside -min 0   $dict_inputs
set_output_delay {*}$core_outside -max 550 $dict_outputs
set_output_delay {*}$core_outside -min 0   $dict_outputs

# Registers, AXI4-Lite (cfg_clk)
set axil_inputs  [get_ports {s_axil_awvalid s_axil_wvalid s_axil_bready
                             s_axil_arvalid s_axil_rready s_axil_awaddr[*]
                             s_axil_wdata[*] s_axil_wstrb[*] s_axil_araddr[*]}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid
                             s_axil_arready s_axil_rvalid s_axil_bresp[*]
                             s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay  {*}$cfg_outside -max 1000 $axil_inputs
set_input_delay  {*}$cfg_outside -min 0    $axil_inputs
set_output_delay {*}$cfg_outside -max 1000 $axil_outputs
set_output_delay {*}$cfg_outside -min 0    $axil_outputs

# Resets
# These delays count from the clock edge at the pins, not from the tree, so
# that the bound below stays a figure from pin to register.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock cfg_clk  [get_ports cfg_rst_n]
# The reset pins are asynchronous. Their assertion reaches the synchronizers'
# set and reset pins without a clock, so each path to them is bounded to one
# functional core_clk period instead of an edge. The handshake gates follow
# through the set and clear arcs of those flops, which are not timed.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# Assertion is asynchronous and has no hold requirement. Release is caught
# by the two-stage synchronizer, so its removal check at the first stage is
# not needed either.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
