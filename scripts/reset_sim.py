#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

from scan_shift_sim import LEVELS, PARTITIONS, ROOT, CheckError, cell_models, database_path, read_database, run


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the slice's outputs after reset")
    parser.add_argument("--build-dir", default=str(ROOT / "build"))
    parser.add_argument("--stage", default="6_final", help="database stage when --db is not given")
    parser.add_argument("--db", action="append", default=[], metavar="LEVEL=ODB")
    parser.add_argument("--out", help="work and report folder (default BUILD_DIR/checks/reset_sim)")
    args = parser.parse_args()

    build_dir = pathlib.Path(args.build_dir).resolve()
    out = pathlib.Path(args.out).resolve() if args.out else build_dir / "checks" / "reset_sim"
    given = {}
    for entry in args.db:
        level, _, path = entry.partition("=")
        if level not in LEVELS or not path:
            parser.error(f"--db takes LEVEL=ODB with LEVEL one of {', '.join(LEVELS)}")
        given[level] = path

    try:
        # The whole slice at gate level: the top's netlist with both partitions' netlists.
        netlists = []
        masters = {}
        for level in ("dir_slice",) + PARTITIONS:
            database = database_path(build_dir, args.stage, level, given)
            result = read_database(level, database, out / "netlists")
            print(f"{level}: netlist from {database} ({result['seconds']:.0f} s)", flush=True)
            netlists.append(result["netlist"])
            masters.update(result["masters"])
        models, model_seconds = cell_models(masters, set(PARTITIONS), out, "four_state")

        image = out / "reset_tb.vvp"
        sources = [ROOT / "tests" / "reset_tb.sv"] + netlists + models
        build_seconds = run(["iverilog", "-g2012", "-s", "reset_tb", "-o", str(image)] + [str(s) for s in sources],
                            out / "iverilog.log")
        log = out / "simulation.log"
        try:
            run_seconds = run(["vvp", "-n", str(image)], log)
        except CheckError:
            run_seconds = None
        text = log.read_text(errors="replace")
        pattern = r"(UNKNOWN|core_rst_n|ring_rst_n|\d+ core_clk|core outputs|scan_out|RESET CHECK)"
        report = [line for line in text.splitlines() if re.match(pattern, line)]
        (out / "report.txt").write_text("\n".join(report) + "\n")
        print("\n".join(report))
        if run_seconds is None or "RESET CHECK PASSED" not in text:
            raise CheckError(f"outputs unknown after reset or simulation failed, see {log}")
        print(f"icarus: model {model_seconds:.0f} s, build {build_seconds:.0f} s, simulation {run_seconds:.0f} s")
    except CheckError as error:
        print(f"ERROR {error}", flush=True)
        print("reset simulation FAILED")
        return 1
    print("reset simulation passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
