Release 1.7
===========

Run ``release-1.7`` is ``make signoff`` on a fresh clone of commit ``255cdb3`` in ``/work/rel18``, beside the project's checkout so that sign-off's ``lock`` check compares the lock, with ``build`` a link to an empty folder under ``/var/cache``, at 8 threads. It built revision A from synthesis to GDS and views, ran revision A's sign-off with ``--record`` and its project checks while both revision B variants were built on it, and then ran the sign-off and project checks of both variants. It ended after 9,959 s with exit status 2. Revision A failed sign-off on one antenna violation and its project checks on the clock skew and the utilization. Both revision B variants passed sign-off and every project check::

   SIGNOFF FAIL dcr (not signed off): 28 passed; failed: antenna; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dcr_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS dcr_revb_flag: 30 passed; not applicable: rebuilt, levels, faults, record

Beside the release ran the landing checks (``.ci/run`` on the same commit at 4 threads, 852 s, 11 of 11 passed), the revision B early checks on the RTL, and short reads of its databases (``make detour-units``, ``flow/lib/clock_pads.py``, ``flow/lib/unit_map.py``).

What changed from release 1.6
-----------------------------

* Pass-1 basis rounds (``rtl/dcr_peak.sv``, commit ``dc7c7f6``, specification section Peak and vector). After the part bins, two rounds try candidates ``(i P + j Q) / n`` of the two banks' peaks (``P - Q``, ``P + Q``, their halves and thirds, ``(2P + Q) / 5`` and ``(2P - Q) / 5``, then the first four again from the moved peaks), formed from the bins' centres in 1/8 pixel and judged by squared Euclidean length. Peak pairs such as ``2a - b`` with ``a + b`` now reach the code's vectors, and a vector is no longer replaced by ``a + b`` near 45 degrees. Both banks read their boxes side by side through separate read addresses, so pass 1's candidate stage takes 134 cycles (release 1.6: 132).
* The three step registers of the box pipeline are separate structs, which Icarus Verilog 13.0 compiles, so the four-state reset check runs on the RTL again.
* Testbench: cases ``thirds``, ``steep``, ``angled``, ``angled10`` (codes that the release 1.6 RTL reads with status ``size``), ``part_early`` (catches mutant 108 of the new draw) and ``slowest`` (the longest decode that the schedule allows, 7,913 cycles).
* Revision B ECO (``eco/revb.tcl``, commit ``255cdb3``): a taken spare whose input breaks an antenna rule is swapped for the free spare of its master nearest the input net's driver, and its nets are routed again. On release 1.6's final database the strong-pair ECO alone then takes ``spare_100_gate_5``, 15 um from the strong-pair flop, in place of ``spare_67_gate_5`` (about 600 um from it), and ends without an antenna violation and with 0 router markers. Before that change, routing the net again on Metal2 to Metal4, Metal2 to Metal3 or Metal4 to Metal5 left the Metal3 ratio at 247.9 to 248.7, and the neighbouring inverter of the same group broke the rule as well.

The flow and the constraints are as in release 1.6.

Global route and clock tree
---------------------------

::

   clock: retap round 2, window 1.997 to 2.147 ns, registers 1.692 to 2.332 ns
   clock: balance round 0, window 2.174 to 2.324 ns, registers 1.692 to 2.332 ns
   clock: 27 delay cells added
   clock: balance round 1, window 2.174 to 2.324 ns, registers 1.807 to 2.273 ns
   clock: 106 delay cells added
   clock: balance round 2, window 2.174 to 2.324 ns, registers 1.845 to 2.329 ns
   clock: 93 delay cells added
   clock: after the balance, registers 2.113 to 2.339 ns, 153 direct pad groups
   clock: placed, worst setup 0.090 ns, total 0.0 ns, worst hold 0.072 ns
   route: global route done without overflow
   route: 240 nets route over 1.5 times their HPWL and 200.0 um longer, of 80970
   route: after repair, worst setup 0.023 ns, total 0.0 ns, worst hold 0.073 ns, 1 slew and 0 load misses

``flow/lib/clock_pads.py`` counts 442 delay cells below ``clk`` on the tree stage's database, against the specification's bar of 300 (release 1.6: 240): 226 ``clk_pad``, 179 ``clk_direct``, 27 ``delaybuf`` and 10 ``clk_even_sram``. Before the balance the registers spread from 1.692 to 2.332 ns (release 1.6: 1.667 to 2.207 ns), so the balance window sits 0.19 ns higher and the early subtrees need more delay. After three rounds the balance still leaves registers below and above its window. The cause of the later top was not traced.

Project checks on sign-off's SPEF at slow (``scripts/check_clock_tree.py``)::

   FAIL  skew/clk/func/slow: 0.363 ns over 8252 registers, u_window.win_pixels\[71\]$_DFF_P_/CLK 2.474 ns, g_lane\[0\].u_lane.s3_den\[7\]$_DFF_P_/CLK 2.111 ns (limit 0.300 ns)
   PASS  insertion/clk/func/slow: 2.474 ns at u_window.win_pixels\[71\]$_DFF_P_/CLK (limit 2.500 ns)
   PASS  sram_lead/clk/func/slow: 1.029 ns (u_linebuf.line1.u_sram/A_CLK) to 1.116 ns (u_dotlist.dots1.u_sram/A_CLK) ahead of the register mean 2.130 ns, 14 pins (range 0.9 to 1.2 ns)
   check_clock_tree FAIL: 16 passed, 2 failed

On release 1.6's final database the same script, run without SPEF, estimates the register clock arrivals 0.09 to 0.48 ns later than sign-off's SPEF gives them (mean 0.23 ns), by unit from 0.14 ns (``u_vote``) to 0.38 ns (``u_lattice``). The clock stage balances with its own fitted wire RC, not this estimate, but a spread of that size from unit to unit is more than the window of 0.15 ns, so the fit to the routed tree is the first thing to look at.

``make detour-units`` on this run's route database fails on two line-buffer nets::

   net19918                                         SIGNAL     269.4     489.6     220.2
   clknet_3_3__leaf_u_linebuf.beat_clk              CLOCK      390.6     597.6     207.0

The first is a repair net of ``u_linebuf.rows_valid``, the second a leaf of the line buffer's gated beat clock. Timing passes on both.

Sign-off
--------

Revision A::

   FAIL  antenna      0 of 1 items passed, 84 s
           fail nets: 1 nets break an antenna rule: split_final_2_net on Metal2 at split_6_0_eco_43/A (ratio 519.97, at most 200.00)
   PASS  slack        39 of 39 items passed, 125 s
   PASS  gatesim      22 of 22 items passed, 376 s
   PASS  power        4 of 4 items passed, 488 s
   PASS  mutants      2 of 2 items passed, 568 s
   PASS  ir           2 of 2 items passed, 690 s
   PASS  lvs          12 of 12 items passed, 771 s
   PASS  drc          3 of 3 items passed, 2315 s
   SIGNOFF FAIL dcr (not signed off): 28 passed; failed: antenna; not applicable: frozen, rebuilt, levels, faults, record
   memory: dcr peak 18.0 GB over its process tree, 2323 s, exit 1

The flow's last ECO round (stage ``final``) found 9 antenna violations after its routing, and its first diode repair cleared 8 of them. ``split_final_2_net``, a net that the round's own buffering made, broke the rule again after each of the three rounds: each repair added a diode and reported no violation on its estimate, and each detailed route left the Metal2 ratio at the gate as it was. The stage then wrote the layout, because it stopped on router markers only. Both revision B ECOs, which start from this layout, found the same net and cleared it by routing it again on Metal2 to Metal4.

=========================  ===================================  ===================================
sign-off, revision A       release 1.6 attempt                  release 1.7 attempt
=========================  ===================================  ===================================
power, typ, workload       67.97 mW                             66.89 mW (goal at most 78.0)
clock network power        17.39 mW                             18.66 mW
setup, slow                +0.131 ns                            +0.238 ns
hold, fast                 +0.098 ns                            +0.104 ns
IR drop, VDD               0.262%                               0.12%
logic cells (synthesis)    63,094                               68,708
registers                  7,591                                8,010
cells placed               76,388                               82,827
utilization                53.0%                                55.3%
wire                       3.82 m                               4.07 m
verdict                    PASS                                 FAIL (antenna)
=========================  ===================================  ===================================

The workload run now also decodes ``slowest``, so the power figures of the two runs come from different activity.

Mutants 28 of 30 and 17 of 20 (control) caught, with survivors 7, 23, 92, 95 and 102 (``tb/README.rst``). Coverage 98.8% of lines and 98.6% of branches. Decode time 7,913 cycles for ``slowest``.

The other project checks on revision A:

* ``reset_xcheck`` passes on the RTL, the synthesized and the final netlist (5 of 5 outputs known each).
* ``scan_shift`` passes (8 chains traced as in the stitch report, lengths 1,178 or 1,179 and 105, 8,357 scan flops, 8 of 8 shift).
* ``check_spares`` (share 3.26%, farthest site 85.0 um) and ``check_top_metal`` pass.
* ``check_floorplan`` fails on the utilization, 55.3% against 53 +- 1.5%. The aspect ratio, the macros and their keep-outs pass. In the hierarchical synthesis report ``dcr_peak`` grew from 4,417 to 10,632 cells (60,800 to 136,000 um2), from the two floor divisions by 3 and 5 for each component of each bank's candidate, four squarers, the duplicated part bins and box sums, and the squared lengths carried through the box pipeline.

Revision B
----------

Both variants were built on revision A's final database with the committed ECO scripts, at 4 threads each, side by side. Each ECO found ``split_final_2_net``, which revision A had left at a Metal2 ratio of 519.97, and routed it again on Metal2 to Metal4, after which no net broke an antenna rule. The strong-pair change took ``spare_83_gate_4`` and ``spare_68_gate_5`` (40.9 and 57.1 um from their loads), and no spare input broke a rule, so the new spare swap did not act::

   SIGNOFF PASS dcr_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   memory: dcr_revb peak 19.3 GB over its process tree, 2532 s, exit 0
   SIGNOFF PASS dcr_revb_flag: 30 passed; not applicable: rebuilt, levels, faults, record
   memory: dcr_revb_flag peak 19.3 GB over its process tree, 2528 s, exit 0

======================  ===================================  =============================================
item                    ``dcr_revb`` (both changes)          ``dcr_revb_flag`` (overflow flag alone)
======================  ===================================  =============================================
verdict                 SIGNOFF PASS, 30 passed              SIGNOFF PASS, 30 passed
power                   66.86 mW                             66.88 mW
``frozen``              PASS, 7 of 7                         PASS, 7 of 7
bench, gate-level runs  16 and 24 items, PASS/PASS           16 and 24 items, PASS/PASS
slack                   +0.238 ns setup, +0.104 ns hold      +0.238 ns setup, +0.104 ns hold
DRC, LVS, antenna       PASS/PASS/PASS                       PASS/PASS/PASS
base-layer XOR          5 layers, 0 shapes differ            5 layers, 0 shapes differ
spare cells used        2 + 5                                5
reset X-check           5 of 5 on patched RTL and netlists   5 of 5 on patched RTL and netlists
scan shift              8 of 8 chains, 8,357 flops           8 of 8 chains, 8,357 flops
======================  ===================================  =============================================

Runs beside the release
-----------------------

Run ``release-1.7a`` was ``make signoff`` of commit ``dc7c7f6``, stopped by hand during revision A's last ECO round, when the spare swap of the revision B ECO had been written. Its netlist, placement, clock tree and global route are the same as this run's (442 delay cells, the same two nets on the detour list), because nothing of revision A's flow changed in between.

Runs ``antenna-1`` to ``antenna-5`` ran ``eco/strong_pair.tcl`` alone on release 1.6's final database, where the strong-pair ECO had stopped. The net's own layer range made no difference: routed again on Metal2 to Metal4 and then Metal2 to Metal3 (``antenna-1``) or on Metal4 to Metal5 and then Metal2 to Metal4 (``antenna-2``), the Metal3 ratio at the spare's input stayed at 247.9 to 248.7. The report shows why: at Metal3 the input hangs on a long run that joins the strong-pair flop's output only on Metal4, about 600 um away, and the inverter's gate is the smallest on the net. Swapping for the neighbouring inverter of the same group (``antenna-3``) went back and forth between the two, and a top routing layer for the detailed router alone (``antenna-4``) is refused (DRT-0510). Swapping for the free inverter nearest the flop (``antenna-5``, committed as ``255cdb3``) took ``spare_100_gate_5``, 15 um from it, and the ECO finished with no antenna violation and 0 router markers.

Run ``final-1.7`` repeated revision A's last ECO round on a copy of this run's databases, at 8 threads, with a repair added after the diode rounds (not committed): route a net that still breaks an antenna rule again on Metal2 to Metal4, up to two rounds, and stop on any left. The round ran as in the release up to its diode repairs, which again left ``split_final_2_net`` at 519.97. The first round of routing it again gave the same route and the same ratio, 519.97, and the run was stopped in the second. Inside the round's own session the net comes back on its old route, while the revision B ECOs, which open the written database in a session of their own, cleared it.

What is open
------------

* Revision A: the antenna violation above, the clock skew of 0.363 ns and the 442 delay cells, the utilization of 55.3%, and the two line-buffer nets of ``make detour-units``. A new ``make signoff`` is needed for all three levels.
* The spare swap of the revision B ECO has run on release 1.6's database only.
