#!/usr/bin/env python3
"""Fail a flow stage whose misses are not listed in signoff/pending."""

import argparse
import fnmatch
import re
import sys

# Each metric, the value at which it fails, and the pending key that may list it.
RULES = [
    ("setup_wns_ns", lambda v: v < 0, "kirkwall:slack:setup/func/*"),
    ("hold_wns_ns", lambda v: v < 0, "kirkwall:slack:hold/func/*"),
    ("unconstrained_endpoints", lambda v: v > 0, "flow_unconstrained_endpoints"),
    ("unmatched_constraints", lambda v: v > 0, "kirkwall:sdc"),
    ("illegal_macros", lambda v: v > 0, "kirkwall:macros"),
    ("unconnected_supply_pins", lambda v: v > 0, "kirkwall:grid"),
    ("unplaced_instances", lambda v: v > 0, "kirkwall:placement"),
]
ROUTE_RULES = [
    ("unrouted_nets", lambda v: v > 0, "kirkwall:routing"),
    ("router_violations", lambda v: v > 0, "kirkwall:routing"),
]


def read_pending(path):
    keys = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(key, pending):
    for row in pending:
        if fnmatch.fnmatchcase(key, row) or fnmatch.fnmatchcase(row, key) or key.startswith(row + ":"):
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--metrics", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--routed", action="store_true")
    args = parser.parse_args()

    metrics = {}
    with open(args.metrics) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.match(r"^(\w+)\s+(-?[\d.]+(?:e-?\d+)?)$", line)
            if match is None:
                print("flow gate: FAIL (unparsed line %d of %s: %s)" % (number, args.metrics, line))
                return 1
            metrics[match.group(1)] = float(match.group(2))
    pending = read_pending(args.pending)

    failures = []
    rules = RULES + (ROUTE_RULES if args.routed else [])
    for name, fails, key in rules:
        if name not in metrics:
            failures.append("%s is missing from %s" % (name, args.metrics))
            continue
        value = metrics[name]
        if fails(value):
            if listed(key, pending):
                print("listed  %-24s %g (%s)" % (name, value, key))
            else:
                failures.append("%s is %g and %s is not in %s" % (name, value, key, args.pending))
        else:
            print("met     %-24s %g" % (name, value))
    for failure in failures:
        print("FAIL " + failure)
    print("flow gate: %s" % ("PASS" if not failures else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
