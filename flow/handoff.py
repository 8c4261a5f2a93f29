# ============================================================================
# handoff.py  Hand-off folder of one level, with its manifest
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

CHUNK = 1 << 22
PASS_VERDICTS = ("PASS", "SIGNOFF PASS")
HELD_KINDS = (".gds", ".def")
TOLERANCE_UM = 0.0005


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(CHUNK), b""):
            digest.update(block)
    return digest.hexdigest()


def copy_hashed(source, target):
    digest = hashlib.sha256()
    with open(source, "rb") as reader, open(target, "wb") as writer:
        for block in iter(lambda: reader.read(CHUNK), b""):
            digest.update(block)
            writer.write(block)
    shutil.copystat(source, target)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Sign-off report
# ----------------------------------------------------------------------------
def read_report(path, problems):
    if not os.path.isfile(path):
        problems.append(f"no sign-off report {path}")
        return None
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        problems.append(f"{path} cannot be read: {error}")
        return None
    for key in ("name", "verdict", "inputs", "not_run"):
        if key not in report:
            problems.append(f"{path} has no '{key}'")
            return None
    return report


def judge_report(name, path, report, problems):
    if report["name"] != name:
        problems.append(f"{path} is the run of {report['name']}, not of {name}")
    if report["verdict"] not in PASS_VERDICTS:
        problems.append(f"{path} says {report['verdict']}, not SIGNOFF PASS")
    if report["not_run"]:
        problems.append(f"{path} left checks out: {', '.join(report['not_run'])}")


# ----------------------------------------------------------------------------
# Layout files
# ----------------------------------------------------------------------------
def def_contents(path):
    """Units, die, pin names, instance names and layer blockages of a DEF."""
    units = 1000.0
    die = None
    pins = set()
    instances = set()
    blockages = []
    statement = []
    section = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section is None:
                if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
                    section = words[0]
                elif words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif section == "BLOCKAGES":
                statement += words
                if statement[-1] != ";":
                    continue
                if statement[:2] == ["-", "LAYER"] and not {"FILLS", "SLOTS"} & set(statement):
                    numbers = [float(word) for word in statement if re.fullmatch(r"-?\d+", word)]
                    if "RECT" not in statement or len(numbers) != 4:
                        raise ValueError(f"{path}: blockage not read: {' '.join(statement)}")
                    blockages.append((statement[2], [value / units for value in numbers]))
                statement = []
            elif words[0] == "-" and section == "COMPONENTS":
                instances.add(words[1].replace("\\", ""))
            elif words[0] == "-" and section == "PINS":
                pins.add(words[1].replace("\\", ""))
    die = tuple(value / units for value in die) if die else None
    return die, pins, instances, blockages


def netlist_instances(path):
    """Instance names of a flat Verilog netlist, one cell or macro a statement."""
    instances = set()
    header = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    with open(path) as file:
        for line in file:
            match = header.match(line)
            if match and match.group(1) not in keywords:
                instances.add(match.group(2).lstrip("\\"))
    return instances


def lef_contents(path):
    size = None
    pins = set()
    obstructions = {}
    layer = None
    in_obs = False
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pins.add(words[1])
            elif words[0] == "OBS":
                in_obs = True
            elif in_obs and words[0] == "END":
                in_obs = False
            elif in_obs and words[0] == "LAYER":
                layer = words[1]
            elif in_obs and words[0] == "RECT":
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                obstructions.setdefault(layer, []).append(numbers[:4])
    return size, pins, obstructions


def overlaps(box, rect):
    return (min(box[2], rect[2]) - max(box[0], rect[0]) > TOLERANCE_UM and
            min(box[3], rect[3]) - max(box[1], rect[1]) > TOLERANCE_UM)


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def check_layout(name, files, problems, notes):
    """The netlist and the LEF against the DEF that sign-off judged."""
    layout = files.get(f"{name}.def")
    if layout is None:
        problems.append(f"no {name}.def among the files")
        return
    die, pins, instances, blockages = def_contents(layout)

    netlist = files.get(f"{name}.v")
    if netlist:
        cells = netlist_instances(netlist)
        if cells != instances:
            only_netlist = sorted(cells - instances)[:3]
            only_def = sorted(instances - cells)[:3]
            problems.append(f"{name}.v and {name}.def differ in their instances "
                            f"(netlist only: {only_netlist}, DEF only: {only_def})")
        else:
            notes.append(f"netlist    {name}.v has the {len(cells)} instances of {name}.def")

    abstract = files.get(f"{name}.lef")
    if abstract:
        size, lef_pins, obstructions = lef_contents(abstract)
        if size is None or die is None or abs(size[0] - die[0]) > TOLERANCE_UM or \
                abs(size[1] - die[1]) > TOLERANCE_UM:
            problems.append(f"{name}.lef is {size} um, the DEF's die {die} um")
        if lef_pins != pins:
            problems.append(f"{name}.lef pins differ from the DEF's: "
                            f"{sorted(lef_pins ^ pins)[:4]}")
        # The keep-out must be left open below M8 for the chip's monitor,
        # and the rest of the outline obstructed.
        blocked = [layer for layer, box in blockages
                   if any(overlaps(box, rect) for rect in obstructions.get(layer, []))]
        if blocked:
            problems.append(f"{name}.lef obstructs the DEF's keep-out on {', '.join(blocked)}")
        short = [layer for layer, box in blockages if size is not None and
                 abs(sum(area(rect) for rect in obstructions.get(layer, []))
                     - (size[0] * size[1] - area(box))) > 0.01]
        if short:
            problems.append(f"{name}.lef does not obstruct the outline around the keep-out on "
                            f"{', '.join(short)}")
        if size is None:
            return
        line = f"abstract   {name}.lef has the DEF's {len(pins)} pins and a {size[0]:g} x {size[1]:g} um outline"
        if blockages:
            layers = sorted({layer for layer, _ in blockages})
            box = blockages[0][1]
            line += (f"; the keep-out ({box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g} um) is open"
                     f" and the rest obstructed on {', '.join(layers)}")
        notes.append(line)

    for corner in ("slow", "typical", "fast"):
        library = files.get(f"{name}_{corner}.lib")
        if library is None:
            continue
        with open(library) as file:
            text = file.read()
        if not re.search(rf"library\s*\(\s*\"?{name}_{corner}\"?\s*\)", text) or \
                not re.search(rf"cell\s*\(\s*\"?{name}\"?\s*\)", text):
            problems.append(f"{name}_{corner}.lib is not the {corner} view of {name}")


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
def check_sources(targets, files, problems):
    """Every project file that a constraint copy sources must go along."""
    for target in targets:
        if target not in files:
            continue
        with open(files[target]) as file:
            for number, line in enumerate(file, 1):
                words = line.split()
                if words[:1] != ["source"]:
                    continue
                if len(words) != 2 or "$" in words[1] or "[" in words[1]:
                    problems.append(f"{target} line {number} sources a path that cannot be followed: "
                                    f"{line.strip()}")
                elif not words[1].startswith("/") and words[1] not in files:
                    problems.append(f"{target} sources {words[1]}, which is not handed off")


def sdc_clocks(path):
    """Periods of the clocks that an SDC creates, by name."""
    clocks = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:1] != ["create_clock"]:
                continue
            if "-name" not in words or "-period" not in words:
                raise ValueError(f"{path}: clock not read: {line.strip()}")
            name = words[words.index("-name") + 1]
            period = float(words[words.index("-period") + 1])
            if clocks.setdefault(name, period) != period:
                raise ValueError(f"{path}: clock {name} is created with two periods")
    return clocks


def check_clocks(expected, files, problems, notes):
    """The written mode constraints against the periods of the release."""
    wanted = {}
    for entry in expected:
        target, _, clock = entry.partition(":")
        name, _, period = clock.partition("=")
        if not (target and name and re.fullmatch(r"\d+(\.\d+)?", period)):
            problems.append(f"'{entry}' is not FILE:CLOCK=PERIOD")
            continue
        wanted.setdefault(target, []).append((name, float(period)))
    for target, clocks in wanted.items():
        if target not in files:
            problems.append(f"{target} has its clocks named but is not handed off")
            continue
        found = sdc_clocks(files[target])
        wrong = [f"{name} at {found[name]:g} ps, not {period:g} ps" if name in found else f"no {name}"
                 for name, period in clocks if found.get(name) != period]
        if wrong:
            problems.append(f"{target} gives {', '.join(wrong)}")
        else:
            notes.append(f"clocks     {target} gives "
                         f"{', '.join(f'{name} {period:g} ps' for name, period in clocks)}")


# ----------------------------------------------------------------------------
# Working tree
# ----------------------------------------------------------------------------
def git_state(problems):
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True,
                                 check=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        problems.append(f"git cannot name the commit: {error}")
        return None, None
    return commit, changed


# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
def plain_target(target):
    """A relative path inside the hand-off folder."""
    parts = target.split("/")
    return bool(target) and not target.startswith("/") and \
        all(part not in ("", ".", "..") for part in parts)


def roles(arguments, files, problems):
    """Manifest lines that say which files are read for what."""
    lines = []
    settings = "".join(f" They read {name} from the environment, {value} in this release."
                       for name, _, value in (entry.partition("=") for entry in arguments.variable))
    for role, targets, use in (
            ("timing", arguments.timing,
             "are read for timing. The timer wrote them back from the final database, and "
             "each stands alone."),
            ("reasons", arguments.reasons,
             "hold the written reason of each timing exception. They are the constraint files "
             "as written, which source each other and a helper of the sign-off command, so "
             "they are not read for timing." + settings)):
        missing = [target for target in targets if target not in files]
        if missing:
            problems.append(f"{', '.join(missing)} named for {role} but not handed off")
        elif targets:
            lines.append(f"{role:<10} {', '.join(targets)} {use}")
    return lines


def collect(arguments):
    problems = []
    notes = []
    files = {}
    for entry in arguments.files:
        target, _, source = entry.partition("=")
        if not source or not plain_target(target):
            problems.append(f"'{entry}' is not NAME=SOURCE")
        elif not os.path.isfile(source) or os.path.getsize(source) == 0:
            problems.append(f"{source} for {target} is missing or empty")
        else:
            files[target] = source

    for kind in HELD_KINDS:
        if arguments.name + kind not in files:
            problems.append(f"no {arguments.name}{kind} to hold to the sign-off run")

    reports = [(path, read_report(path, problems)) for path in arguments.report]
    own_path, own = reports[0]
    run_name = arguments.report_name or arguments.name
    if own is not None:
        judge_report(run_name, own_path, own, problems)
    uses = roles(arguments, files, problems)

    # Files against each run's input hashes
    hashes = {target: sha256(source) for target, source in files.items()}
    held = []
    for path, report in reports:
        if report is None:
            continue
        for target, source in sorted(files.items()):
            recorded = report["inputs"].get(source)
            if recorded is None:
                if report is own and target.endswith(HELD_KINDS):
                    problems.append(f"{path} has no hash of {source}, so {target} cannot be held to it")
                continue
            if recorded != hashes[target]:
                problems.append(f"{target} ({source}) is not the file that {path} judged: "
                                f"sha256 {hashes[target]} against {recorded}")
            else:
                held.append((target, source, path))

    for pair in arguments.same:
        first, _, second = pair.partition("=")
        if not (os.path.isfile(first) and os.path.isfile(second)):
            problems.append(f"{first} or {second} is missing")
        elif sha256(first) != sha256(second):
            problems.append(f"{first} was not taken from {second}")
        else:
            notes.append(f"same       {first} = {second}")

    try:
        check_sources(arguments.reasons, files, problems)
        check_clocks(arguments.clock, files, problems, notes)
    except (OSError, ValueError, IndexError) as error:
        problems.append(f"the constraint files cannot be read: {error}")
    if not problems:
        try:
            check_layout(arguments.name, files, problems, notes)
        except (OSError, ValueError, IndexError) as error:
            problems.append(f"the layout files cannot be read: {error}")
    commit, changed = git_state(problems)

    if problems:
        for problem in problems:
            print(f"handoff: {arguments.name}: {problem}")
        print(f"handoff: {arguments.name}: FAIL, nothing handed off")
        shutil.rmtree(arguments.out, ignore_errors=True)
        return 1

    # Copies and their manifest
    partial = arguments.out + ".partial"
    shutil.rmtree(partial, ignore_errors=True)
    os.makedirs(partial)
    copied = {}
    for target, source in sorted(files.items()):
        os.makedirs(os.path.dirname(os.path.join(partial, target)), exist_ok=True)
        copied[target] = copy_hashed(source, os.path.join(partial, target))
        if copied[target] != hashes[target]:
            print(f"handoff: {arguments.name}: {source} changed while it was copied")
            shutil.rmtree(partial, ignore_errors=True)
            return 1

    report_hash = sha256(own_path)
    tree = "clean" if not changed else f"not clean, {len(changed)} paths differ from the commit"
    lines = [f"# {arguments.name} hand-off"]
    if arguments.release:
        lines.append(f"# release    {arguments.release}")
    if arguments.grade:
        lines.append(f"# grade      {arguments.grade}")
    lines += [f"# conditions {condition}" for condition in arguments.condition]
    lines += [
        f"# commit     {commit} (working tree {tree})",
        f"# sign-off   SIGNOFF PASS of {run_name} in {own_path}, signoff {own.get('version', '?')}, "
        f"{len(own.get('checks', {}))} checks, none left out",
        f"# report     sha256 {report_hash}",
    ]
    for target, source, path in held:
        lines.append(f"# held       {target} = {source}, as hashed in {path}")
    lines += [f"# {note}" for note in notes]
    if arguments.ir_report and arguments.ir_report in files:
        with open(files[arguments.ir_report]) as file:
            verdicts = [line.strip() for line in file if "verdict" in line and "sum" in line]
        lines.append(f"# ir         {verdicts[-1] if verdicts else 'no verdict line'}")
    lines += [f"# {use}" for use in uses]
    lines.append("#")
    lines += [f"# source     {target} = {source}" for target, source in sorted(files.items())]
    lines.append("#")
    lines += [f"{copied[target]}  {target}" for target in sorted(copied)]
    with open(os.path.join(partial, "MANIFEST.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")

    shutil.rmtree(arguments.out, ignore_errors=True)
    os.rename(partial, arguments.out)
    print(f"handoff: {arguments.name}: {len(copied)} files in {arguments.out}, "
          f"held to {own_path} ({own['verdict']})")
    return 0


# ----------------------------------------------------------------------------
# Faulty reports and abstracts
# ----------------------------------------------------------------------------
def obstruct_keepout(arguments):
    """A copy of the abstract with each keep-out blockage of the DEF obstructed."""
    _, _, _, blockages = def_contents(arguments.def_file)
    boxes = {}
    for layer, box in blockages:
        boxes.setdefault(layer, []).append(box)
    lines = []
    added = []
    in_obs = False
    with open(arguments.lef) as file:
        for line in file:
            lines.append(line)
            words = line.replace(";", " ").split()
            if words[:1] == ["OBS"]:
                in_obs = True
            elif in_obs and words[:1] == ["END"]:
                in_obs = False
            elif in_obs and words[:1] == ["LAYER"] and words[1] in boxes:
                indent = line[:len(line) - len(line.lstrip())]
                for box in boxes[words[1]]:
                    lines.append(f"{indent} RECT  {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g} ;\n")
                added.append(words[1])
    if not added:
        print(f"handoff: {arguments.lef} has no obstruction on the keep-out's layers")
        return 1
    with open(arguments.out, "w") as file:
        file.writelines(lines)
    print(f"handoff: {arguments.out} obstructs the keep-out on {', '.join(added)}")
    return 0


def change_clock(arguments):
    """A copy of a written SDC with one clock's period changed."""
    name, _, period = arguments.clock.partition("=")
    lines = []
    changed = 0
    with open(arguments.sdc) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["create_clock"] and "-name" in words and \
                    words[words.index("-name") + 1] == name and "-period" in words:
                old = words[words.index("-period") + 1]
                line = line.replace(f"-period {old}", f"-period {period}", 1)
                changed += 1
            lines.append(line)
    if changed != 1:
        print(f"handoff: {arguments.sdc} creates {name} {changed} times")
        return 1
    with open(arguments.out, "w") as file:
        file.writelines(lines)
    print(f"handoff: {arguments.out} gives {name} a period of {period}")
    return 0


def fault(arguments):
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    if arguments.lef:
        return obstruct_keepout(arguments)
    if arguments.sdc:
        return change_clock(arguments)
    with open(arguments.report) as file:
        report = json.load(file)
    if arguments.input:
        recorded = report["inputs"][arguments.input]
        report["inputs"][arguments.input] = recorded[:-1] + ("0" if recorded[-1] != "0" else "1")
    if arguments.verdict:
        report["verdict"] = arguments.verdict
    with open(arguments.out, "w") as file:
        json.dump(report, file, indent=1)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    gather = commands.add_parser("collect")
    gather.add_argument("--name", required=True)
    gather.add_argument("--report-name")
    gather.add_argument("--release")
    gather.add_argument("--grade")
    gather.add_argument("--condition", action="append", default=[])
    gather.add_argument("--variable", action="append", default=[])
    gather.add_argument("--clock", action="append", default=[])
    gather.add_argument("--out", required=True)
    gather.add_argument("--report", action="append", required=True)
    gather.add_argument("--same", action="append", default=[])
    gather.add_argument("--ir-report")
    gather.add_argument("--timing", action="append", default=[])
    gather.add_argument("--reasons", action="append", default=[])
    gather.add_argument("files", nargs="+")

    spoil = commands.add_parser("fault")
    spoil.add_argument("--out", required=True)
    source = spoil.add_mutually_exclusive_group(required=True)
    source.add_argument("--report")
    source.add_argument("--lef")
    source.add_argument("--sdc")
    spoil.add_argument("--def", dest="def_file")
    spoil.add_argument("--clock")
    spoil.add_argument("--input")
    spoil.add_argument("--verdict")

    arguments = parser.parse_args()
    if arguments.command == "fault" and arguments.lef and not arguments.def_file:
        parser.error("--lef needs --def")
    if arguments.command == "fault" and arguments.sdc and not arguments.clock:
        parser.error("--sdc needs --clock")
    if arguments.command == "collect":
        return collect(arguments)
    return fault(arguments)


if __name__ == "__main__":
    sys.exit(main())
