#!/usr/bin/env python3
import argparse
import re
import sys

GROUPS = {
    "fabric": ["fab_*"],
    "command": ["cmd_*"],
    "register": ["reg_*"],
    "lane": ["rx_a_*", "rx_b_*", "tx_a_*", "tx_b_*", "tx_clk_a", "tx_clk_b"],
}
CHECKS = ("setup", "hold", "max", "min")
CORNERS = ("SS", "TT", "FF")
LIMIT_PS = 5.0
SECTION = "Timing models against flat timing"


def fail(message):
    print(f"MODEL CHECK FAIL: {message}")
    sys.exit(1)


# A pattern is a port name with * as wildcard, or a bus range as name[15:8].
def matches(port, pattern):
    bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pattern)
    if bus:
        name, high, low = bus.group(1), int(bus.group(2)), int(bus.group(3))
        bit = re.fullmatch(rf"{name}\[(\d+)\]", port)
        return bool(bit) and min(high, low) <= int(bit.group(1)) <= max(high, low)
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), port) is not None


def group_of(port):
    for group, patterns in GROUPS.items():
        if any(matches(port, pattern) for pattern in patterns):
            return group
    return None


# PORTS OF THE BLOCK
def block_ports(netlist, top):
    ports = []
    inside = False
    for line in open(netlist):
        if re.match(rf"\s*module\s+{re.escape(top)}\b", line):
            inside = True
            continue
        if not inside:
            continue
        match = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*;", line)
        if match:
            direction, _, high, low, name = match.groups()
            ports.append((direction, (int(high), int(low)) if high is not None else None, name))
        elif re.match(r"\s*(wire|assign|endmodule)\b", line) or re.match(r"\s*\w+\s+\S+\s*\(", line):
            break
    if not ports:
        fail(f"no ports of module {top} in {netlist}")
    return ports


def write_wrapper(args):
    ports = block_ports(args.netlist, args.top)
    with open(args.output, "w") as out:
        out.write(f"module {args.wrapper} ({', '.join(name for _, _, name in ports)});\n")
        for direction, width, name in ports:
            bits = f"[{width[0]}:{width[1]}] " if width else ""
            out.write(f"  {direction} {bits}{name};\n")
        out.write(f"\n  {args.top} u_block (\n")
        out.write(",\n".join(f"    .{name}({name})" for _, _, name in ports))
        out.write("\n  );\nendmodule\n")


# COMPARISON CONSTRAINTS
def sdc_commands(path):
    command = ""
    for line in open(path):
        line = line.rstrip("\n")
        if not command and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if line.endswith("\\"):
            command += line[:-1] + " "
            continue
        command += line
        yield command
        command = ""
    if command:
        yield command


def names_only_ports(command):
    objects = re.findall(r"\[get_(\w+)\b", command)
    return bool(objects) and all(kind in ("ports", "clocks") for kind in objects)


def write_constraints(args):
    kept = {"clocks": 0, "budgets": 0, "exceptions": 0, "derates": 0}
    dropped = {"driving cells": 0, "internal exceptions": 0}
    with open(args.output, "w") as out, open(args.derates, "w") as derates, \
            open(args.model_derates, "w") as model_derates:
        for command in sdc_commands(args.sdc):
            verb = command.split()[0]
            if verb in ("create_clock", "create_generated_clock", "set_clock_uncertainty",
                        "set_propagated_clock", "set_case_analysis", "set_load"):
                kept["clocks"] += verb.startswith("create")
                out.write(command + "\n")
            elif verb in ("set_input_delay", "set_output_delay"):
                # The budgets count from the clock port, because the model
                # cannot name the register clock pin of the block.
                command = re.sub(r"-reference_pin\s+\[get_pins\s+\{[^}]*\}\]\s*", "", command)
                if "-reference_pin" in command:
                    fail(f"unparsed reference pin: {command[:160]}")
                kept["budgets"] += 1
                out.write(command + "\n")
            elif verb == "set_driving_cell":
                dropped["driving cells"] += 1
            elif verb in ("set_multicycle_path", "set_max_delay", "set_min_delay", "set_false_path"):
                # Exceptions between internal registers cannot be named on the
                # model, and no port path passes through them.
                if names_only_ports(command):
                    kept["exceptions"] += 1
                    out.write(command + "\n")
                else:
                    dropped["internal exceptions"] += 1
            elif verb == "set_timing_derate":
                kept["derates"] += 1
                derates.write(command + "\n")
                # The model's setup and hold arcs already hold the derates,
                # and its delay arcs do not, so the block instance takes the
                # global derate on cell delays only.
                if "[" not in command:
                    if re.search(r"-(cell_delay|cell_check|net_delay)\b", command):
                        fail(f"unexpected derate: {command}")
                    model_derates.write(command.replace("set_timing_derate", "set_timing_derate -cell_delay", 1) + "\n")
            elif verb == "current_design":
                continue
            else:
                fail(f"unknown command in {args.sdc}: {command[:160]}")
    if kept["clocks"] == 0 or kept["budgets"] == 0 or kept["derates"] == 0:
        fail(f"{args.sdc} gave {kept}")
    print(f"Comparison constraints {args.output}: kept {kept}, dropped {dropped}")


# NOTES TABLE
def notes_rows(path):
    lines = open(path).read().splitlines()
    start = None
    for index, line in enumerate(lines[:-1]):
        if line.strip() == SECTION and set(lines[index + 1].strip()) == {"-"}:
            start = index + 2
    if start is None:
        fail(f"no section '{SECTION}' in {path}")
    end = len(lines)
    for index in range(start, len(lines) - 1):
        if lines[index + 1].strip() and set(lines[index + 1].strip()) <= set("-=~^") \
                and len(lines[index + 1].strip()) == len(lines[index].strip()) and lines[index].strip():
            end = index
            break
    section = lines[start:end]

    table = None
    for index, line in enumerate(section):
        if line.strip().startswith(".. list-table::"):
            table = index
    if table is None:
        fail(f"no list-table in the section '{SECTION}'")

    items = []
    for line in section[table + 1:]:
        if not line.strip() or re.match(r"\s+:[\w-]+:", line):
            continue
        if not line.startswith("   "):
            break
        if re.match(r"\s*\* - ", line):
            items.append([re.sub(r"\s*\* - ", "", line, count=1).strip()])
        elif re.match(r"\s*- ", line) and items:
            items[-1].append(re.sub(r"\s*- ", "", line, count=1).strip())
        elif items:
            items[-1][-1] += " " + line.strip()
        else:
            fail(f"unparsed line in the notes table: {line.strip()}")
    if not items:
        fail("the notes table is empty")

    header, rows = items[0], []
    if [cell.lower() for cell in header] != ["ports", "check", "corner", "difference (ps)", "reason"]:
        fail(f"unexpected header of the notes table: {header}")
    for item in items[1:]:
        if len(item) != 5:
            fail(f"unparsed row of the notes table: {item}")
        patterns = item[0].replace("``", "").split()
        checks = [check.strip() for check in item[1].split(",")]
        corners = [corner.strip() for corner in item[2].split(",")]
        # An untimed row has no difference, every other row a range.
        difference = re.fullmatch(r"(-?\d+(?:\.\d+)?)\s+to\s+(-?\d+(?:\.\d+)?)", item[3].strip())
        untimed_row = checks == ["untimed"] and item[3].strip() == "none"
        if not patterns or not all(check in CHECKS for check in checks) and not untimed_row \
                or not all(corner in CORNERS for corner in corners) or not (difference or untimed_row):
            fail(f"unparsed row of the notes table: {item}")
        bounds = None if untimed_row else tuple(sorted(float(value) for value in difference.groups()))
        rows.append({"patterns": patterns, "checks": checks, "corners": corners,
                     "bounds": bounds, "text": item, "used": False})
    return rows


def explained(rows, port, check, corner, difference):
    for row in rows:
        if check not in row["checks"] or corner not in row["corners"]:
            continue
        if not any(matches(port, pattern) for pattern in row["patterns"]):
            continue
        if difference is None:
            if row["bounds"] is None:
                row["used"] = True
                return True
        elif row["bounds"] is not None and row["bounds"][0] - 0.5 <= difference <= row["bounds"][1] + 0.5:
            row["used"] = True
            return True
    return False


# COMPARISON
def read_slacks(path):
    slacks = {}
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 4 or fields[1] not in CHECKS:
            fail(f"unparsed line in {path}: {line.strip()}")
        value = None if fields[3] == "untimed" else float(fields[3])
        slacks[(fields[0], fields[1])] = (fields[2], value)
    if not slacks:
        fail(f"no slacks in {path}")
    return slacks


def compare(args):
    flat = read_slacks(args.flat)
    model = read_slacks(args.model)
    rows = notes_rows(args.notes)
    ports = block_ports(args.netlist, args.top)

    failures, untimed = [], []
    worst = {}
    for direction, width, name in ports:
        bits = [f"{name}[{bit}]" for bit in range(width[1], width[0] + 1)] if width else [name]
        for port in bits:
            group = group_of(port)
            if group is None:
                continue
            checks = ("setup", "hold") if direction == "input" else ("max", "min")
            for check in checks:
                if (port, check) not in flat or (port, check) not in model:
                    failures.append(f"{port} {check}: missing from the slack lists")
                    continue
                flat_slack = flat[(port, check)][1]
                model_slack = model[(port, check)][1]
                if flat_slack is None or model_slack is None:
                    side = "both sides" if flat_slack is None and model_slack is None else \
                        ("flat timing" if flat_slack is None else "the model")
                    if flat_slack is None and model_slack is None and \
                            explained(rows, port, "untimed", args.corner, None):
                        continue
                    untimed.append(f"{port} {check}: untimed on {side}")
                    continue
                difference = model_slack - flat_slack
                key = (group, check)
                if key not in worst or abs(difference) > abs(worst[key][1]):
                    worst[key] = (port, difference)
                if abs(difference) > LIMIT_PS and not explained(rows, port, check, args.corner, difference):
                    failures.append(f"{port} {check}: model {model_slack:.1f}, flat {flat_slack:.1f}, "
                                    f"difference {difference:+.1f} ps")

    print(f"Model against flat timing at {args.corner} (slack of the model less flat slack, ps)")
    print(f"{'group':10} {'check':6} {'worst difference':>17}  port")
    for (group, check), (port, difference) in sorted(worst.items()):
        print(f"{group:10} {check:6} {difference:+17.1f}  {port}")

    unused = [row for row in rows if args.corner in row["corners"] and not row["used"]]
    for row in unused:
        failures.append(f"notes row matches nothing at {args.corner}: {' | '.join(row['text'])}")
    for line in untimed[:40]:
        print(f"Untimed: {line}")
    if len(untimed) > 40:
        print(f"Untimed: {len(untimed) - 40} more")
    for line in failures[:60]:
        print(f"Unexplained: {line}")
    if len(failures) > 60:
        print(f"Unexplained: {len(failures) - 60} more")
    if failures or untimed:
        fail(f"{len(failures)} unexplained differences or rows, {len(untimed)} untimed checks at {args.corner}")
    print(f"MODEL CHECK PASS at {args.corner}: every difference above {LIMIT_PS:g} ps is explained")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--wrapper", required=True)
    wrapper.add_argument("--output", required=True)

    constraints = commands.add_parser("constraints")
    constraints.add_argument("--sdc", required=True)
    constraints.add_argument("--output", required=True)
    constraints.add_argument("--derates", required=True)
    constraints.add_argument("--model-derates", required=True)

    comparison = commands.add_parser("compare")
    comparison.add_argument("--flat", required=True)
    comparison.add_argument("--model", required=True)
    comparison.add_argument("--notes", required=True)
    comparison.add_argument("--netlist", required=True)
    comparison.add_argument("--top", required=True)
    comparison.add_argument("--corner", required=True, choices=CORNERS)

    args = parser.parse_args()
    {"wrapper": write_wrapper, "constraints": write_constraints, "compare": compare}[args.command](args)


if __name__ == "__main__":
    main()
