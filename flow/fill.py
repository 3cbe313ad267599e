import argparse
import multiprocessing
import os
import time
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

started = time.time()
layout = db.Layout()
layout.read(args.input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def report(step):
    print(f"fill: {step} ({time.time() - started:.0f} s)", flush=True)


def shapes(number, datatype, cell=top):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


# SEAL RING
seal_cell = next(layout.cell(index) for index in top.each_child_cell()
                 if not shapes(39, 0, layout.cell(index)).is_empty())
inside = shapes(39, 0, seal_cell).merged().holes().merged()
die = top.bbox()
report(f"inside the seal ring {inside.area() * dbu * dbu / 1e6:.3f} mm2")

# CELL OUTLINES
# Fill on the device layers must not lie over a placed cell, so each cell's
# bounding box is the keep-out there, not its shapes. Via cells of the
# routing carry no device layer and are skipped.
cells = db.Region()
macros = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if instance.cell_index == seal_cell.cell_index() or name.startswith("VIA_"):
        continue
    cells.insert(instance.bbox())
    if name.startswith("RM_IHPSG13_"):
        macros.insert(instance.bbox())
cells.merge()
macros.merge()
report(f"{macros.count()} SRAM outlines")


# FILL PATTERNS
# Every fill shape sits inside its fill box with a margin of half the fill's
# own spacing rule, so boxes may abut and the free area only needs the rest of
# the spacing to drawn shapes. Boxes never overlap, so the fill is legal
# whatever origin the fill chooses for each polygon. Those origins fall on the
# 1 nm database grid, and the fill is then moved to the 5 nm manufacturing
# grid; the margins and spacings carry 5 nm for that move.
GRID = 0.005
def pattern(target, name, number, width, height, margin):
    cell = target.create_cell(name)
    cell.shapes(target.layer(number, 22)).insert(
        db.Box(um(margin), um(margin), um(margin + width), um(margin + height)))
    return cell.cell_index(), db.Box(0, 0, um(width + 2 * margin), um(height + 2 * margin))


def fill_passes(cell, region, patterns):
    remaining = region
    for cell_index, fill_box in patterns:
        left = db.Region()
        hopeless = db.Region()
        cell.fill_region(remaining, cell_index, fill_box, None, left, db.Vector(), hopeless)
        remaining = left + hopeless


class TileFill(db.TileOutputReceiver):
    def __init__(self, cell, patterns):
        self.cell = cell
        self.patterns = patterns

    def put(self, ix, iy, tile, region, dbu, clip):
        fill_passes(self.cell, region, self.patterns)


# METAL FILL
# Layer, keep-out of the SRAM outlines, spacing to drawn metal and to TRANS,
# and the fill patterns as (width, height, margin). The SRAMs' own Metal1 to
# Metal4 stay unfilled; Metal5 and the top metals are filled over them, as
# the kit's filler does. The large squares of Metal1 to Metal5 keep 1.4 um
# apart, so open areas stay near 46% and the global density below 60%. The
# narrow strips and squares at the minimum spacing then fill the routing
# channels, which the kit's fixed grid mostly misses.
MEDIUM = [(3.0, 3.0, 0.7), (1.0, 3.0, 0.215), (3.0, 1.0, 0.215), (1.0, 1.0, 0.215)]
TOP = [(5.0, 10.0, 1.53), (10.0, 5.0, 1.53), (5.0, 5.0, 1.53)]
METALS = {
    "Metal1": (8, True, 0.42, 1.0, MEDIUM),
    "Metal2": (10, True, 0.42, 1.0, MEDIUM),
    "Metal3": (30, True, 0.42, 1.0, MEDIUM),
    "Metal4": (50, True, 0.42, 1.0, MEDIUM),
    "Metal5": (67, False, 0.42, 1.0, MEDIUM),
    # The kit's own filler keeps 3.06 um rather than 3.0 from TopMetal, since
    # the exact value gives DRC markers after rounding.
    "TopMetal1": (126, False, 3.06, 4.9, TOP),
    "TopMetal2": (134, False, 3.06, 4.9, TOP),
}


def metal_fill(name, band, target, target_top):
    number, skip_macros, spacing, trans_spacing, sizes = METALS[name]
    patterns = [pattern(target, f"{name}_FILL_{index}", number, *size)
                for index, size in enumerate(sizes)]
    margin = sizes[-1][2]
    # The processor keeps a reference to its input regions, not a copy.
    allowed = (inside - macros if skip_macros else inside) & band

    processor = db.TilingProcessor()
    processor.threads = 1
    frame = band.bbox().to_dtype(dbu)
    processor.frame = frame
    processor.tile_origin(frame.left, frame.bottom)
    processor.tile_size(200, 200)
    processor.tile_border(5, 5)
    processor.input("allowed", allowed)
    blocks = []
    for key, (datatype_layer, distance) in {
            "metal": ((number, 0), spacing), "nofill": ((number, 23), 0.0),
            "slit": ((number, 24), 0.0), "trans": ((26, 0), trans_spacing),
            "nometal": ((160, 0), 0.0)}.items():
        index = layout.find_layer(*datatype_layer)
        if index is None:
            continue
        processor.input(key, layout, top.cell_index(), index)
        processor.var(f"{key}_size", um(max(distance - margin + GRID, 0.0)))
        blocks.append(f"{key}.sized({key}_size)")
    processor.output("fill", TileFill(target_top, patterns))
    processor.queue("_output(fill, (_tile & allowed) - (" + " + ".join(blocks) + "))")
    processor.execute(f"{name} fill")


# ACTIV AND GATPOLY FILL
# One pattern holds both layers as a checkerboard of 3.7 um Activ squares and
# 3.2 um GatPoly squares, so GatPoly fill never crosses Activ fill. The margin
# of 1.5 um around cells covers the largest spacing of this fill to wells and
# implants (AFil.i); 5 um from the seal ring follows Seal.b.
def front_fill(target, target_top):
    area = (inside.sized(-um(5.0))
            - cells.sized(um(1.5))
            - shapes(1, 23).sized(um(1.5))
            - shapes(5, 23).sized(um(1.5)))
    slot = 4.2
    cell = target.create_cell("ActGatP_FILL")
    activ = target.layer(1, 22)
    gatpoly = target.layer(5, 22)
    cell.shapes(activ).insert(db.Box(um(0.25), um(0.25), um(3.95), um(3.95)))
    cell.shapes(activ).insert(db.Box(um(slot + 0.25), um(slot + 0.25), um(slot + 3.95), um(slot + 3.95)))
    cell.shapes(gatpoly).insert(db.Box(um(slot + 0.5), um(0.5), um(slot + 3.7), um(3.7)))
    cell.shapes(gatpoly).insert(db.Box(um(0.5), um(slot + 0.5), um(3.7), um(slot + 3.7)))
    pitch = um(2 * slot)
    target_top.fill_region(area, cell.cell_index(), db.Box(0, 0, pitch, pitch),
                           db.Point(0, 0), None, db.Vector(), None)


# FILL JOBS
# Each layer, or a band of it for the dense lower metals, is filled in its own
# process on the layout read above and written to its own file, which is
# merged back at the end. Band edges lie on the 200 um tile grid.
def run_job(job):
    name, part, parts = job
    target = db.Layout()
    target.dbu = dbu
    target_top = target.create_cell(top.name)
    if name == "front":
        front_fill(target, target_top)
    else:
        edges = [die.bottom] + [um(200) * round(die.height() * step / parts / um(200))
                                for step in range(1, parts)] + [die.top]
        band = db.Region(db.Box(die.left, edges[part], die.right, edges[part + 1]))
        metal_fill(name, band, target, target_top)

    grid = um(GRID)
    for instance in list(target_top.each_inst()):
        shift = instance.trans.disp
        snapped = db.Vector(grid * round(shift.x / grid), grid * round(shift.y / grid))
        if snapped != shift:
            instance.trans = db.Trans(snapped)
    path = f"{args.output}.{name}.{part}.gds"
    target.write(path)
    areas = []
    for index in target.layer_indexes():
        info = target.get_info(index)
        area = db.Region(target_top.begin_shapes_rec(index)).area() * dbu * dbu
        areas.append(f"{info.layer}/{info.datatype} {100 * area / (die.area() * dbu * dbu):.2f}%")
    return path, f"{name} {part + 1}/{parts}", time.time() - started, ", ".join(areas)


jobs = ([("Metal1", part, 4) for part in range(4)] + [("Metal2", part, 3) for part in range(3)]
        + [("Metal3", part, 2) for part in range(2)]
        + [(name, 0, 1) for name in ("TopMetal2", "TopMetal1", "Metal5", "Metal4", "front")])
# A process pool from concurrent.futures fails when a worker dies, where
# multiprocessing.Pool would wait for ever.
if args.threads > 1:
    with ProcessPoolExecutor(args.threads, mp_context=multiprocessing.get_context("fork")) as pool:
        results = list(pool.map(run_job, jobs))
else:
    results = [run_job(job) for job in jobs]

for path, name, finished, areas in results:
    report(f"{name} done at {finished:.0f} s, fill {areas} of the die")
    layout.read(path)
    os.remove(path)

layout.write(args.output)
report(f"written {args.output}")
