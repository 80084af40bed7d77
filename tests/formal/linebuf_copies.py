#!/usr/bin/env python3
# Line-buffer channel copies proof

import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
SBY_FILE = "tests/formal/linebuf_copies.sby"
RTL = ROOT / "rtl" / "dcr_linebuf.sv"
OUT = Path("build/formal/linebuf_copies")
JOBS = "2"

# Each mutant changes one line of a build copy of the line buffer. The sby
# file reads the copies from these folders.
MUTANTS = {
    "frame_end": (
        "        if (beat_eof) begin\n",
        "        if (beat_eof && c == 0) begin\n",
    ),
    "gap": (
        "      end else if (beat_valid) begin\n",
        "      end else if (beat_valid || (c == 1 && beat_eol)) begin\n",
    ),
    "read_address": (
        "      ch_rd_addr_q[c] <= next_col;\n",
        "      ch_rd_addr_q[c] <= ch_col_q[c] + 8'd1;\n",
    ),
}

# task and the verdict that it must give
TASKS = [
    ("prove", "PASS"),
    ("cover", "PASS"),
    ("mutant_frame_end", "FAIL"),
    ("mutant_gap", "FAIL"),
    ("mutant_read_address", "FAIL"),
]

EXIT_CODES = {"PASS": 0, "FAIL": 2}

SHOWN = re.compile(r"(DONE|ERROR|Error|successful proof|Reached cover|unreached|failed assertion|TIMEOUT|timeout)")


def write_mutants():
    source = RTL.read_text()
    for name, (original, changed) in MUTANTS.items():
        count = source.count(original)
        if count != 1:
            print(f"FAIL  mutant {name}: the line to change occurs {count} times in {RTL.name}, not once")
            return False
        folder = ROOT / OUT / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "dcr_linebuf.sv").write_text(source.replace(original, changed))
        print(f"linebuf_copies: mutant {name}: {changed.strip()}", flush=True)
    return True


def run_task(task):
    workdir = OUT / task
    command = ["sby", "-f", "-j", JOBS, "-d", str(workdir), SBY_FILE, task]
    print(f"linebuf_copies: {task} started", flush=True)
    shutil.rmtree(ROOT / workdir, ignore_errors=True)
    start = time.monotonic()
    lines = []
    try:
        with subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True) as process:
            for line in process.stdout:
                lines.append(line)
                if SHOWN.search(line):
                    message = re.sub(r"^.*?\] (\S+: )?(##\s+\S+\s+)?", "", line.rstrip())
                    print(f"  {message}", flush=True)
    except FileNotFoundError:
        print("FAIL  tools: sby is not installed")
        return "ERROR", [], 0.0
    seconds = time.monotonic() - start
    (ROOT / OUT / f"{task}.log").write_text("".join(lines))

    # Take the verdict only where the status file and the exit code agree.
    status_file = ROOT / workdir / "status"
    verdict = status_file.read_text().split()[0] if status_file.exists() else "NONE"
    if EXIT_CODES.get(verdict) != process.returncode:
        verdict = f"{verdict}, sby exit code {process.returncode}"
    return verdict, lines, seconds


def main():
    if shutil.which("sby") is None:
        print("FAIL  tools: sby is not installed")
        return 1
    # write the mutated copies
    (ROOT / OUT).mkdir(parents=True, exist_ok=True)
    if not write_mutants():
        return 1

    # run every task and judge its verdict
    total = time.monotonic()
    failures = 0
    for task, expected in TASKS:
        verdict, lines, seconds = run_task(task)
        problem = None
        if verdict not in ("PASS", "FAIL"):
            problem = f"no verdict ({verdict})"
        elif verdict != expected:
            problem = f"{verdict}, where {expected} is required"
        elif expected == "FAIL" and not any("failed assertion" in line and "u_copies" in line for line in lines):
            # Count a mutant as caught only by one of the copy properties.
            problem = "FAIL, but not on a copy property"
        if problem:
            failures += 1
            print(f"FAIL  {task}: {problem}, {seconds:.1f} s (see {OUT / (task + '.log')})", flush=True)
        else:
            print(f"PASS  {task}: {verdict} as required, {seconds:.1f} s", flush=True)

    seconds = time.monotonic() - total
    passed = failures == 0
    print(f"linebuf_copies {'PASS' if passed else 'FAIL'}: {len(TASKS) - failures} of {len(TASKS)} tasks as required, {seconds:.1f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
