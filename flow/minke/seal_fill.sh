#!/bin/bash
# SEAL RING AND FILL
# Usage: seal_fill.sh FLOW_GDS OUTPUT_GDS
# The flow's GDS gets the kit's seal ring at the die's edge, then the kit's top metal fill, which
# fills only inside the seal ring. The kit's metal and Activ fill do not finish in useful time on a
# die of this size, and its metal fill leaves the logic below the window density, so fill_metal.py
# places the Metal1 to Metal5 fill and fill_feol.py the Activ and GatPoly fill, both in tiles.
set -euo pipefail

flow_gds=$1
output_gds=$2

# DIE
# The seal ring cell takes the die's height as its width.
die_width=4340
die_height=2772

export PDK=ihp-sg13g2
export KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
scripts=$KLAYOUT_PATH/tech/scripts
sealed_gds=${output_gds%.gds}_sealed.gds

# SEAL RING
klayout -n sg13g2 -zz -r $scripts/sealring.py \
  -rd width=$die_height -rd height=$die_width -rd input=$flow_gds -rd output=$sealed_gds

# TOP METAL FILL
top_metal_gds=${output_gds%.gds}_top_metal.gds
klayout -n sg13g2 -zz -r $scripts/filler.py -rd output_file=$top_metal_gds -rd no_activ -rd no_metal $sealed_gds
rm -f $sealed_gds

# METAL FILL
metal_gds=${output_gds%.gds}_metal.gds
klayout -b -r $(dirname $0)/fill_metal.py -rd input_gds=$top_metal_gds -rd output_gds=$metal_gds
rm -f $top_metal_gds

# ACTIV AND GATPOLY FILL
klayout -b -r $(dirname $0)/fill_feol.py -rd input_gds=$metal_gds -rd output_gds=$output_gds
rm -f $metal_gds
