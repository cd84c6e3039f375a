# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# LANE GRID
# Rails on Metal1 and straps on TopMetal1. The straps are the lane's supply pins, and the top joins them
# from its TopMetal2 straps, which cross every one of them. Metal2 to Metal5 carry only the via stacks.
define_pdn_grid -name lane -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid lane -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid lane -layer TopMetal1 -width 2.2 -pitch 37.8 -spacing 16.7 -offset 8.0
add_pdn_connect -grid lane -layers {Metal1 TopMetal1}
