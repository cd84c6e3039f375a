# ANTENNA REPAIR AFTER DETAILED ROUTING
# The flow repairs the antennas that detailed routing leaves and routes each net that gets a diode again in
# the global router, with Metal2 to Metal5 and all of Metal2's capacity unless told otherwise. In run 017
# that gave 20 of the 38 long nets with over 50 um of Metal2 their runs, up to 906 um on set_data[61]
# in the record channel. With BUS_LAYERS=1 those nets are typed and Metal2 is taken out as in the route
# stage. The nets go back to signals before detailed routing starts again.
if {[info exists ::env(BUS_LAYERS)] && $::env(BUS_LAYERS)} {
  source $::env(BLOCK_HOME)/long_nets.tcl
  keep_metal2_out_of_channels
  type_antenna_repair
}

# DIODES AT FENCED GATES
# The flow's repair after detailed routing legalizes its diodes by itself too.
source $::env(BLOCK_HOME)/diode_groups.tcl
