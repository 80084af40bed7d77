Release 2.0
===========

Run ``release-2.0`` is ``make signoff`` on a fresh clone of commit ``5c84c01`` in ``/work/rel21``, beside the project's checkout, with ``build`` a link to an empty folder under ``/var/cache``, at 8 threads. Revision A's part (layout, sign-off run, strict antenna check and project checks) took about 5 h beside two local CI runs at 4 threads, and ``make signoff-a`` ended with an error on the clock check. Revision A ends with ``SIGNOFF PASS`` (29 passed, 5 not applicable). The two revision B sign-off runs were still going when this record was written, so their verdicts are not in it. The RTL, constraints and flow are those of ``a90b751`` (run ``release-1.9``), so the run builds that layout again.

The locked case rowvote
-----------------------

The locked case ``rowvote`` held, in frame 1, ``PEAK_COUNT1`` = ``0x005a0053`` (83 bank 0 votes at the row vector), the count of the vote in which each bank took a dot's two nearest pairs in list order. Since commit ``29e7b16`` each bank takes the two shortest pairs, and the design and the reference model give ``0x005a0057`` (87 votes). Releases 1.8 and 1.9 therefore ended ``SIGNOFF OPEN`` at all three levels on the run ``codes``, its gate-level runs, and ``coverage`` and ``mutants``, which need every run to pass first. The locked ``expect.hex`` and ``expect_revb.hex`` now hold ``0x005a0057``, and commit ``5c84c01`` copies them in. No other locked word changed.

The same commit makes ``tests/gen_cases.py --check`` fail on any difference, locked cases included. It exits 1 on a copy of the cases with the former ``expect.hex`` (``rowvote (locked) expect.hex word 32, frame 1 PEAK_COUNT1: committed 005a0053, generated 005a0057``) and 0 on the committed tree. The rows of the rowvote word are gone from ``signoff/pending``.

Clock misses
------------

``scripts/check_clock_tree.py`` now reads ``signoff/pending`` as ``check_floorplan.py`` does, and the pending list gives the skew and the SRAM clock lead with their figures. A listed failure prints ``OPEN``, and an unlisted failure or a row under which nothing fails ends the check with ``FAIL``. No bar changed, and the tree was not built again. Commit ``2ef4658``, after the run's commit, writes the keys of the project's own checks without a colon (``check_clock_tree/skew/clk/func/slow``), as the requirements ask. The run's clone used the earlier keys (``check_clock_tree:skew/clk/func/slow``), and both checks were run again on the run's final database and SPEF. At ``2ef4658`` the clock check failed on ``skew/clk/shift/slow`` and ``sram_lead/clk/shift/slow``: the same tree is measured in the ``shift`` mode, with the same figures, and the list gave only the ``func`` items. The run's own clock check failed on the same two items. Commit ``f1238bc`` lists them, and on the same database the clock check then ends ``OPEN`` (14 passed, 4 failed and listed, 0 stale rows, 149 s at 2 jobs) and ``check_floorplan.py --stage final`` ends ``OPEN`` (39 passed, utilization listed).

.. code-block:: text

   FAIL  skew/clk/shift/slow: 0.330 ns over 8510 registers, u_linebuf.ch_wr_data_q\[47\]$_DFF_P_/CLK 2.287 ns, ...
   FAIL  sram_lead/clk/shift/slow: 0.869 ns (u_hist0.bank_sram.u_sram/A_CLK) to 0.997 ns (u_linebuf.line0.u_sram/B_CLK) ...
   check_clock_tree FAIL: 14 passed, 4 failed, 2 of them open, 0 stale rows

Results
-------

Revision A's sign-off run:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 223 s
   PASS  coverage     3 of 3 items passed, 373 s
   PASS  gatesim      22 of 22 items passed, 935 s
   PASS  mutants      2 of 2 items passed, 1308 s
   PASS  lvs          12 of 12 items passed, 1927 s
   SIGNOFF PASS dcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutation check leaves 7, 24, 92, 95 and 102 uncaught (28 of 30 and 17 of 20), the same survivors as on the scratch copy of run ``mutants-37``. Line coverage is 98.8% and branch coverage 98.7%.

=========================  ==================  ==================
figure                     release-1.9         release-2.0
=========================  ==================  ==================
verdict, revision A        SIGNOFF OPEN, 25    SIGNOFF PASS, 29
setup, slow                +0.268 ns           +0.268 ns
hold, fast and slow        +0.096, +0.273 ns   +0.096, +0.273 ns
power, typ                 68.98 mW            68.98 mW
IR drop                    0.22%               0.22%
cells placed               89,083              89,083
wire                       4.24 m              4.24 m
utilization                57.1%               57.1%
clock skew (own check)     0.330 ns            0.330 ns
SRAM clock lead            0.869-0.997 ns      0.869-0.997 ns
strict antenna markers     0                   0 (2,281 s)
=========================  ==================  ==================

The layout is that of release 1.9 to every figure above, as expected at the same thread count and inputs. Revision A's other project checks passed: the reset X-check on the RTL and both netlists (5 of 5 outputs each), scan shift through 8 of 8 chains (8,615 flops), spares (3.26%, farthest site 91.1 um) and TopMetal2. Local CI (``.ci/run`` with an empty HOME on a clean clone, 4 threads, beside this run) passed 12 of 12 on ``5c84c01`` (2,171 s) and on ``f1238bc`` (2,254 s), with the lock step comparing the lock both times.

Not checked
-----------

The revision B sign-off runs and their project checks (base-layer XOR, spares, reset, scan) had not finished when this record was written, so their verdicts are not given here. Their sign-off runs had then passed every check that had ended: 28 of the full variant, with DRC still running, and 26 of the flag-only variant, including ``bench`` (16 of 16) at both. The strict antenna check found no marker in the final GDS of either variant (2,635 s and 2,651 s at 2 threads). The run's exit status and total time are not recorded.
