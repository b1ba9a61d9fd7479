# =============================================================================
# clock_trunks.tcl  Clock trunks detail-routed alone, then fixed
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source [file normalize $::env(DENC_FLOW_LIB)/../../scripts/clock_tree.tcl]
source [file normalize $::env(DENC_FLOW_LIB)/../../scripts/wire_shapes.tcl]

set block [ord::get_db_block]
set trunk_file $::env(RESULTS_DIR)/5_1_trunk_wires.txt

set trunk_nets  {}
set trunk_names [dict create]
set routed 0
foreach entry [denc_clock_nets {core_clk cfg_clk}] {
  lassign $entry net leaf
  if {$leaf} {
    continue
  }
  lappend trunk_nets $net
  dict set trunk_names [$net getName] 1
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}

# The step writes 5_1_grt.odb in place, so a second call finds the trunks
# routed and leaves the database as it is.
if {$routed == [llength $trunk_nets] && [file exists $trunk_file]} {
  utl::info FLW 770 "All $routed clock trunk nets are routed already, 5_1_grt.odb is left as it is."
  exit
}
if {$routed} {
  utl::error FLW 771 "$routed of [llength $trunk_nets] clock trunk nets have wires before the trunk route."
}

# -----------------------------------------------------------------------------
# Guides
# -----------------------------------------------------------------------------

source $::env(DENC_FLOW_LIB)/clock_guides.tcl

# A trunk span one gcell across can lie under an M6 strap pair or an M7
# strap, and the router then drops to M4 or M5 for the length of the span
# (87.5 of the 126.8 um below M6 after run 033's first trunk route). Every
# such span on M6 and M7 is widened by a gcell on each side, as the moved
# spans already are.
set widened 0
foreach net $trunk_nets {
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {$layer ne $m6 && $layer ne $m7} {
      continue
    }
    lassign [denc_box_key [$guide getBox]] x0 y0 x1 y1
    if {$layer eq $m6 && $x1 - $x0 > $gcell_x && $y1 - $y0 <= $gcell_y} {
      set y0 [expr {max($y0 - $gcell_y, [$die yMin])}]
      set y1 [expr {min($y1 + $gcell_y, [$die yMax])}]
    } elseif {$layer eq $m7 && $y1 - $y0 > $gcell_y && $x1 - $x0 <= $gcell_x} {
      set x0 [expr {max($x0 - $gcell_x, [$die xMin])}]
      set x1 [expr {min($x1 + $gcell_x, [$die xMax])}]
    } else {
      continue
    }
    set via  [$guide getViaLayer]
    set term [$guide isConnectedToTerm]
    odb::dbGuide_destroy $guide
    set box [odb::new_Rect $x0 $y0 $x1 $y1]
    [odb::dbGuide_create $net $layer $via $box 0] setIsConnectedToTerm $term
    odb::delete_Rect $box
    incr widened
  }
}
utl::info FLW 778 "$widened clock trunk spans on M6 and M7 widened by a gcell on each side."

# Every other net's guides are kept in memory and cleared, so the detailed
# router sees the trunks alone and the whole M6 and M7 track supply.
set stash {}
set stashed 0
foreach net [$block getNets] {
  if {[dict exists $trunk_names [$net getName]]} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] {*}[denc_box_key [$guide getBox]] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  if {[llength $guides]} {
    lappend stash $net $guides
    incr stashed [llength $guides]
    $net clearGuides
  }
}
utl::info FLW 772 "[expr {[llength $stash] / 2}] other nets set aside with $stashed guides."

# -----------------------------------------------------------------------------
# Trunk route
# -----------------------------------------------------------------------------

set arguments {}
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_1_trunk_drc.rpt -verbose 1 {*}$arguments

set violations [detailed_route_num_drvs]
if {$violations} {
  utl::error FLW 773 "The clock trunk route left $violations violations."
}
foreach net $trunk_nets {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 774 "Clock trunk net [$net getName] has no wire after the trunk route."
  }
}

# -----------------------------------------------------------------------------
# Fixed wires
# -----------------------------------------------------------------------------

# Opcodes and data of a wire, without the wire type
proc denc_wire_code {wire} {
  set code {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend code [expr {[$wire getOpcode $index] & 0x1f}] [$wire getData $index]
  }
  return $code
}

# The detailed router keeps a net whose wire is FIXED: it never rips it up
# and turns its rip-up-all passes incremental. The wire type sits in each
# path of the wire, so every path is written again as FIXED from the
# router's own points, vias and patches, and the result must match the old
# wire op for op.
proc denc_fix_wire {net} {
  set wire   [$net getWire]
  set before [denc_wire_code $wire]
  set rects  [denc_wire_rects $wire]

  set steps {}
  set next  0
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        lappend steps [list path [$decoder getLayer]]
      } \
      $odb::dbWireDecoder_POINT {
        lappend steps [list point {*}[$decoder getPoint]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        lappend steps [list point {*}[$decoder getPoint_ext]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend steps [list tech_via [$decoder getTechVia]]
      } \
      $odb::dbWireDecoder_RECT {
        lappend steps [list rect {*}[lindex $rects $next]]
        incr next
      } \
      default {
        utl::error FLW 775 "Wire of [$net getName] holds opcode $op, which the trunk step does not rewrite."
      }
  }
  odb::delete_dbWireDecoder $decoder

  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  foreach step $steps {
    set operands [lrange $step 1 end]
    switch -- [lindex $step 0] {
      path     { $encoder newPath {*}$operands FIXED }
      point    { $encoder addPoint {*}$operands }
      tech_via { $encoder addTechVia {*}$operands }
      rect     { $encoder addRect {*}$operands }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
  $net setWireType FIXED

  if {[denc_wire_code $wire] ne $before} {
    utl::error FLW 776 "The FIXED wire of [$net getName] differs from the routed one."
  }
}

set out [open $trunk_file w]
foreach name [lsort [dict keys $trunk_names]] {
  set net [$block findNet $name]
  denc_fix_wire $net
  foreach shape [denc_wire_shapes $net] {
    puts $out "$name $shape"
  }
}
close $out
utl::info FLW 777 "[llength $trunk_nets] clock trunk nets routed and fixed, shapes in [file tail $trunk_file]."

# -----------------------------------------------------------------------------
# Guides back
# -----------------------------------------------------------------------------

foreach {net guides} $stash {
  foreach entry $guides {
    lassign $entry layer via x0 y0 x1 y1 congested term jumper
    set box [odb::new_Rect $x0 $y0 $x1 $y1]
    set guide [odb::dbGuide_create $net $layer $via $box $congested]
    odb::delete_Rect $box
    $guide setIsConnectedToTerm $term
    $guide setIsJumper $jumper
  }
}

log_cmd write_db $::env(RESULTS_DIR)/5_1_grt.odb
