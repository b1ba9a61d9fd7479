# =============================================================================
# check_slvt.tcl  SLVT share of the standard cells
# =============================================================================

set odb $::env(DENC_CHECK_ODB)
read_db $odb

# Taps, fill and decaps carry no logic and all come in the first flavour
# (LVT), so counting them would only dilute the share. Ties are logic cells
# of the netlist and count.
set counts [dict create L 0 SL 0 R 0]
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
    error "slvt: [$inst getName] has the unknown master $name"
  }
  dict incr counts $flavour
}

set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
if {$total == 0} {
  error "slvt: no standard cells in $odb"
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set limit $::env(DENC_SLVT_MAX_PCT)

puts [format "SLVT %d of %d standard cells, %.1f %% (limit %s %%), LVT %d, RVT %d, %d taps, fill and decaps left out" \
  [dict get $counts SL] $total $share $limit [dict get $counts L] [dict get $counts R] $physical]
if {$share > $limit} {
  puts "SLVT FAIL on $odb"
  exit 1
}
puts "SLVT PASS on $odb"
