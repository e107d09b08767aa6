#!/usr/bin/env python3
"""design.json of a patched copy: the RTL and bench files that the copy holds are named at their place in it."""
import json
import pathlib
import sys


def main():
    design = json.load(open(sys.argv[1]))
    copy = pathlib.Path(sys.argv[2])

    def moved(path):
        return str(copy / path) if (copy / path).is_file() else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
