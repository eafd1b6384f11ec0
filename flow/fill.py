import klayout.db as db

# INPUT
layout = db.Layout()
layout.read(input)
top = layout.top_cell()
um = round(1 / layout.dbu)

activ_fill_layer = layout.layer(1, 22)
poly_fill_layer = layout.layer(5, 22)
edge_seal_layer = layout.layer(39, 0)
seal_boundary_layer = layout.layer(39, 4)
device_layers = [layout.layer(number, 0) for number in (1, 5, 6, 7, 14, 26, 31, 46)]

# KEEP-OUT
# Instances with devices are kept clear as a whole, so that no cell is flattened.
with_devices = {}


def holds_devices(cell):
    index = cell.cell_index()
    if index not in with_devices:
        with_devices[index] = any(not cell.begin_shapes_rec(layer).at_end() for layer in device_layers)
    return with_devices[index]


seal = db.Region()
seal_boundary = db.Region()
blocked = db.Region()
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("sealring"):
        seal.insert(db.Region(cell.begin_shapes_rec(edge_seal_layer)).transformed(instance.cplx_trans))
        seal_boundary.insert(db.Region(cell.begin_shapes_rec(seal_boundary_layer)).transformed(instance.cplx_trans))
    elif holds_devices(cell):
        blocked.insert(instance.bbox())
for layer in device_layers:
    blocked.insert(top.shapes(layer))
die = db.Box(0, 0, round(float(width) * um), round(float(height) * um))
if seal_boundary.bbox() != die:
    raise RuntimeError(f"the seal ring spans {seal_boundary.bbox()}, not the die {die}")

inside = seal.merged().holes().sized(-6 * um)
free = inside - blocked.merged().sized(1 * um)

# ACTIV AND GATPOLY
# Fillers stand 1.1 um apart within and between tiles to keep GFil.d and AFil.c. GatPoly takes
# the larger share because the cells bring far less poly than Activ.
tile = layout.create_cell("FEOL_FILL")
tile_box = db.Box(0, 0, round(9.7 * um), round(6.0 * um))
tile.shapes(activ_fill_layer).insert(db.DBox(0.55, 0.55, 3.15, 5.45).to_itype(layout.dbu))
tile.shapes(poly_fill_layer).insert(db.DBox(4.25, 0.55, 9.15, 5.45).to_itype(layout.dbu))
top.fill_region(free, tile.cell_index(), tile_box, db.Point(0, 0))
count = sum(instance.size() for instance in top.each_inst() if instance.cell_index == tile.cell_index())
print(f"FEOL: {count} tiles in {free.area() / um / um * 1e-6:.3f} mm2")

# METAL1 TO METAL5
# Squares stand closer than in the kit's script, whose spacing leaves the routed core below the 25%
# that MFil.h asks of every window. Metal4 and Metal5 get smaller squares because their straps
# bring them near the global limit of 60%. Metal2 carries most of the core's short wires, whose
# gaps a fixed grid of squares uses poorly, so each of its open areas places its own grid, its
# small squares stand at the least filler space (0.42 um), and bars of 1 x 4 um fill the narrow
# gaps along its vertical wires before them. No filler is wider than 5 um (MFil.a2), and every
# filler keeps its clearance, at least the 0.42 um of MFil.c, from the wires.
# layer: clearance, fillers from the largest (width, height, pitch x, pitch y in um), grid per open area
metal_fill = {
    8: (0.6, [(2.5, 2.5, 3.2, 3.2), (1.0, 1.0, 1.6, 1.6)], False),
    10: (0.45, [(2.5, 2.5, 3.2, 3.2), (1.0, 4.0, 1.42, 4.42), (1.0, 1.0, 1.42, 1.42)], True),
    30: (0.6, [(2.5, 2.5, 3.2, 3.2), (1.0, 1.0, 1.6, 1.6)], False),
    50: (0.6, [(2.0, 2.0, 3.2, 3.2), (1.0, 1.0, 1.6, 1.6)], False),
    67: (0.6, [(2.0, 2.0, 3.2, 3.2), (1.0, 1.0, 1.6, 1.6)], False),
}
transistors = db.Region(top.begin_shapes_rec(layout.layer(26, 0))).sized(round(1.1 * um))
blocked_everywhere = transistors + db.Region(top.begin_shapes_rec(layout.layer(160, 0)))
for number, (clearance, fillers, own_grid) in metal_fill.items():
    metal = db.Region()
    for datatype in (0, 2, 23, 24):
        metal.insert(db.Region(top.begin_shapes_rec(layout.layer(number, datatype))))
    # the open area leaves room for the margin of the smallest filler in its pitch
    small_margin = (fillers[-1][2] - fillers[-1][0]) / 2
    open_area = inside - metal.merged().sized(round((clearance - small_margin) * um)) - blocked_everywhere
    total = 0
    for filler_width, filler_height, pitch_x, pitch_y in fillers:
        if filler_width == filler_height:
            name = f"METAL{number}_FILL_{round(filler_width * 1000)}"
        else:
            name = f"METAL{number}_FILL_{round(filler_width * 1000)}X{round(filler_height * 1000)}"
        filler = layout.create_cell(name)
        margin_x = (pitch_x - filler_width) / 2
        margin_y = (pitch_y - filler_height) / 2
        filler.shapes(layout.layer(number, 22)).insert(
            db.DBox(margin_x, margin_y, margin_x + filler_width, margin_y + filler_height).to_itype(layout.dbu))
        left = db.Region()
        filler_box = db.Box(0, 0, round(pitch_x * um), round(pitch_y * um))
        if own_grid:
            top.fill_region(open_area, filler.cell_index(), filler_box, None, left, db.Vector(), None)
        else:
            top.fill_region(open_area, filler.cell_index(), filler_box, db.Point(0, 0), left)
        count = sum(instance.size() for instance in top.each_inst() if instance.cell_index == filler.cell_index())
        total += count * filler_width * filler_height
        open_area = left
    print(f"layer {number}: {total * 1e-6:.3f} mm2 of fill")

# OUTPUT
options = db.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False  # one layout, one file: no write time
layout.write(output, options)
