# ==============================================================================
# snapshot.py
# Small PNG of the placed design, cells colored by unit
# ==============================================================================

import os
import struct
import sys
import zlib

from openroad import Design, Tech

WIDTH = 900

# Units by the first part of the instance name
UNIT_COLORS = {
    "u_dma_in": (230, 120, 20),
    "u_parser": (200, 30, 30),
    "u_state": (150, 60, 170),
    "u_varray": (30, 120, 200),
    "u_xform": (20, 160, 80),
    "u_light": (170, 170, 20),
    "u_outq": (20, 170, 170),
    "u_ahb": (120, 80, 40),
}
OTHER = (110, 110, 110)
MACRO = (60, 60, 70)
HALO = (215, 215, 220)
KEEPOUT = (240, 150, 150)
EMPTY = (255, 255, 255)


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    source = sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.environ["RESULTS_DIR"], "3_place.odb")
    target = sys.argv[2] if len(sys.argv) > 2 else os.path.join(os.environ["REPORTS_DIR"], "3_place.png")
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    die = block.getDieArea()
    scale = WIDTH / die.dx()
    height = int(die.dy() * scale) + 1
    pixels = [[EMPTY] * WIDTH for _ in range(height)]

    def fill(box, shade):
        x1 = max(0, int((box.xMin() - die.xMin()) * scale))
        x2 = min(WIDTH - 1, int((box.xMax() - die.xMin()) * scale))
        y1 = max(0, int((box.yMin() - die.yMin()) * scale))
        y2 = min(height - 1, int((box.yMax() - die.yMin()) * scale))
        for y in range(y1, y2 + 1):
            row = pixels[height - 1 - y]
            for x in range(x1, x2 + 1):
                row[x] = shade

    # Blockages first, the keep-out last among them
    for blockage in block.getBlockages():
        if not blockage.isSoft():
            fill(blockage.getBBox(), HALO)
    for obstruction in block.getObstructions():
        if obstruction.getBBox().getTechLayer().getName() == "TopMetal1":
            fill(obstruction.getBBox(), KEEPOUT)

    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            fill(inst.getBBox(), MACRO)
        elif not master.isFiller():
            unit = inst.getName().split(".")[0].lstrip("\\")
            fill(inst.getBBox(), UNIT_COLORS.get(unit, OTHER))

    # Signal pins as dots of three pixels
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                x = min(WIDTH - 2, max(1, int((box.xMin() + box.xMax()) / 2 * scale - die.xMin() * scale)))
                y = min(height - 2, max(1, int((box.yMin() + box.yMax()) / 2 * scale - die.yMin() * scale)))
                for row in range(y - 1, y + 2):
                    for column in range(x - 1, x + 2):
                        pixels[height - 1 - row][column] = (0, 0, 0)

    write_png(target, pixels)
    print(f"snapshot {target}: {WIDTH} x {height} px, {os.path.getsize(target)} bytes")


main()
