#!/usr/bin/env python3
"""Mean clock arrival at a top's registers, by top-level unit, against a reference build.

Reads the arrival lists that clock_arrivals.tcl writes ("register PIN EARLY LATE" and
"block PIN EARLY LATE", ps) and prints, for the level and for the reference when one is given:
the registers' mean of early and late arrival (the figure from which the port budgets count), the
mean late arrival of each top-level unit's registers, and each hardened block's clock pin.
Any line that does not parse, an empty list, or registers that differ between the two lists fail.
"""
import argparse
import re
import sys
from collections import defaultdict

LINE = re.compile(r"^(register|block) (\S+) (-?\d+(?:\.\d+)?) (-?\d+(?:\.\d+)?)$")


def load(path):
    registers, blocks = {}, {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            found = LINE.match(line)
            if not found:
                raise SystemExit(f"clock_arrivals: {path}:{number}: line not understood: {line[:80]}\nARRIVALS FAIL")
            kind, pin, early, late = found.groups()
            (registers if kind == "register" else blocks)[pin] = (float(early), float(late))
    if not registers:
        raise SystemExit(f"clock_arrivals: {path} lists no register\nARRIVALS FAIL")
    return registers, blocks


def unit(pin):
    """The top-level unit of a register: its first name, with generate indices folded."""
    name = re.sub(r"\[\d+\]", "[*]", pin.split("/")[0])
    parts = name.split(".")
    return ".".join(parts[:2]) if parts[0].startswith("g_") and len(parts) > 1 else parts[0]


def summary(registers):
    mean = sum((early + late) / 2 for early, late in registers.values()) / len(registers)
    units = defaultdict(list)
    for pin, (_, late) in registers.items():
        units[unit(pin)].append(late)
    return mean, {name: (len(values), sum(values) / len(values)) for name, values in units.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals")
    parser.add_argument("--reference", help="the arrival list of the reference build")
    args = parser.parse_args()
    registers, blocks = load(args.arrivals)
    mean, units = summary(registers)
    if args.reference:
        ref_registers, ref_blocks = load(args.reference)
        if set(ref_registers) != set(registers):
            raise SystemExit(f"clock_arrivals: the two lists hold different registers "
                             f"({len(registers)} and {len(ref_registers)})\nARRIVALS FAIL")
        ref_mean, ref_units = summary(ref_registers)
        print(f"mean clock arrival {mean:.1f} ps, reference {ref_mean:.1f} ps, {mean - ref_mean:+.1f} ps "
              f"({len(registers)} registers)")
        print(f"{'unit':32s} {'registers':>9s} {'late':>8s} {'ref':>8s} {'change':>8s}")
        for name in sorted(units, key=lambda name: -units[name][0]):
            count, late = units[name]
            print(f"{name:32s} {count:9d} {late:8.1f} {ref_units[name][1]:8.1f} {late - ref_units[name][1]:+8.1f}")
        for pin in sorted(blocks):
            if pin not in ref_blocks:
                raise SystemExit(f"clock_arrivals: {pin} is not in the reference\nARRIVALS FAIL")
            late, ref_late = blocks[pin][1], ref_blocks[pin][1]
            print(f"{pin:32s} {'block':>9s} {late:8.1f} {ref_late:8.1f} {late - ref_late:+8.1f}")
    else:
        print(f"mean clock arrival {mean:.1f} ps ({len(registers)} registers)")
        for name in sorted(units, key=lambda name: -units[name][0]):
            count, late = units[name]
            print(f"{name:32s} {count:9d} {late:8.1f}")
        for pin in sorted(blocks):
            print(f"{pin:32s} {'block':>9s} {blocks[pin][1]:8.1f}")
    print("ARRIVALS DONE")


if __name__ == "__main__":
    sys.exit(main())
