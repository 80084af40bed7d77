# Count the delay cells of the clock tree by level and by subtree, the
# tree builder's own latency buffers among them. The level
# of a cell is the number of buffers, gates and delay cells between it and
# the clock port; the subtree is the clock gate that it lies under, or the
# ungated tree, and the branch is its ancestor at a given level (4 unless
# a third argument names another).
# Usage: openroad -python -exit -no_init flow/lib/clock_pads.py DB [PORT]

import collections
import re
import sys

import odb

PAD = re.compile(r"^(clk_pad_|clk_direct_|clk_even_sram_|clk_lead|delaybuf_)")


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    port = sys.argv[2] if len(sys.argv) > 2 else "clk"
    branch_level = int(sys.argv[3]) if len(sys.argv) > 3 else 4
    block = db.getChip().getBlock()
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        print(f"clock_pads: no port {port}")
        sys.exit(1)

    # Walk the tree from the port, breadth first
    by_level = collections.Counter()
    by_subtree = collections.Counter()
    by_kind = collections.Counter()
    by_branch = collections.Counter()
    cells = 0
    queue = [(bterm.getNet(), 0, None, None)]
    seen = set()
    while queue:
        net, level, subtree, branch = queue.pop(0)
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if not re.match(r"^sg13g2_(buf|inv|dlygate|lgcp|slgcp)", master):
                continue
            name = inst.getName()
            below = name if "lgcp" in master else subtree
            under = name if level == branch_level else branch
            if PAD.match(name):
                cells += 1
                by_level[level] += 1
                by_subtree[below or "ungated"] += 1
                by_kind[PAD.match(name).group(1).rstrip("_")] += 1
                by_branch[under or "above"] += 1
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    queue.append((output.getNet(), level + 1, below, under))
    print(f"clock_pads: {cells} delay cells below {port}")
    for level in sorted(by_level):
        print(f"clock_pads: level {level}: {by_level[level]}")
    for kind, count in by_kind.most_common():
        print(f"clock_pads: kind {kind}: {count}")
    for subtree, count in by_subtree.most_common(12):
        print(f"clock_pads: subtree {subtree}: {count}")
    print(f"clock_pads: {len(by_subtree)} subtrees hold delay cells")
    for branch, count in sorted(by_branch.items()):
        print(f"clock_pads: branch at level {branch_level} {branch}: {count}")


main()
