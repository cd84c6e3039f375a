# Every instance with a scan data pin.
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst name} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq $name} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$name]
        $iterm connect $net
      }
      return $net
    }
  }
  utl::error FLW 900 "[$inst getName] has no output $name."
}

# Tie every scan enable pin to the net of PORT.
proc scan_connect_enable {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach inst [scan_flops] {
    [$inst findITerm SCE] connect $net
  }
}

# Rows from the bottom, left to right in even rows and right to left in odd ones.
proc scan_order {instances} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_bottom [[$block getCoreArea] yMin]
  set keyed {}
  foreach inst $instances {
    lassign [$inst getLocation] x y
    set row [expr {($y - $core_bottom) / $row_height}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Chain INSTANCES in order from the input port SCAN_IN. Whatever the port fed before (the gate in front
# of scan_out) is moved to the end of the chain. An instance is a scan flop (SCD, Q) or a block with a
# segment of its own (scan_in, scan_out).
proc scan_stitch {scan_in instances} {
  set net [[[ord::get_db_block] findBTerm $scan_in] getNet]

  # Start behind the port's input buffer, if the flow has added one.
  while {1} {
    set loads [input_loads $net]
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      break
    }
    set net [output_net $inst X]
  }
  set end_loads [input_loads $net]

  set position 0
  foreach inst $instances {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      [$inst findITerm SCD] connect $net
      set net [output_net $inst Q]
    } else {
      [$inst findITerm scan_in] connect $net
      set net [output_net $inst scan_out]
    }
    incr position
  }

  foreach iterm $end_loads {
    $iterm connect $net
  }
  utl::info FLW 901 "Scan chain from $scan_in: $position elements, ending on [$net getName]."
}
