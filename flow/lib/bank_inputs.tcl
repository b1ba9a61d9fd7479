# =============================================================================
# bank_inputs.tcl  Shared key-bank inputs split by channel
# =============================================================================

# The eight key banks share their address and write data, so each of those
# nets has one pin in each bank, and the banks face their pins into two
# channels of each macro row. The net's Steiner tree joins the channels of a
# row at the pins' height, across a pair of abutted banks (66.5 um) where no
# repeater can stand: in run 018 those spans were the worst data slews at
# sign-off (148.0 ps behind a BUFx2, 91.8 ps even behind a BUFx16f in run
# 019's ECO trial), because the wire's resistance sets the slew there.
#
# Each such net gets one buffer per channel and row, at the channel's mouth
# on the edge of the logic band between the rows, which drives that group's
# pins. The channels are then joined through the logic band, where placement
# repair can put repeaters, and each buffer's wire runs up its own channel.

# Timing-driven global placement has already buffered these nets, in a chain
# from bank to bank along that tree. The chain's buffers, which the placer
# made (named place*), are removed first, so that each net has its bank pins
# again; placement repair buffers the split nets afresh after this hook.
proc denc_bank_chain_buffers {} {
  set block [ord::get_db_block]
  set chain [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match {key_store.bank*} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      while {1} {
        set driver ""
        foreach source [$net getITerms] {
          if {[$source isOutputSignal]} {
            set driver [$source getInst]
          }
        }
        if {$driver eq "" || ![string match {place*} [$driver getName]]
            || ![string match {BUF*} [[$driver getMaster] getName]]
            || [dict exists $chain [$driver getName]]} break
        dict set chain [$driver getName] 1
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  dict keys $chain
}

proc denc_split_bank_inputs {} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "bank_inputs: no BUFx4f_ASAP7_75t_L"
  }

  # Edges of the logic band between the macro rows
  set lower ""
  set upper ""
  set die_mid [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] < $die_mid} {
      if {$lower eq "" || [$box yMax] > $lower} { set lower [$box yMax] }
    } else {
      if {$upper eq "" || [$box yMin] < $upper} { set upper [$box yMin] }
    }
  }
  if {$lower eq "" || $upper eq ""} {
    error "bank_inputs: the macro rows were not found"
  }
  set clear [ord::microns_to_dbu [expr {$::env(DENC_MACRO_HALO_Y) + 1.0}]]

  set chain [denc_bank_chain_buffers]
  if {[llength $chain] > 0} {
    remove_buffers {*}$chain
  }
  utl::info FLW 743 "[llength $chain] placement buffers removed from the key banks' inputs."

  set nets 0
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue

    # Key-bank pins of the net, by row and by channel (pins within 40 um
    # of each other in x are one channel)
    set pins {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] || ![string match {key_store.bank*} [$inst getName]]} continue
      set box [$iterm getBBox]
      lappend pins [list [$box xCenter] [$box yCenter] $iterm]
    }
    if {[llength $pins] < 2 || $driver eq ""} continue
    set groups [dict create]
    foreach pin [lsort -integer -index 0 $pins] {
      lassign $pin x y iterm
      set row [expr {$y < $die_mid ? "lower" : "upper"}]
      set key ""
      dict for {name members} $groups {
        lassign [split $name ,] group_row group_x
        if {$group_row eq $row && abs($x - $group_x) <= [ord::microns_to_dbu 40]} {
          set key $name
          break
        }
      }
      if {$key eq ""} {
        set key "$row,$x"
      }
      dict lappend groups $key $pin
    }
    if {[dict size $groups] < 2} continue

    incr nets
    dict for {name members} $groups {
      lassign [split $name ,] row
      set sum 0
      foreach pin $members {
        incr sum [lindex $pin 0]
      }
      set x [expr {$sum / [llength $members] - [$master getWidth] / 2}]
      set y [expr {$row eq "lower" ? $lower + $clear : $upper - $clear - [$master getHeight]}]
      incr added
      set buffer [odb::dbInst_create $block $master bank_input_$added]
      set output [odb::dbNet_create $block bank_input_net_$added]
      foreach pin $members {
        set iterm [lindex $pin 2]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
  }
  utl::info FLW 742 "$nets shared key-bank nets split by channel with $added buffers."
}

denc_split_bank_inputs
