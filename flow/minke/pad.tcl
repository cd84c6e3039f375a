# PAD ROWS
# Seal ring offset and bond pad lie outside the 180 um pad rows.
set io_offset [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE)}]

make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# BOND LIST
set bond_file [open $::env(BOND_LIST)]
set bond_sides [dict create south {} north {} west {} east {}]
foreach line [split [read $bond_file] "\n"] {
  if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} {
    continue
  }
  lassign $line side pad cell
  dict lappend bond_sides $side [list $pad $cell]
}
close $bond_file

# PAD INSTANCES
# A signal pad is the pad cell on its port's net. Supply pads of one kind are alike, so they are taken in
# name order.
set block [ord::get_db_block]
set supply_pads [dict create sg13g2_IOPadVdd {} sg13g2_IOPadVss {} sg13g2_IOPadIOVdd {} sg13g2_IOPadIOVss {}]
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[dict exists $supply_pads $cell]} {
    dict lappend supply_pads $cell [$inst getName]
  }
}
dict for {cell names} $supply_pads {
  dict set supply_pads $cell [lsort -dictionary $names]
}

proc pad_instance {block pad cell} {
  upvar 1 supply_pads supply_pads
  set port [$block findBTerm $pad]
  if {$port eq "NULL"} {
    set free [dict get $supply_pads $cell]
    if {![llength $free]} {
      error "no $cell pad is left for $pad"
    }
    dict set supply_pads $cell [lrange $free 1 end]
    return [$block findInst [lindex $free 0]]
  }
  foreach iterm [[$port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  error "no pad cell on port $pad"
}

# PAD PLACEMENT
# Pads abut one another, except that a supply pad keeps 2 um of filler from each neighbour, since some
# supply pads break the kit's rules where they touch another pad. Each side's group is centred on its row,
# which on the south edge leaves 1 um at each corner.
set supply_gap 2.0
set pad_width $::env(IO_WIDTH)
set die [$block getDieArea]
set row_start [expr {$io_offset + $::env(IO_LENGTH)}]
set row_length(south) [expr {[ord::dbu_to_microns [$die dx]] - 2 * $row_start}]
set row_length(north) $row_length(south)
set row_length(west) [expr {[ord::dbu_to_microns [$die dy]] - 2 * $row_start}]
set row_length(east) $row_length(west)

foreach side {south north west east} {
  set pads [dict get $bond_sides $side]
  set supply {}
  foreach entry $pads {
    lappend supply [expr {[lindex $entry 0] in {VDD VSS IOVDD IOVSS}}]
  }

  set gaps {}
  for {set i 1} {$i < [llength $pads]} {incr i} {
    lappend gaps [expr {[lindex $supply $i] || [lindex $supply [expr {$i - 1}]] ? $supply_gap : 0.0}]
  }
  set group [expr {[llength $pads] * $pad_width + [tcl::mathop::+ 0.0 {*}$gaps]}]
  if {$group > $row_length($side)} {
    error "the $side pads need $group um and the row has $row_length($side) um"
  }

  set location [expr {$row_start + ($row_length($side) - $group) / 2.0}]
  set row IO_[string toupper $side]
  foreach entry $pads gap [concat 0.0 $gaps] {
    lassign $entry pad cell
    set location [expr {$location + $gap}]
    set inst [pad_instance $block $pad $cell]
    if {[[$inst getMaster] getName] ne $cell} {
      error "pad $pad is a [[$inst getMaster] getName], and the bond list has $cell"
    }
    place_pad -row $row -location $location [$inst getName]
    set location [expr {$location + $pad_width}]
  }
}

dict for {cell names} $supply_pads {
  if {[llength $names]} {
    error "[llength $names] $cell pads are not in the bond list"
  }
}

# CORNERS, FILLERS AND BOND PADS
place_corners sg13g2_Corner

set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_SOUTH IO_WEST IO_EAST} {
  place_io_fill -row $row {*}$io_fillers
}

# The ring's abutting supply pins join the four supply nets, not nets of their own.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment

set pad_cells [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
place_bondpad -bond $::env(IO_BONDPAD_NAME) $pad_cells -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
remove_io_rows

# SIGNAL PORTS
# place_bondpad puts each port on the bond pad's TopMetal2. Signals stay on Metal1 to Metal5, so a signal
# port moves to the same square on Metal5, which the bond pad's stack also covers.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes [lmap box [$bpin getBoxes] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $pin $metal5 {*}$box
    }
    $pin setPlacementStatus FIRM
  }
}
