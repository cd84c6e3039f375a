import time
import klayout.db as db

start = time.time()

# INPUT
layout = db.Layout()
layout.read(input_gds)
top = layout.top_cell()


def um(value):
    return int(round(value / layout.dbu))


def layer(number, datatype):
    index = layout.find_layer(number, datatype)
    return -1 if index is None else index


# FILL AREA
# Everything inside the seal ring, kept 5 um from it (Seal.b asks 4.9 um of drawn Activ).
edge_seal = layer(39, 0)
if edge_seal < 0:
    raise RuntimeError("fill_feol: no seal ring (EdgeSeal 39/0) in " + input_gds)
seal_ring = db.Region(top.begin_shapes_rec(edge_seal))
seal_ring.merge()
fill_area = seal_ring.holes().sized(-um(5.0))

# KEEP-OUT LAYERS
keep_out_layers = [
    (1, 0), (1, 20), (1, 22), (1, 23),    # Activ, mask, filler, nofill
    (5, 0), (5, 22), (5, 23),             # GatPoly, filler, nofill
    (6, 0),                               # Cont
    (7, 0), (7, 21),                      # nSD, nSD:block
    (14, 0),                              # pSD
    (26, 0),                              # TRANS
    (28, 0),                              # SalBlock
    (31, 0), (32, 0),                     # NWell, nBuLay
    (44, 0),                              # ThickGateOx
    (46, 21),                             # PWell:block
    (9, 0), (41, 0),                      # Passiv, dfpad
]
keep_out_layers = [layer(*pair) for pair in keep_out_layers]
keep_out_layers = [index for index in keep_out_layers if index >= 0]

# CELL OUTLINES
# Every instance is kept out by the box of its front-end and pad layers, grown by 1.5 um, the
# largest spacing that the AFil and GFil rules ask (AFil.i). Nothing inside a cell is read, so
# standard cells, macros, blocks, pad cells and bond pads cost one box each. Via cells have no
# such layers and drop out. The seal ring cell is left to the fill area above.
margin = um(1.5)
outline = {}
keep_out = db.Region()
for instance in top.each_inst():
    cell = instance.cell
    if cell.cell_index() not in outline:
        box = db.Box()
        if cell.bbox(edge_seal).empty():
            for index in keep_out_layers:
                box += cell.bbox(index)
        outline[cell.cell_index()] = box
    box = outline[cell.cell_index()]
    if box.empty():
        continue
    for transformation in instance.cell_inst.each_cplx_trans():
        keep_out.insert(box.transformed(transformation))

# Shapes drawn in the top cell
for index in keep_out_layers:
    keep_out.insert(top.shapes(index))

keep_out.merge()
fill_area -= keep_out.sized(margin)
print(f"fill_feol: {fill_area.area() * layout.dbu ** 2 / 1e6:.3f} mm2 to fill ({time.time() - start:.0f} s)")

# FILL CELL
# A tile holds an Activ:filler square and a GatPoly:filler bar beside it, each kept half its
# spacing from the tile edge, so abutting tiles stay legal:
#   Activ:filler 4.8 x 4.8 um, 1.2 um apart (AFil.a 5 max, AFil.a1 1 min, AFil.b 1 min)
#   GatPoly:filler 1.0 x 4.8 um, 1.2 um apart (GFil.a 5 max, GFil.b 0.7 min, GFil.c 0.8 min)
#   GatPoly:filler 1.1 um from Activ:filler, so no end cap rule applies (GFil.j)
# Shapes and pattern origin are on the 5 nm grid.
tile_width = um(8.0)
tile_height = um(6.0)
fill_cell = layout.create_cell("minke_feol_fill")
fill_cell.shapes(layout.layer(1, 22)).insert(db.Box(um(0.55), um(0.6), um(5.35), um(5.4)))
fill_cell.shapes(layout.layer(5, 22)).insert(db.Box(um(6.45), um(0.6), um(7.45), um(5.4)))

# FILL
top.fill_region(fill_area, fill_cell.cell_index(), db.Box(0, 0, tile_width, tile_height),
                db.Vector(tile_width, 0), db.Vector(0, tile_height), db.Point(0, 0))

tiles = sum(parent.child_inst().size() for parent in fill_cell.each_parent_inst())
if tiles == 0:
    raise RuntimeError("fill_feol: no room for a single tile")
activ_area = tiles * 4.8 * 4.8
gatpoly_area = tiles * 1.0 * 4.8
die_area = top.bbox().area() * layout.dbu ** 2
print(f"fill_feol: {tiles} tiles, Activ:filler {activ_area / 1e6:.3f} mm2 ({100 * activ_area / die_area:.2f} % of the die),"
      f" GatPoly:filler {gatpoly_area / 1e6:.3f} mm2 ({100 * gatpoly_area / die_area:.2f} %)")

# OUTPUT
layout.write(output_gds)
print(f"fill_feol: wrote {output_gds} ({time.time() - start:.0f} s)")
