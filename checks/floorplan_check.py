#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import gzip
import re
import sys

# TARGETS
UTILIZATION_PCT = 62.0
UTILIZATION_TOLERANCE_PCT = 2.0
ASPECT = 1.4
ASPECT_TOLERANCE = 0.07
TOP_SIGNAL_LAYER = "M7"
SCAN_CHAINS = 24
MACRO_MASTER = "fakeregfile_64x64"
MACRO_COUNT = 20

PIN_SIDES = [
    (r"^fab_", "W"),
    (r"^(reg_|cfg_clk$|rst_cfg_n$)", "N"),
    (r"^(cmd_a_|tx_a_|rx_a_|tx_clk_a$|rx_clk_a$|rst_rx_a_n$)", "EN"),
    (r"^(cmd_b_|tx_b_|rx_b_|tx_clk_b$|rx_clk_b$|rst_rx_b_n$)", "ES"),
    (r"^cmd_slot_phase$", "E"),
    (r"^(core_clk$|rst_core_n$|scan_)", "S"),
]

# Pin edge of the macro in its own LEF frame, and the side it must face.
MACRO_FACING = [
    (r"return_buffer", "W"),
    (r"write_buffer", "E"),
]


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_lef_sizes(paths):
    sizes = {}
    pin_x = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\bMACRO\s+(\S+)(.*?)\bEND\s+\1\b", text, re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            xs = []
            for pin in re.finditer(r"\bPIN\s+(\S+)(.*?)\bEND\s+\1\b", body, re.S):
                if re.search(r"\bUSE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                for rect in re.finditer(r"RECT\s+([-\d.]+)\s+[-\d.]+\s+([-\d.]+)", pin.group(2)):
                    xs.append((float(rect.group(1)) + float(rect.group(2))) / 2)
            if xs:
                pin_x[name] = sum(xs) / len(xs)
    return sizes, pin_x


def read_def(path):
    text = read_text(path)
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        rows.append(tuple(float(v) for v in match.groups()[1:]))
    components = []
    block = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if block is None:
        raise ValueError("no COMPONENTS section")
    for entry in block.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        head = re.match(r"-\s+(\S+)\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if head is None:
            raise ValueError("unparsed component: " + entry[:80])
        if place is None:
            components.append((head.group(1), head.group(2), None, None, None))
        else:
            components.append((head.group(1), head.group(2), float(place.group(2)) / units, float(place.group(3)) / units, place.group(4)))
    pins = []
    block = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if block is None:
        raise ValueError("no PINS section")
    for entry in block.group(1).split(";\n"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = re.match(r"-\s+(\S+)", entry).group(1)
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins.append((name.replace("\\", ""), layer.group(1) if layer else None,
                     float(place.group(2)) / units if place else None,
                     float(place.group(3)) / units if place else None))
    return units, die, rows, components, pins


def side_of(x, y, die):
    distances = {"W": abs(x - die[0]), "E": abs(die[2] - x), "S": abs(y - die[1]), "N": abs(die[3] - y)}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="*", default=[], help="flow scripts whose routing layer and scan settings are checked")
    parser.add_argument("--chains", action="store_true", help="the scan chains are stitched and must be counted")
    parser.add_argument("--pending", help="open items; a failure whose key floorplan_KIND is listed is reported, not failed")
    args = parser.parse_args()

    failures = []
    sizes, pin_x = read_lef_sizes(args.lef)
    units, die, rows, components, pins = read_def(args.def_file)

    # CORE AND UTILIZATION
    if not rows:
        failures.append("no rows in the DEF")
        core = die
    else:
        core = [min(r[0] for r in rows) / units, min(r[1] for r in rows) / units, 0.0, 0.0]
        core[2] = max((r[0] + r[2] * r[4]) / units for r in rows)
        ys = sorted(set(r[1] for r in rows))
        pitch = (ys[1] - ys[0]) / units if len(ys) > 1 else 0.0
        core[3] = ys[-1] / units + pitch
    width = core[2] - core[0]
    height = core[3] - core[1]
    core_area = width * height
    cell_area = 0.0
    macros = []
    unplaced = 0
    unknown = set()
    for name, master, x, y, orient in components:
        if x is None:
            unplaced += 1
        if master not in sizes:
            unknown.add(master)
            continue
        w, h = sizes[master]
        if re.search(r"FILL|DECAP|TAPCELL", master, re.I):
            continue
        cell_area += w * h
        if master == MACRO_MASTER:
            macros.append((name, x, y, orient, w, h))
    if unknown:
        failures.append("masters without a LEF size: " + " ".join(sorted(unknown)[:5]))
    if unplaced:
        failures.append("%d unplaced components" % unplaced)
    utilization = 100.0 * cell_area / core_area if core_area else 0.0
    print("core %.2f x %.2f um, area %.0f um2, cell and macro area %.0f um2, utilization %.1f%%" % (width, height, core_area, cell_area, utilization))
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        failures.append("utilization %.1f%% is not within %.0f points of %.0f%%" % (utilization, UTILIZATION_TOLERANCE_PCT, UTILIZATION_PCT))
    aspect = height / width if width else 0.0
    print("aspect %.3f (west and east edges %.2f um)" % (aspect, height))
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        failures.append("aspect %.3f is not within %.2f of %.2f with west and east as the long edges" % (aspect, ASPECT_TOLERANCE, ASPECT))

    # MACROS
    if len(macros) != MACRO_COUNT:
        failures.append("%d macros of %s, expected %d" % (len(macros), MACRO_MASTER, MACRO_COUNT))
    own_pin_x = pin_x.get(MACRO_MASTER)
    macro_boxes = []
    for name, x, y, orient, w, h in macros:
        if orient in ("R90", "R270", "E", "W", "FE", "FW", "MXR90", "MYR90"):
            failures.append("%s is turned (%s)" % (name, orient))
            continue
        mirrored_x = orient in ("MY", "R180", "FN", "S")
        box = (x, y, x + w, y + h)
        macro_boxes.append((name, box))
        if box[0] < core[0] - 1e-6 or box[2] > core[2] + 1e-6 or box[1] < core[1] - 1e-6 or box[3] > core[3] + 1e-6:
            failures.append("%s lies outside the core" % name)
        if own_pin_x is None:
            failures.append("no signal pin found in the LEF of " + MACRO_MASTER)
            break
        pins_west = (own_pin_x < w / 2) != mirrored_x
        facing = "W" if pins_west else "E"
        for pattern, wanted in MACRO_FACING:
            if re.search(pattern, name) and facing != wanted:
                failures.append("%s has its pins facing %s, expected %s" % (name, facing, wanted))
    for index, (name, box) in enumerate(macro_boxes):
        for other, other_box in macro_boxes[index + 1:]:
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                failures.append("%s overlaps %s" % (name, other))

    # KEEP-OUTS
    # No standard cell may lie over a macro; the halo itself is the placer's.
    for name, master, x, y, orient in components:
        if x is None or master == MACRO_MASTER or master not in sizes:
            continue
        w, h = sizes[master]
        cx, cy = x + w / 2, y + h / 2
        for macro, box in macro_boxes:
            if box[0] < cx < box[2] and box[1] < cy < box[3]:
                failures.append("%s lies over %s" % (name, macro))
                break

    # PIN SIDES
    middle = (die[1] + die[3]) / 2
    unplaced_pins = 0
    for name, layer, x, y in pins:
        if x is None:
            unplaced_pins += 1
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        side = side_of(x, y, die)
        for pattern, wanted in PIN_SIDES:
            if re.search(pattern, base):
                expected_side = wanted[0]
                if side != expected_side:
                    failures.append("pin %s is on the %s edge, expected %s" % (name, side, expected_side))
                elif wanted == "EN" and y < middle:
                    failures.append("pin %s of lane A is on the south half" % name)
                elif wanted == "ES" and y > middle:
                    failures.append("pin %s of lane B is on the north half" % name)
                break
        else:
            failures.append("pin %s matches no interface" % name)
        if layer is not None and re.match(r"M(\d+)$", layer) and int(layer[1:]) > int(TOP_SIGNAL_LAYER[1:]):
            failures.append("pin %s is on %s, above %s" % (name, layer, TOP_SIGNAL_LAYER))
    if unplaced_pins:
        failures.append("%d unplaced pins" % unplaced_pins)

    # FLOW SETTINGS
    top_layers = []
    for path in args.settings:
        text = read_text(path)
        for match in re.finditer(r"set_routing_layers\b[^\n]*-signal\s+\S+-(M\d+)", text):
            top_layers.append(match.group(1))
        for match in re.finditer(r"MAX_ROUTING_LAYER\s*\??=\s*(M\d+)", text):
            top_layers.append(match.group(1))
    if args.settings and not top_layers:
        failures.append("no signal routing layer setting found in " + " ".join(args.settings))
    for layer in top_layers:
        if int(layer[1:]) > int(TOP_SIGNAL_LAYER[1:]):
            failures.append("a flow setting routes signals up to %s" % layer)
    print("signal layers up to " + (", ".join(sorted(set(top_layers))) or "none found"))

    # SCAN
    flops = [c for c in components if re.match(r"(DFF|SDF)", c[1])]
    plain = [c for c in flops if c[1].startswith("DFF")]
    print("%d flops, %d not scan flops" % (len(flops), len(plain)))
    if plain:
        failures.append("%d flops are not scan flops (first %s)" % (len(plain), plain[0][0]))
    if args.chains:
        driven = set()
        text = read_text(args.def_file)
        for match in re.finditer(r"-\s+(scan_out\[\d+\])", text):
            driven.add(match.group(1))
        if len(driven) != SCAN_CHAINS:
            failures.append("%d scan outputs, expected %d chains" % (len(driven), SCAN_CHAINS))

    listed = set()
    if args.pending:
        with open(args.pending) as handle:
            listed = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    open_items = [f for f in failures if "floorplan_" + f.split()[0] in listed]
    failures = [f for f in failures if f not in open_items]
    for item in open_items:
        print("LISTED " + item)
    for failure in failures:
        print("FAIL " + failure)
    print("floorplan check: %s (%d failures)" % ("PASS" if not failures else "FAIL", len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, AttributeError) as error:
        print("floorplan check: FAIL (could not read the inputs: %s)" % error)
        sys.exit(1)
