#!/usr/bin/env python3
# Reset X-check in Icarus

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "reset_xcheck_tb.sv"
CONTROL_OUTPUTS = ["pix_ready", "res_valid", "res_last", "reg_ack", "reg_rdata"]
SRAM_MASTERS = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
]

# Icarus notes that it reads these constructs in a simpler way. Both are
# harmless here: the first widens an always_comb sensitivity list, the
# second drops the kit's specify paths, which a zero-delay run never uses.
ACCEPTED_NOTES = [
    re.compile(r"sorry: constant selects in always_\* processes"),
    re.compile(r"sorry: ifnone with an edge-sensitive path"),
]


def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        return None, "PDK_ROOT is not set"
    sram = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    cells = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    files = [sram / f"{master}.v" for master in SRAM_MASTERS]
    files += [
        sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        cells / "sg13g2_stdcell.v",
        cells / "sg13g2_udp.v",
    ]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        return None, f"kit model missing: {missing[0]}"
    return files, ""


def rtl_sources():
    rtl = ROOT / "rtl"
    package = rtl / "dcr_pkg.sv"
    return [package] + sorted(path for path in rtl.glob("*.sv") if path != package)


# Copy the design with rst_n tied high
def cut_reset(sources, folder):
    copies = []
    cuts = 0
    for source in sources:
        text = source.read_text()
        if source.name == "dcr_top.sv" or source.suffix == ".v":
            text, count = re.subn(r"\(\s*rst_n\s*\)", "(1'b1)", text)
            cuts += count
        copy = folder / source.name
        copy.write_text(text)
        copies.append(copy)
    return copies, cuts


def run(command, log):
    print(f"reset_xcheck: {' '.join(str(part) for part in command[:3])} ...", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    return result


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--netlist", help="gate netlist of dcr_top instead of the RTL")
    source.add_argument("--rtl", nargs="+", metavar="FILE",
                        help="RTL files in compile order instead of rtl/, for example a patched copy")
    parser.add_argument("--cycles", type=int, default=200, help="clk cycles checked after the release")
    parser.add_argument("--work", help="folder for the build and logs (a new one in /tmp by default)")
    parser.add_argument("--self-test", action="store_true",
                        help="run on a copy in /tmp with rst_n cut from the design, which must fail")
    args = parser.parse_args()

    if not shutil.which("iverilog") or not shutil.which("vvp"):
        print("FAIL  tools: iverilog or vvp is not installed")
        sys.exit(1)
    models, problem = kit_models()
    if models is None:
        print(f"FAIL  kit models: {problem}")
        sys.exit(1)

    work = Path(args.work) if args.work else Path(tempfile.mkdtemp(prefix="reset_xcheck_", dir="/tmp"))
    work.mkdir(parents=True, exist_ok=True)

    # Choose the design sources
    if args.netlist:
        netlist = Path(args.netlist)
        if not netlist.is_file():
            print(f"FAIL  design: there is no netlist {netlist}")
            sys.exit(1)
        design = [netlist]
        kind = f"netlist {netlist}"
    else:
        design = [Path(path) for path in args.rtl] if args.rtl else rtl_sources()
        missing = [str(path) for path in design if not path.is_file()]
        if missing:
            print(f"FAIL  design: there is no RTL file {missing[0]}")
            sys.exit(1)
        kind = f"RTL, {len(design)} files in {', '.join(sorted({str(path.parent) for path in design}))}"

    # Cut rst_n for the self-test
    if args.self_test:
        design, cuts = cut_reset(design, work)
        print(f"reset_xcheck: self-test, rst_n replaced by 1 at {cuts} places in a copy under {work}", flush=True)
        if cuts == 0:
            print("FAIL  self-test: no rst_n connection found to cut")
            sys.exit(1)
    print(f"reset_xcheck: design is the {kind}", flush=True)

    # Compile bench, design and models
    image = work / "reset_xcheck.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_xcheck_tb", "-o", str(image), str(BENCH)]
    command += [str(path) for path in design + models]
    result = run(command, work / "compile.log")
    notes = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    refused = [line for line in notes if not any(pattern.search(line) for pattern in ACCEPTED_NOTES)]
    accepted = len(notes) - len(refused)
    if accepted:
        print(f"reset_xcheck: {accepted} accepted Icarus notes (see {work / 'compile.log'})", flush=True)
    if result.returncode != 0 or not image.is_file():
        for line in refused[:20]:
            print(f"  {line}")
        print(f"FAIL  compile: iverilog stopped with code {result.returncode}")
        sys.exit(1)
    for line in refused:
        print(f"  {line}")

    # Simulate and collect verdicts
    result = run(["vvp", "-n", str(image), f"+cycles={args.cycles}"], work / "simulate.log")
    output = result.stdout + result.stderr
    for line in output.splitlines():
        if line.startswith(("reset_xcheck", "PASS", "FAIL", "INFO")):
            print(line, flush=True)
    verdicts = {name: verdict for verdict, name in re.findall(r"^(PASS|FAIL)  (\w+):", output, re.MULTILINE)}
    missing = [name for name in CONTROL_OUTPUTS if name not in verdicts]
    failed = [name for name, verdict in verdicts.items() if verdict == "FAIL"]
    if result.returncode != 0 or missing:
        print(f"FAIL  simulation: vvp code {result.returncode}, no verdict for {', '.join(missing) or 'none'} (see {work / 'simulate.log'})")
        failed.append("simulation")

    passed = not failed
    if args.self_test:
        print(f"self-test {'PASS' if not passed else 'FAIL'}: the design without rst_n {'fails' if not passed else 'passes'} the check")
        sys.exit(0 if not passed else 1)
    known = len([name for name in CONTROL_OUTPUTS if verdicts.get(name) == "PASS"])
    print(f"reset_xcheck {'PASS' if passed else 'FAIL'}: {known} of {len(CONTROL_OUTPUTS)} control outputs known")
    sys.exit(0 if passed else 1)


main()
