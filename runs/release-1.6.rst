Release 1.6 attempt
===================

Run ``release-1.6`` is ``make signoff`` on a fresh clone of commit ``735add8`` in ``/work/rel16``, beside the project's checkout so that sign-off's ``lock`` check compares the lock, with ``build`` a link to an empty folder under ``/var/cache``, at 8 threads. It built revision A from synthesis to GDS and views and ran revision A's sign-off with ``--record`` and its project checks, while both revision B variants were built on it. It ended after 6,026 s with exit status 2, for three reasons:

* Revision B's strong-pair ECO stopped on an antenna rule, so the full revision B (``dcr_revb``) has no layout and no sign-off run.
* Revision A's four-state reset check on the RTL (``make check-xrtl``) failed, because Icarus Verilog aborted while compiling ``rtl/dcr_peak.sv``.
* Revision A's clock skew check failed, at 0.308 ns against the specification's 0.300 ns.

The make stopped before the sign-off of the flag-only variant (``dcr_revb_flag``), whose layout had been built. That sign-off was run afterwards by hand in the same clone (``make signoff-flag``, section Revision B). Beside the release ran the landing checks (``.ci/run`` on the same commit, 787 s, 11 of 11 passed) and three short reads of its databases on one thread (``make detour-units``, ``flow/lib/clock_pads.py`` and ``flow/lib/unit_map.py``).

Revision A is signed off::

   SIGNOFF PASS dcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

What changed from release 1.5
-----------------------------

* Pass-1 peak search (``rtl/dcr_peak.sv``, specification section Peak and vector). After the scan, each bank's peak is first tested against the boxes of its k-th parts (a box is a bin and its eight neighbours, taken where it holds half the peak's count), then against the sums, differences and floor halves of the two banks' peaks, where these are shorter. This finds the code's own vectors where the vote range also admits their multiples or diagonals. The candidate boxes stream through the bank reads, six read steps each, so pass 1 takes 132 cycles for them, against 16 for release 1.5's part bins (``decode_cycles`` of the workload 6,352 to 6,468).
* Peak registers (interface). Pass 1 now raises ``peak_valid`` once, when its search has ended, or at the end of its scan where a count is 0. Release 1.5 wrote the scanned peaks first, and a host could read them for about 16 cycles.

The flow, the constraints and the revision B patches of RTL are as in release 1.5. Synthesis gives 63,094 cells and 7,591 flops (release 1.5: 62,187 and 7,449).

A first version of the RTL weighed the neighbour words by the candidate's centre, which put the candidate arithmetic ahead of the neighbour sums: a trial to the clock stage at 4 threads stood at -0.547 ns (``u_peak.part_bank`` to ``u_peak.term_sum[3]``, -0.408 ns). The means now take the peak's own coordinates, and the candidates reach only the read address and the step registers. Run ``gr-1.6``, this RTL taken to global route at 4 threads, gave the same global route as this run.

Global route and clock tree
---------------------------

::

   clock: balance round 0, window 1.983 to 2.133 ns, registers 1.667 to 2.134 ns
   clock: 55 delay cells added
   clock: balance round 1, window 1.983 to 2.133 ns, registers 1.793 to 2.122 ns
   clock: 68 delay cells added
   clock: balance round 2, window 1.983 to 2.133 ns, registers 1.779 to 2.152 ns
   clock: 35 delay cells added
   clock: after the balance, registers 1.975 to 2.152 ns, 37 direct pad groups
   clock: placed, worst setup 0.082 ns, total 0.0 ns, worst hold 0.075 ns
   route: global route done without overflow
   route: 255 nets route over 1.5 times their HPWL and 200.0 um longer, of 74503
   route: after repair, worst setup 0.055 ns, total 0.0 ns, worst hold 0.080 ns, 0 slew and 0 load misses

``flow/lib/clock_pads.py`` counts 240 delay cells below ``clk`` on the final database, under the specification's bar of 300 (release 1.5: 405). By kind, 158 ``clk_pad`` (238), 44 ``clk_direct`` (127), 27 ``delaybuf`` (30), 10 ``clk_even_sram`` (10) and 1 ``clk_lead``. The balance window's top fell from 2.326 to 2.133 ns.

Project checks on sign-off's SPEF at slow (``scripts/check_clock_tree.py``)::

   FAIL  skew/clk/func/slow: 0.308 ns over 7792 registers, spare_206_flop_0/CLK 2.203 ns, u_lattice.term_held\[46\]$_SDFFCE_PN0P_/CLK 1.895 ns (limit 0.300 ns)
   PASS  insertion/clk/func/slow: 2.203 ns at spare_206_flop_0/CLK (limit 2.500 ns)
   PASS  sram_lead/clk/func/slow: 0.980 ns (u_linebuf.line2.u_sram/A_CLK) to 1.107 ns (u_linebuf.line0.u_sram/B_CLK) ahead of the register mean 1.931 ns, 14 pins (range 0.9 to 1.2 ns)
   PASS  slew/clk/func/slow: 0 of 11480 pins over their limit, 0 without a slew, highest 0.194 ns at clk_pad_149/A
   check_clock_tree FAIL: 16 passed, 2 failed

The skew bar is missed by 8 ps, in both modes. The latest clock pin is a spare flop's, and the earliest a register of the lattice unit. Which branch took the spare flop to 2.203 ns was not traced in this run. Sign-off's own skew figure, over the registers that it times, is 0.296 ns.

``make detour-units`` on this run's route database fails: of the 255 nets on the list, two nets of the line buffer's row rotation (``net17419``, ``net17420``) and ``u_linebuf.rows_valid`` run 209, 230 and 204 um beyond 1.5 times their HPWL. Setup and hold pass at every corner, and the cause was not traced.

Sign-off
--------

Revision A::

   PASS  antenna      1 of 1 items passed, 87 s
   PASS  electrical   19 of 19 items passed, 108 s
   PASS  slack        39 of 39 items passed, 112 s
   PASS  clocks       16 of 16 items passed, 212 s
   PASS  gatesim      22 of 22 items passed, 340 s
   PASS  power        4 of 4 items passed, 460 s
   PASS  routing      6 of 6 items passed, 500 s
   PASS  mutants      2 of 2 items passed, 526 s
   PASS  ir           2 of 2 items passed, 634 s
   PASS  lvs          12 of 12 items passed, 730 s
   PASS  drc          3 of 3 items passed, 2224 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS dcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   memory: dcr peak 17.0 GB over its process tree, 2230 s, exit 0

Worst paths::

   setup/func/slow_1p08V_125C  0.13139 ns, pix_eof to u_pix_in.pix_ready$_DFF_PN0_/D
   hold/func/fast_1p32V_m40C   0.097877 ns, u_vote.g_lane[0].u_lane.offset0_s[6]$_SDFF_PP0_/Q to u_vote.chain_dy[47]$_DFF_P_/SCD
   setup/shift/slow_1p08V_125C 3.0691 ns, u_regport.hold_addr[0]$_DFFE_PP_/Q to u_regs.hold_rdata[6]$_SDFFCE_PN0P_/D

Mutants 28 of 30 and 17 of 20 (control) caught, with survivors 7, 23, 92, 95 and 101 (``tb/README.rst``). Coverage 98.7% of lines and 98.6% of branches. Decode time 6,468 cycles.

=========================  ===================================  ===================================
sign-off, revision A       release 1.5                          release 1.6 attempt
=========================  ===================================  ===================================
power, typ, workload       67.87 mW                             67.97 mW (goal at most 78.0)
clock network power        17.92 mW                             17.39 mW
setup, slow                +0.348 ns                            +0.131 ns
hold, fast                 +0.093 ns                            +0.098 ns
IR drop, VDD               0.135%                               0.262%
cells placed               75,424                               76,388
utilization                52.6%                                53.0%
wire                       3.77 m                               3.82 m
verdict                    PASS                                 PASS
=========================  ===================================  ===================================

The worst setup path is now the pixel port's ready path (``pix_eof`` to ``pix_ready``), at +0.131 ns, which the input budget of 5.53 ns sets.

The other project checks on revision A:

* ``reset_xcheck`` passes on the synthesized and the final netlist (5 of 5 outputs known each). On the RTL it fails before simulating: Icarus Verilog 13.0 stops on an assertion (``elab_expr.cc:2677``) at ``rtl/dcr_peak.sv`` line 308, the member select ``step_track[2].active`` of an unpacked array of packed structs. Verilator, Yosys and sign-off's own tools read the file. In a copy of the RTL with the three step registers written as separate structs (``step_track0`` to ``step_track2``), Icarus compiles it and the check passes, 5 of 5 outputs known.
* ``scan_shift`` passes (8 chains traced as in the stitch report, lengths 1,113 or 1,114 and 105, 7,897 scan flops, 8 of 8 shift).
* ``check_spares`` (share 3.26%, farthest site 85.0 um), ``check_top_metal`` and ``check_floorplan`` (40 of 40) pass.

Revision B
----------

The full revision B stopped in its strong-pair ECO. Both spare inverters were taken (``spare_59_gate_5`` and ``spare_67_gate_5``, 53.2 and 37.3 um from their loads), but after routing ``u_hist1.strong_pair_at_increment``, which gains two loads in ``u_hist1.u_incr``, has a cumulative Metal3 antenna ratio of 248.7 against 200 at ``_080130_/B``. The ECO's two rounds of routing the net again below Metal5 left the ratio as it was, and the script stops, as it must, rather than write a layout that breaks the rule. The ECO scripts and patches are unchanged from release 1.5, and none went out of use, but the strong-pair change does not close on this layout as committed.

The flag-only variant (``dcr_revb_flag``) was built on revision A's final database (extracted, worst setup 0.077 ns, worst hold 0.081 ns at the flow's estimate). Its sign-off and project checks were run afterwards in the same clone with ``make signoff-flag`` (2,237 s, exit status 2)::

   SIGNOFF PASS dcr_revb_flag: 30 passed; not applicable: rebuilt, levels, faults, record
   memory: dcr_revb_flag peak 18.6 GB over its process tree, 2156 s, exit 0

======================  =============================================
item                    ``dcr_revb_flag`` (overflow flag alone)
======================  =============================================
verdict                 SIGNOFF PASS, 30 passed
power                   67.97 mW
``frozen``              PASS, 7 of 7
bench, gate-level runs  16 and 24 items, PASS/PASS
slack, electrical       PASS/PASS (+0.131 ns)
DRC, LVS                PASS/PASS (2148 s, 678 s)
base-layer XOR          5 layers, 0 shapes differ
spare cells used        5
reset X-check           5 of 5 on the synthesized and final netlist, the patched RTL does not compile
scan shift              8 of 8 chains traced and shifted, 7,897 flops
======================  =============================================

The make stopped at the reset X-check of the patched RTL (``check-revb-xrtl``), on the same Icarus assertion as revision A's. The other revision B checks ran and passed.

Runs before the release
-----------------------

Run ``gr-1.6a`` took the first version of the RTL (not committed) to the clock stage at 4 threads, where it stood at -0.547 ns, total -26.9 ns. Run ``gr-1.6`` took the RTL of commit ``34a65c1`` to global route at 4 threads: no overflow, +0.055 ns after repair, 255 nets on the detour list, the same three line-buffer nets as this run.

A first ``make signoff`` of commit ``34a65c1`` was stopped after revision A's sign-off had failed ``lock``: that commit's schedule files of 16 locked cases counted pass 1's new cycles, and the lock holds the earlier ones. Commit ``735add8`` restored them (the testbench's tolerance of 150 cycles takes up the 116 cycles), and the run above started again from an empty build.

What was not run or stays open
------------------------------

* The full revision B has no layout in this release, and so no sign-off run, reset X-check, scan simulation or XOR.
* The clock skew misses its bar by 8 ps. The reset X-check on the RTL cannot compile. ``make detour-units`` fails on three line-buffer nets. None of these was repaired, because each needs a new layout.
* ``runs/signoff.csv`` holds this run's rows for ``dcr``. The ``dcr_revb`` rows are still those of release 1.5.
* ``make power-table`` was not run on this database.
