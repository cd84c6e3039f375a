include = "signoff/minke.limits.toml"
design = "designs/minke.json"
# The decks read a 4.3 x 2.8 mm die with fill; every tool gets four times its usual time.
patience = 4

# The lane's views; CI, which takes the lane only through placement, points this at views of that database.
# The top's results may be a copy of a run's, kept apart while the next run builds.
[vars]
lane_views = "build/twlane/results/ihp-sg13g2/twlane/base"
results = "build/minke/results/ihp-sg13g2/minke/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
# The flow's GDS with the seal ring and fill (flow/minke/seal_fill.sh).
gds = "$results/6_final_sealed.gds"

[[mode]]
name = "func"
sdc = ["flow/minke/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/minke/shift.sdc"]

# CORNERS
# The pads' own views join each corner of the kit.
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

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "twlane"
lef = "$lane_views/twlane.lef"
gds = "build/twlane/results/ihp-sg13g2/twlane/base/6_final.gds"
lib = { slow = "$lane_views/twlane_slow.lib", typical = "$lane_views/twlane_typ.lib", fast = "$lane_views/twlane_fast.lib" }
report = "build/signoff/twlane/report.json"

# BOARD LOADS
# Each output pad drives the board's 10 pF, which the specification sets for every output, beyond the
# pads' own Liberty limits (2.1 to 6.5 pF and 1.2 ns); their tables reach 10 to 30 pF.
[[timing.macro_pin]]
name = ["u_pad_rd_data_*/pad", "u_pad_rd_valid/pad", "u_pad_rd_clk/pad", "u_pad_trip_*/pad", "u_pad_ring_out/pad", "u_pad_scan_out_*/pad"]
reason = "output pads drive the 10 pF board load of the specification, inside the range of their delay tables but over the pads' own capacitance and slew limits"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_smp_rx.set_toggle"]
reason = "the sample side flips its toggle once per assembled set, and the core takes it through a two-stage synchroniser before it loads the set"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_smp_rx.frame_toggle", "u_core.u_smp_rx.length_toggle"]
reason = "the sample side flips one toggle at each frame error and another at each dropped partial set, at most once per sample clock, and the core takes each through a two-stage synchroniser and counts every change"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_smp_rx.buffer_*"]
reason = "each set buffer is written before its toggle flips and is not written again until the next set has filled the other buffer, six sample words later at least, so the core reads it after the synchronised toggle while it is stable"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring_if.hub_request"]
reason = "the ring side raises its request of a four-phase handshake, which the register hub takes through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring_if.hub_write", "u_core.u_ring_if.hub_address", "u_core.u_ring_if.hub_write_data"]
reason = "write bit, address and write data are held while the request is high, and the hub reads them only after the synchronised request"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reg_hub.ring_acknowledge"]
reason = "the hub answers with the acknowledge of the four-phase handshake, which the ring side takes through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_hub.ring_found", "u_core.u_reg_hub.ring_read_data"]
reason = "status and read data are held while the acknowledge is high, and the ring side reads them only after the synchronised acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["rd_ready"]
reason = "outside pin that only asks the readout to pause, taken into rd_clk_div by a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["pps"]
reason = "outside pin, taken into the core clock by a two-stage synchroniser before its edge is detected"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted at once and released through a reset synchroniser in every domain that it clears, the other side of the ring handshake included"

[[crossing]]
scheme = "reset"
from = ["u_core.u_core_rst_sync.stage[1]", "u_core.u_ring_rst_sync.stage[1]"]
modes = ["func"]
reason = "each synchronised reset is copied into the other side of the ring handshake through a reset synchroniser of that side's clock, which clears that end of the pair"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flow swaps every flop of the top for a scan flop before the power grid and stitches four chains through the top's flops and the lanes' segments after global placement"

# OWN DECKS
# The kit's recommended rule TM2.bR again, in transparent mode: the kit's form of it does not mark two
# wide lines side by side under KLayout's default shielding. The top's TopMetal2 straps and ring are the
# only wide TopMetal2 lines with long runs (flow/minke/pdn.tcl).
[decks]
own = ["flow/drc/tm2_wide_space.drc"]
