# ============================================================================
# spare_fault.py  Site list with one spare on a grade buffer
# ============================================================================

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def components(path):
    found = {}
    with open(path) as text:
        for line in text:
            match = COMPONENT.match(line)
            if match:
                found[match.group(1)] = match.groups()[1:]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sites", required=True)
    parser.add_argument("--start", required=True, help="release 1.1's final DEF")
    parser.add_argument("--grade", required=True, help="release 2.1's final DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = components(args.start)
    grade = components(args.grade)
    buffers = sorted(name for name, (master, x, y, orient) in grade.items()
                     if name not in start and master.startswith("BUF"))
    if not buffers:
        sys.exit("spare_fault: release 2.1 holds no buffer that release 1.1 lacks")
    master, x, y, orient = grade[buffers[0]]

    lines = open(args.sites).read().splitlines()
    for index, line in enumerate(lines):
        fields = line.split()
        if fields and fields[0] == "cell" and fields[1].endswith("_inv_0"):
            lines[index] = f"cell {fields[1]} {fields[2]} {x} {y} {orient}"
            print(f"spare_fault: {fields[1]} moved onto {buffers[0]} ({master}) at {x} {y}")
            break
    else:
        sys.exit("spare_fault: no inverter in the list")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
