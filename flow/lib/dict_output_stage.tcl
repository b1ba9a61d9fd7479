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

# A register's own input gates go with it: the gates whose every load is the
# register or a gate that already went, up to three levels deep. In the first
# trial of run 019 the output registers' enable gates stayed in the middle,
# and each register's path from its output back to its input crossed the die
# twice (-63.8 ps after placement repair). Returns the number of gates moved.
proc denc_take_inputs {register} {
  lassign [$register getLocation] x y
  set group [dict create [$register getName] 1]
  set queue [list [list [$register findITerm D] 0]]
  set moved 0
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item input depth
    set net [$input getNet]
    if {$net eq "NULL" || $depth >= 3 || [llength [$net getBTerms]] > 0} continue
    foreach source [$net getITerms] {
      if {![$source isOutputSignal]} continue
      set gate [$source getInst]
      if {[dict exists $group [$gate getName]] || [$gate findITerm CLK] ne "NULL"
          || [$gate isFixed] || [[$gate getMaster] isBlock]} continue
      set own 1
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![dict exists $group [[$load getInst] getName]]} {
          set own 0
        }
      }
      if {!$own} continue
      dict set group [$gate getName] 1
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
  # go 2 um west of the stage edge, and its two registers 5.5 and 9 um.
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
    set offset 2.0
    if {[$inst findITerm CLK] ne "NULL"} {
      if {![string match {dict_output.slot*} $name]} {
        error "dict_output_stage: register $name in the cone of [lindex $ports_of 0]"
      }
      set offset [expr {[string match {dict_output.slot1*} $name] ? 9.0 : 5.5}]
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
}

denc_dict_stage
