#!/usr/bin/env python3
"""Fail a flow stage whose misses are not listed as open items, or that leaves
an endpoint unconstrained without a reason."""

import argparse
import fnmatch
import re
import sys

# Each metric, the value at which it fails, and the pending key that may list it.
RULES = [
    ("setup_wns_ns", lambda v: v < 0, "kirkwall:slack:setup/func/*"),
    ("hold_wns_ns", lambda v: v < 0, "kirkwall:slack:hold/func/*"),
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


def read_explained(path):
    explained = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 1)
            if len(fields) < 2:
                raise ValueError("line %d of %s gives no reason: %s" % (number, path, line))
            explained.append(fields[0])
    return explained


def check_unconstrained(path, explained_path, count, final):
    """Every unconstrained endpoint must match an explained pattern. On the
    routed layout every pattern must also match an endpoint, since unread
    inputs become endpoints only once the tree is built."""
    failures = []
    with open(path) as handle:
        endpoints = [line.strip() for line in handle if line.strip()]
    if len(endpoints) != count:
        failures.append("%s lists %d endpoints, the metric counts %d" % (path, len(endpoints), count))
    explained = read_explained(explained_path)
    for endpoint in endpoints:
        if not any(re.fullmatch(pattern, endpoint) for pattern in explained):
            failures.append("unconstrained endpoint %s is not explained in %s" % (endpoint, explained_path))
    for pattern in explained if final else []:
        if not any(re.fullmatch(pattern, endpoint) for endpoint in endpoints):
            failures.append("%s in %s matches no unconstrained endpoint" % (pattern, explained_path))
    if not failures:
        print("met     %-24s %d, all explained in %s" % ("unconstrained_endpoints", count, explained_path))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--metrics", required=True)
    parser.add_argument("--pending", help="the open items; without it none is open")
    parser.add_argument("--unconstrained", required=True, help="the stage's list of unconstrained endpoints")
    parser.add_argument("--explained", required=True, help="patterns of endpoints left unconstrained, with reasons")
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
    pending = read_pending(args.pending) if args.pending else []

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
                failures.append("%s is %g and %s is not in %s" % (name, value, key, args.pending or "the open items (none given)"))
        else:
            print("met     %-24s %g" % (name, value))
    if "unconstrained_endpoints" not in metrics:
        failures.append("unconstrained_endpoints is missing from %s" % args.metrics)
    else:
        try:
            failures += check_unconstrained(args.unconstrained, args.explained,
                                            int(metrics["unconstrained_endpoints"]), args.routed)
        except (OSError, ValueError, re.error) as error:
            failures.append(str(error))
    for failure in failures:
        print("FAIL " + failure)
    print("flow gate: %s" % ("PASS" if not failures else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
