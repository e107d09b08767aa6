#!/usr/bin/env python3
"""Insertion delay and skew of each clock at each corner, from the timing tool's latency of every register clock pin."""
import argparse
import collections
import json
import pathlib
import statistics
import sys

COLUMNS = ["scene", "clock", "pin", "kind", "early", "late"]


def fail(message):
    print(f"clock-report: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=pathlib.Path, help="the latency table that the timing tool wrote")
    parser.add_argument("--scenes", required=True, help="corners that must be there, such as ss,ff")
    parser.add_argument("--design", type=pathlib.Path, default=pathlib.Path("design.json"),
                        help="for the clocks and their periods")
    parser.add_argument("--out", type=pathlib.Path, help="the summary as a table")
    parser.add_argument("--max-skew", action="append", default=[], metavar="CLOCK=PS",
                        help="largest register skew of a clock at every corner")
    parser.add_argument("--max-latency", action="append", default=[], metavar="CLOCK=PS",
                        help="largest mean insertion delay of a clock at every corner")
    args = parser.parse_args()

    limits = {}
    for kind, items in (("skew", args.max_skew), ("latency", args.max_latency)):
        for item in items:
            clock, _, value = item.partition("=")
            try:
                limits[(kind, clock)] = float(value)
            except ValueError:
                fail(f"unreadable limit {item!r}")

    clocks = {clock["port"]: clock["period_ns"] for clock in json.loads(args.design.read_text())["clocks"]}
    if not args.report.is_file():
        fail(f"{args.report} is missing")

    # the periods as the tool gives them set the time unit
    periods = {}
    notes = []
    rows = []
    header = None
    for number, line in enumerate(args.report.read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("# period "):
            _, _, name, value = line.split()
            periods[name] = float(value)
        elif line.startswith("#"):
            notes.append(line[1:].strip())
        elif header is None:
            header = line.split("\t")
            if header != COLUMNS:
                fail(f"{args.report}:{number}: the header is {header}, not {COLUMNS}")
        else:
            fields = line.split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{args.report}:{number}: unparsed line {line!r}")
            row = dict(zip(COLUMNS, fields))
            try:
                row["early"] = float(row["early"])
                row["late"] = float(row["late"])
            except ValueError:
                fail(f"{args.report}:{number}: no latency at {row['pin']} ({row['early']}, {row['late']})")
            rows.append(row)
    if not rows:
        fail(f"{args.report} holds no clock pin")

    scale = {}
    for clock, period_ns in clocks.items():
        if clock not in periods:
            fail(f"{args.report} gives no period for {clock}")
        scale[clock] = period_ns * 1000.0 / periods[clock]

    groups = collections.defaultdict(list)
    macros = collections.defaultdict(list)
    for row in rows:
        if row["clock"] not in scale:
            fail(f"{args.report}: clock {row['clock']} is not in {args.design}")
        key = (row["scene"], row["clock"])
        early = row["early"] * scale[row["clock"]]
        late = row["late"] * scale[row["clock"]]
        (macros if row["kind"] == "macro" else groups)[key].append((early, late, row["pin"]))

    missing = [(scene, clock) for scene in args.scenes.split(",") for clock in clocks if (scene, clock) not in groups]
    if missing:
        fail(f"no register clock pin for {', '.join(f'{clock} at {scene}' for scene, clock in missing)}")

    for note in notes:
        print(f"clock-report: {note}")
    misses = []
    lines = ["scene\tclock\tregisters\tlatency_min_ps\tlatency_mean_ps\tlatency_max_ps\tskew_ps\tmacros\t"
             "macro_latency_min_ps\tmacro_latency_max_ps"]
    print(f"clock-report: {'corner':6} {'clock':8} {'registers':>9} {'min ps':>8} {'mean ps':>8} {'max ps':>8} "
          f"{'skew ps':>8} {'macros':>6} {'macro ps':>15}")
    for (scene, clock), pins in sorted(groups.items()):
        late = [pin[1] for pin in pins]
        skew = max(late) - min(late)
        macro_late = [pin[1] for pin in macros.get((scene, clock), [])]
        macro_range = f"{min(macro_late):.1f}-{max(macro_late):.1f}" if macro_late else "-"
        print(f"clock-report: {scene:6} {clock:8} {len(pins):9d} {min(late):8.1f} {statistics.mean(late):8.1f} "
              f"{max(late):8.1f} {skew:8.1f} {len(macro_late):6d} {macro_range:>15}")
        print(f"FIGURE clock_latency_{clock}_{scene}_ps {statistics.mean(late):.1f}")
        print(f"FIGURE clock_skew_{clock}_{scene}_ps {skew:.1f}")
        if skew > limits.get(("skew", clock), float("inf")):
            misses.append(f"{clock} at {scene}: skew {skew:.1f} ps over {limits[('skew', clock)]:.0f}")
        if statistics.mean(late) > limits.get(("latency", clock), float("inf")):
            misses.append(f"{clock} at {scene}: mean insertion {statistics.mean(late):.1f} ps over "
                          f"{limits[('latency', clock)]:.0f}")
        lines.append("\t".join(str(field) for field in (
            scene, clock, len(pins), f"{min(late):.1f}", f"{statistics.mean(late):.1f}", f"{max(late):.1f}",
            f"{skew:.1f}", len(macro_late), f"{min(macro_late):.1f}" if macro_late else "-",
            f"{max(macro_late):.1f}" if macro_late else "-")))
    if args.out:
        args.out.write_text("\n".join(lines) + "\n")
    for kind, clock in limits:
        if clock not in clocks:
            fail(f"a {kind} limit names {clock}, which is not a clock of {args.design}")
    if misses:
        fail("; ".join(misses))
    print("clock-report: PASS, insertion delay and skew recorded for every clock at every corner, within the limits given")


if __name__ == "__main__":
    main()
