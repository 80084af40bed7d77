Integration notes
=================

Cumberland-DCR is delivered as one flat hard block, ``dcr_top``, in IHP SG13G2. This page is for you if you place the block on the chip and connect its ports, clocks, resets and supplies.

Placement on the chip
---------------------

The block's outline is a rectangle of about 1.5:1. Its pins sit on four edges by function, so that the block can face its neighbours directly.

=====  ========================================================  ================================
edge   pins                                                      neighbour
=====  ========================================================  ================================
west   ``pix_*``, in the mouth of the lower line-buffer channel  the image pipeline
east   ``res_*``, centred                                        the result consumer
north  ``clk_reg``, ``rst_reg_n``, ``reg_*``, at the east end    the register bus bridge
south  ``clk`` (middle), ``rst_n``, ``scan_*``                   clock generator and test control
=====  ========================================================  ================================

The image pipeline is a reused hard block with unregistered ports, so the pixel ports have the tightest budget (5.53 ns of 8.51 ns is used outside). Keep the route from its pins to the west edge short.

The pin order is kept in ``constraints/dcr_pins.csv``, and the pin stage places every port from it. Each row gives a port or a bus range with its edge, layer, pitch, anchor and reference point. The rows of an edge are placed in file order from its south end (west and east edges) or its west end (north and south edges), and a range such as ``pix_data[0:31]`` is placed in the order written. With the anchor ``centre`` the row of pins on an edge is centred on its reference point, and with ``end`` its last pin is placed there. Each pin is then snapped down onto a track of its layer. The stage stops if a port is missing from the file, listed twice, or if a name in the file matches no port.

======================  ============  =============================================================
reference               edges         position
======================  ============  =============================================================
``lower_line_channel``  west, east    middle of the channel between the SRAMs ``line0`` and ``line1``
``edge_middle``         any           middle of the edge
``east_corner``         north, south  30.08 um inside the east edge (core margin and two SRAM halos)
======================  ============  =============================================================

Supplies
--------

The block's supply pins are its vertical TopMetal1 straps (``VDD`` and ``VSS``, 2.2 um wide every 75.6 um). The block draws nothing on TopMetal2, which is the chip's. Drop your TopMetal2 straps across the block and connect them to the TopMetal1 straps with TopVia2 where they cross. The block's IR-drop budget of 3% per rail is computed with the supply fed at those crossings, so a chip grid with another pitch needs a new analysis. Keep 5 um between TopMetal2 lines where one is wider than 5 um and they run side by side for over 50 um (rule TM2.bR), power straps included.

Clocks and resets
-----------------

``clk`` runs at 8.51 ns and ``clk_reg`` at 20 ns, asynchronous to each other. The register handshake works at any ratio of the two, but a detector threshold whose write is requested after a frame end stays out of that frame only while the ``clk_reg`` period is at least 1.5 ``clk`` periods (12.77 ns), which 20 ns meets. Both clocks must run while either reset is asserted. Hold each reset low for at least 200 ns. The block synchronizes the release of each reset in its own domain, so you may release them in any order and at any time.

In test, ``scan_en`` and ``scan_mode`` at 1 select the shift mode at 40 ns on both clocks. Chains 0 to 6 shift on ``clk`` and chain 7 on ``clk_reg``. ``scan_mode`` passes both reset ports straight to the registers, so hold the resets inactive while shifting.

Timing views and constraints
----------------------------

``constraints/dcr_func.sdc`` and ``constraints/dcr_shift.sdc`` are the block's constraints by mode. Port delays count from the mean clock arrival at the block's registers. The only exceptions are the bounds on the register crossing and on the two reset inputs, and each carries its reason in the file.

The register port uses a four-phase handshake, whose rules are in the interface description.

``make views`` writes the hand-off views of the routed block into ``build/dcr/views``:

=========================  ==============================================================
file                       contents
=========================  ==============================================================
``dcr_top.gds``            the layout, SRAMs and cells included
``dcr_top.lef``            the abstract, with pins and the blocked layers
``dcr_top.v``              the final netlist
``dcr_top_<corner>.spef``  the extracted wires for each of the slow, typ and fast corners
``dcr_top.sdc``            the functional constraints, every value resolved
``dcr_top_shift.sdc``      the shift-mode constraints, every value resolved
``dcr_top_<corner>.lib``   a timing model for each of the slow, typ and fast corners
``dcr_top_pins.csv``       every signal pin as built: direction, edge, layer, centre in um
                           and place along the edge, counted from 1 at the south or west end
=========================  ==============================================================

The pin list is read from the routed database, so take exact pin centres from it rather than from the pin-order file.

The wires are extracted with the platform's rules, whose single corner is nominal. The slow and fast SPEF take its capacitance times 1.12 and 0.88, as the sign-off extraction does. Each timing model is written in a session that loads its corner alone, and from constraints without the input driving cells, so that no driver delay is counted into the block's arcs. Use your own drivers at the top.

Revision B
----------

Revision B is revision A's layout with two metal-only changes: strong-pair votes weigh 2, and ``STATUS`` bit 2 holds a sticky list-overflow flag that a read of ``STATUS`` clears. The interface description gives both in full. Ports, pin order, pin shapes, outline, supplies, clocks, resets, scan chains and constraints are those of revision A, and every layer below Metal1 is the same, so the chip connects revision B exactly as revision A.

``make revb-synth revb-final revb-views`` writes revision B's views into ``build/revb/dcr/views`` under the same names. Its netlist, SPEF and timing models differ from revision A's only around the rewired spare cells (seven in all) and the nets that the change routed. ``REVB_CHANGES=overflow_flag`` builds the variant with the flag alone, for the case that the strong-pair weight is not wanted.
