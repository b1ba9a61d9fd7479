# =============================================================================
# timing_report.tcl  End-of-life timing report, one mode and corner
# =============================================================================

set mode   $::env(DENC_MODE)
set corner $::env(DENC_CORNER)
set report $::env(DENC_REPORT)
set odb    $::env(DENC_CHECK_ODB)

# -----------------------------------------------------------------------------
# Design, constraints and parasitics
# -----------------------------------------------------------------------------

switch $corner {
  slow    { set libs $::env(SLOW_LIB_FILES) }
  fast    { set libs $::env(FAST_LIB_FILES) }
  default { error "timing_report: unknown corner $corner" }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $odb

# The port budgets count from the register nearest the mean arrival, which
# only the extracted clock tree gives, so the parasitics come before the
# constraints, and once more after them for the port loads.
proc denc_read_parasitics {} {
  if {[info exists ::env(DENC_SPEF)] && $::env(DENC_SPEF) ne ""} {
    read_spef $::env(DENC_SPEF)
    set ::parasitics "extracted by OpenRCX ([file tail $::env(DENC_SPEF)])"
  } elseif {[info exists ::env(DENC_ESTIMATE)] && $::env(DENC_ESTIMATE)} {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
    set ::parasitics "placement estimate, not for sign-off"
  } else {
    error "timing_report: no parasitics given"
  }
}

denc_read_parasitics

# The mode's constraints carry the grade's derates and the built tree's
# port budgets.
set ::clock_tree_built 1
set sdc constraints/denc_$mode.sdc
if {[info exists ::env(DENC_SDC)]} {
  set sdc $::env(DENC_SDC)
}
read_sdc $sdc
denc_read_parasitics

# -----------------------------------------------------------------------------
# Path groups
# -----------------------------------------------------------------------------

# One group for each port interface and direction and for each pair of
# clocks, so that the worst paths of every group are listed. The rest fall in
# the groups of their clocks.
proc port_group {name direction pattern} {
  set ports [get_ports -quiet $pattern]
  if {![llength $ports]} {
    error "timing_report: no port matches $pattern"
  }
  if {$direction eq "in"} {
    group_path -name $name -from $ports
  } else {
    group_path -name $name -to $ports
  }
}
port_group rows_in      in  {s_row_tvalid s_row_tlast s_row_tdata[*]}
port_group rows_out     out {s_row_tready}
port_group lines_in     in  {m_line_tready}
port_group lines_out    out {m_line_tvalid m_line_tlast m_line_tdata[*] m_line_tkeep[*] m_line_tdest[*] m_line_tuser[*]}
port_group dict_in      in  {m_dict_ready}
port_group dict_out     out {m_dict_valid m_dict_data[*]}
port_group axil_in      in  {s_axil_awvalid s_axil_wvalid s_axil_arvalid s_axil_bready s_axil_rready s_axil_awaddr[*] s_axil_araddr[*] s_axil_wdata[*] s_axil_wstrb[*]}
port_group axil_out     out {s_axil_awready s_axil_wready s_axil_arready s_axil_bvalid s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*] s_axil_bresp[*]}
port_group scan_in      in  {scan_in[*]}
port_group scan_out     out {scan_out[*]}
group_path -name core_to_cfg -from [get_clocks core_clk] -to [get_clocks cfg_clk]
group_path -name cfg_to_core -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set out [open $report w]
proc section {title} {
  puts $::out ""
  puts $::out [string repeat = 79]
  puts $::out $title
  puts $::out [string repeat = 79]
  flush $::out
}

# Each report command prints into the file through the tee below
proc capture {args} {
  utl::teeStringBegin
  uplevel 1 $args
  puts -nonewline $::out [utl::teeStringEnd]
  flush $::out
}

section "Conditions"
puts $out [format "%-24s %s" design     [[ord::get_db_block] getName]]
puts $out [format "%-24s %s" database   $odb]
puts $out [format "%-24s %s" mode       $mode]
puts $out [format "%-24s %s" corner     "$corner ([llength $libs] Liberty files)"]
puts $out [format "%-24s %s" parasitics $::parasitics]
puts $out [format "%-24s %s" clocks     "propagated"]
puts $out [format "%-24s late %.4f early %.4f" "cell derate"  $grade_cell_late  $grade_cell_early]
puts $out [format "%-24s late %.4f early %.4f" "net derate"   $grade_net_late   $grade_net_early]
puts $out [format "%-24s late %.4f early %.4f" "macro derate" $grade_macro_late $grade_macro_early]
puts $out [format "%-24s setup %s ps hold %s ps" uncertainty $grade_setup_uncertainty $grade_hold_uncertainty]
capture report_parasitic_annotation

section "Summary"
set setup_wns [sta::worst_slack_cmd max]
set hold_wns  [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns  [sta::total_negative_slack_cmd min]
puts $out [format "%-24s %10s %12s" check "WNS (ps)" "TNS (ps)"]
puts $out [format "%-24s %10.1f %12.1f" setup [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns]]
puts $out [format "%-24s %10.1f %12.1f" hold  [sta::time_sta_ui $hold_wns]  [sta::time_sta_ui $hold_tns]]
capture report_clock_min_period
capture report_clock_skew

section "Setup, worst paths"
capture report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -format end
capture report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 \
  -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1

section "Hold, worst paths"
capture report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -format end
capture report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 \
  -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1

section "Macro paths"

# Macros of the grade's typical-only view
set macro_names [lsort -unique [lmap lib_cell [get_lib_cells $grade_typical_only] {get_name $lib_cell}]]
set macros {}
set macro_counts {}
foreach name $macro_names {
  set cells [get_cells -quiet -hierarchical -filter "ref_name == $name"]
  lappend macros {*}$cells
  lappend macro_counts "$name [llength $cells]"
}
set macro_set [dict create]
foreach cell $macros {
  dict set macro_set [get_full_name $cell] 1
}

# Startpoints and endpoints, macro or not
set macro_starts [get_pins -quiet -of_objects $macros -filter "is_register_clock"]
set other_starts {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $macro_set [get_full_name [$pin instance]]]} {
    lappend other_starts $pin
  }
}
set register_starts [llength $other_starts]
lappend other_starts {*}[all_inputs -no_clocks]

# The endpoints come from the timing graph, since all_registers leaves out
# the clock gates, whose enable pins are endpoints too.
set macro_ends {}
set other_ends {}
foreach pin [sta::endpoints] {
  if {[dict exists $macro_set [get_full_name [$pin instance]]]} {
    lappend macro_ends $pin
  } else {
    lappend other_ends $pin
  }
}

puts $out [format "%-24s %d (%s)" macros [llength $macros] [join $macro_counts ", "]]
puts $out [format "%-24s %d macro clock pins, %d register clock pins, %d input ports" \
  startpoints [llength $macro_starts] $register_starts [expr {[llength $other_starts] - $register_starts}]]
puts $out [format "%-24s %d macro input pins, %d others" endpoints [llength $macro_ends] [llength $other_ends]]
puts $out ""
puts $out "Paths that start or end at a macro rest on the macros' single timing view"
puts $out "(0.7 V, 25 C). Its delays are scaled by the macro derate and its setup and"
puts $out "hold constraints stay typical at every corner, so these rows are marked"
puts $out "estimate. Rows marked corner are timed on the corner's own Liberty files."
puts $out ""

# Worst path of each class
set classes [list \
  macro-start [list -from $macro_starts] \
  macro-end   [list -to $macro_ends] \
  rest        [list -from $other_starts -to $other_ends]]
set split_faults {}
puts $out [format "%-12s %-6s %10s  %-9s %s" class check "WNS (ps)" basis "worst path"]
foreach {check delay overall} [list setup max $setup_wns hold min $hold_wns] {
  set least ""
  foreach {class selection} $classes {
    set basis [expr {$class eq "rest" ? "corner" : "estimate"}]
    set path_end [lindex [find_timing_paths -path_delay $delay -group_path_count 1 \
      -endpoint_path_count 1 -sort_by_slack {*}$selection] 0]
    if {$path_end eq ""} {
      puts $out [format "%-12s %-6s %10s  %s" $class $check none $basis]
      lappend split_faults "$class finds no $check path"
      continue
    }
    set slack [$path_end slack]
    puts $out [format "%-12s %-6s %10.1f  %-9s %s -> %s" $class $check [sta::time_sta_ui $slack] $basis \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    if {$least eq "" || $slack < $least} {
      set least $slack
      set least_basis $basis
    }
  }

  # The classes together must hold the worst path of the whole design
  if {$least eq ""} {
    continue
  }
  puts $out [format "%-12s %-6s %10.1f  %s" all $check [sta::time_sta_ui $overall] $least_basis]
  if {$least != $overall} {
    lappend split_faults [format "%s worst of the classes %.4f ps, of the design %.4f ps" \
      $check [sta::time_sta_ui $least] [sta::time_sta_ui $overall]]
  }
}

puts $out ""
if {[llength $split_faults]} {
  puts $out "split check  FAIL, [join $split_faults {; }]"
} else {
  puts $out "split check  PASS, the worst of the classes equals the design's for setup and hold"
}

section "End"
close $out
puts "timing_report: wrote $report"
