# ============================================================================
# layout_picture.py : PNG of a placed database, cells coloured by unit
# ============================================================================
#
# Run as: openroad -python -no_splash scripts/layout_picture.py DATABASE PNG [WIDTH]

import struct
import sys
import zlib

import numpy
import odb

# Unit colours
UNIT_COLOURS = [
    ("lanes[0]",      (0x1f, 0x77, 0xb4)),
    ("lanes[1]",      (0x2c, 0xa0, 0x2c)),
    ("lanes[2]",      (0xd6, 0x27, 0x28)),
    ("lanes[3]",      (0x94, 0x67, 0xbd)),
    ("accum",         (0xff, 0x7f, 0x0e)),
    ("operands",      (0x8c, 0x56, 0x4b)),
    ("peak",          (0xe3, 0x77, 0xc2)),
    ("round",         (0x17, 0xbe, 0xcf)),
    ("u_host_if",     (0xbc, 0xbd, 0x22)),
    ("u_sequencer",   (0xd6, 0x27, 0x28)),
    ("u_load_unit",   (0x2c, 0xa0, 0x2c)),
    ("u_operand_net", (0x1f, 0x77, 0xb4)),
    ("u_launch",      (0x94, 0x67, 0xbd)),
    ("u_result_path", (0xff, 0x7f, 0x0e)),
    ("u_normalizer",  (0xe3, 0x77, 0xc2)),
    ("u_exponent",    (0x17, 0xbe, 0xcf)),
    ("u_group",       (0x8c, 0x56, 0x4b)),
]
OTHER_COLOUR = (0x7f, 0x7f, 0x7f)
MACRO_COLOUR = (0x40, 0x40, 0x40)
TAP_COLOUR   = (0xc8, 0xc8, 0xc8)


def colour_of(instance):
    master = instance.getMaster()
    if master.isBlock():
        return MACRO_COLOUR
    if "TAPCELL" in master.getName() or master.getName().startswith(("FILLER", "DECAP")):
        return TAP_COLOUR
    name = instance.getName().replace("\\", "")
    for prefix, colour in UNIT_COLOURS:
        if name.startswith(prefix) or ("." + prefix) in name or ("/" + prefix) in name:
            return colour
    return OTHER_COLOUR


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    database_path, png_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 600

    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = max(1, int(die.dy() * scale))
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    # Macros first, then cells over them
    instances = sorted(block.getInsts(), key=lambda instance: not instance.getMaster().isBlock())
    for instance in instances:
        if not instance.isPlaced():
            continue
        box = instance.getBBox()
        left = int((box.xMin() - die.xMin()) * scale)
        right = max(left + 1, int((box.xMax() - die.xMin()) * scale))
        top = height - int((box.yMax() - die.yMin()) * scale)
        bottom = max(top + 1, height - int((box.yMin() - die.yMin()) * scale))
        image[max(0, top):bottom, max(0, left):right] = colour_of(instance)

    # Die outline
    image[0, :] = 0
    image[-1, :] = 0
    image[:, 0] = 0
    image[:, -1] = 0
    write_png(png_path, image)
    print(f"{png_path}: {width} x {height} pixels, {len(instances)} instances")


main()
