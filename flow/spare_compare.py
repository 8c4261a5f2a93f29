#!/usr/bin/env python3
"""Before-and-after tables of the spare releases against their starts.

For each level of each grade, the figures of the start release (1.1 or 2.1)
and of its spare release (1.2 or 2.2) side by side: sign-off setup and hold
at the slow and fast corners (worst over the modes), flat setup and hold at
both corners (worst over the modes and path groups), hold buffer and SLVT
shares, power, IR drop, utilization, placed cells and cell area, and the
spares counted in the spare release's DEF with their area from the cells'
LEF. Slack changes of more than 2 ps are marked, since each needs its cause.

Usage:
  spare_compare.py --out FILE --lef LEF... \\
      --column 'TITLE|LEVEL|report.json|targets.txt|timing.txt|final.def' ...

Columns are read in pairs: start, then spare. LEVEL is partition or cluster
(the lines of the targets report that the column takes). Written into the
output with its command line; the file says that it is generated.
"""
import argparse
import json
import re
import sys

MARK_PS = 2.0


def fail(msg):
    sys.exit("spare_compare: " + msg)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as f:
            for line in f:
                t = line.split()
                if not t:
                    continue
                if t[0] == "MACRO" and len(t) > 1:
                    macro = t[1]
                elif t[0] == "SIZE" and macro and len(t) >= 4:
                    sizes[macro] = float(t[1]) * float(t[3])
                elif t[0] == "END" and len(t) > 1 and t[1] == macro:
                    macro = None
    return sizes


def def_spares(path, sizes):
    count, area, in_comp = 0, 0.0, False
    with open(path) as f:
        for line in f:
            if line.startswith("COMPONENTS"):
                in_comp = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_comp:
                m = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if m and m.group(1).startswith("spare_"):
                    if m.group(2) not in sizes:
                        fail(f"{path}: no LEF size for {m.group(2)}")
                    count += 1
                    area += sizes[m.group(2)]
    if not in_comp:
        fail(f"{path}: no COMPONENTS section")
    return count, area


def signoff_figures(path):
    with open(path) as f:
        r = json.load(f)
    fig = r.get("figures", {})
    out = {"verdict": r.get("verdict"), "release": r.get("release")}
    for kind in ("setup", "hold"):
        for corner in ("SS", "FF"):
            vals = [v for k, v in fig.items()
                    if re.fullmatch(rf"{kind}_slack_[a-z]+_{corner}_ns", k)]
            if not vals:
                fail(f"{path}: no {kind} slack at {corner}")
            out[f"{kind}_{corner}"] = min(vals) * 1000.0
    for key in ("power_mw", "ir_drop_pct", "utilisation_pct", "placed_cells", "cell_area_um2",
                "cells_added", "cells_removed", "cells_moved", "cells_resized", "nets_rerouted"):
        out[key] = fig.get(key)
    for key in ("power_mw", "ir_drop_pct", "utilisation_pct", "placed_cells", "cell_area_um2"):
        if out[key] is None:
            fail(f"{path}: no figure {key}")
    return out


def flat_figures(path):
    out = {}
    with open(path) as f:
        for line in f:
            t = line.split()
            if len(t) < 5 or t[2] == "parasitics":
                continue
            if t[1] not in ("slow", "fast") or t[3] not in ("setup", "hold"):
                fail(f"{path}: unread line: {line.strip()}")
            key = f"{t[3]}_{t[1]}"
            out[key] = min(out.get(key, 1e9), float(t[4]))
    for key in ("setup_slow", "setup_fast", "hold_slow", "hold_fast"):
        if key not in out:
            fail(f"{path}: no {key}")
    return out


def target_figures(path, level):
    names = {"partition": ["partition"], "cluster": ["top level", "cluster"]}[level]
    out = {}
    with open(path) as f:
        text = f.read()
    for name in names:
        m = re.search(rf"^{name}\s+SLVT\s+(\d+) of\s+(\d+) cells\s+([\d.]+)%", text, re.M)
        h = re.search(rf"^{name}\s+hold buffers\s+(\d+),\s+([\d.]+) of\s+([\d.]+) um2 of cells\s+([\d.]+)%",
                      text, re.M)
        if not m or not h:
            fail(f"{path}: no SLVT or hold buffer line for {name}")
        out[f"slvt {name}"] = f"{m.group(3)}% ({m.group(1)})"
        out[f"hold buffers {name}"] = f"{h.group(4)}% ({h.group(1)})"
    return out


def ps(v):
    return f"{v:+.1f} ps"


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--out", required=True)
    ap.add_argument("--lef", nargs="+", required=True)
    ap.add_argument("--column", action="append", required=True)
    a = ap.parse_args()
    if len(a.column) % 2:
        fail("columns come in pairs, start then spare")
    sizes = lef_sizes(a.lef)
    cols = []
    for spec in a.column:
        parts = spec.split("|")
        if len(parts) != 6:
            fail(f"column needs six fields: {spec}")
        title, level, report, targets, timing, final_def = parts
        if level not in ("partition", "cluster"):
            fail(f"unknown level {level}")
        c = {"title": title, "level": level}
        c.update(signoff_figures(report))
        c.update({"flat " + k: v for k, v in flat_figures(timing).items()})
        c.update(target_figures(targets, level))
        c["spares"] = def_spares(final_def, sizes)
        c["sources"] = parts[2:]
        cols.append(c)

    lines = [".. Generated by flow/spare_compare.py (make spare-compare); do not edit.", ""]
    for start, spare in zip(cols[0::2], cols[1::2]):
        if start["level"] != spare["level"]:
            fail("a pair must be of one level")
        rows = []
        marks = []

        def slack(label, key):
            d = spare[key] - start[key]
            note = ""
            if abs(d) > MARK_PS:
                note = "more than 2 ps"
                marks.append(label)
            rows.append((label, ps(start[key]), ps(spare[key]), f"{d:+.1f} ps", note))

        rows.append(("sign-off verdict", f"{start['verdict']}", f"{spare['verdict']}", "", ""))
        slack("sign-off setup, SS", "setup_SS")
        slack("sign-off setup, FF", "setup_FF")
        slack("sign-off hold, SS", "hold_SS")
        slack("sign-off hold, FF", "hold_FF")
        slack("flat setup, slow (both levels)", "flat setup_slow")
        slack("flat setup, fast (both levels)", "flat setup_fast")
        slack("flat hold, slow (both levels)", "flat hold_slow")
        slack("flat hold, fast (both levels)", "flat hold_fast")
        names = ["partition"] if start["level"] == "partition" else ["top level", "cluster"]
        for name in names:
            rows.append((f"hold buffers, {name}", start[f"hold buffers {name}"],
                         spare[f"hold buffers {name}"], "", ""))
        for name in names:
            rows.append((f"SLVT, {name}", start[f"slvt {name}"], spare[f"slvt {name}"], "", ""))
        rows.append(("power, typical", f"{start['power_mw']:.3f} mW", f"{spare['power_mw']:.3f} mW",
                     f"{spare['power_mw'] - start['power_mw']:+.3f} mW", ""))
        rows.append(("IR drop", f"{start['ir_drop_pct']:.3f}%", f"{spare['ir_drop_pct']:.3f}%",
                     f"{spare['ir_drop_pct'] - start['ir_drop_pct']:+.3f}%", ""))
        rows.append(("utilization (sign-off)", f"{start['utilisation_pct']:.2f}%",
                     f"{spare['utilisation_pct']:.2f}%",
                     f"{spare['utilisation_pct'] - start['utilisation_pct']:+.2f}%", ""))
        rows.append(("placed cells", f"{start['placed_cells']:,}", f"{spare['placed_cells']:,}",
                     f"{spare['placed_cells'] - start['placed_cells']:+,}", ""))
        rows.append(("cell area", f"{start['cell_area_um2']:,.1f} um2", f"{spare['cell_area_um2']:,.1f} um2",
                     f"{spare['cell_area_um2'] - start['cell_area_um2']:+,.2f} um2", ""))
        rows.append(("spare cells, area (DEF)", f"{start['spares'][0]}, {start['spares'][1]:.2f} um2",
                     f"{spare['spares'][0]}, {spare['spares'][1]:.2f} um2", "", ""))
        if spare.get("cells_added") is not None:
            rows.append(("frozen: added, removed, moved, resized", "",
                         f"{spare['cells_added']}, {spare['cells_removed']}, {spare['cells_moved']}, "
                         f"{spare['cells_resized']}", "", ""))
            rows.append(("frozen: nets rerouted", "", f"{spare['nets_rerouted']}", "", ""))
        level = {"partition": "ftnd_part", "cluster": "ftnd_cluster"}[start["level"]]
        title = f"{level}, release {start['title']} against release {spare['title']}"
        lines.append(title)
        lines.append("~" * len(title))
        lines.append("")
        headers = ("Figure", start["title"], spare["title"], "change", "mark")
        widths = [max(len(str(r[i])) for r in rows + [headers]) for i in range(5)]
        sep = "  ".join("=" * w for w in widths)
        lines.append(sep)
        lines.append("  ".join(str(h).ljust(w) for h, w in zip(headers, widths)).rstrip())
        lines.append(sep)
        for r in rows:
            lines.append("  ".join(str(x).ljust(w) for x, w in zip(r, widths)).rstrip())
        lines.append(sep)
        lines.append("")
        lines.append("Sources: " + ", ".join(start["sources"]) + "; " + ", ".join(spare["sources"]) + ".")
        lines.append("")
        lines.append("Slack changes of more than 2 ps: " + (", ".join(marks) if marks else "none") + ".")
        lines.append("")
    with open(a.out, "w") as f:
        f.write("\n".join(lines))
    print(f"spare_compare: {len(cols) // 2} tables written to {a.out}")


if __name__ == "__main__":
    main()
