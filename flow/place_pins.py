# ============================================================================
# place_pins.py  Signal pins by interface and edge
# ============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import layout_db

# Edge layers: vertical tracks cross the north and south edges, horizontal
# ones the east and west edges.
EDGE_LAYER = {
    "ftnd_part": {"south": "M5", "north": "M5", "west": "M4", "east": "M4"},
    "ftnd_cluster": {"south": "M7", "north": "M7", "west": "M6", "east": "M6"},
}

# Groups along an edge, from west to east or from south to north. A span is
# a pair of fractions of the edge, or the name of a cluster channel; groups
# that share a span share its tracks in their order. Patterns match from
# the start of a port's name. At the cluster, scan@q names the scan ports of
# the chains of partition pair q, which stand at the channel beside its
# column, and spine@k the k-th third of the spine's own chains.
PLANS = {
    "ftnd_part": [
        ("south", (0.06, 0.40), [r"smp_valid", r"smp_mark", r"smp_data\[", r"smp_credit"]),
        ("south", (0.42, 0.58), [r"coef_", r"rst_n", r"clk", r"mbist_", r"scan_en",
                                 r"test_mode", r"scan_in\[", r"scan_out\["]),
        ("south", (0.60, 0.94), [r"llr_credit", r"llr_valid", r"llr_data\["]),
    ],
    "ftnd_cluster": [
        ("west", "spine", [r"in_valid", r"in_ready", r"in_data\["]),
        ("east", "spine", [r"out_valid", r"out_ready", r"out_llr\["]),
        ("north", "channel0", [r"scan@0", r"spine@0"]),
        ("north", "channel0", [r"s_axi_aw", r"s_axi_w", r"s_axi_b"]),
        ("north", "channel1", [r"scan@1", r"spine@1"]),
        ("north", "channel1", [r"s_axi_ar", r"s_axi_r", r"tck", r"tap_",
                               r"scan_en", r"test_mode"]),
        ("north", "channel1", [r"scan@2"]),
        ("north", "channel2", [r"scan@3", r"spine@2"]),
        ("south", "east_of_keepout", [r"axi_clk", r"axi_rst_n", r"clk", r"rst_n"]),
    ],
}


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def scan_column(bterm):
    """The partition column whose pin shares the port's net, through buffers, or
    None. A scan output that no partition drives yet takes its input's column."""
    if bterm.getName().startswith("scan_out["):
        column = net_column(bterm)
        if column is None:
            block = bterm.getBlock()
            column = net_column(block.findBTerm(bterm.getName().replace("scan_out", "scan_in")))
        return column
    return net_column(bterm)


def net_column(bterm):
    nets = [bterm.getNet()]
    for _ in range(4):
        following = []
        for net in nets:
            if net is None:
                continue
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if inst.getMaster().getName() == "ftnd_part":
                    return int(inst.getName().replace("u_part", "")) // 2
                if re.match(r"(BUF|HB)", inst.getMaster().getName()):
                    following += [other.getNet() for other in inst.getITerms()
                                  if other.getNet() is not None and other.getNet() != net
                                  and other.getSigType() not in ("POWER", "GROUND")]
        nets = following
    return None


def group_members(bterms, patterns, taken):
    members = []
    for pattern in patterns:
        if pattern.startswith("scan@"):
            column = int(pattern[5:])
            found = [b for b in bterms if b not in taken and b not in members
                     and re.match(r"scan_(in|out)\[", b.getName())
                     and scan_column(b) == column]
            members += sorted(found, key=lambda b: natural_key(b.getName()))
            continue
        if pattern.startswith("spine@"):
            # The spine's own chains are dealt to the three channels in turn
            # of their index, a third each.
            channel = int(pattern[6:])
            own = sorted((b for b in bterms if re.match(r"scan_in\[", b.getName())
                          and scan_column(b) is None), key=lambda b: natural_key(b.getName()))
            share = own[channel * len(own) // 3:(channel + 1) * len(own) // 3]
            for port in share:
                partner = port.getName().replace("scan_in", "scan_out")
                members += [port] + [b for b in bterms if b.getName() == partner]
            continue
        found = [b for b in bterms if b not in taken and b not in members
                 and re.match(pattern, b.getName())]
        members += sorted(found, key=lambda b: natural_key(b.getName()))
    return members


def cluster_spans(block):
    """Channel spans from the placed partitions, the spine's height on the
    west and east edges, and the south stretch east of the keep-out."""
    columns = sorted({inst.getBBox().xMin() for inst in block.getInsts()
                      if inst.getMaster().getName() == "ftnd_part"})
    rights = sorted({inst.getBBox().xMax() for inst in block.getInsts()
                     if inst.getMaster().getName() == "ftnd_part"})
    spine = min(inst.getBBox().yMin() for inst in block.getInsts()
                if inst.getMaster().getName() == "ftnd_part")
    margin = layout_db.to_dbu(block, 2.0)
    spans = {"spine": (block.getDieArea().yMin() + margin, spine - margin)}
    for k in range(len(columns) - 1):
        spans[f"channel{k}"] = (rights[k], columns[k + 1])
    keepout = [b for b in block.getBlockages() if not b.isSoft()]
    east = max(b.getBBox().xMax() for b in keepout)
    spans["east_of_keepout"] = (east + layout_db.to_dbu(block, 4.0),
                                east + layout_db.to_dbu(block, 60.0))
    return spans


def main():
    block = layout_db.load()
    design = block.getName()
    die = block.getDieArea()
    spans = cluster_spans(block) if design == "ftnd_cluster" else {}
    bterms = [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]
    taken = []

    # Groups that share an edge and a span are laid out together.
    shared = {}
    for edge, span, patterns in PLANS[design]:
        members = group_members(bterms, patterns, taken)
        if not members:
            sys.exit(f"place_pins: no port matches {patterns}")
        taken += members
        shared.setdefault((edge, span), []).extend(members)

    for (edge, span), members in shared.items():
        layer = EDGE_LAYER[design][edge]
        along_x = edge in ("south", "north")
        low, high = (die.xMin(), die.xMax()) if along_x else (die.yMin(), die.yMax())
        if isinstance(span, str):
            start, end = spans[span]
        else:
            start = low + int(span[0] * (high - low))
            end = low + int(span[1] * (high - low))

        tracks = [t for t in layout_db.track_positions(block, layer) if start <= t <= end]
        if len(tracks) < len(members):
            sys.exit(f"place_pins: {len(members)} pins on {len(tracks)} tracks of {edge}")
        step = len(tracks) / len(members)
        for index, bterm in enumerate(members):
            position = tracks[int((index + 0.5) * step)]
            layout_db.place_pin(block, bterm, layer, edge, position)
        print(f"place_pins: {len(members):4} pins on {edge:5} {layer}"
              f" from {start / 1000:8.3f} to {end / 1000:8.3f} um")

    left = [b.getName() for b in bterms if b not in taken]
    if left:
        sys.exit(f"place_pins: no group for {left}")
    layout_db.save(block)


main()
