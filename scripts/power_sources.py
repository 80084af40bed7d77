# IR-drop feed points

import argparse
import re
import sys
from pathlib import Path

import odb

STRAP_LAYER = "TopMetal1"

# Chip TopMetal2 straps, horizontal, from the block's die origin
CHIP_PITCH = 75.6
CHIP_OFFSET = {"VDD": 13.6, "VSS": 13.6 + CHIP_PITCH / 2}


def straps(block, net_name):
    """Vertical TopMetal1 straps of one supply net, as (x centre, y low, y high) in um."""
    dbu = block.getDbUnitsPerMicron()
    net = block.findNet(net_name)
    found = []
    if net is None:
        return found
    for swire in net.getSWires():
        for wire in swire.getWires():
            layer = wire.getTechLayer()
            if layer is None or layer.getName() != STRAP_LAYER or wire.isVia():
                continue
            if wire.getDY() > wire.getDX():
                found.append(((wire.xMin() + wire.xMax()) / 2 / dbu, wire.yMin() / dbu, wire.yMax() / dbu))
    return sorted(found)


def feed_points(block, net_name):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    points = []
    for x, low, high in straps(block, net_name):
        y = die.yMin() / dbu + CHIP_OFFSET[net_name]
        while y <= die.yMax() / dbu:
            if low <= y <= high:
                points.append((round(x, 3), round(y, 3)))
            y += CHIP_PITCH
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--write", help="configuration whose [power] sources are replaced")
    args = parser.parse_args()

    print(f"power_sources: reading {args.database}", flush=True)
    if not Path(args.database).is_file():
        print(f"power_sources: there is no database {args.database}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()

    lines = []
    for net_name in CHIP_OFFSET:
        points = feed_points(block, net_name)
        print(f"{net_name}: {len(straps(block, net_name))} {STRAP_LAYER} straps, {len(points)} feed points", flush=True)
        if not points:
            print(f"power_sources: no feed point on {net_name}")
            sys.exit(1)
        listed = ", ".join(f'["{STRAP_LAYER}", {x:g}, {y:g}]' for x, y in points)
        lines.append(f"sources.{net_name} = [{listed}]")

    if not args.write:
        print("\n".join(lines))
        return

    # Replace the sources of the [power] table, which ends the file
    path = Path(args.write)
    text = [line for line in path.read_text().splitlines() if not re.match(r"\s*sources\.\w+\s*=", line)]
    tables = [line.strip() for line in text if line.strip().startswith("[")]
    if not tables or tables[-1] != "[power]":
        print(f"power_sources: the last table of {path} is not [power]")
        sys.exit(1)
    path.write_text("\n".join(text + lines) + "\n")
    print(f"power_sources: wrote {len(lines)} nets into {path}")


main()
