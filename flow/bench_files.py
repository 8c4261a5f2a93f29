# ============================================================================
# bench_files.py  Simulator file list of a design file's bench
# ============================================================================

import argparse
import json
import os
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--root", metavar="FROM=TO")
    parser.add_argument("--extra", metavar="TOP", help="the configuration's extra bench of this top")
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)
    with open(args.config, "rb") as file:
        config = tomllib.load(file)
    bench = design["bench"]
    if args.extra:
        extras = [entry for entry in config.get("extra_bench", []) if entry.get("top") == args.extra]
        if len(extras) != 1:
            sys.exit(f"bench_files: {args.config} has no extra bench {args.extra}")
        bench = extras[0]

    # Macro models first, each behind the memory test package
    models = [path for macro in config.get("macro", []) for path in macro.get("model", [])]
    folders = design.get("inc", []) + bench.get("inc", [])
    files = models + design["files"] + bench["files"]

    # A copy of the sources in another folder
    if args.root:
        old, _, new = args.root.partition("=")
        old = old.rstrip("/") + "/"
        new = new.rstrip("/") + "/"
        folders = [new + path[len(old):] if path.startswith(old) else path for path in folders]
        files = [new + path[len(old):] if path.startswith(old) else path for path in files]

    for path in folders:
        if not os.path.isdir(path):
            sys.exit(f"bench_files: {path} is missing")
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"bench_files: {path} is missing")

    for path in dict.fromkeys(folders):
        print(f"+incdir+{path}")
    for path in dict.fromkeys(files):
        print(path)


if __name__ == "__main__":
    main()
