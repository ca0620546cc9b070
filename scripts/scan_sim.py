#!/usr/bin/env python3
"""Scan shift simulation of a gate-level netlist."""

import argparse
import json
import os
import random
import re
import subprocess
import sys
import threading
import time

SCAN_FLOP = re.compile(r"^SDF([HL])x")
LATCH = re.compile(r"^D([HL])Lx")
PLAIN_FLOP = re.compile(r"^DFF[HL]Q")
ASYNC_FLOP = re.compile(r"^(DFFASR|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")

# Margin of pattern bits past the longest chain
EXTRA_BITS = 32


class ScanError(Exception):
    pass


def say(text):
    print(f"scan_sim: {text}", flush=True)


def run(command, log_path, timeout, cwd=None, echo=None):
    """Run a tool with its output in a log, and fail on any error or time-out.

    Lines that begin with echo are shown as they come, as the tool's progress.
    """
    started = time.monotonic()
    expired = threading.Event()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, cwd=cwd, text=True)
        except FileNotFoundError:
            raise ScanError(f"{command[0]} is not installed")
        timer = threading.Timer(timeout, lambda: (expired.set(), process.kill()))
        timer.start()
        try:
            for line in process.stdout:
                log.write(line)
                if echo and line.startswith(echo):
                    print(f"  {line.rstrip()}", flush=True)
            process.wait()
        finally:
            timer.cancel()
    if expired.is_set():
        raise ScanError(f"{command[0]} timed out after {timeout} s, see {log_path}")
    if process.returncode != 0:
        with open(log_path) as log:
            tail = log.read().splitlines()[-15:]
        raise ScanError(f"{command[0]} exited with {process.returncode}, see {log_path}:\n" + "\n".join(tail))
    return time.monotonic() - started


class Netlist:
    """The flat netlist as Yosys writes it in JSON, with every net's loads."""

    def __init__(self, path, top):
        with open(path) as handle:
            design = json.load(handle)
        if top not in design["modules"]:
            raise ScanError(f"module {top} missing from {path}")
        module = design["modules"][top]
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.loads = {}
        self.port_of = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if pin not in directions:
                    raise ScanError(f"cell {name} of type {cell['type']} has no direction for pin {pin}")
                if directions[pin] == "input":
                    for bit in bits:
                        self.loads.setdefault(bit, []).append((name, pin))
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    self.port_of.setdefault(bit, []).append((name, index))

    def port_bits(self, name, direction):
        if name not in self.ports:
            raise ScanError(f"port {name} missing from the top")
        if self.ports[name]["direction"] != direction:
            raise ScanError(f"port {name} is not an {direction}")
        return self.ports[name]["bits"]

    def output(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin, [])
        if len(bits) != 1 or isinstance(bits[0], str):
            raise ScanError(f"{cell} pin {pin} is not connected")
        return bits[0]

    def output_pin(self, cell):
        connections = self.cells[cell]["connections"]
        outputs = [pin for pin, direction in self.cells[cell]["port_directions"].items()
                   if direction == "output" and pin in connections]
        if len(outputs) != 1:
            raise ScanError(f"{cell} has {len(outputs)} connected outputs")
        return outputs[0]

    def next_stages(self, bit, scan_out):
        """The scan inputs, latch inputs and scan outputs that a net reaches through repeaters."""
        found = []
        pending = [(bit, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port, index in self.port_of.get(net, []):
                if port == scan_out:
                    found.append(("port", (port, index), inverted))
            for cell, pin in self.loads.get(net, []):
                kind = self.cells[cell]["type"]
                if SCAN_FLOP.match(kind) and pin == "SI":
                    found.append(("flop", cell, inverted))
                elif LATCH.match(kind) and pin == "D":
                    found.append(("latch", cell, inverted))
                elif BUFFER.match(kind) or INVERTER.match(kind):
                    output = self.output(cell, self.output_pin(cell))
                    pending.append((output, inverted ^ bool(INVERTER.match(kind))))
        return found


def trace_chain(netlist, start, end):
    """Follow one chain from its scan input to its scan output and work out its shift delay.

    Time is counted in half periods of the scan clock, with rising edges at even
    counts. Data at the scan input changes in the low phase before edge 0.
    """
    stages = []
    inversions = 0
    changes_at = -1
    net = start
    visited = set()
    while True:
        found = netlist.next_stages(net, end[0])
        if len(found) != 1:
            where = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "no scan input"
            last = stages[-1][1] if stages else "the scan input"
            raise ScanError(f"after {len(stages)} stages ({last}) the path reaches {where}")
        kind, name, inverted = found[0]
        inversions += inverted
        if kind == "port":
            if name != end:
                raise ScanError(f"ends at {name[0]}[{name[1]}], not at {end[0]}[{end[1]}]")
            break
        if name in visited:
            raise ScanError(f"loops back to {name}")
        visited.add(name)
        cell_type = netlist.cells[name]["type"]
        if kind == "flop":
            # A flop takes its input on the next edge of its own kind after the data changed
            falling = SCAN_FLOP.match(cell_type).group(1) == "L"
            edge = changes_at + 1
            while edge % 2 != falling:
                edge += 1
            changes_at = edge
            pin = netlist.output_pin(name)
            inversions += pin == "QN"
        else:
            # A latch passes data that arrives while it is open, and holds it otherwise
            open_high = LATCH.match(cell_type).group(1) == "H"
            edge = changes_at
            while edge % 2 != (not open_high):
                edge += 1
            changes_at = edge
            pin = "Q"
        stages.append((kind, name))
        net = netlist.output(name, pin)
    delay = changes_at // 2 + 1
    return stages, inversions, delay


def region(name, top):
    return name.split(".", 1)[0] if "." in name else top


def write_bench(path, netlist, top, chains, scan_in, scan_out, clocks, settings, cycles, period):
    """A testbench that shifts the pattern file in and writes the scan outputs of every cycle."""
    connections = []
    for name, port in netlist.ports.items():
        width = len(port["bits"])
        if port["direction"] == "output":
            value = "chain_out" if name == scan_out else ""
        elif name == scan_in:
            value = "chain_in"
        elif name in clocks:
            value = "{%d{scan_clock}}" % width if width > 1 else "scan_clock"
        elif name in settings:
            value = f"{width}'d{settings[name]}"
        else:
            value = f"{width}'d0"
        connections.append(f"    .{name}({value})")
    ports = ",\n".join(connections)
    half = period / 2
    quarter = period / 4
    text = f"""// Scan shift testbench, written by scan_sim.py
`timescale 1ns/1ps
module scan_sim_tb;

  logic scan_clock = 1'b0;
  logic [{chains - 1}:0] chain_in = '0;
  wire [{chains - 1}:0] chain_out;
  logic [{chains - 1}:0] pattern [{cycles}];
  integer record;

  {top} dut (
{ports}
  );

  // Record the outputs and drive the next bit in the low phase, then clock
  initial begin
    $readmemb("pattern.mem", pattern);
    record = $fopen("scan_out.txt", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      #{quarter};
      $fwrite(record, "%b\\n", chain_out);
      chain_in = pattern[cycle];
      #{quarter};
      scan_clock = 1'b1;
      #{half};
      scan_clock = 1'b0;
      if (cycle % 1000 == 999) $display("scan_sim_tb: %0d of %0d cycles", cycle + 1, {cycles});
    end
    #{quarter};
    $fwrite(record, "%b\\n", chain_out);
    $fclose(record);
    $display("scan_sim_tb: done");
    $finish;
  end

endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="gate-level netlist, repeatable")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file for pin directions")
    parser.add_argument("--cells", required=True, help="Verilog models of the Liberty cells")
    parser.add_argument("--model", action="append", default=[], help="further Verilog models")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--clock", action="append", required=True, help="clock port driven by the scan clock")
    parser.add_argument("--set", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--period", type=float, default=10.0, help="scan clock period in ns")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    for path in args.netlist + args.liberty + args.model + [args.cells]:
        if not os.path.isfile(path):
            raise ScanError(f"missing file {path}")
    settings = {}
    for item in args.set:
        name, _, value = item.partition("=")
        if not value.isdigit():
            raise ScanError(f"--set {item} is not PORT=VALUE")
        settings[name] = int(value)

    # Flatten the netlists and read them back
    say(f"flattening {args.top} from {', '.join(args.netlist)} with yosys")
    script = os.path.join(work, "flatten.ys")
    with open(script, "w") as handle:
        for path in args.model:
            handle.write(f"read_verilog -lib {os.path.abspath(path)}\n")
        for path in args.liberty:
            handle.write(f"read_liberty -lib -ignore_redef {os.path.abspath(path)}\n")
        for path in args.netlist:
            handle.write(f"read_verilog {os.path.abspath(path)}\n")
        handle.write(f"hierarchy -check -top {args.top}\nflatten\nwrite_json {work}/netlist.json\n")
    seconds = run(["yosys", "-q", "-s", script], os.path.join(work, "yosys.log"), args.timeout)
    netlist = Netlist(os.path.join(work, "netlist.json"), args.top)
    say(f"{len(netlist.cells)} cells after flattening ({seconds:.0f} s)")

    # Trace every chain
    starts = netlist.port_bits(args.scan_in, "input")
    ends = netlist.port_bits(args.scan_out, "output")
    if len(starts) != len(ends):
        raise ScanError(f"{args.scan_in} has {len(starts)} bits and {args.scan_out} {len(ends)}")
    for name in args.clock + list(settings):
        netlist.port_bits(name, "input")
    chains = []
    failures = []
    for chain, start in enumerate(starts):
        try:
            stages, inversions, delay = trace_chain(netlist, start, (args.scan_out, chain))
        except ScanError as error:
            failures.append(f"chain {chain} broken")
            say(f"chain {chain}: FAIL, {error}")
            chains.append(None)
            continue
        flops = [name for kind, name in stages if kind == "flop"]
        latches = len(stages) - len(flops)
        regions = {}
        for name in flops:
            regions[region(name, args.top)] = regions.get(region(name, args.top), 0) + 1
        spread = ", ".join(f"{count} in {name}" for name, count in regions.items())
        say(f"chain {chain}: {args.scan_in}[{chain}] to {args.scan_out}[{chain}], {len(flops)} flops ({spread}), "
            f"{latches} lockup latches, {inversions} inversions, shift delay {delay} cycles")
        chains.append((flops, inversions % 2, delay))
    if None in chains:
        raise ScanError(f"{len(failures)} of {len(starts)} chains could not be traced, no simulation run")
    scan_flops = {name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell["type"])}
    stitched = set(name for flops, _, _ in chains for name in flops)
    left = sorted(scan_flops - stitched)
    say(f"{len(scan_flops)} scan flops in the netlist, {len(left)} on no chain"
        + (f": {' '.join(left[:4])}" if left else ""))
    if left:
        failures.append(f"{len(left)} scan flops on no chain")
    plain = sorted(name for name, cell in netlist.cells.items() if PLAIN_FLOP.match(cell["type"]))
    say(f"{len(plain)} flops without scan and without asynchronous set or reset"
        + (f": {' '.join(plain[:4])}" if plain else ""))
    if plain:
        failures.append(f"{len(plain)} flops without scan")
    kept_out = sum(1 for cell in netlist.cells.values() if ASYNC_FLOP.match(cell["type"]))
    say(f"note: {kept_out} flops with asynchronous set or reset are not scanned")

    # Pattern, a random sequence for each chain, longer than the longest chain
    longest = max(delay for _, _, delay in chains)
    cycles = 2 * longest + EXTRA_BITS
    generator = random.Random(args.seed)
    pattern = [[generator.getrandbits(1) for _ in range(len(chains))] for _ in range(cycles)]
    with open(os.path.join(work, "pattern.mem"), "w") as handle:
        for row in pattern:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    bench = os.path.join(work, "scan_sim_tb.sv")
    write_bench(bench, netlist, args.top, len(chains), args.scan_in, args.scan_out, set(args.clock),
                settings, cycles, args.period)

    # Simulate
    sources = [os.path.abspath(path) for path in [args.cells] + args.model + args.netlist] + [bench]
    record = os.path.join(work, "scan_out.txt")
    if os.path.exists(record):
        os.remove(record)
    say(f"shifting {cycles} cycles at {args.period:g} ns with {args.simulator}")
    if args.simulator == "icarus":
        seconds = run(["iverilog", "-g2012", "-s", "scan_sim_tb", "-o", "scan_sim.vvp"] + sources,
                      os.path.join(work, "compile.log"), args.timeout, cwd=work)
        say(f"compiled in {seconds:.0f} s")
        seconds = run(["vvp", "-n", "scan_sim.vvp"], os.path.join(work, "sim.log"), args.timeout, cwd=work,
                      echo="scan_sim_tb:")
    else:
        seconds = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                       "--x-assign", "unique", "--x-initial", "unique", "-j", "2", "--build-jobs", "2",
                       "--top-module", "scan_sim_tb", "-Mdir", "obj"] + sources,
                      os.path.join(work, "compile.log"), args.timeout, cwd=work)
        say(f"compiled in {seconds:.0f} s")
        seconds = run(["obj/Vscan_sim_tb", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
                      os.path.join(work, "sim.log"), args.timeout, cwd=work, echo="scan_sim_tb:")
    say(f"simulated in {seconds:.0f} s")

    # Compare every chain's output after its traced delay
    with open(record) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    if len(rows) != cycles + 1:
        raise ScanError(f"{record} has {len(rows)} rows, {cycles + 1} expected")
    width = len(chains)
    for chain, (flops, polarity, delay) in enumerate(chains):
        seen = [row[width - 1 - chain] for row in rows]
        expected = [str(pattern[cycle - delay][chain] ^ polarity) for cycle in range(delay, cycles + 1)]
        got = seen[delay:]
        wrong = [cycle for cycle, (bit, want) in zip(range(delay, cycles + 1), zip(got, expected)) if bit != want]
        unknown = sum(1 for bit in got if bit not in "01")
        if not wrong:
            say(f"chain {chain}: PASS, {len(got)} bits out after {delay} cycles, polarity "
                f"{'inverted' if polarity else 'kept'}")
            continue
        # Name the delay and polarity that the output does follow, if any
        actual = "follows no other delay or polarity"
        for other in range(0, cycles - EXTRA_BITS):
            for flip in (0, 1):
                if all(seen[cycle] == str(pattern[cycle - other][chain] ^ flip) for cycle in range(other, cycles + 1)):
                    actual = f"follows a delay of {other} cycles, polarity {'inverted' if flip else 'kept'}"
                    break
            else:
                continue
            break
        say(f"chain {chain}: FAIL, {len(wrong)} of {len(got)} bits wrong and {unknown} unknown, the first at cycle "
            f"{wrong[0]} ({got[wrong[0] - delay]} for {expected[wrong[0] - delay]}), and the output {actual}")
        failures.append(f"chain {chain} wrong")
    if failures:
        raise ScanError(", ".join(failures))
    say(f"PASS, {width} chains")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ScanError as error:
        say(f"FAIL, {error}")
        sys.exit(1)
    except Exception as error:  # a check that cannot run fails
        say(f"FAIL, could not run: {error!r}")
        sys.exit(2)
