Release 1.9
===========

Run ``release-1.9`` is ``make signoff`` on a fresh clone of commit ``a90b751`` in ``/work/rel20``, beside the project's checkout, with ``build`` a link to an empty folder under ``/var/cache``, at 8 threads. It ended after 11,123 s with exit status 2, on revision A's clock check. All three levels end with SIGNOFF OPEN on the locked ``rowvote`` items alone, as in release 1.8, and the strict antenna check passes on the final GDS of each.

Antenna
-------

Release 1.8's GDS broke the kit's antenna rule on ``u_hist1.bank_sram.u_sram/B_ADDR[0]``, at a Metal2 ratio of 233 against 200, once the SRAM's own wires and gates were counted. The router's ``check_antennas`` and sign-off's ``antenna`` check see an SRAM only through its LEF, and the kit's KLayout deck counts a diode or driver for every layer once it joins the net on any layer, so both passed it. The SRAM's own Metal2 behind an address pin is 8.77 um2 on a gate of 0.20 um2, so about 44 of the 200 are spent inside the macro.

Commit ``a90b751`` makes two changes:

* ``flow/lib/diodes.tcl`` puts an ``sg13g2_antennanp`` just past the halo at each SRAM input and beside each gate that an SRAM output drives, before the first global route. The route stage repeats it after its repairs for the nets that hold and setup buffers split, and each ECO round after its own repairs. A diode on the net within reach of the pin is kept.
* ``scripts/check_antenna_strict.py`` runs a copy of the kit's ``antenna.drc``, edited at run time so that a diode or driver counts for a layer only where it joins the gate through that layer or those below, and fails on any marker. ``make signoff`` runs it on the final GDS of each level, beside the sign-off runs. Its self-test (in CI) draws a gate on a Metal2 plate of 250 times its area, which passes with a diode on the plate and fails with the diode joined only through Metal3. The kit's own deck passes both.

The diodes placed in this run:

=====================  ============  ===============================
stage                  SRAM inputs   gates that SRAM outputs drive
=====================  ============  ===============================
route, before routing  798           242
route, after repair    104           56
first ECO round        16            7
second ECO round       5             6
=====================  ============  ===============================

Global routing ended without overflow, as before. The largest move of a cell in the legalization after the first diodes was 22.8 um.

The strict check on the routed database of this run before the ECO rounds (``5_route.odb`` streamed by hand, 6 threads, 1,294 s, 3.9 GB) found no SRAM net. It found one standard-cell net, ``_018332_`` at ``place15370/A``, at a Metal2 ratio of 219.3, which ``check_antennas`` also gave as 218.54 against 200. The first ECO round's ``check_antennas`` found 15 nets over the rule on its routes and its repair added 18 diodes, and the antenna stage's check found none on the final database. On the final GDS the check found no marker at any level:

==================  ==========  ===============  =============
level               markers     deck run time    threads
==================  ==========  ===============  =============
``dcr``             0           1,457 s          2
``dcr_revb``        0           1,468 s          2
``dcr_revb_flag``   0           1,496 s          2
==================  ==========  ===============  =============

Sign-off and project checks
---------------------------

=================  =====================  ============================================================================
level              verdict                open items
=================  =====================  ============================================================================
``dcr``            SIGNOFF OPEN, 25 pass  ``bench`` run ``codes``, its two gate-level runs, ``coverage``, ``mutants``
``dcr_revb``       SIGNOFF OPEN, 26 pass  the same items of the patched bench
``dcr_revb_flag``  SIGNOFF OPEN, 26 pass  the same items of the patched bench
=================  =====================  ============================================================================

Every check that judges the layout passed at all three levels: DRC, LVS, ``antenna``, ``routing``, ``equiv``, ``rtl``, timing, ``electrical``, ``power`` and ``ir``. Revision A's project checks passed the reset X-check on the RTL and both netlists (5 of 5 outputs each), scan shift through 8 of 8 chains (8,615 flops), spares, TopMetal2 and the strict antenna check, and failed on the clock check:

.. code-block:: text

   FAIL  skew/clk/func/slow: 0.330 ns over 8510 registers, u_linebuf.ch_wr_data_q\[47\]$_DFF_P_/CLK 2.287 ns, u_lattice.u_mult10.carry_row\[2\]$_DFF_P_/CLK 1.957 ns (limit 0.300 ns)
   FAIL  sram_lead/clk/func/slow: 0.869 ns (u_hist0.bank_sram.u_sram/A_CLK) to 0.997 ns (u_linebuf.line0.u_sram/B_CLK) ahead of the register mean 2.007 ns, 14 pins (range 0.9 to 1.2 ns)
   OPEN  utilization: listed in signoff/pending

Both revision B variants have revision A's timing (+0.268 ns, +0.096 ns) and 68.96 and 68.98 mW. Their base layers XOR empty against revision A's (7 of 7 items), the full variant rewires 2 + 5 spare cells and the flag-only variant 5, and their reset X-checks, scan shift and strict antenna checks pass.

Revision A against release 1.8:

=========================  ==================  ==================
figure                     release-1.8         release-1.9
=========================  ==================  ==================
setup, slow                +0.409 ns           +0.268 ns
hold, fast and slow        +0.096, +0.286 ns   +0.096, +0.273 ns
power, typ                 69.04 mW            68.98 mW
IR drop                    0.21%               0.22%
cells placed               87,838              89,083
utilization                57.0%               57.1%
clock skew (own check)     0.310 ns            0.330 ns
SRAM clock lead            0.879-0.978 ns      0.869-0.997 ns
insertion delay            2.296 ns            2.287 ns
delay cells in the tree    447                 447
strict antenna markers     not run             0
=========================  ==================  ==================

The netlist, placement and tree are those of release 1.8, since the diodes come after the tree, so the delay cells are unchanged, and the routed clock wires move the insertion and skew a little. Setup is 0.14 ns less than in release 1.8, on a path of the vote array (lane 5, ``sign_x`` to ``hit1``), and the flow's own final extraction read -0.004 ns on lane 9's path of the same kind. The paths were not compared with release 1.8's, whose databases no longer exist, so the share of the diodes' legalization and routing in this loss is not known. The skew and the SRAM lead remain missed, and the utilization stands open in ``signoff/pending``.

Register port
-------------

The testbench now asserts that ``reg_ack`` falls only after ``reg_req`` has fallen, and its host holds ``reg_req`` 1 to 6 ``clk_reg`` cycles after it sees ``reg_ack`` (commit ``0133f1d``). With ``dcr_regport``'s exit from ``ACKNOWLEDGE`` inverted, which passed every earlier run, all 11 bench runs fail at the first access (about 412 ns), and with the assertion taken out the longer hold alone catches it in nine runs. The RTL is unchanged.

Not checked
-----------

The strict deck reads the kit's cell and SRAM layouts as the kit gives them, and it was run on the final GDS of each level and once on the routed database before the ECO rounds. It was not run on the intermediate databases of the ECO rounds. Local CI (``.ci/run`` with an empty HOME on a clean clone) passed 12 of 12 on ``a90b751`` (983 s) with no ``../shared`` beside its clone at the start, so its lock step reported N/A there, and 12 of 12 on the record commit (877 s) with the lock step passing.
