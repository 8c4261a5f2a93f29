# ============================================================================
# portfix_splice.py  Routed changed nets spliced into the edited DEF
# ============================================================================

import argparse
import re
import sys


def net_entries(path):
    """Each regular net's entry, by its unescaped name, with the file's lines."""
    entries = {}
    lines = []
    inside = False
    current = None
    with open(path) as file:
        for line in file:
            lines.append(line)
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                inside = False
                continue
            if not inside:
                continue
            match = re.match(r"\s+- (\S+)", line)
            if match:
                current = match.group(1).replace("\\", "")
                entries[current] = [len(lines) - 1, len(lines) - 1]
            if current is not None:
                entries[current][1] = len(lines) - 1
                if line.rstrip().endswith(";"):
                    current = None
    return lines, entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as file:
        names = [line.strip() for line in file if line.strip()]
    edited_lines, edited = net_entries(args.edited)
    routed_lines, routed = net_entries(args.routed)

    missing = [name for name in names if name not in edited or name not in routed]
    if missing:
        sys.exit(f"portfix_splice: not in both DEFs: {' '.join(missing[:10])}")
    unrouted = [name for name in names
                if not any("ROUTED" in line for line in
                           routed_lines[routed[name][0]:routed[name][1] + 1])]
    if unrouted:
        sys.exit(f"portfix_splice: no wiring for {' '.join(unrouted)}")
    extra = sorted(set(routed) - set(names))
    if extra:
        sys.exit(f"portfix_splice: regular nets outside the list in {args.routed}: {' '.join(extra[:10])}")

    replace = {edited[name][0]: name for name in names}
    with open(args.out, "w") as out:
        index = 0
        while index < len(edited_lines):
            if index in replace:
                name = replace[index]
                first, last = routed[name]
                out.writelines(routed_lines[first:last + 1])
                index = edited[name][1] + 1
                continue
            out.write(edited_lines[index])
            index += 1
    print(f"portfix_splice: {len(names)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
