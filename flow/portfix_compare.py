#!/usr/bin/env python3
# ============================================================================
# portfix_compare.py  Port fix releases against their spare releases
# ============================================================================

import argparse
import os
import re
import sys
import tempfile
import tomllib

from spare_compare import MARK_PS, flat_figures, ps, signoff_figures, target_figures

PORTS = ("in_ready", "out_valid")
FROZEN = ("cells_added", "cells_removed", "cells_moved", "cells_resized", "nets_rerouted")
PATH_LINE = re.compile(r"^(\S+)\s+(slow|fast)\s+(.+?, (?:max|min))\s+(\S+)\s+(\S+)\s+(.*)$")


def fail(msg):
    sys.exit("portfix_compare: " + msg)


def flat_slacks(path):
    # The release's rst_n paths have no hold check, so their hold lines read
    # none. They are dropped before the shared reader, which takes numbers only.
    kept = []
    with open(path) as f:
        for line in f:
            t = line.split()
            if len(t) >= 5 and t[2].startswith("reset_") and t[3] == "hold" and t[4] == "none":
                continue
            kept.append(line)
    with tempfile.NamedTemporaryFile("w", suffix=".txt") as tmp:
        tmp.writelines(kept)
        tmp.flush()
        try:
            return flat_figures(tmp.name)
        except SystemExit as error:
            fail(str(error).replace("spare_compare: ", "").replace(tmp.name, path))
        except ValueError as error:
            fail(f"{path}: {error}")


def port_paths(path):
    slacks = {}
    with open(path) as f:
        for line in f:
            if line.startswith("#") or line.startswith("mode "):
                continue
            m = PATH_LINE.match(line.rstrip("\n"))
            if not m:
                fail(f"{path}: unread line: {line.strip()}")
            mode, corner, label, slack = m.group(1), m.group(2), m.group(3), m.group(4)
            if slack == "-":
                fail(f"{path}: no timed path for {label} in {mode} at {corner}")
            key = (label, corner)
            slacks[key] = min(slacks.get(key, 1e9), float(slack))
    return slacks


def port_figures(path, gated):
    slacks = port_paths(path)
    out = {}
    wanted = [(f"clk to {port}, max", "slow") for port in PORTS] + \
             [(f"clk to {port}, min", "fast") for port in PORTS]
    if gated:
        wanted += [(f"rst_n to {port}, max", corner) for port in PORTS for corner in ("slow", "fast")]
    for key in wanted:
        if key not in slacks:
            fail(f"{path}: no line {key[0]} at {key[1]}")
        out[key] = slacks[key]
    if not gated and any(label.startswith("rst_n ") for label, _ in slacks):
        fail(f"{path}: a release without the gates has a path from rst_n")
    return out


def frozen_layers(path):
    with open(path, "rb") as f:
        config = tomllib.load(f)
    layers = config.get("frozen", {}).get("layers")
    if not layers:
        fail(f"{path}: no layers in [frozen]")
    return layers


def read_column(spec, gated):
    parts = spec.split("|")
    if len(parts) != 5:
        fail(f"column needs five fields: {spec}")
    title, report, targets, flat, ports = parts
    for name in parts[1:]:
        if not os.path.isfile(name):
            fail(f"missing input {name}")
    column = {"title": title, "sources": parts[1:]}
    column.update(signoff_figures(report))
    column.update({"flat " + k: v for k, v in flat_slacks(flat).items()})
    column.update(target_figures(targets, "cluster"))
    column["ports"] = port_figures(ports, gated)
    return column


def table(start, fix, held, changed):
    rows = []
    marks = []

    def slack(label, before, after):
        change = after - before
        note = ""
        if abs(change) > MARK_PS:
            note = "more than 2 ps"
            marks.append(label)
        rows.append((label, ps(before), ps(after), f"{change:+.1f} ps", note))

    # Sign-off and flat timing
    rows.append(("sign-off verdict", f"{start['verdict']}", f"{fix['verdict']}", "", ""))
    for kind in ("setup", "hold"):
        for corner in ("SS", "FF"):
            key = f"{kind}_{corner}"
            slack(f"sign-off {kind}, {corner}", start[key], fix[key])
    for kind in ("setup", "hold"):
        for corner in ("slow", "fast"):
            key = f"flat {kind}_{corner}"
            slack(f"flat {kind}, {corner}", start[key], fix[key])

    # Bound D and the port register paths
    for port in PORTS:
        for corner in ("slow", "fast"):
            after = fix["ports"][(f"rst_n to {port}, max", corner)]
            rows.append((f"bound D, rst_n to {port}, {corner}", "no such path", ps(after), "", ""))
    for port in PORTS:
        key = (f"clk to {port}, max", "slow")
        slack(f"clk to {port}, setup, slow", start["ports"][key], fix["ports"][key])
    for port in PORTS:
        key = (f"clk to {port}, min", "fast")
        slack(f"clk to {port}, hold, fast", start["ports"][key], fix["ports"][key])

    # Cells, power and IR
    for name in ("top level", "cluster"):
        rows.append((f"hold buffers, {name}", start[f"hold buffers {name}"], fix[f"hold buffers {name}"], "", ""))
    for name in ("top level", "cluster"):
        rows.append((f"SLVT, {name}", start[f"slvt {name}"], fix[f"slvt {name}"], "", ""))
    rows.append(("power, typical", f"{start['power_mw']:.3f} mW", f"{fix['power_mw']:.3f} mW",
                 f"{fix['power_mw'] - start['power_mw']:+.3f} mW", ""))
    rows.append(("IR drop", f"{start['ir_drop_pct']:.3f}%", f"{fix['ir_drop_pct']:.3f}%",
                 f"{fix['ir_drop_pct'] - start['ir_drop_pct']:+.3f}%", ""))

    # Frozen figures and masks
    for key in FROZEN:
        if fix.get(key) is None:
            fail(f"{fix['sources'][0]}: no figure {key}")
    rows.append(("frozen: added, removed, moved, resized", "",
                 f"{fix['cells_added']}, {fix['cells_removed']}, {fix['cells_moved']}, {fix['cells_resized']}",
                 "", ""))
    rows.append(("frozen: nets rerouted", "", f"{fix['nets_rerouted']}", "", ""))
    rows.append(("masks changed", "", " ".join(changed), "", ""))
    rows.append(("masks held (frozen layers)", "", " ".join(held), "", ""))
    return rows, marks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--column", action="append", required=True,
                        help="TITLE|report.json|targets.txt|flat timing|port timing, start then port fix")
    parser.add_argument("--frozen", action="append", required=True,
                        help="configuration of each port fix release, with its [frozen] layers")
    parser.add_argument("--masks-changed", required=True)
    args = parser.parse_args()
    if len(args.column) % 2:
        fail("columns come in pairs, start then port fix")
    if len(args.frozen) != len(args.column) // 2:
        fail("one configuration for each pair of columns")
    changed = args.masks_changed.split()
    if not changed:
        fail("no changed masks given")

    lines = [".. Generated by flow/portfix_compare.py (make portfix-compare); do not edit.", ""]
    for index, config in enumerate(args.frozen):
        if not os.path.isfile(config):
            fail(f"missing input {config}")
        held = frozen_layers(config)
        both = sorted(set(held) & set(changed))
        if both:
            fail(f"{config}: held layers given as changed: {' '.join(both)}")
        start = read_column(args.column[2 * index], gated=False)
        fix = read_column(args.column[2 * index + 1], gated=True)
        rows, marks = table(start, fix, held, changed)

        title = f"ftnd_cluster, release {start['title']} against release {fix['title']}"
        lines += [title, "~" * len(title), ""]
        headers = ("Figure", start["title"], fix["title"], "change", "mark")
        widths = [max(len(str(r[i])) for r in rows + [headers]) for i in range(5)]
        rule = "  ".join("=" * w for w in widths)
        lines.append(rule)
        lines.append("  ".join(str(h).ljust(w) for h, w in zip(headers, widths)).rstrip())
        lines.append(rule)
        for r in rows:
            lines.append("  ".join(str(x).ljust(w) for x, w in zip(r, widths)).rstrip())
        lines.append(rule)
        lines.append("")
        lines.append("Sources: " + ", ".join(start["sources"]) + "; " + ", ".join(fix["sources"])
                     + f"; held layers from {config}; changed masks as given to the generator.")
        lines.append("")
        lines.append("Slack changes of more than 2 ps: " + ("; ".join(marks) if marks else "none") + ".")
        lines.append("")
    with open(args.out, "w") as f:
        f.write("\n".join(lines))
    print(f"portfix_compare: {len(args.frozen)} tables written to {args.out}")


if __name__ == "__main__":
    main()
