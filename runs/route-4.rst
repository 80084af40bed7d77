Line-buffer channels routed without overflow
============================================

Run ``route-4`` took the flow of commit ``6c87ab9`` from synthesis to GDS at 8 threads. It is the first layout of the netlist with the RTL's state coding to route without global-route overflow and without router markers. It timed -2.29 ns after extraction, so no sign-off run was made on it, and the two changes behind that miss were backed out in ``0c8b48e``.

Congestion at the lower channel
-------------------------------

All 66 overflowing tiles of ``route-3`` lay in the east end of the lower line channel, between ``line0`` and ``line1`` (x 530 to 712 um, y 532 to 684 um), and the rest of the die had none. A count of the nets with a pin inside that channel and a pin outside it, on ``route-3``'s tree database, showed why:

===========================================  =============  =============
nets leaving the channel                     lower channel  upper channel
===========================================  =============  =============
all                                          316            178
``u_linebuf.out_q`` (SRAM output registers)  54             58
row rotation outputs ``rows_data``           44             0
window registers ``win_pixels``              25             0
write data ``beat_data`` and its buffers     55             0
tie nets                                     14             6
===========================================  =============  =============

The placer had put the row rotation and the window's first registers inside the lower channel, so their 128 outputs left it again, and the write data and read address for the upper channel passed through the same mouth. The capacity of that mouth is about 290 horizontal tracks on Metal3 and Metal5. The output registers were not at their SRAM pins either, as the plan asks.

The placement stage now holds three groups during global placement and releases them for legalization: each line SRAM's output registers at its data-out pins, the row rotation and the window's first registers east of the stack between the two channel mouths, and (in this run only) the pixel input registers at the pixel pins. The floorplan shares the SRAMs' tie cells along one SRAM's pin row. The route stage no longer places a diode beside every SRAM pin, because the SRAM LEFs carry ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` on every signal pin, and ``check_antennas`` reads them.

::

   place: 128 SRAM output registers held at their pins
   place: 642 cells of the row rotation and window held east of the stack
   Total          2125336        548929           25.83%             0 /  0 /  0
   route: global route done without overflow

==================================  ===========  ====================================
figure                              ``route-3``  ``route-4``
==================================  ===========  ====================================
global-route overflow (tracks)      72           0
nets leaving the lower channel      316          229 (32 of them the pixel port nets)
diodes placed before routing        2,410        0
first detailed route, markers left  5 to 14      0 at iteration 5
antenna nets after the first route  not reached  147, 0 after one repair
ECO detailed route, markers left    7 (stopped)  0
==================================  ===========  ====================================

``route-3-congestion.png`` and ``route-4-congestion.png`` are the global-route heat maps (``make congestion-map``) of the two tree databases: blue under 40% of a tile's capacity, green to 70%, yellow to 90%, red to 100%, white over it. The SRAMs read as full, because they block Metal1 to Metal4. In ``route-4`` the hottest tiles lie in the block of held cells east of the stack, at up to 100%.

Timing after extraction
-----------------------

The ECO stage repaired 602 slew and load misses and reached 0 markers, but the final extraction gave -2.289 ns (total -65.5 ns) at slow, with hold at +0.066 ns:

::

   u_pix_in.beat_eof -> u_linebuf.line0.u_sram/A_ADDR[5]          -2.289
       _090301_ (nor2_2)     0.328 pF   slew 2.114 ns
       fanout20495 (buf_1)   0.386 pF   slew 3.239 ns
   u_vote.g_lane[7].hit0 -> g_lane[2].u_pred_gate.u_cell_3/GATE   -1.350
       six buf_1 fanout buffers in series, 0.5 to 0.7 ns each
       gate clock at 1.500 ns, launching register at 2.218 ns

* Held at the pixel pins, the input registers pulled the write stage to the west end of the lower channel. The read-address logic then served the upper channel through nets that ran about 1 mm round the east end of the stack.
* Each vote-lane clock gate had four copies, one for each group of seven registers, so that the gated clock would need no subtree (the cause of ``route-2``'s worst endpoints). The copies' clock still came 0.72 ns before the launching register's, and the broadcast enables, now with four times the loads, became chains of ``buf_1`` fanout buffers, after the fanout limit of 8 had been applied in every stage.

Both were backed out in ``0c8b48e``. The fanout limit now applies in the stitch stage's repair and in the ECO, the output-register and rotation holds, the tie sharing and the removal of the blanket diodes stay. ``route-5`` is the run of that flow.
