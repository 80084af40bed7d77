# Sort the nets of a global route's detour list (flow/lib/detours.tcl) by
# the cell that drives them, traced back through repair buffers and
# inverters, and fail when a net of the line buffer or a tie net is on it.
# A line-buffer net is one whose driver is a cell of u_linebuf (its
# registers and SRAMs) or a cell of the row rotation, the logic between the
# SRAM output registers and the rows_data nets, which synthesis leaves
# without a hierarchical name. A tie net is one driven by a tie cell.
# Usage: openroad -python -exit -no_init flow/lib/detour_units.py DB DETOURS

import collections
import re
import sys

import odb

BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")


def is_register(inst):
    return "df" in inst.getMaster().getName()


def row_rotation(block):
    """Cells between the rows_data nets and the registers that feed them."""
    cells = set()
    for net in block.getNets():
        if not net.getName().startswith("rows_data"):
            continue
        stack = [it.getInst() for it in net.getITerms() if it.isOutputSignal()]
        while stack:
            inst = stack.pop()
            if inst.getName() in cells or is_register(inst) or inst.getMaster().isBlock():
                continue
            cells.add(inst.getName())
            for iterm in inst.getITerms():
                net_in = iterm.getNet()
                if iterm.isInputSignal() and net_in is not None and net_in.getSigType() == "SIGNAL":
                    stack += [d.getInst() for d in net_in.getITerms() if d.isOutputSignal()]
    return cells


def source(net, rotation, depth=0):
    """The driving cell of a net, through buffers that repair added."""
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if BUFFER.match(inst.getMaster().getName()) and inst.getName() not in rotation and depth < 50:
            for input_term in inst.getITerms():
                if input_term.isInputSignal() and input_term.getNet() is not None:
                    return source(input_term.getNet(), rotation, depth + 1)
        return inst
    return None


def unit_of(inst, rotation):
    if inst is None:
        return "port"
    name = inst.getName()
    if TIE.match(inst.getMaster().getName()):
        return "tie"
    if name in rotation:
        return "u_linebuf (row rotation)"
    if name.startswith("u_linebuf."):
        return "u_linebuf"
    match = re.match(r"^(u_[A-Za-z0-9_]+|g_lane|spare)", name)
    if match:
        return match.group(1)
    return "logic without a unit name"


def main():
    if len(sys.argv) != 3:
        print("detour_units: usage: detour_units.py DB DETOURS")
        sys.exit(2)
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    rotation = row_rotation(block)
    if not rotation:
        print("detour_units: no row rotation found below rows_data")
        sys.exit(2)

    names = []
    with open(sys.argv[2]) as listing:
        for line in listing:
            fields = line.split()
            if not fields or line.startswith("#") or fields[0] == "net":
                continue
            if len(fields) != 5:
                print(f"detour_units: cannot read the line: {line.rstrip()}")
                sys.exit(2)
            names.append(fields[0])

    by_unit = collections.Counter()
    flagged = []
    for name in names:
        net = block.findNet(name.replace("\\", "")) or block.findNet(name)
        if net is None:
            print(f"detour_units: no net {name} in the database")
            sys.exit(2)
        driver = source(net, rotation)
        unit = unit_of(driver, rotation)
        by_unit[unit] += 1
        if unit.startswith("u_linebuf") or unit == "tie":
            flagged.append((name, unit, driver.getName()))

    print(f"detour_units: {len(names)} nets on the list, {len(rotation)} row-rotation cells")
    for unit, count in by_unit.most_common():
        print(f"detour_units: {count:5d} driven by {unit}")
    for name, unit, driver in flagged:
        print(f"detour_units: {unit} net {name}, driven by {driver}")
    if flagged:
        print(f"detour_units: FAIL, {len(flagged)} line-buffer or tie nets on the list")
        sys.exit(1)
    print("detour_units: PASS, no line-buffer or tie net on the list")


if __name__ == "__main__":
    main()
