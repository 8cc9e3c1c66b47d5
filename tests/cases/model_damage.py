#!/usr/bin/env python3
import argparse
import re
import sys

SHIFT_PS = 20.0


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("unbalanced braces")


def timing_group(text, pin, timing_type):
    cell = text.index('cell ("kirkwall")')
    match = re.compile(rf'\n\s*pin\("{re.escape(pin)}"\)\s*\{{').search(text, cell)
    if not match:
        sys.exit(f"no pin {pin} in the model")
    pin_end = group_end(text, match.start())
    for timing in re.finditer(r"\n\s*timing\(\)\s*\{", text[match.start():pin_end]):
        start = match.start() + timing.start()
        end = group_end(text, start)
        if re.search(rf"timing_type\s*:\s*{timing_type}\s*;", text[start:end]):
            return start, end
    sys.exit(f"no {timing_type} arc on pin {pin}")


def shift(values):
    numbers = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group()) + SHIFT_PS:g}", values.group(2))
    return values.group(1) + numbers + values.group(3)


parser = argparse.ArgumentParser()
damage = parser.add_mutually_exclusive_group(required=True)
damage.add_argument("--shift-setup", metavar="PIN")
damage.add_argument("--drop-hold", metavar="PIN")
parser.add_argument("model")
parser.add_argument("output")
args = parser.parse_args()

text = open(args.model).read()
if args.shift_setup:
    start, end = timing_group(text, args.shift_setup, "setup_rising")
    arc = re.sub(r'(values\(")([^)]*)("\))', shift, text[start:end])
    text = text[:start] + arc + text[end:]
else:
    start, end = timing_group(text, args.drop_hold, "hold_rising")
    text = text[:start] + text[end:]
open(args.output, "w").write(text)
