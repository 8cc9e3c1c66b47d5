#!/usr/bin/env python3
"""Place the spare-cell groups on the routed layout and write their centres."""

import argparse
import csv
import gzip
import math
import re
import sys

# FIELD
# A regular grid of group centres, moved out of the keep-outs, plus one
# group beside each anchor, plus groups where a cell is still too far.
COLUMNS = 7
ROWS = 10
MAX_DISTANCE_UM = 20.0
SRAM_HALO_UM = 2.16
SRAM_PIN_SIDE_UM = 5.0
EDGE_MARGIN_UM = 2.0
LANE_STRIP_WEST_UM = 149.5
CONGESTED_PCT = 90.0
GROUP_HALF_WIDTH_UM = 1.0
GROUP_HALF_HEIGHT_UM = 1.0
SNAP_STEP_UM = 0.27
SNAP_RADIUS_UM = 12.0
MACRO_MASTER = "fakeregfile_64x64"

ANCHORS = [
    ("lane_a_clock_gate", r"^u_tx_a\.u_lane_clock_gate\.u_cell$"),
    ("lane_b_clock_gate", r"^u_tx_b\.u_lane_clock_gate\.u_cell$"),
    ("lane_a_command", r"^u_sched_a\.cmd_valid\$_DFF_P_$"),
    ("lane_b_command", r"^u_sched_b\.cmd_valid\$_DFF_P_$"),
    ("core_reset", r"^u_core_reset\.reset_stage\$_DFF_P_$"),
    ("cfg_reset", r"^u_cfg_reset\.reset_stage\$_DFF_P_$"),
    ("register_port", r"^u_register_file\.reg_rdata\\\[\d+\\\]\$_DFFE_PP_$"),
]


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"\bMACRO\s+(\S+)(.*?)\bEND\s+\1\b", read_text(path), re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_components(path):
    text = read_text(path)
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count, _, step, _ = (float(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    block = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if block is None or not rows:
        raise ValueError("no COMPONENTS section or no rows in " + path)
    components = []
    for entry in block.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        head = re.match(r"-\s+(\S+)\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if head is None or place is None:
            raise ValueError("unparsed or unplaced component: " + entry[:80])
        components.append((head.group(1), head.group(2), float(place.group(1)) / units, float(place.group(2)) / units,
                           place.group(3)))
    return rows, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--congestion", required=True, help="the global-route congestion map, x0,y0,x1,y1,percent")
    parser.add_argument("--row-height", type=float, default=0.27)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    rows, components = read_components(args.def_file)
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + args.row_height)

    # KEEP-OUTS
    # SRAMs with their halo, and wider on the pin edge where the hold buffers
    # of the SRAM inputs stand; the lane strips between the launch and
    # capture flops and the pins; congested tiles. The SRAM's pins lie on the
    # west edge of its own frame, so a mirrored one faces east.
    blocked = []
    cells = []
    anchors = {name: [] for name, _ in ANCHORS}
    for name, master, x, y, orient in components:
        if master not in sizes:
            raise ValueError("no LEF size for " + master)
        width, height = sizes[master]
        if master == MACRO_MASTER:
            faces_east = orient in ("FN", "S", "MY", "R180")
            west = SRAM_PIN_SIDE_UM if not faces_east else SRAM_HALO_UM
            east = SRAM_PIN_SIDE_UM if faces_east else SRAM_HALO_UM
            blocked.append((x - west, y - SRAM_HALO_UM, x + width + east, y + height + SRAM_HALO_UM, "sram"))
            continue
        if re.match(r"(FILLER|TAPCELL|DECAP)", master):
            continue
        cells.append((x + width / 2, y + height / 2))
        for anchor, pattern in ANCHORS:
            if re.match(pattern, name):
                anchors[anchor].append((x + width / 2, y + height / 2))
    blocked.append((LANE_STRIP_WEST_UM, core[1], core[2], core[3], "lane strip"))
    congested = 0
    with open(args.congestion) as handle:
        for row in csv.DictReader(handle):
            if float(row["value (%)"]) >= CONGESTED_PCT:
                blocked.append((float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]), "congested"))
                congested += 1
    missing = [name for name, found in anchors.items() if not found]
    if missing:
        sys.exit("spare plan: no cell found for anchor " + ", ".join(missing))

    def allowed(x, y):
        box = (x - GROUP_HALF_WIDTH_UM, y - GROUP_HALF_HEIGHT_UM, x + GROUP_HALF_WIDTH_UM, y + GROUP_HALF_HEIGHT_UM)
        if box[0] < core[0] + EDGE_MARGIN_UM or box[2] > core[2] - EDGE_MARGIN_UM:
            return False
        if box[1] < core[1] + EDGE_MARGIN_UM or box[3] > core[3] - EDGE_MARGIN_UM:
            return False
        for keep_out in blocked:
            if box[0] < keep_out[2] and keep_out[0] < box[2] and box[1] < keep_out[3] and keep_out[1] < box[3]:
                return False
        return True

    def snap(x, y):
        if allowed(x, y):
            return x, y
        steps = int(SNAP_RADIUS_UM / SNAP_STEP_UM)
        best = None
        for i in range(-steps, steps + 1):
            for j in range(-steps, steps + 1):
                distance = math.hypot(i, j) * SNAP_STEP_UM
                if distance > SNAP_RADIUS_UM or (best is not None and distance >= best[0]):
                    continue
                candidate = (x + i * SNAP_STEP_UM, y + j * SNAP_STEP_UM)
                if allowed(*candidate):
                    best = (distance, candidate)
        return None if best is None else best[1]

    # GRID
    groups = []
    width = core[2] - core[0]
    height = core[3] - core[1]
    dropped = 0
    for j in range(ROWS):
        for i in range(COLUMNS):
            x = core[0] + (i + 0.5) * width / COLUMNS
            y = core[1] + (j + 0.5) * height / ROWS
            place = snap(x, y)
            if place is None:
                dropped += 1
                continue
            groups.append((place[0], place[1], "grid"))

    # ANCHORS
    for anchor, _ in ANCHORS:
        points = anchors[anchor]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        place = snap(x, y)
        if place is None:
            sys.exit("spare plan: no free place within %.0f um of %s" % (SNAP_RADIUS_UM, anchor))
        groups.append((place[0], place[1], anchor))

    # FILL-IN
    # A cell still farther than the limit from every group gets a group at
    # the nearest allowed place, farthest cell first.
    def farthest():
        worst = (-1.0, None)
        for cx, cy in cells:
            nearest = min(math.hypot(cx - gx, cy - gy) for gx, gy, _ in groups)
            if nearest > worst[0]:
                worst = (nearest, (cx, cy))
        return worst

    added = 0
    worst, where = farthest()
    while worst > MAX_DISTANCE_UM:
        place = snap(*where)
        if place is None:
            sys.exit("spare plan: no allowed place near the cell at (%.1f, %.1f)" % where)
        groups.append((place[0], place[1], "fill-in"))
        added += 1
        worst, where = farthest()

    with open(args.output, "w") as handle:
        handle.write("# group x_um y_um kind\n")
        for index, (x, y, kind) in enumerate(groups):
            handle.write("%d %.3f %.3f %s\n" % (index, x, y, kind))
    print("spare plan: %d groups (%d on the grid, %d grid points dropped, %d beside anchors, %d filled in), "
          "%d congested tiles, worst planned distance %.1f um from %d cells"
          % (len(groups), len(groups) - len(ANCHORS) - added, dropped, len(ANCHORS), added, congested, worst, len(cells)))


if __name__ == "__main__":
    main()
