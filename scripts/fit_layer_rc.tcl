# =============================================================================
# fit_layer_rc.tcl  Wire estimates of a global-routed database
# =============================================================================

# DENC_FIT_MODE is pins, data, signoff or check in openroad, and wire in sta
# (make/layer_fit.mk)
set mode   $::env(DENC_FIT_MODE)
set out    $::env(DENC_FIT_OUT)
set kit    $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

proc write_pins {file} {
  set stream [open $file w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set type [$net getSigType]
    foreach iterm [$net getITerms] {
      puts $stream "$name\t[[$iterm getInst] getName]:[[$iterm getMTerm] getName]\t[$iterm getIoType]\t$type"
    }
    foreach bterm [$net getBTerms] {
      puts $stream "$name\t[$bterm getName]\t[$bterm getIoType]\t$type"
    }
  }
  close $stream
}

if {$mode eq "pins"} {
  read_db $::env(DENC_FIT_DB)
  write_pins $out/$::env(DENC_FIT_TAG).pins
  exit
}

# -----------------------------------------------------------------------------
# Longest repeater wire on the fitted signal model
# -----------------------------------------------------------------------------

# One repeater drives the next through a wire of the signal model's values,
# with one mean cut of M2 to M7 at each pin as the estimate has it. The input
# edge is the target itself, the worst that the repair leaves.
proc write_wire_spef {file length resistance capacitance cut} {
  set segments [expr {max(10, int(ceil($length)))}]
  set piece_res [expr {$resistance * $length / $segments}]
  set piece_cap [expr {$capacitance * $length / $segments}]
  set stream [open $file w]
  puts $stream "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"wire_check\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
  puts $stream "*DESIGN_FLOW \"NAME_SCOPE LOCAL\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
  puts $stream "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
  puts $stream "*D_NET a [expr {$piece_cap * $segments}]\n*CONN\n*I driver:Y O\n*I load:A I\n*CAP"
  for {set node 0} {$node <= $segments} {incr node} {
    set share [expr {($node == 0 || $node == $segments) ? $piece_cap / 2 : $piece_cap}]
    puts $stream "[expr {$node + 1}] a:$node $share"
  }
  puts $stream "*RES"
  puts $stream "1 driver:Y a:0 $cut"
  for {set node 0} {$node < $segments} {incr node} {
    puts $stream "[expr {$node + 2}] a:$node a:[expr {$node + 1}] $piece_res"
  }
  puts $stream "[expr {$segments + 2}] a:$segments load:A $cut\n*END"
  close $stream
}

if {$mode eq "wire"} {
  set cell $::env(DENC_FIT_CELL)
  set stream [open $::env(DENC_FIT_MODEL)]
  set model [read $stream]
  close $stream
  if {![regexp -line {^set_wire_rc -signal\s+-resistance (\S+) -capacitance (\S+)} $model -> resistance capacitance]} {
    error "$::env(DENC_FIT_MODEL) has no signal model"
  }
  set cuts {}
  foreach via {V2 V3 V4 V5 V6} {
    if {![regexp -line "^set_layer_rc -via $via -resistance (\\S+)" $model -> value]} {
      error "$::env(DENC_FIT_MODEL) has no $via"
    }
    lappend cuts $value
  }
  set cut [expr {[tcl::mathop::+ {*}$cuts] / [llength $cuts]}]

  source build/grade/grade.tcl
  set target [expr {$grade_data_transition * (1 - $::env(SLEW_MARGIN) / 100.0)}]

  foreach vt $::env(DENC_FIT_VT) {
    read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_*.lib.gz]
  }
  set netlist $out/wire_check.v
  set stream [open $netlist w]
  puts $stream "module wire_check (in, out);\n  input in;\n  output out;\n  wire a;"
  puts $stream "  $cell driver (.A(in), .Y(a));\n  $cell load (.A(a), .Y(out));\nendmodule"
  close $stream
  read_verilog $netlist
  link_design wire_check
  set_timing_derate -late  -cell_delay $grade_cell_late
  set_timing_derate -early -cell_delay $grade_cell_early
  set_timing_derate -late  -net_delay  $grade_net_late
  set_timing_derate -early -net_delay  $grade_net_early
  set_input_transition $target [get_ports in]
  set_load 0 [get_ports out]

  proc far_slew {length} {
    global out resistance capacitance cut
    write_wire_spef $out/wire_check.spef $length $resistance $capacitance $cut
    read_spef $out/wire_check.spef
    return [get_property [get_pins load/A] slew_max]
  }

  # Bisection to 0.1 um
  set short 1.0
  set long 1000.0
  if {[far_slew $short] > $target || [far_slew $long] < $target} {
    error "no length between $short and $long um meets $target ps"
  }
  while {$long - $short > 0.1} {
    set middle [expr {($short + $long) / 2}]
    if {[far_slew $middle] > $target} {
      set long $middle
    } else {
      set short $middle
    }
  }
  set stream [open $out/wire_length.txt w]
  foreach length [list 25 50 75 100 $short] {
    puts $stream [format "%-22s %7.1f um  %6.1f ps" $cell $length [far_slew $length]]
  }
  puts $stream [format "longest wire           %7.1f um  (target %.1f ps, %.2f ohm/um, %.4f fF/um, %.1f ohm a pin)" \
    $short $target [expr {$resistance * 1e3}] $capacitance [expr {$cut * 1e3}]]
  set margin $::env(DENC_FIT_WIRE_MARGIN)
  set limit [expr {floor($short * (1 - $margin / 100.0))}]
  puts $stream [format "less %2d%%, whole um     %7.1f um  %6.1f ps" $margin $limit [far_slew $limit]]
  close $stream
  exit
}

# -----------------------------------------------------------------------------
# Libraries, layout and constraints (SS)
# -----------------------------------------------------------------------------

suppress_message STA 1212
foreach vt $::env(DENC_FIT_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach lib [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] {
      read_liberty $lib
    }
  }
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeregfile_128x64} {
  read_liberty $kit/lib/NLDM/$macro.lib
}

read_db $::env(DENC_FIT_DB)
if {![grt::have_routes]} {
  error "$::env(DENC_FIT_DB) holds no global route"
}

set ::clock_tree_built 1
source constraints/denc_flow.sdc
set_propagated_clock [all_clocks]

# Every pin is given a limit below its slew, so the slew check lists them all
set_max_transition 0.001 [current_design]
set_max_transition -data_path  0.001 [all_clocks]
set_max_transition -clock_path 0.001 [all_clocks]

proc write_slews {file} {
  sta::redirect_file_begin $file
  report_check_types -max_slew -violators -digits 3
  sta::redirect_file_end
}

# The layer values of one estimate; every other layer and cut gets a value
# too small to count, since a zero makes the estimator fall back to the LEF.
set tiny 1e-12
proc unit_model {layer via} {
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    if {$name eq $layer} {
      set_layer_rc -layer $name -resistance 1.0 -capacitance 1.0
    } else {
      set_layer_rc -layer $name -resistance $::tiny -capacitance $::tiny
    }
  }
  foreach name {V1 V2 V3 V4 V5 V6 V7} {
    set_layer_rc -via $name -resistance [expr {$name eq $via ? 1.0 : $::tiny}]
  }
}

# -----------------------------------------------------------------------------
# Sign-off's extraction of the routed database, on this netlist
# -----------------------------------------------------------------------------

if {$mode eq "signoff"} {
  if {[catch {read_spef $::env(DENC_FIT_SPEF)} message]} {
    puts $::errorInfo
    error $message
  }
  write_slews $out/signoff.slew
  exit
}

# -----------------------------------------------------------------------------
# Estimates
# -----------------------------------------------------------------------------

if {$mode eq "data"} {
  write_pins $out/grt.pins

  # Unit values, one layer or one cut at a time
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    unit_model $layer ""
    estimate_parasitics -global_routing -spef_file $out/unit_$layer.spef
  }
  foreach via {V1 V2 V3 V4 V5 V6 V7} {
    unit_model "" $via
    estimate_parasitics -global_routing -spef_file $out/unit_$via.spef
  }
  # Steiner length. The pins join the tree through the mean of V2 to V6,
  # which the last unit model left at the tiny value.
  set_wire_rc -signal -resistance 1.0 -capacitance 1.0
  set_wire_rc -clock  -resistance 1.0 -capacitance 1.0
  estimate_parasitics -placement -spef_file $out/unit_steiner.spef

  # Only clock nets without register clock pins take the clock values, so
  # the estimate itself marks them
  set_wire_rc -clock  -resistance 2.0 -capacitance 2.0
  estimate_parasitics -placement -spef_file $out/unit_steiner_clock.spef

  # The platform model as the flow had it at f8f0efb
  source $kit/setRC.tcl
  set_wire_rc -clock -layer M6
  set model platform
} else {
  source $::env(DENC_FIT_MODEL)
  set model fit
}

estimate_parasitics -global_routing -spef_file $out/grt_$model.spef
write_slews $out/grt_$model.slew
estimate_parasitics -placement -spef_file $out/placement_$model.spef
write_slews $out/placement_$model.slew
