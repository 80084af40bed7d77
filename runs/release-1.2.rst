Release 1.2
===========

Run ``release-1.2`` is ``make signoff`` on a fresh clone of commit ``991229c`` in ``/work/rel12``, beside the project's checkout so that sign-off's ``lock`` check compares the lock, with ``build`` a link to an empty folder under ``/var/cache``, at 8 threads. It built revision A from synthesis to GDS and views, then ran revision A's sign-off and project checks while both revision B variants were built side by side (4 threads each), then the sign-offs of the full revision B (``dcr_revb``) and the flag-only variant (``dcr_revb_flag``), at most two sign-off runs at a time, all three with ``--record``. The run finished on its own. ``doc/layout.png`` is drawn from its final database.

Run ``corridor-1`` is ``make final views`` of commit ``837a40f`` in the checkout at 8 threads, the same flow with the clock leaves split past 450 um, judged by sign-off's ``parasitics``, ``electrical``, ``slack`` and ``clocks`` checks alone (``--out`` of its own).

Routing corridor (finding L-11)
-------------------------------

The line stack stands 120 um east of the core's west edge (plan section Routing corridor, review rows CR-1 to CR-4). The nets that route over 1.5 times their HPWL and more than 200 um longer were listed by ``flow/dcr/judge_route.tcl`` (``flow/lib/detours.tcl``) on a global route of the stitched database, before the clock tree, and by ``flow/dcr/route.tcl`` at the flow's global route on the tree database. The lists are in ``runs/detours/``. A net counts as crossing the stack where ``flow/lib/stack_crossings.py`` finds its pins in two zones west of the stack's east end.

========================  ===========  ================  ==================  ================  ======================
global route              nets listed  across the stack  their extra length  worst setup (ns)  slew and load misses
========================  ===========  ================  ==================  ================  ======================
release-1.1, before tree  504          167               248 mm              -0.355 (ideal)    19 and 2
release-1.2, before tree  348          86                152 mm              -0.495 (ideal)    10 and 1
release-1.1, tree, flow   486          179               162 mm              -0.515            24 and 5 before repair
release-1.2, tree, flow   335          87                51 mm               -0.764            8 and 1 before repair
========================  ===========  ================  ==================  ================  ======================

The extra length of the nets before the tree includes the unbuilt clock nets. After the flow's repair at the global route, release 1.2 read +0.050 ns and no slew or load miss (release 1.1: -0.168 ns, 4 slew misses). The corridor took the dot lists' corner nets and the pixel unit's nets off the list (``dots0`` ``A_ADDR[6]`` and ``u_pix_in.hand_num_q`` among them). It did not take off the nets between the two channels: their cells stand in the middle of the stack, and both ends are about equally far (review row CR-1). ``u_linebuf.read_addr[7]`` still routes 1,325 um globally against 451 um of HPWL. Holding the channels' input registers towards the corridor took those nets off the list on a global route, but cost the pixel inputs 0.74 ns before repair, and was not kept.

Repair buffers that the repairs put across a macro from their nets' pins move to the macro corner on their loads' side (``move_to_clear``): 14 of the 128 buffers of the global-route repair moved, none of the ECO's.

Flow
----

::

   route: 335 nets route over 1.5 times their HPWL and 200.0 um longer, of 73741
   route: before repair, worst setup -0.764 ns, total -2.8 ns, worst hold 0.017 ns, 8 slew and 1 load misses
   route: 14 of 55 new buffers moved to their nets' side of the macros
   route: after repair, worst setup 0.050 ns, total 0.0 ns, worst hold 0.081 ns, 0 slew and 0 load misses
   detail_route: routed without violations
   eco: routed, worst setup -0.118 ns, worst hold -0.013 ns, 5 slew and load misses
   eco: 208 nets over the margin, 40 of them across a macro split by 40 buffers
   eco: 144 cells added or resized
   eco: routed, worst setup -0.271 ns, worst hold 0.080 ns, 1 slew and load misses
   eco: 166 nets over the margin, 3 of them across a macro split by 3 buffers
   eco: 25 cells added or resized
   final: 75558 cells, 1147281 um2, utilization 53.4%
   final: extracted, worst setup -0.282 ns, total -1.1 ns, worst hold 0.080 ns

===============  ====================================================================
step             result (slow, functional mode)
===============  ====================================================================
placement        +0.081 ns after resizing, 0 global-route overflow
global route     -0.764 ns before repair, +0.050 ns after repair and antennas
detailed route   0 markers
ECO round 1      144 cells (40 splits at macro corners), 286 nets rerouted, 0 markers
ECO round 2      25 cells (3 splits), 43 nets rerouted, 0 markers
flow extraction  -0.282 ns setup (total -1.1 ns), +0.080 ns hold
sign-off         -0.060 ns setup (2 endpoints), +0.094 ns hold (fast)
===============  ====================================================================

Global-route congestion at the tree stage: Metal2 44.9%, Metal3 46.7%, Metal4 14.9%, Metal5 15.1% of their resources, no overflow on any layer.

Revision A sign-off
-------------------

::

   SIGNOFF FAIL dcr (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
   PASS  lock         2 of 2 items passed, 0 s
   FAIL  electrical   17 of 19 items passed, 152 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_linebuf.out_q[68]$_DFF_P_/Q 309.8 fF (at most 300)
   FAIL  slack        38 of 39 items passed, 156 s
           fail setup/func/slow_1p08V_125C: -0.059881 ns (at least 0), u_vote.g_lane[0].u_lane.step_x[4]$_DFF_P_/Q to u_vote.g_lane[5].u_lane.sign_x$_DFF_P_/D; 2 of 15317 endpoints miss, by 0.08749 ns in all
   PASS  clocks       16 of 16 items passed, 297 s
   PASS  lvs          12 of 12 items passed, 838 s
   PASS  drc          3 of 3 items passed, 2268 s
   memory: dcr peak 17.5 GB over its process tree, 2278 s, exit 1

Worst paths by mode::

   setup/func/slow_1p08V_125C   -0.059881 ns, u_vote.g_lane[0].u_lane.step_x[4]$_DFF_P_/Q to u_vote.g_lane[5].u_lane.sign_x$_DFF_P_/D
   hold/func/fast_1p32V_m40C    0.094495 ns, reg_wdata[14] to u_regport.wdata_pin[14]$_DFF_P_/D
   setup/shift/slow_1p08V_125C  3.8158 ns, u_regport.hold_addr[0]$_DFFE_PP_/Q to u_regs.hold_rdata[21]$_SDFFCE_PN0P_/D
   hold/shift/fast_1p32V_m40C   0.094495 ns, reg_wdata[14] to u_regport.wdata_pin[14]$_DFF_P_/D

DRC ran 862 KLayout rules with no marker. LVS compared 230,089 instances, 75,855 nets and 168 ports, with no open, short or port fault. Static IR drop 0.149% (VSS) and 0.146% (VDD), power 85.6 mW at typ on the workload run, clock-pin slew 83 ps at typ, port-register skew 0.071 ns.

The setup miss lies behind ``fanout21231``, a ``sg13g2_buf_1`` that the second ECO round's ``repair_design`` put in for the fanout limit. It was sized for no wire, and routed it drove 272 fF at a 1.7 ns slew (1.52 ns of delay). The load miss is ``u_linebuf.out_q[68]``, an SRAM output register in the upper channel whose two loads stand east of the stack: about 900 um of wire, clear of the macros, which the ECO's split does not take and its ``repair_design`` leaves (section Electrical below).

Electrical limits
-----------------

Why the repair left release 1.1's pins: ``repair_design`` on the routed database reads the misses from the SPEF but judges each net by its own estimate, which has no wire there (``EST-0027: no estimated parasitics. Using wire load models``). Run again on release 1.1's final database with its SPEF, it reported 82 nets repaired with no buffer and no resized cell, and the 1 slew and 7 load misses stayed, ``u_linebuf.read_addr[7]`` with its three pins unchanged. So any late miss is left by that command. Release 1.1's ``dots0`` ``A_ADDR[6]`` net was not split by the ECO, as the issue read it, but by the global-route repair: ``wire20656`` stood in the upper channel from ``5_route`` on.

Release 1.2's ECO lists, after ``repair_design``, the nets over 70% of the 300 fF load limit, or over 80% of an SRAM input's 0.595 ns slew limit, with pins across a macro, and drives their far loads through a ``sg13g2_buf_4`` at the macro corner on their side (``split_limit_misses`` in ``flow/lib/walls.tcl``). It split 40 nets in the first round and 3 in the second. The eight pins of release 1.1 are gone, and the sign-off's only load miss is on a net that does not cross a macro.

After this run, commit ``ef39254`` makes each ECO round raise every new ``sg13g2_buf_1`` and ``sg13g2_buf_2`` to ``sg13g2_buf_4`` and drive the far half of any net over 270 fF through a buffer half way to it. On this run's final database with sign-off's SPEF, the split takes 26 nets, ``u_linebuf.out_q[68]`` and ``net21231`` (the output of ``fanout21231``) among them. Run ``eco-3`` below took them through the ECO.

Clock tree
----------

Project check on sign-off's SPEF at slow, functional and shift mode alike: skew 0.260 ns over 7,463 registers (limit 0.3), insertion 2.308 ns (limit 2.5), SRAM lead 1.054 ns (``line1``) to 1.161 ns (``hist1``) ahead of the register mean of 2.033 ns (range 0.9 to 1.2 ns). ``check_clock_tree`` passes all 18 items.

On ``corridor-1`` the same check read 0.372 ns of skew: five row registers east of the stack stood 0.14 to 0.37 ns behind the rest, below two buffers that split their leaves past 450 um. Their leaves reach 508 and 540 um, and at 600 um the step split none.

The re-drive step still touches these nets: it moved seven buffers to channel entrances (``clkbuf_0_u_linebuf.beat_clk``, ``clkbuf_0_u_vote.last_clk``, ``clkbuf_2_0__f_u_vote.last_clk``, ``clkbuf_7_1__f_clk_regs``, ``clkbuf_7_9__f_clk_regs``, ``clkbuf_7_10__f_clk_regs``, ``clkbuf_7_11__f_clk_regs``, two of them to corridor entrances), drove one load each of ``delaynet_9_clk`` and ``clknet_7_4__leaf_clk_regs`` from an entrance buffer, and moved one load of ``clknet_2_1__leaf_u_vote.last_clk`` and two of ``clknet_7_14__leaf_clk_regs`` to a sibling leaf. No clock net is left with pins across a macro.

Pads (finding L-12). Before the balance the registers arrived at 1.567 to 2.164 ns on the balance's estimate, 0.597 ns apart, against a target of 2.115 ns (the 99.5th percentile). The three rounds added 1,437, 689 and 45 delay cells; with the SRAM branch's 5 the tree holds 2,180 (``flow/lib/clock_pads.py``), about 2.3 for each leaf buffer. By tree level from the port: 7 at level 5, 5 at 6, 10 at 7, 61 at 8, 67 at 9, 759 at 10, 686 at 11, 565 at 12, 17 at 13 and 3 at 14, so nearly all stand in front of leaves. By subtree: 2,107 in the ungated tree and 73 under 15 clock gates (26 under ``u_lattice.u_inv_gate``); the four register quadrants below level 6 hold 521, 514, 458 and 413. The early leaves are spread over the whole register tree, not one subtree, so no single root pad replaces them. The pads were not restructured in this release.

Memory and schedule
-------------------

Each sign-off run's peak resident memory over its process tree, logged by ``flow/lib/peak_memory.py``: ``dcr`` 17.5 GB (2,278 s), ``dcr_revb_flag`` 19.1 GB (2,226 s), ``dcr_revb`` 19.2 GB (2,109 s). One sign-off of release 1.1's database had read 17.8 GB up to its DRC. Two at a time fit the machine's 48 GB with the revision B builds beside them; three would not. ``make signoff`` therefore holds two slots: revision A's sign-off starts as soon as its views exist, both revision B variants are built side by side meanwhile, and the two revision B sign-offs take the slots in turn.

Revision B variants
-------------------

Both variants were built on revision A's final database by the ECO scripts as committed, without an edit: the patches applied unchanged and the scripts found their objects by query.

::

   SIGNOFF FAIL dcr_revb (not signed off): 28 passed; failed: slack, electrical; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL dcr_revb_flag (not signed off): 28 passed; failed: slack, electrical; not applicable: rebuilt, levels, faults, record

======================  =========================================  =========================================
item                    ``dcr_revb`` (both changes)                ``dcr_revb_flag`` (overflow flag alone)
======================  =========================================  =========================================
``frozen``              7 of 7 pass                                7 of 7 pass
bench, gate-level runs  16 and 24 items pass                       16 and 24 items pass
``equiv``, ``rtl``      pass                                       pass
DRC, LVS                pass (2,100 s, 786 s)                      pass (2,216 s, 840 s)
slack, electrical       fail, as revision A (-0.060 ns, 309.8 fF)  fail, as revision A (-0.060 ns, 309.8 fF)
base-layer XOR          empty on 5 layers                          empty on 5 layers
spare cells used        2 (strong pair) and 5 (flag)               5
record                  14 figures in ``runs/signoff.csv``         14 figures in ``runs/signoff.csv``
======================  =========================================  =========================================

The metal changes touch neither failing path, so each variant inherits revision A's two misses and passes everything else.

Run ``eco-3``
-------------

Run ``eco-3`` applied the ECO of commit ``7a09751`` (``ef39254`` and a refactor of it) to this run's routed database (``5_route.odb``, copied to a cache folder), both rounds and the final stage run by hand at 8 threads, then judged by sign-off's ``parasitics``, ``electrical``, ``slack`` and ``clocks`` checks and the clock-tree check on sign-off's SPEF.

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
   PASS  electrical   19 of 19 items passed, 106 s
   PASS  slack        39 of 39 items passed, 106 s
   PASS  clocks       16 of 16 items passed, 183 s
   figures: period_ns=8.51 setup_slack_ns=0.34803 hold_slack_ns=0.094495
   PASS  skew/clk/func/slow: 0.258 ns over 7463 registers (limit 0.300 ns)
   PASS  insertion/clk/func/slow: 2.306 ns (limit 2.500 ns)
   PASS  sram_lead/clk/func/slow: 1.055 ns (line1) to 1.162 ns (hist1) ahead of the register mean 2.033 ns

Both of release 1.2's misses are gone on that layout: setup +0.348 ns and no slew, load or fanout miss at any corner. A whole sign-off run of it followed, without ``--record`` and with its own ``--out``, from the clone of ``7a09751``::

   SIGNOFF FAIL dcr (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   FAIL  record       15 of 16 items passed, 0 s
           fail excepted_endpoints: 3276, recorded as 3270 (within 0.02)
   PASS  drc          3 of 3 items passed, 2004 s
   PASS  lvs          12 of 12 items passed, 713 s
   memory: eco3-a peak 17.8 GB over its process tree, 2011 s, exit 1

Every design check passed, DRC and LVS among them. ``record`` compared the figures with that clone's ``runs/signoff.csv``, which still held release 1.1's, and a run with ``--record`` writes them instead. It is not a release: neither revision B variant was built on it, and it was not one ``make signoff`` from a fresh clone.
