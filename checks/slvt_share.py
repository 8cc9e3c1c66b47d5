#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter

SLVT_LIMIT_PCT = 25.0

FLAVOURS = [
    ("_ASAP7_75t_SL", "SLVT"),
    ("_ASAP7_75t_R", "RVT"),
    ("_ASAP7_75t_L", "LVT"),
]

# Taps, fill and decap carry no logic, so they are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

VERILOG_WORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
    "supply0", "supply1", "tri", "parameter", "localparam", "defparam",
}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def def_masters(text):
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        return None
    return [match.group(1) for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)]


def netlist_masters(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    masters = []
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                             text, re.M | re.S):
        if match.group(1) not in VERILOG_WORDS:
            masters.append(match.group(1))
    return masters


def flavour(master):
    for suffix, name in FLAVOURS:
        if master.endswith(suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed or routed DEF, or a flat gate-level netlist")
    parser.add_argument("--limit-pct", type=float, default=SLVT_LIMIT_PCT)
    args = parser.parse_args()

    try:
        text = read_text(args.design)
    except OSError as error:
        print(f"SLVT FAIL: cannot read {args.design}: {error}")
        return 1

    if args.design.endswith((".def", ".def.gz")):
        masters = def_masters(text)
        if masters is None:
            print(f"SLVT FAIL: {args.design} has no COMPONENTS section")
            return 1
    else:
        masters = netlist_masters(text)

    counts = Counter()
    physical = Counter()
    other = Counter()
    for master in masters:
        kind = flavour(master)
        if PHYSICAL.match(master):
            physical[master] += 1
        elif kind:
            counts[kind] += 1
        else:
            other[master] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"SLVT FAIL: no standard cell found in {args.design}")
        return 1

    # REPORT
    print(f"Threshold flavours in {args.design}")
    print(f"{'flavour':<8} {'cells':>8} {'share':>8}")
    for _, name in FLAVOURS:
        print(f"{name:<8} {counts[name]:>8} {100.0 * counts[name] / total:>7.1f}%")
    print(f"{'total':<8} {total:>8}")
    print(f"Left out: {sum(physical.values())} taps, fill and decap cells"
          f" ({', '.join(sorted(physical)) or 'none'})")
    if other:
        print(f"Left out: {sum(other.values())} cells of no flavour ({', '.join(sorted(other))})")

    share = 100.0 * counts["SLVT"] / total
    if share > args.limit_pct:
        print(f"SLVT FAIL: {share:.1f}% of the cells are SLVT, above {args.limit_pct:g}%")
        return 1
    print(f"SLVT PASS: {share:.1f}% of the cells are SLVT, at most {args.limit_pct:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
