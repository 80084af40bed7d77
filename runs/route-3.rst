Second full pass, with the fixes of route-2
===========================================

Run ``route-3`` took the flow of commits ``b11c1c3`` to ``a957a28`` from synthesis to the ECO stage at 8 threads, with every fix that ``runs/route-2.rst`` calls for: state machines kept in their RTL coding, spare flops only in groups among registers and on design leaves, buffers for far register groups on leaves, pads for the own registers of mixed nets in groups, and the ECO on per-corner SPEF with ``repair_design``. It did not reach GDS, and no sign-off run was made on it.

Before routing
--------------

===========================================  =============  =============
item                                         ``route-2``    ``route-3``
===========================================  =============  =============
logic cells, flops (synthesis)               60,857, 7,135  60,682, 7,121
spare flops, farthest from their clock leaf  60 um          166 um
clock skew, placement estimate               0.203 ns       0.280 ns
insertion, placement estimate                2.510 ns       2.646 ns
SRAM lead, placement estimate                0.98-1.10 ns   1.03-1.15 ns
global-route overflow                        17 tracks      72 tracks
===========================================  =============  =============

In ``route-2`` the farthest spare flops had leaf buffers of their own, and in ``route-3`` every spare flop is on a design leaf.

Routing
-------

The first detailed route did not converge. It spent 100 iterations in its two passes on 5 to 14 shorts between line-buffer nets (``beat_data``, ``rows_data``, ``beat_line``) and the VSS and VDD pins that the line SRAMs carry on Metal4 along their pin edge, at the east end of the stack (x 550 to 660 um, y 540 to 675 um):

::

   violation type: Short
     srcs: net:VSS net:beat_data\[15\]
     bbox = (553.3400, 540.3950) - (553.5400, 564.1100) on Layer Metal4

The ECO stage then timed the routed database on the scaled SPEF and repaired it:

::

   eco: routed, worst setup -0.365 ns, worst hold -0.142 ns, 314 slew and load misses
   repair_design: 24 resized, 57 buffers in 168 nets
   repair_timing -hold: 146 hold buffers, worst hold +0.080 ns
   repair_timing -setup: worst setup -0.365 to +0.103 ns

Its second route stopped three times, each time on a different router error:

* Rerouting only the nets of changed cells left net ``_049932_`` open after the pass (DRT-0206). The stage now drops every signal wire.
* With every wire dropped, the route converged to the same 7 shorts at the line SRAMs' supply pins, and the antenna round's second detailed route stopped with DRT-0352 (congested input guides).
* Antenna repair on the global routes, ahead of the one detailed route, found 46 nets, placed 65 diodes, and its incremental global route then stopped with GRT-0232 (congestion) after 25 minutes.

The stage keeps the antenna round after the detailed route, as it ran on ``route-2``, and drops every signal wire before routing. The congestion at the east end of the line-SRAM stack is what all three stops have in common.

Open
----

* The routed layout of the fixed netlist, and with it a sign-off run that shows the four fixes of ``route-2`` at work. Only the ECO's own figures above show the slack and electrical repairs.
* The pin access at the east end of the line-SRAM stack, where the line-buffer nets meet the SRAMs' Metal4 supply pins. ``route-2`` routed clean there, so it depends on the placement, which moved with the new netlist.
