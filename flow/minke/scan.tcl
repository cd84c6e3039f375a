source $::env(FLOW_LIB)/scan.tcl

# The core side of the pad on PORT: the net of its p2c or c2p pin.
proc pad_core_net {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isPad]} {
      continue
    }
    foreach name {p2c c2p} {
      set core [$inst findITerm $name]
      if {$core ne "NULL"} {
        return [$core getNet]
      }
    }
  }
  utl::error FLW 920 "No pad on port $port."
}

# Chain INSTANCES in order from NET. Whatever NET fed before (a lane's segment, or the gate in front of
# scan_out) moves to the end of the new part of the chain. An instance is a scan flop (SCD, Q).
proc scan_stitch_from {net instances} {
  set end_loads [input_loads $net]
  foreach inst $instances {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst Q]
  }
  foreach iterm $end_loads {
    $iterm connect $net
  }
  return $net
}

# INSTANCES in the order of a Hilbert curve over the core, so that neighbours in the order are near each
# other on the die and a chain takes no long jumps across the macros.
proc hilbert_order {instances} {
  set core [[ord::get_db_block] getCoreArea]
  set cells 1024
  set keyed {}
  foreach inst $instances {
    lassign [$inst getLocation] x y
    set u [expr {min($cells - 1, max(0, ($x - [$core xMin]) * $cells / [$core dx]))}]
    set v [expr {min($cells - 1, max(0, ($y - [$core yMin]) * $cells / [$core dy]))}]
    set index 0
    for {set half [expr {$cells / 2}]} {$half > 0} {set half [expr {$half / 2}]} {
      set right [expr {($u & $half) > 0}]
      set upper [expr {($v & $half) > 0}]
      incr index [expr {$half * $half * ((3 * $right) ^ $upper)}]
      if {!$upper} {
        if {$right} {
          set u [expr {$cells - 1 - $u}]
          set v [expr {$cells - 1 - $v}]
        }
        lassign [list $v $u] u v
      }
    }
    lappend keyed [list $index $inst]
  }
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}
