#!/usr/bin/env python3
"""Turns output ports of a flat netlist's top module into internal wires."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"equiv_strip_ports: no module {args.top} in {args.netlist}")
body_end = text.find("endmodule", header.end())

ports = [port.strip() for port in header.group(1).split(",")]
for name in args.port:
    if name not in ports:
        sys.exit(f"equiv_strip_ports: {args.top} has no port {name}")
kept = ", ".join(port for port in ports if port not in args.port)

body = text[header.end():body_end]
for name in args.port:
    body, count = re.subn(r"^(\s*)output(\s+(?:\[[^]]*\]\s*)?" + re.escape(name) + r"\s*;)",
                          r"\1wire\2", body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"equiv_strip_ports: no output declaration of {name}")

with open(args.output, "w") as result:
    result.write(text[:header.start(1)] + kept + ");" + body + text[body_end:])
