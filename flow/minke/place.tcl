# Placement regions (regions.tcl) are applied only with PLACEMENT_REGIONS set.
if {[env_var_equals PLACEMENT_REGIONS 1]} {
  source $::env(BLOCK_HOME)/regions.tcl
}

source $::env(BLOCK_HOME)/scan.tcl
source $::env(FLOW_LIB)/spares.tcl

# TIE CELLS
# The flow gives each constant load its own tie cell before the macros are placed, and global placement
# then left 296 of them over 100 um from their load (up to 2.8 mm, run 006), so the SRAMs' BIST pins
# missed their slew limit. Each tie cell moves onto its loads' centre; detailed placement legalizes it.
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni {sg13g2_tielo sg13g2_tiehi}} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] eq $inst} {
        continue
      }
      lassign [$load getAvgXY] found x y
      if {!$found} {
        lassign [[[$load getInst] getBBox] getBox] x y
      }
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
  }
  if {$loads} {
    $inst setLocation [expr {$sum_x / $loads - [$master getWidth] / 2}] [expr {$sum_y / $loads - [$master getHeight] / 2}]
    incr moved
  }
}
utl::info FLW 943 "Moved $moved tie cells onto their loads."

# SCAN CHAINS
# Lane segments already run from scan_in to scan_out: lanes 0 and 1 in chain 0, lanes 2 and 3 in chain 1,
# lane 4 in chain 2 and lane 5 in chain 3. The top's flops go in front of them, dealt so that the four
# chains come out as equal as the counts allow. Every chain ends inside a lane, never on a synchronizer.
set block [ord::get_db_block]
# The lane's spare flops are scan flops on no chain, so they are not counted.
set lane_netlist [open $::env(LANE_VIEWS)/6_final.v]
set lane_text [read $lane_netlist]
close $lane_netlist
set lane_segment [expr {[regexp -all {\msg13g2_sdf\w*\s} $lane_text] - [regexp -all {\msg13g2_sdf\w*\s+spare_} $lane_text]}]
set lane_counts {2 2 1 1}

# The scan data checks carry no condition on scan enable, so functional timing also sees every link of a
# chain. Each chain therefore takes the flops of at most one other domain, ahead of its clk flops, and
# every link between domains runs into clk like the crossing beside it: ring_clk in chain 0, rd_clk_div
# in chain 1, smp_clk in chain 2.
set domain_roots {ring u_core/u_ring_clk_mux.u_cell rd u_core/u_rd_clk_mux.u_cell smp u_core/u_smp_clk_mux.u_cell}
set chain_domains {ring rd smp {}}

proc clock_domain {inst roots} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return clk
    }
    foreach {domain root} $roots {
      if {[$driver getName] eq $root} {
        return $domain
      }
    }
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master]} {
      return clk
    }
    set net [[$driver findITerm A] getNet]
  }
}

set by_domain [dict create clk {} ring {} rd {} smp {}]
foreach inst [hilbert_order [scan_flops]] {
  dict lappend by_domain [clock_domain $inst $domain_roots] $inst
}

set total [expr {[llength [scan_flops]] + 6 * $lane_segment}]
set target [expr {($total + 3) / 4}]
set core_flops [dict get $by_domain clk]
for {set chain 0} {$chain < 4} {incr chain} {
  set domain [lindex $chain_domains $chain]
  set flops {}
  if {$domain ne ""} {
    set flops [dict get $by_domain $domain]
  }
  set room [expr {$target - [lindex $lane_counts $chain] * $lane_segment - [llength $flops]}]
  set share [expr {$chain == 3 ? [llength $core_flops] : max(0, min($room, [llength $core_flops]))}]
  lappend flops {*}[lrange $core_flops 0 [expr {$share - 1}]]
  set core_flops [lrange $core_flops $share end]
  scan_stitch_from [pad_core_net scan_in\[$chain\]] $flops
  utl::info FLW 921 "Scan chain $chain: [llength $flops] flops of the top, then lane segments of $lane_segment flops: [lindex $lane_counts $chain]."
}

# SPARE CELLS
# Units are the instances of minke_core, and inside iq_path those of its own units.
place_spare_cells {^u_core/(?:u_iq_path[.])?u_[a-z0-9_]+}

# SPARE CLUSTERS IN FENCES
# A cluster whose anchor lies in a fence joins that fence's group whole, gates, flop and tie cells, and
# starts wholly inside it. Where only the flop and the cells on its nets joined, legalization pushed the
# others to the fence edge, up to 273 um from their cluster. The anchor is the middle of the gate row.
if {[env_var_equals PLACEMENT_REGIONS 1]} {
  set clusters [dict create]
  set gate_rows [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_.+_[0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> prefix kind]} {
      continue
    }
    dict lappend clusters $prefix $inst
    if {$kind ni {flop tielo}} {
      dict lappend gate_rows $prefix $inst
    }
  }

  set joined 0
  dict for {prefix cells} $clusters {
    set gates [dict get $gate_rows $prefix]
    set anchor_x [expr {([tcl::mathfunc::min {*}[lmap inst $gates {[$inst getBBox] xMin}]] +
                         [tcl::mathfunc::max {*}[lmap inst $gates {[$inst getBBox] xMax}]]) / 2}]
    set anchor_y [[[lindex $gates 0] getBBox] yMin]
    foreach region [$block getRegions] {
      set boundary [lindex [$region getBoundaries] 0]
      if {$anchor_x < [$boundary xMin] || $anchor_x >= [$boundary xMax] || $anchor_y < [$boundary yMin] || $anchor_y >= [$boundary yMax]} {
        continue
      }
      set group [lindex [$region getGroups] 0]
      foreach inst $cells {
        $group addInst $inst
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        set x [expr {max([$boundary xMin], min([$boundary xMax] - [$box getDX], $x))}]
        set y [expr {max([$boundary yMin], min([$boundary yMax] - [$box getDY], $y))}]
        $inst setLocation $x $y
      }
      incr joined
      break
    }
  }
  utl::info FLW 973 "$joined of [dict size $clusters] spare clusters joined the fence that holds their anchor."
}
