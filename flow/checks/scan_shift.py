#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Scan shift simulation of a level's netlist
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import scan_cells
from scan_netlist import Netlist, Tracer, SCAN_FLOP, ASYNC_FLOP, PLAIN_FLOP

PROJECT_ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
OWN_MODELS = {
    "ICGx1_ASAP7_75t_R": "tb/models/icg_cell.sv",
    "fakeram_256x64":    "tb/models/fakeram_256x64.sv",
}
TIED_PORTS = ("clk", "ctl_clk", "rst_n", "ctl_rst_n", "scan_en", "test_mode", "scan_in", "scan_out")

# Detection needs this many compared bits beyond the longest chain
MARGIN = 256

UNTRACED = "the chain did not trace"

failures = []


def report(passed, message):
    print(f"{'PASS' if passed else 'FAIL'}  {message}", flush=True)
    if not passed:
        failures.append(message)


def settings_chains(level):
    """Chain index to clock, from the level's flow settings."""
    with open(os.path.join(PROJECT_ROOT, "flow", f"{level}.tcl")) as handle:
        match = re.search(r"set scan_chains \{([^}]*)\}", handle.read())
    words = match.group(1).split()
    return {int(words[index]): words[index + 1] for index in range(0, len(words), 2)}


# ============================================================================
# Broken netlist of a case
# ============================================================================

def flop_at(tracer, chain, position):
    flops = tracer.trace(chain)[0]
    target = flops[position]
    if isinstance(target, tuple):
        raise SystemExit(f"scan_shift: position {position} of chain {chain} is a tile, not a flop")
    return target


def si_span(netlist, instance):
    match = re.compile(r"\.SI\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)").search(netlist.text, instance.start, instance.end)
    return match.start(1), match.end(1)


def apply_case(netlist, tracer, case, path):
    edits = []
    first = flop_at(tracer, case["chain"], case["position"])
    if case["change"] == "cut":
        edits.append((si_span(netlist, first), "1'b0"))
    elif case["change"] == "swap":
        second = flop_at(tracer, case["other_chain"], case["other_position"])
        first_span = si_span(netlist, first)
        second_span = si_span(netlist, second)
        edits.append((first_span, netlist.text[second_span[0]:second_span[1]]))
        edits.append((second_span, netlist.text[first_span[0]:first_span[1]]))
    else:
        raise SystemExit(f"scan_shift: unknown change '{case['change']}'")

    text = netlist.text
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + " " + text[end:]
    with open(path, "w") as handle:
        handle.write(text)
    names = ", ".join(instance.name for instance in ([first] if case["change"] == "cut" else [first, second]))
    print(f"scan_shift: case {case['change']} at {names}, netlist {path}")


# ============================================================================
# Structure
# ============================================================================

def trace_level(netlist, level, macro_chains, tile_names):
    """Trace every chain. Returns {chain: (length, inversions)} of good chains."""
    tracer = Tracer(netlist, macro_chains)
    clocks = settings_chains(level)
    chains = {}
    on_chain = set()
    scan_flops = [instance for instance in netlist.instances if SCAN_FLOP.match(instance.cell)]

    for index in sorted(clocks):
        flops, length, inversions, end, problem = tracer.trace(index)
        if problem:
            report(False, f"chain {index} traced: {problem}")
            continue
        if end != index:
            report(False, f"chain {index} traced: ends at scan_out[{end}]")
            continue

        own = [flop for flop in flops if not isinstance(flop, tuple)]
        tiles = [flop for flop in flops if isinstance(flop, tuple)]
        on_chain.update(flop.name for flop in own)

        seen = {tracer.clock_of(flop.pins.get("CLK")) for flop in own}
        seen |= {tracer.clock_of(tile.pins.get("clk")) for tile, _ in tiles}
        expected_tiles = tile_names if clocks[index] == "clk" else []
        tile_order = [tile.name for tile, _ in tiles]
        tiles_first = all(isinstance(flop, tuple) for flop in flops[:len(tiles)])

        problems = []
        if seen != {clocks[index]}:
            problems.append(f"clocks {', '.join(sorted(str(clock) for clock in seen))} against {clocks[index]}")
        if tile_order != expected_tiles:
            problems.append(f"passes tiles {tile_order or 'none'} against {expected_tiles or 'none'}")
        elif not tiles_first:
            problems.append("own flops stand before the tiles")
        if problems:
            report(False, f"chain {index} traced: {'; '.join(problems)}")
            continue

        chains[index] = (length, inversions)
        through = f", through {len(tiles)} tiles" if tiles else ""
        report(True, f"chain {index} traced on {clocks[index]}: {length} flops{through}, "
                     f"{'inverting' if inversions % 2 else 'not inverting'}")

    # A tile output that feeds nothing explains a chain that skips the tiles
    for tile_name in tile_names:
        tile = netlist.by_name[tile_name]
        for index in macro_chains.get(tile.cell, {}):
            net = tile.pins.get(f"scan_out[{index}]")
            if net is None or not tracer.sinks(net):
                report(False, f"chain {index} at {tile_name}/scan_out[{index}]: reaches no SI pin, tile or scan output")

    off_chain = [flop.name for flop in scan_flops if flop.name not in on_chain]
    report(not off_chain, f"every scan flop on a traced chain ({len(scan_flops) - len(off_chain)} of {len(scan_flops)})"
           + (f", off: {', '.join(off_chain[:3])}" if off_chain else ""))

    plain = [instance for instance in netlist.instances
             if PLAIN_FLOP.match(instance.cell) and not ASYNC_FLOP.match(instance.cell)]
    report(not plain, f"no flop without scan ({len(plain)} found"
           + (f": {', '.join(instance.name for instance in plain[:3])})" if plain else ")"))
    return chains, tracer


# ============================================================================
# Simulation
# ============================================================================

def write_dut(netlist, path):
    connections = []
    for port, (direction, width) in sorted(netlist.ports.items()):
        if port in TIED_PORTS:
            connections.append(f"    .{port} ({port})")
        elif direction == "input":
            connections.append(f"    .{port} ('0)")
        else:
            connections.append(f"    .{port} ()")
    chains = len(netlist.port_bits("scan_in"))
    with open(path, "w") as handle:
        handle.write(
            "module scan_dut (\n"
            "  input  logic clk,\n  input  logic ctl_clk,\n  input  logic rst_n,\n  input  logic ctl_rst_n,\n"
            "  input  logic scan_en,\n  input  logic test_mode,\n"
            f"  input  logic [{chains - 1}:0] scan_in,\n  output logic [{chains - 1}:0] scan_out\n);\n"
            f"  {netlist.name} u_level (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")
    return chains


def simulate(netlists, top, work, cycles, seed, jobs):
    cells = set()
    for netlist in netlists:
        cells |= {instance.cell for instance in netlist.instances}
    cells -= {netlist.name for netlist in netlists}
    cells -= set(OWN_MODELS)
    missing = scan_cells.write_models(cells, os.path.join(work, "cells.v"))
    if missing:
        report(False, f"cell models for every cell (none for {', '.join(missing)})")
        return None

    chains = write_dut(top, os.path.join(work, "scan_dut.sv"))
    generator = random.Random(seed)
    stimulus = ["".join(generator.choice("01") for _ in range(chains)) for _ in range(cycles)]
    with open(os.path.join(work, "stimulus.txt"), "w") as handle:
        handle.write("\n".join(stimulus) + "\n")

    # The tiles are built once as a hierarchical block. Flattened, the eight
    # copies keep Verilator in its scheduling for more than 25 minutes.
    options = []
    sources = []
    if len(netlists) > 1:
        with open(os.path.join(work, "blocks.vlt"), "w") as handle:
            handle.write("`verilator_config\n")
            for netlist in netlists[:-1]:
                handle.write(f'hier_block -module "{netlist.name}"\n')
        options.append("--hierarchical")
        sources.append(os.path.join(work, "blocks.vlt"))

    sources += [os.path.join(work, "cells.v")]
    sources += [os.path.join(PROJECT_ROOT, path) for path in OWN_MODELS.values()]
    sources += [netlist.path for netlist in netlists]
    sources += [os.path.join(work, "scan_dut.sv"), os.path.join(PROJECT_ROOT, "flow", "checks", "scan_shift_tb.sv")]
    build = ["verilator", "--binary", "--timing", "--threads", "1", "-j", str(jobs)] + options + ["--top-module", "scan_shift_tb",
             f"-GCHAINS={chains}", f"-GCYCLES={cycles}", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Mdir", os.path.join(work, "obj")] + sources
    start = time.time()
    with open(os.path.join(work, "build.log"), "w") as log:
        result = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT)
    print(f"scan_shift: Verilator build {time.time() - start:.0f} s", flush=True)
    if result.returncode != 0:
        report(False, f"Verilator builds the bench (see {work}/build.log)")
        return None

    start = time.time()
    response_path = os.path.join(work, "response.txt")
    run = [os.path.join(work, "obj", "Vscan_shift_tb"), f"+stimulus={os.path.join(work, 'stimulus.txt')}",
           f"+response={response_path}"]
    with open(os.path.join(work, "run.log"), "w") as log:
        result = subprocess.run(run, stdout=log, stderr=subprocess.STDOUT)
    print(f"scan_shift: {cycles} shift cycles in {time.time() - start:.0f} s", flush=True)
    with open(response_path) as handle:
        response = [line.strip() for line in handle if line.strip()]
    if result.returncode != 0 or len(response) != cycles + 1:
        report(False, f"the simulation ran all {cycles} cycles (see {work}/run.log)")
        return None

    # Strings are most significant bit first; chain k is character chains - 1 - k
    inputs = ["".join(line[chains - 1 - k] for line in stimulus) for k in range(chains)]
    outputs = ["".join(line[chains - 1 - k] for line in response) for k in range(chains)]
    return inputs, outputs


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def detect(sent, received, window):
    """Lengths and polarities under which the first window of samples matches."""
    sent_inverted = invert(sent)
    matches = []
    for length in range(1, window - MARGIN + 1):
        observed = received[length:window]
        if observed == sent[:window - length]:
            matches.append((length, 0))
        elif observed == sent_inverted[:window - length]:
            matches.append((length, 1))
    return matches


def check_chain(index, sent, received, window, expected):
    matches = detect(sent, received, window)
    if len(matches) != 1:
        found = "no length" if not matches else f"{len(matches)} lengths"
        report(False, f"chain {index} shifted: {found} delivers the first pattern within {window} cycles")
        return None
    length, polarity = matches[0]

    # The second pattern and the rest of the first must match exactly
    expected_bits = sent if polarity == 0 else invert(sent)
    errors = sum(1 for sample in range(window, len(received))
                 if received[sample] != expected_bits[sample - length])
    problems = [] if expected else [UNTRACED]
    if errors:
        problems.append(f"{errors} of {len(received) - window} bits of the second pattern wrong")
    if expected and (length, polarity) != (expected[0], expected[1] % 2):
        problems.append(f"traced {expected[0]} flops, {'inverting' if expected[1] % 2 else 'not inverting'}")
    described = f"{length} flops, {'inverting' if polarity else 'not inverting'}"
    if problems:
        report(False, f"chain {index} shifted: {described}; {'; '.join(problems)}")
        return None if errors else length
    report(True, f"chain {index} shifted: {described}, both patterns delivered")
    return length


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(
        description="Scan shift simulation of a netlist",
        epilog="example: scan_shift.py vpa_array build/flow/vpa_array/6_final.v --tile build/flow/vpa_tile/6_final.v")
    parser.add_argument("level", choices=("vpa_tile", "vpa_array"))
    parser.add_argument("netlist")
    parser.add_argument("--tile", help="tile netlist, for the top")
    parser.add_argument("--case", help="broken-chain case file (TOML)")
    parser.add_argument("--out", help="work folder, default build/scan/LEVEL or build/scan/CASE")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    case = None
    name = arguments.level
    if arguments.case:
        with open(arguments.case, "rb") as handle:
            case = tomllib.load(handle)
        name = os.path.splitext(os.path.basename(arguments.case))[0]
        if case["level"] != arguments.level:
            raise SystemExit(f"scan_shift: {arguments.case} is for {case['level']}")
    work = os.path.abspath(arguments.out or os.path.join(PROJECT_ROOT, "build", "scan", name))
    os.makedirs(work, exist_ok=True)
    start = time.time()

    # Structure of the tile, then of the level
    macro_chains = {}
    tile_names = []
    netlists = []
    if arguments.level == "vpa_array":
        if not arguments.tile:
            raise SystemExit("scan_shift: the top needs --tile")
        tile = Netlist(arguments.tile)
        print(f"scan_shift: tile {arguments.tile}, {len(tile.instances)} instances", flush=True)
        tile_chains = {}
        tile_tracer = Tracer(tile)
        for index in settings_chains("vpa_tile"):
            flops, length, inversions, end, problem = tile_tracer.trace(index)
            if problem or end != index:
                report(False, f"tile chain {index} traced: {problem or f'ends at scan_out[{end}]'}")
            tile_chains[index] = (length, inversions)
        macro_chains["vpa_tile"] = tile_chains
        netlists.append(tile)

    netlist = Netlist(arguments.netlist)
    if case:
        tracer = Tracer(netlist, macro_chains)
        mutated = os.path.join(work, "netlist.v")
        apply_case(netlist, tracer, case, mutated)
        netlist = Netlist(mutated)
    print(f"scan_shift: {arguments.level} {netlist.path}, {len(netlist.instances)} instances", flush=True)
    netlists.append(netlist)
    tile_names = sorted((instance.name for instance in netlist.instances if instance.cell == "vpa_tile"),
                        key=lambda text: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)])

    traced, _ = trace_level(netlist, arguments.level, macro_chains, tile_names)

    # Total of flops that a complete set of chains holds
    own_flops = sum(1 for instance in netlist.instances if SCAN_FLOP.match(instance.cell))
    tile_flops = sum(length for length, _ in macro_chains.get("vpa_tile", {}).values())
    total_flops = own_flops + tile_flops * len(tile_names)

    # Simulation: the first pattern finds each chain, the second is checked,
    # and the longest chain is flushed so that every chain delivers the whole
    # pattern. A chain that could not be traced may hold any number of flops.
    longest = max((length for length, _ in traced.values()), default=0)
    flush = longest
    if len(traced) != len(settings_chains(arguments.level)):
        longest = total_flops
        flush = 0
    window = longest + MARGIN
    cycles = 2 * window + flush
    simulated = simulate(netlists, netlist, work, cycles, arguments.seed, arguments.jobs)
    lengths = {}
    if simulated:
        inputs, outputs = simulated
        for index in sorted(settings_chains(arguments.level)):
            length = check_chain(index, inputs[index], outputs[index], window, traced.get(index))
            if length:
                lengths[index] = length
        shifted = sum(lengths.values())
        report(shifted == total_flops, f"chains shift {shifted} of {total_flops} scan flops")

    print(f"scan_shift: {arguments.level}, {len(settings_chains(arguments.level))} chains, "
          f"{len(failures)} failed checks, {time.time() - start:.0f} s")

    if not case:
        sys.exit(1 if failures else 0)

    # A broken netlist inverts the verdict: the run passes only when the
    # simulation itself fails on each chain that the case names
    named = [index for index in case["fails"]
             if any(message.startswith(f"chain {index} shifted") and not message.endswith(UNTRACED)
                    for message in failures)]
    if failures and len(named) == len(case["fails"]):
        print(f"scan_shift: the check failed on {name} and named chain {', '.join(map(str, named))} as it must")
        sys.exit(0)
    print(f"scan_shift: FAIL  the check did not fail on {name} naming chain {', '.join(map(str, case['fails']))}")
    sys.exit(1)


if __name__ == "__main__":
    main()
