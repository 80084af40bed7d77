First detailed route
====================

The global routes of run ``r5`` (``runs/place-2.rst``, 20 tracks of overflow after the tree) went through ``flow/dcr/detail_route.tcl`` at 8 threads. The router converged in nine iterations:

::

   [INFO DRT-0199]   Number of violations = 16765.
   [INFO DRT-0199]   Number of violations = 3332.
   ...
   [INFO DRT-0199]   Number of violations = 94.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0015] Inserted 181 diodes.
   [INFO ANT-0002] Found 3 net violations.
   detail_route: 0 violations left
   run: 1309.20 s, 5338236 kB peak

The wires add up to 3.78 m (Metal2 0.89, Metal3 1.48, Metal4 0.69, Metal5 0.72) with 508,000 vias, and nothing above Metal5. The ECO stage was not run, because the time left did not allow its second full route. The final views were written straight from the routed database: 74,686 cells, 1.115 mm2 of cells, 52.5% utilization with the SRAMs, inside the 53 +- 1.5 band.

Extraction with the flow's rules (``final.tcl``, an estimate, not the sign-off extraction) gave:

::

   final: extracted, worst setup -0.866 ns, total -0.9 ns, worst hold -0.206 ns

The one setup miss is ``pix_eof`` to the ``pix_ready`` register, whose routed wire from the west pin is longer than the placement estimate. The hold misses are the line-buffer write data from ``u_pix_in.beat_data`` into the SRAMs' data pins, the SRAM input hold of DR-11. Both are what the ECO stage repairs.

A partial sign-off run on this layout (``signoff run --only placement,macros,grid,routing,antenna,drc,lvs,structure``) passed placement, macros, grid, routing (no marker, open or short), DRC (the kit's main and extra rules, 2,043 s, no marker; density not checked) and LVS (the SRAMs as the kit's black boxes). Antenna found three nets over the ratio of 200 (206, 317 and 315). Structure could not read the written netlist, because the clock stage had given some added cells and their output nets the same name. The clock stage now names such nets with a ``_net`` suffix. This run used the clock stage from before that change and from before the balancing of ``runs/clock-1.rst``.

Not run: the ECO, the whole sign-off run, extracted timing at sign-off, power and IR drop.
