#!/usr/bin/env python3
import argparse
import sys

SECTION = "Timing models against flat timing"

parser = argparse.ArgumentParser()
parser.add_argument("damage", choices=["no-section", "unmatched-row", "unparsed-row"])
parser.add_argument("notes")
parser.add_argument("output")
args = parser.parse_args()

text = open(args.notes).read()
heading = f"\n{SECTION}\n{'-' * len(SECTION)}\n"
if heading not in text:
    sys.exit(f"no section '{SECTION}' in {args.notes}")

# The table is the last thing in the notes, so a row is appended at the end.
if args.damage == "no-section":
    text = text.replace(heading, "\nTiming models\n-------------\n", 1)
elif args.damage == "unmatched-row":
    text = text.rstrip("\n") + "\n   * - ``cmd_a_valid``\n     - max\n     - SS\n     - 40 to 50\n     - No such difference.\n"
else:
    text = text.rstrip("\n") + "\n   * - ``cmd_a_valid``\n     - max\n     - SS\n     - forty\n     - A difference that is not a number.\n"
open(args.output, "w").write(text)
