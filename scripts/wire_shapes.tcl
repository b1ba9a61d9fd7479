# =============================================================================
# wire_shapes.tcl  Routed shapes of a net, read from its wire
# =============================================================================

# Patch rectangles of a wire as {dx1 dy1 dx2 dy2} from the point before each,
# in wire order. The Tcl decoder cannot return them (its getRect takes output
# arguments), so they are read from the wire's own opcodes (14 is a
# rectangle, followed by three operands).
proc denc_wire_rects {wire} {
  set rects {}
  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) != 14} {
      continue
    }
    set deltas {}
    for {set operand 0} {$operand < 4} {incr operand} {
      lappend deltas [$wire getData [expr {$index + $operand}]]
    }
    lappend rects $deltas
    incr index 3
  }
  return $rects
}

# Sorted shapes of a net: {wire layer x0 y0 x1 y1} for each segment (ends
# included), {via name x y} for each via and {rect layer x0 y0 x1 y1} for each
# patch. The list does not depend on the order in which a router wrote them.
proc denc_wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set rects [denc_wire_rects $wire]
  set shapes {}

  # Segments and vias
  set itr   [odb::new_dbWirePathItr]
  set path  [odb::new_dbWirePath]
  set piece [odb::new_dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set point [$shape getViaXY]
        lappend shapes [list via [[$shape getTechVia] getName] {*}$point]
      } else {
        lappend shapes [list wire [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathShape $piece
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $itr

  # Patches, placed from the point before each
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set layer  ""
  set last   {0 0}
  set next   0
  set points [dict create]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $op \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
      } \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT {
        set layer [[$decoder getLayer] getName]
        set last  [dict get $points [$decoder getJunctionValue]]
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set last [lrange [$decoder getPoint] 0 1]
        dict set points [$decoder getJunctionId] $last
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        set layer [[$decoder getLayer] getName]
        dict set points [$decoder getJunctionId] $last
      } \
      $odb::dbWireDecoder_RECT {
        lassign $last x y
        lassign [lindex $rects $next] dx1 dy1 dx2 dy2
        incr next
        lappend shapes [list rect $layer [expr {$x + $dx1}] [expr {$y + $dy1}] \
          [expr {$x + $dx2}] [expr {$y + $dy2}]]
      }
  }
  odb::delete_dbWireDecoder $decoder

  return [lsort $shapes]
}
