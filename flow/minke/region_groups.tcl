# REGION GROUPS
# Global and detailed placement keep every cell that is in no group out of every region, whatever the
# region's type (EXCLUSIVE, INCLUSIVE and SUGGESTED alike), and the buffers, clones and delay cells that
# repair, the clock tree and hold fixing add join no group. Such a cell on a fenced unit's net was moved
# out to the fence edge, or failed legalization inside a large fence (DPL-0036, run 013). Before each
# legalization a cell in no group whose centre lies inside a region therefore joins that region's group
# when it shares a net with a member, directly or through other cells that join, so detailed placement
# keeps it beside the pins it serves. A cell inside a region that serves none of its members is still
# moved out.
proc join_region_groups {} {
  set block [ord::get_db_block]
  set regions {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 1} {
      lappend regions [list [lindex [$region getBoundaries] 0] [lindex $groups 0]]
    }
  }
  if {![llength $regions]} {
    return
  }

  set candidates [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![$inst isPlaced] || ![$master isCore] || [$master isFiller]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach entry $regions {
      lassign $entry boundary group
      if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
        dict set candidates $inst $group
        break
      }
    }
  }

  # Chains of new buffers join from the member end, one link a round.
  set joined 0
  for {set round 0} {$round < 50} {incr round} {
    set added {}
    dict for {inst group} $candidates {
      if {[serves_group $inst $group]} {
        lappend added $inst $group
      }
    }
    if {![llength $added]} {
      break
    }
    foreach {inst group} $added {
      $group addInst $inst
      keep_inside $inst [lindex [[$group getRegion] getBoundaries] 0]
      dict unset candidates $inst
      incr joined
    }
  }
  utl::info FLW 961 "Region groups: $joined new cells joined the region they lie in, [dict size $candidates] serve no member and are moved out."
}

# A member that reaches over its fence's edge makes detailed placement place the whole group again
# (after the tree: iq_path, time_base, rec_readout and set_assembly moved 53 to 105 um on average for a
# few clock buffers at their edges), so each new member starts wholly inside.
proc keep_inside {inst boundary} {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set x [expr {max([$boundary xMin], min([$boundary xMax] - [$box getDX], $x))}]
  set y [expr {max([$boundary yMin], min([$boundary yMax] - [$box getDY], $y))}]
  $inst setLocation $x $y
}

proc serves_group {inst group} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[$other getInst] getGroup] eq $group && [$other getInst] ne $inst} {
        return 1
      }
    }
  }
  return 0
}

# Every legalization of the stage joins the new cells first.
if {[info commands ::flow_detailed_placement] eq ""} {
  rename ::detailed_placement ::flow_detailed_placement
  proc ::detailed_placement {args} {
    join_region_groups
    return [uplevel 1 [list ::flow_detailed_placement {*}$args]]
  }
}
