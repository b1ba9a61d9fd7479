# =============================================================================
# pins.tcl  Block pins by edge
# =============================================================================

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

# Rows in from the memory reader
set_io_pin_constraint -region left:* -pin_names [port_names {s_row_*}]

# Lines and dictionary out
set_io_pin_constraint -region right:* -pin_names [port_names {m_line_* m_dict_*}]

# Registers, clocks, resets and scan
set_io_pin_constraint -region bottom:* \
  -pin_names [port_names {s_axil_* core_clk cfg_clk core_rst_n cfg_rst_n scan_*}]
