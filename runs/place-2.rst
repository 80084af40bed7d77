Outline, placement and first clock tree
=======================================

These runs set the core from the measured area, closed timing at placement with the functional constraints, and built the first clock tree. Every run used the full design and the flow in ``flow/dcr``. Figures are at the slow corner with placement parasitics unless noted.

Outline
-------

The first placement on a 2,400 x 1,600 um core placed 1.019 mm2 of standard cells (48.6%). The clock tree, the hold buffers of both modes and repair then added 8.2%, to 1.102 mm2. The SRAM diodes add another 0.013 mm2. With 1.115 mm2 of cells and 0.846 mm2 of SRAM, 52.5% needs 3.745 mm2 of core, which is 2,370 x 1,580 um (``core_width`` and ``core_height`` in ``setup.tcl``). A 2,340 x 1,560 um core was tried and left the router short of tracks round the line stack (below).

Placement timing
----------------

Timing and repair now use ``constraints/dcr_func.sdc`` as committed, with ``scan_en`` and ``scan_mode`` held at 0, and ``repair_timing`` runs after ``repair_design``. The ``pix_eof`` path of the first placement is gone with the RTL change to the pixel input, and the worst path at placement is now a vote lane compare:

::

   resize: setup repaired, worst slack 0.185 ns
   report: functional worst setup slack 0.227 ns, total 0.0 ns, 0 failing endpoints
   report: 70359 cells, 1027306 um2, utilization 50.1%
   report: global route overflow 1 tracks in 1 congested tiles

Holding ``scan_en`` at 0 had a side effect that the first trial showed. ``repair_design`` skips a net under case analysis, so ``scan_en`` kept 7,420 loads into routing, where the router took it as one net across the whole core. The resize stage now frees the two test controls for ``repair_design`` alone.

Congestion at the line stack
----------------------------

Nearly all overflow at placement sits over the line SRAMs, on vertical tiles with no capacity. Write data (``beat_data``), the line outputs (``rows_data``, ``out_q``) and a few control nets reach pins on both sides of an SRAM, and the router runs them straight across the macro, where Metal2 and Metal4 are blocked. It finds the way round the east end of the stack only where that area has tracks to spare. Three rip-up rounds in the placement report also overstated the overflow (6,995 tracks against 10 with the full rounds), so the report now runs them all.

Buffers east of the stack for every crossing net (298 of them) did not help (1,072 tracks against 934) and cost 0.33 ns of slack, so they were dropped.

Spares and channels
-------------------

The spare groups are now laid out cell by cell in their rows and fixed before legalization. The legalizer had moved them 250 um because it treats the partial blockages over the line channels as hard ones. Those blockages only steer the global placer, so the resize stage now removes them before legalizing, which also keeps the channel logic beside its SRAM pins (largest move 78 um, against 345 um before).

Clock tree
----------

The tree is built with the SRAM clock pins and the spare flops off the clock net. Each SRAM then gets a chain of three ``sg13g2_buf_8`` repeaters from a ``sg13g2_buf_16`` at the port, and each spare flop is hung on the nearest leaf with room, which the tree builder leaves by clustering seven sinks. Delay cells set the SRAM lead from the flow's own estimate (Metal5 clock wires):

::

   clock: register mean 2.013 ns, SRAM mean 0.937 ns, lead 1.076 ns
   clock: placed, worst setup 0.228 ns, total 0.0 ns, worst hold 0.088 ns
   hold: shift mode, worst hold -0.086 ns
   hold: after repair, worst hold 0.080 ns, worst setup 2.968 ns

``scripts/check_clock_tree.py`` on that tree, with its own placement estimate, does not pass:

::

   FAIL  skew/clk/func/slow: 1.365 ns over 7241 registers, u_linebuf.rows_data\[130\]$_DFF_P_/CLK 3.014 ns, spare_219_flop_0/CLK 1.649 ns
   FAIL  insertion/clk/func/slow: 3.014 ns at u_linebuf.rows_data\[130\]$_DFF_P_/CLK
   FAIL  sram_lead/clk/func/slow: 0.818 ns (u_dotlist.dots1.u_sram/A_CLK) to 1.339 ns (u_hist0.bank_sram.u_sram/A_CLK)

On an earlier tree of the same kind, the design registers alone spread from 2.70 to 3.21 ns (1% to 99%: 2.74 to 3.03 ns). The late ones sit behind the clock gates of the line-buffer outputs, whose gated nets the tree builder leaves without leaf buffers. A few spare flops hang on leaves up to 230 um away, which also widens the spread. The SRAM chains differ by their wire length, from 0.3 mm to 2.4 mm. These are the next work on the tree: balanced gated branches, spare groups nearer to registers, and chains of equal length. The figures must then be measured again on the extracted layout.

Global routing after the tree
-----------------------------

With the tree, the hold buffers and 2,410 diodes beside the SRAM pins, global routing on r5 ended with 20 tracks of overflow (16 on Metal5, 4 on Metal3), at the mouths of the line channels, and with this timing on the global routes:

::

   route: worst setup -0.151 ns, worst hold -0.283 ns on the global routes

The router refuses any incremental pass while overflow is left (``GRT-0232``). That stopped the repair at global routing, and in the next try it stopped the antenna repair after its first 135 diodes and left the design without routes (``ANT-0008``). Both now wait for the routed database: ``detail_route.tcl`` repairs antennas on the wires and ``eco.tcl`` repairs setup and hold, then routes the guides again in full. The run was stopped there, so detailed routing, the GDS and sign-off have not been run on this floorplan.

Runs
----

=====  ===================  ===========  =========  ===============================  =============================
run    core (um)            utilization  WNS (ns)   overflow at placement (tracks)   note
=====  ===================  ===========  =========  ===============================  =============================
r1     2,400 x 1,600        48.6%        +0.533     10                               ``scan_en`` left unbuffered
r2     2,340 x 1,560        51.2%        +0.493     934                              ``scan_en`` left unbuffered
r4     2,340 x 1,560        51.3%        +0.109     1,072                            buffers east of the stack
r5     2,370 x 1,580        50.1%        +0.227     1                                ``scan_en`` buffered
=====  ===================  ===========  =========  ===============================  =============================
