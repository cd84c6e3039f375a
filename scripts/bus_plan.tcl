proc finish {message} {
  puts "BUS_PLAN ERROR: $message"
  exit 1
}

# BUS TABLES
# Both tables are read from the section "Long buses" of doc/plan.rst, up to the next heading of its level.
# The first list-table with the bus columns (bus, width, from and to, length, stations, layers, cycles)
# has one row a bus. The list-table with the columns rule and figure gives the pin-access reach, the share
# of a bus's wire allowed off the planned layers and the length of one net's wire allowed off them.
proc read_tables {lines} {
  set tables {}
  set rows {}
  set row {}
  set in_table 0
  foreach line [concat $lines [list "end of section"]] {
    if {[string match ".. list-table::*" [string trim $line]]} {
      if {$row ne ""} {
        lappend rows $row
      }
      if {[llength $rows]} {
        lappend tables $rows
      }
      set rows {}
      set row {}
      set in_table 1
      continue
    }
    if {!$in_table || [regexp {^\s+:[a-z-]+:} $line]} {
      continue
    }
    if {[regexp {^\s+\* - (.*)$} $line -> cell]} {
      if {$row ne ""} {
        lappend rows $row
      }
      set row [list [string trim $cell]]
    } elseif {[regexp {^\s+- (.*)$} $line -> cell] && $row ne ""} {
      lappend row [string trim $cell]
    } elseif {[regexp {^\s+(\S.*)$} $line -> more] && $row ne ""} {
      lset row end "[lindex $row end] [string trim $more]"
    } elseif {[string trim $line] ne ""} {
      if {$row ne ""} {
        lappend rows $row
      }
      if {[llength $rows]} {
        lappend tables $rows
      }
      set rows {}
      set row {}
      set in_table 0
    }
  }
  return $tables
}

proc read_plan {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel

  set start [lsearch -exact $lines "Long buses"]
  if {$start < 0 || ![regexp {^-+$} [lindex $lines [expr {$start + 1}]]]} {
    finish "no section \"Long buses\" in $file"
  }
  set section {}
  foreach line [lrange $lines [expr {$start + 2}] end] next [lrange $lines [expr {$start + 3}] end] {
    set heading [expr {[string trim $line] ne "" && [string length $next] >= [string length $line]}]
    if {$heading && [regexp {^-+$} $next]} {
      break
    }
    lappend section $line
  }

  set buses {}
  set rules {}
  foreach table [read_tables $section] {
    set header [lindex $table 0]
    if {$header eq {bus width {from, to} length stations layers cycles} && $buses eq ""} {
      set buses [lrange $table 1 end]
    } elseif {$header eq {rule figure} && $rules eq ""} {
      set rules [lrange $table 1 end]
    }
  }
  if {$buses eq ""} {
    finish "no table of the bus columns under \"Long buses\" in $file"
  }
  return [list $buses $rules]
}

# Pin-access layers and reach (um), the limits on wire off the planned layers beyond pin access, as a
# share of a bus's routed wire (percent) and as the wire of one net (um), and the least setup slack of a
# segment (ns), which is empty where the plan asks for none
proc access_rule {rules file} {
  set reach ""
  set limit ""
  set net_limit ""
  set slack_limit ""
  foreach row $rules {
    lassign $row rule figure
    if {[regexp {^pin access on (Metal[1-5]) and (Metal[1-5])$} $rule -> low high]} {
      if {![regexp {^within ([0-9.]+) um of a pin of the net$} $figure -> reach]} {
        finish "pin-access figure \"$figure\" is not understood"
      }
      set access_layers [list $low $high]
    } elseif {$rule eq "off the planned layers, beyond pin access"} {
      if {![regexp {^at most ([0-9.]+)% of the bus's wire$} $figure -> limit]} {
        finish "off-plan figure \"$figure\" is not understood"
      }
    } elseif {$rule eq "off the planned layers on one net, beyond pin access"} {
      if {![regexp {^at most ([0-9.]+) um of the net's wire$} $figure -> net_limit]} {
        finish "per-net figure \"$figure\" is not understood"
      }
    } elseif {$rule eq "setup slack of each segment"} {
      if {![regexp {^at least (-?[0-9.]+) ns at the slow corner in the functional mode$} $figure -> slack_limit]} {
        finish "slack figure \"$figure\" is not understood"
      }
    } else {
      finish "rule \"$rule\" is not understood"
    }
  }
  if {$reach eq "" || $limit eq "" || $net_limit eq ""} {
    finish "no pin-access rule, off-plan limit and per-net limit under \"Long buses\" in $file"
  }
  return [list $access_layers $reach $limit $net_limit $slack_limit]
}

# Station text as a least and a most count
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
# Each bus is given by name patterns for its start, its stations in order and its end, with the walk's
# depth where its logic is deeper than the default. A start or end on a macro, lane or pad is given by
# instance and pin names. Where a bus runs both ways, or splits, each way is judged.
set paths {
  {sample port} {
    {{pins {^u_pad_smp_(data_[0-9]+|frame|valid)$} {^p2c$}} {} {regs {^u_core/u_smp_rx/capture_(data|frame|valid)}}}
  }
  {readout port} {
    {{regs {^u_core/u_rec_readout/rd_(data|valid)}} {} {pins {^u_pad_rd_(data_[0-9]+|valid)$} {^c2p$}}}
  }
  {sample word} {
    {{regs {^u_core/u_smp_rx/capture_(data|frame|valid)}} {} {regs {^u_core/u_smp_rx/buffer_}}}
  }
  {set to lanes} {
    {{regs {^u_core/u_set_cdc/set_(data|valid)}}
     {{^u_core/u_set_top_station\.q} {^u_core/u_set_lane_station\.q}}
     {pins {^u_core/u_lane[0-5]$} {^(smp_data|set_valid)}}}
  }
  {set to iq_path and trip_out} {
    {{regs {^u_core/u_set_cdc/set_(data|valid|restart|tw_open)}}
     {{^u_core/u_set_top_station\.q}}
     {regs {^u_core/u_(iq_path|trip_out)\.}} 4}
  }
  {record write} {
    {{regs {^u_core/u_set_cdc/set_data}}
     {{^u_core/u_record_write_station\.q}}
     {pins {^u_core/u_rec_capture/u_macro[0-3]/u_macro$} {^A_DIN}}}
  }
  {record fields} {
    {{regs {^u_core/u_rec_capture/(index_q|arrival_q|pps_lost_q|sample_loss_q)}} {}
     {pins {^u_core/u_rec_capture/u_macro[13]/u_macro$} {^A_DIN}}}
  }
  {record controls} {
    {{regs {^u_core/u_rec_capture/(address_q|enable_q|write_q)}} {}
     {pins {^u_core/u_rec_capture/u_macro[0-3]/u_macro$} {^A_(ADDR|MEN|WEN|REN)}}}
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
    {{pins {^u_core/u_iq_path\.u_history/.*u_macro/u_macro$} {^A_DOUT}}
     {{^u_core/u_iq_path\.u_history/g_pair\[[01]\]\.g_macro\[[01]\]\.read_held}}
     {regs {^u_core/u_iq_path\.u_history/history_[vr]}} 6}
    {{regs {^u_core/u_iq_path\.u_history/(request_enable|request_write|write_pointer)}}
     {{^u_core/u_iq_path\.u_history/g_pair\[[01]\]\.station_(enable|write|address)}}
     {pins {^u_core/u_iq_path\.u_history/.*u_macro/u_macro$} {^A_(ADDR|MEN|WEN|REN)}}}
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
  {register taps at the lanes} {
    {{regs {^u_core/u_request_station0\.q}} {} {pins {^u_core/u_lane[0-5]$} {^reg_}} 4}
    {{pins {^u_core/u_lane[0-5]$} {^reg_(ack|read_data)}} {} {regs {^u_core/u_answer_station0\.q}} 4}
  }
  {register taps by the channel} {
    {{regs {^u_core/u_request_station1\.q}} {} {regs {^u_core/u_(set_cdc|time_base|rec_capture)/}} 4}
    {{regs {^u_core/u_(set_cdc|time_base|rec_capture)/reg_(ack|read_data)}} {}
     {regs {^u_core/u_answer_station1\.q}} 4}
  }
  {time restart and PPS lost} {
    {{regs {^u_core/u_time_base/(time_restart|pps_lost)}} {} {regs {^u_core/u_rec_capture/}}}
  }
  {traveling-wave mask state} {
    {{regs {^u_core/u_set_cdc/good_sets}} {} {regs {^u_core/u_reg_hub/ring_read_data}} 10}
  }
  {loop mask state} {
    {{regs {^u_core/u_iq_path\.u_(history/sample_count|registers/break_pending)}} {}
     {regs {^u_core/u_reg_hub/ring_read_data}} 10}
  }
  {record read request} {
    {{regs {^u_core/u_rec_readout/(read_request|read_address|readout_done)}} {}
     {regs {^u_core/u_rec_capture/}}}
    {{regs {^u_core/u_rec_capture/(readout_start|first_q)}} {} {regs {^u_core/u_rec_readout/}}}
  }
  {loop decisions} {
    {{regs {^u_core/u_iq_path\.u_torque/loop_(valid|trip|open)}} {} {regs {^u_core/u_trip_out\.}}}
  }
  {inside iq_path} {
    {{regs {^u_core/u_iq_path\.u_(loops/quantity_[vr]|history/history_[vr])}} {}
     {regs {^u_core/u_iq_path\.u_distance/}} 24}
    {{regs {^u_core/u_iq_path\.u_distance/(delta_|replica|pick)}} {} {regs {^u_core/u_iq_path\.u_torque/}} 24}
  }
  {group exchange} {
    {{pins {^u_core/u_lane[0-5]$} {^ds_out}} {} {pins {^u_core/u_lane[0-5]$} {^ds_[abc]}}}
  }
}

# NETLIST WALK
# Data moves from the sources through combinational cells to the next register, macro or lane pin.
# Buffers, inverters and delay cells are repeaters and count no depth. Other gates count one each, and
# the walk stops three gates deep unless the path gives its own depth.
set default_depth 3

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
# pins that SPEC matches, at most MAX_DEPTH gates deep. Returns those pins, each with the distance to it
# along the way it came (Manhattan from pin to pin, in um), and the nets between.
proc walk {sources spec max_depth} {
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

# Routed length of each of NETS on each layer, in um, and the part of it on the ACCESS layers that lies
# within REACH um of a pin of its own net (inside the pin's box grown by REACH on every side). Returns a
# dictionary from net name to the two dictionaries by layer.
proc layer_lengths {nets access reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($reach * $dbu)}]
  set result {}
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach name $nets {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set lengths {}
    set near {}
    set zones {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend zones [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $shape]} {
        set segment [$shape cget -shape]
        if {[$segment isVia]} {
          continue
        }
        set layer [[$segment getTechLayer] getName]
        set value [expr {double([$segment getLength]) / $dbu}]
        dict set lengths $layer [expr {$value + ([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0)}]
        if {$layer ni $access || $value == 0.0} {
          continue
        }

        # The part of the segment's run inside the zones, as a union of intervals along its long side
        set x0 [$segment xMin]
        set y0 [$segment yMin]
        set x1 [$segment xMax]
        set y1 [$segment yMax]
        set across [expr {$x1 - $x0 >= $y1 - $y0 ? {y} : {x}}]
        set intervals {}
        foreach zone $zones {
          lassign $zone zx0 zy0 zx1 zy1
          if {$across eq "y"} {
            if {$zy1 >= $y0 && $zy0 <= $y1 && $zx1 > $x0 && $zx0 < $x1} {
              lappend intervals [list [expr {max($zx0, $x0)}] [expr {min($zx1, $x1)}]]
            }
          } elseif {$zx1 >= $x0 && $zx0 <= $x1 && $zy1 > $y0 && $zy0 < $y1} {
            lappend intervals [list [expr {max($zy0, $y0)}] [expr {min($zy1, $y1)}]]
          }
        }
        set covered 0
        set reached -1
        foreach interval [lsort -integer -index 0 $intervals] {
          lassign $interval low high
          set low [expr {max($low, $reached)}]
          if {$high > $low} {
            incr covered [expr {$high - $low}]
            set reached $high
          }
        }
        set run [expr {$across eq "y" ? $x1 - $x0 : $y1 - $y0}]
        if {$covered > 0 && $run > 0} {
          set part [expr {$value * min(1.0, double($covered) / $run)}]
          dict set near $layer [expr {$part + ([dict exists $near $layer] ? [dict get $near $layer] : 0.0)}]
        }
      }
    }
    dict set result $name [list $lengths $near]
  }
  return $result
}

# SEGMENT TIMING
# A segment is named by its registers without bit and cell suffixes, or by its macros, lanes or pads.
# Names that differ only in their numbers are shown once with a star.
proc label {iterms} {
  set names {}
  foreach iterm $iterms {
    set name [regsub {^u_core/} [plain_name [$iterm getInst]] ""]
    dict set names [regsub {(\[[0-9]+\])?\$.*$} $name ""] 1
  }
  set groups {}
  foreach name [dict keys $names] {
    dict lappend groups [regsub -all {[0-9]+} $name *] $name
  }
  set shown {}
  dict for {key members} $groups {
    lappend shown [expr {[llength $members] > 1 ? $key : [lindex $members 0]}]
  }
  set shown [lsort $shown]
  if {[llength $shown] > 3} {
    return "[join [lrange $shown 0 1] {, }] and [expr {[llength $shown] - 2}] more"
  }
  return [join $shown ", "]
}

# Worst setup slack (ns) from the output pins STARTS to the input pins ENDS, with the end pin of the
# worst path, or an empty slack and the reason why none was found. Every net of the segment must carry
# parasitics.
proc segment_slack {starts ends nets} {
  set missing {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && !([dict exists $::sta_pins $iterm]
          && [sta::parasitics_annotated [dict get $::sta_pins $iterm] [sta::cmd_scene]])} {
        lappend missing [string map {\\ ""} [$net getName]]
      }
    }
  }
  if {[llength $missing]} {
    return [list "" "[llength $missing] of [llength $nets] nets without parasitics, first [lindex $missing 0]"]
  }

  # A station flop's scan input is fed by its chain neighbour, often a flop of the same bus, so the scan
  # pins are left out of the ends. A pad is no timing end, and its path is followed to the port.
  set start_pins [lmap iterm $starts {dict get $::sta_pins $iterm}]
  set end_pins {}
  set to -to
  foreach iterm $ends {
    if {[[$iterm getMTerm] getName] in {SCD SCE}} {
      continue
    }
    lappend end_pins [dict get $::sta_pins $iterm]
    if {[[[$iterm getInst] getMaster] isPad]} {
      set to -through
    }
  }
  if {[llength $end_pins] == 0} {
    return [list "" "no data pin among its ends"]
  }
  if {[catch {sta::find_timing_paths -path_delay max -through $start_pins $to $end_pins \
      -group_path_count 1 -endpoint_path_count 1} found]} {
    return [list "" "the timer failed: $found"]
  }
  set worst ""
  set at ""
  foreach path_end $found {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set at [get_full_name [get_property $path_end endpoint]]
    }
  }
  if {$worst eq ""} {
    return [list "" "no timed path from [llength $start_pins] start pins to [llength $end_pins] end pins"]
  }
  return [list $worst $at]
}

# SESSION
# Every row is read and checked against its path before the database is, so that a plan the check does
# not understand fails at once.
lassign [read_plan $plan] rows rules
set planned {}
foreach row $rows {
  lassign $row bus width ends length_text stations_text layers_text cycles
  if {![dict exists $paths $bus]} {
    finish "the plan's bus \"$bus\" has no path in scripts/bus_plan.tcl"
  }
  if {[dict exists $planned $bus]} {
    finish "the plan lists \"$bus\" twice"
  }
  if {![regexp {^up to ([0-9.]+) mm$} $length_text -> planned_length]} {
    finish "length \"$length_text\" of \"$bus\" is not understood"
  }
  dict set planned $bus [list $planned_length {*}[planned_stations $stations_text $planned_length] \
    [planned_layers $layers_text] $stations_text $layers_text]
}
lassign [access_rule $rules $plan] access_layers reach off_plan_limit net_limit slack_limit
if {$slack_limit ne "" && $spef eq ""} {
  finish "the plan asks for the setup slack of each segment, and no parasitics were given"
}
dict for {bus unused} $paths {
  if {![dict exists $planned $bus]} {
    finish "the path \"$bus\" has no row in the plan"
  }
}

if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  read_db $database
} message]} {
  finish $message
}

# Sign-off writes its parasitics with plain slashes in every name, while the clock tree escapes the
# slashes of the names it makes under u_core. Those are renamed here, in this session only, so that
# read_spef finds their nets.
set block [ord::get_db_block]
if {$spef ne ""} {
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
    }
  }
}

set failed {}
set bus_instances {}
set reports {}
dict for {bus plan_row} $planned {
  lassign $plan_row planned_length least most layers stations_text layers_text

  set direction 0
  foreach path [dict get $paths $bus] {
    incr direction
    lassign $path start stations end depth
    if {$depth eq ""} {
      set depth $default_depth
    }
    set sources [lmap iterm [sources_of $start] {list $iterm 0.0}]
    set members [lmap source $sources {[[lindex $source 0] getInst] getName}]
    if {[llength $sources] == 0} {
      lappend reports [list $bus "BUS_PLAN $bus ($direction): FAIL: no register or pin matches its start"]
      dict set failed $bus 1
      continue
    }

    # Hop by hop through the stations. A station that the walk does not reach is not on the path.
    set count 0
    set nets {}
    set notes {}
    set segments {}
    foreach station $stations {
      lassign [walk $sources [list regs $station] $depth] reached used
      if {[llength $reached] == 0} {
        set present [llength [lsort -unique [lmap iterm [sources_of [list regs $station]] {$iterm getInst}]]]
        lappend notes "no station $station on the path ($present registers of that name in the netlist)"
        continue
      }
      incr count
      lappend nets {*}$used
      lappend segments [list [lmap item $sources {lindex $item 0}] [lmap item $reached {lindex $item 0}] \
        [lmap name $used {$block findNet $name}]]
      set sources {}
      foreach item $reached {
        lassign $item iterm distance
        foreach output [outputs_of [$iterm getInst]] {
          lappend sources [list $output $distance]
        }
        lappend members [[$iterm getInst] getName]
      }
    }
    lassign [walk $sources $end $depth] reached used
    if {[llength $reached] == 0} {
      lappend reports [list $bus "BUS_PLAN $bus ($direction): FAIL: the end is not reached, the walk stops at\
 [stop_summary][expr {[llength $notes] ? "; [join $notes {; }]" : ""}]"]
      dict set failed $bus 1
      continue
    }
    set length [expr {[tcl::mathfunc::max {*}[lmap item $reached {lindex $item 1}]] / 1000.0}]
    lappend nets {*}$used
    lappend segments [list [lmap item $sources {lindex $item 0}] [lmap item $reached {lindex $item 0}] \
      [lmap name $used {$block findNet $name}]]
    lappend members {*}[lmap item $reached {[[lindex $item 0] getInst] getName}] {*}$nets
    dict lappend bus_instances $bus {*}[lsort -unique $members]

    # Wire off the planned layers counts against both limits unless it is pin access.
    set lengths {}
    set total 0.0
    set off_plan 0.0
    set pin_access 0.0
    set worst_net ""
    set worst_off 0.0
    dict for {name per_net} [layer_lengths [lsort -unique $nets] $access_layers $reach] {
      lassign $per_net net_lengths near
      set net_off 0.0
      dict for {layer value} $net_lengths {
        dict set lengths $layer [expr {$value + ([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0)}]
        set total [expr {$total + $value}]
        if {$layer ni $layers} {
          set access [expr {[dict exists $near $layer] ? [dict get $near $layer] : 0.0}]
          set off_plan [expr {$off_plan + $value}]
          set pin_access [expr {$pin_access + $access}]
          set net_off [expr {$net_off + $value - $access}]
        }
      }
      if {$worst_net eq "" || $net_off > $worst_off} {
        set worst_net $name
        set worst_off $net_off
      }
    }
    if {$total == 0.0} {
      lappend reports [list $bus [format "BUS_PLAN %s (%d): FAIL: its nets have no routing, length %.2f mm (plan %s),\
 stations %d (plan %s)" $bus $direction $length $planned_length $count $stations_text]]
      dict set failed $bus 1
      continue
    }
    set share [expr {100.0 * ($off_plan - $pin_access) / $total}]
    set access_share [expr {100.0 * $pin_access / $total}]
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
    if {$worst_off > $net_limit} {
      lappend misses "net off plan"
    }
    set figures [format "length %.2f mm (plan %s), stations %d (plan %s), %.1f%% off %s, %.1f%% pin access (%s),\
 worst net %.0f um off (%s)" $length $planned_length $count $stations_text $share $layers_text $access_share $usage \
      $worst_off [string map {\\ ""} $worst_net]]
    lappend reports [list $bus "$bus ($direction)" $misses $figures $notes $segments]
  }
}

# SEGMENT SLACK
# The segments are timed at the slow corner in the mode of the first constraints, with every clock
# propagated. The parasitics are read after the constraints, because a load set after read_spef is timed
# wrongly until they are read again.
set mode [file rootname [file tail [lindex $sdc_files 0]]]
if {[catch {read_sdc [lindex $sdc_files 0]} message]} {
  finish "read_sdc [lindex $sdc_files 0]: $message"
}
set sta_pins {}
if {$spef ne ""} {
  set_propagated_clock [all_clocks]
  set channel [open $spef]
  set divider ""
  while {$divider eq "" && [gets $channel line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $channel
  if {$divider eq ""} {
    finish "no *DIVIDER in the header of $spef"
  }
  sta::set_path_divider $divider
  if {[catch {read_spef $spef} message]} {
    finish "read_spef $spef: $message"
  }
  sta::set_path_divider /
  foreach pin [get_pins -of_objects [get_cells *]] {
    dict set sta_pins [sta::sta_to_db_pin $pin] $pin
  }
}
if {$slack_limit eq ""} {
  set slack_limit 0.0
}

set timed 0
set untimed 0
set worst_slack ""
foreach report $reports {
  lassign $report bus name misses figures notes segments
  if {[llength $report] == 2} {
    puts $name
    continue
  }

  set slack_text "segment slack not judged"
  if {$spef ne ""} {
    set worst ""
    set missing 0
    foreach segment $segments {
      lassign $segment starts ends nets
      set segment_name "$name [label $starts] -> [label $ends]"
      lassign [segment_slack $starts $ends $nets] slack reason
      if {$slack eq ""} {
        puts "BUS_PLAN SEGMENT $segment_name: FAIL: $reason"
        incr missing
        continue
      }
      puts [format "BUS_PLAN SEGMENT %s: %ssetup %.3f ns (%s, slow) at %s" \
        $segment_name [expr {$slack < $slack_limit ? "FAIL: " : ""}] $slack $mode $reason]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    incr timed [expr {[llength $segments] - $missing}]
    incr untimed $missing
    if {$worst ne "" && ($worst_slack eq "" || $worst < $worst_slack)} {
      set worst_slack $worst
    }
    if {$worst eq ""} {
      set slack_text "no segment timed"
    } else {
      set slack_text [format "worst segment setup %.3f ns" $worst]
    }
    if {$missing} {
      append slack_text ", $missing of [llength $segments] segments untimed"
    }
    if {$missing || ($worst ne "" && $worst < $slack_limit)} {
      lappend misses "slack"
    }
  }

  set verdict [expr {[llength $misses] ? "FAIL ([join $misses {, }])" : "pass"}]
  if {[llength $misses]} {
    dict set failed $bus 1
  }
  puts "BUS_PLAN $name: $verdict: $figures, $slack_text[expr {[llength $notes] ? "; [join $notes {; }]" : ""}]"
}

# TIMING EXCEPTIONS
# Each mode's constraints as the timer reads them. A false path, delay limit or multicycle path that names
# a bus register, pin or net, or names one clock alone at both ends, leaves a bus segment off its one-cycle
# budget. Clock groups and exceptions between two different clocks name no bus object and are reported
# only. The timer keeps the constraints of the modes read before, so an exception written again for a
# later mode is counted once.
set exceptions 0
set seen {}
set members {}
dict for {bus names} $bus_instances {
  foreach name $names {
    dict set members [string map {\\ ""} $name] $bus
  }
}
foreach sdc $sdc_files {
  if {$sdc ne [lindex $sdc_files 0] && [catch {read_sdc $sdc} message]} {
    finish "read_sdc $sdc: $message"
  }
  set written $::work/[file rootname [file tail $sdc]].sdc
  write_sdc $written
  set channel [open $written]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  foreach line [split $text \n] {
    set command [lindex [split [string trim $line]] 0]
    if {$command ni {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups}
        || [dict exists $seen $line]} {
      continue
    }
    dict set seen $line 1
    set shown [string range [regsub -all {\s+} $line " "] 0 160]
    set objects [regexp -all -inline {get_(cells|pins|nets|ports) \{([^\}]*)\}} $line]
    set clocks [lsort -unique [regexp -all -inline {get_clocks \{[^\}]*\}} $line]]
    set covered ""
    if {[llength $objects] == 0 && $command ne "set_clock_groups" && [llength $clocks] < 2} {
      set covered "every bus of its clocks"
    }
    foreach {match kind names} $objects {
      foreach name $names {
        if {$kind eq "pins"} {
          set name [regsub {/[^/]+$} $name ""]
        }
        if {[dict exists $members $name]} {
          set covered [dict get $members $name]
        }
      }
    }
    if {$covered ne ""} {
      puts "BUS_PLAN exception on $covered in $sdc: $shown"
      incr exceptions
    } elseif {[llength $objects] == 0} {
      puts "BUS_PLAN clock exception, no bus named, in $sdc: $shown"
    }
  }
}

if {$worst_slack ne ""} {
  set worst_slack [format %.3f $worst_slack]
} else {
  set worst_slack -
}
puts "BUS_PLAN RESULT [dict size $planned] [dict size $failed] $exceptions $worst_slack $timed $untimed $mode"
exit 0
