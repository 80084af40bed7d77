# Spare use of a revision B change

import argparse
import re
import sys
from pathlib import Path

import odb

LIMIT = 30
SPARE = re.compile(r"^spare_\d+_(gate|flop)_\d+$")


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


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db.getChip().getBlock()


# Name what a pin connects to by the pins at the other end: its driver for
# an input, its loads for an output. A net renamed or created by the change
# then compares by its function.
def far_end(iterm):
    net = iterm.getNet()
    if net is None:
        return ()
    if iterm.isInputSignal():
        pins = [pin for pin in net.getITerms() if pin.isOutputSignal()]
    else:
        pins = [pin for pin in net.getITerms() if pin.isInputSignal()]
    ends = {(pin.getInst().getName(), pin.getMTerm().getName()) for pin in pins}
    ends |= {("port", bterm.getName()) for bterm in net.getBTerms()}
    return tuple(sorted(ends))


def connections(block):
    table = {}
    for inst in block.getInsts():
        if SPARE.match(inst.getName()):
            table[inst.getName()] = (inst.getMaster().getName(),
                                     {iterm.getMTerm().getName(): far_end(iterm) for iterm in inst.getITerms()
                                      if iterm.isInputSignal() or iterm.isOutputSignal()})
    return table


# Count the spare cells whose connections differ between the two layouts
def compare(before, after, limit, report):
    spares_before = connections(before)
    spares_after = connections(after)
    report.add("spares/found", bool(spares_before) and set(spares_before) == set(spares_after),
               f"{len(spares_before)} spare cells before, {len(spares_after)} after"
               + ("" if set(spares_before) == set(spares_after) else ", the sets differ"))
    used = []
    for name in sorted(spares_before):
        if name in spares_after and spares_before[name] != spares_after[name]:
            master, pins = spares_after[name]
            changed = [pin for pin in pins if pins[pin] != spares_before[name][1].get(pin)]
            used.append((name, master, changed))
    for name, master, changed in used:
        report.info("used", f"{name} ({master}), pins {', '.join(changed)}")
    report.add("spares/used", 0 < len(used) <= limit,
               f"{len(used)} spare cells rewired (limit {limit}, and a change must use at least one)")

    return used


# Rewire spares in a copy held in memory: none, two, and one more than the limit
def self_test(path, limit):
    missed = 0
    for count, should_pass in ((0, False), (2, True), (limit + 1, False)):
        before = read(path)
        after = read(path)
        gates = [inst for inst in after.getInsts()
                 if SPARE.match(inst.getName()) and inst.getMaster().getName() == "sg13g2_nand2_1"]
        if len(gates) < count:
            print(f"FAIL  self-test: only {len(gates)} spare NAND gates to rewire, {count} needed")
            return False
        net = odb.dbNet_create(after, "self_test_net")
        for gate in gates[:count]:
            gate.setDoNotTouch(False)
            gate.findITerm("A").connect(net)
        report = Report(quiet=True)
        compare(before, after, limit, report)
        passed = "spares/used" not in report.failed()
        correct = passed == should_pass
        missed += not correct
        print(f"{'PASS' if correct else 'FAIL'}  self-test {count} gates rewired: the count "
              f"{'passed' if passed else 'failed'}, expected to {'pass' if should_pass else 'fail'}", flush=True)
    return missed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="database ahead of the change")
    parser.add_argument("after", nargs="?", help="database after the change")
    parser.add_argument("--limit", type=int, default=LIMIT)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    for path in (args.before, args.after):
        if path and not Path(path).is_file():
            print(f"FAIL  database: there is no database {path}")
            sys.exit(1)

    if args.self_test:
        print(f"check_revb_spares: self-test on {args.before}", flush=True)
        passed = self_test(args.before, args.limit)
        print(f"self-test {'PASS' if passed else 'FAIL'}")
        sys.exit(0 if passed else 1)

    if not args.after:
        parser.error("give the database after the change")
    print(f"check_revb_spares: reading {args.before} and {args.after}", flush=True)
    report = Report()
    compare(read(args.before), read(args.after), args.limit, report)
    failed = report.failed()
    print(f"check_revb_spares {'FAIL' if failed else 'PASS'}: {len(report.results) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


main()
