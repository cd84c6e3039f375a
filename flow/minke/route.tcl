# ROUTING LAYERS
# Metal2 and Metal3 carry the cells' pins and most short wires. Keeping more of their tracks free for the
# detailed router halves its time; Metal4 and Metal5 stay nearly whole for the long wires.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# BUS LAYERS
# With BUS_LAYERS=1 in the environment, the stage keeps the long nets typed from its first global route to
# the end of its antenna repair, takes Metal2 out of the lane array, the records row and their channels,
# gives Metal4 all of its tracks and buffers every signal pad on the core side. Without it the stage
# routes as the release build did.
set ::long_nets_held [expr {[info exists ::env(BUS_LAYERS)] && $::env(BUS_LAYERS)}]
source $::env(BLOCK_HOME)/long_nets.tcl
source $::env(BLOCK_HOME)/region_groups.tcl
set block [ord::get_db_block]

# The typed nets run upright on Metal4 alone, and the columns at the lanes' pin edges and east of the
# array overflow on it. The router's overflow repair then moves such runs onto Metal2 just outside the
# lane array's Metal2 keep-out, whatever the net's range (run 020: Metal2 guides of 274 um on net13860
# and 360 um on net13178), so Metal4 keeps all of its tracks.
if {$::long_nets_held} {
  keep_metal2_out_of_channels
  set_global_routing_layer_adjustment Metal4 0.0
}

# PAD BUFFERS
# The global router gives no net that touches a pad cell the clock layer range, so each signal pad gets a
# buffer beside its core pin and the long net starts or ends at that buffer. The clock pads keep their
# trees.
if {$::long_nets_held} {
  set pad_buffers 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]] ||
        [regexp {^u_pad_(clk|smp_clk|ring_clk|rd_clk)$} [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || $pin ni {p2c c2p}} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set place [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      if {$pin eq "p2c"} {
        set loads [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"]
      } else {
        set loads [get_pins [$inst getName]/c2p]
      }
      if {[llength $loads] == 0} {
        continue
      }
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location $place \
        -buffer_name pad_buffer_$pad_buffers -net_name pad_buffer_net_$pad_buffers
      incr pad_buffers
    }
  }
  utl::info FLW 948 "Buffered $pad_buffers signal pads on the core side."
}

# LANE TO LANE NETS
# A lane output that reaches other lanes runs across the array from the lane's own output cell, and with
# a diode beside each lane pin that it reached, some of them had a slew of 3.0 ns at the slow corner
# against 2.5 (run 008). Each such net gets a buffer beside the driving pin.
set block [ord::get_db_block]
set lane_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "twlane"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set other_lanes 0
    foreach sink [$net getITerms] {
      if {[$sink getInst] ne $inst && [[[$sink getInst] getMaster] getName] eq "twlane"} {
        incr other_lanes
      }
    }
    if {$other_lanes} {
      lassign [$iterm getAvgXY] found x y
      insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_8 \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name lane_out_buffer_$lane_buffers -net_name lane_out_net_$lane_buffers
      incr lane_buffers
    }
  }
}
utl::info FLW 945 "Buffered $lane_buffers lane outputs that reach other lanes."

# LEGALIZATION
# No diode is placed beside the lanes. Their abstract carries each pin's gate and diffusion areas, and
# every lane input has its own diode inside the lane, so the antenna repair judges these nets like any other.
global_connect
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
