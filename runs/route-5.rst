Revision A from a clean checkout
================================

Run ``route-5`` is ``make signoff`` on a fresh clone of commit ``0c8b48e``, with ``build`` a link to an empty folder under ``/var/cache``, at 8 threads. It ran every stage to GDS (3,643 s), the views, the whole ``signoff run signoff/dcr.toml`` and the project checks. Revision B was then built on its final database and judged (``route-5-b`` below). ``doc/layout.png`` is drawn from this run's final database.

The clone lay outside the project's folder, so sign-off's ``lock`` check found no lock to compare and reported N/A. ``signoff run signoff/dcr.toml --only lock`` in the checkout passes (2 of 2 items).

Flow
----

::

   route: global route done without overflow
   Total          2125336        535327           25.19%             0 /  0 /  0
   detail_route: routed without violations
   eco: routed, worst setup -1.150 ns, worst hold -0.033 ns, 212 slew and load misses
   eco: 197 cells added or resized
   eco: after repair, worst setup -0.504 ns, worst hold 0.071 ns (guides)
   final: 73802 cells, 1118859 um2, utilization 52.6%
   final: extracted, worst setup -0.875 ns, total -2.2 ns, worst hold 0.042 ns

The first detailed route reached 0 markers at its sixth iteration, one antenna round repaired 131 nets, and the ECO's route ended at 0 markers. The spares came out at 3.46% of the placed cells and 3.15% of the final cells.

Sign-off
--------

::

   SIGNOFF FAIL dcr (not signed off): 24 passed; failed: rtl, clocks, record; open: slack, electrical
   PASS  drc          3 of 3 items passed, 2340 s
   PASS  lvs          12 of 12 items passed, 916 s
   setup/func/slow_1p08V_125C  -0.77591 ns, u_pix_in.frame_open/Q to u_linebuf.line0.u_sram/B_WEN; 3 of 14992 endpoints miss
   hold/func/fast_1p32V_m40C   0.08638 ns, spare_236_flop_0/Q to g_lane[1].u_lane.s3_den3[12]/SCD
   slew/func/slow_1p08V_125C   124 pins over; worst u_linebuf.line2.u_sram/B_DIN[9] 3.382 ns (at most 0.5952)
   capacitance/func/slow       58 pins over; worst u_dotlist.out_q[50]/Q 464.7 fF (at most 300)
   rtl registers               7158 of 7158 registers' next states proved equal to the RTL
   clocks slew/func/typ        81.748 ps (at most 150); 0 of 7403 pins over

``rtl`` and ``clocks`` passed every item of their own and failed only because ``signoff/pending`` still held their rows from ``route-2``; the rows are gone. ``record`` failed because ``runs/signoff.csv`` holds ``route-2``'s figures and this run was not made with ``--record``. Power is 80.75 mW at typ on the workload run, IR drop 0.206% on VSS and 0.215% on VDD, and the die 3.8213 mm2 within the goal.

The three setup misses are the write enable of ``line0`` (from ``frame_open`` through a ``buf_1`` wire buffer driving 0.30 pF, 1.88 ns of slew at the pin, where the SRAM's setup grows to 2.61 ns) and two pixel input paths (``pix_valid`` to the ready register). The pixel input register is also the line buffer's write stage. Free, the placer puts it between the two line channels, far from the pixel pins; held at the pins (``route-4``), it put the read address of the upper channel 1 mm away. The slew and load misses are the same nets: write data and address fanned out to both channels, and the dot lists' output registers driving the vote queue.

Project checks: reset X-check on the RTL, synthesized and final netlists, TopMetal2, floorplan (52.6%, aspect 1.503) and scan shift (8 of 8 chains) pass. ``check_clock_tree`` fails on skew (0.337 ns against 0.3) and the SRAM lead (0.948 to 1.220 ns against 0.9 to 1.2), insertion 2.388 ns passes. ``check_spares`` passes share (3.15%) and reach (83.8 um) and fails because 7 spare flops ended on a pad chain of the balance that clocks spares alone.

ECO with margins
----------------

A third attempt at the slack kept the stage's placement and route and ran the ECO with ``repair_design -slew_margin 30 -cap_margin 20`` and a setup margin of 0.4 ns, since the guides had read 0.37 ns better than the extraction. The SRAM write paths then met, but the pixel input paths came out at -1.096 ns and hold at -0.022 ns (flow's extraction), so the change was not kept.

========================  ======================  ======================
flow's extraction, slow   ``route-5``              ECO with margins
========================  ======================  ======================
worst setup               -0.875 ns (SRAM B_WEN)  -1.096 ns (pix_eof)
total negative slack      -2.2 ns                 -1.6 ns
worst hold                +0.042 ns               -0.022 ns
========================  ======================  ======================

What is left is a write-data, address and enable register set for each line channel in the RTL, so that the pixel register can stay at the pins and each set drives one channel only. That is an RTL change after freeze and was not made in this run.

Revision B (``route-5-b``)
--------------------------

Revision B was built on this run's final database with ``make revb-synth revb-final revb-views`` at the commits up to ``cbcf209``, which add revision B's files and leave revision A's flow as it was, and judged with ``make revb-signoff``. The shift-mode SDC of both revisions' views was written afterwards by the committed ``views.tcl``.

::

   eco: strong_pair used 2 spare cells and rerouted 6 nets, 0 router markers left
   eco: warning, no net u_regs.list_drop_seen is driven by logic, so the flag takes u_dotlist.drop_pulse from u_dotlist.drop_pulse$_DFF_PN0_/Q
   eco: overflow_flag used 5 spare cells and rerouted 11 nets, 0 router markers left
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  slack        setup/func/slow_1p08V_125C: -0.77531 ns, u_pix_in.frame_open/Q to u_linebuf.line0.u_sram/B_WEN; 3 of 14993 endpoints miss
   check_base_xor PASS: 7 passed, 0 failed (Activ, GatPoly, Cont, pSD, NWell: 0 differing shapes)
   check_revb_spares PASS: 2 spare cells rewired (strong_pair), 5 (overflow_flag)

::

   PASS  drc          3 of 3 items passed, 2111 s
   SIGNOFF FAIL dcr_revb (not signed off): 27 passed; failed: slack, electrical, record

The setup and electrical misses are revision A's, on nets that the changes do not touch, and ``record`` fails because ``runs/signoff.csv`` has no ``dcr_revb`` row. All three now stand in ``signoff/pending``.

The flag-only variant was built on a copy of the same final database with ``eco/revb.tcl`` and ``REVB_CHANGES=overflow_flag`` (5 spare cells, 0 router markers) and judged with ``signoff run signoff/dcr_revb.toml --only equiv,rtl,frozen,routing,bench``: all five pass. Its DRC, LVS and timing were not run.
