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
# Everything inside the seal ring. The seal ring's own metal keeps the fill away from it.
edge_seal = layer(39, 0)
if edge_seal < 0:
    raise RuntimeError("fill_metal: no seal ring (EdgeSeal 39/0) in " + input_gds)
seal_ring = db.Region(top.begin_shapes_rec(edge_seal))
seal_ring.merge()
fill_area = seal_ring.holes()
die = seal_ring.bbox()

# METAL LAYERS
# Metal1 to Metal5, each with its filler datatype 22. TopMetal1 and TopMetal2 are left to the
# kit's TopMetal fill.
metals = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]

# KEEP-OUT
# Every datatype of a metal layer keeps the fill 0.42 um away (MnFil.c): drawn metal, pins,
# existing filler, Metal n:nofill and Metal n:slit. TRANS keeps it 1 um away (MnFil.d) and
# NoMetFiller keeps it out. An SRAM macro (a cell with the SRAM layer 25/0) keeps the fill out of
# its outline on every metal layer that the macro draws; the fill goes around it, and over it on
# the layers that it leaves free.
trans = db.Region(top.begin_shapes_rec(layer(26, 0))) if layer(26, 0) >= 0 else db.Region()
no_metal_fill = db.Region(top.begin_shapes_rec(layer(160, 0))) if layer(160, 0) >= 0 else db.Region()
blocked = trans.sized(um(1.0)) + no_metal_fill

sram_marker = layer(25, 0)
macro_block = {number: db.Region() for name, number in metals}
for instance in top.each_inst():
    cell = instance.cell
    if sram_marker < 0 or cell.bbox(sram_marker).empty():
        continue
    for name, number in metals:
        drawn = layer(number, 0)
        if drawn >= 0 and not cell.bbox(drawn).empty():
            for transformation in instance.cell_inst.each_cplx_trans():
                macro_block[number].insert(cell.bbox().transformed(transformation))

# PATTERN
# A grid of 3.5 um squares at a 5 um pitch, 1.5 um apart (MnFil.b asks 0.42 um). Each square is
# cut by the free area of its layer, and what is left at least 1 um wide (MnFil.a1) becomes a
# filler shape, never wider than the square (MnFil.a2 asks at most 5 um). In open areas this
# gives 49 % coverage; between rails and wires it keeps the pieces that fit.
pitch = um(5.0)
square = um(3.5)
offset = (pitch - square) // 2
pattern_layout = db.Layout()
pattern_layout.dbu = layout.dbu
pattern_top = pattern_layout.create_cell("pattern")
pattern_cell = pattern_layout.create_cell("square")
pattern_layer = pattern_layout.layer(1, 0)
pattern_cell.shapes(pattern_layer).insert(db.Box(offset, offset, offset + square, offset + square))
columns = (die.right - die.left) // pitch + 1
rows = (die.top - die.bottom) // pitch + 1
origin = db.Vector(die.left - die.left % pitch, die.bottom - die.bottom % pitch)
pattern_top.insert(db.CellInstArray(pattern_cell.cell_index(), db.Trans(origin),
                                    db.Vector(pitch, 0), db.Vector(0, pitch), columns, rows))

# TILES
# Tiles of 40 x 40 squares start on the pattern grid, so every tile edge runs through the
# 1.5 um gap between squares and no filler shape is cut by a tile edge.
tile = 40 * pitch
processor = db.TilingProcessor()
processor.dbu = layout.dbu
processor.threads = 4
processor.tile_size(tile * layout.dbu, tile * layout.dbu)
processor.tile_origin(origin.x * layout.dbu, origin.y * layout.dbu)
processor.tile_border(2.0, 2.0)
processor.frame = die.to_dtype(layout.dbu)
processor.input("area", fill_area)
processor.input("blocked", blocked)
processor.input("pattern", db.RecursiveShapeIterator(pattern_layout, pattern_top, pattern_layer))

fill = {}
drawn_area = {}
script = []
for name, number in metals:
    datatypes = [index for index in layout.layer_indexes() if layout.get_info(index).layer == number]
    processor.input(name, db.RecursiveShapeIterator(layout, top, datatypes))
    processor.input(name + "_macro", macro_block[number])
    fill[number] = db.Region()
    processor.output(name + "_fill", fill[number])
    # Free area: inside the seal ring and this tile, 0.42 um from every shape of the layer.
    # Pieces: the free area cut by the squares and opened by 0.99 um, so that the width check below
    # keeps pieces of exactly 1 um, then cut by the free area again (opening a slanted edge, as at
    # the seal ring's corners, grows past it).
    # Checks: a piece with a slanted edge or a vertex off the 5 nm grid is dropped, and so is a
    # piece that fails the 1 um width or the 0.42 um space (opening can leave two pieces closer
    # than that where two keep-out corners almost meet).
    pieces = name + "_pieces"
    script.append(
        f"var {name}_free = (area & _tile) - {name}.sized({um(0.42)}) - blocked - {name}_macro;"
        f"var {pieces} = (({name}_free & pattern).sized({-um(0.495)}).sized({um(0.495)}) & {name}_free).rectilinear;"
        f"{pieces} = {pieces} - {pieces}.interacting({pieces}.grid_check({um(0.005)}, {um(0.005)}).polygons(1));"
        f"{pieces} = {pieces} - {pieces}.interacting({pieces}.width_check({um(1.0)}).polygons(1));"
        f"{pieces} = {pieces} - {pieces}.interacting({pieces}.space_check({um(0.42)}).polygons(1));"
        f"_output({name}_fill, {pieces})")
processor.queue(";".join(script))
processor.execute("fill_metal")
print(f"fill_metal: pieces found ({time.time() - start:.0f} s)")

# OUTPUT
# Filler shapes go into the top cell on datatype 22.
die_area = die.area() * layout.dbu ** 2
for name, number in metals:
    pieces = fill[number]
    pieces.merge()
    target = layout.layer(number, 22)
    top.shapes(target).insert(pieces)
    area = pieces.area() * layout.dbu ** 2
    print(f"fill_metal: {name}:filler {pieces.count()} shapes, {area / 1e6:.3f} mm2 ({100 * area / die_area:.2f} % of the die)")

layout.write(output_gds)
print(f"fill_metal: wrote {output_gds} ({time.time() - start:.0f} s)")
