#!/usr/bin/env python3
"""Faulty copies of a routed netlist, to see the project's own checks fail."""

import argparse
import re
from pathlib import Path

SCAN_FLOP = re.compile(r"^ (SDFH\w+) (\\\S+|\w+)\s+\((.*?)\);\n", re.M | re.S)
CELL = re.compile(r"^ (\w+?)_ASAP7_75t_(R|L)( )", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=["remove_flop", "swap_scan_in", "scan_enable_low", "extra_stage", "slvt"], required=True)
    parser.add_argument("--index", type=int, default=100, help="scan flop, counted in file order")
    parser.add_argument("--name", default="u_station.l_data", help="part of the name of the flop that gets an extra stage")
    parser.add_argument("--share", type=float, default=0.4, help="share of RVT and LVT cells made SLVT")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    flops = list(SCAN_FLOP.finditer(text))
    if args.fault == "remove_flop":
        victim = flops[args.index]
        text = text[:victim.start()] + text[victim.end():]
        note = f"removed scan flop {victim.group(2).strip()}"
    elif args.fault == "scan_enable_low":
        victim = flops[args.index]
        enable = re.search(r"\.SE\((.*?)\)", victim.group(0)).group(0)
        text = text[:victim.start()] + victim.group(0).replace(enable, ".SE(1'b0)") + text[victim.end():]
        note = f"tied SE of scan flop {victim.group(2).strip()} low"
    elif args.fault == "extra_stage":
        victim = next(flop for flop in flops if args.name in flop.group(2))
        clock = re.search(r"\.CLK\((.*?)\)", victim.group(0)).group(1)
        data = re.search(r"\.D\((.*?)\)", victim.group(0)).group(1)
        extra = f" DFFHQNx1_ASAP7_75t_R extra_stage (.CLK({clock}),\n    .D({data}),\n    .QN(extra_stage_q));\n"
        text = text[:victim.start()] + extra + victim.group(0).replace(f".D({data})", ".D(extra_stage_q)") + text[victim.end():]
        note = f"put a register in front of {victim.group(2).strip()}"
    elif args.fault == "swap_scan_in":
        # The second flop lies half the file further on, so in another chain's band as a rule.
        first, second = flops[args.index], flops[args.index + len(flops) // 2]
        first_si = re.search(r"\.SI\((.*?)\)", first.group(0)).group(1)
        second_si = re.search(r"\.SI\((.*?)\)", second.group(0)).group(1)
        pieces = [text[:first.start()], first.group(0).replace(f".SI({first_si})", f".SI({second_si})"),
                  text[first.end():second.start()], second.group(0).replace(f".SI({second_si})", f".SI({first_si})"),
                  text[second.end():]]
        text = "".join(pieces)
        note = f"swapped SI of {first.group(2).strip()} and {second.group(2).strip()}"
    else:
        cells = list(CELL.finditer(text))
        count = int(len(cells) * args.share)
        chosen = {cell.start() for cell in cells[::max(1, len(cells) // max(count, 1))][:count]}
        text = CELL.sub(lambda cell: f" {cell.group(1)}_ASAP7_75t_SL " if cell.start() in chosen else cell.group(0), text)
        note = f"renamed {len(chosen)} of {len(cells)} RVT and LVT cells to SLVT"
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    print(f"break_netlist: {note}")


if __name__ == "__main__":
    main()
