# ============================================================================
# eco_design.py  Design file of an ECO naming its patched copy
# ============================================================================

import argparse
import json
import os
import sys

def moved(path, root, copied):
    if any(path == top or path.startswith(top + "/") for top in copied):
        return os.path.join(root, path)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--copied", nargs="+", default=["rtl", "tb"])
    parser.add_argument("--bench-first", nargs="*", default=[])
    parser.add_argument("--run", action="append", default=[])
    parser.add_argument("--inc", nargs="*", default=[])
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS")
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)

    # Sources and bench from the copy
    design["files"] = [moved(path, args.root, args.copied) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.root, args.copied)
                      for path in args.bench_first + bench["files"]]
    for path in design["files"] + bench["files"]:
        if not os.path.isfile(path):
            sys.exit(f"eco_design: {path} is missing")

    # The patched models include the bench's package from their own folder
    for folder in args.inc:
        design["inc"] = design.get("inc", []) + [os.path.join(args.root, folder)]
        bench["inc"] = bench.get("inc", []) + [os.path.join(args.root, folder)]

    # Runs of the ECO's tests
    for run in args.run:
        if run in bench["plusargs"]:
            sys.exit(f"eco_design: run '{run}' is there already")
        bench["plusargs"].append(run)

    # Clock periods of a speed grade
    for setting in args.clock:
        port, _, period = setting.partition("=")
        clock = next((clock for clock in design["clocks"] if clock["port"] == port), None)
        if clock is None:
            sys.exit(f"eco_design: {port} is no clock of {design['top']}")
        clock["period_ns"] = float(period)
        clock["target_ns"] = float(period)

    # Options of every run
    for plusarg in args.plusarg:
        bench["plusargs"] = [f"{run} {plusarg}" for run in bench["plusargs"]]

    if len(bench["plusargs"]) > 12:
        sys.exit(f"eco_design: {len(bench['plusargs'])} runs, twelve at most")

    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    print(f"eco_design: {args.out}, {len(design['files'])} sources, "
          f"{len(bench['plusargs'])} runs")


if __name__ == "__main__":
    main()
