#!/usr/bin/env python3
"""The start DEF with the entries of the nets that a metal-only change touched taken from the change's routed
scratch DEF: connections and wires of those nets are new, every other line is the start's."""
import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")
# nets that the change makes, for the outputs of the spares that it takes
NEW_PREFIX = "eco_"


def net_entries(text, path):
    """The NETS section split into entries, each a net name and its lines, and the text around it."""
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        raise SystemExit(f"eco splice: {path} has no NETS section")
    entries = []
    name = None
    lines = []
    for line in text[start.end():end.start()].splitlines(keepends=True):
        match = ENTRY.match(line)
        if match and name is None:
            name = match.group(1).replace("\\", "")
            lines = []
        lines.append(line)
        if name is not None and line.rstrip().endswith(";"):
            entries.append((name, "".join(lines)))
            name = None
    if name is not None:
        raise SystemExit(f"eco splice: {path}: net {name} has no end")
    if len(entries) != int(start.group(1)):
        raise SystemExit(f"eco splice: {path}: {len(entries)} nets, the header says {start.group(1)}")
    return text[:start.end()], entries, text[end.start():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("scratch")
    parser.add_argument("touched", help="file with one touched net a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.touched) as handle:
        touched = {line.strip() for line in handle if line.strip()}
    with open(args.start) as handle:
        head, start_entries, tail = net_entries(handle.read(), args.start)
    with open(args.scratch) as handle:
        _, scratch_entries, _ = net_entries(handle.read(), args.scratch)
    scratch = dict(scratch_entries)

    missing = sorted(touched - scratch.keys())
    if missing:
        raise SystemExit(f"eco splice: {len(missing)} touched nets are not regular nets of the scratch DEF: "
                         f"{', '.join(missing[:5])}")
    names = {name for name, _ in start_entries}
    added = sorted(touched - names)
    unknown = [name for name in added if not name.startswith(NEW_PREFIX)]
    if unknown:
        raise SystemExit(f"eco splice: {len(unknown)} touched nets are not in the start: {', '.join(unknown[:5])}")

    replaced = 0
    head = re.sub(r"^NETS \d+ ;", f"NETS {len(start_entries) + len(added)} ;", head, count=1, flags=re.M)
    with open(args.out, "w") as handle:
        handle.write(head)
        for name, entry in start_entries:
            if name in touched:
                entry = scratch[name]
                replaced += 1
            handle.write(entry)
        for name in added:
            handle.write(scratch[name])
        handle.write(tail)
    print(f"eco splice: {replaced} nets taken from {args.scratch}, {len(added)} added, "
          f"{len(start_entries) - replaced} kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
