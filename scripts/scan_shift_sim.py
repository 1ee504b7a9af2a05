#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
LEVELS = ("dir_bank", "dir_overflow", "dir_slice")
PARTITIONS = ("dir_bank", "dir_overflow")
LIBERTY_GROUPS = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SRAMS = {"fakeram_256x128": 128, "fakeram_256x64": 64}
CHAIN_COUNTS = {"dir_bank": 4, "dir_overflow": 4, "dir_slice": 22}
RING_CHAINS = {"dir_slice": {21}}
MARGIN = 64


class CheckError(Exception):
    pass


def run(command, log, env=None):
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env)
        except OSError as error:
            raise CheckError(f"cannot run {command[0]}: {error}")
    seconds = time.time() - started
    if result.returncode != 0:
        tail = pathlib.Path(log).read_text(errors="replace").splitlines()[-25:]
        raise CheckError(f"{command[0]} failed (exit {result.returncode}), see {log}:\n  " + "\n  ".join(tail))
    return seconds


def database_path(build_dir, stage, level, given):
    if level in given:
        return pathlib.Path(given[level]).resolve()
    return build_dir / level / "results" / "asap7" / level / "base" / f"{stage}.odb"


# NETLIST AND CHAINS
def read_database(level, database, work):
    if not database.is_file():
        raise CheckError(f"no database for {level} at {database}")
    work.mkdir(parents=True, exist_ok=True)
    copy = work / f"{level}.odb"
    shutil.copyfile(database, copy)
    env = dict(os.environ, SCAN_DB=str(copy), SCAN_OUT_DIR=str(work))
    seconds = run(["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts" / "scan_shift_sim.tcl")],
                  work / f"{level}.openroad.log", env=env)
    copy.unlink()

    chains = {}
    for line in (work / f"{level}.chains").read_text().splitlines():
        fields = line.split()
        chain, flops, inversions, end = int(fields[0]), int(fields[1]), int(fields[2]), fields[3]
        partitions = []
        if len(fields) > 4:
            for entry in fields[4].split(","):
                instance, master, inner = entry.split(":")
                partitions.append((instance, master, int(inner)))
        chains[chain] = {"flops": flops, "inversions": inversions, "end": end, "partitions": partitions}
    masters = {}
    for line in (work / f"{level}.masters").read_text().splitlines():
        name, count = line.split()
        masters[name] = int(count)
    if not chains:
        raise CheckError(f"{level}: no scan_in ports in {database}")
    return {"netlist": work / f"{level}.v", "chains": chains, "masters": masters, "seconds": seconds}


# CELL MODELS
# Standard cells come from the platform's slow Liberty at run time. Yosys leaves out the ICG cells, whose
# state is a statetable, so they get a latch model here.
def icg_model(name):
    return f"""module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def sram_stub(name, bits):
    return f"""module {name} (
  input              clk,
  input              ce_in,
  input              we_in,
  input  [7:0]       addr_in,
  input  [{bits - 1}:0] wd_in,
  output [{bits - 1}:0] rd_out
);
  assign rd_out = {bits}'d0;
endmodule
"""


# The four-state SRAM follows the fakeram timing: the read word is registered, and it is X after a cycle
# with ce_in low.
def sram_model(name, bits):
    return f"""module {name} (
  input                 clk,
  input                 ce_in,
  input                 we_in,
  input      [7:0]      addr_in,
  input      [{bits - 1}:0] wd_in,
  output reg [{bits - 1}:0] rd_out
);
  reg [{bits - 1}:0] memory [0:255];
  always @(posedge clk)
    if (ce_in === 1'b0)
      rd_out <= {bits}'bx;
    else begin
      if (we_in !== 1'b0)
        memory[addr_in] <= (ce_in === 1'b1 && we_in === 1'b1) ? wd_in : {bits}'bx;
      rd_out <= ce_in === 1'b1 ? memory[addr_in] : {bits}'bx;
    end
endmodule
"""


def cell_models(masters, defined, work, sram_models):
    standard = sorted(name for name in masters if "_ASAP7_75t_" in name and not name.startswith("ICG"))
    thresholds = sorted({name.rsplit("_", 1)[1] for name in standard})
    libraries = []
    for tag in thresholds:
        for group in LIBERTY_GROUPS:
            found = sorted((PLATFORM / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{THRESHOLDS[tag]}_SS_*.lib*"))
            if not found:
                raise CheckError(f"no {group} {THRESHOLDS[tag]} slow Liberty in {PLATFORM}")
            libraries.append(found[0])

    script = work / "cells.ys"
    lines = [f"read_liberty -ignore_miss_func {library}" for library in libraries]
    lines.append("select -none")
    lines += [f"select -add {name}" for name in standard]
    lines.append(f"write_verilog -noattr -selected {work / 'cells.v'}")
    script.write_text("\n".join(lines) + "\n")
    env = dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp"))
    seconds = run(["yosys", "-q", "-s", str(script)], work / "cells.log", env=env)

    text = (work / "cells.v").read_text()
    modelled = set(re.findall(r"^module (\S+?)\s*\(", text, re.M))
    own = []
    for name in sorted(masters):
        if name.startswith("ICG"):
            own.append(icg_model(name))
            modelled.add(name)
        elif name in SRAMS:
            modelled.add(name)
    (work / "own_cells.v").write_text("\n".join(own))
    missing = sorted(set(masters) - modelled - set(defined))
    if missing:
        raise CheckError("no model for " + ", ".join(missing))
    files = [work / "cells.v", work / "own_cells.v"]
    model = sram_stub if sram_models == "stub" else sram_model
    (work / "srams.v").write_text("\n".join(model(name, bits) for name, bits in SRAMS.items()))
    files.append(work / "srams.v")
    return files, seconds


# SIMULATION
def simulate(simulator, top, sources, defines, plusargs, work, threads):
    if simulator == "verilator":
        objects = work / "obj"
        # The model runs for a second, so the C++ is compiled without optimization, which halves the build.
        command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", top,
                   "-Mdir", str(objects), "--x-initial", "unique", "--x-assign", "unique", "-CFLAGS", "-O0",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-PINMISSING",
                   "-Wno-TIMESCALEMOD"]
        command += [f"-D{define}" for define in defines] + [str(source) for source in sources]
        build = run(command, work / "verilator.log")
        command = [str(objects / f"V{top}"), "+verilator+rand+reset+2", "+verilator+seed+5"] + plusargs
    else:
        image = work / f"{top}.vvp"
        command = ["iverilog", "-g2012", "-s", top, "-o", str(image)]
        command += [f"-D{define}" for define in defines] + [str(source) for source in sources]
        build = run(command, work / "iverilog.log")
        command = ["vvp", "-n", str(image)] + plusargs
    simulation = run(command, work / "simulation.log")
    return build, simulation


# CHECK
def read_trace(path, chains):
    bits = {chain: ([], []) for chain in chains}
    for line in path.read_text().splitlines():
        chain, cycle, scan_in, scan_out = line.split()
        bits[int(chain)][0].append(scan_in)
        bits[int(chain)][1].append(scan_out.lower())
    return {chain: ("".join(driven), "".join(seen)) for chain, (driven, seen) in bits.items()}


# The first delay at which scan_out repeats scan_in, as driven or inverted, to the end of the trace
def measured_length(driven, seen):
    inverted = driven.translate(str.maketrans("01", "10"))
    for delay in range(0, len(seen) - MARGIN):
        if seen[delay:] == driven[:len(seen) - delay]:
            return delay, 0
        if seen[delay:] == inverted[:len(seen) - delay]:
            return delay, 1
    return None, None


def expected_chains(level, results):
    expected = {}
    for chain, entry in results[level]["chains"].items():
        flops = entry["flops"]
        inversions = entry["inversions"]
        where = []
        for instance, master, inner in entry["partitions"]:
            if master not in results:
                raise CheckError(f"{level} chain {chain}: no database read for partition {master}")
            inside = results[master]["chains"].get(inner)
            if inside is None or inside["end"] != f"scan_out[{inner}]":
                raise CheckError(f"{level} chain {chain}: {master} has no chain {inner}")
            flops += inside["flops"]
            inversions += inside["inversions"]
            where.append(f"{instance}[{inner}]")
        own = entry["flops"]
        if own or not where:
            where.append(f"{own} own")
        expected[chain] = {"flops": flops, "inversion": inversions % 2, "where": " + ".join(where)}
    return expected


def check_level(level, results, args, out):
    work = out / level
    work.mkdir(parents=True, exist_ok=True)
    expected = expected_chains(level, results)
    ring = RING_CHAINS.get(level, set())
    if sorted(expected) != list(range(CHAIN_COUNTS[level])):
        raise CheckError(f"{level}: scan inputs of chains {sorted(expected)}, expected 0 to {CHAIN_COUNTS[level] - 1}")

    netlists = [results[level]["netlist"]]
    masters = dict(results[level]["masters"])
    defined = set()
    if level == "dir_slice":
        for partition in PARTITIONS:
            netlists.append(results[partition]["netlist"])
            masters.update(results[partition]["masters"])
            defined.add(partition)
    models, model_seconds = cell_models(masters, defined, work, "stub")

    core_length = max((entry["flops"] for chain, entry in expected.items() if chain not in ring), default=0)
    ring_length = max((entry["flops"] for chain, entry in expected.items() if chain in ring), default=0)
    trace = work / "scan_trace.txt"
    plusargs = [f"+trace={trace}", f"+core_cycles={2 * core_length + MARGIN}",
                f"+ring_cycles={2 * ring_length + MARGIN if ring else 0}"]
    defines = ["SLICE"] if level == "dir_slice" else [f"PARTITION={level}"]
    sources = [ROOT / "tests" / "scan_shift_tb.sv"] + netlists + models
    simulator = args.simulator
    if simulator == "auto":
        simulator = "verilator" if level == "dir_slice" else "icarus"
    build_seconds, run_seconds = simulate(simulator, "scan_shift_tb", sources, defines, plusargs, work, args.threads)

    traces = read_trace(trace, expected)
    rows = []
    failures = 0
    for chain in sorted(expected):
        driven, seen = traces[chain]
        want = expected[chain]
        length, inversion = measured_length(driven, seen)
        unknown = sum(seen[want["flops"]:].count(value) for value in "xz")
        problems = []
        if len(driven) < 2 * want["flops"] + MARGIN:
            problems.append(f"only {len(driven)} cycles traced")
        if unknown:
            problems.append(f"{unknown} X or Z at scan_out after {want['flops']} cycles")
        if length is None:
            problems.append("pattern never seen at scan_out")
        elif length != want["flops"]:
            problems.append(f"length {length}, {want['flops']} stitched")
        elif inversion != want["inversion"]:
            problems.append("polarity differs from the stitched inversions")
        failures += bool(problems)
        rows.append((chain, "ring_clk" if chain in ring else "core_clk", want["where"], want["flops"],
                     "inverted" if want["inversion"] else "true",
                     "-" if length is None else str(length),
                     "-" if inversion is None else ("inverted" if inversion else "true"),
                     "; ".join(problems) if problems else "pass"))

    header = ("chain", "clock", "through", "stitched", "expected", "measured", "seen", "result")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = [f"{level}: {simulator}, model {model_seconds:.0f} s, build {build_seconds:.0f} s, "
             f"simulation {run_seconds:.0f} s"]
    for row in [header] + rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(f"{level}: {len(rows) - failures} of {len(rows)} chains pass")
    report = "\n".join(lines)
    (work / "report.txt").write_text(report + "\n")
    print(report, flush=True)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain of the placed levels")
    parser.add_argument("levels", nargs="*", default=list(LEVELS), help=", ".join(LEVELS) + " (default all)")
    parser.add_argument("--build-dir", default=str(ROOT / "build"))
    parser.add_argument("--stage", default="6_final", help="database stage when --db is not given")
    parser.add_argument("--db", action="append", default=[], metavar="LEVEL=ODB")
    parser.add_argument("--out", help="work and report folder (default BUILD_DIR/checks/scan_sim)")
    parser.add_argument("--simulator", choices=("auto", "verilator", "icarus"), default="auto",
                        help="auto: Icarus for a partition, Verilator for the flat slice")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    for level in args.levels:
        if level not in LEVELS:
            parser.error(f"no level {level}")
    build_dir = pathlib.Path(args.build_dir).resolve()
    out = pathlib.Path(args.out).resolve() if args.out else build_dir / "checks" / "scan_sim"
    given = {}
    for entry in args.db:
        level, _, path = entry.partition("=")
        if level not in LEVELS or not path:
            parser.error(f"--db takes LEVEL=ODB with LEVEL one of {', '.join(LEVELS)}")
        given[level] = path

    needed = list(args.levels)
    if "dir_slice" in needed:
        needed += [partition for partition in PARTITIONS if partition not in needed]
    status = 0
    results = {}
    for level in needed:
        database = database_path(build_dir, args.stage, level, given)
        try:
            results[level] = read_database(level, database, out / "netlists")
            print(f"{level}: netlist and chains from {database} ({results[level]['seconds']:.0f} s)", flush=True)
        except CheckError as error:
            print(f"ERROR {error}", flush=True)
            status = 1
    for level in args.levels:
        if level not in results:
            print(f"{level}: not simulated", flush=True)
            continue
        try:
            if check_level(level, results, args, out):
                status = 1
        except CheckError as error:
            print(f"ERROR {error}", flush=True)
            status = 1
    print("scan shift simulation " + ("FAILED" if status else "passed"))
    return status


if __name__ == "__main__":
    sys.exit(main())
