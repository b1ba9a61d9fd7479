# =============================================================================
# extract_parasitics.tcl  OpenRCX extraction of the routed layout
# =============================================================================

read_db $::env(DENC_CHECK_ODB)
set block [ord::get_db_block]

# An unrouted database would extract to nothing
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "extract: $::env(DENC_CHECK_ODB) has no routed net"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(DENC_SPEF)
puts "extract: $routed routed nets written to $::env(DENC_SPEF)"
