"""Routed layout access for the checks."""

import fnmatch
import os
import re
import time

import odb


class CheckError(Exception):
    pass


def read_settings(path):
    if not os.path.isfile(path):
        raise CheckError(f"no settings file {path}")
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if not match:
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        settings[match.group(1)] = value.strip('"')

    # Join lists that go on over several lines
    text = open(path).read()
    for match in re.finditer(r"^set\s+(\w+)\s+\{([^}]*)\}", text, re.M):
        settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def setting(settings, name, path="settings"):
    if name not in settings:
        raise CheckError(f"{path} does not set {name}")
    return settings[name]


class Layout:
    """One level's routed DEF read with the kit's LEFs."""

    def __init__(self, def_path, lef_paths):
        for path in [def_path, *lef_paths]:
            if not os.path.isfile(path):
                raise CheckError(f"no file {path}")
        started = time.time()
        self.db = odb.dbDatabase.create()
        for path in lef_paths:
            odb.read_lef(self.db, path)
        chip = odb.read_def(self.db.getTech(), def_path)
        if chip is None or chip.getBlock() is None:
            raise CheckError(f"{def_path} could not be read")
        self.block = chip.getBlock()
        self.tech = self.db.getTech()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.path = def_path
        print(f"  read {def_path}: {len(self.block.getInsts())} instances, {len(self.block.getNets())} nets "
              f"in {time.time() - started:.0f} s", flush=True)

    def um(self, value):
        return value / self.dbu

    def site_width(self):
        rows = self.block.getRows()
        if not rows:
            raise CheckError(f"{self.path} has no rows")
        return rows[0].getSite().getWidth()

    def core_box(self):
        rows = self.block.getRows()
        if not rows:
            raise CheckError(f"{self.path} has no rows")
        boxes = [row.getBBox() for row in rows]
        return (min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
                max(b.xMax() for b in boxes), max(b.yMax() for b in boxes))

    def die_box(self):
        box = self.block.getDieArea()
        return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def is_fill(master_name, patterns):
    return any(fnmatch.fnmatchcase(master_name, pattern) for pattern in patterns)


def signal_pin_count(master):
    return sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))


def via_boxes(via, x, y):
    for box in via.getBoxes():
        yield box.getTechLayer().getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


def wire_shapes(net):
    """Every shape of a net's routed wire: (layer, box, is_via)."""
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                bbox = via.getBBox()
                for layer, box in via_boxes(via, shape.xMin() - bbox.xMin(), shape.yMin() - bbox.yMin()):
                    yield layer, box, True
            else:
                yield shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), False


def special_shapes(net):
    """Every shape of a supply net's special wiring: (layer, box, is_via)."""
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for layer, shape in via_boxes(via, x, y):
                    yield layer, shape, True
            else:
                yield box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), False
