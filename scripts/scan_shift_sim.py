#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan_shift_tb.sv"
CHAINS = 8
SRAM_MASTERS = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
]

# Netlist statements
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.MULTILINE)

# Yosys builds no model of the clock gate from Liberty, so the script adds
# this one. The latch follows GATE or SCE while CLK is low.
CLOCK_GATE_MODEL = """
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def read_report(report):
    chains = {}
    for line in report.read_text().splitlines():
        fields = line.split(None, 4)
        if len(fields) == 5 and fields[0].isdigit():
            first, last = (name.strip().replace("\\", "") for name in fields[4].split(", "))
            chains[int(fields[0])] = (int(fields[2]), first, last)
    return chains


def plain(name):
    return name.strip().lstrip("\\").strip()


# Read every cell and its pin connections from a flat netlist
def read_netlist(netlist, outputs):
    instances = {}
    drivers = {}
    text = netlist.read_text()
    for master, name, body in INSTANCE.findall(text):
        if master == "module":
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        instances[plain(name)] = (master, pins)
        for pin in outputs.get(master, ()):
            if pins.get(pin):
                drivers[pins[pin]] = (plain(name), pin)
    aliases = {plain(target): plain(source) for target, source in ASSIGN.findall(text)}
    return instances, drivers, aliases


# Walk back from scan_out through Q to SCD links, buffers and inverters
def trace_chain(index, instances, drivers, aliases):
    net = f"scan_out[{index}]"
    reached = net
    flops = []
    inversions = 0
    while net != f"scan_in[{index}]":
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            return flops[::-1], f"{net} at {reached} is driven by no cell and is not scan_in[{index}]"
        name, pin = drivers[net]
        master, pins = instances[name]
        if master.startswith("sg13g2_sdf") and pin == "Q":
            if name in flops:
                return flops[::-1], f"loop through {name}"
            flops.append(name)
            net = pins.get("SCD", "")
            reached = f"{name}/SCD"
        elif re.match(r"sg13g2_(buf|dlygate|inv)", master):
            inversions += master.startswith("sg13g2_inv")
            net = pins.get("A", "")
            reached = f"{name}/A"
        else:
            return flops[::-1], f"{net} at {reached} is driven by {name}/{pin} ({master})"
    if inversions % 2:
        return flops[::-1], f"{inversions} inverters on the chain"
    return flops[::-1], ""


def kit_files():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        return None, None, "PDK_ROOT is not set"
    libs = Path(pdk) / "ihp-sg13g2/libs.ref"
    liberty = libs / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    sram = libs / "sg13g2_sram/verilog"
    models = [sram / f"{master}.v" for master in SRAM_MASTERS]
    models += [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    missing = [str(path) for path in [liberty] + models if not path.is_file()]
    if missing:
        return None, None, f"kit file missing: {missing[0]}"
    return liberty, models, ""


# Copy the netlist with the scan data pin of one flop tied low
def cut_scan_data(netlist, instance, copy):
    text = netlist.read_text()
    name = instance.replace("\\", "")
    count = 0
    # Try the escaped Verilog name first, then the plain one
    for written in ("\\" + name + " ", name + " "):
        pattern = re.compile(r"(sg13g2_sdf\w+\s+" + re.escape(written) + r"\s*\((?:(?!\);).)*?\.SCD\()([^)]*)(\))", re.DOTALL)
        text, count = pattern.subn(r"\g<1>1'b0\3", text, count=1)
        if count:
            break
    copy.write_text(text)
    return count


def run(command, log, cwd=None):
    print(f"scan_shift: {' '.join(str(part) for part in command[:3])} ...", flush=True)
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True, cwd=cwd)
    log.write_text(result.stdout + result.stderr)
    print(f"scan_shift: done in {time.time() - start:.0f} s, log {log}", flush=True)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/dcr/3_stitch.v", help="gate netlist of dcr_top with stitched chains")
    parser.add_argument("--chains", default="build/dcr/reports/scan_chains.txt", help="chain report of the stitch stage, which the chains traced in the netlist must match")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random bits")
    parser.add_argument("--work", help="folder for the build and logs (a new one in /tmp by default)")
    parser.add_argument("--self-test", action="store_true",
                        help="tie the scan data pin of the last flop of chain 3 low in a copy, which must fail that chain alone")
    args = parser.parse_args()

    for tool in ("verilator", "yosys"):
        if not shutil.which(tool):
            print(f"FAIL  tools: {tool} is not installed")
            sys.exit(1)
    liberty, sram_models, problem = kit_files()
    if liberty is None:
        print(f"FAIL  kit: {problem}")
        sys.exit(1)
    netlist = Path(args.netlist)
    report = Path(args.chains)
    for path in (netlist, report):
        if not path.is_file():
            print(f"FAIL  inputs: there is no {path}")
            sys.exit(1)

    reference = read_report(report)
    if sorted(reference) != list(range(CHAINS)) or min(length for length, _, _ in reference.values()) < 1:
        print(f"FAIL  inputs: {report} does not list {CHAINS} chains with their flops")
        sys.exit(1)
    print(f"scan_shift: chain lengths {[reference[index][0] for index in range(CHAINS)]} in {report}", flush=True)

    work = Path(args.work) if args.work else Path(tempfile.mkdtemp(prefix="scan_shift_", dir="/tmp"))
    work.mkdir(parents=True, exist_ok=True)

    # Cut one link for the self-test
    cut_chain = 3
    if args.self_test:
        instance = reference[cut_chain][2]
        copy = work / "cut_netlist.v"
        if cut_scan_data(netlist, instance, copy) != 1:
            print(f"FAIL  self-test: could not find the scan data pin of {instance} in {netlist}")
            sys.exit(1)
        print(f"scan_shift: self-test, SCD of {instance} (last of chain {cut_chain}) tied low in {copy}", flush=True)
        netlist = copy
    print(f"scan_shift: netlist {netlist}", flush=True)

    # Build cell models from Liberty
    cells = work / "cells.v"
    result = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
                 work / "cells.log")
    if result.returncode != 0 or not cells.is_file():
        print(f"FAIL  cells: yosys stopped with code {result.returncode}")
        sys.exit(1)
    outputs = {}
    for master, body in re.findall(r"^module (\w+)\((.*?)^endmodule", cells.read_text(), re.MULTILINE | re.DOTALL):
        outputs[master] = re.findall(r"^\s*output (\w+);", body, re.MULTILINE)
    with cells.open("a") as channel:
        channel.write(CLOCK_GATE_MODEL)

    # Trace each chain in the netlist and hold it to the report
    instances, drivers, aliases = read_netlist(netlist, outputs)
    print(f"scan_shift: {len(instances)} cells read from {netlist}", flush=True)
    failed = set()
    lengths = []
    on_chains = set()
    for index in range(CHAINS):
        flops, problem = trace_chain(index, instances, drivers, aliases)
        on_chains.update(flops)
        length, first, last = reference[index]
        if not problem and not flops:
            problem = f"scan_out[{index}] follows scan_in[{index}] without a flop"
        if not problem and (len(flops), flops[0], flops[-1]) != (length, first, last):
            problem = f"{len(flops)} flops from {flops[0]} to {flops[-1]}, the report has {length} from {first} to {last}"
        if problem:
            failed.add(index)
            print(f"FAIL  trace {index}: {problem}", flush=True)
        else:
            print(f"PASS  trace {index}: {length} flops from {first} to {last}, as in the report", flush=True)
        lengths.append(len(flops) if not problem else length)
    scan_flops = {name for name, (master, _) in instances.items() if master.startswith("sg13g2_sdf")}
    stray = sorted(scan_flops - on_chains)
    if stray:
        print(f"FAIL  flops: {len(stray)} of {len(scan_flops)} scan flops on no chain, first {stray[0]}", flush=True)
    else:
        print(f"PASS  flops: all {len(scan_flops)} scan flops on the chains", flush=True)

    # Compile bench, netlist and models with Verilator
    build = work / "obj"
    command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb",
               "--timescale", "1ns/1ps", "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "-CFLAGS", "-O1", "-Mdir", str(build),
               str(BENCH), str(netlist.resolve()), str(cells)] + [str(path) for path in sram_models]
    result = run(command, work / "compile.log")
    image = build / "Vscan_shift_tb"
    if result.returncode != 0 or not image.is_file():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line]
        for line in errors[:20]:
            print(f"  {line}")
        print(f"FAIL  compile: verilator stopped with code {result.returncode}")
        sys.exit(1)

    # Shift, with every flop starting at a random value
    plusargs = [f"+length{index}={length}" for index, length in enumerate(lengths)]
    plusargs += [f"+seed={args.seed}", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    result = run([str(image)] + plusargs, work / "simulate.log")
    output = result.stdout + result.stderr
    for line in output.splitlines():
        if line.startswith(("scan_shift", "PASS", "FAIL")):
            print(line, flush=True)
    verdicts = {int(chain): verdict for verdict, chain in re.findall(r"^(PASS|FAIL)  chain (\d+):", output, re.MULTILINE)}
    failed.update(chain for chain, verdict in verdicts.items() if verdict == "FAIL")
    failed = sorted(failed)
    if result.returncode != 0 or len(verdicts) != CHAINS:
        print(f"FAIL  simulation: code {result.returncode}, verdicts for {len(verdicts)} of {CHAINS} chains (see {work / 'simulate.log'})")
        sys.exit(1)

    # A cut chain leaves the flops ahead of the cut on no chain, which the
    # self-test accepts
    if args.self_test:
        caught = failed == [cut_chain]
        print(f"self-test {'PASS' if caught else 'FAIL'}: chains failing {failed}, expected [{cut_chain}] alone")
        sys.exit(0 if caught else 1)
    passed = not failed and not stray
    print(f"scan_shift_sim {'PASS' if passed else 'FAIL'}: {CHAINS - len(failed)} of {CHAINS} chains, lengths {lengths}, "
          f"{len(scan_flops) - len(stray)} of {len(scan_flops)} scan flops on them")
    sys.exit(0 if passed else 1)


main()
