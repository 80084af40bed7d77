Release 1.4.2
=============

Run ``release-1.4.2`` is ``make signoff`` on a fresh clone of commit ``e117058`` in ``/work/rel142``, beside the project's checkout so that sign-off's ``lock`` check compares the lock, with ``build`` a link to an empty folder under ``/var/cache``, at 8 threads. It built revision A from synthesis to GDS and views, ran revision A's sign-off and project checks while both revision B variants were built on it, then the sign-offs of the full revision B (``dcr_revb``) and the flag-only variant (``dcr_revb_flag``), at most two at a time, all three with ``--record``. Nothing else ran beside it but one run of ``make detour-units`` (about 10 s, one thread) on its route database while the revision B sign-offs ran. It took 9,027 s and ended with exit status 0. ``doc/layout.png`` is drawn from its final database and ``runs/signoff.csv`` holds its figures.

All three levels are signed off::

   SIGNOFF PASS dcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dcr_revb_flag: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS dcr_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off's power on the workload run at typ is 66.25 mW on each level, under the goal of 78.0 mW (release 1.4: 66.35 mW, release 1.3: 85.64 mW).

What changed from release 1.4
-----------------------------

Release 1.4 met every bar of its job but one: its global route still took line-buffer nets round congestion. Revision A changes in placement alone; RTL, constraints, the clock stage and every stage before global placement are as in release 1.4. Revision B's ECO script changes in how it routes.

* Row rotation (``flow/dcr/place.tcl``, specification section Floorplan). Global placement still holds the rotation's cells at one point a row bit, two columns east of the stack, as before. After it, the rotation's 578 logic cells move to four columns 35 um apart, bit ``b`` of every row in column ``b mod 4`` and the bits of a column in order up the gap between the channel mouths. The window's first registers stay at their held points. Release 1.4 had all of the rotation's first level in the column at the stack's edge, 30 um wide, so all 128 SRAM output nets turned north or south in that strip.
* Spare groups (``flow/dcr/spares.tcl``). Where two grid points fall in one stack's shadow they snap to one row segment, and the second group used to be pushed east only, past the segment's end, which stops the stage with an error. A group now takes the free stretch nearest its place in that row, or the nearest row within ten that has one. On this placement no group moved: every spare cell stands where release 1.4 put it.

* Revision B ECO (``eco/revb.tcl``). After each change's detailed route, every net that breaks an antenna rule, touched by the change or not, loses its wire and is routed again with the routing layers held to Metal2 to Metal4, up to two rounds, and the change fails on any antenna left. Run ``release-1.4.1`` (below) showed the need.

The first attempt held the rotation at its four columns during global placement. That trial (from release 1.4's floorplan database, to global route, 8 threads) removed the line-buffer nets from the detour list too (237 nets on it, none of the line buffer), but the held points steer the placement of the whole die: the registers moved, the tree builder made a deeper tree (1.654 to 2.417 ns before the retap, against 1.677 to 2.291 ns), and the balance needed 457 delay cells and left 2.119 to 2.357 ns at placement (release 1.4: 243 cells, 2.128 to 2.320 ns). It also stopped the spare stage once, which led to the change above. It was not kept. With the move after global placement, the placement log up to the rotation line, the tie cells, the spare groups, the scan chains and the clock stage's lines equal release 1.4's, and the clock tree has the same 243 delay cells.

Run release-1.4.1
-----------------

Run ``release-1.4.1`` was ``make signoff`` in the same way on commit ``5f9d403``, which held the placement change and the spare-group change but not the ECO change. It took 8,170 s and ended with exit status 2::

   SIGNOFF PASS dcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL dcr_revb (not signed off): 29 passed; failed: antenna; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL dcr_revb_flag (not signed off): 29 passed; failed: antenna; not applicable: rebuilt, levels, faults, record

Both revision B levels failed on one net that neither change touches: ``peak_rd_addr[7] on Metal4 at _056736_/A1 (ratio 339.00, at most 200.00)``. The overflow flag's detailed route had moved its wire (Metal1 to Metal4 in revision A, with Metal5 pieces after the change), and the ECO script checked antennas on the touched nets only. Revision A passed every check, with the figures given below for release 1.4.2. Run by hand on that run's ``strong_pair`` database, the changed script found the net after the first route, routed it again on Metal1 to Metal4 and ended with no antenna violation and no router marker.

Global route and detours
------------------------

::

   route: global route done without overflow
   route: 249 nets route over 1.5 times their HPWL and 200.0 um longer, of 72007; list in /work/rel142/build/dcr/reports/route_detours.txt
   route: before repair, worst setup -0.423 ns, total -4.7 ns, worst hold 0.057 ns, 0 slew and 0 load misses
   route: after repair, worst setup 0.039 ns, total 0.0 ns, worst hold 0.079 ns, 0 slew and 0 load misses

``make detour-units`` (``flow/lib/detour_units.py``, new) sorts the list by the cell that drives each net, traced back through repair buffers, and fails on a net of the line buffer (its registers, its SRAMs and the row rotation, whose cells carry flat names) or a tie net. Run by hand on the route databases of release 1.4 and of this run:

===================================  ===========  =============
nets on the detour list, driven by   release 1.4  release 1.4.2
===================================  ===========  =============
``u_vote``                           82           82
logic without a unit name            50           51
``u_window``                         40           41
ports: ``scan_en`` 16, ``clk`` 13     29           29
``u_dotlist``                        27           29
row rotation (``u_linebuf``)         24           0
``u_pix_in``                         19           10
``u_linebuf`` registers              13           0
``u_lattice``, ``u_seq``, lanes      6            7
tie cells                            0            0
all                                  290          249
extra wire over HPWL                 98.8 mm      86.4 mm
verdict of ``make detour-units``     FAIL, 37     PASS
===================================  ===========  =============

Release 1.4's record counted 13 line-buffer nets on its list, by name; the script finds 37 there, the 13 SRAM output nets and 24 nets inside the rotation, one of them a buffered branch of the rotation's select (``u_linebuf.rows_line[1]``). Release 1.4.2 has none, and no tie net. The pixel unit's nets on the list are beats that feed both channels: ``beat_data[12..15]``, 363 to 434 um over their HPWL. Each has loads about 350 to 400 um into both channels, so its shortest route runs up the corridor and along both channels; for ``beat_data[15]`` that is about 1,210 um, and the global route took 1,238 um. The plan classes these nets as pixel beats that pass the stack through the corridor (Routing corridor), not as line-buffer nets. The other six from ``u_pix_in`` are buffered branches of beats and of ``beat_eof`` (release 1.4: 19 such nets). The 13 nets from ``clk`` are split nets of the clock tree, the same 13 in both releases, and the 16 from ``scan_en`` are branches of its buffer tree.

Global-route usage: 23.3% of the resources (release 1.4: 23.4%), no overflow on any layer; 4.85 m of global-route wire.

Clock tree
----------

The clock stage's lines equal release 1.4's::

   clock: 176 tree buffers sized to sg13g2_buf_8
   clock: 1119 tree buffers sized to sg13g2_buf_4
   clock: retap round 0, window 1.903 to 2.053 ns, registers 1.677 to 2.291 ns
   clock: 8 subtrees tapped higher
   clock: balance round 0, window 2.139 to 2.289 ns, registers 1.677 to 2.328 ns
   clock: after the balance, registers 2.110 to 2.299 ns, 46 direct pad groups
   clock: SRAM lead 1.077 ns for a target of 1.113 ns, 1.037 to 1.116 ns over the pins, 0 delay cells
   clock: placed, worst setup 0.125 ns, total 0.0 ns, worst hold 0.074 ns

``flow/lib/clock_pads.py`` counts 243 delay cells below ``clk`` on the final database, by kind and level as in ``runs/release-1.4.rst``. Project checks on sign-off's SPEF at slow in both modes (``scripts/check_clock_tree.py``)::

   PASS  skew/clk/func/slow: 0.253 ns over 7484 registers, u_vote.g_lane\[22\].u_lane.own_valid$_DFF_PN0_/CLK 2.311 ns, u_seq.list_busy\[1\]$_DFF_PN0_/CLK 2.058 ns (limit 0.300 ns)
   PASS  insertion/clk/func/slow: 2.311 ns at u_vote.g_lane\[22\].u_lane.own_valid$_DFF_PN0_/CLK (limit 2.500 ns)
   PASS  sram_lead/clk/func/slow: 0.946 ns (u_hist0.bank_sram.u_sram/A_CLK) to 1.014 ns (u_hist1.bank_sram.u_sram/B_CLK) ahead of the register mean 2.041 ns, 14 pins (range 0.9 to 1.2 ns)
   PASS  slew/clk/func/slow: 0 of 11106 pins over their limit, 0 without a slew, highest 0.248 ns at clk_pad_0/A
   PASS  skew/clk/shift/slow: 0.253 ns over 7484 registers
   check_clock_tree PASS: 18 passed, 0 failed

The same tree as release 1.4 reads 0.253 ns of skew here (release 1.4: 0.274 ns, where a spare flop was latest); the signal routes around the clock nets changed.

Sign-off
--------

Revision A::

   PASS  antenna      1 of 1 items passed, 97 s
   PASS  electrical   19 of 19 items passed, 212 s
   PASS  slack        39 of 39 items passed, 216 s
   PASS  clocks       16 of 16 items passed, 368 s
   PASS  routing      6 of 6 items passed, 626 s
   PASS  power        4 of 4 items passed, 656 s
   PASS  ir           2 of 2 items passed, 869 s
   PASS  lvs          12 of 12 items passed, 968 s
   PASS  drc          3 of 3 items passed, 2522 s
   PASS  goals        4 of 4 items passed, 0 s
   memory: dcr peak 17.5 GB over its process tree, 2533 s, exit 0

Worst paths by mode::

   setup/func/slow_1p08V_125C   0.3945 ns, u_vote.g_lane[14].u_lane.sign_y$_DFF_P_ to u_vote.g_lane[14].u_lane.hit1$_DFF_PN0_
   hold/func/fast_1p32V_m40C    0.0900 ns, scan_in[4] to u_hist0.s2_addr[8]$_DFF_P_
   setup/shift/slow_1p08V_125C  3.1654 ns, u_regport.hold_addr[0]$_DFFE_PP_ to u_regs.hold_rdata[9]$_SDFFCE_PN0P_
   hold/shift/fast_1p32V_m40C   0.0900 ns, scan_in[4] to u_hist0.s2_addr[8]$_DFF_P_

DRC ran 862 KLayout rules with no marker. LVS compared the layout with no open, short or port fault. Routing: 0 rule violations. Static IR drop 0.272% (VDD). Mutants 28 of 30 and 17 of 20 (control) caught, the same five survivors. Coverage 98.3% of lines and 98.1% of branches. Decode time 6,336 cycles.

=========================  ===================================  ===================================
sign-off, revision A       release 1.4                          release 1.4.2
=========================  ===================================  ===================================
power, typ, workload       66.35 mW                             66.25 mW (goal at most 78.0)
setup, slow                +0.378 ns                            +0.395 ns
hold, fast                 +0.055 ns                            +0.090 ns
cells placed               73,758                               73,751
utilization                51.9%                                51.9%
wire                       3.70 m                               3.69 m
verdict                    PASS                                 PASS
=========================  ===================================  ===================================

The other project checks on revision A all pass: ``reset_xcheck`` (4 of 4 on the RTL, the synthesized and the final netlist), ``scan_shift`` (8 of 8 chains), ``check_spares`` (share 3.27%, farthest site 85.0 um), ``check_top_metal`` and ``check_floorplan`` (40 of 40, utilization 51.9%, corridor 120.1 um).

Power
-----

``make power-table`` on this run's final database, with its typical SPEF and the activity of its own sign-off run, in mW, beside release 1.4's table from ``runs/release-1.4.rst``:

===========================================  ===========  =============
group                                        release 1.4  release 1.4.2
===========================================  ===========  =============
clock network                                17.05        17.05
registers                                    30.27        30.20
combinational logic                          7.05         7.03
SRAMs                                        12.44        12.44
leakage (in the groups above)                0.015        0.015
total                                        66.81        66.71
sign-off's figure                            66.35        66.25
difference from sign-off                     +0.69%       +0.69%
===========================================  ===========  =============

The clock network is the same tree and draws the same power. The 0.1 mW drop lies in the registers (0.07 mW) and the logic (0.02 mW); it was not traced to single groups.

Revision B variants
-------------------

Both variants were built on revision A's final database by the ECO scripts as committed, with no patch edit.

==========================  ============================================  ============================================
item                        ``dcr_revb`` (both changes)                   ``dcr_revb_flag`` (overflow flag alone)
==========================  ============================================  ============================================
verdict                     SIGNOFF PASS, 30 passed                       SIGNOFF PASS, 30 passed
power                       66.25 mW                                      66.25 mW
``frozen``                  PASS, 7 of 7                                  PASS, 7 of 7
bench, gate-level runs      16 and 24 items, PASS/PASS                    16 and 24 items, PASS/PASS
slack, electrical           PASS/PASS (+0.395 ns)                         PASS/PASS (+0.395 ns)
antenna                     PASS                                          PASS
DRC, LVS                    PASS/PASS (2338 s, 917 s)                     PASS/PASS (2404 s, 1002 s)
base-layer XOR              5 layers empty, 0 differ                      5 layers empty, 0 differ
spare cells used            2 and 5                                       5
peak memory                 18.9 GB, 2347 s                               19.2 GB, 2413 s
==========================  ============================================  ============================================

What was not run or stays open
------------------------------

* ``make detour-units`` is not part of ``make signoff``; it was run by hand on the route databases of release 1.4 and of this run.
* No register group was gated (``runs/release-1.4.rst``).
* The clock wire RC that the clock stage uses was not fitted again; the skew bar is met with 0.047 ns to spare on this run.
* Mutant 7's proof rests on the sequencer's order of steps, and the step from each unit to the block's ports is reasoning (``tb/README.rst``).
