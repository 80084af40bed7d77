#!/usr/bin/env python3
"""Strict antenna check of a GDS"""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DECK_DIR = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# Each edit, with the number of places where the kit's deck must take it.
# The kit's deck counts a diode, or a driver's diffusion, for every layer
# once it joins the net on any layer. The strict deck counts it for a
# layer only where it joins the gate through that layer and those below,
# as the process does while the layers are built.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})", 1),
]

RULES_NEEDED = ["Ant.a", "Ant.b_Metal1", "Ant.b_Metal2", "Ant.b_Metal3", "Ant.b_Metal4", "Ant.b_Metal5", "Ant.d_Via1"]


def strict_deck(pdk_root, out_dir):
    source = Path(pdk_root) / DECK_DIR / "antenna.drc"
    text = source.read_text()
    for pattern, replacement, expected in EDITS:
        text, count = re.subn(pattern, lambda _match: replacement, text)
        if count != expected:
            raise SystemExit(f"antenna: the kit's deck took the edit '{pattern}' {count} times, not {expected}")
    text, count = re.subn(r"^ *script_dir = .*$", lambda _match: f"  script_dir = '{source.parent}'", text, flags=re.M)
    if count != 1:
        raise SystemExit(f"antenna: the kit's deck has {count} script_dir lines, not 1")
    deck = out_dir / "antenna_strict.drc"
    deck.write_text(text)
    return deck


def read_report(report):
    root = ElementTree.parse(report).getroot()
    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            categories[name] = []
    for item in root.iter("item"):
        name = (item.findtext("category") or "").strip("'")
        if name not in categories:
            raise SystemExit(f"antenna: marker of unknown rule {name} in {report}")
        shape = ""
        ratios = {}
        for value in item.iter("value"):
            text = value.text or ""
            found = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if found:
                ratios[found.group(1)] = float(found.group(2))
            elif text.startswith("polygon:") or text.startswith("box:"):
                shape = text
            else:
                raise SystemExit(f"antenna: unread value '{text}' in {report}")
        categories[name].append((shape, ratios))
    return categories


def marker_centre(shape):
    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", shape.split(":", 1)[-1])]
    if len(numbers) < 2:
        raise SystemExit(f"antenna: marker without a shape: '{shape}'")
    xs = numbers[0::2]
    ys = numbers[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def describe(ratios):
    sums = {name: value for name, value in ratios.items() if name.startswith("sum_")}
    layers = ", ".join(f"{name.replace('_ratio', '')} {value:.1f}" for name, value in ratios.items()
                       if name.endswith("_ratio") and value > 0.0 and not name.startswith(("v", "tv")))
    top = max(sums.values()) if sums else ratios.get("m1_ratio", 0.0)
    return f"cumulative ratio {top:.1f} ({layers})"


def check(gds, top, out_dir, threads, timeout):
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    out_dir.mkdir(parents=True, exist_ok=True)
    if not gds.is_file():
        print(f"antenna: FAIL, no GDS at {gds}")
        return 1

    # Write the strict deck and run it on the layout
    deck = strict_deck(pdk_root, out_dir)
    report = out_dir / "antenna_strict.lyrdb"
    log = out_dir / "antenna_strict.log"
    for stale in (report, log):
        stale.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", f"log={log}"]
    print(f"antenna: {gds} with the strict deck, {threads} threads")
    started = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        print(f"antenna: FAIL, the deck ran past {timeout:.0f} s")
        return 1
    (out_dir / "antenna_strict.out").write_text(result.stdout)
    print(f"antenna: deck ran {time.time() - started:.0f} s, exit {result.returncode}")
    if result.returncode != 0:
        print("\n".join(result.stdout.splitlines()[-20:]))
        print("antenna: FAIL, the deck did not finish")
        return 1
    if not report.is_file():
        print(f"antenna: FAIL, the deck wrote no report {report}")
        return 1

    # Count the markers of each rule
    categories = read_report(report)
    missing = [rule for rule in RULES_NEEDED if rule not in categories]
    if missing:
        print(f"antenna: FAIL, the report lacks the rules {', '.join(missing)}")
        return 1
    markers = 0
    gates = set()
    for name, items in sorted(categories.items()):
        if not items:
            continue
        markers += len(items)
        print(f"antenna: {name}: {len(items)} markers")
        for shape, ratios in items[:20]:
            x, y = marker_centre(shape)
            gates.add((round(x, 3), round(y, 3)))
            print(f"antenna:   gate at ({x:.2f}, {y:.2f}) um, {describe(ratios)}")
        for shape, ratios in items[20:]:
            x, y = marker_centre(shape)
            gates.add((round(x, 3), round(y, 3)))
    print(f"antenna: {len(categories)} rules read, {markers} markers on {len(gates)} gates")
    if markers:
        print("antenna: FAIL")
        return 1
    print("antenna: PASS")
    return 0


# Draw a gate whose diode joins its Metal2 plate only through Metal3, which
# must fail, and the same gate with the diode on the plate, which must pass
def self_test(out_dir, threads, timeout):
    out_dir.mkdir(parents=True, exist_ok=True)
    generator = Path(__file__).resolve().parent.parent / "tests" / "antenna_cases.py"
    subprocess.run([sys.executable, str(generator), "--out", str(out_dir)], check=True)
    bad = check(out_dir / "antenna_bad.gds", "antenna_case", out_dir / "bad", threads, timeout)
    good = check(out_dir / "antenna_good.gds", "antenna_case", out_dir / "good", threads, timeout)
    if bad == 1 and good == 0:
        print("antenna self-test: PASS, the diode joined through Metal3 fails and the diode on Metal2 passes")
        return 0
    print(f"antenna self-test: FAIL, exit {bad} on the bad layout and {good} on the good one")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--top", default="dcr_top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=10800.0)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    out_dir = Path(args.out).resolve()
    if args.self_test:
        return self_test(out_dir, args.threads, args.timeout)
    if not args.gds:
        parser.error("a GDS is needed unless --self-test is given")
    return check(Path(args.gds).resolve(), args.top, out_dir, args.threads, args.timeout)


if __name__ == "__main__":
    sys.exit(main())
