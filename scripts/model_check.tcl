# =============================================================================
# model_check.tcl  Port slacks of the flat block against its model
# =============================================================================

set step  $::env(DENC_STEP)
set views $::env(DENC_VIEWS)
set dir   $::env(DENC_MODEL_CHECK)

set ports {
  s_row_tdata[0]   s_row_tdata[453]  s_row_tvalid
  m_line_tdata[0]  m_line_tdata[511] m_line_tvalid
  m_dict_data[0]   m_dict_data[271]  m_dict_valid
  s_axil_awaddr[2] s_axil_araddr[2]  s_axil_rdata[0] s_axil_rdata[31] s_axil_rvalid
}
set corners {slow fast}

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

if {$step eq "compare"} {
  set tolerance $::env(DENC_TOLERANCE)
  set report    $::env(DENC_REPORT)

  # Slacks of one session, by port
  proc read_slacks {file ports} {
    set in [open $file r]
    set lines [split [string trimright [read $in] \n] \n]
    close $in
    set found {}
    foreach line $lines {
      if {![regexp {^(\S+) +(\S+) +(\S+)$} $line -> port setup hold]} {
        error "model_check: unparsed line in $file: $line"
      }
      dict set found $port [list $setup $hold]
    }
    if {[lsort [dict keys $found]] ne [lsort $ports]} {
      error "model_check: $file does not list exactly the compared ports"
    }
    return $found
  }

  # Difference of two slacks, or the reason they cannot be compared
  proc difference {flat model} {
    foreach slack [list $flat $model] {
      if {$slack eq "none"} {
        return missing
      }
      if {![string is double -strict $slack]} {
        error "model_check: slack $slack is no number"
      }
      if {abs($slack) > 1e6} {
        return infinite
      }
    }
    return [expr {round(($model - $flat) * 10) / 10.0}]
  }

  proc shown {form value} {
    if {[string is double -strict $value]} {
      return [format $form $value]
    }
    return $value
  }

  # Every file is read before the report is opened, so that a bad one
  # leaves no report behind.
  foreach corner $corners {
    foreach side {flat model} {
      dict set sessions $corner $side [read_slacks $dir/${corner}_$side.txt $ports]
    }
  }

  set out [open $report w]
  puts $out "Timing models against the flat block, port slacks (ps)"
  puts $out ""
  puts $out [format "%-12s %s" layout    $::env(DENC_CHECK_ODB)]
  puts $out [format "%-12s %s" models    "$views/denc_{[join $corners ,]}{,_early}.lib"]
  puts $out [format "%-12s %s" tolerance "$tolerance ps"]
  puts $out ""
  puts $out [format "%-18s %-6s %10s %9s %8s %10s %9s %8s  %s" \
    port corner "setup flat" model diff "hold flat" model diff verdict]
  set failures 0
  foreach corner $corners {
    set flat  [dict get $sessions $corner flat]
    set model [dict get $sessions $corner model]
    foreach port $ports {
      set row [list $port $corner]
      set verdict ok
      foreach index {0 1} {
        set flat_slack  [lindex [dict get $flat $port] $index]
        set model_slack [lindex [dict get $model $port] $index]
        set diff [difference $flat_slack $model_slack]
        lappend row [shown %.1f $flat_slack] [shown %.1f $model_slack] [shown %+.1f $diff]
        if {![string is double -strict $diff] || abs($diff) > $tolerance} {
          set verdict FAIL
        }
      }
      if {$verdict ne "ok"} {
        incr failures
      }
      puts $out [format "%-18s %-6s %10s %9s %8s %10s %9s %8s  %s" {*}$row $verdict]
    }
  }
  puts $out ""
  set rows [expr {[llength $ports] * [llength $corners]}]
  if {$failures} {
    puts $out "MODEL CHECK FAIL: $failures of $rows rows outside $tolerance ps or not compared"
  } else {
    puts $out "MODEL CHECK PASS: $rows rows within $tolerance ps"
  }
  close $out
  puts "model_check: wrote $report"
  if {$failures} {
    error "model_check: $failures of $rows rows fail"
  }
  exit 0
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set corner $::env(DENC_CORNER)
switch $corner {
  slow    { set libs $::env(SLOW_LIB_FILES) }
  fast    { set libs $::env(FAST_LIB_FILES) }
  default { error "model_check: unknown corner $corner" }
}

switch $step {
  flat {
    foreach lib $libs {
      read_liberty $lib
    }
    read_db $::env(DENC_CHECK_ODB)
    read_spef $views/denc.spef
  }
  model {
    read_lef $::env(TECH_LEF)
    read_lef $views/denc.lef
    # The late model times setup, the early model hold
    read_liberty -max $views/denc_$corner.lib
    read_liberty -min $views/denc_${corner}_early.lib

    # Wrapper around every port of the model cell
    set names {}
    set declarations {}
    set connections {}
    set port_iter [[sta::find_liberty_cell denc] liberty_port_iterator]
    while {[$port_iter has_next]} {
      set port  [$port_iter next]
      set name  [$port name]
      set range [string range [$port bus_name] [string length $name] end]
      lappend names $name
      lappend declarations "  [sta::liberty_port_direction $port] $range $name;"
      lappend connections "    .$name\($name\)"
    }
    $port_iter finish
    set wrapper $dir/${corner}_wrapper.v
    set out [open $wrapper w]
    puts $out "module denc_model_top ([join $names {, }]);"
    puts $out [join $declarations \n]
    puts $out "  denc model (\n[join $connections ,\n]\n  );"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design denc_model_top
  }
  default {
    error "model_check: unknown step $step"
  }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

source build/grade/grade.tcl

# Clocks
# The wrapper's clock ports reach the model pins over bare wires, so both
# sides propagate. OpenSTA takes the model's clock_tree_path delay off every
# arc of an ideal clock, which would drop the block's insertion.
create_clock -name core_clk -period 1000 -waveform {0 500}  [get_ports core_clk]
create_clock -name cfg_clk  -period 2000 -waveform {0 1000} [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# Grade
# The models carry the derates in their arcs (views.tcl), so only the flat
# side takes them.
if {$step eq "flat"} {
  set_timing_derate -late  -cell_delay $grade_cell_late
  set_timing_derate -early -cell_delay $grade_cell_early
  set_timing_derate -late  -net_delay  $grade_net_late
  set_timing_derate -early -net_delay  $grade_net_early
  set_timing_derate -late  -cell_delay $grade_macro_late  [get_lib_cells $grade_typical_only]
  set_timing_derate -early -cell_delay $grade_macro_early [get_lib_cells $grade_typical_only]
}

# Uncertainty
set_clock_uncertainty -setup $grade_setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  $grade_hold_uncertainty  [all_clocks]
foreach {launch capture} {core_clk cfg_clk cfg_clk core_clk} {
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] \
    -setup [expr {$grade_setup_uncertainty + $grade_pin_skew}]
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] \
    -hold  [expr {$grade_hold_uncertainty + $grade_pin_skew}]
}

# Ports
# The block's budgets count here from the clock edge at its clock ports, the
# reference of the model's arcs. Inputs have no driving cell, as when the
# model was written.
set_load 5 [all_outputs]
foreach {clock budget inputs outputs} {
  core_clk 400  {s_row_tvalid s_row_tlast s_row_tdata[*]}
                {s_row_tready}
  core_clk 450  {m_line_tready}
                {m_line_tvalid m_line_tlast m_line_tdata[*] m_line_tkeep[*] m_line_tdest[*] m_line_tuser[*]}
  core_clk 550  {m_dict_ready}
                {m_dict_valid m_dict_data[*]}
  cfg_clk  1000 {s_axil_awvalid s_axil_wvalid s_axil_bready s_axil_arvalid s_axil_rready
                 s_axil_awaddr[*] s_axil_wdata[*] s_axil_wstrb[*] s_axil_araddr[*]}
                {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid
                 s_axil_bresp[*] s_axil_rdata[*] s_axil_rresp[*]}
} {
  set_input_delay  -clock $clock -max $budget [get_ports $inputs]
  set_input_delay  -clock $clock -min 0       [get_ports $inputs]
  set_output_delay -clock $clock -max $budget [get_ports $outputs]
  set_output_delay -clock $clock -min 0       [get_ports $outputs]
}

# -----------------------------------------------------------------------------
# Slacks
# -----------------------------------------------------------------------------

# Worst slack of the paths from an input or to an output (ps), or "none"
proc port_slack {port path_delay} {
  set port [get_ports $port]
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $path_delay -group_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $path_delay -group_path_count 1]
  }
  set worst none
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set slacks $dir/${corner}_$step.txt
set out [open $slacks w]
foreach port $ports {
  puts $out [format "%-18s %s %s" $port [port_slack $port max] [port_slack $port min]]
}
close $out
puts "model_check: wrote $slacks"
