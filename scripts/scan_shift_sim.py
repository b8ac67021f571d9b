#!/usr/bin/env python3
"""Scan shift check of a gate netlist: trace the chains, then shift a pattern through them."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict

CHAIN_COUNT = 16
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LIBS = [
    "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
]
MACRO_LIBS = [
    os.path.join(KIT, "lib", "NLDM", "fakeram_256x128.lib"),
    os.path.join(KIT, "lib", "NLDM", "fakeram_256x64.lib"),
    os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "views", "thermal_droop_sensor_tt.lib"),
]

# Yosys leaves the clock gate out (its Liberty has no function), so it is written here.
CLOCK_GATE = """module {name}(CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latched;
  always @*
    if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


class CheckError(Exception):
    pass


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# Netlist
def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"no netlist at {path}")
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"^\s*module\s+(\S+)\s*\(", text, re.M)
    if not header:
        raise CheckError(f"no module in {path}")
    top = header.group(1)
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
        direction, msb, lsb, names = match.groups()
        for name in names.split(","):
            ports[unescape(name)] = (direction, None if msb is None else (int(msb), int(lsb)))
    aliases = {}
    for match in re.finditer(r"^\s*assign\s+(\S+(?: )?)\s*=\s*(\S+(?: )?)\s*;", text, re.M):
        aliases[unescape(match.group(1))] = unescape(match.group(2))
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        spans = {}
        for pin in pin_pattern.finditer(body):
            net = unescape(pin.group(2))
            pins[pin.group(1)] = aliases.get(net, net)
            spans[pin.group(1)] = (match.start(3) + pin.start(2), match.start(3) + pin.end(2))
        instances.append({"name": unescape(name), "master": master, "pins": pins, "spans": spans})
    return text, top, ports, instances


# Cell models: RVT models from the TT Liberty, renamed for the L and SL flavours
def write_models(instances, build):
    masters = sorted({inst["master"] for inst in instances})
    cell_dir = os.path.join(KIT, "lib", "NLDM")
    raw = os.path.join(build, "kit_cells_rvt.v")
    script = "read_liberty -ignore_miss_func " + " ".join(os.path.join(cell_dir, lib) for lib in CELL_LIBS)
    result = subprocess.run(["yosys", "-q", "-p", f"{script}; write_verilog -noattr {raw}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError("yosys could not read the cell Liberty: " + result.stderr.strip()[-400:])
    with open(raw) as handle:
        rvt = {m.group(1): m.group(0) for m in re.finditer(r"^module (\S+)\(.*?^endmodule\n", handle.read(), re.M | re.S)}

    macros = read_macro_libs()
    models = []
    directions = {}
    repeaters = {}
    for master in masters:
        flavour = re.match(r"(\w+)_ASAP7_75t_(R|L|SL)$", master)
        base = f"{flavour.group(1)}_ASAP7_75t_R" if flavour else None
        if base in rvt:
            text = rvt[base].replace(f"module {base}(", f"module {master}(", 1)
        elif flavour and flavour.group(1).startswith("ICG"):
            text = CLOCK_GATE.format(name=master)
        elif master in macros:
            text = macro_stub(master, macros[master])
        elif all(not inst["pins"] for inst in instances if inst["master"] == master):
            text = f"module {master}();\nendmodule\n"
        else:
            raise CheckError(f"no model for {master}")
        models.append(text)
        directions[master] = {n: d for d, n in re.findall(r"^\s*(input|output)\s*(?:\[[^\]]*\])?\s*(\w+);", text, re.M)}
        repeaters[master] = repeater_kind(text, directions[master])
    path = os.path.join(build, "cells.v")
    with open(path, "w") as handle:
        handle.write("// Cell models for the scan shift simulation, written by scripts/scan_shift_sim.py\n")
        handle.writelines(models)
    return path, directions, repeaters


def repeater_kind(text, pins):
    """0 for a buffer, 1 for an inverter, None for anything else."""
    if sorted(pins.items()) != [("A", "input"), ("Y", "output")]:
        return None
    assigns = dict(re.findall(r"^\s*assign\s+(\w+)\s*=\s*([^;]+);", text, re.M))
    inverted = 0
    signal = "Y"
    for _ in range(8):
        expression = assigns.get(signal, "").strip()
        if expression.startswith("~"):
            inverted ^= 1
            expression = expression[1:].strip()
        if expression == "A":
            return inverted
        if expression not in assigns:
            return None
        signal = expression
    return None


def read_macro_libs():
    cells = {}
    for path in MACRO_LIBS:
        if not os.path.exists(path):
            raise CheckError(f"missing macro Liberty {path}")
        with open(path) as handle:
            text = handle.read()
        widths = {}
        stack = []
        current = None
        for token in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;{}]+);", text):
            if token.group(1):
                stack.append([token.group(1), token.group(2).strip().strip('"'), {}])
                if token.group(1) == "cell":
                    current = cells.setdefault(token.group(2).strip().strip('"'), [])
            elif token.group(0) == "}":
                if not stack:
                    continue
                kind, name, attributes = stack.pop()
                if kind == "type" and "bit_width" in attributes:
                    widths[name] = int(attributes["bit_width"])
                if kind in ("pin", "bus") and current is not None and len(stack) >= 1 and stack[-1][0] == "cell":
                    width = widths.get(attributes.get("bus_type", ""), 1) if kind == "bus" else 1
                    current.append((name, attributes.get("direction", "input"), width))
            elif stack:
                stack[-1][2][token.group(3)] = token.group(4).strip().strip('"')
    return cells


def macro_stub(name, pins):
    lines = [f"module {name}(" + ", ".join(pin for pin, _, _ in pins) + ");"]
    for pin, direction, width in pins:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {direction} {vector}{pin};")
        if direction == "output":
            lines.append(f"  assign {pin} = {width}'d0;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Chains
def build_connectivity(instances, directions):
    loads = defaultdict(list)
    for index, inst in enumerate(instances):
        pins = directions[inst["master"]]
        for pin, net in inst["pins"].items():
            if pins.get(pin) == "input" and net:
                loads[net].append((index, pin))
    return loads


def follow(net, loads, instances, repeaters):
    """Scan targets reached from a net through buffers and inverters, with their inversion."""
    targets = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            targets.append(("port", net, inverted))
        for index, pin in loads.get(net, []):
            inst = instances[index]
            master = inst["master"]
            kind = repeaters.get(master)
            if kind is not None:
                stack.append((inst["pins"].get("Y", ""), inverted ^ kind))
            elif master.startswith("SDF") and pin == "SI":
                targets.append(("flop", index, inverted))
            elif re.match(r"D[HL]Lx", master) and pin == "D":
                targets.append(("latch", index, inverted))
    return targets


def trace_chain(chain, loads, instances, repeaters):
    net = f"scan_in[{chain}]"
    flops = []
    latches = 0
    inversion = 0
    visited = set()
    while True:
        targets = follow(net, loads, instances, repeaters)
        if len(targets) != 1:
            where = instances[flops[-1]]["name"] if flops else f"scan_in[{chain}]"
            found = "nothing" if not targets else f"{len(targets)} scan inputs"
            raise CheckError(f"chain {chain} untraceable after {len(flops)} flops: {where} reaches {found}")
        kind, target, inverted = targets[0]
        inversion ^= inverted
        if kind == "port":
            if target != f"scan_out[{chain}]":
                raise CheckError(f"chain {chain} ends on {target}")
            return flops, latches, inversion
        if target in visited:
            raise CheckError(f"chain {chain} loops at {instances[target]['name']}")
        visited.add(target)
        if kind == "flop":
            flops.append(target)
            inversion ^= 1
            net = instances[target]["pins"].get("QN", "")
        else:
            latches += 1
            net = instances[target]["pins"].get("Q", "")


def check_scan_enable(loads, instances, repeaters):
    """Every scan flop's SE must follow scan_en without inversion."""
    reached = {}
    stack = [("scan_en", 0)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for index, pin in loads.get(net, []):
            inst = instances[index]
            kind = repeaters.get(inst["master"])
            if kind is not None:
                stack.append((inst["pins"].get("Y", ""), inverted ^ kind))
            elif pin == "SE":
                reached[index] = inverted
    return [inst["name"] for index, inst in enumerate(instances)
            if inst["master"].startswith("SDF") and reached.get(index) != 0]


# Testbench
def write_testbench(path, top, ports, lengths, inversions, cycles, seed):
    drive = {"test_mode": 1, "scan_en": 1, "core_rst_n": 1, "presetn": 1}
    lines = ["// Shift testbench written by scripts/scan_shift_sim.py", "module scan_shift_tb;"]
    connections = []
    for name, (direction, bits) in sorted(ports.items()):
        vector = f"[{bits[0]}:{bits[1]}] " if bits else ""
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {vector}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines += [
        f"  integer length [0:{CHAIN_COUNT - 1}];",
        f"  integer inversion [0:{CHAIN_COUNT - 1}];",
        f"  integer checked [0:{CHAIN_COUNT - 1}];",
        f"  integer errors [0:{CHAIN_COUNT - 1}];",
        f"  integer first_error [0:{CHAIN_COUNT - 1}];",
        f"  reg [{CHAIN_COUNT - 1}:0] applied [1:{cycles}];",
        "  reg [31:0] state;",
        "  reg expected;",
        "  integer cycle;",
        "  integer chain;",
        "",
        "  initial begin",
    ]
    for name, (direction, bits) in sorted(ports.items()):
        if direction == "input" and name != "scan_in":
            lines.append(f"    {name} = {drive.get(name, 0)};")
    lines.append("    scan_in = 0;")
    for chain in range(CHAIN_COUNT):
        lines.append(f"    length[{chain}] = {lengths[chain]}; inversion[{chain}] = {inversions[chain]};"
                     f" checked[{chain}] = 0; errors[{chain}] = 0; first_error[{chain}] = 0;")
    lines += [
        f"    state = 32'd{seed};",
        "    #10;",
        f"    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin",
        "      state = state ^ (state << 13);",
        "      state = state ^ (state >> 17);",
        "      state = state ^ (state << 5);",
        f"      scan_in = state[{CHAIN_COUNT - 1}:0];",
        "      applied[cycle] = scan_in;",
        "      #2 scan_clk = 1;",
        "      #5 scan_clk = 0;",
        "      #3;",
        f"      for (chain = 0; chain < {CHAIN_COUNT}; chain = chain + 1) begin",
        "        if (cycle >= length[chain]) begin",
        "          expected = applied[cycle - length[chain] + 1][chain] ^ inversion[chain];",
        "          checked[chain] = checked[chain] + 1;",
        "          if (scan_out[chain] !== expected) begin",
        "            if (errors[chain] == 0) first_error[chain] = cycle;",
        "            errors[chain] = errors[chain] + 1;",
        "          end",
        "        end",
        "      end",
        "    end",
        f"    for (chain = 0; chain < {CHAIN_COUNT}; chain = chain + 1)",
        '      $display("chain %0d checked %0d errors %0d first_error %0d", chain, checked[chain], errors[chain], first_error[chain]);',
        f'    $display("shift done after %0d cycles", {cycles});',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def simulate(simulator, build, files, threads):
    if simulator == "verilator":
        objects = os.path.join(build, "obj")
        shutil.rmtree(objects, ignore_errors=True)
        compile_command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
                           "--top-module", "scan_shift_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                           "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-COMBDLY", "-Wno-LATCH",
                           "--x-assign", "unique", "--x-initial", "unique", "-O1",
                           "-j", str(threads), "--build-jobs", str(threads), "-Mdir", objects] + files
        run_command = [os.path.join(objects, "Vscan_shift_tb"), "+verilator+rand+reset+2"]
    else:
        image = os.path.join(build, "scan_shift.vvp")
        compile_command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image] + files
        run_command = ["vvp", "-n", image]
    with open(os.path.join(build, "compile.log"), "w") as log:
        result = subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckError(f"{simulator} could not build the simulation (see {build}/compile.log)")
    result = subprocess.run(run_command, capture_output=True, text=True)
    with open(os.path.join(build, "simulation.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0 or "shift done" not in result.stdout:
        raise CheckError(f"{simulator} run did not finish (see {build}/simulation.log)")
    outcome = {}
    for match in re.finditer(r"chain (\d+) checked (\d+) errors (\d+) first_error (\d+)", result.stdout):
        outcome[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    return outcome


# Broken copy for the failing-input demonstration
def write_broken(text, instances, chains, fault, path):
    chain = 7
    flop = instances[chains[chain][len(chains[chain]) // 2]]
    pin = "SI" if fault == "cut" else "CLK"
    start, end = flop["spans"][pin]
    with open(path, "w") as handle:
        handle.write(text[:start] + "1'b0" + text[end:])
    print(f"{path}: {pin} of {flop['name']} (chain {chain}) tied to 0")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--build", default="build/scan/sim")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--chains", help="chain file from flow/scan_stitch.tcl to compare the traced order with")
    parser.add_argument("--seed", type=int, default=2463534242)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--break", dest="fault", choices=["cut", "clock"],
                        help="write a broken copy of the netlist to --output instead of checking")
    parser.add_argument("--output")
    arguments = parser.parse_args()

    start = time.time()
    os.makedirs(arguments.build, exist_ok=True)
    try:
        text, top, ports, instances = read_netlist(arguments.netlist)
        model_file, directions, repeaters = write_models(instances, arguments.build)
        loads = build_connectivity(instances, directions)

        scan_inputs = ports.get("scan_in", (None, None))[1]
        scan_outputs = ports.get("scan_out", (None, None))[1]
        for name, bits in (("scan_in", scan_inputs), ("scan_out", scan_outputs)):
            if bits is None or bits[0] - bits[1] + 1 != CHAIN_COUNT:
                raise CheckError(f"{name} is not {CHAIN_COUNT} bits wide, so there are not {CHAIN_COUNT} chains")

        chains, latches, inversions = [], [], []
        for chain in range(CHAIN_COUNT):
            flops, chain_latches, inversion = trace_chain(chain, loads, instances, repeaters)
            chains.append(flops)
            latches.append(chain_latches)
            inversions.append(inversion)
        trace_time = time.time() - start

        if arguments.fault:
            write_broken(text, instances, chains, arguments.fault, arguments.output)
            return 0

        on_chain = defaultdict(int)
        for flops in chains:
            for index in flops:
                on_chain[index] += 1
        scan_flops = [index for index, inst in enumerate(instances) if inst["master"].startswith("SDF")]
        missing = [instances[index]["name"] for index in scan_flops if on_chain[index] != 1]
        if missing:
            raise CheckError(f"{len(missing)} scan flops on no chain, first {missing[0]}")
        wrong_enable = check_scan_enable(loads, instances, repeaters)
        if wrong_enable:
            raise CheckError(f"{len(wrong_enable)} scan flops whose SE does not follow scan_en, first {wrong_enable[0]}")

        if arguments.chains:
            listed = read_chain_file(arguments.chains)
            for chain in range(CHAIN_COUNT):
                traced = [instances[index]["name"] for index in chains[chain]]
                if traced != listed.get(chain):
                    raise CheckError(f"chain {chain} differs from {arguments.chains}")

        lengths = [len(flops) for flops in chains]
        cycles = max(lengths) + 256
        bench = os.path.join(arguments.build, "scan_shift_tb.sv")
        write_testbench(bench, top, ports, lengths, inversions, cycles, arguments.seed)
        outcome = simulate(arguments.simulator, arguments.build, [model_file, arguments.netlist, bench],
                           arguments.threads)
    except CheckError as error:
        print(f"scan shift FAIL: {error}")
        return 1

    failures = 0
    print(f"{'chain':>5} {'length':>6} {'lockups':>7} {'inversion':>9} {'checked':>7} {'errors':>6}  result")
    for chain in range(CHAIN_COUNT):
        checked, errors, first_error = outcome.get(chain, (0, -1, 0))
        passed = chain in outcome and errors == 0 and checked >= 256
        failures += not passed
        note = "pass" if passed else (f"FAIL (first at cycle {first_error})" if errors > 0 else "FAIL")
        print(f"{chain:>5} {lengths[chain]:>6} {latches[chain]:>7} {inversions[chain]:>9} {checked:>7} {errors:>6}  {note}")
    elapsed = time.time() - start
    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"scan shift {verdict}: {CHAIN_COUNT - failures} of {CHAIN_COUNT} chains, {sum(lengths)} flops, "
          f"{sum(latches)} lockup latches, {cycles} cycles on {arguments.simulator}, "
          f"trace {trace_time:.0f} s, total {elapsed:.0f} s")
    return 0 if failures == 0 else 1


def read_chain_file(path):
    if not os.path.isfile(path):
        raise CheckError(f"no chain file at {path}")
    chains = defaultdict(list)
    chain = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain":
                chain = int(fields[1])
            elif fields[0] == "flop":
                chains[chain].append(fields[1].replace("\\", ""))
    return chains


if __name__ == "__main__":
    sys.exit(main())
