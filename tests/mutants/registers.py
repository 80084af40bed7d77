#!/usr/bin/env python3
# Register pairs for the mutant miters

import argparse
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ASYNC_RESET = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*(\.[A-Za-z_][A-Za-z0-9_]*)*$")


def registers(top, files, with_reset):
    with tempfile.TemporaryDirectory() as folder:
        netlist = Path(folder) / "unit.json"
        script = (f"read_slang --top {top} {' '.join(str(f) for f in files)}; "
                  f"hierarchy -top {top}; proc; flatten; write_json {netlist}")
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if run.returncode != 0:
            sys.exit(f"registers: yosys failed on {top}\n{run.stdout}{run.stderr}")
        module = json.loads(netlist.read_text())["modules"][top]

    # find the bits that the chosen registers drive
    held_bits = set()
    for cell in module["cells"].values():
        kind = cell["type"]
        if not ("dff" in kind or "dlatch" in kind):
            continue
        if kind in ASYNC_RESET and not with_reset:
            continue
        held_bits.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))

    names = set()
    for name, net in module["netnames"].items():
        if name.startswith("$") or not PLAIN_NAME.match(name):
            continue
        if held_bits.intersection(bit for bit in net["bits"] if isinstance(bit, int)):
            names.add(name)

    # memories are registers too, and no reset reaches them
    words = []
    for name, memory in module.get("memories", {}).items():
        if not PLAIN_NAME.match(name):
            sys.exit(f"registers: cannot name memory {name} of {top}")
        offset = memory["start_offset"]
        words.extend(f"{name}[{index}]" for index in range(offset, offset + memory["size"]))
    return sorted(names) + words


def main():
    parser = argparse.ArgumentParser(description="Write a statement for each register pair of a unit in a miter.")
    parser.add_argument("out", type=Path, help="include file to write")
    parser.add_argument("files", nargs="+", type=Path, help="sources of the unit")
    parser.add_argument("--top", required=True, help="unit module")
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("ORIGINAL", "MUTANT"),
                        help="instance paths of the unit on each side of the miter")
    parser.add_argument("--all", action="store_true",
                        help="every register and assert, instead of the registers without a reset and assume")
    parser.add_argument("--skip", nargs="*", default=[], help="registers to leave out")
    args = parser.parse_args()

    found = registers(args.top, args.files, args.all)
    missing = [name for name in args.skip if name not in found]
    if missing:
        sys.exit(f"registers: {args.top} has no register {' '.join(missing)}")
    chosen = [name for name in found if name not in args.skip and name.split("[")[0] not in args.skip]

    statement = "assert" if args.all else "assume"
    lines = [f"// {statement} on registers of {args.top}, from tests/mutants/registers.py\n"]
    for original, mutant in args.pair:
        lines += [f"{statement} ({original}.{name} == {mutant}.{name});\n" for name in chosen]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(lines))
    kind = "registers" if args.all else "registers without a reset"
    print(f"registers: {len(chosen)} {kind} of {args.top} paired")
    return 0


if __name__ == "__main__":
    sys.exit(main())
