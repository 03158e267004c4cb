#!/usr/bin/env python3
"""Scan shift simulation of a block's netlist through every chain."""

import argparse
import os
import random
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
THREADS = 2
CHAINS = {"engine": 4, "cluster": 18}
ENGINE_CHAINS = 4
SPINE_DOMAINS = {16: "clk", 17: "axil_clk"}
SYNCHRONIZERS = {
    "engine": [],
    "cluster": ["u_reset_tree.u_core_sync.*", "u_reset_tree.u_axil_sync.*"],
}
LIBERTY_GROUPS = ["AO", "OA", "SIMPLE", "INVBUF", "SEQ"]
VTS = ["RVT", "LVT", "SLVT"]
ICG_MODEL = "ICGx1_ASAP7_75t_R"


class Failure(Exception):
    pass


def shown(path):
    path = Path(path)
    return str(path.relative_to(REPO)) if path.is_relative_to(REPO) else str(path)


def run_step(name, command, log, timeout, env=None, cwd=None):
    start = time.monotonic()
    with open(log, "w") as out:
        try:
            process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, env=env, cwd=cwd,
                                       start_new_session=True)
        except OSError as error:
            raise Failure(f"{name} cannot start: {error}")
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"{name} timed out after {timeout} s (see {shown(log)})")
    seconds = time.monotonic() - start
    if code != 0:
        lines = [line for line in Path(log).read_text(errors="replace").splitlines()
                 if "%Error" in line or "ERROR" in line or "Error" in line]
        detail = "; ".join(lines[:3])
        raise Failure(f"{name} failed with exit code {code} (see {shown(log)}){': ' + detail if detail else ''}")
    return seconds


# Chain table from chains.tcl

class Trace:
    def __init__(self, path):
        self.design = None
        self.masters = {}
        self.ports = {}
        self.macros = []
        self.unscanned = []
        self.sync = []
        self.scan_flops = 0
        self.chains = {}
        self.errors = {}
        self.ends = {}
        for line in Path(path).read_text().splitlines():
            fields = line.split("\t")
            kind = fields[0]
            if kind == "design":
                self.design = fields[1]
            elif kind == "master":
                self.masters[fields[1]] = {"count": int(fields[2]), "signals": int(fields[3]), "type": fields[4]}
            elif kind == "port":
                self.ports[fields[1]] = fields[2]
            elif kind == "macro":
                self.macros.append({"name": fields[1], "master": fields[2], "orient": fields[3],
                                    "x": int(fields[4]), "y": int(fields[5])})
            elif kind == "unscanned":
                self.unscanned.append(fields[1])
            elif kind == "sync":
                self.sync.append(fields[1])
            elif kind == "scan_flops":
                self.scan_flops = int(fields[1])
            elif kind == "chain":
                self.chains[int(fields[1])] = []
            elif kind == "stage":
                self.chains[int(fields[1])].append(fields[2:])
            elif kind == "end":
                self.ends[int(fields[1])] = fields[2]
            elif kind == "error":
                self.errors[int(fields[1])] = fields[2]


def trace_block(level, odb, netlist, trace_file, log, timeout):
    env = dict(os.environ)
    env.update({
        "SCAN_ODB": str(odb),
        "SCAN_NETLIST": str(netlist),
        "SCAN_TRACE": str(trace_file),
        "SCAN_SYNC_PATTERNS": " ".join(SYNCHRONIZERS[level]),
    })
    seconds = run_step(f"openroad on {odb}",
                       ["openroad", "-exit", "-no_init", "-threads", str(THREADS), str(HERE / "chains.tcl")],
                       log, timeout, env=env)
    return Trace(trace_file), seconds


# Lengths and polarity from the database
#
# Every stage is a scan flop, a flop without scan, an inverter in a link or a
# hardened engine, whose own chain is added from the engine's database.

def expected_chains(level, trace, engine_trace):
    engine_lengths = expected_chains("engine", engine_trace, None) if engine_trace else {}
    north = sorted((m for m in trace.macros if m["master"] == "bc_engine" and m["orient"] != "MX"),
                   key=lambda m: m["x"])
    south = sorted((m for m in trace.macros if m["master"] == "bc_engine" and m["orient"] == "MX"),
                   key=lambda m: m["x"])

    result = {}
    for chain in range(CHAINS[level]):
        problems = []
        if chain not in trace.chains:
            result[chain] = (None, None, [f"no port scan_in[{chain}]"])
            continue
        if chain in trace.errors:
            problems.append(f"database: {trace.errors[chain]}")
        elif trace.ends.get(chain) != f"scan_out[{chain}]":
            problems.append(f"database: chain ends on {trace.ends.get(chain)}")
        flops = 0
        inversions = 0
        blocks = []
        clocks = set()
        for stage in trace.chains[chain]:
            kind, name = stage[0], stage[1]
            if kind == "flop":
                flops += 1
                inversions += int(stage[3])
                clocks.add(stage[4])
            elif kind == "plain":
                flops += 1
                inversions += int(stage[3])
                clocks.add(stage[4])
                problems.append(f"flop without scan on the chain: {name}")
            elif kind == "inverter":
                inversions += 1
            elif kind == "block":
                block_chain = int(stage[2])
                blocks.append((name, block_chain))
                clocks.add(stage[3])
                if block_chain not in engine_lengths or engine_lengths[block_chain][0] is None:
                    problems.append(f"no length for {name} chain {block_chain}")
                    continue
                block_flops, block_inversions, block_problems = engine_lengths[block_chain]
                flops += block_flops
                inversions += block_inversions
                problems.extend(f"{name}: {problem}" for problem in block_problems)

        # Route through the cluster
        if level == "cluster" and chain < 16:
            column, engine_chain = divmod(chain, ENGINE_CHAINS)
            if column < len(north) and column < len(south):
                route = [(north[column]["name"], engine_chain), (south[column]["name"], engine_chain)]
                if blocks != route:
                    problems.append(f"runs through {blocks}, expected {route}")
            else:
                problems.append(f"no engine column {column}")
            # Spine flops may only follow the south engine, as the chain's tail
            stages = trace.chains[chain]
            last_block = max((index for index, stage in enumerate(stages) if stage[0] == "block"), default=-1)
            if any(stage[0] in ("flop", "plain") for stage in stages[:last_block]):
                problems.append("spine flops ahead of an engine on an engine chain")
        expected_clock = SPINE_DOMAINS.get(chain, "clk") if level == "cluster" else "clk"
        if clocks - {expected_clock}:
            problems.append(f"clocks {sorted(clocks)}, expected {expected_clock} only")

        if problems and any(p.startswith("database:") for p in problems):
            result[chain] = (None, None, problems)
        else:
            result[chain] = (flops, inversions, problems)
    return result


def synchronizer_check(level, trace):
    """Returns (message, ok)."""
    patterns = SYNCHRONIZERS[level]
    chain_members = {}
    for chain, stages in trace.chains.items():
        for stage in stages:
            if stage[0] in ("flop", "plain"):
                chain_members[stage[1]] = chain
    outside = sorted(set(trace.unscanned) - set(trace.sync))
    if not patterns:
        if trace.unscanned:
            return f"flops without scan at a level without reset synchronizers: {', '.join(trace.unscanned[:5])}", False
        return "no reset synchronizers at this level, and every flop is scanned", True
    problems = []
    for pattern in patterns:
        if not any(re.fullmatch(glob_to_regex(pattern), name) for name in trace.sync):
            problems.append(f"nothing matches {pattern}")
    inside = [f"{name} (chain {chain_members[name]})" for name in trace.sync if name in chain_members]
    if inside:
        problems.append(f"in a chain: {', '.join(inside)}")
    last_stages = []
    for chain, stages in trace.chains.items():
        flops = [stage for stage in stages if stage[0] != "inverter"]
        if flops and flops[-1][1] in trace.sync:
            last_stages.append(f"chain {chain} ends on {flops[-1][1]}")
    problems.extend(last_stages)
    if outside:
        problems.append(f"flops without scan that are not synchronizers: {', '.join(outside[:5])}")
    if problems:
        return "; ".join(problems), False
    return (f"{len(trace.sync)} synchronizer flops ({', '.join(patterns)}), none in a chain "
            f"and no chain ends on one"), True


def glob_to_regex(pattern):
    return "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)


# Cell models
#
# Standard cells come from the platform's Liberty through Yosys, which leaves
# out the clock gates. Every clock gate size and Vt is a wrapper around the
# project's own clock-gate model, and cells without signal pins are empty.

def cell_library(build, timeout):
    platform = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "lib" / "NLDM"
    libraries = []
    for vt in VTS:
        for group in LIBERTY_GROUPS:
            found = sorted(platform.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if not found:
                raise Failure(f"no {group} {vt} TT Liberty under {platform}")
            libraries.append(found[0])
    cells = build / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
    script += f"write_verilog -noattr {cells}"
    env = dict(os.environ, TMPDIR="/tmp")
    seconds = run_step("yosys cell models", ["yosys", "-q", "-p", script], build / "cells.log", timeout, env=env)
    modules = set(re.findall(r"^module\s+([\w$]+)", cells.read_text(), re.M))
    return cells, modules, seconds


def support_models(build, traces, modules, macro_models):
    lines = []
    missing = []
    written = set()
    for trace in traces:
        for name, master in sorted(trace.masters.items()):
            if name in written or name in modules or name in macro_models or name == ICG_MODEL:
                continue
            if name == "bc_engine" and trace.design == "bc_cluster":
                continue
            if name.startswith("ICGx"):
                lines += [f"module {name} (output GCLK, input ENA, input SE, input CLK);",
                          f"  {ICG_MODEL} gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));",
                          "endmodule", ""]
            elif master["signals"] == 0:
                lines += [f"module {name};", "endmodule", ""]
            else:
                missing.append(name)
                continue
            written.add(name)
    if missing:
        raise Failure(f"no model for {', '.join(missing)}")
    support = build / "support.v"
    support.write_text("\n".join(lines))
    return support


# Stimulus and response
#
# Each chain is flushed with zeros, then takes a one followed by random bits
# (longer than the longest chain), then zeros until the pattern has come out
# of a chain up to twice the longest.

def stimulus_plan(longest):
    flush = longest + 64
    pattern = longest + 64
    tail = 2 * longest + 128
    return flush, pattern, tail


def write_stimulus(path, chains, longest, seed):
    flush, pattern, tail = stimulus_plan(longest)
    generator = random.Random(seed)
    streams = []
    for _ in range(chains):
        bits = [1] + [generator.randint(0, 1) for _ in range(pattern - 1)]
        streams.append([0] * flush + bits + [0] * tail)
    cycles = flush + pattern + tail
    digits = (chains + 3) // 4
    with open(path, "w") as out:
        for cycle in range(cycles):
            word = 0
            for chain in range(chains):
                word |= streams[chain][cycle] << chain
            out.write(f"{word:0{digits}x}\n")
    return streams, cycles


def read_response(path, chains):
    streams = [[] for _ in range(chains)]
    for line in Path(path).read_text().split():
        if re.search(r"[xXzZ]", line):
            raise Failure(f"unknown value on scan_out in {path}")
        word = int(line, 16)
        for chain in range(chains):
            streams[chain].append((word >> chain) & 1)
    return streams


def measure(stimulus, response, longest):
    """Shift count, polarity and pattern errors of one chain."""
    flush, pattern, _ = stimulus_plan(longest)
    if len(response) <= flush:
        return None, None, None, "response too short"
    steady = response[flush]
    change = next((cycle for cycle in range(flush + 1, len(response)) if response[cycle] != steady), None)
    if change is None:
        return None, steady, None, "pattern never came out"
    length = change - flush
    errors = 0
    for offset in range(pattern):
        cycle = flush + offset + length
        if cycle >= len(response):
            errors += pattern - offset
            break
        if response[cycle] != stimulus[flush + offset] ^ steady:
            errors += 1
    return length, steady, errors, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("results", nargs="?", help="flow results folder (build/flow/results/asap7/LEVEL/base)")
    parser.add_argument("--odb", default=os.environ.get("SCAN_SHIFT_ODB", "6_final.odb"),
                        help="database name in the results folders")
    parser.add_argument("--engine-results", help="engine results folder for the cluster (beside the cluster's)")
    parser.add_argument("--netlist", help="simulate this netlist in place of the one written from the database")
    parser.add_argument("--engine-netlist", help="same for the engine inside the cluster")
    parser.add_argument("--build", help="build folder (build/scan_shift/LEVEL-VARIANT)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build-timeout", type=int, default=3600)
    parser.add_argument("--sim-timeout", type=int, default=3600)
    args = parser.parse_args()

    level = args.level
    results = Path(os.path.abspath(args.results or REPO / "build/flow/results/asap7" / level / "base"))
    build = Path(os.path.abspath(args.build or REPO / "build/scan_shift" / f"{level}-{results.name}"))
    build.mkdir(parents=True, exist_ok=True)
    times = {}
    ok = True

    try:
        # Databases and netlists
        odb = results / args.odb
        if not odb.is_file():
            raise Failure(f"missing database {shown(odb)}")
        print(f"scan shift, {level}: {shown(odb)}")
        netlist = build / f"{level}.v"
        trace, times["openroad"] = trace_block(level, odb, netlist, build / f"{level}.chains",
                                               build / f"{level}.openroad.log", 600)
        engine_trace = None
        netlists = [Path(os.path.abspath(args.netlist)) if args.netlist else netlist]
        if level == "cluster":
            engine_results = Path(os.path.abspath(args.engine_results or results.parent.parent / "engine" / results.name))
            engine_odb = engine_results / args.odb
            if not engine_odb.is_file():
                raise Failure(f"missing engine database {shown(engine_odb)}")
            print(f"engines from {shown(engine_odb)}")
            engine_netlist = build / "engine.v"
            engine_trace, seconds = trace_block("engine", engine_odb, engine_netlist, build / "engine.chains",
                                                build / "engine.openroad.log", 600)
            times["openroad"] += seconds
            netlists.append(Path(os.path.abspath(args.engine_netlist)) if args.engine_netlist else engine_netlist)
        for path in netlists:
            if not path.is_file():
                raise Failure(f"missing netlist {shown(path)}")
        if args.netlist or args.engine_netlist:
            print(f"netlists: {', '.join(shown(path) for path in netlists)}")

        expected = expected_chains(level, trace, engine_trace)
        coverage = []
        for block, block_trace in (("", trace), ("engine ", engine_trace)):
            if block_trace is None:
                continue
            on_chains = sum(1 for stages in block_trace.chains.values() for stage in stages if stage[0] == "flop")
            coverage.append((f"{block}scan flops: {block_trace.scan_flops} in the database, {on_chains} on chains",
                             on_chains == block_trace.scan_flops and on_chains > 0))
        sync_message, sync_ok = synchronizer_check(level, trace)
        ok &= sync_ok
        known = [flops for flops, _, _ in expected.values() if flops is not None]
        longest = max(known) if known else trace.scan_flops

        # Models and build
        cells, modules, times["yosys"] = cell_library(build, 300)
        macro_files = sorted((REPO / "rtl/macros").glob("*.v"))
        macro_models = {re.search(r"^module\s+(\w+)", path.read_text(), re.M).group(1) for path in macro_files}
        traces = [trace] + ([engine_trace] if engine_trace else [])
        support = support_models(build, traces, modules, macro_models)
        obj = build / "obj"
        command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-fno-dfg-scoped",
                   "--x-initial", "unique", "--x-assign", "unique",
                   "--top-module", "scan_shift_tb", "-o", "scan_shift", "--Mdir", str(obj),
                   "--build-jobs", str(THREADS), "--verilate-jobs", str(THREADS),
                   "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]
        if level == "cluster":
            command.append("-DCLUSTER")
        command += [str(cells), str(support), str(REPO / "tb/models/icg_asap7.v")]
        command += [str(path) for path in macro_files] + [str(path) for path in netlists]
        command.append(str(HERE / "scan_shift_tb.sv"))
        times["build"] = run_step("Verilator build", command, build / "build.log", args.build_timeout)

        # Shift
        chains = CHAINS[level]
        stimulus, cycles = write_stimulus(build / "stimulus.hex", chains, longest, args.seed)
        response_file = build / "response.hex"
        if response_file.exists():
            response_file.unlink()
        times["simulation"] = run_step(
            "simulation",
            [str(obj / "scan_shift"), f"+stimulus={build / 'stimulus.hex'}", f"+response={response_file}",
             "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
            build / "simulation.log", args.sim_timeout)
        if not response_file.is_file():
            raise Failure("simulation wrote no response")
        response = read_response(response_file, chains)
        if len(response[0]) != cycles + 1:
            raise Failure(f"response has {len(response[0])} samples for {cycles} cycles")
    except Failure as failure:
        print(f"error: {failure}")
        print("FAIL")
        return 1

    # Chains
    _, pattern, _ = stimulus_plan(longest)
    print(f"{'chain':>5}  {'flops':>6}  {'inverting':>11}  {'shifted':>7}  {'polarity':>9}  "
          f"{'pattern':>13}  result")
    for chain in range(chains):
        flops, inversions, problems = expected[chain]
        length, steady, errors, note = measure(stimulus[chain], response[chain], longest)
        notes = list(problems)
        if note:
            notes.append(note)
        if flops is not None and length is not None and length != flops:
            notes.append(f"shifted {length} cycles for {flops} flops")
        if inversions is not None and steady is not None and note is None and steady != inversions % 2:
            notes.append("polarity differs from the database")
        if errors:
            notes.append(f"{errors} of {pattern} pattern bits wrong")
        passed = not notes
        ok &= passed
        flops_text = "?" if flops is None else str(flops)
        inverting_text = "?" if inversions is None else f"{inversions} {'odd' if inversions % 2 else 'even'}"
        length_text = "-" if length is None else str(length)
        polarity_text = "-" if steady is None else ("inverted" if steady else "true")
        pattern_text = "-" if errors is None else (f"{pattern} intact" if errors == 0 else f"{errors} wrong")
        print(f"{chain:>5}  {flops_text:>6}  {inverting_text:>11}  {length_text:>7}  {polarity_text:>9}  "
              f"{pattern_text:>13}  {'ok' if passed else 'FAIL: ' + '; '.join(notes)}")

    for message, passed in coverage:
        ok &= passed
        print(f"{message}{'' if passed else ' FAIL'}")
    print(f"reset synchronizers: {sync_message}{'' if sync_ok else ' FAIL'}")
    print(f"{cycles} shift cycles at 10 ns; openroad {times['openroad']:.0f} s, cell models {times['yosys']:.0f} s, "
          f"build {times['build']:.0f} s, simulation {times['simulation']:.0f} s")
    print("PASS" if ok else "FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
