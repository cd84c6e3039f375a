proc finish {message} {
  puts "PORT_SKEW ERROR $::level $::mode $::corner: $message"
  exit 1
}

proc arrival {pin} {
  return [format %.4f [get_property $pin arrival_max_rise]]
}

# Clock pin of a register or clock gate (always CLK in the kit)
proc clock_pin {instance} {
  set pin [get_pins -quiet [get_full_name $instance]/CLK]
  if {$pin eq ""} {
    finish "[get_full_name $instance] has no CLK pin"
  }
  return $pin
}

# A path without a clock has the clock NULL.
proc has_clock {clock} {
  return [expr {$clock ne "" && $clock ne "NULL"}]
}

# Only setup checks at registers or lane pins, and output delays, count as port paths. Bounds on
# asynchronous inputs, recovery checks and clock gating are left out, and their path ends are not
# asked for properties that they do not have.
proc is_setup {end} {
  return [expr {[$end is_check] && [$end check_role] eq "setup"}]
}

proc is_lane {instance} {
  return [expr {[get_property $instance ref_name] eq "twlane"}]
}

proc lane_pin_name {pin} {
  return [get_property $pin lib_pin_name]
}

# Ports that carry no data: clock, resets, scan controls and the tied mode select.
proc is_control {name} {
  foreach pattern {clk rst_n ring_rst_n scan_en test_mode mode_select*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The registers at the far ends of the timed paths that start or end at PIN, a port or a lane's pin.
# Asynchronous resets are left out, and so are paths without a clock at the register.
proc port_registers {pin} {
  set registers {}
  if {[get_property $pin direction] eq "input"} {
    set ends [sta::find_timing_paths -from $pin -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
      if {![is_setup $end]} {
        continue
      }
      set register_pin [get_property $end endpoint]
      if {![has_clock [get_property $end startpoint_clock]] || ![has_clock [get_property $end endpoint_clock]]} {
        continue
      }
      dict set registers [get_full_name [get_cells -of_objects $register_pin]] 1
    }
  } else {
    set ends [sta::find_timing_paths -to $pin -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 100000 -unique_paths_to_endpoint]
    foreach end $ends {
      if {![$end is_output_delay]} {
        continue
      }
      set register_pin [get_property $end startpoint]
      if {![has_clock [get_property $end startpoint_clock]] || [get_property $register_pin is_port]} {
        continue
      }
      dict set registers [get_full_name [get_cells -of_objects $register_pin]] 1
    }
  }
  return [lmap name [dict keys $registers] {get_cells $name}]
}

if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  read_db $database
  if {$spef ne ""} {
    read_spef $spef
  } else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
  }

  # The tree is built, so the SDC's port budgets take the clocks' mean arrival if it asks for them.
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # An arrival asked for before the timer has run crashes this OpenROAD, so the timing is found first.
  sta::find_timing 1
} message]} {
  finish $message
}

# LANE
# Each port register with its clock arrival from the lane's clk pin. The driving cell that the lane's
# SDC puts on clk is taken out by counting from the arrival at the loads of the clk port.
if {$level eq "lane"} {
  set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
  set clock_loads [get_pins -of_objects [get_nets [$clock_net getName]] -filter "direction == input"]
  if {$clock_loads eq ""} {
    finish "clk drives nothing"
  }
  set origin [lindex [lsort -real [lmap pin $clock_loads {arrival $pin}]] 0]

  set count 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[is_control $name]} {
      continue
    }
    foreach register [port_registers $port] {
      set latency [expr {[arrival [clock_pin $register]] - $origin}]
      puts [format "PORT_SKEW lane_register %s %s %.4f" $name [get_full_name $register] $latency]
      incr count
    }
  }
  if {$count == 0} {
    finish "no port register found"
  }
  puts "PORT_SKEW DONE"
  exit 0
}

# TOP
set lanes [get_cells * -filter "ref_name == twlane"]
if {[llength $lanes] != 6} {
  finish "[llength $lanes] twlane instances, 6 expected"
}
foreach lane $lanes {
  puts [format "PORT_SKEW lane_clock %s %s" [get_full_name $lane] [arrival [get_pins [get_full_name $lane]/clk]]]
}

# CHIP PORTS
# The register at the far end of each timed path from an input or to an output is listed with its
# clock, and a register inside a lane as the lane and its pin. Asking for an arrival runs the timer again
# and frees the path ends, so the names are all taken first.
set chip {}
set ends [sta::find_timing_paths -from [all_inputs] -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach end $ends {
  if {![is_setup $end] || ![has_clock [get_property $end startpoint_clock]]} {
    continue
  }
  set clock [get_property $end endpoint_clock]
  if {[has_clock $clock]} {
    dict set chip [get_full_name [get_property $end endpoint]] [get_name $clock]
  }
}

set ends [sta::find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 100000 -unique_paths_to_endpoint]
foreach end $ends {
  if {![$end is_output_delay]} {
    continue
  }
  set pin [get_property $end startpoint]
  set clock [get_property $end startpoint_clock]
  if {[has_clock $clock] && ![get_property $pin is_port] && ![is_lane [get_cells -of_objects $pin]]} {
    dict set chip [get_full_name $pin] [get_name $clock]
  }
}

# A path out of a lane starts at the lane's clk pin, so each output pin of a lane is tried in turn.
foreach lane $lanes {
  foreach pin [get_pins -of_objects $lane -filter "direction == output"] {
    set ends [sta::find_timing_paths -through $pin -to [all_outputs] -path_delay max -group_path_count 1 \
      -endpoint_path_count 1]
    foreach end $ends {
      if {[$end is_output_delay] && [has_clock [get_property $end startpoint_clock]]} {
        dict set chip [get_full_name $pin] [get_name [get_property $end startpoint_clock]]
      }
    }
  }
}

dict for {name clock} $chip {
  set pin [get_pins $name]
  set instance [get_cells -of_objects $pin]
  if {[is_lane $instance]} {
    puts "PORT_SKEW chip_lane $clock [get_full_name $instance] [lane_pin_name $pin]"
  } else {
    puts "PORT_SKEW chip $clock [get_full_name $instance] [arrival [clock_pin $instance]]"
  }
}

# LANE BOUNDARY
# Top registers that drive the lanes' data inputs or take their data outputs
set boundary {}
foreach lane $lanes {
  foreach pin [get_pins -of_objects $lane] {
    set name [lane_pin_name $pin]
    if {[is_control $name] || [string match scan_* $name]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set ends [sta::find_timing_paths -to $pin -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 100000 -unique_paths_to_endpoint]
      set side startpoint
    } else {
      set ends [sta::find_timing_paths -through $pin -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
      set side endpoint
    }
    foreach end $ends {
      if {![is_setup $end] || ![has_clock [get_property $end startpoint_clock]]} {
        continue
      }
      set register_pin [get_property $end $side]
      if {![get_property $register_pin is_port] && ![is_lane [get_cells -of_objects $register_pin]]} {
        dict set boundary [get_full_name [get_cells -of_objects $register_pin]] 1
      }
    }
  }
}
if {[dict size $boundary] == 0} {
  finish "no register of the top drives or takes a lane's data"
}
foreach name [dict keys $boundary] {
  puts "PORT_SKEW boundary $name [arrival [clock_pin [get_cells $name]]]"
}

# Generated clocks have their period once the timer has run.
foreach clock [all_clocks] {
  puts [format "PORT_SKEW clock %s %.4f" [get_name $clock] [get_property $clock period]]
}
puts "PORT_SKEW DONE"
exit 0
