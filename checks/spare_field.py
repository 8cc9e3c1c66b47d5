#!/usr/bin/env python3
"""Hold the spare-cell field of a routed DEF to its groups, area, reach, keep-outs, connections and chains."""

import argparse
import fnmatch
import gzip
import math
import re
import sys

# GROUP CONTENTS
# Function, master, inputs on the tie-low net, output left open.
GROUP_CELLS = [
    ("inv", "INVx2_ASAP7_75t_R", ("A",), "Y"),
    ("buf", "BUFx4_ASAP7_75t_R", ("A",), "Y"),
    ("nand2", "NAND2x1_ASAP7_75t_R", ("A", "B"), "Y"),
    ("nor2", "NOR2x1_ASAP7_75t_R", ("A", "B"), "Y"),
    ("and2", "AND2x2_ASAP7_75t_R", ("A", "B"), "Y"),
    ("and3", "AND3x1_ASAP7_75t_R", ("A", "B", "C"), "Y"),
    ("or2", "OR2x2_ASAP7_75t_R", ("A", "B"), "Y"),
    ("aoi21", "AOI21x1_ASAP7_75t_R", ("A1", "A2", "B"), "Y"),
    ("oai21", "OAI21x1_ASAP7_75t_R", ("A1", "A2", "B"), "Y"),
    ("xor2", "XOR2x2_ASAP7_75t_R", ("A", "B"), "Y"),
    ("ao21", "AO21x1_ASAP7_75t_R", ("A1", "A2", "B"), "Y"),
    ("flop", "SDFHx1_ASAP7_75t_R", ("D",), None),
    ("tie_low", "TIELOx1_ASAP7_75t_R", (), None),
    ("tie_high", "TIEHIx1_ASAP7_75t_R", (), "H"),
]

# TARGETS
MAX_SPARE_SHARE_PCT = 1.0
UTILIZATION_PCT = 62.0
UTILIZATION_TOLERANCE_PCT = 2.0
MAX_DISTANCE_UM = 20.0
SRAM_HALO_UM = 2.16
LANE_STRIP_WEST_UM = 149.5
MACRO_MASTER = "fakeregfile_64x64"
ORDINARY_LEAF = "clknet_leaf_*_core_clk"
CORE_CLOCK_CHAINS = 17
MAX_CHAIN_GAIN = 12
MAX_CORE_CHAIN_LENGTH = 1080
BUCKET_UM = 5.0

# Repair may put hold buffers on a new scan link, so the walk from a spare
# flop's output to the next flop's SI passes through up to this many
# buffers or inverters (cells with one input and one output connected).
MAX_LINK_CELLS = 4

SPARE_NAME = re.compile(r"^(spare_g\d+)_(\w+)$")
NOT_LOGIC = re.compile(r"FILL|DECAP|TAPCELL", re.I)
TURNED = ("R90", "R270", "E", "W", "FE", "FW", "MXR90", "MYR90")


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


def section(text, name):
    start = re.search(r"^%s\s+\d+\s*;" % name, text, re.M)
    if start is None:
        raise ValueError("no %s section" % name)
    end = text.find("\nEND " + name, start.end())
    if end < 0:
        raise ValueError("no END %s" % name)
    return text[start.end():end]


def read_def(path):
    text = read_text(path)
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        rows.append(tuple(float(v) for v in match.groups()[1:]))

    components = []
    for entry in section(text, "COMPONENTS").split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        head = re.match(r"-\s+(\S+)\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if head is None:
            raise ValueError("unparsed component: " + entry[:80])
        name = head.group(1).replace("\\", "")
        if place is None:
            components.append((name, head.group(2), None, None, None))
        else:
            components.append((name, head.group(2), float(place.group(2)) / units, float(place.group(3)) / units, place.group(4)))

    # Only the connection list before the first + matters, not the wiring.
    connections = {}
    for match in re.finditer(r"\n[ \t]*-[ \t]+(\S+)([^+;]*)", "\n" + section(text, "NETS")):
        net = match.group(1).replace("\\", "")
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
            if inst == "PIN":
                continue
            connections.setdefault(inst.replace("\\", ""), {})[pin] = net
    return units, rows, components, connections


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 2 or line.startswith("#"):
                continue
            chains.setdefault(int(fields[0]), []).append(fields[1])
    return chains


def read_plan(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip() and not line.startswith("#")]


def box_of(x, y, orient, size):
    width, height = size
    if orient in TURNED:
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def nearest_distances(cells, centres):
    buckets = {}
    for name, x, y in cells:
        buckets.setdefault((int(x // BUCKET_UM), int(y // BUCKET_UM)), []).append((name, x, y))
    reach = BUCKET_UM * math.sqrt(2.0)
    result = []
    for (i, j), members in buckets.items():
        middle_x = (i + 0.5) * BUCKET_UM
        middle_y = (j + 0.5) * BUCKET_UM
        from_middle = [(math.hypot(gx - middle_x, gy - middle_y), gx, gy) for gx, gy in centres]
        limit = min(d for d, _, _ in from_middle) + reach
        candidates = [(gx, gy) for d, gx, gy in from_middle if d <= limit]
        for name, x, y in members:
            result.append((min(math.hypot(x - gx, y - gy) for gx, gy in candidates), name))
    return result


def breach(failures, kind, examples):
    if examples:
        failures.append("%s: %d (first %s)" % (kind, len(examples), examples[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", help="the planned group centres, index x_um y_um kind")
    parser.add_argument("--chains-before", help="scan order of the layout without spares, chain_index instance_name")
    parser.add_argument("--chains-after", help="scan order of the layout with spares")
    parser.add_argument("--taken", help="spares that metal-only changes have taken, one instance name a line")
    args = parser.parse_args()
    if bool(args.chains_before) != bool(args.chains_after):
        parser.error("--chains-before and --chains-after go together")

    failures = []
    taken = set()
    if args.taken:
        with open(args.taken) as handle:
            taken = {line.split("#")[0].strip() for line in handle} - {""}
    sizes = read_lef_sizes(args.lef)
    units, rows, components, connections = read_def(args.def_file)
    masters = {name: master for name, master, _, _, _ in components}

    # GROUPS
    groups = {}
    misnamed = []
    unknown = set()
    unplaced = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            unknown.add(master)
        if not name.startswith("spare_g"):
            continue
        match = SPARE_NAME.match(name)
        if match is None:
            misnamed.append(name)
            continue
        if x is None:
            unplaced.append(name)
        groups.setdefault(match.group(1), {})[match.group(2)] = (name, master, x, y, orient)
    if unknown:
        failures.append("masters without a LEF size: " + " ".join(sorted(unknown)[:5]))
    breach(failures, "spare names outside spare_gNN_NAME", misnamed)
    breach(failures, "unplaced spares", unplaced)

    expected = {function: master for function, master, _, _ in GROUP_CELLS}
    missing = []
    extra = []
    wrong_master = []
    wrong_threshold = []
    for group in sorted(groups):
        cells = groups[group]
        for function in expected:
            if function not in cells:
                missing.append("%s_%s" % (group, function))
        for function, (name, master, _, _, _) in sorted(cells.items()):
            if function not in expected:
                extra.append(name)
            elif re.search(r"_(L|SL)$", master):
                wrong_threshold.append("%s (%s)" % (name, master))
            elif master != expected[function]:
                wrong_master.append("%s (%s, expected %s)" % (name, master, expected[function]))
    spare_count = sum(len(cells) for cells in groups.values())
    plan_text = ""
    if args.plan:
        plan = read_plan(args.plan)
        plan_text = ", plan %d" % len(plan)
        if len(plan) != len(groups):
            failures.append("%d groups found, the plan has %d" % (len(groups), len(plan)))
    print("groups %d%s, spare cells %d" % (len(groups), plan_text, spare_count))
    if not groups:
        failures.append("no spare groups")
    breach(failures, "missing group cells", missing)
    breach(failures, "spares of no group function", extra)
    breach(failures, "spares of another threshold voltage", wrong_threshold)
    breach(failures, "spares of the wrong master", wrong_master)

    # CORE AND AREA
    if not rows:
        raise ValueError("no rows in the DEF")
    core = [min(r[0] for r in rows) / units, min(r[1] for r in rows) / units, 0.0, 0.0]
    core[2] = max((r[0] + r[2] * r[4]) / units for r in rows)
    ys = sorted(set(r[1] for r in rows))
    pitch = (ys[1] - ys[0]) / units if len(ys) > 1 else 0.0
    core[3] = ys[-1] / units + pitch
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    spare_area = 0.0
    logic_area = 0.0
    for name, master, _, _, _ in components:
        if master not in sizes or NOT_LOGIC.search(master):
            continue
        area = sizes[master][0] * sizes[master][1]
        if name.startswith("spare_g"):
            spare_area += area
        else:
            logic_area += area
    free_area = core_area - logic_area
    spare_share = 100.0 * spare_area / core_area if core_area else 0.0
    print("core %.2f x %.2f um, area %.0f um2, free area %.0f um2" % (core[2] - core[0], core[3] - core[1], core_area, free_area))
    print("spare area %.2f um2, %.2f%% of the core, %.2f%% of the free area"
          % (spare_area, spare_share, 100.0 * spare_area / free_area if free_area > 0 else 0.0))
    utilization = 100.0 * logic_area / core_area if core_area else 0.0
    utilization_spares = 100.0 * (logic_area + spare_area) / core_area if core_area else 0.0
    print("utilization %.2f%% without spares, %.2f%% with spares (cell and macro area %.0f um2, %.0f um2)"
          % (utilization, utilization_spares, logic_area, logic_area + spare_area))
    if spare_share > MAX_SPARE_SHARE_PCT:
        failures.append("spare area is %.2f%% of the core, above %.1f%%" % (spare_share, MAX_SPARE_SHARE_PCT))
    if abs(utilization_spares - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        failures.append("utilization with spares %.2f%% is not within %.0f points of %.0f%%"
                        % (utilization_spares, UTILIZATION_TOLERANCE_PCT, UTILIZATION_PCT))

    # DISTANCE
    centres = []
    for group in sorted(groups):
        points = []
        for name, master, x, y, orient in groups[group].values():
            if x is not None and master in sizes:
                box = box_of(x, y, orient, sizes[master])
                points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        if points:
            centres.append((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
    cells = []
    for name, master, x, y, orient in components:
        if x is None or master not in sizes or master == MACRO_MASTER or NOT_LOGIC.search(master) or name.startswith("spare_g"):
            continue
        box = box_of(x, y, orient, sizes[master])
        cells.append((name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    if centres and cells:
        distances = sorted(nearest_distances(cells, centres))
        worst, farthest = distances[-1]
        percentile = distances[max(0, int(math.ceil(0.99 * len(distances))) - 1)][0]
        print("distance to the nearest group over %d cells: worst %.2f um (%s), 99th percentile %.2f um"
              % (len(distances), worst, farthest, percentile))
        if worst > MAX_DISTANCE_UM:
            failures.append("%s lies %.2f um from the nearest group, above %.1f um" % (farthest, worst, MAX_DISTANCE_UM))
    else:
        print("distance to the nearest group: not measured, %d groups and %d cells" % (len(centres), len(cells)))

    # KEEP-OUTS
    halos = []
    for name, master, x, y, orient in components:
        if master == MACRO_MASTER and x is not None:
            box = box_of(x, y, orient, sizes[master])
            halos.append((name, (box[0] - SRAM_HALO_UM, box[1] - SRAM_HALO_UM, box[2] + SRAM_HALO_UM, box[3] + SRAM_HALO_UM)))
    in_halo = []
    in_lane_strip = []
    for group in sorted(groups):
        for name, master, x, y, orient in sorted(groups[group].values()):
            if x is None or master not in sizes:
                continue
            box = box_of(x, y, orient, sizes[master])
            for macro, halo in halos:
                if overlaps(box, halo):
                    in_halo.append("%s in the halo of %s" % (name, macro))
                    break
            if box[2] > LANE_STRIP_WEST_UM + 1e-6:
                in_lane_strip.append("%s reaching x = %.2f um" % (name, box[2]))
    print("keep-outs: SRAM halo breaches %d, lane strip breaches %d" % (len(in_halo), len(in_lane_strip)))
    breach(failures, "spares in an SRAM halo", in_halo)
    breach(failures, "spares east of x = %.1f um" % LANE_STRIP_WEST_UM, in_lane_strip)

    # CONNECTIONS
    net_pins = {}
    for inst, pins in connections.items():
        for pin, net in pins.items():
            net_pins.setdefault(net, []).append((inst, pin))

    def scan_inputs(net, source, depth):
        found = []
        for inst, pin in net_pins.get(net, []):
            if inst == source:
                continue
            master = masters.get(inst, "")
            if master.startswith("SDFH"):
                if pin == "SI":
                    found.append(inst)
            elif depth < MAX_LINK_CELLS and len(connections.get(inst, {})) == 2:
                for other_net in connections[inst].values():
                    if other_net != net:
                        found.extend(scan_inputs(other_net, inst, depth + 1))
        return found

    untied = []
    not_open = []
    not_in_use = []
    taken_found = set()
    tie_breaks = []
    clock_breaks = []
    scan_breaks = []
    for group in sorted(groups):
        cells = groups[group]
        tie_net = group + "_low"
        scan_net = group + "_scan"
        if "tie_low" in cells and connections.get(cells["tie_low"][0], {}).get("L") != tie_net:
            tie_breaks.append("%s is not driven by %s" % (tie_net, cells["tie_low"][0]))
        for inst, pin in net_pins.get(tie_net, []):
            if not inst.startswith(group + "_"):
                tie_breaks.append("%s reaches %s %s outside the group" % (tie_net, inst, pin))
        for function, _, tied, open_pin in GROUP_CELLS:
            if function not in cells:
                continue
            name = cells[function][0]
            pins = connections.get(name, {})
            # A taken spare has every input off the tie net and its output in use.
            if name in taken:
                taken_found.add(name)
                if any(pins.get(pin) == tie_net for pin in tied) or not (open_pin and open_pin in pins):
                    not_in_use.append(name)
                continue
            for pin in tied:
                if pins.get(pin) != tie_net:
                    untied.append("%s %s on %s" % (name, pin, pins.get(pin, "no net")))
            if open_pin and open_pin in pins:
                not_open.append("%s %s on %s" % (name, open_pin, pins[open_pin]))
        if "flop" not in cells:
            continue
        flop = cells["flop"][0]
        pins = connections.get(flop, {})
        clock = pins.get("CLK")
        if clock is None or not fnmatch.fnmatchcase(clock, ORDINARY_LEAF):
            clock_breaks.append("%s CLK on %s" % (flop, clock or "no net"))
        else:
            gates = [inst for inst, pin in net_pins[clock] if pin == "CLK" and masters.get(inst, "").startswith("ICG")]
            if gates:
                clock_breaks.append("%s CLK on %s, which clocks %s" % (flop, clock, gates[0]))
        for pin in ("SI", "SE"):
            if pin not in pins:
                scan_breaks.append("%s %s on no net" % (flop, pin))
        if pins.get("QN") != scan_net:
            scan_breaks.append("%s QN on %s, expected %s" % (flop, pins.get("QN", "no net"), scan_net))
            continue
        # Two spares can join one link in a row, so the next SI may be a spare's.
        reached = set(scan_inputs(scan_net, flop, 0))
        if len(reached) != 1:
            scan_breaks.append("%s reaches %d scan inputs (%s)" % (scan_net, len(reached), " ".join(sorted(reached)[:3]) or "none"))
    print("connections: inputs off the tie-low net %d, outputs not open %d, tie-net breaches %d, clock breaches %d, scan breaches %d"
          % (len(untied), len(not_open), len(tie_breaks), len(clock_breaks), len(scan_breaks)))
    if taken:
        missing = sorted(taken - taken_found)
        print("taken spares: %d listed, %d found, %d not in use; %d spares left free in the field"
              % (len(taken), len(taken_found), len(not_in_use),
                 sum(1 for cells in groups.values() for function, _, tied, open_pin in GROUP_CELLS
                     if function in cells and function != "tie_low" and cells[function][0] not in taken)))
        breach(failures, "taken spares missing from the layout", missing)
        breach(failures, "taken spares not in use", not_in_use)
    breach(failures, "spare inputs off the tie-low net", untied)
    breach(failures, "spare outputs not open", not_open)
    breach(failures, "tie-net breaches", tie_breaks)
    breach(failures, "spare flops off an ordinary core_clk leaf", clock_breaks)
    breach(failures, "scan breaches", scan_breaks)

    # CHAINS
    if args.chains_before:
        before = read_chains(args.chains_before)
        after = read_chains(args.chains_after)
        for chain in sorted(set(before) | set(after)):
            old = len(before.get(chain, []))
            new = len(after.get(chain, []))
            print("chain %d: %d flops before, %d after (%+d)" % (chain, old, new, new - old))
            if chain not in before or chain not in after:
                failures.append("chain %d is in only one scan order" % chain)
            elif new - old > MAX_CHAIN_GAIN:
                failures.append("chain %d gains %d flops, above %d" % (chain, new - old, MAX_CHAIN_GAIN))
            if chain < CORE_CLOCK_CHAINS and new > MAX_CORE_CHAIN_LENGTH:
                failures.append("core_clk chain %d holds %d flops, above %d" % (chain, new, MAX_CORE_CHAIN_LENGTH))
        chain_of = {name: chain for chain, names in after.items() for name in names}
        unchained = []
        outside = []
        for group in sorted(groups):
            if "flop" not in groups[group]:
                continue
            flop = groups[group]["flop"][0]
            if flop not in chain_of:
                unchained.append(flop)
            elif chain_of[flop] >= CORE_CLOCK_CHAINS:
                outside.append("%s in chain %d" % (flop, chain_of[flop]))
        breach(failures, "spare flops in no chain", unchained)
        breach(failures, "spare flops outside the core_clk chains", outside)

    if failures:
        print("SPARE FIELD FAIL: " + "; ".join(failures))
        return 1
    print("SPARE FIELD PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, AttributeError) as error:
        print("SPARE FIELD FAIL: could not read the inputs: %s" % error)
        sys.exit(1)
