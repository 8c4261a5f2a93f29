# ============================================================================
# spare_table.py  Table of spare groups from the final layouts
# ============================================================================

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*- (spare_g\d+)_(\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
ROLE = {
    "grid": "partition grid",
    "ingress": "by the ingress port register",
    "egress": "by the egress port register",
    "reset": "by the rst_n input",
    "reset_west": "rst_n path, west",
    "west_end": "rst_n path, west end",
    "reset_east": "rst_n path, east",
    "east_end": "rst_n path, east end",
    "band": "south band",
    "middle": "middle channel",
    "column": "channel between columns",
}


def groups_of(path):
    found = {}
    units = 1000
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = COMPONENT.match(line)
            if match:
                group, kind, master, x, y, orient = match.groups()
                found.setdefault(group, []).append((kind, master, int(x), int(y), orient))
    return found, units


def roles_of(path):
    roles = {}
    with open(path) as text:
        for line in text:
            fields = line.split()
            if fields and fields[0] == "group":
                roles[fields[1]] = fields[2]
    return roles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--sites", required=True)
    parser.add_argument("--def", dest="defs", nargs="+", required=True,
                        help="final DEFs of every release that holds the groups")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layouts = [groups_of(path) for path in args.defs]
    groups, units = layouts[0]
    for (other, _), path in zip(layouts[1:], args.defs[1:]):
        if other != groups:
            sys.exit(f"spare_table: the groups of {path} differ from those of {args.defs[0]}")
    roles = roles_of(args.sites)
    if sorted(groups) != sorted(roles):
        sys.exit("spare_table: the layout's groups differ from the list of sites")

    rows = []
    for group in sorted(groups):
        cells = groups[group]
        if len(cells) != 15:
            sys.exit(f"spare_table: {group} holds {len(cells)} cells")
        xs = [c[2] for c in cells]
        ys = [c[3] for c in cells]
        box = f"{min(xs) / units:.3f} {min(ys) / units:.3f}"
        rows.append((group, ROLE[roles[group]], box, f"{group}_tie_hi, {group}_tie_lo"))

    header = ("Group", "Place", "Lowest cell origin (um)", "Tie nets")
    widths = [max(len(r[i]) for r in rows + [header]) for i in range(4)]
    rule = "  ".join("=" * w for w in widths)
    line = lambda r: "  ".join(f"{v:{w}s}" for v, w in zip(r, widths)).rstrip()
    text = [
        f".. Written by flow/spare_table.py from {', '.join(args.defs)}; do not edit.",
        "",
        rule, line(header), rule,
    ]
    text += [line(r) for r in rows]
    text += [rule, ""]
    with open(args.out, "w") as out:
        out.write("\n".join(text))
    print(f"spare_table: {len(rows)} groups of {args.level} written to {args.out}")


if __name__ == "__main__":
    main()
