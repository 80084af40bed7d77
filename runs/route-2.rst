Full pass to GDS and the whole sign-off run
===========================================

Run ``route-2`` took the design from synthesis to GDS in one ``make final views`` at 8 threads, on the flow of commit ``96a8821`` and the RTL of ``8b28707``, and then through the whole ``signoff run signoff/dcr.toml --record``. It is the first routed layout with stitched scan chains, the balanced clock tree of ``runs/clock-2.rst`` and the routed ECO stage.

Global-route overflow
---------------------

The first attempt (flow of ``8c32ded``) overflowed by 256 tracks at global route, against 20 for ``route-1``, and detailed routing stopped after 64 iterations with 74 shorts on Metal5 over the line SRAMs. The congestion report put every overflow at the east end of the line-buffer stack (x 600 to 740 um, y 400 to 800 um):

::

   violation type: Horizontal congestion
     srcs: net:_029999_
     comment: capacity:0 usage:1 overflow:1
     bbox = (633.6000, 727.2000) - (640.8000, 734.4000) on Layer -

``_029999_`` joins cells in two different line channels, which can only meet round the east end of the stack, since the SRAMs block Metal1 to Metal4 and their grid fills Metal5. 112 of the 316 overflowing nets fed a scan data input: the upright serpentine strips of the stitch stage crossed every line SRAM once per strip. The stitch stage now runs its strips along the channels west of the stack's east edge (``flow/dcr/stitch.tcl``), which took the overflow to 17 tracks and the chain wire from 199 to 190 mm.

======================  =============  ===========
global route            first attempt  ``route-2``
======================  =============  ===========
overflow (tracks)       256            17
detailed-route markers  74 shorts      0
======================  =============  ===========

Routing and ECO
---------------

Detailed routing converged in five iterations, and one round of antenna repair (198 diodes) left 4 nets over the ratio. The ECO stage extracted the routed database in a session of its own (``flow/dcr/extract.tcl``) and timed it on that SPEF:

::

   eco: routed, worst setup 0.216 ns, worst hold -0.049 ns
   final | 0 | 1 | 0 | +0.1% | 0.077 | 0.000 | g_lane[3].u_lane.s1_ring[6]$_DFF_P_/SCD

The hold misses were scan data inputs of flops on late leaves at the fast corner, the worst one a spare flop. The stage then routed again, repaired the 5 antenna nets that the new wires made (9 diodes) and filled the rows.

=================================  ================
stage                              time (8 threads)
=================================  ================
global route                       503 s
detailed route and antenna repair  1,450 s, 5.7 GB
ECO, route again, antenna repair   833 s, 5.9 GB
GDS, picture, extraction           131 s
=================================  ================

The wires add up to 3.90 m (Metal2 0.93, Metal3 1.54, Metal4 0.72, Metal5 0.72) with 523,000 vias and nothing on TopMetal1 or TopMetal2.

Final database
--------------

::

   final: 76587 cells, 1132153 um2, utilization 53.0%
   final: extracted, worst setup 0.222 ns, total 0.0 ns, worst hold 0.031 ns

The extraction here uses the platform's rules and is an estimate. The sign-off figures follow.

Whole sign-off run
------------------

``signoff run signoff/dcr.toml --record`` ran on this layout from a worktree outside the usual checkout, so its ``lock`` check found no locked limits to compare and reported N/A. Every other check ran:

========================================  ============================================================================
check                                     result
========================================  ============================================================================
design, size, placement, structure, grid  pass
bench, coverage, mutants, gatesim         pass (gatesim on the synthesized and the final netlist)
equiv (final netlist against synthesis)   pass
macros, routing, antenna, lvs             pass
crossings, sdc, constrained, exceptions   pass
corners, parasitics                       pass
power                                     pass, 82.7 mW at typ on the bench's workload run
ir                                        pass, 0.195% on VSS and 0.173% on VDD (limit 3%)
rtl (final netlist against the RTL)       fail: 210 of 7,118 registers unmatched or different
slack                                     fail: setup -0.045 ns at slow in ``func``, 5 endpoints, all hold checks pass
electrical                                fail: slew (192 pins), load (74 pins) and fanout (28 pins) over their limits
clocks                                    fail: clock-pin slew 412 ps at typ (limit 150 ps) on 39 pins
drc                                       pass (the kit's main and extra rules, 2,139 s, density not checked)
========================================  ============================================================================

The causes, each fixed in the next run:

* ``rtl``: synthesis recoded the state machines of ``u_peak``, ``u_sampler``, ``u_regport`` and ``u_seq`` to one-hot and kept the RTL's state names on the new bits, so the comparison paired them with the wrong RTL bits. Every register that reads those states then differed or found no partner. Synthesis now keeps the RTL coding (``fsm -norecode``), which also saves 175 cells and 14 flops.
* ``slack``: the worst path ends on the enable of a vote-lane clock gate, whose clock arrives 1.36 ns after the source against 2.23 ns at the launching register. The ECO stage had timed it on the nominal extraction, while sign-off takes the capacitance times 1.12 at slow. The extraction now writes a SPEF per corner with the same scaling.
* ``electrical``: the chains add a load to every flop output after placement (fanout 9 against 8), and long routed nets into the line SRAMs' data pins reached 1.62 ns of slew against 0.595 ns. The ECO stage now runs ``repair_design`` with the fanout limit set.
* ``clocks``: a leaf of the gated line-buffer branch ran 540 um from its buffer to registers in another channel. Leaves with such far groups now get a buffer at the group.

Ten checks (``structure``, ``antenna``, ``gatesim``, ``equiv``, ``crossings``, ``corners``, ``parasitics``, ``power``, ``ir`` and ``record``) were marked failed only because ``signoff/pending`` still held rows for them from before this run. Their own items all passed, and the rows were dropped. The run wrote its 14 main figures to ``runs/signoff.csv``.

The project's clock check on the same layout, with the sign-off SPEF:

::

   FAIL  skew/clk/func/slow: 0.340 ns over 7241 registers, u_dotlist.out_q[25]$_DFF_P_/CLK 2.330 ns, u_lattice.m10[1]$_DFF_P_/CLK 1.990 ns (limit 0.300 ns)
   PASS  insertion/clk/func/slow: 2.330 ns at u_dotlist.out_q[25]$_DFF_P_/CLK (limit 2.500 ns)
   FAIL  sram_lead/clk/func/slow: 0.875 ns (u_hist0.bank_sram.u_sram/A_CLK) to 1.145 ns (u_hist1.bank_sram.u_sram/B_CLK) ahead of the register mean 2.023 ns

The routed tree is about 10% faster than the placement estimate, which meets insertion, but the spread grew from 0.203 to 0.340 ns. The latest registers are again the dot-list output registers in the south-west corner.
