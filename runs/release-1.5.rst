Release 1.5
===========

Run ``release-1.5`` is ``make signoff`` on a fresh clone of commit ``afbc5f2`` in ``/work/rel15``, beside the project's checkout so that sign-off's ``lock`` check compares the lock, with ``build`` a link to an empty folder under ``/var/cache``, at 8 threads. It built revision A from synthesis to GDS and views, ran revision A's sign-off and project checks while both revision B variants were built on it, then the sign-offs and project checks of the full revision B (``dcr_revb``) and the flag-only variant (``dcr_revb_flag``), at most two sign-offs at a time, all three with ``--record``. Nothing else ran beside it but two short reads of its databases on one thread (``make detour-units`` on the route database, 10 s, and ``flow/lib/clock_pads.py`` on the final database, about a minute). It took 11,457 s and ended with exit status 0. ``doc/layout.png`` is drawn from its final database and ``runs/signoff.csv`` holds its figures.

All three levels are signed off::

   SIGNOFF PASS dcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dcr_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS dcr_revb_flag: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off's power on the workload run at typ is 67.87 mW on each level, under the goal of 78.0 mW (release 1.4.2: 66.25 mW).

What changed from release 1.4.2
-------------------------------

The RTL of the decoder changed in two places, so the whole layout was built again. The flow, the constraints and the revision B patches of RTL are as in release 1.4.2.

* Lattice inverse (``rtl/dcr_lattice.sv``, specification section Lattice inverse). The inverse kept ``recip`` and its products modulo 2**38 and each ``m`` in 18 bits, so nearly parallel vectors wrapped an ``m`` and could send a frame without a code as decoded. The products now carry 54 bits, and a ``recip`` of 2**38 or more, or an ``m`` outside 18 signed bits, ends the decode with status ``no lattice``. The inverse takes 7 cycles more, beside the site-map clear.
* Pass-1 peak (``rtl/dcr_peak.sv``, specification section Peak and vector). After the scan of pass 1, each bank's peak gives way to the bin of its k-th part, for the largest k from 2 to 7 whose count is at least half the peak's. A range that admits twice the pitch no longer reads the double vector. This adds 12 bank reads and 16 cycles to each decode (``decode_cycles`` of the workload 6,336 to 6,352).
* Revision B's project checks (``eco/revb_layout.mk``, ``scripts/README.rst``). ``make signoff`` now runs the four-state reset check on each variant's patched RTL, synthesized netlist and final netlist, and the scan-shift simulation through every chain of its final netlist, and the variant's target fails on any of them. ``reset_xcheck.py`` also fails on an unknown ``reg_rdata`` in the reads of ``ID`` and ``STATUS`` after reset, and ``scan_shift_sim.py`` traces every chain in the netlist it is given and holds it to the stitch report.

Synthesis gives 62,187 cells and 7,449 flops (release 1.4.2: 60,928 and 7,301). ``u_peak`` grows from 2,524 to 3,220 cells and ``u_lattice`` from 8,968 to 9,364.

Global route and detours
------------------------

::

   route: global route done without overflow
   route: 247 nets route over 1.5 times their HPWL and 200.0 um longer, of 73658; list in /work/rel15/build/dcr/reports/route_detours.txt
   route: before repair, worst setup -0.493 ns, total -4.3 ns, worst hold 0.037 ns, 0 slew and 2 load misses
   route: after repair, worst setup 0.044 ns, total 0.0 ns, worst hold 0.073 ns, 0 slew and 0 load misses

``make detour-units`` on this run's route database: 247 nets, 88 driven by ``u_vote``, 61 by ``u_window``, 45 by logic without a unit name, 25 by ``u_dotlist``, 19 by ports, 4 by ``u_lattice``, 3 by ``u_pix_in``, 1 each by ``u_result`` and ``u_seq``, and ``PASS, no line-buffer or tie net on the list``.

The same global route came out of run ``gr-1.5``, the RTL of commit ``c51ba5d`` taken to global route at 4 threads before the release (the same 247 nets and +0.044 ns after repair).

Clock tree
----------

::

   clock: 170 tree buffers sized to sg13g2_buf_8
   clock: 1128 tree buffers sized to sg13g2_buf_4
   clock: retap round 0, window 1.961 to 2.111 ns, registers 1.663 to 2.289 ns
   clock: balance round 0, window 2.176 to 2.326 ns, registers 1.663 to 2.328 ns
   clock: 23 delay cells added
   clock: balance round 1, window 2.176 to 2.326 ns, registers 1.867 to 2.225 ns
   clock: 90 delay cells added
   clock: balance round 2, window 2.176 to 2.326 ns, registers 1.866 to 2.338 ns
   clock: 125 delay cells added
   clock: after the balance, registers 2.128 to 2.339 ns, 109 direct pad groups
   clock: SRAM lead 1.133 ns for a target of 1.113 ns, 1.094 to 1.172 ns over the pins, 0 delay cells
   clock: placed, worst setup 0.095 ns, total 0.0 ns, worst hold 0.066 ns

``flow/lib/clock_pads.py`` counts 405 delay cells below ``clk`` on the final database, against the specification's bar of 300 (release 1.4.2: 243). By kind, 238 ``clk_pad`` at subtree roots (150), 127 ``clk_direct`` in front of early registers on nets that also drive tree cells (57), 30 ``delaybuf`` of the tree builder (26) and 10 ``clk_even_sram`` (10). The balance window's top rose from 2.289 to 2.326 ns, and after two rounds registers were still left at 1.866 ns (release 1.4.2: 1.949 ns), so the third round added 125 cells where release 1.4.2's added 62. Which registers set the later top was not traced in this run. The bar of 300 is missed, and the item stays open.

Project checks on sign-off's SPEF at slow in both modes (``scripts/check_clock_tree.py``)::

   PASS  skew/clk/func/slow: 0.275 ns over 7642 registers, u_vote.chain_dy\[91\]$_DFF_P_/CLK 2.375 ns, u_dotlist.fifo\[1\]\[1\]$_DFFE_PP_/CLK 2.100 ns (limit 0.300 ns)
   PASS  insertion/clk/func/slow: 2.375 ns at u_vote.chain_dy\[91\]$_DFF_P_/CLK (limit 2.500 ns)
   PASS  sram_lead/clk/func/slow: 1.015 ns (u_hist0.bank_sram.u_sram/A_CLK) to 1.110 ns (u_linebuf.line0.u_sram/B_CLK) ahead of the register mean 2.108 ns, 14 pins (range 0.9 to 1.2 ns)
   PASS  slew/clk/func/slow: 0 of 11666 pins over their limit, 0 without a slew, highest 0.259 ns at clk_pad_0/A
   PASS  skew/clk/shift/slow: 0.275 ns over 7642 registers
   check_clock_tree PASS: 18 passed, 0 failed

The skew of 0.275 ns leaves 0.025 ns to the bar (release 1.4.2: 0.253 ns).

Sign-off
--------

Revision A::

   PASS  antenna      1 of 1 items passed, 163 s
   PASS  electrical   19 of 19 items passed, 257 s
   PASS  slack        39 of 39 items passed, 260 s
   PASS  clocks       16 of 16 items passed, 477 s
   PASS  gatesim      22 of 22 items passed, 601 s
   PASS  power        4 of 4 items passed, 843 s
   PASS  routing      6 of 6 items passed, 843 s
   PASS  mutants      2 of 2 items passed, 920 s
   PASS  ir           2 of 2 items passed, 1164 s
   PASS  lvs          12 of 12 items passed, 1345 s
   PASS  drc          3 of 3 items passed, 3234 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS dcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   memory: dcr peak 17.0 GB over its process tree, 3243 s, exit 0

Worst paths by mode::

   setup/func/slow_1p08V_125C   0.34843 ns, u_vote.g_lane[23].u_lane.sign_y$_DFF_P_/Q to u_vote.g_lane[23].u_lane.hit0$_DFF_PN0_/D
   hold/func/fast_1p32V_m40C    0.093111 ns, reg_wdata[8] to u_regport.wdata_pin[8]$_DFF_P_/D
   setup/shift/slow_1p08V_125C  3.5449 ns, u_regport.hold_addr[3]$_DFFE_PP_/Q to u_regs.hold_rdata[29]$_SDFFCE_PN0P_/D
   hold/shift/fast_1p32V_m40C   0.093111 ns, reg_wdata[8] to u_regport.wdata_pin[8]$_DFF_P_/D

Mutants 27 of 30 and 18 of 20 (control) caught, with survivors 7, 23, 32, 93 and 96 (``tb/README.rst``); sign-off set 21, 22 and 102 aside by its own rule and drew others. Coverage 98.7% of lines and 98.5% of branches. Decode time 6,352 cycles.

=========================  ===================================  ===================================
sign-off, revision A       release 1.4.2                        release 1.5
=========================  ===================================  ===================================
power, typ, workload       66.25 mW                             67.87 mW (goal at most 78.0)
clock network power        not read                             17.92 mW
setup, slow                +0.395 ns                            +0.348 ns
hold, fast                 +0.090 ns                            +0.093 ns
IR drop, VDD               0.272%                               0.135%
cells placed               73,751                               75,424
utilization                51.9%                                52.6%
wire                       3.69 m                               3.77 m
verdict                    PASS                                 PASS
=========================  ===================================  ===================================

The other project checks on revision A all pass: ``reset_xcheck`` (5 of 5 on the RTL, the synthesized and the final netlist, ``reg_rdata`` now among them), ``scan_shift`` (8 chains traced as in the stitch report, 7,747 scan flops on them, 8 of 8 shift), ``check_spares`` (share 3.26%, farthest site 83.8 um), ``check_top_metal`` and ``check_floorplan`` (40 of 40). The 1.6 mW more than release 1.4.2 was not split by group (``make power-table`` was not run on this database). Against release 1.4.2 the block has 1,259 more logic cells, 148 more flops and 162 more delay cells, and sign-off's clock network figure is 17.92 mW.

Revision B variants
-------------------

Both variants were built on revision A's final database by the ECO scripts as committed. The revision B patches of model and testbench were updated to the new context of the files they patch, with no change to what they do.

======================  =============================================  =============================================
item                    ``dcr_revb`` (both changes)                    ``dcr_revb_flag`` (overflow flag alone)
======================  =============================================  =============================================
verdict                 SIGNOFF PASS, 30 passed                        SIGNOFF PASS, 30 passed
power                   67.87 mW                                       67.87 mW
``frozen``              PASS, 7 of 7                                   PASS, 7 of 7
bench, gate-level runs  16 and 24 items, PASS/PASS                     16 and 24 items, PASS/PASS
slack, electrical       PASS/PASS (+0.348 ns)                          PASS/PASS (+0.348 ns)
antenna                 PASS                                           PASS
DRC, LVS                PASS/PASS (2804 s, 979 s)                      PASS/PASS (2702 s, 1029 s)
base-layer XOR          5 layers empty, 0 differ                       5 layers empty, 0 differ
spare cells used        2 and 5                                        5
reset X-check           5 of 5 on RTL, synthesis and final netlist     5 of 5 on RTL, synthesis and final netlist
scan shift              8 of 8 chains traced and shifted, 7,747 flops  8 of 8 chains traced and shifted, 7,747 flops
peak memory             18.4 GB, 2814 s                                18.7 GB, 2716 s
======================  =============================================  =============================================

The new checks of revision B are the last four of ``make revb-checks`` (``scripts/README.rst``). Both variants' chains trace as revision A's stitch report gives them, so the overflow flag's rewiring of a spare scan flop left every scan connection in place.

Runs before the release
-----------------------

Run ``gr-1.5`` took the RTL of commit ``c51ba5d`` (the RTL of this release) from synthesis to global route at 4 threads, as a check of timing and detours before the release. It gave the same global route as this run. Its later stages were stopped when the release started.

Run ``repeat-1.4.2`` built commit ``eaa9648`` (release 1.4.2's flow and RTL) to revision A's final database and both revision B variants, at 8 threads, with no sign-off run. Its global route and clock stage repeat ``release-1.4.2`` line for line (249 detour nets, +0.039 ns after repair, 46 direct pad groups). The new revision B checks were first run on its netlists, where all four pass for both variants and each fails on a planted fault (commit ``afbc5f2``).

What was not run or stays open
------------------------------

* The clock tree holds 405 delay cells, above the specification's 300 (section Clock tree above).
* ``make detour-units`` is not part of ``make signoff``; it was run by hand on this run's route database.
* No register group was gated, and the clock wire RC that the clock stage uses was not fitted again.
* Mutants 32 and 96 change only when values appear within a decode, and mutant 7's proof rests on the sequencer's order of steps (``tb/README.rst``).
