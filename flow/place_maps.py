# ==============================================================================
# place_maps.py
# Placement density and trial global-route congestion maps
# ==============================================================================

import json
import os
import re
import struct
import zlib

from openroad import Design, Tech

BIN = 20.0
PIXELS_PER_BIN = 6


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


# White at 0, yellow at half, red at 1, purple above
def color(value):
    if value is None:
        return (150, 150, 150)
    if value > 1.0:
        return (120, 0, 140)
    if value < 0.5:
        level = value / 0.5
        return (255, 255, int(255 * (1 - level)))
    level = (value - 0.5) / 0.5
    return (255, int(255 * (1 - level)), 0)


def image(grid, path):
    rows = []
    for row in reversed(grid):
        line = []
        for value in row:
            line.extend([color(value)] * PIXELS_PER_BIN)
        for _ in range(PIXELS_PER_BIN):
            rows.append(line)
    write_png(path, rows)


def overlap(a1, a2, b1, b2):
    return max(0, min(a2, b2) - max(a1, b1))


def main():
    tech = Tech()
    design = Design(tech)
    design.readDb(os.path.join(os.environ["RESULTS_DIR"], "3_place.odb"))
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    reports = os.environ["REPORTS_DIR"]
    with open(os.path.join(os.environ["PLAN_DIR"], "floorplan.json")) as handle:
        plan = json.load(handle)

    # Placement density: cell area over row area in each bin
    die = block.getDieArea()
    columns = int(die.dx() / dbu / BIN) + 1
    lines = int(die.dy() / dbu / BIN) + 1
    rows_area = [[0.0] * columns for _ in range(lines)]
    cells_area = [[0.0] * columns for _ in range(lines)]
    for row in block.getRows():
        box = row.getBBox()
        for line in range(int(box.yMin() / dbu / BIN), int(box.yMax() / dbu / BIN) + 1):
            for column in range(int(box.xMin() / dbu / BIN), min(columns, int(box.xMax() / dbu / BIN) + 1)):
                area = overlap(box.xMin() / dbu, box.xMax() / dbu, column * BIN, (column + 1) * BIN) \
                    * overlap(box.yMin() / dbu, box.yMax() / dbu, line * BIN, (line + 1) * BIN)
                rows_area[line][column] += area
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller():
            continue
        box = inst.getBBox()
        x1, y1, x2, y2 = box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu
        for line in range(int(y1 / BIN), min(lines, int(y2 / BIN) + 1)):
            for column in range(int(x1 / BIN), min(columns, int(x2 / BIN) + 1)):
                cells_area[line][column] += overlap(x1, x2, column * BIN, (column + 1) * BIN) \
                    * overlap(y1, y2, line * BIN, (line + 1) * BIN)
    density = [[cells_area[line][column] / rows_area[line][column] if rows_area[line][column] > 1.0 else None
                for column in range(columns)] for line in range(lines)]
    image(density, os.path.join(reports, "3_density.png"))

    # Channel N: between the two command buffers, inside their halos
    low = plan["blocked"]["u_cmdbuf1"][3]
    high = plan["blocked"]["u_cmdbuf0"][1]
    right = plan["places"]["u_cmdbuf1"]["x"] + plan["places"]["u_cmdbuf1"]["w"]
    channel_cells = 0.0
    channel_count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller():
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2 / dbu
        y = (box.yMin() + box.yMax()) / 2 / dbu
        if x < right and low <= y <= high:
            channel_cells += master.getWidth() * master.getHeight() / dbu / dbu
            channel_count += 1
    channel_rows = sum(overlap(row.getBBox().xMin() / dbu, row.getBBox().xMax() / dbu, 0, right)
                       * overlap(row.getBBox().yMin() / dbu, row.getBBox().yMax() / dbu, low, high)
                       for row in block.getRows())
    channel_bins = [value for line in range(lines) for column in range(columns)
                    if (value := density[line][column]) is not None
                    and column * BIN < right and low <= line * BIN + BIN / 2 <= high]

    # Trial global route with the flow's layers and adjustments
    design.evalTclString("source $::env(FASTROUTE_TCL)")
    design.evalTclString("global_route -allow_congestion -verbose")
    with open(os.environ["FASTROUTE_TCL"]) as handle:
        adjustments = dict(re.findall(r"set_global_routing_layer_adjustment\s+(\w+)\s+([\d.]+)", handle.read()))
    grid = block.getGCellGrid()
    xs = grid.getGridX()
    ys = grid.getGridY()
    layers = [block.getDataBase().getTech().findLayer(name)
              for name in ("Metal2", "Metal3", "Metal4", "Metal5")]
    overflow = {layer.getName(): 0 for layer in layers}
    congestion = [[0.0] * (len(xs)) for _ in range(len(ys))]
    hot = []

    # Usage counts the tracks that the layer adjustments reserve, which are
    # taken off both sides here. Blocked tracks count as used too, so macros and
    # the keep-out read as full and are left out of the hot-spot count.
    blocked = [(place["x"], place["y"], place["x"] + place["w"], place["y"] + place["h"])
               for place in plan["places"].values()] + [tuple(plan["keepout"])]
    for y_index in range(len(ys)):
        for x_index in range(len(xs)):
            free = 0
            used = 0
            for layer in layers:
                capacity = grid.getCapacity(layer, x_index, y_index)
                usage = grid.getUsage(layer, x_index, y_index)
                if usage > capacity:
                    overflow[layer.getName()] += usage - capacity
                reserved = int(capacity * float(adjustments.get(layer.getName(), 0.0)))
                free += capacity - reserved
                used += max(0, usage - reserved)
            worst = used / free if free else 1.0
            congestion[y_index][x_index] = worst
            x = xs[x_index] / dbu
            y = ys[y_index] / dbu
            if not any(x1 <= x < x2 and y1 <= y < y2 for x1, y1, x2, y2 in blocked):
                hot.append((worst, x, y))
    image(congestion, os.path.join(reports, "3_congestion.png"))

    hot.sort(reverse=True)
    with open(os.path.join(reports, "3_maps.txt"), "w") as handle:
        handle.write(f"channel N rows {low:.2f} to {high:.2f} um, west of {right:.2f} um\n")
        handle.write(f"channel N cells {channel_count}, {channel_cells:.0f} um2 on {channel_rows:.0f} um2 of rows, "
                     f"{100 * channel_cells / channel_rows:.1f}%\n")
        if channel_bins:
            handle.write(f"channel N bins of {BIN:.0f} um: mean {100 * sum(channel_bins) / len(channel_bins):.1f}%, "
                         f"max {100 * max(channel_bins):.1f}%\n")
        placed = [value for line in density for value in line if value is not None]
        handle.write(f"all bins: mean {100 * sum(placed) / len(placed):.1f}%, max {100 * max(placed):.1f}%, "
                     f"{sum(1 for value in placed if value > 0.9)} bins over 90%\n")
        handle.write("global route overflow by layer: "
                     + ", ".join(f"{name} {value}" for name, value in overflow.items()) + "\n")
        handle.write("gcells outside macros and keep-out over 90% of their free tracks on Metal2 to Metal5: "
                     f"{sum(1 for value, x, y in hot if value > 0.9)} of {len(hot)}\n")
        for value, x, y in hot[:10]:
            handle.write(f"  {100 * value:.0f}% at ({x:.0f}, {y:.0f}) um\n")
    print(open(os.path.join(reports, "3_maps.txt")).read())


main()
