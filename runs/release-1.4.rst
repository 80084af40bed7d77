Release 1.4
===========

Run ``release-1.4`` is ``make signoff`` on a fresh clone of commit ``8c3bcf3`` in ``/work/rel14``, beside the project's checkout so that sign-off's ``lock`` check compares the lock, with ``build`` a link to an empty folder under ``/var/cache``, at 8 threads. It built revision A from synthesis to GDS and views, ran revision A's sign-off and project checks while both revision B variants were built on it, then the sign-offs of the full revision B (``dcr_revb``) and the flag-only variant (``dcr_revb_flag``), at most two at a time, all three with ``--record``. Nothing else ran beside it. It took 8,246 s and ended with exit status 0. ``doc/layout.png`` is drawn from its final database and ``runs/signoff.csv`` holds its figures.

All three levels are signed off::

   SIGNOFF PASS dcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dcr_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS dcr_revb_flag: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off's power on the workload run at typ is 66.35 mW on each level, under the goal of 78.0 mW (release 1.3: 85.64 mW).

What changed from release 1.3
-----------------------------

The release recovers power on revision A. Every change has its reason in the power split of release 1.3 (``make power-table``, ``flow/lib/power_split.tcl``), whose clock network drew 36.2 mW of 86.3 mW: 14.2 mW in 1,111 leaf buffers, all ``sg13g2_buf_16``, 4.9 mW in 2,183 delay cells of the balance and 12.2 mW on the clock wire (``runs/clock-6.rst``).

* Clock tree (finding L-12, ``flow/dcr/clock.tcl``, specification section Clocks and resets). Gates stand beside the first buffer of their branch, tree buffers are sized by their load, slow tree nets into the line channels are split, late subtrees are driven from the net above, and delay cells go at the roots of early subtrees. The SRAM lead comes from one chain ahead of the register trunk or the SRAM branch that stops before an overshoot, aimed at the middle of the pins' spread, and the clock stage fails when any SRAM pin leaves the band (review rows PW-1 and PW-2).
* Line buffer (review row CR-1, ``rtl/dcr_linebuf.sv``, specification section Line buffer). Each channel counts its own column and ring slot from the accepted-beat strobe and the beat's end-of-line and end-of-frame flags, so no line-buffer control net joins the two channels. Placement holds each channel's counters beside the registers they feed. ``make formal-copies`` proves both copies equal to the pixel unit's counters from reset, with three planted faults that must fail.
* Tie cells (finding L-13, ``flow/lib/ties.tcl``). The synthesized ties are released before global placement and each new tie drives at most 8 pins within 35 um, placed at its group and fixed after legalization. Revision B's named ties are unchanged.
* Mutant proofs (finding L-14). The proofs behind the surviving mutants 7, 23, 92 and 99 are committed in ``tests/mutants`` with ``make mutant-proofs``, each with a sanity run that must fail (``tb/README.rst``).

No register group was gated and no SRAM enable was changed in this release. The candidates of the power split and what became of them:

=====================================  =========  ====================  ===============================================================================================================
candidate                              registers  gain in the split     what was done
=====================================  =========  ====================  ===============================================================================================================
dot-list FIFO, a gate an entry         1,088      4.6 mW of clock pins  built and taken out: each entry's registers spread over about 850 um, and its branch set the latest arrival (``runs/clock-6.rst``)
register file status and settings      402        1.9 mW of clock pins  not taken: the bench reads reset values, and a gated register whose synchronized reset starts low gets no reset edge in simulation
sampler code bits and other groups     about 700  about 3 mW            not tried in this release
SRAM read enables off accesses         \-         0.05 to 0.3 mW        not taken: the gain is under the split's own error
=====================================  =========  ====================  ===============================================================================================================

Power
-----

``make power-table`` on each release's final database, with its typical SPEF and the activity of its own sign-off run, in mW:

===========================================  ===========  ===========
group                                        release 1.3  release 1.4
===========================================  ===========  ===========
clock buffers, levels 0 to 9                 3.48         1.34
clock buffers, levels 10 to 14 (leaves)      14.82        5.91
clock gates                                  0.19         0.18
delay cells (balance and latency chains)     5.28         0.93
``clk_reg`` tree                             0.14         0.14
clock wire                                   12.25        8.55
clock network                                36.16        17.05
registers                                    30.34        30.27
combinational logic                          7.36         7.05
SRAMs                                        12.44        12.44
leakage (in the groups above)                0.017        0.015
total                                        86.29        66.81
sign-off's figure                            85.64        66.35
difference from sign-off                     +0.77%       +0.69%
===========================================  ===========  ===========

The clock network gave up 19.1 mW: 8.9 mW in the leaf buffers, now ``buf_4`` and ``buf_8`` where they were all ``buf_16``, 4.35 mW in delay cells, 3.7 mW of clock wire (the smaller leaf buffers' input pins and 1,959 fewer delay cells) and 2.1 mW in the upper levels. Registers, logic and SRAMs are within 0.3 mW of release 1.3, as nothing was gated.

Clock tree
----------

The clock stage's own lines in this run::

   clock: 176 tree buffers sized to sg13g2_buf_8
   clock: 1119 tree buffers sized to sg13g2_buf_4
   clock: 9 buffers in front of far groups on tree nets
   clock: retap round 0, window 1.903 to 2.053 ns, registers 1.677 to 2.291 ns
   clock: 8 subtrees tapped higher
   clock: balance round 0, window 2.139 to 2.289 ns, registers 1.677 to 2.328 ns
   clock: after the balance, registers 2.110 to 2.299 ns, 46 direct pad groups
   clock: SRAM lead 1.077 ns for a target of 1.113 ns, 1.037 to 1.116 ns over the pins, 0 delay cells
   clock: placed, worst setup 0.125 ns, total 0.0 ns, worst hold 0.074 ns

Before the pads the registers spread from 1.677 to 2.328 ns on the estimate (0.651 ns, against release 1.3's 1.567 to 2.164 ns), and after them from 2.110 to 2.299 ns. The SRAM lead needed no delay cell, so the loop's overshoot of release 1.3 cannot occur here. ``flow/lib/clock_pads.py`` counts 243 delay cells below ``clk`` on the tree database, against 2,202 on release 1.3's final database (2,180 balance cells and the tree builder's 22 latency buffers, which the count now includes):

=====================  =====  ===================================================================
kind                   cells  where
=====================  =====  ===================================================================
``clk_pad``            150    at subtree roots, levels 2 to 12
``clk_direct``         57     in front of early registers on nets that also drive tree cells
``delaybuf``           26     the tree builder's own latency chains, at levels 0 to 9
``clk_even_sram``      10     at the SRAM pins, evening the eight chains
=====================  =====  ===================================================================

By level from the port: 2, 2, 1, 1, 11, 10, 12, 11, 17, 25, 39, 88, 18 and 6 at levels 0 to 13. By subtree, 189 lie in the ungated tree and 54 under 12 clock gates (17 under ``u_window.u_gate``).

The re-drive step still touches these nets: it moved ``clkbuf_0_u_linebuf.beat_clk``, ``clkbuf_3_0__f_u_linebuf.beat_clk``, ``clkbuf_3_1__f_u_linebuf.beat_clk``, ``clkbuf_7_0__f_clk_regs``, ``clkbuf_7_2__f_clk_regs``, ``clkbuf_7_4__f_clk_regs`` and ``clkbuf_7_7__f_clk_regs`` to channel mouths, drove one load of ``delaynet_3_clk`` from a mouth buffer on ``delaynet_2_clk``, and moved loads of ``clknet_7_1__leaf_clk_regs``, ``clknet_7_2__leaf_clk_regs``, ``clknet_7_4__leaf_clk_regs`` (two) and ``clknet_7_7__leaf_clk_regs`` to sibling leaves. No clock net is left with pins across a macro.

Project checks on revision A, on sign-off's SPEF at slow in both modes (``scripts/check_clock_tree.py``)::

   PASS  skew/clk/func/slow: 0.274 ns over 7484 registers, spare_180_flop_1/CLK 2.330 ns, u_lattice.m00\[5\]$_DFF_P_/CLK 2.056 ns (limit 0.300 ns)
   PASS  insertion/clk/func/slow: 2.330 ns at spare_180_flop_1/CLK (limit 2.500 ns)
   PASS  sram_lead/clk/func/slow: 0.954 ns (u_hist0.bank_sram.u_sram/A_CLK) to 1.026 ns (u_hist1.bank_sram.u_sram/B_CLK) ahead of the register mean 2.055 ns, 14 pins (range 0.9 to 1.2 ns)
   PASS  slew/clk/func/slow: 0 of 11106 pins over their limit, 0 without a slew, highest 0.253 ns at clk_pad_0/A
   PASS  skew/clk/shift/slow: 0.274 ns over 7484 registers
   PASS  insertion/clk/shift/slow: 2.330 ns at spare_180_flop_1/CLK (limit 2.500 ns)
   PASS  sram_lead/clk/shift/slow: 0.954 ns to 1.026 ns ahead of the register mean 2.055 ns, 14 pins (range 0.9 to 1.2 ns)
   check_clock_tree PASS: 18 passed, 0 failed

The placement estimate had put the registers at 2.110 to 2.299 ns (0.189 ns), and the SPEF spread them over 0.274 ns. The latest register is a spare flop hung on a design leaf after the balance. Sign-off's ``clocks`` check read 84 ps of clock-pin slew at typ (limit 150 ps) and a port-register skew of 0.093 ns.

=============================  ======================  ======================
clock tree, sign-off SPEF      release 1.3             release 1.4
=============================  ======================  ======================
register skew (limit 0.3 ns)   0.258 ns                0.274 ns
insertion (limit 2.5 ns)       2.306 ns                2.330 ns
SRAM lead (0.9 to 1.2 ns)      1.055 to 1.162 ns       0.954 to 1.026 ns
delay cells                    2,202                   243
tree buffers ``buf_16``        all                     by load, 1,119 ``buf_4`` and 176 ``buf_8``
=============================  ======================  ======================


Global route and detours
------------------------

::

   route: global route done without overflow
   route: 290 nets route over 1.5 times their HPWL and 200.0 um longer, of 72008; list in /work/rel14/build/dcr/reports/route_detours.txt
   route: before repair, worst setup -0.420 ns, total -4.3 ns, worst hold 0.056 ns, 0 slew and 0 load misses
   route: after repair, worst setup 0.021 ns, total 0.0 ns, worst hold 0.080 ns, 0 slew and 0 load misses

On the final database the 1,183 tie cells that replaced synthesis's ties drive at most 8 pins each, the farthest 42.4 um away (release 1.3: 2,837 um), and no repair buffer sits on a tie net (the one inverter on a tie net is synthesis's, behind revision B's named ``u_regs.u_overflow_tie``). The spare groups' own ties, which the spares stage makes, reach up to 53.7 um and were not regrouped. Congestion: 23.4% of the routing resources in use, no overflow on any layer. The detour list (release 1.3: 335 nets) holds no tie net (release 1.3: 16, ``tie_high_net_546`` the longest at 2,844 um routed against 1,781 um of HPWL) and no line-buffer control net (release 1.3: ``read_addr[0,3,4,5,7]`` and ``write_en[0,1]``, up to 1,397 um routed against 450 um). It still holds 13 of the line buffer's SRAM output nets, ``u_linebuf.out_q[*]``, 220 to 485 um longer than their HPWL (release 1.3: 14). They run from the output registers in the channels to the row rotation just east of the stack, and the global route takes them round the vertical Metal4 congestion in the strip east of the stack, not round the stack between the channels.

Correction, made after the release: ``flow/lib/detour_units.py`` (``make detour-units``), which sorts the list by the cell that drives each net through repair buffers, finds 37 nets of the line buffer on this run's list, not 13: the 13 SRAM output nets, 23 nets inside the row rotation (flat names such as ``_030050_``) and one buffered branch of the rotation's select (``net17379``, from ``u_linebuf.rows_line[1]``). None is a control net between the channels. Release 1.4.1 (``runs/release-1.4.1.rst``) has none of them.

Sign-off
--------

Revision A::

   PASS  electrical   19 of 19 items passed, 119 s
   PASS  slack        39 of 39 items passed, 122 s
   PASS  clocks       16 of 16 items passed, 242 s
   PASS  power        4 of 4 items passed, 431 s
   PASS  ir           2 of 2 items passed, 651 s
   PASS  lvs          12 of 12 items passed, 774 s
   PASS  drc          3 of 3 items passed, 2216 s
   PASS  goals        4 of 4 items passed, 0 s
   memory: dcr peak 17.9 GB over its process tree, 2223 s, exit 0

Worst paths by mode::

   setup/func/slow_1p08V_125C   0.37844 ns, u_vote.g_lane[14].u_lane.sign_y$_DFF_P_/Q to u_vote.g_lane[14].u_lane.hit1$_DFF_PN0_/D
   hold/func/fast_1p32V_m40C    0.055464 ns, scan_in[3] to g_lane[0].u_lane.s1_core_sum[5]$_DFF_P_/SCD
   setup/shift/slow_1p08V_125C  3.2439 ns, u_regport.hold_addr[0]$_DFFE_PP_/Q to u_regs.hold_rdata[9]$_SDFFCE_PN0P_/D
   hold/shift/fast_1p32V_m40C   0.055464 ns, scan_in[3] to g_lane[0].u_lane.s1_core_sum[5]$_DFF_P_/SCD

DRC ran 862 KLayout rules with no marker. LVS compared 231,939 instances, 74,030 nets and 168 ports, with no open, short or port fault. Routing: 0 of 72,216 signal nets open, 0 rule violations. Static IR drop 0.238% (VDD) and 0.105% (VSS). Mutants 28 of 30 and 17 of 20 (control) caught, the same five survivors as release 1.3 under the same numbers. Coverage 98.3% of lines and 98.1% of branches. Decode time 6,336 cycles.

=========================  ===================================  ===================================
sign-off, revision A       release 1.3                          release 1.4
=========================  ===================================  ===================================
power, typ, workload       85.64 mW                             66.35 mW (goal at most 78.0)
setup, slow                +0.348 ns                            +0.378 ns
hold, fast                 +0.094 ns                            +0.055 ns
cells placed               75,575                               73,758
utilization                53.4%                                51.9%
wire                       4.04 m                               3.70 m
verdict                    PASS                                 PASS
=========================  ===================================  ===================================

The other project checks on revision A all pass: ``reset_xcheck`` (4 of 4 on the RTL, the synthesized and the final netlist), ``scan_shift`` (8 of 8 chains), ``check_spares`` (share 3.27%, farthest site 85.0 um), ``check_top_metal`` and ``check_floorplan`` (40 of 40, utilization 51.9%, corridor 120.1 um).

Revision B variants
-------------------

Both variants were built on revision A's final database by the ECO scripts as committed. No ECO patch needed an edit: this release's RTL change touches only ``dcr_linebuf.sv``, which no patch changes.

==========================  ==========================================  ==========================================
item                        ``dcr_revb`` (both changes)                  ``dcr_revb_flag`` (overflow flag alone)
==========================  ==========================================  ==========================================
verdict                     SIGNOFF PASS, 30 passed                      SIGNOFF PASS, 30 passed
power                       66.35 mW                                     66.35 mW
``frozen``                  7 of 7 pass                                  7 of 7 pass
bench, gate-level runs      16 and 24 items pass                         16 and 24 items pass
slack, electrical           pass (+0.378 ns, no miss)                    pass (+0.378 ns, no miss)
DRC, LVS                    pass (2,281 s, 865 s)                        pass (2,125 s, 805 s)
base-layer XOR              empty on 5 layers                            empty on 5 layers
spare cells used            2 (strong pair) and 5 (flag)                 5
peak memory                 19.2 GB, 2,290 s                             19.1 GB, 2,135 s
==========================  ==========================================  ==========================================

What was not run or stays open
------------------------------

* 13 of the line buffer's SRAM output nets stay on the detour list (above). The review row CR-1's control nets and every tie net left it, but the issue's aim of no line-buffer net on the list is not met.
* No register group was gated. The dot-list FIFO gate was taken out, the register file's gates were not taken, and the sampler's code bits and smaller groups were not tried.
* The clock wire RC that the clock stage uses was fitted to release 1.1's tree and not fitted again. The SPEF spread the registers 0.085 ns more than the estimate (0.274 against 0.189 ns), so the skew bar is met with 0.026 ns to spare.
* Hold at fast is +0.055 ns (release 1.3: +0.094 ns), on ``scan_in[3]`` to a scan flop's scan data input in both modes.
* The power split (``make power-table``) reads the kit's typical Liberty, which sign-off does not, and so stands about 0.8% above sign-off's figure. The SRAM enables were judged by its estimate, not by a sign-off run.
* Mutant 7's proof rests on the sequencer's order of steps, which is not proved, and the step from each unit to the block's ports is reasoning (``tb/README.rst``).
