Clock-tree balance
==================

The first tree (run ``r5``) missed three of the plan's targets in ``scripts/check_clock_tree.py``. The stage was rerun on the same stitched placement with the changes below, each from a cause read off the tree.

====================  =================  =================  =============
item (slow corner)    first tree         balanced tree      target
====================  =================  =================  =============
clk register skew     1.365 ns           0.541 ns           0.300 ns
clk insertion         3.013 ns           2.991 ns           2.5 ns
SRAM lead             0.818 to 1.339 ns  0.928 to 1.051 ns  0.9 to 1.2 ns
setup after the tree  +0.228 ns          +0.198 ns          0
hold after the tree   +0.070 ns          +0.065 ns          0
====================  =================  =================  =============

Causes and fixes:

* The stage estimated clock wires on Metal5 while the check uses the platform's clock-wire RC, about 3.6 times more resistive, so long branches read up to 0.4 ns early and every balancing step was off. The stage now measures with the platform RC.
* Spare flops were hung on leaves above the clock gates, because gate clock pins were counted as register pins, and some hung 467 um from their leaf. Only flop leaves count now, and a spare over 60 um from a leaf gets its own leaf buffer.
* The first buffer of each gated branch stood at the branch centre, up to 310 um from its weak gate. All 72 now stand beside their gate.
* A ``buf_4`` split buffer drove six ``buf_16`` leaves. It is now a ``buf_16``.
* Gated branches and leaves more than 0.12 ns early get delay cells in two rounds, and the SRAM chains get theirs at the pins rather than at the macro origin.

The tree still misses skew and insertion. The register tree is about 13 ``buf_16`` levels deep (2.2 to 2.4 ns) before the lead delay, so insertion needs a shallower tree, which was not tried. The figures rest on the placement estimate of the clock wires, and the routed clock will differ.
