# TopMetal2 spacing beside wide lines, the kit's recommended rule TM2.bR (SG13G2 Layout Rules, TopMetal2):
# where at least one of two TopMetal2 lines is over 5.0 um wide and they run side by side for over
# 50.0 um, they stand at least 5.0 um apart. Sign-off runs the kit's deck with its recommended rules,
# but the kit's TM2.bR does not mark two wide lines side by side under KLayout's default shielding, so
# sign-off also reads the rule here, in transparent mode, as an own deck (items own/tm2_wide_space/TM2.bR).
# It reads drawn TopMetal2 outside inductors, as the kit's deck does.
source($input, $top_cell)
report("TopMetal2 spacing beside wide lines (TM2.bR)", $report)

MIN_SPACE = 5.0
WIDE = 5.0
RUN = 50.0

topmetal2 = polygons(134, 0)
inductor = polygons(27, 0)
lines = topmetal2 - inductor
# What survives shrinking by half the width and growing back is the part of a line over 5.0 um wide.
wide = lines.sized(-WIDE / 2).sized(WIDE / 2)
# Transparent: the wide part of a line lies on the line itself, and KLayout's default shielding would take
# that copy's edge as a screen between the line and its neighbour and report nothing.
topmetal2.separation(wide, MIN_SPACE.um, transparent, projection_limits((RUN + 0.001).um, nil)).output("TM2.bR",
  "TopMetal2 space beside a line over #{WIDE} um wide, over a parallel run of over #{RUN} um, is at least #{MIN_SPACE} um")
