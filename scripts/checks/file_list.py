#!/usr/bin/env python3
"""Write a simulator file list: cell libraries, the design's RTL from design.json, models and a testbench."""
import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--design", type=pathlib.Path, help="design.json, for the RTL files and include folders")
    parser.add_argument("--library", action="append", default=[], help="cell models, used only where instantiated")
    parser.add_argument("--include", action="append", default=[], help="an include folder")
    parser.add_argument("files", nargs="*", help="further sources, in order")
    args = parser.parse_args()

    sources = []
    includes = list(args.include)
    if args.design:
        design = json.loads(args.design.read_text())
        sources += design.get("files") or []
        includes += design.get("inc") or []
        if not sources:
            sys.exit(f"file-list: FAIL, {args.design} names no RTL file")
    sources += args.files

    missing = [path for path in args.library + sources if not pathlib.Path(path).is_file()]
    missing += [path for path in includes if not pathlib.Path(path).is_dir()]
    if missing:
        sys.exit(f"file-list: FAIL, missing: {' '.join(missing)}")

    lines = [f"-v {path}" for path in args.library]
    lines += [f"+incdir+{path}" for path in includes]
    lines += sources
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
