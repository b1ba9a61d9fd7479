# =============================================================================
# dict_output_stage.tcl  Dictionary output stage moved beside its pins
# =============================================================================

# m_dict_data leaves from two 272-bit output registers through a select by
# eight copies of the read pointer, and 420 ps of the cycle are the block's
# (specification, section 10). Global placement puts the output registers
# between the window, which writes them, and the east pins: in run 019 the
# multiplexers stood 115 um from their pins, whose wire took 340 ps after
# placement repair (WNS -170.3 ps) and the repair after the clock tree left
# -59.2 ps. The window's path into the registers has the whole cycle, so the
# stage goes to the pins and the long wires lie on that side instead.
#
# Each output's cone, from its port back to the first registers, is walked.
# A cell in one port's cone goes to a point at that pin's height, just west of
# the partition-buffer macros, whose column stands between the logic and the
# east pins. A cell in several cones (the read pointer copies and their select
# buffers) goes to the centre of its loads in the cones. Every register that
# moved takes its own input gates along. Legalization and placement repair
# follow in this stage.

# Gates whose every load is in the group, walked back from the given input
# pins up to the given depth, go to (x, y). Returns the number moved.
proc denc_take_own_gates {group inputs x y max_depth} {
  upvar 1 $group members
  set queue {}
  foreach input $inputs {
    lappend queue [list $input 0]
  }
  set moved 0
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item input depth
    set net [$input getNet]
    if {$net eq "NULL" || $depth >= $max_depth || [llength [$net getBTerms]] > 0} continue
    foreach source [$net getITerms] {
      if {![$source isOutputSignal]} continue
      set gate [$source getInst]
      if {[dict exists $members [$gate getName]] || [$gate findITerm CLK] ne "NULL"
          || [$gate isFixed] || [[$gate getMaster] isBlock]} continue
      set own 1
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
          set own 0
        }
      }
      if {!$own} continue
      dict set members [$gate getName] 1
      $gate setLocation $x $y
      incr moved
      foreach gate_input [$gate getITerms] {
        if {[$gate_input isInputSignal]} {
          lappend queue [list $gate_input [expr {$depth + 1}]]
        }
      }
    }
  }
  return $moved
}

# A register's own input gates go with it: the gates whose every load is the
# register or a gate that already went, up to three levels deep. In the first
# trial of run 019 the output registers' enable gates stayed in the middle,
# and each register's path from its output back to its input crossed the die
# twice (-63.8 ps after placement repair). Returns the number of gates moved.
proc denc_take_inputs {register} {
  lassign [$register getLocation] x y
  set group [dict create [$register getName] 1]
  denc_take_own_gates group [list [$register findITerm D]] $x $y 3
}

proc denc_dict_stage {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]

  # The stage stands west of the partition-buffer macros and their keep-out
  set column ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match {repacker.buffer*} [$inst getName]]} {
      set x [[$inst getBBox] xMin]
      if {$column eq "" || $x < $column} {
        set column $x
      }
    }
  }
  if {$column eq ""} {
    error "dict_output_stage: no partition-buffer macro found"
  }
  set halo [ord::microns_to_dbu [expr {$::env(DENC_MACRO_HALO_X) + 1.0}]]
  set stage_x [expr {$column - $halo}]

  # Cone of each output, port by port
  set owners [dict create]
  set targets [dict create]
  set ports 0
  foreach bterm [$block getBTerms] {
    if {![string match {m_dict_data*} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    incr ports
    set pin [$bterm getBBox]
    dict set targets [$bterm getName] [expr {([$pin yMin] + [$pin yMax]) / 2}]

    set queue {}
    foreach iterm [$net getITerms] {
      lappend queue [list [$iterm getInst] 0]
    }
    set seen [dict create]
    while {[llength $queue]} {
      set queue [lassign $queue item]
      lassign $item inst depth
      set name [$inst getName]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
      dict lappend owners $name [$bterm getName]
      if {$depth >= 8 || [$inst findITerm CLK] ne "NULL"} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach source [[$iterm getNet] getITerms] {
          if {[$source isOutputSignal]} {
            lappend queue [list [$source getInst] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  if {$ports != 272} {
    error "dict_output_stage: $ports m_dict_data ports found, 272 expected"
  }

  # The port buffers stay at their pins (port_buffers.tcl). An output's gates
  # go 4 um west of the stage edge, and its two registers 11 and 18 um. At
  # 2, 5.5 and 9 um the 10 um column beside the partition-buffer macros held
  # 83% of its area in cells at y 130 to 160 um after global route, with 22
  # to 56% in the 30 um west of it, and the wires to the m_dict_data pins
  # detoured there (run record 048).
  set moved 0
  set registers 0
  set shared {}
  dict for {name ports_of} $owners {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]] && [llength $ports_of] == 1} {
      set net [[$inst findITerm Y] getNet]
      if {[llength [$net getBTerms]] > 0} continue
    }
    if {[llength [lsort -unique $ports_of]] > 1} {
      lappend shared $inst
      continue
    }
    set offset 4.0
    if {[$inst findITerm CLK] ne "NULL"} {
      if {![string match {dict_output.slot*} $name]} {
        error "dict_output_stage: register $name in the cone of [lindex $ports_of 0]"
      }
      set offset [expr {[string match {dict_output.slot1*} $name] ? 18.0 : 11.0}]
      incr registers
    }
    set x [expr {$stage_x - [ord::microns_to_dbu $offset] - [$master getWidth]}]
    set y [expr {[dict get $targets [lindex $ports_of 0]] - [$master getHeight] / 2}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    incr moved
  }
  if {$registers != 544} {
    error "dict_output_stage: $registers output registers moved, 544 expected"
  }

  set followers 0
  dict for {name ports_of} $owners {
    set inst [$block findInst $name]
    if {[$inst findITerm CLK] ne "NULL" && [llength [lsort -unique $ports_of]] == 1} {
      incr followers [denc_take_inputs $inst]
    }
  }

  # Shared cells to the centre of their loads inside the cones, in a few
  # rounds, since a buffer's loads may be shared cells that move too. A read
  # pointer copy's own toggle gate is no such load: it follows the register.
  for {set round 0} {$round < 4} {incr round} {
    foreach inst $shared {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
          if {![$load isInputSignal] || ![dict exists $owners [[$load getInst] getName]]} continue
          lassign [[$load getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      }
    }
  }
  foreach inst $shared {
    if {[$inst findITerm CLK] ne "NULL"} {
      incr followers [denc_take_inputs $inst]
    }
  }
  utl::info FLW 741 [format \
    "dictionary output stage: %d cells beside the pins (%d registers, %d of their input gates), %d shared cells at their loads, stage edge x = %.2f um" \
    [expr {$moved + $followers}] $registers $followers [llength $shared] [ord::dbu_to_microns $stage_x]]
  return $stage_x
}

# The stage's control registers (count, dict_valid, write_slot, taken) take
# m_dict_ready, whose budget inside is 450 ps less the clock's derates between
# the budget's reference register and the capture (about 130 ps at SS). In run
# 022 global placement left them between x = 108 and 180 um, beside the window
# that reads them, and the path from the pin at x = 308 um went east to west
# and back through the next-state gates (m_dict_ready to count[1], -143.8 ps
# at global route). They go beside the stage with their next-state gates, the
# gates of the m_dict_ready cone and the gates that only m_dict_valid uses, so
# that both ports' paths stay at the east edge; the paths that cross the die
# are then the window's, from registers, with the whole cycle.

# The nets that a cell drives
proc denc_output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Global placement's own buffers (named place*) that the given cells drive,
# followed forward through chains of such buffers: in the first trial of run
# 023 the moved valid register still drove its output gate through the
# placer's buffer at its old place, 155 um west (m_dict_valid -321.0 ps at
# placement). They are removed, and placement repair buffers those nets again
# from the new places. Only the cells' own outputs are followed, so the
# shared trees of the scan enable, the clock and the resets stay; a buffer on
# a port's net stays too.
proc denc_placer_buffer {inst} {
  if {![string match {place*} [$inst getName]] || ![string match {BUF*} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach pin [list [$inst findITerm A] [$inst findITerm Y]] {
    if {[$pin getNet] ne "NULL" && [llength [[$pin getNet] getBTerms]] > 0} {
      return 0
    }
  }
  return 1
}

proc denc_placer_buffers {cells} {
  set found [dict create]
  set queue {}
  foreach inst $cells {
    if {[denc_placer_buffer $inst]} {
      dict set found [$inst getName] 1
    }
    lappend queue {*}[denc_output_nets $inst]
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $found [$inst getName]] || ![denc_placer_buffer $inst]} continue
      dict set found [$inst getName] 1
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
  dict keys $found
}

# The combinational cone of a net up to the registers
proc denc_cone_of {net} {
  set cone {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set name [$inst getName]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
      lappend cone $inst
      lappend queue {*}[denc_output_nets $inst]
    }
  }
  return $cone
}

# The gate that drives an output port, behind its buffers
proc denc_port_gate {bterm} {
  set net [$bterm getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "dict_output_stage: [$bterm getName] has no driver"
    }
    if {![string match {BUF*} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc denc_dict_control {stage_x} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]

  set ready [$block findBTerm m_dict_ready]
  set valid [$block findBTerm m_dict_valid]
  if {$ready eq "NULL" || $valid eq "NULL"} {
    error "dict_output_stage: m_dict_ready or m_dict_valid not found"
  }
  set pin [$ready getBBox]
  set x [expr {$stage_x - [ord::microns_to_dbu 16.0]}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [ord::microns_to_dbu 1.0])}]
  set near [expr {$x - [ord::microns_to_dbu 20.0]}]

  # The control registers: the stage's registers other than its two output
  # registers and the read pointer copies
  set registers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match {dict_output.*} $name] || [$inst findITerm CLK] eq "NULL"
        || [string match {dict_output.slot*} $name] || [string match {dict_output.select*} $name]} continue
    lappend registers $inst
  }
  if {[llength $registers] != 5} {
    error "dict_output_stage: [llength $registers] control registers found, 5 expected (count\[1:0\], dict_valid, write_slot, taken)"
  }

  # The gates that the registers drive, behind the placer's buffers
  set driven {}
  set queue {}
  foreach inst $registers {
    lappend queue {*}[denc_output_nets $inst]
  }
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set gate [$load getInst]
      if {[dict exists $seen [$gate getName]] || [$gate findITerm CLK] ne "NULL"
          || [[$gate getMaster] isBlock]} continue
      dict set seen [$gate getName] 1
      if {[denc_placer_buffer $gate]} {
        lappend queue [[$gate findITerm Y] getNet]
      } else {
        lappend driven $gate
      }
    }
  }
  # The combinational cone of m_dict_ready up to the registers: every gate of
  # it belongs to the stage (no input port reaches the window in its cycle,
  # design review C1). Gates already beside the stage stay.
  set cells [concat $registers [denc_cone_of [$ready getNet]] [list [denc_port_gate $valid]]]
  set buffers [denc_placer_buffers $cells]
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
  }

  set members [dict create]
  set inputs {}
  foreach inst $registers {
    dict set members [$inst getName] 1
    $inst setLocation $x $y
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SI SE}} {
        lappend inputs $iterm
      }
    }
  }
  set cone 0
  foreach inst [denc_cone_of [$ready getNet]] {
    # The pin's own port buffer stays at the pin (port_buffers.tcl)
    if {[string match BUF* [[$inst getMaster] getName]]
        && [llength [[[$inst findITerm A] getNet] getBTerms]] > 0} continue
    lassign [$inst getLocation] cell_x cell_y
    if {$cell_x < $near} {
      $inst setLocation $x $y
      dict set members [$inst getName] 1
      incr cone
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
  }

  # The output gate of m_dict_valid goes too, though other logic also reads
  # it, then the next-state and output gates that only the moved cells use
  set gate [denc_port_gate $valid]
  $gate setLocation $x $y
  dict set members [$gate getName] 1
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  set own [denc_take_own_gates members $inputs $x $y 4]

  # Gates that the registers drive and that have a load beside the stage go
  # too: in the second trial of run 023 the write gate (the window's entry
  # valid and count[1]) stayed in the middle while every one of its loads, the
  # output registers' enables and the count, had moved east, and count[1]
  # reached count[0] through 600 ps of wire and back; in the fourth, the
  # inverter of count[1] that drives both the window's ready and the write
  # logic did the same (count[1] to slot1[49], 380 ps to the inverter). A
  # gate that also feeds the window then crosses the die once after the
  # gate instead of once before it. The placer's buffer tree behind a gate
  # whose loads are all beside the stage stays (placement repair does not
  # rebuild a tree of 544 loads for timing: removing it cost -850 ps in the
  # third trial), and its buffers west of the stage go to the gate.
  set loads_moved 0
  set tree_moved 0
  foreach gate $driven {
    if {[dict exists $members [$gate getName]] || [$gate isFixed]} continue
    set east 1
    set count 0
    set tree {}
    set queue {}
    set queue [denc_output_nets $gate]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach next [$net getITerms] {
        if {![$next isInputSignal]} continue
        set inst [$next getInst]
        if {[denc_placer_buffer $inst]} {
          lappend tree $inst
          lappend queue [[$inst findITerm Y] getNet]
          continue
        }
        lassign [$inst getLocation] next_x next_y
        if {$next_x < $near && ![dict exists $members [$inst getName]]} {
          set east 0
        } else {
          incr count
        }
      }
    }
    if {$count == 0} continue
    $gate setLocation $x $y
    dict set members [$gate getName] 1
    incr loads_moved
    if {!$east} continue
    foreach inst $tree {
      lassign [$inst getLocation] buffer_x buffer_y
      if {$buffer_x < $near} {
        $inst setLocation $x $y
        incr tree_moved
      }
    }
  }

  utl::info FLW 742 [format \
    "dictionary output control: %d registers, %d gates of the m_dict_ready cone, the m_dict_valid gate, %d gates of their own and %d gates that they drive (with %d of their placer buffers) at (%.2f, %.2f) um, %d placer buffers removed" \
    [llength $registers] $cone $own $loads_moved $tree_moved [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $buffers]]
}

denc_dict_control [denc_dict_stage]
