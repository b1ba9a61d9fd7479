# =============================================================================
# port_buffers.tcl  Port buffers moved to their pins before placement repair
# =============================================================================

# Global placement draws each port's buffer towards the logic that it serves:
# in run 016 the buffer of m_dict_data[199] stood at x = 183.8 um and drove
# 124 um of bare wire to its pin on the east edge (192 ps of slew at SS), and
# repair_design does not repair a net that reaches a port. With the buffer at
# its pin, the long wire lies between the buffer and the logic, where the
# repair that follows in this stage puts repeaters on it.
source $::env(DENC_FLOW_LIB)/macro_keepout.tcl
source $::env(DENC_FLOW_LIB)/scan.tcl

set block [ord::get_db_block]

# The one buffer on a port's net, or "" where the net has another cell
proc denc_port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return ""
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return ""
  }
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] || [$inst isFixed]} {
    return ""
  }
  return $inst
}

set moved 0
set far 0
foreach bterm [$block getBTerms] {
  set inst [denc_port_buffer $bterm]
  if {$inst eq ""} continue
  # The core point nearest the pin's centre (scan.tcl)
  lassign [denc_pin_origin $bterm [$inst getMaster]] x y

  lassign [$inst getLocation] old_x old_y
  set distance [expr {abs($x - $old_x) + abs($y - $old_y)}]
  if {$distance > [ord::microns_to_dbu 20]} {
    incr far
  }
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 740 "$moved port buffers moved to their pins, $far of them more than 20 um."

# The dictionary output stage follows its port buffers to the east edge
source $::env(DENC_FLOW_LIB)/dict_output_stage.tcl

# The chains were stitched after the first global placement, and the moves
# above left the dictionary output registers' scan neighbours in the middle
# of the die: in run 020 each such register's output net ran there, and its
# repair at global route put five buffers ahead of its multiplexer
# (m_dict_data[54], -73.5 ps). The chains are stitched again from the
# present places, each chain towards its scan output's pin, which gets a
# buffer of its own (scan.tcl).
denc_scan_unstitch
denc_scan_stitch $::env(DENC_SCAN_CHAINS) 1

# The lockup latches that the stitching adds get their supplies here
global_connect

# A pin beside a macro puts its buffer on the macro's keep-out, which the
# detailed placer cannot always leave. The move takes every cell on a
# keep-out, not only the port buffers.
denc_cells_off_macros
