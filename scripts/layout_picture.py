# Layout picture of a placed database

# Usage: openroad -python -exit scripts/layout_picture.py ODB PNG [UM_PER_PIXEL]
# Flops are coloured by the unit that their names give; other cells are grey,
# SRAMs dark, routed clock wires black, and the power straps and the other
# signal wires are not drawn. Functional clock gates are red squares on top,
# the domain gates larger than the register-file gates.
import struct
import sys
import zlib

import odb

odb_path, png_path = sys.argv[1], sys.argv[2]
um_per_pixel = float(sys.argv[3]) if len(sys.argv) > 3 else 2.5

units = [
    ("u_cap.", (60, 160, 60)),
    ("u_bus_pipe.", (200, 40, 40)),
    ("u_cmp.g_lane[0].", (40, 80, 200)),
    ("u_cmp.g_lane[1].", (60, 130, 230)),
    ("u_cmp.g_lane[2].", (100, 180, 250)),
    ("u_cmp.g_operand[0].", (40, 80, 200)),
    ("u_cmp.g_operand[1].", (60, 130, 230)),
    ("u_cmp.g_operand[2].", (100, 180, 250)),
    ("u_cmp.u_meas.", (150, 60, 180)),
    ("u_cmp.u_scalar.", (220, 120, 200)),
    ("u_cmp.u_sequencer.", (240, 150, 30)),
    ("u_cmp.u_window.", (20, 170, 170)),
    ("u_cmp.", (120, 150, 200)),
    ("u_ahb.", (230, 200, 40)),
    ("u_reg_bridge.", (230, 200, 40)),
    ("u_cfg_bridge.", (230, 200, 40)),
]

# read the database
database = odb.dbDatabase.create()
odb.read_db(database, odb_path)
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / scale / um_per_pixel) + 1
height = int(die.dy() / scale / um_per_pixel) + 1
print(f"layout_picture: {odb_path}, {width} x {height} pixels", flush=True)

pixels = [[(255, 255, 255)] * width for _ in range(height)]

# paint a box in die coordinates
def paint(box, colour):
    x0 = int((box.xMin() - die.xMin()) / scale / um_per_pixel)
    x1 = int((box.xMax() - die.xMin()) / scale / um_per_pixel)
    y0 = int((box.yMin() - die.yMin()) / scale / um_per_pixel)
    y1 = int((box.yMax() - die.yMin()) / scale / um_per_pixel)
    for y in range(max(0, y0), min(height, y1 + 1)):
        row = pixels[height - 1 - y]
        for x in range(max(0, x0), min(width, x1 + 1)):
            row[x] = colour

# paint the core, the cells, then the flops by unit and the macros on top
paint(block.getCoreArea(), (245, 245, 245))
flops = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if master.isFiller():
        continue
    if master.isSequential():
        flops.append(inst)
        continue
    paint(inst.getBBox(), (185, 185, 185))
for inst in flops:
    name = inst.getName().replace("\\", "")
    colour = next((rgb for prefix, rgb in units if name.startswith(prefix)), (110, 110, 110))
    paint(inst.getBBox(), colour)
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        paint(inst.getBBox(), (70, 70, 70))

# draw the routed clock wires
for net in block.getNets():
    if net.getSigType() != "CLOCK" or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(segment):
            if not segment.shape.isVia():
                paint(segment.shape.getBox(), (0, 0, 0))

# mark the functional clock gates
def mark(inst, half_um, colour):
    x, y = inst.getLocation()
    half = int(half_um * scale)
    paint(odb.Rect(x - half, y - half, x + half, y + half), colour)

for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("sg13g2_slgcp") or inst.getName().startswith("u_occ_"):
        continue
    output = inst.findITerm("GCLK").getNet()
    loads = [term.getInst().getName() for term in output.getITerms()] if output else []
    if any("domainbuf" in name for name in loads):
        mark(inst, 12, (0, 0, 0))
        mark(inst, 9, (230, 0, 0))
    else:
        mark(inst, 5, (230, 0, 0))

# write the PNG
raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
          (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
with open(png_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in chunks:
        out.write(struct.pack(">I", len(data)) + kind + data)
        out.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
print(f"layout_picture: wrote {png_path}", flush=True)
