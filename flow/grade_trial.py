# ============================================================================
# grade_trial.py  Synthesis trial of the grade against the outline
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import targets  # noqa: E402


def synthesis_figures(path):
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] in ("cells", "area", "registers"):
            figures[words[0]] = float(words[1])
    if set(figures) != {"cells", "area", "registers"}:
        sys.exit(f"grade_trial: {path} lacks cells, registers or area")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trial", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bound", type=float, required=True)
    args = parser.parse_args()

    trial = synthesis_figures(args.trial)
    release = synthesis_figures(args.release)

    # Room under the bound in the routed release 1.1 partition
    library = targets.Library()
    for path in args.lef:
        targets.read_lef(path, library)
    design = targets.read_def(args.def_file, False)
    counts, missing = targets.census(design, library, re.compile("^hold"))
    if missing:
        sys.exit("grade_trial: no LEF size for " + ", ".join(sorted(missing)))
    core = targets.core_box(design, library)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / design.units ** 2
    used = counts["area"] + counts["taps"] + counts["macros"]
    room = args.bound / 100.0 * core_area - used

    growth = trial["area"] - release["area"]
    print(f"grade trial: release 1.1 synthesis {release['cells']:.0f} cells, {release['area']:.1f} um2")
    print(f"grade trial: synthesis at the grade's period {trial['cells']:.0f} cells, {trial['area']:.1f} um2")
    print(f"grade trial: growth {growth:+.1f} um2 of cells before layout")
    print(f"grade trial: routed release 1.1 at {100.0 * used / core_area:.2f}% of {core_area:.1f} um2, "
          f"{room:.1f} um2 left under {args.bound:.0f}%")
    verdict = "fits" if growth <= room else "does not fit"
    print(f"grade trial: a new synthesis {verdict} the outline within the bound")


if __name__ == "__main__":
    main()
