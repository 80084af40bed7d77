Design review
=============

The plan was reviewed from the requirements and the plan alone, by working concrete cases through it. Each row gives the failing case, its severity, the change made (or the reason for none) and the bench run (``+test=NAME`` of ``tb/dcr_tb.sv``) or flow run that covers it. Rows R-1 to R-3 come from a second reading of the plan and are entered here because each held for the plan as written.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The site map stays in both banks after a decode, so the next frame's first pass counts on top of it (a set bit 15 reads as 32,768 votes). After reset the banks hold unknown data, and a small frame can end before a one-time clear finishes.
     - high
     - Both banks are cleared at the start of every pass and before the site map is written.
     - ``workload`` and ``codes`` (consecutive frames compared with the model), ``smallest`` (a tiny frame right after reset), gate-level runs from random starts
   * - DR-2
     - A bypass keyed on the bin while the write port writes whole words: two votes to the two halves of one word one to three cycles apart erase one of them, and at a gap of three the suppressed read copies an unrelated word.
     - high
     - Compare and bypass on the 9-bit word address and the whole word, increment the addressed half. Peak bins and counts are readable in registers.
     - ``hist`` (alternating spacings that vote into both halves of one word at gaps of 1 to 4 cycles, peak counts against the model)
   * - DR-3
     - Line-buffer output registers loaded in every cycle pair old rows of column ``k + 1`` with the new row of column ``k`` after a gap in ``pix_valid``, so dots are missed or invented at every gap.
     - medium
     - The SRAM output registers load only on accepted beats, through a clock gate per macro.
     - ``stalls`` (gaps and back-pressure at every beat position of a line, records against the model)
   * - DR-4
     - A list handed over at ``pix_eof`` is incomplete: the last tested line's dots reach the FIFO tens of cycles later, and a list flip at ``pix_eof`` sends them to the next frame.
     - medium
     - An end-of-frame marker follows the last beat through the lanes and the FIFO, entries carry their list, and the list is handed over when the marker is written.
     - ``dense`` (a dense last row), ``smallest`` (back-to-back tiny frames)
   * - DR-5
     - A one-time clear overlaps the first decode: a five-line frame ends about ten cycles after reset, and a frame cut by reset ends at once.
     - low
     - Resolved by DR-1. Beats before the first ``pix_sof`` after reset are discarded.
     - ``smallest``, ``resets`` (reset in mid-frame, then a new frame)
   * - DR-6
     - With a plain ``count + 1``, synthesis merges compare, bypass and increment into one cone, and adding 2 for a strong pair needs about 31 spare gates a bank inside the one-cycle loop.
     - high
     - The increment is the count plus a 2-bit operand in a kept module, tied to 1 by kept tie cells in revision A. The strong-pair bit reaches the increment stage as a kept net.
     - revision B script and its gate count (later work). Revision A provisions: synthesis report of the kept module and nets
   * - DR-7
     - An asynchronously asserted copy of one domain's reset in the other drops a write enable inside the setup window and tears a 32-bit register, and ``rst_n`` can drop ``reg_ack`` inside the host's window.
     - medium
     - Each reset reaches the other domain as a synchronized level and never drives a reset pin there. Register-file strobes come from flops that only ``rst_n`` clears. The specification states what an access cut by either reset does.
     - ``resets`` (each reset in every cycle of a write and of a read, contents checked, first access after each reset)
   * - DR-8
     - With four dots a beat and about eleven beats in flight after ``pix_ready`` falls, the ready threshold exceeds the 32-entry FIFO, and the unit's budget left out the FIFO's flops.
     - medium
     - The minimum test breaks ties by position (at most two dots a beat), and the specification states the threshold of 16 entries against nine tests in flight (a peak of 25 entries), ten tests and 26 entries since the line buffer's input stage (LB-3). The dot list unit was recounted.
     - ``dense`` (dense rows with back-pressure, no dot lost), first synthesis count per unit
   * - DR-9
     - The cell ceiling of 62,000 is twice the stated size, so the size check passes 93,000 cells.
     - low
     - Not changed. Synthesis settings alone move the count by half, so the size is held by the first synthesis count and ``VOTE_DEPTH``.
     - first synthesis count in ``runs/`` and the README
   * - DR-10
     - From a south-middle root the farthest sinks are 2.4 mm away, and a tree with fanout 8 gives about 2.5 ns of insertion and 300 ps of skew, against targets of 1.5 ns and 250 ps.
     - medium
     - Targets of 2.5 ns insertion and 300 ps register-tree skew at the slow corner, trunk on Metal5 with large buffers. The SRAM lead is set from the measured register latency.
     - ``scripts/check_clock_tree.py`` on the routed run ``route-2`` with the sign-off SPEF: insertion 2.33 ns passes, skew 0.34 ns and an SRAM lead of 0.875 ns at one pin miss, so this row is still open (``runs/clock-2.rst``, ``runs/route-2.rst``)
   * - DR-11
     - SRAM data and bit-mask pins need 1.03 ns of hold at the slow corner (0.91 ns on the dot lists), so with a 0.5 ns SRAM lead about 250 pins miss hold.
     - low
     - The plan states 1.03 ns, an SRAM clock lead of 0.9 to 1.2 ns and delay cells for the rest.
     - hold at sign-off on the routed run ``route-2``, with extracted wires: +0.22 ns at slow and +0.063 ns at fast, in both modes, and no SRAM pin among the 15 worst hold paths that the report lists at fast
   * - R-1
     - Dot positions have two fraction bits, so peak bins give lattice vectors only to a quarter pixel. With true vectors (6.11, -0.11) and (0.11, 6.11), site (15, 15) maps to (15.55, 15.0) and rounds to (16, 15), and the code is read wrongly although every dot was found.
     - high
     - Each vector is the count-weighted mean of the peak bin and its eight neighbours, and passes 2 and 3 bin every quarter-pixel displacement near the last vector in a bin of its own. The vectors carry four more fraction bits (1/64 pixel) into the inverse.
     - ``codes`` with case ``quarter`` (that code, decoded and compared with the model)
   * - R-2
     - With request and acknowledge toggles, a reset of one domain alone flips a toggle that the other domain then takes as a new request, and writes a register with stale data. A short ``rst_n`` pulse restarts the ``clk`` side before the cleared toggle returns.
     - medium
     - Four-phase request and acknowledge levels that idle at 0, holding registers without reset, and minimum reset lengths that cover a whole handshake round trip.
     - ``resets`` (each reset alone with the port idle, after odd and even numbers of accesses: no register changes)
   * - R-3
     - With the bank picked by an address bit, an upright code at 10 px pitch with a range that admits 20 px gives each dot's two vote cycles to (10, 0) and (20, 0), so (0, 10) gets no vote, the two strongest bins are parallel and a perfect code is not read. With the bank picked by direction, the first highest bin of pass 1 is still often another lattice vector: a multiple of a vector, because each bank counts the pitch and its double about equally, or a sum or difference such as ``a + b``, ``b - a`` or ``2a - b``, which the reset ``VOTE_RANGE`` admits for codes up to about 9 px and which a turned code puts close to a row or into the bank of a vector. Most such decodes end with status ``size``. Where each bank counts the first two qualified pairs in list order, a range of 6 to 24 px gives a 6 by 6 code on a = (6, 4) and b = (-4, 6) px 10 votes at ``a - b`` and 3 at ``a`` in bank 0, and the decode ends with status ``size`` on a sheared basis.
     - high
     - The bank is picked by the direction of the displacement, so row neighbours never take a column neighbour's vote. Each bank counts a dot's two shortest qualified pairs by the key ``(2 max(|dx|, |dy|) + min(|dx|, |dy|)) >> 3``, not the two nearest in list order, because in raster order a turned code's nearest predecessors lie along vectors that span fewer lines, such as ``a - b`` and ``2a - b``, which under a range of more than about three pitches took both votes from the code's own vector. In pass 1 each bank's peak then moves to the box of its k-th part (k from 2 to 7), and then through two basis rounds to the box of the shortest of the sums, differences, halves and thirds of the two banks' peaks, and of ``(2P + Q) / 5`` and ``(2P - Q) / 5``, by Euclidean length (specification, sections Vote pass and Peak and vector). A box is the candidate bin and its eight neighbours, and it is taken where it holds at least half the peak's count. By the reference model (``python3 tests/peak_trials.py``), upright codes at 10 px with half their sites dark are read 192, 222 and 300 of 300 times at ``VOTE_RANGE`` 30 to 84 by the scanned peak, the part bins and both steps. 16 by 16 codes at 6 to 9 px under the reset ``VOTE_RANGE`` are read 996 to 1,000 of 1,000 times in each band of turn from 0 to 40 degrees, and at 6 to 7 px under 6 to 24 px 996 to 998 times (923 to 996 with the list-order vote). At 40 to 45 degrees they are read 839 times at 6 to 9 px (845 with the list-order vote, 783 under a range of the neighbours alone) and 807 times at 6 to 7 px under 6 to 24 px.
     - ``codes`` with cases ``rowvote``, ``double10`` (that code with half its sites dark), ``double7`` (at 7 px under the reset ``VOTE_RANGE``), ``turned`` (16 by 16 codes turned a few degrees), ``angled`` (16 by 16 codes turned 12 to 38 degrees) and ``angled10`` (at 10 px, 37.5 and 38.5 degrees, ``VOTE_RANGE`` 30 to 90), and ``frames`` with cases ``diagonal`` (an upright 6 by 6 code at 7 px whose bank 0 peaks on (7, 7)), ``difference`` (a 6 by 6 code whose bank 1 peaks on b - a), ``thirds`` (a 6 by 6 code turned 23 degrees whose banks peak on 2a - b and a + b), ``steep`` (a 6 by 6 code turned 39.9 degrees whose a + b is shorter than b by ``|dx| + |dy|`` of the bins) and ``sheared`` (a 6 by 6 code at 7.2 px turned 33.7 degrees under 6 to 24 px, whose bank 0 peaked on a - b with the list-order vote), and ``codes`` with ``longrange`` (16 by 16 codes of 6 to 7 px turned 13 to 39 degrees under 6 to 24 px), each decoded and compared with the model

Revision B
----------

The revision B specification and its RTL and model patches were reviewed in the same way, against revision A's RTL, its synthesized netlist and its routed database. The wiring figures below are placement estimates on that database (stage ``5_route``), since the revision B ECO was not run for this review.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RB-1
     - The kept net ``list_drop_seen`` is not a drop pulse in revision A. Hierarchy optimization in synthesis found ``list_drop`` unused in ``dcr_regs`` and replaced it with a constant (``Substituting constant 1'x for input terminal '\list_drop'`` in the synthesis log), so the netlist drives ``u_regs.list_drop_seen`` from a tie-low cell, and tie sharing then removed the net from the layout. The flag's wiring in the plan has no drop pulse to take beside ``u_regs``. The only source left is the register ``u_dotlist.drop_pulse`` at (1148, 1182) um, whose sole load is a scan input, 790 um west of the spare group beside ``u_regs``.
     - medium
     - The plan takes the drop pulse from ``u_dotlist.drop_pulse`` and lists its new route of about 790 um, and the provisions table no longer names ``list_drop_seen``. With that route the register's output sees 0.149 pF and a 0.94 ns slew at the slow corner, and the flag has about 6.4 ns of setup slack, so no cell needs resizing.
     - ``equiv`` of revision B, which fails while the flag's set input is a constant. Bench ``dense`` on the revision B netlist, where the flag must be set after each full list
   * - RB-2
     - No testbench patch exists for revision B, although the plan lists one and the bench row requires ``STATUS`` bit 2 to be checked. Revision A's testbench on the patched RTL, with both changes and with the flag alone, fails six ``STATUS`` checks in ``dense`` and one in ``workload``, for example "case dense frame 1 STATUS, register 0x05: got 0x00000004, expected 0x00000000", each after a frame whose list-full flag is set. With both changes the bench must also read ``expect_revb.hex`` instead of ``expect.hex``.
     - medium
     - A testbench patch for the flag expects bit 2 from the model's ``OverflowFlag`` after every record, and adds drops one cycle before, in and after a served read of ``STATUS`` and each reset swept over a ``STATUS`` read. The strong-pair patch points the bench at ``expect_revb.hex``.
     - bench runs ``dense``, ``workload`` and ``resets`` on the patched RTL and on both revision B netlists
   * - RB-3
     - The interface description says that a frame in which every counted vote comes from a strong pair gives the same results as revision A. For a 10 by 10 code at 10 px pitch with all 95 dots strong, the model gives the same record, peak bins, vectors and ``STRONG_VOTES`` in both revisions, but ``PEAK_COUNT1`` to ``PEAK_COUNT3`` read 0x00a200a0 in revision B against 0x00510050 in revision A, as the register table of the same section requires.
     - low
     - The sentence names what stays equal (the record, the peak bins, the vectors and ``STRONG_VOTES``) and says that the peak counts double.
     - model self-test of the strong-pair weight with an all-strong lattice, and ``codes`` on revision B against ``expect_revb.hex``

Line-buffer input stage
-----------------------

The input stage of the line buffer (finding L-7 of the ``route-5`` record) was reviewed before the flow ran, against the requirements, the plan's new line-buffer section and the RTL of ``dcr_pix_in`` and ``dcr_linebuf``, by working these cases cycle by cycle: a gap in ``pix_valid`` at the first, second, a middle, the last and the end-of-line beat and right after it, back-pressure on the end-of-frame beat and from the FIFO level at a beat, a five-line frame and tiny frames back to back, each reset alone in mid-line and the first beat after each reset, the read-ahead and gap rules at the new stage, and the registers without reset. The review also ran the bench and the RTL reset X-check on the change. Every case held in the RTL. The faults below are in synthesis and in the plan's text.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - LB-1
     - Synthesis merged the two channels' register sets and the current-row copy into one set, because a ``keep`` on a signal does not stop equal registers from being joined. One flop drove the read enables of all four macros and all four output-register gates, the net that failed timing in ``route-5``. Bits of one multi-bit register with equal inputs were joined as well.
     - medium
     - Synthesis marks every register whose signal carries ``keep`` as kept. Each channel's registers are written in a block of their own, and the current-row copy carries ``keep``. The netlist then holds all 160 registers of the stage.
     - ``line_inputs`` of ``scripts/check_floorplan.py`` in CI, on the stitched database: every line-macro input is driven from a register, through buffers and hold delay cells at most, and no register drives pins of both channels. Its self-test moves a pin of ``line2`` onto a register of channel 0.
   * - LB-2
     - The plan said that the macros act in the cycle after a beat is accepted. A beat is accepted at the pins, so they act two cycles later. The plan also listed only data and addresses as unreset, but the current-row flags, column and line have no reset either.
     - low
     - The text gives two cycles, and names the current-row registers among the unreset ones. They load only through the gate that the reset valid enables.
     - ``stalls`` and ``smallest``, records against the model
   * - LB-3
     - The FIFO paragraph counted the ten tests from the fall of ``pix_ready``, when only nine are still in flight. The ten tests arrive after the FIFO reaches 16 entries. The peak of 26 entries holds.
     - low
     - The paragraph counts from the FIFO level, and row DR-8 gives ten tests and 26 entries.
     - ``dense`` (back-pressure without gaps, no dot lost)

Hold at the 104 macro inputs that the stage drives over short wires was not reviewed. The routed run's sign-off hold judges it.

Routing corridor
----------------

The routing corridor west of the line stack (finding L-11 of the ``release-1.1`` record, plan section Routing corridor) was read against the requirements before the flow ran, by a reviewer with no part in the change. The reading worked the crossing-net count against the tracks, the pixel pins and their port budgets, the power grid and IR drop over the corridor, the spare-cell reach along it and the clock entry, on the floorplan and placement databases of the first run with the corridor and on release 1.1's databases, with unsaved global routes of both placements. Cases that held: the corridor's global routes used 80 to 87 Metal4 tracks of about 203, the pixel paths gained slack at placement (``pix_eof`` to the ready register 0.80 to 1.53 ns), the rails in the corridor reach TopMetal1 straps as at the old west edge, every corridor site is within 81 um of a spare group, and the clock step's wall model treats the stack's west end as open and adds eight channel entrances in the corridor.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR-1
     - The corridor serves only nets whose cells lie near the stack's west end. Placement does not see the SRAMs' obstruction, and each channel's input registers were held at the mean of their SRAM pins, about 380 um east of the stack's west end. The nets that feed both channels' registers (read address, read and write enables, column) then run about 1,100 um round either end: ``u_linebuf.read_addr[7]``, 439 um of HPWL, took 1,375 um on a global route of the new placement, about 320 fF on the driver that failed its load limit in release 1.1. 87 stack-crossing nets stayed over 1.5 times their HPWL (158 on release 1.1's placement).
     - high
     - Each channel counts its own column and ring slot from the accepted-beat strobe and the beat's end-of-line and end-of-frame flags, and forms its own read address and write enables from them (plan section Line buffer). No control net of the line buffer joins the two channels. Only the beat's data, its strobe and its two flags reach both, through the corridor. Placement holds each channel's counters beside its input registers, which stay at their pins, because a run that held the input registers near the stack's west end instead left the pixel input paths at -0.172 ns after repair. Repair buffers that stand across a macro are still moved to the macro corner on their loads' side (``move_to_clear`` in ``flow/lib/walls.tcl``).
     - ``route_detours.txt`` of the flow's global route in the release record; sign-off ``electrical`` at every corner
   * - CR-2
     - The plan counted 13 clock nets at the narrowest cut, where 5 cross it, and took Metal4 as free of the grid, where the via stacks under the two TopMetal1 straps take 11 tracks. The corridor needs 149 tracks, not 157, and has 203, not 212.
     - low
     - The plan's paragraph and the setup comment give the corrected figures. The conclusion (120 um, 73% of Metal4) stands.
     - ``flow/lib/stack_crossings.py`` on the tree database, the congestion report of the global route (no overflow)
   * - CR-3
     - The plan's Line buffer section still placed the stack against the west edge.
     - low
     - The section places it beyond the corridor.
     - reading of the plan
   * - CR-4
     - The channels' 50% blockages took their height from the SRAM positions before they were snapped to rows, so each missed its channel by 3.4 um, leaving a strip along the lower pin row at full density and overlapping the next SRAM's halo.
     - low
     - The blockages take their edges from the placed SRAM outlines, as the corridor's does.
     - the blockage list of the floorplan database; ``keepout/cells`` of ``scripts/check_floorplan.py``


Clock tree and line-buffer copies
---------------------------------

The clock-tree steps of the plan's Clocks and resets section and the per-channel column and ring-slot copies of its Line buffer section were read against the requirements before the flow ran, with cases worked on the tree database of a run in progress (``4_1_clock`` and ``4_clock``, placement parasitics with the clock RC that the clock step uses). That run was synthesized before the line-buffer change, so its layout holds no channel copies. The copies were proved equal to the pixel unit's column and line count, and the input-stage registers equal to those of the previous release, in every cycle from reset, by a k-induction proof of ``dcr_pix_in`` and ``dcr_linebuf`` with free stream inputs and free ``rst_n``. A copy whose slot also cleared on a line start failed that proof. Cases that held are not listed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PW-1
     - The lead loop and its final check use the mean of the 14 SRAM clock pins, 12 of which belong to the six two-port macros, so a single-pin macro far from the port can sit well outside the mean. On ``4_clock`` at the slow corner the register mean is 2.006 ns and the pin leads run from 0.947 ns (``dots1``) to 1.063 ns (``dots0``). The loop accepts a mean up to 0.05 ns below its target, which puts ``dots1`` near 0.93 ns, and with the platform clock RC ``dots1`` reads 0.808 ns. No step of the flow looks at a single pin, so such a miss is found only at sign-off, as on ``route-2`` (0.875 ns at one pin).
     - medium
     - The loop aims the middle of the lowest and highest pin lead at the target, and the clock step fails when any SRAM clock pin lies outside 0.9 to 1.2 ns, scaled by the late derate. Each round prints the lead, and the last line gives the span over the pins: 1.037 to 1.116 ns at placement, with the derate, in run ``release-1.4``.
     - ``scripts/check_clock_tree.py`` on the routed run with the sign-off SPEF, both modes at slow. The clock step's own lead line for every pin
   * - PW-2
     - Step 2 evens the SRAM chains to within 0.08 ns of the latest, but a chain gets a pad only when its miss beyond 0.08 ns is at least half a pad step (0.06 ns), so chains up to 0.14 ns early are left alone. In ``4_1_clock`` ``line3`` (1.089 ns) and ``hist0`` (1.087 ns) stay 0.095 and 0.097 ns under ``dots1`` (1.184 ns) with no pad, and that spread goes straight into the lead window of PW-1.
     - low
     - The pad count rounds the miss beyond the spread up, so that every chain ends within 0.08 ns of the latest. In run ``release-1.4`` ``hist0`` took a third pad in the second round, and the chains ended at 1.087 to 1.191 ns.
     - the clock log's chain arrivals after the second round, ``scripts/check_clock_tree.py`` lead per pin
   * - PW-3
     - A retap adds a load to the net above its driver. Only the moved subtree is checked, and that net's buffer was sized for its earlier load. The other loads then arrive later, and a later round retaps them onto the same net. In ``4_1_clock`` leaves 7, 9 and 8 were retapped onto ``clknet_7_4__leaf_clk_regs`` in three rounds, at 2.108, 2.114 and 2.159 ns, and the latest register went from 2.130 to 2.169 ns before any pad. The retap also lands subtrees down to 1.79 ns, under the balance window's low edge of 1.883 ns, so they are padded back at their roots. The balanced tree still spans 1.884 to 2.105 ns at placement.
     - low
     - Not taken. A second sizing pass after the retaps was tried: it resized 207 buffers, mostly to smaller sizes, because the leaves' new input pins had lowered the loads of the levels above, and the balanced tree then spanned 1.946 to 2.263 ns instead of 1.884 to 2.105 ns. The retaps stay as they are, and the pads at the subtree roots take up what they leave early.
     - the clock log's retap and balance lines, ``scripts/check_clock_tree.py`` skew on the routed run
