# RESULTS
# A failing item given a pending row is printed and counted apart, and leaves the exit status alone.
set passed 0
set failed 0
set pending 0

proc result {ok item detail {pending_row ""}} {
  if {$ok} {
    incr ::passed
    puts "pass  $item: $detail"
  } elseif {$pending_row ne ""} {
    incr ::pending
    puts "FAIL  $item: $detail (pending: $pending_row)"
  } else {
    incr ::failed
    puts "FAIL  $item: $detail"
  }
}

# TARGETS
# Utilization counts cells and macros over the core. Pin sides are those of the master in R0. Chains go
# from each scan input port to the scan output port of the same index.
set targets {
  twlane {
    utilization {0.50 0.62}
    pins {
      west {ds_out* ds_a* ds_b* ds_c*}
      south {pol_*}
      east {set_* smp_* time_*}
      north {reg_* arr_* clk rst_n mode_select* scan_* test_mode}
    }
    supply_pin_layer TopMetal1
    halo_um 0
    orientations {}
    chains {scan_in scan_out}
  }
  minke {
    utilization {0.45 0.60}
    pins {}
    supply_pin_layer {}
    halo_um 40
    orientations {
      RM_IHPSG13_1P_512x64_c2_bm_bist {R0 MY}
      RM_IHPSG13_1P_2048x64_c2_bm_bist {R0 MY}
      twlane {R0 MX}
    }
    chains {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3]}
  }
}

set design $::env(DESIGN_NAME)
if {![dict exists $targets $design]} {
  puts "FAIL  targets: none for $design"
  exit 1
}
set target [dict get $targets $design]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# ROUTING LAYERS
set layers "$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
result [expr {$layers eq "Metal2-Metal5"}] "routing layers" "flow routes signals on $layers"

set fastroute [read [open $::env(FASTROUTE_TCL)]]
result [regexp {set_routing_layers\s+-signal\s+Metal2-Metal5} $fastroute] "routing layers" \
  "global routing limited to Metal2-Metal5 in [file tail $::env(FASTROUTE_TCL)]"

set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [string match Top* [$layer getName]]} {
        lappend high [$net getName]
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[string match Top* [[$box getTechLayer] getName]]} {
        lappend high [$bterm getName]
      }
    }
  }
}
result [expr {![llength $high]}] "routing layers" "[llength $high] signal nets or pins above Metal5 [lrange $high 0 4]"

set supply_layer [dict get $target supply_pin_layer]
if {$supply_layer ne ""} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict lappend found [$bterm getName] [[$box getTechLayer] getName]
      }
    }
  }
  foreach net {VDD VSS} {
    set on [expr {[dict exists $found $net] ? [lsort -unique [dict get $found $net]] : {}}]
    result [expr {$on eq $supply_layer}] "supply pins" "$net pins on [expr {[llength $on] ? $on : {no layer}}]"
  }
}

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isCore] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lassign [dict get $target utilization] low high
result [expr {$utilization >= $low && $utilization <= $high}] "utilization" \
  [format "%.1f%% of %.0f um2 (target %.0f%% to %.0f%%)" [expr {100 * $utilization}] \
    [expr {$core_area / $dbu / $dbu}] [expr {100 * $low}] [expr {100 * $high}]]

set unplaced 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result [expr {!$unplaced}] "placement" "$unplaced of [llength $cells] cells unplaced"

# KEEP-OUTS
set halo [expr {round([dict get $target halo_um] * $dbu)}]
if {![llength $macros]} {
  result 1 "keep-outs" "no macros in $design"
} else {
  foreach macro $macros {
    set box [$macro getBBox]
    set inside {}
    foreach inst $cells {
      set cell [$inst getBBox]
      if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
          [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
        lappend inside [$inst getName]
      }
    }
    result [expr {![llength $inside]}] "keep-outs" \
      "[$macro getName]: [llength $inside] cells within [dict get $target halo_um] um [lrange $inside 0 2]"
  }
}

# PLACEMENT REGIONS
# The database's groups are judged, not the names: every member of a group lies wholly inside its region,
# and every other placed cell, fill and decap cells aside, lies clear of every region. The kit has no
# tap cells. A fence that regions.txt plans and the database lacks fails, as with PLACEMENT_REGIONS=0.
set regions_file [file dirname $::env(DESIGN_CONFIG)]/regions.txt
set planned [dict create]
if {[file exists $regions_file]} {
  foreach line [split [read [open $regions_file]] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 6 || ![string is double -strict [lindex $line 2]]} {
      result 0 "regions" "cannot read \"$line\" in [file tail $regions_file]"
      continue
    }
    lassign $line name pattern x0 y0 x1 y1
    dict set planned $name [list $pattern [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
  }
}

set fences [dict create]
foreach region [$block getRegions] {
  set name [$region getName]
  dict set fences $name [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  set members($name) {}
  set outside($name) {}
  set intruders($name) {}
}

# With the fences off (PLACEMENT_REGIONS=0) and none in the database, a planned fence that is missing and
# the named cells in no group stand under the row check_floorplan of signoff/pending. Every other region
# item counts, and so do all of them once the database has a fence.
set region_pending ""
if {[info exists ::env(PLACEMENT_REGIONS)] && $::env(PLACEMENT_REGIONS) eq "0" && ![dict size $fences]} {
  set region_pending "signoff/pending row check_floorplan"
}

if {![dict size $planned] && ![dict size $fences]} {
  puts "pass  regions: $design plans none (no [file tail $regions_file]) and has no fence"
} else {
  if {[dict size $planned]} {
    result 1 "regions" "[dict size $planned] regions in [file tail $regions_file], [dict size $fences] fences in the database"
  }

  proc within {cell box} {
    lassign $box x0 y0 x1 y1
    return [expr {[$cell xMin] >= $x0 && [$cell yMin] >= $y0 && [$cell xMax] <= $x1 && [$cell yMax] <= $y1}]
  }
  proc overlaps {cell box} {
    lassign $box x0 y0 x1 y1
    return [expr {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1}]
  }

  # A member of one fence that reaches into another counts as another cell there.
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$inst getBBox]
    set plain [string map {\\ ""} [$inst getName]]
    set group [$inst getGroup]
    set region [expr {$group eq "NULL" ? "NULL" : [$group getRegion]}]
    set own ""
    if {$region ne "NULL"} {
      set own [$region getName]
      lappend members($own) $inst
      set inside 0
      if {[$inst isPlaced]} {
        foreach box [dict get $fences $own] {
          set inside [expr {$inside || [within $cell $box]}]
        }
      }
      if {!$inside} {
        lappend outside($own) $plain
      }
    }
    if {![$inst isPlaced] || ![$master isCore] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    dict for {name boxes} $fences {
      if {$name eq $own} {
        continue
      }
      foreach box $boxes {
        if {[overlaps $cell $box]} {
          lappend intruders($name) $plain
          break
        }
      }
    }
  }

  # regions.tcl shrinks each rectangle onto whole sites and rows, so a fence lies less than a row inside
  # its line of regions.txt. A larger difference means a database built from another regions.txt.
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  proc matches_plan {boxes planned_box} {
    if {[llength $boxes] != 1} {
      return 0
    }
    lassign [lindex $boxes 0] x0 y0 x1 y1
    lassign $planned_box plan_x0 plan_y0 plan_x1 plan_y1
    foreach inward [list [expr {$x0 - $plan_x0}] [expr {$y0 - $plan_y0}] [expr {$plan_x1 - $x1}] [expr {$plan_y1 - $y1}]] {
      if {$inward < 0 || $inward >= $::row_height} {
        return 0
      }
    }
    return 1
  }

  set names [dict keys $planned]
  foreach name [dict keys $fences] {
    if {$name ni $names} {
      lappend names $name
    }
  }
  foreach name $names {
    if {![dict exists $fences $name]} {
      result 0 "regions" "$name: no fence in the database, so neither its members nor its fill are judged" $region_pending
      continue
    }
    set detail "$name: [llength $members($name)] members, [llength $outside($name)] not wholly inside"
    if {[llength $outside($name)]} {
      append detail " [lrange $outside($name) 0 2]"
    }
    append detail ", [llength $intruders($name)] other cells inside"
    if {[llength $intruders($name)]} {
      append detail " [lrange $intruders($name) 0 2]"
    }
    set ok [expr {[llength $members($name)] && ![llength $outside($name)] && ![llength $intruders($name)]}]
    if {![dict exists $planned $name]} {
      set ok 0
      append detail ", not in [file tail $regions_file]"
    } elseif {![matches_plan [dict get $fences $name] [lindex [dict get $planned $name] 1]]} {
      set ok 0
      append detail ", fence [lmap value [concat {*}[dict get $fences $name]] {expr {$value / double($dbu)}}]\
        is not its rectangle in [file tail $regions_file]"
    }
    result $ok "regions" $detail
  }

  # REGION MEMBERS
  # The groups hold the units that regions.txt names. A gate that synthesis named (_1512_) may have
  # followed its neighbours into another region's group. Buffers and delay cells are left out: repair,
  # the tree and hold fixing name theirs after the unit that drives the net, and they join the group of
  # the fence that they land in, or none.
  if {[dict size $planned]} {
    set named 0
    set strays {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isPad] || [$inst isFixed] || [regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        continue
      }
      set plain [string map {\\ ""} [$inst getName]]
      dict for {name entry} $planned {
        if {![regexp [lindex $entry 0] $plain]} {
          continue
        }
        incr named
        set group [$inst getGroup]
        set held [expr {$group eq "NULL" ? "" : [$group getName]}]
        if {$held ne $name && ($held eq "" || ![regexp {/_[0-9]+_$} $plain])} {
          lappend strays "$plain ([expr {$held eq "" ? "no group" : "in $held"}], named for $name)"
        }
        break
      }
    }
    result [expr {$named && ![llength $strays]}] "region members" \
      "$named cells that [file tail $regions_file] names, [llength $strays] outside their group [lrange $strays 0 2]" \
      [expr {$named ? $region_pending : ""}]
  }

  # REGION FILL
  # Each fence is sized for at most 55% of its rows, so that resizing inside the unit still fits. The
  # group is held to that at every stage, with the cells that join it after placement counted.
  set fill_limit 0.55
  foreach name $names {
    if {![dict exists $fences $name]} {
      continue
    }
    set row_area 0.0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      foreach box [dict get $fences $name] {
        lassign $box x0 y0 x1 y1
        set width [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
        set height [expr {min($y1, [$row_box yMax]) - max($y0, [$row_box yMin])}]
        if {$width > 0 && $height > 0} {
          set row_area [expr {$row_area + double($width) * $height}]
        }
      }
    }
    set group_area 0.0
    foreach inst $members($name) {
      set master [$inst getMaster]
      set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight]}]
    }
    if {$row_area == 0} {
      result 0 "region fill" "$name: no rows inside the fence"
      continue
    }
    set fill [expr {$group_area / $row_area}]
    result [expr {$fill <= $fill_limit}] "region fill" [format "%s: %.1f%% of its %.0f um2 of rows (limit %.0f%%)" \
      $name [expr {100 * $fill}] [expr {$row_area / $dbu / $dbu}] [expr {100 * $fill_limit}]]
  }

  # SPARE CLUSTERS
  # A cluster joins the fence that holds its anchor whole, or stays out of every fence whole.
  if {[dict size $fences]} {
    set clusters [dict create]
    foreach inst [$block getInsts] {
      if {[regexp {^(spare_.+_[0-9]+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> prefix]} {
        set group [$inst getGroup]
        dict lappend clusters $prefix [expr {$group eq "NULL" ? "none" : [$group getName]}]
      }
    }
    set split_clusters {}
    dict for {prefix groups} $clusters {
      if {[llength [lsort -unique $groups]] > 1} {
        lappend split_clusters "$prefix ([join [lsort -unique $groups] {, }])"
      }
    }
    result [expr {![llength $split_clusters]}] "spare clusters" \
      "[dict size $clusters] clusters, [llength $split_clusters] split between fences [lrange $split_clusters 0 2]"
  }
}

# ROWS
# A row that crosses a macro carries supply rails across the macro's own.
set crossing {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set edge [$macro getBBox]
    if {[$box xMin] < [$edge xMax] && [$box xMax] > [$edge xMin] && [$box yMin] < [$edge yMax] && [$box yMax] > [$edge yMin]} {
      lappend crossing "[$row getName]/[$macro getName]"
    }
  }
}
result [expr {![llength $crossing]}] "rows" "[llength $crossing] rows cross a macro [lrange $crossing 0 2]"

# MACRO ORIENTATION
# A listed master with no instance fails, so that a database without its macros cannot pass.
dict for {pattern orientations} [dict get $target orientations] {
  set count 0
  foreach macro $macros {
    if {[string match $pattern [[$macro getMaster] getName]]} {
      incr count
    }
  }
  result [expr {$count > 0}] "macro orientation" "$pattern: $count instances"
}

foreach macro $macros {
  set name [[$macro getMaster] getName]
  set allowed {}
  dict for {pattern orientations} [dict get $target orientations] {
    if {[string match $pattern $name]} {
      set allowed $orientations
    }
  }
  set orientation [$macro getOrient]
  result [expr {$orientation in $allowed}] "macro orientation" \
    "[$macro getName] ($name) is $orientation, allowed: [expr {[llength $allowed] ? $allowed : {none listed}}]"
}

# PIN SIDES
proc pin_side {bterm} {
  set box [$bterm getBBox]
  set sides {}
  if {[$box xMin] <= [$::die xMin]} { lappend sides west }
  if {[$box xMax] >= [$::die xMax]} { lappend sides east }
  if {[$box yMin] <= [$::die yMin]} { lappend sides south }
  if {[$box yMax] >= [$::die yMax]} { lappend sides north }
  return $sides
}

dict for {side patterns} [dict get $target pins] {
  foreach pattern $patterns {
    set names {}
    set wrong {}
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      lappend names [$bterm getName]
      if {[pin_side $bterm] ne $side} {
        lappend wrong "[$bterm getName] on [expr {[llength [pin_side $bterm]] ? [pin_side $bterm] : {no edge}}]"
      }
    }
    result [expr {[llength $names] && ![llength $wrong]}] "pin sides" \
      "$pattern: [llength $names] pins, [llength $wrong] off the $side edge [lrange $wrong 0 2]"
  }
}

# Pads follow the board's order on each side.
set pad_count 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    incr pad_count
  }
}
if {$pad_count > 0 && ![info exists ::env(BOND_LIST)]} {
  result 0 "pad order" "$pad_count pads and no bond list (BOND_LIST)"
}
if {[info exists ::env(BOND_LIST)]} {
  set expected {}
  foreach line [split [read [open $::env(BOND_LIST)]] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    lassign $line side pad cell
    dict lappend expected $side $pad
  }
  set found {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north \
      [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east]
    set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
    set along [expr {$side in {south north} ? $x : $y}]
    set pad ""
    foreach iterm [$inst getITerms] {
      if {[string tolower [[$iterm getMTerm] getName]] eq "pad" && [$iterm getNet] ne "NULL"} {
        foreach bterm [[$iterm getNet] getBTerms] {
          set pad [$bterm getName]
        }
      }
    }
    if {$pad eq ""} {
      set pad [$inst getName]
    }
    dict lappend found $side [list $along $pad]
  }
  dict for {side pads} $expected {
    set placed {}
    if {[dict exists $found $side]} {
      foreach item [lsort -integer -index 0 [dict get $found $side]] {
        lappend placed [lindex $item 1]
      }
    }
    # Supply pads have no port, so the order is compared over the signal pads.
    set signals {}
    foreach pad $pads {
      set bterm [$block findBTerm $pad]
      if {$bterm ne "NULL" && [$bterm getSigType] ni {POWER GROUND}} {
        lappend signals $pad
      }
    }
    set order {}
    foreach pad $placed {
      if {$pad in $signals} {
        lappend order $pad
      }
    }
    result [expr {[llength $pads] == [llength $placed] && $order eq $signals}] "pad order" \
      "$side: [llength $placed] pads placed, [llength $pads] in the bond list"
  }
}

# SCAN CHAINS
# Buffers and delay cells that repair adds are passed through, and pads from their pin to the core side.
proc transparent {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dly* $name] ||
                [string match sg13g2_IOPadIn $name] || [string match sg13g2_IOPadOut* $name]}]
}

proc signal_outputs {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || ([[$iterm getMTerm] getIoType] eq "INOUT" && [$iterm getSigType] eq "SIGNAL")} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

# The load pins that NET reaches through transparent cells, and the ports on the way.
proc reached_loads {net} {
  set loads {}
  set ports {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INOUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[transparent $inst]} {
        foreach output [signal_outputs $inst] {
          if {$output ne $iterm} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $ports]
}

proc chain_element {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "SCD"} {
    return [list $inst Q]
  }
  if {$pin eq "scan_in" && [[$inst getMaster] isBlock]} {
    return [list $inst scan_out]
  }
  return {}
}

# Spare flops (flow/lib/spares.tcl) stay off the chains, so that an ECO can take one without cutting a
# chain. They are held to that below.
set scan_flops {}
set plain_flops {}
set spare_flops {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    if {[$master findMTerm SCD] ne "NULL"} {
      lappend spare_flops $inst
    }
  } elseif {[$master findMTerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  } elseif {[string match sg13g2_df* [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}
result [expr {[llength $scan_flops] && ![llength $plain_flops]}] "chains" \
  "[llength $scan_flops] scan flops, [llength $plain_flops] flops outside scan [lrange $plain_flops 0 2]"

set on_chain {}
foreach {scan_in scan_out} [dict get $target chains] {
  set bterm [$block findBTerm $scan_in]
  if {$bterm eq "NULL"} {
    result 0 "chains" "no port $scan_in"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set ending ""
  while {1} {
    lassign [reached_loads $net] loads ports
    set next {}
    foreach iterm $loads {
      set element [chain_element $iterm]
      if {[llength $element]} {
        lappend next $element
      }
    }
    # A lane's chain is entered through the gate that opens it only in test mode. The search does not
    # pass through a lane: where the chain's last flop also feeds one, the lane's outputs lead on to
    # the scan inputs of other lanes and showed a fork that the chain does not have.
    set level $loads
    for {set depth 0} {$depth < 3 && ![llength $next] && ![llength $ports]} {incr depth} {
      set next_level {}
      foreach iterm $level {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          continue
        }
        foreach output [signal_outputs [$iterm getInst]] {
          lassign [reached_loads [$output getNet]] more_loads more_ports
          foreach load $more_loads {
            set element [chain_element $load]
            if {[llength $element] && [[[$load getInst] getMaster] isBlock]} {
              lappend next $element
            }
          }
          lappend next_level {*}$more_loads
        }
      }
      set level $next_level
    }
    if {[llength $next] > 1} {
      set ending "forks after $length elements"
      break
    }
    if {![llength $next]} {
      # The end reaches the scan output port directly or through the few gates that hold it in
      # functional mode.
      set reached [expr {$scan_out in $ports}]
      set level $loads
      for {set depth 0} {$depth < 3 && !$reached} {incr depth} {
        set next_level {}
        foreach iterm $level {
          foreach output [signal_outputs [$iterm getInst]] {
            lassign [reached_loads [$output getNet]] more_loads more_ports
            if {$scan_out in $more_ports} {
              set reached 1
            }
            lappend next_level {*}$more_loads
          }
        }
        set level $next_level
      }
      set ending [expr {$reached ? "" : "ends after $length elements without reaching $scan_out"}]
      break
    }
    lassign [lindex $next 0] inst pin
    set last [$inst getName]
    if {[dict exists $on_chain [$inst getName]]} {
      set ending "loops back to [$inst getName]"
      break
    }
    dict set on_chain [$inst getName] 1
    incr length
    set net [[$inst findITerm $pin] getNet]
  }
  result [expr {$ending eq ""}] "chains" "$scan_in to $scan_out: $length elements[expr {$ending eq "" ? "" : ", $ending"}]"

  # A chain that ends on the first stage of a synchronizer breaks the crossing's structure.
  if {$length} {
    result [expr {![string match {*sync*stage?0?*} $last]}] "chains" "$scan_in to $scan_out ends on $last"
  }
}

set missed {}
foreach inst $scan_flops {
  if {![dict exists $on_chain [$inst getName]]} {
    lappend missed [$inst getName]
  }
}
result [expr {![llength $missed]}] "chains" "[llength $missed] scan flops on no chain [lrange $missed 0 2]"

set joined {}
foreach inst $spare_flops {
  if {[dict exists $on_chain [$inst getName]]} {
    lappend joined [$inst getName]
  }
}
result [expr {![llength $joined]}] "chains" "[llength $spare_flops] spare flops, [llength $joined] on a chain [lrange $joined 0 2]"

# Every scan enable pin must be driven from the scan_en port. The trace follows up to 200 cells, because
# repair strings the enable's buffers in chains of over 50 across the die.
set stray {}
foreach inst $scan_flops {
  set net [[$inst findITerm SCE] getNet]
  set source ""
  for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      set source [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![transparent [$driver getInst]]} {
      break
    }
    set net "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  if {$source ne "scan_en"} {
    lappend stray [$inst getName]
  }
}
result [expr {![llength $stray]}] "chains" "[llength $stray] scan enables not driven from scan_en [lrange $stray 0 2]"

puts "check_floorplan: $passed passed, $failed failed, $pending pending"
exit [expr {$failed ? 1 : 0}]
