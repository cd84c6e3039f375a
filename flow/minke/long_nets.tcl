# LONG NETS ON METAL3 TO METAL5
# The bus plan keeps long runs on Metal3 to Metal5 and leaves Metal2 to the rows. The global router has a
# layer range for signals and one for clock nets, and none for a single net, so every global route types
# each signal net whose pins lie more than 150 um apart as a clock net for the call, and back as a signal
# after it. The clock tree's own nets take the same range. At 50 um, global routing overflowed (run 013).
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5

proc long_signal_nets {} {
  set reach [ord::microns_to_dbu 150]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] placed x y
      if {$placed} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set pin [$bterm getBBox]
      lappend xs [$pin xMin]
      lappend ys [$pin yMin]
    }
    if {[llength $xs] > 1 && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $reach} {
      lappend found $net
    }
  }
  return $found
}

if {[info commands flow_global_route] eq ""} {
  rename global_route flow_global_route
}
proc global_route {args} {
  set nets [long_signal_nets]
  foreach net $nets {
    $net setSigType CLOCK
  }
  set failed [catch {flow_global_route {*}$args} message]
  foreach net $nets {
    $net setSigType SIGNAL
  }
  if {$failed} {
    error $message
  }
  utl::info FLW 954 "Global route: [llength $nets] long signal nets on Metal3 to Metal5."
}
