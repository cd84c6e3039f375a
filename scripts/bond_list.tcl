proc fail {message} {
  puts "BOND_LIST FAIL: $message"
  exit 1
}

# EXPECTED ORDER
# Each side as its pad row runs: south and north from west to east, west and east from south to north.
set order [dict create south {} north {} west {} east {}]
set order_file [open $::env(BOND_ORDER)]
foreach line [split [read $order_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line side name cell
  if {![dict exists $order $side] || $cell eq ""} {
    fail "$::env(BOND_ORDER) has a line that is not side, pad and cell: $line"
  }
  dict lappend order $side [list $name $cell]
}
close $order_file

set listed 0
dict for {side entries} $order {
  incr listed [llength $entries]
}
if {$listed != 80} {
  fail "$::env(BOND_ORDER) lists $listed pads, and the package has 80"
}

# DATABASE
if {[catch {read_db $::env(BOND_ODB)} message]} {
  fail "cannot read $::env(BOND_ODB): $message"
}
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# PADS AND BOND PADS
# A pad cell is a signal or supply pad of the kit. A bond pad is a cover cell, found by its place just
# outside the pad cell's outer edge.
set pads {}
set bond_pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_IOPad* [$master getName]]} {
    lappend pads $inst
  } elseif {[string match COVER* [$master getType]]} {
    lappend bond_pads $inst
  }
}
if {[llength $pads] != $listed} {
  fail "the layout has [llength $pads] pad cells, and the list $listed"
}

proc side_of {box} {
  global die
  set gaps [list \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}] \
    west [expr {[$box xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$box xMax]}]]
  set nearest {}
  foreach {side gap} $gaps {
    if {$nearest eq "" || $gap < $smallest} {
      set nearest $side
      set smallest $gap
    }
  }
  return $nearest
}

# Middle of the edge that faces the die's edge
proc outer_middle {box side} {
  switch $side {
    south {return [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]}
    north {return [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]]}
    west {return [list [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}]]}
    east {return [list [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]}
  }
}

# Supply pin of each supply pad
set supply_pins {sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss sg13g2_IOPadIOVdd iovdd sg13g2_IOPadIOVss iovss}

# A bond pad's centre lies 35 um beyond its pad cell's outer edge, and one pad width (80 um) is the most
# accepted.
set bond_limit [expr {80.0 * $dbu}]
set used {}
set rows [dict create south {} north {} west {} east {}]
foreach inst $pads {
  set box [$inst getBBox]
  set side [side_of $box]
  set cell [[$inst getMaster] getName]

  if {[dict exists $supply_pins $cell]} {
    set pin [dict get $supply_pins $cell]
  } else {
    set pin pad
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "pad [$inst getName] ($cell) has no net on its pin $pin"
  }
  set net [[$iterm getNet] getName]
  if {$pin eq "pad"} {
    set ports [[$iterm getNet] getBTerms]
    if {![llength $ports]} {
      fail "pad [$inst getName] is on net $net, which reaches no port"
    }
    set net [[lindex $ports 0] getName]
  }

  lassign [outer_middle $box $side] edge_x edge_y
  set nearest {}
  foreach bond $bond_pads {
    set bond_box [$bond getBBox]
    set x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2.0}]
    set y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2.0}]
    set distance [expr {hypot($x - $edge_x, $y - $edge_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $bond
      set nearest_distance $distance
      set centre [list $x $y]
    }
  }
  if {$nearest eq "" || $nearest_distance > $bond_limit} {
    fail "pad [$inst getName] has no bond pad at its outer edge"
  }
  if {$nearest in $used} {
    fail "bond pad [$nearest getName] is the nearest one to two pads"
  }
  lappend used $nearest
  set bond_iterm [$nearest findITerm pad]
  if {$bond_iterm ne "NULL" && [$bond_iterm getNet] ne "NULL" && [$bond_iterm getNet] ne [$iterm getNet]} {
    fail "bond pad [$nearest getName] is on net [[$bond_iterm getNet] getName], and pad [$inst getName] on $net"
  }

  lassign $centre x y
  set along [expr {$side in {south north} ? $x : $y}]
  dict lappend rows $side [list $along $net $cell [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# COMPARISON
# Each side of the layout in its row's direction against the list.
set differences 0
foreach side {south north west east} {
  set placed [lsort -real -index 0 [dict get $rows $side]]
  dict set rows $side $placed
  set expected [dict get $order $side]
  if {[llength $placed] != [llength $expected]} {
    puts "BOND_LIST DIFFERENCE $side: [llength $placed] pads in the layout, [llength $expected] in the list"
    incr differences
    continue
  }
  set position 0
  foreach entry $placed wanted $expected {
    incr position
    lassign $entry along net cell
    lassign $wanted wanted_net wanted_cell
    if {$net ne $wanted_net || $cell ne $wanted_cell} {
      puts "BOND_LIST DIFFERENCE $side pad $position: layout $net ($cell), list $wanted_net ($wanted_cell)"
      incr differences
    }
  }
}

if {$differences} {
  fail "$differences differences between the layout of $::env(BOND_ODB) and $::env(BOND_ORDER)"
}

# BOND LIST
# Package order runs counterclockwise seen from above, from the west end of the south edge.
set output [open $::env(BOND_OUTPUT) w]
puts $output $::env(BOND_SOURCE)
puts $output "pad,side,net,cell,instance,x_um,y_um"
set number 0
foreach side {south east north west} {
  set entries [dict get $rows $side]
  if {$side in {north west}} {
    set entries [lreverse $entries]
  }
  foreach entry $entries {
    lassign $entry along net cell name x y
    incr number
    puts $output [format "%d,%s,%s,%s,%s,%.3f,%.3f" $number $side $net $cell $name $x $y]
  }
}
close $output

puts "BOND_LIST PASS: $number pads of $::env(BOND_ODB) in the order of $::env(BOND_ORDER), written to $::env(BOND_OUTPUT)"
exit 0
