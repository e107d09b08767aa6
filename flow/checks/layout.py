"""Readers for the placed design: DEF components and pins, LEF cell sizes, the flow's Tcl settings."""
import gzip
import os
import re

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEFS = [
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
]


class Design:
    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.components = {}
        self.pins = {}
        self.rows = []
        self.special_layers = set()
        self._read(path)

    def _read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not match:
            raise ValueError(f"{path}: no UNITS line")
        self.units = int(match.group(1))
        match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not match:
            raise ValueError(f"{path}: no DIEAREA")
        self.die = tuple(int(v) / self.units for v in match.groups())
        for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, orient, count, _, step, _ = row.groups()
            self.rows.append((int(x) / self.units, int(y) / self.units, (int(x) + int(count) * int(step)) / self.units))
        section = self._section(text, "COMPONENTS")
        for entry in section.split(";"):
            match = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            if place:
                status, x, y, orient = place.groups()
                location = (int(x) / self.units, int(y) / self.units)
            else:
                status, location, orient = "UNPLACED", None, None
            self.components[name.replace("\\", "")] = (master, status, location, orient)
        section = self._section(text, "PINS")
        for entry in section.split(";"):
            match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, rest = match.groups()
            layer = re.search(r"\+ LAYER (\S+)", rest)
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", rest)
            use = re.search(r"\+ USE (\S+)", rest)
            self.pins[name.replace("\\", "")] = (
                layer.group(1) if layer else None,
                (int(place.group(2)) / self.units, int(place.group(3)) / self.units) if place else None,
                use.group(1) if use else "SIGNAL",
            )

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    def core(self):
        if not self.rows:
            raise ValueError("the DEF has no rows")
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[1] for r in self.rows) + 0.27)


def cell_sizes():
    sizes = {}
    for name in CELL_LEFS:
        with open(os.path.join(PLATFORM, name)) as handle:
            macro = None
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def tcl_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set (\w+) (\S+)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values
