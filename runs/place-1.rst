First placement
===============

The first placement of the full-size design on the planned 2,100 x 1,400 um core (flow through ``3_place.odb``) placed 71,429 cells with 1.045 mm2 of cell area, 64.4% utilization with the SRAMs. The flow report gave:

::

   report: functional worst setup slack -2.201 ns, total -2.3 ns, 3 failing endpoints
   report: scan_free worst setup slack -5.391 ns, total -21775.1 ns, 7431 failing endpoints
   report: global route overflow 10878 tracks in 6428 congested tiles

The functional miss is one path, ``pix_eof`` through three weak gates into the ``pix_ready`` register. Repair had only buffered for fanout and slew, and ``repair_timing`` had not run. The vote lanes' compare paths followed at -0.06 ns. The scan-free figures come from timing ``scan_en`` at 8.51 ns with half the period as input delay into 7,400 scan enables, a path that neither sign-off mode has: in ``func`` it is held at 0 and in ``shift`` the period is 40 ns.

The overflow (8,565 tracks on Metal4 and 2,157 on Metal2) and the utilization both show that the core is too small for the measured area.

Fixes for the next run: time and repair setup with the functional constraints, run ``repair_timing`` at placement, grow the outline from the measured area to reach 53% at the final database, and hold the spare groups in place through the repair.

Not run: hold, clock tree, routing.
