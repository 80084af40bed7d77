# Run a command and report the peak of the resident memory summed over its
# whole process tree, sampled every two seconds. GNU time gives only the
# largest single process, which misses tools that run side by side. With
# --slots N the command first waits for one of N lock files in --lock-dir,
# so that at most N such commands run at once.
# Usage: python3 flow/lib/peak_memory.py [--slots N --lock-dir DIR] LABEL -- COMMAND ...

import fcntl
import os
import subprocess
import sys
import time


def tree_rss_kb(root):
    children = {}
    rss = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stream:
                fields = stream.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{entry}/statm") as stream:
                pages = int(stream.read().split()[1])
        except (OSError, IndexError, ValueError):
            continue
        children.setdefault(int(fields[1]), []).append(int(entry))
        rss[int(entry)] = pages * os.sysconf("SC_PAGE_SIZE") // 1024
    total, stack = 0, [root]
    while stack:
        pid = stack.pop()
        total += rss.get(pid, 0)
        stack += children.get(pid, [])
    return total


def take_slot(slots, lock_dir, label):
    os.makedirs(lock_dir, exist_ok=True)
    start = time.time()
    while True:
        for index in range(slots):
            stream = open(os.path.join(lock_dir, f"slot{index}"), "w")
            try:
                fcntl.flock(stream, fcntl.LOCK_EX | fcntl.LOCK_NB)
            except BlockingIOError:
                stream.close()
                continue
            print(f"memory: {label} took slot {index + 1} of {slots} after {time.time() - start:.0f} s", flush=True)
            return stream
        time.sleep(10)


def main():
    arguments = sys.argv[1:]
    slots, lock_dir = 0, None
    while arguments and arguments[0] in ("--slots", "--lock-dir"):
        if len(arguments) < 2:
            break
        if arguments[0] == "--slots":
            slots = int(arguments[1])
        else:
            lock_dir = arguments[1]
        arguments = arguments[2:]
    if len(arguments) < 3 or arguments[1] != "--" or (slots and not lock_dir):
        print("usage: peak_memory.py [--slots N --lock-dir DIR] LABEL -- COMMAND ...")
        sys.exit(2)
    label, command = arguments[0], arguments[2:]
    slot = take_slot(slots, lock_dir, label) if slots else None
    start = time.time()
    process = subprocess.Popen(command)
    peak = 0
    while process.poll() is None:
        peak = max(peak, tree_rss_kb(process.pid))
        time.sleep(2)
    print(f"memory: {label} peak {peak / 1048576:.1f} GB over its process tree, {time.time() - start:.0f} s, exit {process.returncode}", flush=True)
    if slot:
        slot.close()
    sys.exit(process.returncode)


main()
