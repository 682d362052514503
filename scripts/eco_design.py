#!/usr/bin/env python3
import argparse
import filecmp
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json of the patched copy, rewritten in place")
    parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--trees", nargs="+", required=True, help="folders of the checkout that the copy holds")
    args = parser.parse_args()

    path = Path(args.design)
    design = json.loads(path.read_text())
    copy = Path(args.copy)

    def moved(name):
        return str(copy / name) if Path(name).parts[0] in args.trees else name

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["inc"] = [moved(name) for name in bench["inc"]]

    # The bench opens its data files by their own paths from the project's
    # root, where sign-off runs it, so the copy may not change them.
    failed = 0
    for name in bench["data"]:
        if not (copy / name).is_file():
            print(f"eco design: the patches removed the bench's data file {name}")
            failed += 1
        elif not Path(name).is_file() or not filecmp.cmp(name, copy / name, shallow=False):
            print(f"eco design: the patches change {name}, which the bench reads from the project's root")
            failed += 1

    for name in design["files"] + bench["files"] + [design["model"]]:
        if not Path(name).is_file():
            print(f"eco design: {name} is missing")
            failed += 1
    if failed:
        return 1

    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco design: {path}, {len(design['files'])} RTL files and {len(bench['files'])} bench files "
          f"under {copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
