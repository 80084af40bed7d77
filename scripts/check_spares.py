# Spare cell check

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

SHARE_RANGE = (3.0, 3.5)
SHARE_TARGET = 3.0
REACH = 100.0

SPARE = re.compile(r"^spare_(\d+)_")
PHYSICAL = re.compile(r"fill|decap|tap|antenna", re.IGNORECASE)
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
HOLD_CELL = re.compile(r"^sg13g2_(buf_|dlygate)")
CLOCK_GATE = re.compile(r"lgcp")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")


class Report:
    def __init__(self, quiet=False):
        self.results = []
        self.quiet = quiet

    def add(self, name, passed, figure):
        self.results.append((name, passed, figure))
        if not self.quiet:
            print(f"{'PASS' if passed else 'FAIL'}  {name}: {figure}", flush=True)

    def failed(self):
        return [name for name, passed, _ in self.results if not passed]


def area(inst, dbu):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


def driver(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# Trace a net back to its input port
def source_port(net, through_gates=False):
    for _ in range(100):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        iterm = driver(net)
        if iterm is None:
            return None
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if through_gates and CLOCK_GATE.search(master):
            net = inst.findITerm("CLK").getNet()
        elif PASS_THROUGH.match(master):
            net = next((pin.getNet() for pin in inst.getITerms() if pin.isInputSignal()), None)
        else:
            return None
    return None


def tied(iterm):
    source = driver(iterm.getNet())
    return source is not None and TIE.match(source.getInst().getMaster().getName()) is not None


def find_spares(block):
    groups = defaultdict(list)
    for inst in block.getInsts():
        match = SPARE.match(inst.getName())
        if match:
            groups[int(match[1])].append(inst)
    return groups


def check_share(block, groups, report):
    dbu = block.getDbUnitsPerMicron()
    spare_names = {inst.getName() for cells in groups.values() for inst in cells}
    spare_area = sum(area(inst, dbu) for cells in groups.values() for inst in cells)
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or inst.getName() in spare_names or PHYSICAL.search(master.getName()):
            continue
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"):
            continue
        cell_area += area(inst, dbu)
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    report.add("share", SHARE_RANGE[0] <= share <= SHARE_RANGE[1],
               f"{share:.2f}% ({spare_area:.0f} um2 of spares against {cell_area:.0f} um2 of other standard cells; "
               f"target {SHARE_TARGET:g}, accepted {SHARE_RANGE[0]:g} to {SHARE_RANGE[1]:g})")


def check_groups(groups, report):
    flops = sum(1 for cells in groups.values() for inst in cells if SCAN_FLOP.match(inst.getMaster().getName()))
    gates = sum(1 for cells in groups.values() for inst in cells
                if not SCAN_FLOP.match(inst.getMaster().getName()) and not TIE.match(inst.getMaster().getName()))
    revision_b = [group for group, cells in groups.items()
                  if any("xnor" in inst.getMaster().getName() for inst in cells)
                  and sum(1 for inst in cells if SCAN_FLOP.match(inst.getMaster().getName())) >= 2]
    report.add("groups", bool(groups) and flops > 0,
               f"{len(groups)} groups, {gates} gates, {flops} scan flops, {len(revision_b)} groups with XNOR gates and two flops")


def check_inputs(groups, report):
    loose = []
    for cells in groups.values():
        for inst in cells:
            master = inst.getMaster().getName()
            if TIE.match(master):
                continue
            for iterm in inst.getITerms():
                if not iterm.isInputSignal():
                    continue
                pin = iterm.getMTerm().getName()
                if SCAN_FLOP.match(master) and pin in ("CLK", "SCE", "SCD"):
                    continue
                if not tied(iterm):
                    loose.append(f"{inst.getName()}/{pin}")
    report.add("inputs_tied", not loose,
               f"{len(loose)} spare inputs not on a tie cell" + (f" (first {loose[0]})" if loose else ""))


def check_flops(block, groups, report):
    flops = [inst for cells in groups.values() for inst in cells if SCAN_FLOP.match(inst.getMaster().getName())]
    spare_names = {inst.getName() for inst in flops}

    # Check clock source and leaf sharing
    foreign, own_leaf, gated = [], [], 0
    for inst in flops:
        net = inst.findITerm("CLK").getNet()
        if source_port(net, through_gates=True) != "clk":
            foreign.append(inst.getName())
            continue
        others = [iterm for iterm in net.getITerms()
                  if iterm.getMTerm().getName() == "CLK" and not iterm.isOutputSignal()
                  and iterm.getInst().getName() not in spare_names]
        if not others:
            own_leaf.append(inst.getName())
        if source_port(net) != "clk":
            gated += 1
    report.add("flops/clock", bool(flops) and not foreign and not own_leaf,
               f"{len(flops)} spare flops, {len(foreign)} not clocked from clk, {len(own_leaf)} on a clock net of spares alone"
               + (f" (first {(foreign + own_leaf)[0]})" if foreign or own_leaf else "") + f", {gated} behind a clock gate")

    # Check the scan enable
    off_enable = [inst.getName() for inst in flops if source_port(inst.findITerm("SCE").getNet()) != "scan_en"]
    report.add("flops/scan_enable", bool(flops) and not off_enable,
               f"{len(off_enable)} spare flops with SCE not on scan_en" + (f" (first {off_enable[0]})" if off_enable else ""))

    # Check chain membership
    chained = []
    for inst in flops:
        net = inst.findITerm("SCD").getNet()
        source = driver(net)

        # Step back through hold buffers and delay cells on the scan path
        while source is not None and HOLD_CELL.match(source.getInst().getMaster().getName()):
            net = source.getInst().findITerm("A").getNet()
            source = driver(net)
        from_port = net is not None and any(bterm.getName().startswith("scan_in") for bterm in net.getBTerms())
        from_flop = source is not None and SCAN_FLOP.match(source.getInst().getMaster().getName())
        if from_port or from_flop:
            chained.append(inst)
    stitched = any(
        iterm.getMTerm().getName() == "SCD"
        for bterm in block.getBTerms() if bterm.getName().startswith("scan_in") and bterm.getNet()
        for iterm in bterm.getNet().getITerms()
    )
    figure = f"{len(chained)} of {len(flops)} spare flops take their scan data from a chain"
    if not stitched:
        figure += ", and no scan_in port reaches a flop, so the chains are not stitched yet"
    report.add("flops/chains", bool(flops) and len(chained) == len(flops), figure)


def check_reach(block, groups, report):
    import numpy

    dbu = block.getDbUnitsPerMicron()
    centres = []
    for cells in groups.values():
        xs = [(inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 / dbu for inst in cells]
        ys = [(inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 / dbu for inst in cells]
        centres.append((sum(xs) / len(xs), sum(ys) / len(ys)))
    if not centres:
        report.add("reach", False, "no spare group to measure from")
        return
    group_x = numpy.array([centre[0] for centre in centres])
    group_y = numpy.array([centre[1] for centre in centres])

    # Measure every row site
    worst, worst_site, sites = 0.0, None, 0
    for row in block.getRows():
        box = row.getBBox()
        count = row.getSiteCount()
        pitch = row.getSpacing() / dbu
        height = row.getSite().getHeight() / dbu
        xs = box.xMin() / dbu + pitch * (numpy.arange(count) + 0.5)
        y = box.yMin() / dbu + height / 2
        distance = numpy.sqrt((xs[:, None] - group_x[None, :]) ** 2 + (y - group_y[None, :]) ** 2).min(axis=1)
        index = int(distance.argmax())
        sites += count
        if distance[index] > worst:
            worst = float(distance[index])
            worst_site = (float(xs[index]), y)
    report.add("reach", sites > 0 and worst <= REACH,
               f"farthest of {sites} row sites is {worst:.1f} um from a group centre, at "
               f"({worst_site[0]:.2f}, {worst_site[1]:.2f}) (limit {REACH:g} um)" if worst_site else "no row sites")


def run_checks(block, report):
    groups = find_spares(block)
    if not groups:
        report.add("spares/found", False, "no cell named spare_<group>_...")
        return
    check_groups(groups, report)
    check_share(block, groups, report)
    check_inputs(groups, report)
    check_flops(block, groups, report)
    check_reach(block, groups, report)


def self_test(block):
    before = Report(quiet=True)
    run_checks(block, before)
    groups = find_spares(block)
    dbu = block.getDbUnitsPerMicron()
    faults = []

    # Release the spares from dont_touch
    for cells in groups.values():
        for inst in cells:
            inst.setDoNotTouch(False)

    # Find the groups that the reach fault below keeps
    core = block.getCoreArea()
    middle = ((core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2)
    nearest = min(groups, key=lambda group: abs(groups[group][0].getBBox().xMin() - middle[0])
                  + abs(groups[group][0].getBBox().yMin() - middle[1]))
    kept = [cells for group, cells in groups.items() if group != nearest and group % 10 == 0]

    # Cut one gate input from its tie
    gate = next(inst for cells in kept for inst in cells if inst.getMaster().getName() == "sg13g2_nand2_1")
    pin = next(iterm for iterm in gate.getITerms() if iterm.isInputSignal())
    pin.disconnect()
    faults.append(("inputs_tied", f"{gate.getName()}/{pin.getMTerm().getName()} disconnected"))

    # Move one flop to a dead clock
    flop = next(inst for cells in kept for inst in cells if SCAN_FLOP.match(inst.getMaster().getName()))
    clock = odb.dbNet_create(block, "self_test_clock")
    flop.findITerm("CLK").connect(clock)
    faults.append(("flops/clock", f"{flop.getName()} clocked from an undriven net"))

    # Take another flop's scan data from a net outside the chains
    loose = [inst for cells in kept for inst in cells if SCAN_FLOP.match(inst.getMaster().getName()) and inst != flop][0]
    loose.findITerm("SCD").connect(odb.dbNet_create(block, "self_test_scan"))
    faults.append(("flops/chains", f"{loose.getName()} fed from an undriven scan net"))

    # Remove nine groups in ten
    for group in groups:
        if group == nearest or group % 10:
            for inst in groups[group]:
                odb.dbInst_destroy(inst)
    faults.append(("reach", "nine groups in ten removed, the central one among them"))
    faults.append(("share", "the same groups removed"))

    report = Report(quiet=True)
    run_checks(block, report)
    missed = 0
    for item, fault in faults:
        clean = item not in before.failed()
        caught = item in report.failed()
        figure = next((figure for name, _, figure in report.results if name == item), "")
        if not clean:
            print(f"FAIL  self-test {item}: fails before the fault is planted, so it proves nothing", flush=True)
            missed += 1
        else:
            print(f"{'PASS' if caught else 'FAIL'}  self-test {item}: {fault} {'is' if caught else 'is not'} reported ({figure})", flush=True)
            missed += not caught
    return missed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    print(f"check_spares: reading {args.database}", flush=True)
    if not Path(args.database).is_file():
        print(f"FAIL  database: there is no database {args.database}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()

    # Plant faults in memory only
    if args.self_test:
        passed = self_test(block)
        print(f"self-test {'PASS' if passed else 'FAIL'}")
        sys.exit(0 if passed else 1)

    report = Report()
    run_checks(block, report)
    failed = report.failed()
    print(f"check_spares {'FAIL' if failed else 'PASS'}: {len(report.results) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


main()
