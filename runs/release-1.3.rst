Release 1.3
===========

Run ``release-1.3`` is ``make signoff`` on a fresh clone of commit ``167cdf3`` in ``/work/rel13``, beside the project's checkout so that sign-off's ``lock`` check compares the lock, with ``build`` a link to an empty folder under ``/var/cache``, at 8 threads. It built revision A from synthesis to GDS and views, ran revision A's sign-off and project checks while both revision B variants were built on it side by side, then the sign-offs of the full revision B (``dcr_revb``) and the flag-only variant (``dcr_revb_flag``), at most two at a time, all three with ``--record``. Beside it, only testbench simulations on two cores (under 4 GB) ran, during the two revision B sign-offs. It took 8,287 s and ended with exit status 0. ``doc/layout.png`` is drawn from its final database and ``runs/signoff.csv`` holds its figures.

All three levels are signed off::

   SIGNOFF PASS dcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dcr_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS dcr_revb_flag: 30 passed; not applicable: rebuilt, levels, faults, record

What changed from release 1.2
-----------------------------

Only the ECO stage. Each ECO round now raises every new ``sg13g2_buf_1`` and ``sg13g2_buf_2`` to ``sg13g2_buf_4``, and drives the far half of any net over 270 fF that crosses no macro through a buffer half way to its loads (``split_far`` in ``flow/lib/walls.tcl``, commit ``ef39254``). The flow up to detailed routing is unchanged, and its log lines match release 1.2's line for line at the same thread count, so the routed database entering the ECO is the same. The final database equals that of run ``eco-3`` (75,575 cells, flow extraction +0.074 ns), which had taken release 1.2's routed database through the same ECO by hand.

::

   eco: routed, worst setup -0.118 ns, worst hold -0.013 ns, 5 slew and load misses
   eco: 208 nets over the margin, 68 of them across a macro or long split by 68 buffers
   eco: 40 new buffers raised to sg13g2_buf_4
   eco: 172 cells added or resized
   eco: routed, worst setup 0.073 ns, worst hold 0.079 ns, 0 slew and load misses
   eco: 134 nets over the margin, 9 of them across a macro or long split by 9 buffers
   eco: 14 new buffers raised to sg13g2_buf_4
   eco: 25 cells added or resized
   final: 75575 cells, 1148054 um2, utilization 53.4%
   final: extracted, worst setup 0.074 ns, total 0.0 ns, worst hold 0.080 ns

The half-way split took ``u_linebuf.out_q[68]`` (release 1.2's 309.8 fF pin) and ``net21231``, the output of the ``sg13g2_buf_1`` behind release 1.2's setup miss, among 68 nets in the first round.

=========================  ===================================  ===================================
sign-off, revision A       release 1.2                          release 1.3
=========================  ===================================  ===================================
setup, slow                -0.060 ns (2 endpoints)              +0.348 ns
hold, fast                 +0.094 ns                            +0.094 ns
slew, load, fanout         1 load pin over (309.8 fF)           none; highest load 53.5 fF at an SRAM output (limit 64)
cells placed               75,558                               75,575
verdict                    FAIL (slack, electrical)             PASS
=========================  ===================================  ===================================

Revision A sign-off
-------------------

::

   PASS  electrical   19 of 19 items passed, 157 s
   PASS  slack        39 of 39 items passed, 162 s
   PASS  clocks       16 of 16 items passed, 285 s
   PASS  lvs          12 of 12 items passed, 818 s
   PASS  drc          3 of 3 items passed, 2115 s
   memory: dcr peak 17.1 GB over its process tree, 2123 s, exit 0

Worst paths by mode::

   setup/func/slow_1p08V_125C   0.34803 ns, u_vote.g_lane[9].u_lane.sign_y$_DFF_P_/Q to u_vote.g_lane[9].u_lane.hit0$_DFF_PN0_/D
   hold/func/fast_1p32V_m40C    0.094495 ns, reg_wdata[14] to u_regport.wdata_pin[14]$_DFF_P_/D
   setup/shift/slow_1p08V_125C  3.0775 ns
   hold/shift/fast_1p32V_m40C   0.094495 ns, reg_wdata[14] to u_regport.wdata_pin[14]$_DFF_P_/D

DRC ran 862 KLayout rules with no marker. LVS compared 230,049 instances, 75,884 nets and 168 ports, with no open, short or port fault. Static IR drop 0.148% (VSS) and 0.145% (VDD), power 85.6 mW at typ on the workload run, clock-pin slew 83 ps at typ, port-register skew 0.070 ns. Mutants 28 of 30 and 17 of 20 (control) caught, coverage 98.3% of lines and 98.1% of branches.

Project checks on revision A, all passing:

::

   PASS  skew/clk/func/slow: 0.258 ns over 7463 registers (limit 0.300 ns)
   PASS  insertion/clk/func/slow: 2.306 ns (limit 2.500 ns)
   PASS  sram_lead/clk/func/slow: 1.055 ns (u_linebuf.line1.u_sram/A_CLK) to 1.162 ns (u_hist1.bank_sram.u_sram/A_CLK) ahead of the register mean 2.033 ns, 14 pins (range 0.9 to 1.2 ns)
   PASS  share: 3.10% (34501 um2 of spares against 1112296 um2 of other standard cells; target 3, accepted 3 to 3.5)
   PASS  reach: farthest of 1533021 row sites is 85.0 um from a group centre (limit 100 um)
   PASS  utilization: 53.4% (target 53 +- 1.5)
   PASS  place/lines_west: 120.1 to 120.1 um from the core's west edge (plan corridor 120 um)
   scan_shift PASS: 8 of 8 chains shift correctly
   reset_xcheck PASS: 4 of 4 control outputs known

The clock tree is release 1.2's (the ECO touches no clock net): 2,180 delay cells from the balance, as counted there by ``flow/lib/clock_pads.py``, and the same re-drive moves.

Revision B variants
-------------------

Both variants were built on revision A's final database by the ECO scripts as committed, without an edit.

==========================  ==========================================  ==========================================
item                        ``dcr_revb`` (both changes)                  ``dcr_revb_flag`` (overflow flag alone)
==========================  ==========================================  ==========================================
verdict                     SIGNOFF PASS, 30 passed                      SIGNOFF PASS, 30 passed
``frozen``                  7 of 7 pass                                  7 of 7 pass
bench, gate-level runs      16 and 24 items pass                         16 and 24 items pass
slack, electrical           pass (+0.348 ns, no miss)                    pass (+0.348 ns, no miss)
DRC, LVS                    pass (2,129 s, 765 s)                        pass (2,115 s, 812 s)
base-layer XOR              empty on 5 layers                            empty on 5 layers
spare cells used            2 (strong pair) and 5 (flag)                 5
peak memory                 19.2 GB, 2,138 s                             18.9 GB, 2,125 s
==========================  ==========================================  ==========================================

What was not run or stays open
------------------------------

* The nets between the two line channels still route about 1,300 um round the stack (review row CR-1). They meet their limits after the ECO's splits, but the cause in the floorplan is not removed.
* The clock balance's 2,180 delay cells (finding L-12) were not restructured.
* The mutation check's five survivors on revision A have no answering test. Their effect at the ports is given in ``tb/README.rst``, section Surviving mutants, which was written after this run.
* The SRAM-lead loop of the clock stage still overshoots by one delay cell before the routed lead settles in band.
