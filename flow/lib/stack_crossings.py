# Count the nets that must pass the line-SRAM stack from one of its sides to
# another: the zones are south of line0, the lower channel, the upper
# channel and north of line3, each only as far east as the stack reaches.
# A net with pins in two or more zones needs a vertical track past at least
# one SRAM, either round the stack's east end or in a corridor west of it.
# Usage: openroad -python -exit -no_init flow/lib/stack_crossings.py DB [--list FILE]

import argparse
import collections
import re
import sys

import odb

LINES = ["line0", "line1", "line2", "line3"]
ZONES = ["south", "channel0", "channel1", "north"]


def find_lines(block):
    found = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for name in LINES:
            if f".{name}." in inst.getName() or inst.getName().startswith(f"{name}."):
                found[name] = inst
    return found


def zone_of(x, y, boxes, east):
    if x > east:
        return None
    if y < boxes["line0"][1]:
        return "south"
    if boxes["line0"][3] <= y <= boxes["line1"][1]:
        return "channel0"
    if boxes["line2"][3] <= y <= boxes["line3"][1]:
        return "channel1"
    if y > boxes["line3"][3]:
        return "north"
    return None


BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")


def unit_of(net):
    """The unit whose signal a net carries, followed back through buffers."""
    for _ in range(30):
        if net.getSigType() == "CLOCK":
            return "clock tree"
        if "." in net.getName():
            return net.getName().split(".")[0]
        if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return "ports"
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return "undriven"
        master = drivers[0].getInst().getMaster().getName()
        if master.startswith("sg13g2_tie"):
            return "tie cells"
        if not BUFFER.match(master):
            return "top"
        inputs = [iterm.getNet() for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        if not inputs or inputs[0] is None:
            return "undriven"
        net = inputs[0]
    return "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--halo", type=float, default=10.0)
    parser.add_argument("--list")
    args = parser.parse_args()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    lines = find_lines(block)
    if len(lines) != 4:
        print(f"stack_crossings: found {len(lines)} of 4 line SRAMs")
        sys.exit(1)
    boxes = {}
    for name, inst in lines.items():
        box = inst.getBBox()
        boxes[name] = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
    east = max(box[2] for box in boxes.values()) + args.halo
    # An SRAM pin counts in the zone that its edge faces
    faces = {"line0": "channel0", "line1": "channel0", "line2": "channel1", "line3": "channel1"}
    line_names = {inst.getName(): name for name, inst in lines.items()}

    by_unit = collections.Counter()
    by_cut = collections.Counter()
    kinds = collections.Counter()
    rows = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        zones = set()
        driver = None
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isOutputSignal():
                driver = inst.getName()
            if inst.getName() in line_names:
                zones.add(faces[line_names[inst.getName()]])
                continue
            found, x, y = iterm.getAvgXY()
            if not found:
                box = inst.getBBox()
                x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
            zone = zone_of(x / dbu, y / dbu, boxes, east)
            if zone:
                zones.add(zone)
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            zone = zone_of((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu, boxes, east)
            if zone:
                zones.add(zone)
            if bterm.getIoType() == "INPUT":
                driver = bterm.getName()
        if len(zones) < 2:
            continue
        indices = sorted(ZONES.index(zone) for zone in zones)
        for cut in range(indices[0], indices[-1]):
            by_cut[cut] += 1
        kind = "clock" if net.getSigType() == "CLOCK" else "signal"
        kinds[kind] += 1
        unit = unit_of(net)
        by_unit[unit] += 1
        rows.append((net.getName(), unit, kind, "-".join(ZONES[index] for index in indices)))

    print(f"stack_crossings: {len(rows)} nets span two or more zones west of x = {east:.1f} um "
          f"({kinds['signal']} signal, {kinds['clock']} clock)")
    names = ["line0 (south | channel0)", "line1 and line2 (channel0 | channel1)", "line3 (channel1 | north)"]
    for cut, name in enumerate(names):
        print(f"stack_crossings: across {name}: {by_cut[cut]} nets")
    for unit, count in by_unit.most_common():
        print(f"stack_crossings: unit {unit}: {count}")
    if args.list:
        with open(args.list, "w") as out:
            for row in sorted(rows):
                out.write(" ".join(row) + "\n")


main()
