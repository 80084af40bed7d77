# TopMetal2 check

import argparse
import os
import re
import struct
import sys
import tempfile
from pathlib import Path

LAYER = "TopMetal2"
VIA_LAYER = "TopVia2"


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

    def figure(self, name):
        return next((figure for item, _, figure in self.results if item == name), "")


def kit_file(relative):
    pdk = os.environ.get("PDK_ROOT")
    path = Path(pdk) / "ihp-sg13g2" / relative if pdk else None
    return path if path and path.is_file() else None


# Read layer numbers from the kit
def gds_layers():
    path = kit_file("libs.tech/klayout/tech/sg13g2.lyp")
    if path is None:
        return None
    text = path.read_text()
    found = {}
    for name in (LAYER, VIA_LAYER):
        match = re.search(rf"<name>{name}\.drawing</name>\s*<source>(\d+)/(\d+)", text)
        if match:
            found[name] = int(match[1])
    return found if len(found) == 2 else None


# Read the TM2.bR values from the kit
def spacing_rule():
    path = kit_file("libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")
    if path is None:
        return None
    text = path.read_text()
    values = {}
    for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"):
        match = re.search(rf'"{key}"\s*:\s*([0-9.]+)', text)
        if not match:
            return None
        values[key] = float(match[1])
    return {"space": values["TM2_bR"], "width": values["TM2_bR_w"], "run": values["TM2_bR_cr"]}


# Find wide line pairs under TM2.bR
def wide_line_pairs(rects, rule):
    problems = []
    for index, one in enumerate(rects):
        for other in rects[index + 1:]:
            width_one = min(one[2] - one[0], one[3] - one[1])
            width_other = min(other[2] - other[0], other[3] - other[1])
            if max(width_one, width_other) <= rule["width"]:
                continue
            gap_x = max(other[0] - one[2], one[0] - other[2])
            gap_y = max(other[1] - one[3], one[1] - other[3])
            if gap_x > 0 and gap_y <= 0:
                gap, run = gap_x, min(one[3], other[3]) - max(one[1], other[1])
            elif gap_y > 0 and gap_x <= 0:
                gap, run = gap_y, min(one[2], other[2]) - max(one[0], other[0])
            else:
                continue
            if run > rule["run"] and gap < rule["space"]:
                problems.append((one, other, gap, run))
    return problems


def report_spacing(source, rects, rule, report):
    if rule is None:
        report.add(f"{source}/tm2_bR", False, "the kit's TM2.bR values were not found")
        return
    problems = wide_line_pairs(rects, rule)
    figure = (f"{len(problems)} pairs of {LAYER} lines under {rule['space']:g} um apart with one wider than "
              f"{rule['width']:g} um over a run above {rule['run']:g} um, among {len(rects)} rectangles")
    if not rects:
        figure += ", which holds trivially because the layer is empty"
    elif problems:
        one, other, gap, run = problems[0]
        figure += f" (first {gap:.2f} um apart over {run:.1f} um at {one[0]:.2f}, {one[1]:.2f})"
    report.add(f"{source}/tm2_bR", not problems, figure)


# Database

def box_rect(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def via_layers(via):
    return {via.getTopLayer().getName(), via.getBottomLayer().getName()} if via else set()


def database_shapes(block):
    import odb

    dbu = block.getDbUnitsPerMicron()
    rects = []
    counts = {"special wires": 0, "routed wires": 0, "vias": 0, "pins": 0, "obstructions": 0, "fill": 0, "cell views": 0}

    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    if LAYER in via_layers(sbox.getTechVia() or sbox.getBlockVia()):
                        counts["vias"] += 1
                elif sbox.getTechLayer() and sbox.getTechLayer().getName() == LAYER:
                    counts["special wires"] += 1
                    rects.append(box_rect(sbox, dbu))
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode == odb.dbWireDecoder.TECH_VIA:
                counts["vias"] += LAYER in via_layers(decoder.getTechVia())
            elif opcode == odb.dbWireDecoder.VIA:
                counts["vias"] += LAYER in via_layers(decoder.getVia())
            elif opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                            odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.POINT):
                layer = decoder.getLayer()
                counts["routed wires"] += layer is not None and layer.getName() == LAYER

    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer() and box.getTechLayer().getName() == LAYER:
                    counts["pins"] += 1
                    rects.append(box_rect(box, dbu))
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() and box.getTechLayer().getName() == LAYER:
            counts["obstructions"] += 1
    for fill in block.getFills():
        if fill.getTechLayer().getName() == LAYER:
            counts["fill"] += 1

    # Count masters that use the layer
    masters = {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}
    for master in masters.values():
        boxes = list(master.getObstructions())
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                boxes += list(mpin.getGeometry())
        counts["cell views"] += any(box.getTechLayer() and box.getTechLayer().getName() == LAYER for box in boxes)
    return rects, counts


def check_database(block, rule, report):
    rects, counts = database_shapes(block)
    total = sum(counts.values())
    detail = ", ".join(f"{count} {kind}" for kind, count in counts.items())
    report.add("database/shapes", total == 0, f"{total} shapes on {LAYER} or vias to it ({detail})")
    report_spacing("database", rects, rule, report)


# GDS stream

RECORD = {"UNITS": 0x03, "ENDLIB": 0x04, "BGNSTR": 0x05, "STRNAME": 0x06, "ENDSTR": 0x07, "BOUNDARY": 0x08,
          "PATH": 0x09, "TEXT": 0x0C, "LAYER": 0x0D, "DATATYPE": 0x0E, "WIDTH": 0x0F, "XY": 0x10, "ENDEL": 0x11,
          "TEXTTYPE": 0x16, "BOX": 0x2D, "BOXTYPE": 0x2E, "HEADER": 0x00, "BGNLIB": 0x01, "LIBNAME": 0x02}
ELEMENTS = {RECORD["BOUNDARY"], RECORD["PATH"], RECORD["TEXT"], RECORD["BOX"]}


# Decode a GDS eight-byte real
def gds_real(data):
    sign = -1.0 if data[0] & 0x80 else 1.0
    exponent = (data[0] & 0x7F) - 64
    mantissa = int.from_bytes(data[1:8], "big") / float(1 << 56)
    return sign * mantissa * 16.0 ** exponent


def records(data):
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4:
            raise ValueError(f"bad record length {length} at byte {offset}")
        yield offset, kind, data[offset + 4:offset + length]
        offset += length


def gds_shapes(path, layers):
    data = Path(path).read_bytes()
    unit = None
    counts = {}
    rects = []
    element = None
    for _, kind, body in records(data):
        if kind == RECORD["UNITS"]:
            unit = gds_real(body[8:16]) * 1e6
        elif kind in ELEMENTS:
            element = {"kind": kind, "layer": None, "type": 0, "width": 0, "xy": []}
        elif element is not None and kind == RECORD["LAYER"]:
            element["layer"] = struct.unpack(">h", body[:2])[0]
        elif element is not None and kind in (RECORD["DATATYPE"], RECORD["TEXTTYPE"], RECORD["BOXTYPE"]):
            element["type"] = struct.unpack(">h", body[:2])[0]
        elif element is not None and kind == RECORD["WIDTH"]:
            element["width"] = abs(struct.unpack(">i", body[:4])[0])
        elif element is not None and kind == RECORD["XY"]:
            values = struct.unpack(f">{len(body) // 4}i", body)
            element["xy"] = list(zip(values[::2], values[1::2]))
        elif kind == RECORD["ENDEL"] and element is not None:
            key = (element["layer"], element["type"])
            counts[key] = counts.get(key, 0) + 1
            if element["layer"] == layers[LAYER] and element["type"] == 0 and unit:
                rects += element_rects(element, unit)
            element = None
    return unit, counts, rects


# A polygon that is not a rectangle is taken as its bounding box, which
# can only add TM2.bR findings, never hide one.
def element_rects(element, unit):
    points = [(x * unit, y * unit) for x, y in element["xy"]]
    if not points:
        return []
    if element["kind"] == RECORD["PATH"]:
        half = element["width"] * unit / 2
        found = []
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            found.append((min(x0, x1) - half * (y0 == y1), min(y0, y1) - half * (x0 == x1),
                          max(x0, x1) + half * (y0 == y1), max(y0, y1) + half * (x0 == x1)))
        return found
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return [(min(xs), min(ys), max(xs), max(ys))]


def check_gds(path, layers, rule, report):
    try:
        unit, counts, rects = gds_shapes(path, layers)
    except (OSError, ValueError, struct.error) as error:
        report.add("gds/read", False, f"{path} cannot be read: {error}")
        return
    if unit is None:
        report.add("gds/read", False, f"{path} has no UNITS record")
        return
    on_layer = {key: count for key, count in counts.items() if key[0] == layers[LAYER]}
    on_via = sum(count for key, count in counts.items() if key[0] == layers[VIA_LAYER])
    detail = ", ".join(f"{count} on {layer}/{datatype}" for (layer, datatype), count in sorted(on_layer.items())) or "none"
    total = sum(on_layer.values()) + on_via
    report.add("gds/shapes", total == 0,
               f"{sum(on_layer.values())} elements on layer {layers[LAYER]} ({detail}), {on_via} on {VIA_LAYER} "
               f"layer {layers[VIA_LAYER]}, among {sum(counts.values())} elements")
    report_spacing("gds", rects, rule, report)


# Draw two 6 um lines 3 um apart
def fault_structure(layer, unit):
    body = struct.pack(">HBB", 4 + 24, RECORD["BGNSTR"], 2) + struct.pack(">12h", *([2025, 1, 1, 0, 0, 0] * 2))
    body += struct.pack(">HBB", 4 + 14, RECORD["STRNAME"], 6) + b"SELF_TEST_TM2\0"
    width, length = round(6.0 / unit), round(100.0 / unit)
    for x in (0, round(9.0 / unit)):
        corners = [(x, 0), (x + width, 0), (x + width, length), (x, length), (x, 0)]
        body += struct.pack(">HBB", 4, RECORD["BOUNDARY"], 0)
        body += struct.pack(">HBBh", 6, RECORD["LAYER"], 2, layer)
        body += struct.pack(">HBBh", 6, RECORD["DATATYPE"], 2, 0)
        body += struct.pack(">HBB", 4 + 40, RECORD["XY"], 3) + struct.pack(">10i", *[value for point in corners for value in point])
        body += struct.pack(">HBB", 4, RECORD["ENDEL"], 0)
    return body + struct.pack(">HBB", 4, RECORD["ENDSTR"], 0)


# Write a faulty GDS copy to /tmp
def faulty_gds(path, layer):
    if path:
        data = Path(path).read_bytes()
        unit = next(gds_real(body[8:16]) * 1e6 for _, kind, body in records(data) if kind == RECORD["UNITS"])
        end = next(offset for offset, kind, _ in records(data) if kind == RECORD["ENDLIB"])
        data = data[:end] + fault_structure(layer, unit) + data[end:]
    else:
        units = bytes.fromhex("3E4189374BC6A7EF") + bytes.fromhex("3944B82FA09B5A54")
        data = struct.pack(">HBBh", 6, RECORD["HEADER"], 2, 600)
        data += struct.pack(">HBB", 4 + 24, RECORD["BGNLIB"], 2) + struct.pack(">12h", *([2025, 1, 1, 0, 0, 0] * 2))
        data += struct.pack(">HBB", 4 + 10, RECORD["LIBNAME"], 6) + b"SELF_TEST\0"
        data += struct.pack(">HBB", 4 + 16, RECORD["UNITS"], 5) + units
        data += fault_structure(layer, 0.001) + struct.pack(">HBB", 4, RECORD["ENDLIB"], 0)
    copy = Path(tempfile.mkstemp(prefix="check_top_metal_", suffix=".gds", dir="/tmp")[1])
    copy.write_bytes(data)
    return copy


def self_test(block, gds, layers, rule):
    import odb

    results = []

    # Add two close straps in memory
    dbu = block.getDbUnitsPerMicron()
    layer = block.getDataBase().getTech().findLayer(LAYER)
    net = odb.dbNet_create(block, "self_test_tm2")
    net.setSpecial()
    swire = odb.dbSWire_create(net, "ROUTED")
    core = block.getCoreArea()
    for x in (0, 9):
        x0 = core.xMin() + x * dbu
        odb.dbSBox_create(swire, layer, x0, core.yMin(), x0 + 6 * dbu, core.yMin() + 100 * dbu, "STRIPE")
    report = Report(quiet=True)
    check_database(block, rule, report)
    for item in ("database/shapes", "database/tm2_bR"):
        results.append((item, item in report.failed(), report.figure(item)))

    # Read back a faulty GDS copy
    copy = faulty_gds(gds, layers[LAYER])
    report = Report(quiet=True)
    check_gds(copy, layers, rule, report)
    for item in ("gds/shapes", "gds/tm2_bR"):
        results.append((item, item in report.failed(), report.figure(item)))
    copy.unlink()

    for item, caught, figure in results:
        print(f"{'PASS' if caught else 'FAIL'}  self-test {item}: two close 6 um lines {'are' if caught else 'are not'} "
              f"reported ({figure})", flush=True)
    return all(caught for _, caught, _ in results)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--gds", help="stream file of the block, checked as well")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    report = Report()
    layers = gds_layers()
    rule = spacing_rule()
    if layers is None:
        report.add("kit/layers", False, "the kit's sg13g2.lyp gives no TopMetal2 and TopVia2 layers")
        sys.exit(1)
    print(f"check_top_metal: {LAYER} is GDS layer {layers[LAYER]}, {VIA_LAYER} layer {layers[VIA_LAYER]}", flush=True)
    if rule:
        print(f"check_top_metal: TM2.bR needs {rule['space']:g} um beside lines wider than {rule['width']:g} um "
              f"over runs above {rule['run']:g} um", flush=True)

    print(f"check_top_metal: reading {args.database}", flush=True)
    if not Path(args.database).is_file():
        report.add("database", False, f"there is no database {args.database}")
        sys.exit(1)
    if args.gds and not Path(args.gds).is_file():
        report.add("gds", False, f"there is no stream file {args.gds}")
        sys.exit(1)
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()

    if args.self_test:
        passed = self_test(block, args.gds, layers, rule)
        print(f"self-test {'PASS' if passed else 'FAIL'}")
        sys.exit(0 if passed else 1)

    check_database(block, rule, report)
    if args.gds:
        print(f"check_top_metal: reading {args.gds}", flush=True)
        check_gds(args.gds, layers, rule, report)
    else:
        print("check_top_metal: no stream file given, the GDS was not checked", flush=True)
    failed = report.failed()
    print(f"check_top_metal {'FAIL' if failed else 'PASS'}: {len(report.results) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


main()
