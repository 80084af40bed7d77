# Base-layer XOR of two GDS files

import argparse
import os
import re
import sys
import tempfile
from pathlib import Path

import klayout.db as kdb

FIRST_METAL = "Metal1"
DEVICE_LAYERS = ("Activ.drawing", "GatPoly.drawing", "Cont.drawing")
THREADS = 2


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


# Read the base layers from the kit's layer table. The table lists the
# layers from the substrate up, so every entry ahead of the first Metal1
# entry lies below Metal1.
def base_layers():
    pdk = os.environ.get("PDK_ROOT")
    path = Path(pdk) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp" if pdk else None
    if path is None or not path.is_file():
        return None
    layers = {}
    for entry in re.findall(r"<properties>(.*?)</properties>", path.read_text(), re.S):
        name = re.search(r"<name>(.*?)</name>", entry)
        source = re.search(r"<source>\s*(\d+)/(\d+)", entry)
        if not name or not source:
            continue
        if name[1].split(".")[0] == FIRST_METAL:
            return layers
        layers[(int(source[1]), int(source[2]))] = name[1]
    return None


def read_gds(path):
    layout = kdb.Layout()
    layout.read(str(path))
    return layout


def compare(layout_a, layout_b, layers, report):
    tops_a = [cell.name for cell in layout_a.top_cells()]
    tops_b = [cell.name for cell in layout_b.top_cells()]
    report.add("top_cell", len(tops_a) == 1 and tops_a == tops_b,
               f"A has {', '.join(tops_a) or 'none'}, B has {', '.join(tops_b) or 'none'}")
    if len(tops_a) != 1 or tops_a != tops_b:
        return
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        report.add("dbu", False, f"A has {layout_a.dbu} um, B has {layout_b.dbu} um")
        return
    top_a = layout_a.top_cell()
    top_b = layout_b.top_cell()

    # Compare every base layer that either layout holds
    store = kdb.DeepShapeStore()
    store.threads = THREADS
    compared = []
    for (layer, datatype), name in sorted(layers.items()):
        index_a = layout_a.find_layer(layer, datatype)
        index_b = layout_b.find_layer(layer, datatype)
        region_a = kdb.Region(top_a.begin_shapes_rec(index_a), store) if index_a is not None else kdb.Region()
        region_b = kdb.Region(top_b.begin_shapes_rec(index_b), store) if index_b is not None else kdb.Region()
        count_a = region_a.count()
        count_b = region_b.count()
        if count_a == 0 and count_b == 0:
            continue
        compared.append(name)
        label = f"{name} ({layer}/{datatype})"
        if count_a == 0 or count_b == 0:
            report.add(f"xor/{name}", False, f"{label} is present only in {'B' if count_a == 0 else 'A'}")
            continue
        difference = region_a ^ region_b
        differing = difference.count()
        detail = ""
        if differing:
            box = difference.bbox()
            detail = f", first in ({box.left * layout_a.dbu:.2f}, {box.bottom * layout_a.dbu:.2f})"
        report.add(f"xor/{name}", differing == 0,
                   f"{label}: {count_a} shapes in A, {count_b} in B, {differing} differing{detail}")

    # Require the device layers, so that a layout without cells cannot pass
    missing = [name for name in DEVICE_LAYERS if name not in compared]
    report.add("layers", bool(compared) and not missing,
               f"{len(compared)} base layers compared ({', '.join(compared)})"
               + (f", device layers missing: {', '.join(missing)}" if missing else ""))


def run(path_a, path_b, layers, report):
    for path in (path_a, path_b):
        if not Path(path).is_file():
            report.add("gds", False, f"there is no GDS {path}")
            return
    print(f"check_base_xor: reading {path_a} and {path_b}", flush=True)
    compare(read_gds(path_a), read_gds(path_b), layers, report)


# Plant faults in copies under /tmp: one cell moved by a site, and one base
# layer deleted. The clean comparison of the file with itself must pass.
def self_test(path, layers):
    site_um = 0.48
    with tempfile.TemporaryDirectory(prefix="check_base_xor_") as folder:
        moved = Path(folder) / "moved.gds"
        dropped = Path(folder) / "dropped.gds"

        # Move the first logic cell by one site
        layout = read_gds(path)
        instance = next(inst for inst in layout.top_cell().each_inst() if re.match(r"sg13g2_(?!fill|decap|tie)", inst.cell.name))
        name = instance.cell.name
        instance.transform(kdb.Trans(round(site_um / layout.dbu), 0))
        layout.write(str(moved))
        print(f"check_base_xor: self-test, {name} moved by one site", flush=True)

        # Delete the contact layer
        layout = read_gds(path)
        contact = next(key for key, value in layers.items() if value == "Cont.drawing")
        layout.delete_layer(layout.find_layer(*contact))
        layout.write(str(dropped))
        print("check_base_xor: self-test, Cont.drawing deleted", flush=True)

        cases = [("clean", path, True), ("moved cell", moved, False), ("deleted layer", dropped, False)]
        missed = 0
        for label, other, should_pass in cases:
            report = Report(quiet=True)
            run(path, other, layers, report)
            failed = report.failed()
            correct = (not failed) == should_pass
            missed += not correct
            outcome = f"failed on {', '.join(failed)}" if failed else "passed"
            expected = "pass" if should_pass else "fail"
            print(f"{'PASS' if correct else 'FAIL'}  self-test {label}: the comparison {outcome}, expected to {expected}", flush=True)
    return missed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds_a", help="revision A")
    parser.add_argument("gds_b", nargs="?", help="revision B")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    layers = base_layers()
    if not layers:
        print("FAIL  layers: the kit's layer table sg13g2.lyp is missing or has no Metal1 entry")
        sys.exit(1)
    print(f"check_base_xor: {len(layers)} base layer entries below {FIRST_METAL} in the kit's layer table", flush=True)

    if args.self_test:
        if not Path(args.gds_a).is_file():
            print(f"FAIL  gds: there is no GDS {args.gds_a}")
            sys.exit(1)
        passed = self_test(args.gds_a, layers)
        print(f"self-test {'PASS' if passed else 'FAIL'}")
        sys.exit(0 if passed else 1)

    if not args.gds_b:
        parser.error("give the GDS of revision B")
    report = Report()
    run(args.gds_a, args.gds_b, layers, report)
    failed = report.failed()
    print(f"check_base_xor {'FAIL' if failed else 'PASS'}: {len(report.results) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


main()
