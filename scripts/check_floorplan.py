# Floorplan and scan check

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import open_items  # noqa: E402

import odb

UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE = 1.5

# Before the clock tree the cells still lack the tree, hold buffers and
# the last repair, which add 10 to 15% of cell area (about 6 points here).
# A placed design is held below the final band's top and within reach of it.
PLACED_UTILIZATION_LOW = 46.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.05

# Line stack spacing and placement tolerances in um
FACING_CHANNEL = 90.0
BACK_TO_BACK = 10.0
GAP_TOLERANCE = 2.0
EDGE_TOLERANCE = 25.0
CENTRE_TOLERANCE = 15.0

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHIP_LAYER = "TopMetal2"

# Planned orientation of each macro, line stack from the bottom
MACROS = {
    "line0": "MX",
    "line1": "R0",
    "line2": "MX",
    "line3": "R0",
    "dots0": "MX",
    "dots1": "R0",
    "hist0": "MX",
    "hist1": "R0",
}

PHYSICAL = re.compile(r"fill|decap|tap", re.IGNORECASE)
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
LATCH = re.compile(r"^sg13g2_dl(?!ygate)")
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


def read_settings(path):
    """Plain one-line 'set NAME VALUE' commands of the flow's setup file."""
    if not path.exists():
        return None
    settings = {}
    pattern = re.compile(r"^\s*set\s+(\w+)\s+(.+?)\s*$")
    for line in path.read_text().splitlines():
        match = pattern.match(line.split(";#", 1)[0])
        if not match or match[2].startswith("[") or match[2].count("{") != match[2].count("}"):
            continue
        settings[match[1]] = match[2].strip("{}").strip()
    return settings


def layer_range(text):
    low, _, high = (text or "").partition("-")
    return low, high


def box_um(rect, dbu):
    return (rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)


def find_macros(block):
    found = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        parts = inst.getName().split(".")
        for name in MACROS:
            if name in parts or f"u_{name}" in parts:
                found[name] = inst
    return found


def check_utilization(block, report, stage):
    dbu = block.getDbUnitsPerMicron()
    core = box_um(block.getCoreArea(), dbu)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
        elif not PHYSICAL.search(master.getName()) and master.getType() not in ("CORE_SPACER", "CORE_WELLTAP"):
            cell_area += area
    percent = 100.0 * (cell_area + macro_area) / core_area
    if stage == "final":
        passed = abs(percent - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE
        target = f"target {UTILIZATION_PCT:g} +- {UTILIZATION_TOLERANCE:g}"
    else:
        passed = PLACED_UTILIZATION_LOW <= percent <= UTILIZATION_PCT + UTILIZATION_TOLERANCE
        target = f"placed window {PLACED_UTILIZATION_LOW:g} to {UTILIZATION_PCT + UTILIZATION_TOLERANCE:g} for a final {UTILIZATION_PCT:g} +- {UTILIZATION_TOLERANCE:g}"
    report.add("utilization", passed,
               f"{percent:.1f}% (cells {cell_area:.0f} um2, SRAM {macro_area:.0f} um2, core {core_area:.0f} um2; {target})")

    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    report.add("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
               f"{aspect:.3f} ({width:.1f} x {height:.1f} um; target {ASPECT:g} +- {ASPECT_TOLERANCE:g})")


def rect_gap(one, other):
    """Distance between two boxes, 0 where they overlap."""
    dx = max(other[0] - one[2], one[0] - other[2], 0)
    dy = max(other[1] - one[3], one[1] - other[3], 0)
    return max(dx, dy)


def check_keepouts(block, macros, settings, report):
    dbu = block.getDbUnitsPerMicron()
    wanted = float((settings or {}).get("macro_halo", 0) or 0)
    rows = []
    for row in block.getRows():
        box = row.getBBox()
        rows.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # Take the keep-out as the larger of the halo and the row-free margin
    zones = []
    for name, inst in sorted(macros.items()):
        box = inst.getBBox()
        edges = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        halo = inst.getHalo()
        halo_width = min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) / dbu if halo else 0.0
        clearance = min((rect_gap(edges, row) for row in rows), default=0) / dbu
        keepout = max(halo_width, clearance)
        passed = keepout > 0 and keepout >= wanted - 0.005
        report.add(f"keepout/{name}", passed, f"{keepout:.2f} um (halo {halo_width:g}, rows {clearance:.2f}; setting {wanted:g})")
        margin = round(keepout * dbu)
        zones.append((edges[0] - margin, edges[1] - margin, edges[2] + margin, edges[3] + margin))

    # Find standard cells inside a keep-out
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for zone in zones:
            if box.xMax() > zone[0] and box.xMin() < zone[2] and box.yMax() > zone[1] and box.yMin() < zone[3]:
                intruders.append(inst.getName())
                break
    report.add("keepout/cells", not intruders,
               f"{len(intruders)} standard cells inside a keep-out" + (f" (first {intruders[0]})" if intruders else ""))


def check_macros(block, macros, report, corridor=None):
    dbu = block.getDbUnitsPerMicron()
    core = box_um(block.getCoreArea(), dbu)
    missing = [name for name in MACROS if name not in macros]
    report.add("macros/found", not missing, f"{len(macros)} of {len(MACROS)}" + (f", missing {', '.join(missing)}" if missing else ""))
    for name, orientation in MACROS.items():
        if name in macros:
            actual = macros[name].getOrient()
            report.add(f"orientation/{name}", actual == orientation, f"{actual} (plan {orientation})")
    if missing:
        return
    box = {name: box_um(inst.getBBox(), dbu) for name, inst in macros.items()}

    # Line stack set back from the west edge by the routing corridor
    lines = [f"line{index}" for index in range(4)]
    wests = [box[name][0] - core[0] for name in lines]
    report.add("place/lines_west", corridor is not None and all(abs(west - corridor) <= GAP_TOLERANCE for west in wests),
               f"{min(wests):.1f} to {max(wests):.1f} um from the core's west edge (plan corridor "
               + (f"{corridor:g} um)" if corridor is not None else "not set)"))
    order = sorted(lines, key=lambda name: box[name][1])
    report.add("place/lines_order", order == lines, " < ".join(order))
    gaps = [box[upper][1] - box[lower][3] for lower, upper in zip(lines, lines[1:])]
    wanted = [FACING_CHANNEL, BACK_TO_BACK, FACING_CHANNEL]
    report.add("place/lines_gaps", all(abs(gap - want) <= GAP_TOLERANCE for gap, want in zip(gaps, wanted)),
               " / ".join(f"{gap:.1f}" for gap in gaps) + f" um (plan {FACING_CHANNEL:g} / {BACK_TO_BACK:g} / {FACING_CHANNEL:g})")
    stack_centre = (box["line0"][1] + box["line3"][3]) / 2
    core_centre = (core[1] + core[3]) / 2
    report.add("place/lines_centred", abs(stack_centre - core_centre) <= CENTRE_TOLERANCE,
               f"stack centre {stack_centre - core_centre:+.1f} um from the core's")

    # Dot lists in the west corners
    offsets = (box["dots0"][0] - core[0], box["dots0"][1] - core[1])
    report.add("place/dots0", max(offsets) <= EDGE_TOLERANCE, f"{offsets[0]:.1f}, {offsets[1]:.1f} um from the south-west corner")
    offsets = (box["dots1"][0] - core[0], core[3] - box["dots1"][3])
    report.add("place/dots1", max(offsets) <= EDGE_TOLERANCE, f"{offsets[0]:.1f}, {offsets[1]:.1f} um from the north-west corner")

    # Histogram banks on the south and north edges, east of the detector
    detector_west = max(box[name][2] for name in lines + ["dots0", "dots1"])
    south = box["hist0"][1] - core[1]
    report.add("place/hist0", south <= EDGE_TOLERANCE and box["hist0"][0] > detector_west,
               f"{south:.1f} um from the south edge, west side {box['hist0'][0] - detector_west:+.1f} um east of the line stack")
    north = core[3] - box["hist1"][3]
    shift = box["hist1"][0] - box["hist0"][0]
    report.add("place/hist1", north <= EDGE_TOLERANCE and abs(shift) <= EDGE_TOLERANCE,
               f"{north:.1f} um from the north edge, {shift:+.1f} um east of hist0")


def pin_side(bterm, die):
    box = bterm.getBBox()
    centre = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    distances = {
        "west": centre[0] - die.xMin(),
        "east": die.xMax() - centre[0],
        "south": centre[1] - die.yMin(),
        "north": die.yMax() - centre[1],
    }
    return min(distances, key=distances.get), centre


def check_pins(block, macros, report):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    channels = []
    if all(f"line{index}" in macros for index in range(4)):
        edge = {name: box_um(macros[name].getBBox(), dbu) for name in macros}
        channels = [(edge["line0"][3], edge["line1"][1]), (edge["line2"][3], edge["line3"][1])]

    rules = [
        (r"pix_", "west"),
        (r"res_", "east"),
        (r"reg_|clk_reg$|rst_reg_n$", "north"),
        (r"clk$|rst_n$|scan_", "south"),
    ]
    wrong, off_channel, off_east = [], [], []
    counted = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side, centre = pin_side(bterm, die)
        wanted = next((edge for pattern, edge in rules if re.match(pattern, name)), None)
        if wanted is None:
            wrong.append(f"{name} (no rule)")
            continue
        counted += 1
        if side != wanted:
            wrong.append(f"{name} on {side}")
        if wanted == "west" and not any(low <= centre[1] / dbu <= high for low, high in channels):
            off_channel.append(name)
        if wanted == "north" and centre[0] < middle:
            off_east.append(name)
        if name == "clk":
            offset = (centre[0] - middle) / dbu
            width = (die.xMax() - die.xMin()) / dbu
            report.add("pins/clk_middle", abs(offset) <= 0.1 * width, f"{offset:+.1f} um from the middle of the south edge")
    report.add("pins/sides", not wrong, f"{counted - len(wrong)} of {counted} on their edge" + (f", wrong: {', '.join(wrong[:4])}" if wrong else ""))
    report.add("pins/pixel_channels", bool(channels) and not off_channel,
               f"{len(off_channel)} pixel pins outside the line-stack channels" + (f" (first {off_channel[0]})" if off_channel else ""))
    report.add("pins/register_east", not off_east,
               f"{len(off_east)} register pins west of the middle of the north edge" + (f" (first {off_east[0]})" if off_east else ""))


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def scan_sinks(net, visited):
    """Scan data pins and scan outputs that a net reaches through buffers."""
    sinks = []
    if net is None:
        return sinks
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if SCAN_FLOP.match(master) and iterm.getMTerm().getName() == "SCD":
            sinks.append(inst)
        elif PASS_THROUGH.match(master) and inst.getName() not in visited:
            visited.add(inst.getName())
            sinks += scan_sinks(output_net(inst), visited)
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            sinks.append(bterm)
    return sinks


def clock_root(inst):
    """The port that clocks a flop, through buffers, inverters and clock gates."""
    iterm = inst.findITerm("CLK")
    net = iterm.getNet() if iterm else None
    for _ in range(200):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        master = driver.getMaster().getName()
        if CLOCK_GATE.search(master):
            net = driver.findITerm("CLK").getNet()
        elif PASS_THROUGH.match(master):
            net = next((iterm.getNet() for iterm in driver.getITerms() if iterm.isInputSignal()), None)
        else:
            return None
    return None


LINE_CHANNELS = {"line0": 0, "line1": 0, "line2": 1, "line3": 1}
TIE = re.compile(r"^sg13g2_tie")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")


def net_driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return drivers[0].getInst() if drivers else None


def check_line_inputs(block, macros, report):
    """Every line SRAM input comes from a register of its own channel, through buffers and hold delay cells at most."""
    misses = []
    channels = {}
    pins = 0
    for name, channel in LINE_CHANNELS.items():
        if name not in macros:
            misses.append(f"{name} missing")
            continue
        for iterm in macros[name].getITerms():
            net = iterm.getNet()
            if not iterm.isInputSignal() or net is None or net.getSigType() != "SIGNAL":
                continue
            driver = net_driver(net)
            for _ in range(20):
                if driver is None or not BUFFER.match(driver.getMaster().getName()):
                    break
                net = next((pin.getNet() for pin in driver.getITerms() if pin.isInputSignal()), None)
                driver = net_driver(net) if net else None
            if driver is not None and TIE.match(driver.getMaster().getName()):
                continue
            pins += 1
            pin = f"{name}/{iterm.getMTerm().getName()}"
            if driver is None:
                misses.append(f"{pin} has no driver")
            elif not (SCAN_FLOP.match(driver.getMaster().getName()) or PLAIN_FLOP.match(driver.getMaster().getName())):
                misses.append(f"{pin} driven by {driver.getMaster().getName()} {driver.getName()}")
            else:
                channels.setdefault(driver.getName(), set()).add(channel)
    shared = sorted(name for name, found in channels.items() if len(found) > 1)
    misses += [f"{name} drives both channels" for name in shared]
    report.add("line_inputs", not misses and pins > 0,
               f"{pins} input pins from {len(channels)} registers" + (f", {len(misses)} misses: {'; '.join(misses[:4])}" if misses else ""))


def check_scan(block, report):
    kinds = {"scan": [], "plain": [], "latch": [], "gate": []}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if SCAN_FLOP.match(master):
            kinds["scan"].append(inst)
        elif PLAIN_FLOP.match(master):
            kinds["plain"].append(inst)
        elif CLOCK_GATE.search(master):
            kinds["gate"].append(inst)
        elif LATCH.match(master):
            kinds["latch"].append(inst)
    scan, plain = kinds["scan"], kinds["plain"]
    report.add("scan/replaced", bool(scan) and not plain,
               f"{len(scan)} scan flops, {len(plain)} plain flops" + (f" (first {plain[0].getName()})" if plain else "")
               + f", {len(kinds['gate'])} clock gates, {len(kinds['latch'])} latches")

    # Trace every chain from its scan input to its scan output
    ports = {bterm.getName(): bterm for bterm in block.getBTerms()}
    chained = set()
    problems = []
    lengths = []
    for index in range(8):
        start = ports.get(f"scan_in[{index}]")
        end = f"scan_out[{index}]"
        if start is None:
            problems.append(f"chain {index} has no scan_in port")
            continue
        flops, visited = [], set()
        sinks = scan_sinks(start.getNet(), visited)
        while True:
            if len(sinks) != 1:
                problems.append(f"chain {index} {'ends' if not sinks else 'forks'} after {len(flops)} flops")
                break
            sink = sinks[0]
            if isinstance(sink, odb.dbBTerm):
                if sink.getName() != end:
                    problems.append(f"chain {index} reaches {sink.getName()}")
                break
            if sink.getName() in chained:
                problems.append(f"chain {index} meets {sink.getName()} again")
                break
            chained.add(sink.getName())
            flops.append(sink)
            sinks = []
            for pin in ("Q", "Q_N"):
                iterm = sink.findITerm(pin)
                if iterm and iterm.getNet():
                    sinks += scan_sinks(iterm.getNet(), visited)
        lengths.append(len(flops))
        if not flops:
            continue
        clock = "clk_reg" if index == 7 else "clk"
        foreign = [flop.getName() for flop in flops if clock_root(flop) != clock]
        if foreign:
            problems.append(f"chain {index} holds {len(foreign)} flops not clocked by {clock} (first {foreign[0]})")
        if "sync_stage1" in flops[-1].getName():
            problems.append(f"chain {index} ends on the synchronizer stage {flops[-1].getName()}")
    unchained = [inst.getName() for inst in scan if inst.getName() not in chained]
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain (first {unchained[0]})")
    report.add("scan/chains", not problems,
               f"lengths {lengths}" + (f"; {'; '.join(problems[:4])}" if problems else ""))


def check_settings(settings, report):
    if settings is None:
        report.add("settings", False, "no flow settings to read")
        return
    low, high = layer_range(settings.get("routing_layers"))
    report.add("layers/signals", low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1],
               f"routing_layers {low}-{high} (plan Metal1 to Metal5)")
    low, high = layer_range(settings.get("clock_layers"))
    report.add("layers/clocks", low in SIGNAL_LAYERS and high in SIGNAL_LAYERS, f"clock_layers {low}-{high}")

    try:
        aspect = float(settings["core_width"]) / float(settings["core_height"])
        channel = float(settings["line_channel"])
        gap = float(settings["line_gap"])
        halo = float(settings["macro_halo"])
    except (KeyError, ValueError) as error:
        report.add("settings/floorplan", False, f"setting missing or not a number: {error}")
        return
    passed = abs(aspect - ASPECT) <= ASPECT_TOLERANCE and channel == FACING_CHANNEL and gap == BACK_TO_BACK and halo > 0
    report.add("settings/floorplan", passed,
               f"aspect {aspect:.3f}, line channel {channel:g} um, back-to-back gap {gap:g} um, halo {halo:g} um")


def check_layers(block, report):
    # Look for signal pins above Metal5 and anything on TopMetal2
    high_pins, chip_shapes = [], 0
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName() if box.getTechLayer() else ""
                if layer == CHIP_LAYER:
                    chip_shapes += 1
                elif not supply and layer not in SIGNAL_LAYERS:
                    high_pins.append(bterm.getName())
    for net in block.getNets():
        for swire in net.getSWires():
            chip_shapes += sum(1 for wire in swire.getWires() if wire.getTechLayer() and wire.getTechLayer().getName() == CHIP_LAYER)
        wire = net.getWire()
        if wire:
            for shape in wire.getShapes() if hasattr(wire, "getShapes") else []:
                if shape.getTechLayer() and shape.getTechLayer().getName() == CHIP_LAYER:
                    chip_shapes += 1
    report.add("layers/pins", not high_pins, f"{len(high_pins)} signal pins off Metal1 to Metal5" + (f" (first {high_pins[0]})" if high_pins else ""))
    report.add("layers/topmetal2", chip_shapes == 0, f"{chip_shapes} shapes on {CHIP_LAYER}")


def run_checks(block, settings, report, stage="place"):
    macros = find_macros(block)
    check_utilization(block, report, stage)
    try:
        corridor = float((settings or {})["line_corridor"])
    except (KeyError, ValueError):
        corridor = None
    check_macros(block, macros, report, corridor)
    check_keepouts(block, macros, settings, report)
    check_pins(block, macros, report)
    check_line_inputs(block, macros, report)
    check_scan(block, report)
    check_settings(settings, report)
    check_layers(block, report)


def self_test(block, settings):
    """Plant faults in memory and confirm that each is reported."""
    before = Report(quiet=True)
    run_checks(block, settings, before)
    macros = find_macros(block)
    faults = []

    # Flip line0 to the orientation that the plan does not give it
    if "line0" in macros:
        wrong = "R0" if MACROS["line0"] != "R0" else "MX"
        macros["line0"].setPlacementStatus("PLACED")
        macros["line0"].setOrient(wrong)
        faults.append(("orientation/line0", f"line0 turned to {wrong}"))

    # Feed a data pin of line2 from channel 0's register
    if "line0" in macros and "line2" in macros:
        source = macros["line0"].findITerm("B_DIN[0]").getNet()
        target = macros["line2"].findITerm("B_DIN[0]")
        target.disconnect()
        target.connect(source)
        faults.append(("line_inputs", "line2 B_DIN[0] moved to channel 0's register"))

    # Close the corridor with line3 against the core's west edge
    if "line3" in macros:
        line3 = macros["line3"]
        line3.setPlacementStatus("PLACED")
        line3.setLocation(block.getCoreArea().xMin(), line3.getLocation()[1])
        faults.append(("place/lines_west", "line3 moved against the core's west edge"))

    # Raise the top routing layer to the chip's layer
    changed = dict(settings or {})
    changed["routing_layers"] = f"Metal2-{CHIP_LAYER}"
    faults.append(("layers/signals", f"routing_layers raised to {CHIP_LAYER}"))

    report = Report(quiet=True)
    run_checks(block, changed, report)
    missed = 0
    for item, fault in faults:
        clean = item not in before.failed()
        caught = clean and item in report.failed()
        missed += not caught
        if not clean:
            print(f"FAIL  self-test {item}: fails before the fault is planted, so it proves nothing", flush=True)
        else:
            print(f"{'PASS' if caught else 'FAIL'}  self-test {item}: {fault} {'is' if caught else 'is not'} reported", flush=True)
    return missed == 0 and len(faults) == 4


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--settings", default="flow/dcr/setup.tcl")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--stage", choices=["place", "final"], default="place")
    parser.add_argument("--pending", help="open-items file whose check_floorplan/ITEM rows may fail")
    args = parser.parse_args()

    print(f"check_floorplan: reading {args.database} and {args.settings}", flush=True)
    if not Path(args.database).is_file():
        print(f"check_floorplan: there is no database {args.database}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    settings = read_settings(Path(args.settings))

    # Prove the checks on this database with planted faults, nothing is written back
    if args.self_test:
        passed = self_test(block, settings)
        print(f"self-test {'PASS' if passed else 'FAIL'}")
        sys.exit(0 if passed else 1)

    report = Report()
    run_checks(block, settings, report, args.stage)
    failed = report.failed()

    sys.exit(open_items.verdict("check_floorplan", len(report.results) - len(failed), failed, args.pending))


main()
