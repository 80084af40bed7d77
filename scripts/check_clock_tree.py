# Clock tree check

import argparse
import json
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import open_items  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
MODES = {
    "func": ROOT / "constraints" / "dcr_func.sdc",
    "shift": ROOT / "constraints" / "dcr_shift.sdc",
}
CORNERS = ["slow", "fast"]
CLOCKS = ["clk", "clk_reg"]

LIMITS = {"skew": 0.300, "insertion": 2.5, "lead_low": 0.9, "lead_high": 1.2, "slew_scale": 1.0}

CLOCK_GATE = re.compile(r"lgcp")
WEAK_BUFFER = "sg13g2_buf_1"


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


# Walk a clock through buffers, gates and muxes
def tree_of(block, design, port_name):
    bterm = block.findBTerm(port_name)
    if bterm is None or bterm.getNet() is None:
        return None
    tree = {"registers": [], "srams": [], "cells": [], "pins": [], "others": []}
    nets = [bterm.getNet()]
    seen = set()
    while nets:
        net = nets.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster()
            tree["pins"].append(iterm)
            if iterm.isOutputSignal():
                continue
            if master.isBlock():
                tree["srams"].append(iterm)
            elif CLOCK_GATE.search(master.getName()) or not design.isSequential(master):
                tree["cells"].append(inst)
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        tree["pins"].append(output)
                        nets.append(output.getNet())
            elif iterm.getMTerm().getName() == "CLK":
                tree["registers"].append(iterm)
            else:
                tree["others"].append(iterm)
    return tree


# Record every set_max_transition of the SDC as it is read, so that its
# clock-path limits can be applied to the tree pins here
RECORD_LIMITS = """
set ::transition_limits {}
rename set_max_transition dcr_set_max_transition
proc set_max_transition {args} {
  set clocks {}
  set whole 0
  foreach arg $args {
    foreach object $arg {
      if {[catch {sta::object_type $object} type]} {
        continue
      }
      if {$type eq "Clock"} {
        lappend clocks [get_name $object]
      } elseif {$type in {Cell Instance}} {
        set whole 1
      }
    }
  }
  set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
  lappend ::transition_limits [list $value [expr {"-clock_path" in $args}] [expr {"-data_path" in $args}] $whole $clocks]
  dcr_set_max_transition {*}$args
}
"""


# Early and late arrival of the rising clock and the worst slew of each pin,
# in ns. The Python API returns the late arrival for both, so ask STA here.
PIN_FIGURES = """
proc pin_figures {names} {
  set lines {}
  foreach name $names {
    if {[catch {get_pins $name} pin] || [llength $pin] != 1} {
      lappend lines "- - -"
      continue
    }
    lappend lines "[get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_property $pin slew_max]"
  }
  return [join $lines \\n]
}
"""


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if abs(value) < 1e6 else None


def measure(args):
    from openroad import Design, Tech, Timing

    tech = Tech()
    design = Design(tech)
    tcl = design.evalTclString
    tag = f"{args.mode}/{args.corner}"

    # Load the views of this corner alone, so every figure is this corner's
    print(f"check_clock_tree: {tag} loading {args.database}", flush=True)
    tcl(f"source {{{ROOT}/flow/dcr/setup.tcl}}")
    tcl(f"set corners {{{args.corner}}}")
    tcl(f"source {{{ROOT}/flow/lib/load.tcl}}")
    tcl("read_views")
    tcl(f"read_db {{{args.database}}}")
    tcl("source $rc_script")

    # Read the mode's SDC with propagated clocks
    tcl(RECORD_LIMITS)
    tcl("set ::clock_tree_built 1")
    tcl(f"read_sdc {{{MODES[args.mode]}}}")
    tcl("set_propagated_clock [all_clocks]")
    sdc_limits = []
    for index in range(int(tcl("llength $::transition_limits"))):
        value, clock_path, data_path, whole, clocks = (tcl(f"lindex $::transition_limits {index} {field}") for field in range(5))
        if data_path == "1" and clock_path != "1":
            continue
        if clocks or whole == "1":
            sdc_limits.append({"value": float(value), "clocks": clocks.split() or CLOCKS})

    block = design.getBlock()

    # Weaken the three busiest buffers of the clk tree, in memory only
    if args.fault:
        weak = tech.getDB().findMaster(WEAK_BUFFER)
        tree = tree_of(block, design, "clk")
        buffers = [cell for cell in tree["cells"] if design.isBuffer(cell.getMaster())]
        buffers.sort(key=lambda cell: -sum(len(iterm.getNet().getITerms()) for iterm in cell.getITerms()
                                           if iterm.isOutputSignal() and iterm.getNet() is not None))
        swapped = [cell.getName() for cell in buffers[:3] if cell.swapMaster(weak)]
        print(f"check_clock_tree: {tag} self-test, {', '.join(swapped)} swapped to {WEAK_BUFFER}", flush=True)

    # Read SPEF or estimate parasitics
    spef = dict(item.split("=", 1) for item in args.spef).get(args.corner)
    if spef:
        print(f"check_clock_tree: {tag} reading {spef}", flush=True)
        tcl(f"read_spef {{{spef}}}")
        parasitics = f"SPEF {Path(spef).name}"
    else:
        tcl("estimate_parasitics -placement")
        parasitics = "estimated from placement"

    timing = Timing(design)
    tcl(PIN_FIGURES)
    figures = {"parasitics": parasitics, "sdc_limits": sdc_limits, "clocks": {}}
    for clock in CLOCKS:
        tree = tree_of(block, design, clock)
        if tree is None:
            continue
        print(f"check_clock_tree: {tag} {clock}: {len(tree['registers'])} register clock pins, "
              f"{len(tree['srams'])} SRAM clock pins, {len(tree['cells'])} tree cells", flush=True)
        found = {"others": [pin_name(iterm) for iterm in tree["others"]]}
        for group in ("registers", "srams", "pins"):
            names = [pin_name(iterm) for iterm in tree[group]]
            values = tcl("pin_figures {" + " ".join("{" + name + "}" for name in names) + "}")
            found[group] = {}
            for name, iterm, line in zip(names, tree[group], values.split("\n")):
                numbers = [number(field) for field in line.split()]
                found[group][name] = numbers + [timing.getMaxSlewLimit(iterm.getMTerm()) * 1e9]
        figures["clocks"][clock] = found
    return figures


class Report:
    def __init__(self, quiet=False):
        self.results = []
        self.quiet = quiet

    def add(self, name, passed, figure):
        self.results.append((name, passed, figure))
        if not self.quiet:
            print(f"{'PASS' if passed else 'FAIL'}  {name}: {figure}", flush=True)

    def info(self, name, figure):
        if not self.quiet:
            print(f"INFO  {name}: {figure}", flush=True)

    def failed(self):
        return [name for name, passed, _ in self.results if not passed]

    def figure(self, name):
        return next(figure for item, _, figure in self.results if item == name)


def ns(value):
    return f"{value:.3f} ns"


def judge(runs, limits, report):
    for (mode, corner), figures in runs.items():
        tag = f"{mode}/{corner}"
        if figures is None:
            report.add(f"run/{tag}", False, "the measurement did not finish")
            continue
        for clock in CLOCKS:
            found = figures["clocks"].get(clock)
            if not found or not found["registers"]:
                report.add(f"tree/{clock}/{tag}", False, "no register is clocked from the port")
                continue

            # Find clock pins without an arrival
            blind = [pin for group in ("registers", "srams") for pin, values in found[group].items() if None in values[:2]]
            if blind:
                report.add(f"arrival/{clock}/{tag}", False, f"{len(blind)} clock pins without a clock arrival (first {blind[0]})")
            registers = {pin: values for pin, values in found["registers"].items() if None not in values[:2]}
            srams = {pin: values for pin, values in found["srams"].items() if None not in values[:2]}
            if not registers:
                continue

            # Measure skew and insertion, late arrivals
            late = {pin: values[1] for pin, values in registers.items()}
            first = min(late, key=late.get)
            last = max(late, key=late.get)
            skew = late[last] - late[first]
            figure = f"{ns(skew)} over {len(late)} registers, {last} {ns(late[last])}, {first} {ns(late[first])}"
            if corner == "slow":
                report.add(f"skew/{clock}/{tag}", skew <= limits["skew"], f"{figure} (limit {ns(limits['skew'])})")
                report.add(f"insertion/{clock}/{tag}", late[last] <= limits["insertion"],
                           f"{ns(late[last])} at {last} (limit {ns(limits['insertion'])})")
            else:
                report.info(f"skew/{clock}/{tag}", figure)

            # Measure the SRAM lead on mid latencies
            if srams:
                mean = sum(values[0] + values[1] for values in registers.values()) / 2 / len(registers)
                leads = {pin: mean - (values[0] + values[1]) / 2 for pin, values in srams.items()}
                low = min(leads, key=leads.get)
                high = max(leads, key=leads.get)
                figure = (f"{ns(leads[low])} ({low}) to {ns(leads[high])} ({high}) ahead of the register mean {ns(mean)}, "
                          f"{len(leads)} pins")
                if corner == "slow":
                    passed = leads[low] >= limits["lead_low"] and leads[high] <= limits["lead_high"]
                    report.add(f"sram_lead/{clock}/{tag}", passed,
                               f"{figure} (range {limits['lead_low']:g} to {limits['lead_high']:g} ns)")
                else:
                    report.info(f"sram_lead/{clock}/{tag}", figure)

            # Compare every tree pin with its slew limit
            sdc = [limit["value"] for limit in figures["sdc_limits"] if clock in limit["clocks"]]
            over = []
            unread = []
            worst = None
            highest = None
            for pin, (_, _, slew, library) in found["pins"].items():
                if slew is None:
                    unread.append(pin)
                    continue
                limit = min(sdc + [library]) * limits["slew_scale"]
                if slew > limit:
                    over.append(pin)
                if worst is None or slew - limit > worst[1] - worst[2]:
                    worst = (pin, slew, limit)
                if highest is None or slew > highest[1]:
                    highest = (pin, slew)
            source = f"SDC clock-path limit {min(sdc):g} ns" if sdc else "no clock-path limit in the SDC, Liberty max_transition"
            report.add(f"slew/{clock}/{tag}", worst is not None and not over and not unread,
                       f"{len(over)} of {len(found['pins'])} pins over their limit, {len(unread)} without a slew, "
                       f"highest {ns(highest[1])} at {highest[0]}, closest to its limit {worst[0]} {ns(worst[1])} "
                       f"against {ns(worst[2])} ({source})" if worst else "no slew read")
            if found["others"]:
                report.info(f"tree/{clock}/{tag}", f"clock reaches {len(found['others'])} pins that are not clock pins "
                                                   f"(first {found['others'][0]})")


def run_worker(args, mode, corner, folder, fault):
    output = folder / f"{mode}_{corner}{'_fault' if fault else ''}.json"
    command = ["openroad", "-python", "-exit", "-no_init", "-threads", "1", str(Path(__file__).resolve()),
               args.database, "--worker", mode, corner, "--output", str(output)]
    for item in args.spef:
        command += ["--spef", item]
    if fault:
        command.append("--fault")
    result = subprocess.run(command, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith("check_clock_tree")]
    errors = [line for line in (result.stdout + result.stderr).splitlines() if "ERROR" in line or "Error" in line]
    if result.returncode != 0 or not output.is_file():
        lines += errors[:5] + [f"check_clock_tree: {mode}/{corner} stopped with code {result.returncode}"]
        return lines, None
    return lines, json.loads(output.read_text())


def measure_all(args, modes, corners, fault=False):
    jobs = [(mode, corner) for mode in modes for corner in corners]
    runs = {}
    with tempfile.TemporaryDirectory(prefix="check_clock_tree_", dir="/tmp") as folder:
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {job: pool.submit(run_worker, args, *job, Path(folder), fault) for job in jobs}
            for job in jobs:
                lines, figures = futures[job].result()
                for line in lines:
                    print(line, flush=True)
                runs[job] = figures
    return runs


def self_test(args):
    print("check_clock_tree: self-test on the slow corner in func mode", flush=True)
    passed = True

    # Tighten every limit past its figure
    runs = measure_all(args, ["func"], ["slow"])
    figures = runs[("func", "slow")]
    if figures is None or "clk" not in figures["clocks"]:
        print("FAIL  self-test: the clean measurement did not finish")
        return False
    found = figures["clocks"]["clk"]
    late = [values[1] for values in found["registers"].values() if values[1] is not None]
    ratio = max(values[2] / values[3] for values in found["pins"].values() if values[2] is not None)
    tight = {
        "skew": 0.9 * (max(late) - min(late)),
        "insertion": 0.9 * max(late),
        "lead_low": 10.0,
        "lead_high": 11.0,
        "slew_scale": 0.9 * ratio,
    }
    report = Report(quiet=True)
    judge(runs, tight, report)
    for item in ("skew/clk/func/slow", "insertion/clk/func/slow", "sram_lead/clk/func/slow", "slew/clk/func/slow"):
        caught = item in report.failed()
        passed &= caught
        print(f"{'PASS' if caught else 'FAIL'}  self-test {item}: a limit tightened past the figure "
              f"{'is' if caught else 'is not'} reported", flush=True)

    # Weaken buffers and keep the limits
    runs = measure_all(args, ["func"], ["slow"], fault=True)
    report = Report(quiet=True)
    judge(runs, LIMITS, report)
    clean = Report(quiet=True)
    judge({("func", "slow"): figures}, LIMITS, clean)
    newly = [item for item in report.failed() if item not in clean.failed() and "/clk/" in item]
    passed &= bool(newly)
    for item in newly:
        print(f"  {item}: {report.figure(item)}", flush=True)
    print(f"{'PASS' if newly else 'FAIL'}  self-test weak buffers: newly failing {', '.join(newly) or 'nothing'}", flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--pending", help="open-items file whose check_clock_tree/ITEM rows may fail")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="parasitics of one corner, estimated from placement where absent")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--worker", nargs=2, metavar=("MODE", "CORNER"), help=argparse.SUPPRESS)
    parser.add_argument("--output", help=argparse.SUPPRESS)
    parser.add_argument("--fault", action="store_true", help=argparse.SUPPRESS)
    args = parser.parse_args()

    # Measure one mode and corner inside openroad
    if args.worker:
        args.mode, args.corner = args.worker
        Path(args.output).write_text(json.dumps(measure(args)))
        return

    print(f"check_clock_tree: reading {args.database}", flush=True)
    if not Path(args.database).is_file():
        print(f"FAIL  database: there is no database {args.database}")
        sys.exit(1)
    missing = [str(path) for path in MODES.values() if not path.is_file()]
    if missing:
        print(f"FAIL  constraints: {missing[0]} is missing")
        sys.exit(1)

    if args.self_test:
        passed = self_test(args)
        print(f"self-test {'PASS' if passed else 'FAIL'}")
        sys.exit(0 if passed else 1)

    runs = measure_all(args, list(MODES), CORNERS)
    report = Report()
    judge(runs, LIMITS, report)
    failed = report.failed()

    sys.exit(open_items.verdict("check_clock_tree", len(report.results) - len(failed), failed, args.pending))


main()
