# Open items of signoff/pending for the project's own checks

from pathlib import Path


def read_pending(path, check):
    """Rows CHECK/ITEM of an open-items file, with their reasons."""
    rows = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith(check + "/"):
            key, _, reason = line.partition(" ")
            rows[key.split("/", 1)[1]] = reason.strip()
    return rows


def verdict(check, passed, failed, path):
    """Hold a failed item open where the file lists it, fail a row under which nothing fails; return the exit code."""
    pending = read_pending(path, check) if path else {}
    held = [name for name in failed if name in pending]
    for name in held:
        print(f"OPEN  {name}: listed in {path}: {pending[name]}", flush=True)
    stale = [name for name in pending if name not in failed]
    for name in stale:
        print(f"FAIL  pending/{name}: listed in {path}, but it passes, so the row must go", flush=True)
    unlisted = [name for name in failed if name not in pending]
    result = "FAIL" if unlisted or stale else ("OPEN" if held else "PASS")
    print(f"{check} {result}: {passed} passed, {len(failed)} failed, {len(held)} of them open, {len(stale)} stale rows")
    return 1 if result == "FAIL" else 0
