include = "signoff/twlane.limits.toml"
design = "designs/twlane.json"

[files]
synth = "build/twlane/results/ihp-sg13g2/twlane/base/1_2_yosys.v"
odb = "build/twlane/results/ihp-sg13g2/twlane/base/6_final.odb"
gds = "build/twlane/results/ihp-sg13g2/twlane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/twlane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/twlane/shift.sdc"]

# PORT BUDGETS
# The lane's share of each path that crosses its edge. The top keeps the rest of the period for the
# wires and stations between lanes, and its own constraints must leave the lane at least this much.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["set_valid", "smp_data*", "time_ns*", "ds_a*", "ds_b*", "ds_c*", "pol_partner_*", "reg_valid", "reg_write", "reg_select", "reg_address*", "reg_write_data*", "scan_in", "scan_en"]
modes = ["func"]
input_ns = [0.0, 7.0]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["ds_out*", "pol_pickup", "pol_sign", "arr_*", "reg_ack", "reg_read_data*"]
modes = ["func"]
output_ns = [0.0, 7.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# The top's bench exercises the lane where it stands, so its pads and memories need their views here.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop before the power grid and stitches the lane's segment from scan_in to the test_mode gate in front of scan_out after global placement"

# OWN DECKS
# The kit's recommended rule TM2.bR again, in transparent mode: the kit's form of it does not mark two
# wide lines side by side under KLayout's default shielding. The lane draws nothing on TopMetal2, so it
# holds the lane to the rule that the top's straps must meet.
[decks]
own = ["flow/drc/tm2_wide_space.drc"]
