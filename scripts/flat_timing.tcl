proc finish {status message} {
  puts "FLAT_TIMING $::mode $::corner $status $message"
  exit [expr {$status eq "ERROR"}]
}

# A driver that the parasitics miss counts only where its net has a load. The clock tree's dummy loads
# drive nothing. An input port's net that ends on pad cells alone has no wire, because each pad cell abuts
# its bond pad.
proc loaded {name} {
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    if {$net eq "" || $net eq "NULL"} {
      return 1
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {![string match sg13g2_IOPad* [get_property [get_cells -of_objects $load] ref_name]]} {
        return 1
      }
    }
    return 0
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0}]
}

proc read_parasitics {file args} {
  if {[catch {read_spef {*}$args $file} message]} {
    finish ERROR "read_spef $file: $message"
  }
}

if {[catch {

  # LIBRARIES AND NETLISTS
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $top_netlist
  read_verilog $lane_netlist
  link_design minke

  # PARASITICS
  set lanes [get_cells * -filter "ref_name == twlane"]
  if {[llength $lanes] != 6} {
    finish ERROR "[llength $lanes] twlane instances in the linked top, 6 expected"
  }
  foreach lane $lanes {
    if {![get_property $lane is_hierarchical]} {
      finish ERROR "[get_full_name $lane] is not linked to the lane's netlist"
    }
  }
  read_parasitics $top_spef
  # A lane's name, such as u_core/u_lane0, is one flat name of the top, so its divider is escaped.
  foreach lane $lanes {
    read_parasitics $lane_spef -path [string map {/ \\/} [get_full_name $lane]]
  }
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set missed 0
  set partial 0
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count kind]} {
      set section [expr {$kind eq "" ? "missed" : "partial"}]
      if {$section eq "partial"} {
        set partial $count
      }
    } elseif {$section eq "missed" && [regexp {^\s+(\S+)$} $line -> name] && [loaded $name]} {
      incr missed
    }
  }
  puts "FLAT_TIMING $mode $corner annotation: $missed loaded drivers without parasitics, $partial partially annotated"
  if {$missed > 0 || $partial > 0} {
    finish ERROR "$missed loaded drivers have no parasitics, $partial are partially annotated"
  }

  # CONSTRAINTS
  # The tree is built, so the SDC's port budgets take the clocks' mean arrival if it asks for them.
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

} message]} {
  finish ERROR $message
}

# SLACK
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report_prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $report_prefix.hold.rpt

foreach {check delay} {setup max hold min} {
  set ends [sta::find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    finish ERROR "no $check path was timed"
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  set slack [expr {[$worst slack] * 1e9}]
  set from [get_full_name [get_property $worst startpoint]]
  set to [get_full_name [get_property $worst endpoint]]
  puts [format "FLAT_TIMING %s %s %s %.3f ns from %s to %s" $mode $corner $check $slack $from $to]
}
exit 0
