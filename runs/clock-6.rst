Clock tree balanced by its structure
====================================

Release 1.3 drew 85.6 mW at typ on the workload run. Its clock network took 36.2 mW of it, by ``flow/lib/power_split.tcl`` on release 1.3's final database with its typical SPEF and sign-off's activity (86.29 mW in all, 0.77% over sign-off's figure, because sign-off reads the platform's older typical Liberty and changes the SRAM output arcs):

=============================================  =======  ========
group (release 1.3, final database)            cells    mW
=============================================  =======  ========
clock buffers at levels 12 and 13 (leaves)     1,111    14.17
other clock buffers and gates                  455      4.88
balance delay cells (``sg13g2_buf_2``)         2,183    4.91
clock wire (switching of the clock nets)       \-       12.25
registers (clock pin and internal)             7,568    30.34
combinational logic                            64,020   7.36
SRAMs                                          8        12.44
leakage                                        \-       0.02
total                                          \-       86.29
=============================================  =======  ========

Every tree buffer was an ``sg13g2_buf_16``, 0.16 pJ a cycle, so the 1,111 leaf buffers, most of them driving seven registers, drew more than the 2,183 delay cells of the balance. The balance itself was the other cause: before it the registers arrived at 1.567 to 2.164 ns on the clock stage's estimate, with a mean of 1.769 ns, and the target sat at the 99.5th percentile (2.115 ns), so nearly every leaf was padded up by about 0.35 ns. 184 registers later than 1.88 ns set that target. They hung below seven buffers at the mouths of the line channels, whose nets ran up to 1,260 um into the channels with a slew of up to 0.58 ns at their far loads, and below the line buffer's beat gate, which stood 358 um from its first buffer.

Trials ``clock-6`` worked on the clock stage alone, from release 1.3's stitched database and then from later placements, each stopped after the balance and judged by the estimate's register spread and by the power split at the clock stage. The steps kept are those of the specification's clock tree section:

* each clock gate moves beside the first buffer of its branch;
* each tree buffer takes the smallest of ``buf_4``, ``buf_8`` and ``buf_16`` whose load limit (50 fF, 110 fF) its net stays under, except the tree builder's latency chains;
* a tree net whose edge at a tree cell is slower than 0.2 ns gets a buffer in front of each group of such loads, or at the corner of the wire to a lone far load;
* subtrees later than the 98.5th percentile are driven from the net above their driver;
* delay cells go at the roots of early subtrees, and only registers on nets that also drive tree cells get them at the leaf;
* the SRAM lead comes from one chain ahead of the register trunk or the SRAM branch, one cell at a time, with a cell taken out again when it moves the lead away from its target, and every SRAM pin must lie in the band.

On release 1.3's placement the balanced tree spanned 1.884 to 2.105 ns at the clock stage with 91 delay cells, the tree builder's 22 latency buffers among them, and the power split gave 65.96 mW at the clock stage against 86.04 mW for release 1.3's tree (clock network 16.24 mW against 36.06 mW).

Routed trial
------------

That tree, with a window of 0.2 ns and the clock stage as it stood before the changes for review rows PW-1 and PW-2, went through the whole flow to GDS on release 1.3's RTL and placement at 8 threads, from an uncommitted working copy, and a sign-off run with ``--only parasitics,slack,clocks,electrical,power`` judged it::

   PASS  electrical   19 of 19 items passed, 98 s
   PASS  parasitics   3 of 3 items passed, 100 s
   PASS  slack        39 of 39 items passed, 100 s
   PASS  clocks       16 of 16 items passed, 178 s
   PASS  power        4 of 4 items passed, 182 s

Power was 65.5 mW (clock 15.8 mW), setup +0.202 ns at slow, hold +0.092 ns at fast. ``scripts/check_clock_tree.py`` on that SPEF passed insertion (2.200 ns), the SRAM lead (0.974 to 1.080 ns) and clock-pin slew, but not the skew::

   FAIL  skew/clk/func/slow: 0.332 ns over 7463 registers, u_dotlist.out_q\[25\]$_DFF_P_/CLK 2.200 ns, u_dotlist.fifo\[22\]\[2\]$_DFFE_PP_/CLK 1.868 ns (limit 0.300 ns)

The estimate had put the same database at 1.916 to 2.133 ns. Register by register the SPEF read 0.033 ns earlier on average with a deviation of 0.035 ns, from 0.100 ns earlier at registers behind the leaf delay cells to 0.098 ns later at spare flops hung 126 um from their leaf. The window of the balance was therefore narrowed to 0.15 ns for the release, which leaves 0.15 ns of the bar to that difference.

Integrated trials
-----------------

The line-buffer counters (review row CR-1), the tie grouping (finding L-13) and a clock gate on each dot-list FIFO entry were then built together to the global route (``int``). The FIFO gates were taken out again: placement gathers the FIFO's registers by bit for its read multiplexer, so each entry's 34 registers spread over about 850 um, each gated branch ran that far from its gate, and those registers set the latest arrival at 2.45 ns on the estimate, where the insertion bar is 2.5 ns after routing. Without them (``int2``, the release's RTL and placement) the registers before the balance reached 2.53 ns: four leaf groups in the corridor west of the stack hung from a buffer at the lower channel's mouth by a single 1,200 um net, with 0.575 ns of slew at their inputs. A buffer at the corner of each such wire brought them to 2.29 ns, and the window of 0.15 ns then gave 2.106 to 2.295 ns after the balance with 243 delay cells in the tree, the tree builder's 26 among them.

Not kept
--------

* A second sizing pass after the retaps (review row PW-3) resized 207 buffers, mostly to smaller sizes, and left the balanced tree at 1.946 to 2.263 ns instead of 1.884 to 2.105 ns.
* Leaving the tree builder's latency chains at ``buf_4`` added 0.05 ns a stage to the insertion.
* The retaps do not help every placement: on ``int2`` their three rounds moved the latest register from 2.291 to 2.328 ns, and only the pads closed the spread.
