# =============================================================================
# clock_tree.tcl  Clock tree nets traced from the clock ports
# =============================================================================

# A flop, latch or macro ends the tree at its clock pin. A clock gate passes
# the clock on to its output like a buffer.
proc denc_clock_sink {master} {
  if {[$master isBlock]} {
    return 1
  }
  set name [$master getName]
  if {[string match ICG* $name]} {
    return 0
  }
  return [regexp {^(DFF|SDF|DLL|DHL|ASYNC)} $name]
}

# Nets of the tree as {net leaf} pairs, leaf being 1 where the net reaches a
# sink. Every cell that a clock net enters, apart from the sinks, passes the
# clock on through all of its outputs.
proc denc_clock_nets {ports} {
  set block [ord::get_db_block]
  set queue {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock_tree: no net on port $port"
    }
    lappend queue [$bterm getNet]
  }

  set seen   [dict create]
  set result {}
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1

    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[denc_clock_sink [$inst getMaster]]} {
        set leaf 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    lappend result [list $net $leaf]
  }
  return $result
}
