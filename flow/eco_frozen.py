# ============================================================================
# eco_frozen.py  Frozen table of the ECO from its patch report
# ============================================================================

import argparse
import sys

KEEP = ["ports", "pins", "pin_order", "outline", "placement"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    removed = []
    stated = None
    with open(args.report) as file:
        for line in file:
            words = line.split()
            if len(words) == 3 and words[0] == "removed" and words[2] != "cells":
                removed.append(words[1])
            elif len(words) == 3 and words[0] == "removed":
                stated = int(words[1])
    if stated is None or stated != len(removed):
        sys.exit(f"eco_frozen: {args.report} lists {len(removed)} removed cells, states {stated}")

    names = sorted(removed, key=lambda name: (len(name), name))
    lines = [
        "# Written by flow/eco_frozen.py from the ECO's patch report; make eco-frozen",
        "# writes it again and stops while it differs from the committed copy.",
        "[frozen]",
        f'start  = "{args.start}"',
        "keep   = [" + ", ".join(f'"{word}"' for word in KEEP) + "]",
        "reason = \"the comparator's 1.0 cone lost its last load to the new cone and was removed\"",
        "except = [",
    ]
    for start in range(0, len(names), 6):
        lines.append("  " + ", ".join(f'"{name}"' for name in names[start:start + 6]) + ",")
    lines.append("]")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"eco_frozen: {len(removed)} removed cells excepted")


if __name__ == "__main__":
    main()
