proc finish {message} {
  puts "BUS_PLAN ERROR: $message"
  exit 1
}

# PLAN
# The list-table under the heading "Long buses", one row a bus: bus, width, from and to, length,
# stations, layers, cycles.
proc read_plan {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel

  set start [lsearch -exact $lines "Long buses"]
  if {$start < 0 || ![regexp {^-+$} [lindex $lines [expr {$start + 1}]]]} {
    finish "no section \"Long buses\" in $file"
  }
  set rows {}
  set row {}
  set in_table 0
  foreach line [lrange $lines [expr {$start + 2}] end] {
    if {[string match ".. list-table::*" [string trim $line]]} {
      set in_table 1
      continue
    }
    if {!$in_table} {
      continue
    }
    if {[regexp {^\s+:[a-z-]+:} $line]} {
      continue
    }
    if {[regexp {^\s+\* - (.*)$} $line -> cell]} {
      if {$row ne ""} {
        lappend rows $row
      }
      set row [list [string trim $cell]]
    } elseif {[regexp {^\s+- (.*)$} $line -> cell]} {
      lappend row [string trim $cell]
    } elseif {[regexp {^\s+(\S.*)$} $line -> more] && $row ne ""} {
      lset row end "[lindex $row end] [string trim $more]"
    } elseif {[string trim $line] ne ""} {
      break
    }
  }
  if {$row ne ""} {
    lappend rows $row
  }
  set header [lindex $rows 0]
  if {$header ne {bus width {from, to} length stations layers cycles}} {
    finish "the bus table in $file has the columns {$header}"
  }
  return [lrange $rows 1 end]
}

# Stations as the plan words them, as a least and a most count.
proc planned_stations {text length} {
  switch -regexp -- $text {
    {^none$} { return {0 0} }
    {^one$} - {^one at } - {^one per } { return {1 1} }
    {^one in each half } { return {2 2} }
    {^about one per millimetre$} {
      set count [expr {round($length)}]
      return [list [expr {$count - 1}] [expr {$count + 1}]]
    }
    {^[a-z ]+(, [a-z ]+)+$} {
      set count [llength [split $text ,]]
      return [list $count $count]
    }
  }
  finish "stations \"$text\" are not understood"
}

proc planned_layers {text} {
  if {![regexp {^Metal([1-5]) to Metal([1-5])$} $text -> low high] || $low > $high} {
    finish "layers \"$text\" are not understood"
  }
  set layers {}
  for {set k $low} {$k <= $high} {incr k} {
    lappend layers Metal$k
  }
  return $layers
}

# PATHS
# Each bus as registers found by name: where it starts, its stations in order and where it ends. An end
# or start on a macro or lane is its instance and pin names. Where the register bus has two
# directions, both are judged.
set paths {
  {sample word} {
    {{regs {^u_core/u_smp_rx/capture_(data|frame|valid)}} {} {regs {^u_core/u_smp_rx/buffer_}}}
  }
  {set to lanes} {
    {{regs {^u_core/u_set_cdc/set_(data|valid)}}
     {{^u_core/u_set_top_station\.q} {^u_core/u_set_lane_station\.q}}
     {pins {^u_core/u_lane[0-5]$} {^(smp_data|set_valid)}}}
  }
  {record write} {
    {{regs {^u_core/u_set_cdc/set_data}}
     {{^u_core/u_record_write_station\.q}}
     {pins {^u_core/u_rec_capture/u_macro[0-3]/u_macro$} {^A_DIN}}}
  }
  {record read} {
    {{regs {^u_core/u_rec_capture/read_word_q}}
     {{^u_core/u_read_station0\.q} {^u_core/u_read_station1\.q}}
     {regs {^u_core/u_rec_readout/word_q}}}
  }
  {history} {
    {{regs {^u_core/u_iq_path\.u_loops/quantity_[vr]}}
     {{^u_core/u_iq_path\.u_history/g_pair\[[01]\]\.g_macro\[[01]\]\.station_data}}
     {pins {^u_core/u_iq_path\.u_history/.*u_macro/u_macro$} {^A_DIN}}}
  }
  {lane reports} {
    {{pins {^u_core/u_lane[0-5]$} {^arr_(valid|forward)$}}
     {{^u_core/u_report_station\.q}}
     {regs {^u_core/u_(trip_out|rec_capture)[./]}}}
  }
  {time} {
    {{regs {^u_core/u_time_base/set_time}}
     {{^u_core/u_time_station\.q}}
     {pins {^u_core/u_lane[0-5]$} {^time_ns}}}
  }
  {set strobe to the time base} {
    {{regs {^u_core/u_set_cdc/set_valid}} {} {regs {^u_core/u_time_base/}}}
  }
  {register bus} {
    {{regs {^u_core/u_reg_hub/reg_(valid|write|address|write_data)}}
     {{^u_core/u_request_station0\.q} {^u_core/u_request_station1\.q} {^u_core/u_request_station2\.q}}
     {regs {^u_core/u_iq_path\.u_registers/}}}
    {{regs {^u_core/u_iq_path\.u_registers/reg_(ack|read_data)}}
     {{^u_core/u_answer_station2\.q} {^u_core/u_answer_station1\.q} {^u_core/u_answer_station0\.q}}
     {regs {^u_core/u_reg_hub/}}}
  }
}

# NETLIST WALK
# Data moves from the sources through combinational cells to the next register, macro or lane pin.
# Buffers, inverters and delay cells are repeaters and count no depth; other gates count one each, and
# the walk stops three gates deep.
set max_depth 3

proc is_repeater {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
}

proc is_stop {master} {
  return [expr {[$master isBlock] || [$master isPad] || [$master findMTerm CLK] ne "NULL"
                || [$master findMTerm GATE] ne "NULL"}]
}

# Instance names in the database escape the brackets of generate blocks.
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc outputs_of {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

proc sources_of {spec} {
  set block [ord::get_db_block]
  set found {}
  lassign $spec kind instance_pattern pin_pattern
  foreach inst [$block getInsts] {
    if {![regexp $instance_pattern [plain_name $inst]]} {
      continue
    }
    if {$kind eq "regs"} {
      if {[is_stop [$inst getMaster]] && ![[$inst getMaster] isBlock]} {
        lappend found {*}[outputs_of $inst]
      }
    } else {
      foreach iterm [outputs_of $inst] {
        if {[regexp $pin_pattern [[$iterm getMTerm] getName]]} {
          lappend found $iterm
        }
      }
    }
  }
  return $found
}

proc matches {iterm spec} {
  lassign $spec kind instance_pattern pin_pattern
  set inst [$iterm getInst]
  if {![regexp $instance_pattern [plain_name $inst]]} {
    return 0
  }
  if {$kind eq "regs"} {
    return [expr {![[$inst getMaster] isBlock]}]
  }
  return [regexp $pin_pattern [[$iterm getMTerm] getName]]
}

# Walks from SOURCES, output pins each with the distance that the data has come so far, to the input
# pins that SPEC matches. Returns those pins, each with the distance to it along the way it came
# (Manhattan from pin to pin, in um), and the nets between.
proc walk {sources spec} {
  global max_depth
  set ::stops {}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set queue {}
  array set parent {}
  array set origin {}
  foreach source $sources {
    lassign $source iterm distance
    set net [$iterm getNet]
    set name [$net getName]
    if {![info exists parent($name)]} {
      set parent($name) ""
      set origin($name) [list {*}[location $iterm] $distance]
      lappend queue [list $net 0]
    }
  }
  set reached {}
  set used {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] net depth
    set name [$net getName]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[is_stop $master]} {
        dict incr ::stops [regsub {(\.q|/[a-z_]+)\[[0-9]+\].*$} [plain_name $inst] {\1}]
        if {[matches $load $spec]} {
          lassign $origin($name) x0 y0 distance
          lassign [location $load] x1 y1
          lappend reached [list $load [expr {$distance + double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]]
          for {set step $name} {$step ne ""} {set step $parent($step)} {
            dict set used $step 1
          }
        }
        continue
      }
      set next_depth [expr {$depth + ([is_repeater $master] ? 0 : 1)}]
      if {$next_depth > $max_depth} {
        continue
      }
      foreach output [outputs_of $inst] {
        set next [$output getNet]
        set next_name [$next getName]
        if {![info exists parent($next_name)]} {
          set parent($next_name) $name
          set origin($next_name) $origin($name)
          lappend queue [list $next $next_depth]
        }
      }
    }
  }
  return [list $reached [dict keys $used]]
}

# The registers, macros and pins where the last walk stopped, the most often met first.
proc stop_summary {} {
  set items {}
  dict for {name count} $::stops {
    lappend items [list $name $count]
  }
  set items [lsort -integer -decreasing -index 1 $items]
  return [join [lmap item [lrange $items 0 2] {format "%s (%d)" {*}$item}] ", "]
}

# Routed length of NETS on each layer, in um.
proc layer_lengths {nets} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lengths {}
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $shape]} {
        set segment [$shape cget -shape]
        if {![$segment isVia]} {
          set layer [[$segment getTechLayer] getName]
          set value [expr {double([$segment getLength]) / $dbu}]
          if {[dict exists $lengths $layer]} {
            set value [expr {$value + [dict get $lengths $layer]}]
          }
          dict set lengths $layer $value
        }
      }
    }
  }
  return $lengths
}

# SESSION
set rows [read_plan $plan]
if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  read_db $database
} message]} {
  finish $message
}

# Pin access in the rows takes Metal1 and Metal2 for a few micrometres at each end of a hop. Over a bus
# of a millimetre or more that stays under 5% of its wire, so a larger share off the planned layers is
# a bus routed outside its plan.
set off_plan_limit 5.0

set failed {}
set judged {}
set bus_instances {}
foreach row $rows {
  lassign $row bus width ends length_text stations_text layers_text cycles
  if {![dict exists $paths $bus]} {
    finish "the plan's bus \"$bus\" has no path in scripts/bus_plan.tcl"
  }
  lappend judged $bus
  if {![regexp {^up to ([0-9.]+) mm$} $length_text -> planned_length]} {
    finish "length \"$length_text\" of \"$bus\" is not understood"
  }
  lassign [planned_stations $stations_text $planned_length] least most
  set layers [planned_layers $layers_text]

  set direction 0
  foreach path [dict get $paths $bus] {
    incr direction
    lassign $path start stations end
    set sources [lmap iterm [sources_of $start] {list $iterm 0.0}]
    set members [lmap source $sources {[[lindex $source 0] getInst] getName}]
    if {[llength $sources] == 0} {
      puts "BUS_PLAN $bus ($direction): FAIL: no register or pin matches its start"
      dict set failed $bus 1
      continue
    }

    # Hop by hop through the stations. A station that the walk does not reach is not on the path.
    set count 0
    set nets {}
    set notes {}
    foreach station $stations {
      lassign [walk $sources [list regs $station]] reached used
      if {[llength $reached] == 0} {
        set present [llength [lsort -unique [lmap iterm [sources_of [list regs $station]] {$iterm getInst}]]]
        lappend notes "no station $station on the path ($present registers of that name in the netlist)"
        continue
      }
      incr count
      lappend nets {*}$used
      set sources {}
      foreach item $reached {
        lassign $item iterm distance
        foreach output [outputs_of [$iterm getInst]] {
          lappend sources [list $output $distance]
        }
        lappend members [[$iterm getInst] getName]
      }
    }
    lassign [walk $sources $end] reached used
    if {[llength $reached] == 0} {
      puts "BUS_PLAN $bus ($direction): FAIL: the end is not reached, the walk stops at [stop_summary][expr {[llength $notes] ? "; [join $notes {; }]" : ""}]"
      dict set failed $bus 1
      continue
    }
    set length [expr {[tcl::mathfunc::max {*}[lmap item $reached {lindex $item 1}]] / 1000.0}]
    lappend nets {*}$used
    lappend members {*}[lmap item $reached {[[lindex $item 0] getInst] getName}] {*}$nets
    dict lappend bus_instances $bus {*}[lsort -unique $members]

    set lengths [layer_lengths [lsort -unique $nets]]
    set total 0.0
    set off_plan 0.0
    dict for {layer value} $lengths {
      set total [expr {$total + $value}]
      if {$layer ni $layers} {
        set off_plan [expr {$off_plan + $value}]
      }
    }
    if {$total == 0.0} {
      puts [format "BUS_PLAN %s (%d): FAIL: its nets have no routing, length %.2f mm (plan %s), stations %d (plan %s)" \
        $bus $direction $length $planned_length $count $stations_text]
      dict set failed $bus 1
      continue
    }
    set share [expr {100.0 * $off_plan / $total}]
    set usage [join [lmap {layer value} $lengths {format "%s %.0f%%" $layer [expr {100.0 * $value / $total}]}] ", "]

    set misses {}
    if {$length > $planned_length} {
      lappend misses "length"
    }
    if {$count < $least || $count > $most} {
      lappend misses "stations"
    }
    if {$share > $off_plan_limit} {
      lappend misses "layers"
    }
    set verdict [expr {[llength $misses] ? "FAIL ([join $misses {, }])" : "pass"}]
    if {[llength $misses]} {
      dict set failed $bus 1
    }
    puts [format "BUS_PLAN %s (%d): %s: length %.2f mm (plan %s), stations %d (plan %s), %.1f%% off %s (%s)%s" \
      $bus $direction $verdict $length $planned_length $count $stations_text $share $layers_text $usage \
      [expr {[llength $notes] ? "; [join $notes {; }]" : ""}]]
  }
}
dict for {bus unused} $paths {
  if {$bus ni $judged} {
    finish "the path \"$bus\" has no row in the plan"
  }
}

# MULTICYCLE EXCEPTIONS
# Each mode's constraints as the timer reads them. A multicycle path that names a bus register or one
# of its nets, or names clocks alone, covers a bus. The timer keeps the constraints of the modes read
# before, so an exception written again for a later mode is counted once.
set exceptions 0
set seen {}
set members {}
dict for {bus names} $bus_instances {
  foreach name $names {
    dict set members [string map {\\ ""} $name] $bus
  }
}
foreach sdc $sdc_files {
  if {[catch {read_sdc $sdc} message]} {
    finish "read_sdc $sdc: $message"
  }
  set written $::work/[file rootname [file tail $sdc]].sdc
  write_sdc $written
  set channel [open $written]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  foreach line [split $text \n] {
    if {![string match set_multicycle_path* $line] || [dict exists $seen $line]} {
      continue
    }
    dict set seen $line 1
    set objects [regexp -all -inline {get_(cells|pins|nets|ports) \{([^\}]*)\}} $line]
    set covered [expr {[llength $objects] == 0 ? "every bus of its clocks" : ""}]
    foreach {match kind name} $objects {
      if {$kind eq "pins"} {
        set name [regsub {/[^/]+$} $name ""]
      }
      if {[dict exists $members $name]} {
        set covered [dict get $members $name]
      }
    }
    if {$covered ne ""} {
      puts "BUS_PLAN multicycle on $covered in $sdc: [string range [regsub -all {\s+} $line " "] 0 160]"
      incr exceptions
    }
  }
}

puts "BUS_PLAN RESULT [llength $judged] [dict size $failed] $exceptions"
exit 0
