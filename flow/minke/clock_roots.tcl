source $::env(BLOCK_HOME)/scan.tcl

# CLOCK ROOTS
# Each test clock mux is the root of its domain's tree, so it sits in front of the pad that brings its
# functional clock: smp_clk at the south edge under the sample pads, ring_clk at the west edge. The
# readout divider, its mux and the inverter of the forwarded clock sit in front of the rd_clk pad, so that
# the forwarded clock and the readout registers beside their pads start from one point. Left to the
# placer, the muxes move towards the clk pad on the north edge, and every tree below them starts a
# millimetre from its registers.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 930 "Net [$net getName] has no driver."
}

proc load_on {net pin} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 931 "Net [$net getName] reaches no $pin pin."
}

# Fix INST on the row grid with its lower left corner near (X, Y) in database units, in the orientation
# of that row.
proc place_on_grid {inst x y} {
  upvar 1 core core site_width site_width row_height row_height
  set column [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set row_y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $row_y && [$box xMin] <= $column && [$box xMax] > $column} {
      $inst setOrient [$row getOrient]
      $inst setLocation $column $row_y
      $inst setPlacementStatus FIRM
      return
    }
  }
  utl::error FLW 932 "No row at ([ord::dbu_to_microns $column], [ord::dbu_to_microns $row_y]) for [$inst getName]."
}

# The point inside the core in front of the middle of a pad, three rows or 20 um in.
proc pad_front {port} {
  upvar 1 core core row_height row_height
  set pad [[lindex [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] 0] getInst]
  set box [$pad getBBox]
  set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] <= [$core yMin]} {
    return [list $middle_x [expr {[$core yMin] + 3 * $row_height}]]
  }
  return [list [expr {[$core xMin] + [ord::microns_to_dbu 20.0]}] $middle_y]
}

set sample_mux [load_on [pad_core_net smp_clk] A0]
place_on_grid $sample_mux {*}[pad_front smp_clk]

set ring_mux [load_on [pad_core_net ring_clk] A0]
place_on_grid $ring_mux {*}[pad_front ring_clk]

set forward_inverter [driver_of [pad_core_net rd_clk]]
set readout_mux [driver_of [[$forward_inverter findITerm A] getNet]]
set divider [driver_of [[$readout_mux findITerm A0] getNet]]
lassign [pad_front rd_clk] x y
set step [ord::microns_to_dbu 10.0]
place_on_grid $readout_mux $x $y
place_on_grid $forward_inverter [expr {$x + $step}] $y
place_on_grid $divider [expr {$x - 2 * $step}] $y
