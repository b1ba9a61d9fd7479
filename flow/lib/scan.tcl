# =============================================================================
# scan.tcl  Scan flop swap and chain stitching by location
# =============================================================================

# Swap every DFFHQN flop for its SDFH twin. Both have CLK, D and QN, so the
# functional connections carry over; SE goes to scan_en and SI is left for
# the stitching step after global placement.
proc denc_scan_swap {} {
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set enable [$block findNet scan_en]
  if {$enable == "NULL"} {
    error "scan: no scan_en net"
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive flavor]} {
      continue
    }
    set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"]
    if {$twin == "NULL"} {
      error "scan: no scan twin for $name"
    }

    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $nets {
      if {$net != "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable
    incr swapped
  }

  set plain [llength [denc_scan_plain_flops]]
  if {$plain != 0} {
    error "scan: $plain flops without a scan twin remain"
  }
  utl::report "scan: $swapped flops swapped to SDFH"
}

# Flops that stay out of the chains are the reset synchronizer stages only
proc denc_scan_plain_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF} $master] && ![regexp {^DFFASRHQN} $master]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

# Root clock port of a clock pin, traced back through clock gates and buffers
proc denc_scan_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input == "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input == "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Order flops in a serpentine over rows of the given height, so each chain
# stays local and the scan wires stay short.
proc denc_scan_serpentine {flops row_height} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $row_height)}]
    set key [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Stitch the scan flops into equal chains. The cfg_clk flops come first, so
# at most one chain crosses into core_clk, through a lockup latch clocked by
# the launching flop's clock to keep the shift free of hold races.
proc denc_scan_stitch {chain_count {to_pins 0}} {
  set block      [ord::get_db_block]
  set db         [ord::get_db]
  set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] * 8}]
  set latch      [$db findMaster DLLx1_ASAP7_75t_L]

  set by_clock [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
      continue
    }
    set root [denc_scan_clock_root [[$inst findITerm CLK] getNet]]
    if {$root == ""} {
      error "scan: no clock root for [$inst getName]"
    }
    dict lappend by_clock $root $inst
  }

  # Flops behind one clock gate stay together, so that the two ends of a
  # shift path share most of their clock path. Across the gated trees the
  # derated arrivals part by up to 90 ps, which hold repair then fills with
  # buffers.
  set sequence {}
  foreach root {cfg_clk core_clk} {
    if {![dict exists $by_clock $root]} continue
    set by_net [dict create]
    foreach inst [dict get $by_clock $root] {
      dict lappend by_net [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed {}
    dict for {net members} $by_net {
      set x 0
      set y 0
      foreach inst $members {
        lassign [$inst getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
      }
      set row [expr {int($y / [llength $members] / $row_height)}]
      set key [expr {($row % 2) ? -$x / [llength $members] : $x / [llength $members]}]
      lappend keyed [list $row $key $net]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend sequence {*}[denc_scan_serpentine [dict get $by_net [lindex $entry 2]] $row_height]
    }
    dict unset by_clock $root
  }
  if {[dict size $by_clock] != 0} {
    error "scan: flops on unexpected clocks [dict keys $by_clock]"
  }

  set total [llength $sequence]
  set start 0
  set groups {}
  for {set group 0} {$group < $chain_count} {incr group} {
    set stop [expr {(($group + 1) * $total) / $chain_count}]
    lappend groups [lrange $sequence $start [expr {$stop - 1}]]
    set start $stop
  }

  # With to_pins (the second stitching, once the pins are placed), each
  # group of flops takes the scan port pair whose pins lie nearest its ends,
  # and a group on one clock may run either way. Run 023's chains ended up
  # to 220 um from their pins (scan_out[5] at 476.7 ps of slew at SS), and
  # run 049's placement, with the chain index fixed by the serpentine, left
  # the line buffer's column 320 um from scan_out[5] behind 38 repeaters
  # (-79.1 ps). The group that crosses from cfg_clk into core_clk keeps its
  # order.
  set chain_of {}
  set flip_of {}
  if {$to_pins} {
    lassign [denc_scan_assign $block $groups] chain_of flip_of
  } else {
    for {set group 0} {$group < $chain_count} {incr group} {
      lappend chain_of $group
      lappend flip_of 0
    }
  }

  set reversed 0
  set moved 0
  for {set group 0} {$group < $chain_count} {incr group} {
    set members [lindex $groups $group]
    set chain [lindex $chain_of $group]
    if {$chain != $group} {
      incr moved
    }
    if {[lindex $flip_of $group]} {
      set members [lreverse $members]
      incr reversed
    }
    set out_pin ""
    if {$to_pins} {
      set out_pin [denc_scan_pin_point [$block findBTerm "scan_out\[$chain\]"]]
    }

    set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$out_pin ne ""} {
      # The unstitching swept the scan input's port buffer with the old
      # scan wire, so the port gets a new one at its pin
      set in_port [$block findBTerm "scan_in\[$chain\]"]
      if {[denc_scan_pin_point $in_port] eq ""} {
        error "scan: scan_in\[$chain\] has no placed pin to start its chain at"
      }
      set previous_net [denc_scan_port_buffer $block $previous_net "scan_in_buffer_$chain" \
                          "scan_in_net_$chain" $in_port]
    }
    set previous_clock ""
    set previous_inst ""
    set lockups 0
    foreach inst $members {
      set clock_net [[$inst findITerm CLK] getNet]
      set clock [denc_scan_clock_root $clock_net]
      if {$previous_clock != "" && $clock != $previous_clock} {
        set lockup [odb::dbInst_create $block $latch "scan_lockup_$chain"]
        [$lockup findITerm D] connect $previous_net
        [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        set previous_net [odb::dbNet_create $block "scan_lockup_net_$chain"]
        [$lockup findITerm Q] connect $previous_net
        lassign [$previous_inst getLocation] x y
        $lockup setLocation $x $y
        $lockup setPlacementStatus PLACED
        incr lockups
      }
      [$inst findITerm SI] connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
      if {$previous_net == "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_net_[$inst getName]"]
        [$inst findITerm QN] connect $previous_net
      }
      set previous_clock $clock
      set previous_inst $inst
    }

    # The RTL ties each scan output low until the chain reaches it
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    $port disconnect
    denc_scan_drop_tie $old_net
    if {$out_pin eq ""} {
      $port connect $previous_net
    } else {
      # A buffer at the pin, as global placement gives every port: the wire
      # from the chain's end to it is then a net that placement repair
      # buffers, and only the buffer's short stub reaches the port.
      # The net to the port takes the port's name, or the netlist writer
      # joins the two by an assign statement
      if {[$block findNet [$port getName]] ne "NULL"} {
        error "scan: a net named [$port getName] is left from the old chain"
      }
      set port_net [denc_scan_port_buffer $block $previous_net "scan_out_buffer_$chain" \
                      [$port getName] $port]
      $port connect $port_net
    }
    utl::report "scan: chain $chain has [llength $members] flops and $lockups lockup latches"
  }
  if {$to_pins} {
    utl::report "scan: $reversed chains reversed and $moved moved to the scan ports nearest their ends"
  }
}

# Scan port pair for each group of flops, and whether the group runs
# reversed. The pairing minimizes the longest wire from a group's ends to
# its scan_in and scan_out pins, by matchings under a rising bound.
proc denc_scan_assign {block groups} {
  set count [llength $groups]
  set in_pins {}
  set out_pins {}
  for {set chain 0} {$chain < $count} {incr chain} {
    foreach {list port} [list in_pins scan_in out_pins scan_out] {
      set point [denc_scan_pin_point [$block findBTerm "$port\[$chain\]"]]
      if {$point eq ""} {
        error "scan: $port\[$chain\] has no placed pin to stitch its chain to"
      }
      lappend $list $point
    }
  }

  # Cost of each pairing, the longer of the two port wires
  set cost [dict create]
  set flip [dict create]
  set bounds {}
  for {set group 0} {$group < $count} {incr group} {
    set members [lindex $groups $group]
    set ways [expr {[denc_scan_one_clock $members] ? 2 : 1}]
    for {set chain 0} {$chain < $count} {incr chain} {
      set best ""
      for {set way 0} {$way < $ways} {incr way} {
        set first [lindex $members [expr {$way ? "end" : 0}]]
        set last  [lindex $members [expr {$way ? 0 : "end"}]]
        set wire [expr {max([denc_scan_distance $first [lindex $in_pins $chain]],
                            [denc_scan_distance $last [lindex $out_pins $chain]])}]
        if {$best eq "" || $wire < $best} {
          set best $wire
          dict set flip $group $chain $way
        }
      }
      dict set cost $group $chain $best
      lappend bounds $best
    }
  }

  foreach bound [lsort -integer -unique $bounds] {
    set match [denc_scan_match $cost $count $bound]
    if {$match ne ""} {
      break
    }
  }
  set flips {}
  for {set group 0} {$group < $count} {incr group} {
    lappend flips [dict get $flip $group [lindex $match $group]]
  }
  set dbu [$block getDefUnits]
  utl::report [format "scan: longest port wire %.1f um after pairing" [expr {double($bound) / $dbu}]]
  return [list $match $flips]
}

# Perfect matching of groups to chains over pairings within the bound, by
# augmenting paths; "" when there is none
proc denc_scan_match {cost count bound} {
  set ::denc_scan_owner [lrepeat $count -1]
  for {set group 0} {$group < $count} {incr group} {
    set ::denc_scan_seen [lrepeat $count 0]
    if {![denc_scan_augment $cost $count $bound $group]} {
      return ""
    }
  }
  set match [lrepeat $count -1]
  for {set chain 0} {$chain < $count} {incr chain} {
    lset match [lindex $::denc_scan_owner $chain] $chain
  }
  return $match
}

proc denc_scan_augment {cost count bound group} {
  for {set chain 0} {$chain < $count} {incr chain} {
    if {[dict get $cost $group $chain] > $bound || [lindex $::denc_scan_seen $chain]} {
      continue
    }
    lset ::denc_scan_seen $chain 1
    set owner [lindex $::denc_scan_owner $chain]
    if {$owner < 0 || [denc_scan_augment $cost $count $bound $owner]} {
      lset ::denc_scan_owner $chain $group
      return 1
    }
  }
  return 0
}

# The centre of a port's pin in database units, or "" while it is unplaced
proc denc_scan_pin_point {bterm} {
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return ""
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    return ""
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Manhattan distance from an instance's origin to a point
proc denc_scan_distance {inst point} {
  lassign [$inst getLocation] x y
  lassign $point px py
  return [expr {abs($x - $px) + abs($y - $py)}]
}

# True when every flop of the list hangs on one clock root
proc denc_scan_one_clock {members} {
  set roots {}
  foreach inst $members {
    dict set roots [denc_scan_clock_root [[$inst findITerm CLK] getNet]] 1
  }
  return [expr {[dict size $roots] == 1}]
}

# A port buffer at a port's pin: its input joins the given net, and the new net
# that it drives is returned. Global placement's port buffers are BUFx2 (run
# 024's placement: 1,062 of 1,078), and placement repair sizes them after.
set ::denc_scan_port_master BUFx2_ASAP7_75t_L
proc denc_scan_port_buffer {block net name net_name bterm} {
  set master [[ord::get_db] findMaster $::denc_scan_port_master]
  set buffer [odb::dbInst_create $block $master $name]
  set out    [odb::dbNet_create $block $net_name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out

  $buffer setLocation {*}[denc_pin_origin $bterm $master]
  $buffer setPlacementStatus PLACED
  return $out
}

# The origin that puts a cell of the given master on the core point nearest
# a port pin's centre; port_buffers.tcl moves the placer's port buffers there
proc denc_pin_origin {bterm master} {
  set core   [[ord::get_db_block] getCoreArea]
  set pin    [$bterm getBBox]
  set width  [$master getWidth]
  set height [$master getHeight]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $height / 2}]
  list [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}] \
       [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
}

# Remove a tie cell and its net once no port or pin reads the net
proc denc_scan_drop_tie {net} {
  if {$net == "NULL" || [llength [$net getBTerms]] != 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {[regexp {^TIE} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# Undo the stitching: every scan input and scan output is let go and the
# lockup latches are removed, so that denc_scan_stitch can order the chains
# again from the flops' present places
proc denc_scan_unstitch {} {
  set block [ord::get_db_block]
  set released 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^SDFH} $name]} {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
        incr released
      }
    }
  }
  # The scan outputs are let go before the sweep below, so that their port
  # buffers, which now drive nothing, go with the old scan wires. In run 023
  # the sweep came first, and each old port buffer stayed, driving a net that
  # kept its port's name: the written netlist then had two drivers on every
  # scan output (the sign-off structure check, 12 nets).
  foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      $bterm disconnect
    }
  }

  # Buffers that global placement put on the scan wires now drive nothing
  set dropped 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} continue
      if {[llength [$out getBTerms]] > 0 || [llength [$out getITerms]] > 1} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr dropped
      set again 1
    }
  }

  set lockups 0
  foreach inst [$block getInsts] {
    if {[string match {scan_lockup_*} [$inst getName]]} {
      set q [[$inst findITerm Q] getNet]
      odb::dbInst_destroy $inst
      if {$q ne "NULL" && [llength [$q getITerms]] == 0 && [llength [$q getBTerms]] == 0} {
        odb::dbNet_destroy $q
      }
      incr lockups
    }
  }
  utl::report "scan: $released scan inputs and the scan outputs released, $dropped buffers of the old scan wires and $lockups lockup latches removed"
}
