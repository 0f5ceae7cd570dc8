#!/usr/bin/env python3
"""Scan shift simulation of a routed level through every chain."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import expand_buses, read_directions, read_netlist  # noqa: E402

CHAINS = 8
MARGIN = 256


def readers_of(module, directions):
    readers = {}
    outputs = {}
    for name, (master, connections) in module.instances.items():
        pins = directions.get(master, {})
        for pin, net in connections.items():
            if pins.get(pin, "input") == "input":
                readers.setdefault(net, []).append((name, pin))
            else:
                outputs.setdefault(name, {})[pin] = net
    for left, right in module.assigns:
        readers.setdefault(right, []).append(("assign", left))
    return readers, outputs


def next_elements(module, readers, outputs, net, parity):
    """Scan elements fed by net, seen through buffers, inverters and assigns, with their parity."""
    found = []
    visit = [(net, parity)]
    seen = set()
    while visit:
        current, polarity = visit.pop()
        if current in seen:
            continue
        seen.add(current)
        if module.ports.get(current) == "output":
            found.append(("port", current, polarity))
        for name, pin in readers.get(current, []):
            if name == "assign":
                visit.append((pin, polarity))
                continue
            master = module.instances[name][0]
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", name, polarity))
            elif master.startswith(("BUF", "HB")) and pin == "A":
                visit.append((outputs[name]["Y"], polarity))
            elif master.startswith("INV") and pin == "A":
                visit.append((outputs[name]["Y"], polarity ^ 1))
            elif master.startswith("DLL") and pin == "D":
                found.append(("latch", name, polarity))
            elif pin.startswith("scan_in["):
                found.append(("block", (name, pin), polarity))
    return found


def trace(module, directions, blocks, failures):
    """Length, inversion parity and lockup latches of each chain from scan_in[i] to scan_out[i]."""
    readers, outputs = readers_of(module, directions)
    flops = {name for name, (master, _) in module.instances.items() if master.startswith("SDFH")}
    on_chain = set()
    chains = []
    for chain in range(CHAINS):
        net, parity, length, latches, path = f"scan_in[{chain}]", 0, 0, 0, []
        while True:
            found = next_elements(module, readers, outputs, net, parity)
            ends = [entry for entry in found if entry[0] == "port"]
            found = [entry for entry in found if entry[0] != "port"]
            if not found:
                ends = [end for end in ends if end[1].startswith("scan_out[")]
                if [end[1] for end in ends] == [f"scan_out[{chain}]"]:
                    chains.append((length, ends[0][2], latches, path))
                else:
                    failures.append(f"{module.name} chain {chain} stops after {length} flops at net {net}"
                                    f" ({', '.join(end[1] for end in ends) or 'no scan output'})")
                    chains.append(None)
                break
            if len(found) > 1:
                failures.append(f"{module.name} chain {chain} forks after {length} flops at net {net}")
                chains.append(None)
                break
            kind, element, parity = found[0]
            if kind == "flop":
                if element in on_chain:
                    failures.append(f"{module.name} chain {chain} meets {element} a second time")
                    chains.append(None)
                    break
                on_chain.add(element)
                length += 1
                parity ^= 1
                net = outputs[element]["QN"]
            elif kind == "latch":
                latches += 1
                net = outputs[element]["Q"]
            else:
                instance, pin = element
                master, connections = module.instances[instance]
                entered = int(pin[len("scan_in["):-1])
                inner = blocks.get(master)
                if entered != chain or inner is None or inner[chain] is None:
                    failures.append(f"{module.name} chain {chain} enters {instance}/{pin}, which has no traced chain {chain}")
                    chains.append(None)
                    break
                block_length, block_parity, block_latches, _ = inner[chain]
                length += block_length
                parity ^= block_parity
                latches += block_latches
                path.append(instance)
                net = connections.get(f"scan_out[{chain}]")
                if net is None:
                    failures.append(f"{module.name} chain {chain}: {instance}/scan_out[{chain}] is unconnected")
                    chains.append(None)
                    break
    if flops - on_chain:
        failures.append(f"{module.name}: {len(flops - on_chain)} scan flops are on no chain,"
                        f" for example {sorted(flops - on_chain)[0]}")
    return chains


def testbench(module, chains, cycles):
    connections = []
    for port, width in module.buses.items():
        direction = module.ports[f"{port}[{width[1]}]" if width else port]
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif port in ("core_clk", "apb_clk"):
            value = "clock"
        elif port == "scan_en" or port.endswith("rst_n"):
            value = "1'b1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    lengths = ", ".join(str(chain[0] if chain else 0) for chain in chains)
    parities = "".join(str(chain[1] if chain else 0) for chain in reversed(chains))
    return f"""`timescale 1ns/1ps
module scan_tb;
  localparam int CYCLES = {cycles};
  localparam int LENGTH [{CHAINS}] = '{{{lengths}}};
  localparam logic [{CHAINS - 1}:0] PARITY = {CHAINS}'b{parities};

  logic clock = 1'b0;
  logic [{CHAINS - 1}:0] scan_in = '0;
  wire [{CHAINS - 1}:0] scan_out;
  logic [{CHAINS - 1}:0] sent [CYCLES];
  logic [15:0] lfsr [{CHAINS}];
  int errors [{CHAINS}];
  int first [{CHAINS}];

  {module.name} dut (
{(',' + chr(10)).join(connections)}
  );

  // Shift at 100 MHz, rising edges at 5 ns past each 10 ns step
  always #5 clock = ~clock;

  initial begin
    for (int chain = 0; chain < {CHAINS}; chain++) begin
      lfsr[chain] = 16'hace1 ^ 16'(chain * 16'h1111);
      errors[chain] = 0;
      first[chain] = -1;
    end
    #1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < {CHAINS}; chain++) begin
        if (cycle >= LENGTH[chain] && LENGTH[chain] > 0
            && scan_out[chain] !== (sent[cycle - LENGTH[chain]][chain] ^ PARITY[chain])) begin
          if (errors[chain] == 0) begin
            first[chain] = cycle;
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                     sent[cycle - LENGTH[chain]][chain] ^ PARITY[chain]);
          end
          errors[chain]++;
        end
        // A single one walks through the first 64 bits, then the sequence of a 16-bit LFSR follows.
        if (cycle < 64) begin
          scan_in[chain] = (cycle % 16) == chain;
        end else begin
          scan_in[chain] = lfsr[chain][0];
          lfsr[chain] = {{lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]}};
        end
      end
      sent[cycle] = scan_in;
      #10;
    end
    for (int chain = 0; chain < {CHAINS}; chain++) begin
      $display("SCAN chain %0d length %0d checked %0d cycles errors %0d",
               chain, LENGTH[chain], CYCLES - LENGTH[chain], errors[chain]);
    end
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", action="append", required=True, help="final netlist of this level and of each block in it")
    parser.add_argument("--lef", action="append", default=[], help="cell and SRAM LEFs, for pin directions")
    parser.add_argument("--model", action="append", default=[], help="simulation models of cells and SRAMs")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="command that takes a file list, a top and a log")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    for path in args.netlist:
        if not Path(path).is_file():
            sys.exit(f"SCAN FAIL: no netlist {path}")

    modules = {}
    for path in args.netlist:
        modules.update(read_netlist(path))
    expand_buses(modules)
    if args.top not in modules:
        sys.exit(f"SCAN FAIL: no module {args.top} in {' '.join(args.netlist)}")
    directions = read_directions(args.lef)
    for module in modules.values():
        directions[module.name] = module.ports

    # Chains of the blocks first, then of the level
    blocks = {}
    for name, module in modules.items():
        if name != args.top:
            blocks[name] = trace(module, directions, {}, failures)
            for chain, found in enumerate(blocks[name]):
                if found:
                    print(f"scan_shift: {name} chain {chain}: {found[0]} flops, {found[2]} lockup latches")
    chains = trace(modules[args.top], directions, blocks, failures)
    for chain, found in enumerate(chains):
        if found:
            through = f", through {' '.join(found[3])}" if found[3] else ""
            print(f"scan_shift: {args.top} chain {chain}: {found[0]} flops, {found[2]} lockup latches{through},"
                  f" {'inverting' if found[1] else 'not inverting'}")

    # The kit models only the RVT cells, and the three flavours share their function.
    files = []
    for path in args.netlist:
        copy = work / f"{Path(path).stem}_{len(files)}.v"
        text = Path(path).read_text()
        copy.write_text(re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", text))
        files.append(copy.resolve())
    longest = max((chain[0] for chain in chains if chain), default=0)
    cycles = longest + MARGIN
    (work / "scan_tb.sv").write_text(testbench(modules[args.top], chains, cycles))
    listing = work / "files.f"
    listing.write_text("\n".join(str(Path(model).resolve()) for model in args.model) + "\n"
                       + "\n".join(str(path) for path in files) + "\n" + str((work / "scan_tb.sv").resolve()) + "\n")

    log = work / "scan_sim.log"
    status = subprocess.run(args.simulate.split() + [str(listing), "scan_tb", str(log)]).returncode
    text = log.read_text() if log.is_file() else ""
    results = {int(chain): (int(length), int(checked), int(errors)) for chain, length, checked, errors in
               re.findall(r"^SCAN chain (\d+) length (\d+) checked (\d+) cycles errors (\d+)", text, re.M)}
    if status != 0:
        failures.append(f"the simulation ended with status {status}, see {log}")
    for line in re.findall(r"^chain \d+ cycle .*", text, re.M):
        print(f"scan_shift: {line}")
    for chain in range(CHAINS):
        if chains[chain] is None:
            print(f"chain {chain}: FAIL (not traced)")
            continue
        if chain not in results:
            failures.append(f"chain {chain}: no result in {log}")
            continue
        length, checked, errors = results[chain]
        verdict = "PASS" if errors == 0 and checked > 0 and length == chains[chain][0] else "FAIL"
        if verdict == "FAIL":
            failures.append(f"chain {chain}: {errors} wrong bits of {checked}")
        print(f"chain {chain}: length {length}, {checked} bits checked, {errors} wrong: {verdict}")

    for failure in failures:
        print(f"scan_shift: {failure}")
    print(f"SCAN {'FAIL' if failures else 'PASS'} {args.top}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
