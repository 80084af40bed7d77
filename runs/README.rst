Runs
====

Each row is one run of the flow on the full-size design. The records beside this table give the cause and the fix for every run that decided something. Figures are at the slow corner (1.08 V, 125 C) with 5% OCV and 0.26 ns setup uncertainty, functional mode, unless a record says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow (tracks)
     - DRC
     - cell area (mm2)
     - record
   * - synth-d32
     - 1b94afe
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 0.93 (68,013 cells)
     - ``synth-depth.rst``
   * - place-1
     - 8146125
     - global placement and repair
     - -2.20
     - -2.3
     - not run
     - 10,878
     - not run
     - 1.045 (71,429 cells)
     - ``place-1.rst``
   * - place-2 (r2)
     - 9e4c0cc
     - placement on 2,340 x 1,560 um
     - +0.49
     - 0.0
     - not run
     - 934
     - not run
     - 1.018 (68,927 cells)
     - ``place-2.rst``
   * - place-2 (r5)
     - 9e4c0cc
     - clock tree and hold, 2,370 x 1,580 um
     - +0.23
     - 0.0
     - +0.08 (func), +0.08 (shift)
     - 1 at placement, 20 after the tree
     - not run
     - 1.101 (52.1%)
     - ``place-2.rst``
   * - route-1 (r5)
     - 98502ce
     - detailed route, no ECO
     - -0.87 (extracted, flow rules)
     - -0.9
     - -0.21
     - 0 after detailed route
     - 0 (DRC and router), 3 antenna nets
     - 1.115 (52.5%)
     - ``route-1.rst``
   * - clock-1
     - 98502ce
     - clock tree on r5's placement
     - +0.20
     - 0.0
     - +0.065
     - not run
     - not run
     - not measured
     - ``clock-1.rst``
   * - clock-2
     - 7540e69
     - clock tree on the stitched placement of 8c32ded
     - +0.14
     - 0.0
     - +0.046
     - not run
     - not run
     - not measured
     - ``clock-2.rst``
   * - route-2
     - 96a8821
     - GDS, ECO and the whole sign-off run
     - -0.045 (sign-off, slow)
     - -0.13
     - +0.063 (sign-off)
     - 17 at global route, 0 after detailed route
     - 0 (DRC, LVS, router, antenna)
     - 1.132 (53.0%)
     - ``route-2.rst``
   * - route-3
     - a957a28
     - ECO stage, not finished
     - -0.365 before the ECO's repair, +0.103 after (flow, scaled SPEF)
     - 
     - +0.080 after the ECO's repair (flow)
     - 72 at global route, 12 shorts after detailed route
     - not run
     - not measured
     - ``route-3.rst``
   * - route-4
     - 6c87ab9
     - GDS, no sign-off run
     - -2.289 (flow, extracted)
     - -65.5
     - +0.066 (flow)
     - 0 at global route, 0 markers after detailed route and ECO
     - 0 (router)
     - 1.181 (54.3%)
     - ``route-4.rst``
   * - route-5
     - 0c8b48e
     - ``make signoff`` from a clean clone: GDS, views, whole sign-off run, project checks
     - -0.776 (sign-off, slow)
     - -1.74
     - +0.086 (sign-off, fast)
     - 0 at global route, 0 markers after detailed route and ECO
     - 0 (DRC, LVS, router, antenna)
     - 1.119 (52.6%)
     - ``route-5.rst``
   * - route-6
     - 1d6b0ba with the incremental ECO
     - GDS and views, no sign-off run
     - -0.270 (flow extraction, slow)
     - -0.3
     - +0.079 (flow, slow)
     - 0 at global route, 0 markers after detailed route and ECO
     - not run
     - 1.149 (53.4%)
     - ``route-6.rst``
   * - route-7
     - 0a3cc4a, second ECO round by hand
     - GDS and views, no sign-off run
     - +0.062 (flow extraction, slow)
     - 0.0
     - +0.081 (flow, slow)
     - 0 at global route, 0 markers after detailed route and both ECO rounds
     - not run
     - 1.142 (53.2%)
     - ``route-7.rst``
   * - release-1.1
     - 73428d1
     - ``make signoff`` from a fresh clone: GDS, views, both whole sign-off runs with ``--record``, project checks
     - +0.364 (sign-off, slow)
     - 0.0
     - +0.099 (sign-off, fast)
     - 0 at global route, 0 markers after detailed route and both ECO rounds
     - 0 (DRC, LVS, router, antenna)
     - 1.142 (53.2%)
     - ``release-1.1.rst``
   * - corridor-1
     - 837a40f, ``make final views`` in the checkout
     - GDS and views; sign-off ``parasitics``, ``electrical``, ``slack`` and ``clocks`` only
     - +0.114 (flow extraction, slow)
     - 0.0
     - +0.080 (flow, slow)
     - 0 at global route, 0 markers after detailed route and both ECO rounds
     - not run
     - 1.148 (53.4%)
     - ``release-1.2.rst``
   * - release-1.2
     - 991229c
     - ``make signoff`` from a fresh clone: GDS, views, three whole sign-off runs with ``--record``, project checks
     - -0.060 (sign-off, slow)
     - -0.09
     - +0.094 (sign-off, fast)
     - 0 at global route, 0 markers after detailed route and both ECO rounds
     - 0 (DRC, LVS, router, antenna)
     - 1.147 (53.4%)
     - ``release-1.2.rst``
   * - eco-3
     - 7a09751, ECO rounds and final stage by hand on release-1.2's ``5_route.odb``
     - GDS; whole sign-off run without ``--record`` (29 passed, ``record`` failed), clock-tree check
     - +0.348 (sign-off, slow)
     - 0.0
     - +0.094 (sign-off, fast)
     - 0 markers after both ECO rounds
     - 0 (DRC, LVS, router, antenna)
     - 1.148 (53.4%)
     - ``release-1.2.rst``
   * - release-1.3
     - 167cdf3
     - ``make signoff`` from a fresh clone: GDS, views, three whole sign-off runs with ``--record`` (all SIGNOFF PASS), project checks
     - +0.348 (sign-off, slow)
     - 0.0
     - +0.094 (sign-off, fast)
     - 0 at global route, 0 markers after detailed route and both ECO rounds
     - 0 (DRC, LVS, router, antenna)
     - 1.148 (53.4%)
     - ``release-1.3.rst``
   * - clock-6
     - working copy after d5cba9d
     - trials of the clock stage on three placements, and one layout to GDS on release 1.3's RTL with a partial sign-off (parasitics, slack, clocks, electrical, power): 65.5 mW, skew 0.332 ns on the SPEF
     - +0.202 (sign-off, slow)
     - 0.0
     - +0.092 (sign-off, fast)
     - 0 at global route
     - not run
     - not measured
     - ``clock-6.rst``
   * - release-1.4
     - 8c3bcf3
     - ``make signoff`` from a fresh clone: GDS, views, three whole sign-off runs with ``--record`` (all SIGNOFF PASS, 66.35 mW), project checks
     - +0.378 (sign-off, slow)
     - 0.0
     - +0.055 (sign-off, fast)
     - 0 at global route, 0 markers after detailed route and both ECO rounds
     - 0 (DRC, LVS, router, antenna)
     - 1.093 (51.9%)
     - ``release-1.4.rst``
   * - rotation-1
     - working copy after 0e1e335
     - trials from release 1.4's floorplan to global route: the row rotation held in four columns during global placement (237 detour nets, none of the line buffer; clock tree with 457 delay cells, 2.119 to 2.357 ns at placement; not kept), then moved there after global placement (249 detour nets, none of the line buffer; clock stage as release 1.4)
     - +0.039 (global route, after repair)
     - 0.0
     - +0.079 (global route)
     - 0 at global route
     - not run
     - not measured
     - ``release-1.4.2.rst``
   * - release-1.4.1
     - 5f9d403
     - ``make signoff`` from a fresh clone: ``dcr`` SIGNOFF PASS (66.25 mW), ``dcr_revb`` and ``dcr_revb_flag`` SIGNOFF FAIL on antenna (``peak_rd_addr[7]``, rerouted by the ECO's router), project checks pass
     - +0.395 (sign-off, slow)
     - 0.0
     - +0.090 (sign-off, fast)
     - 0 at global route, 0 markers after detailed route and both ECO rounds
     - 0 on ``dcr``; one antenna net on both revision B levels
     - 1.093 (51.9%)
     - ``release-1.4.2.rst``
   * - release-1.4.2
     - e117058
     - ``make signoff`` from a fresh clone: GDS, views, three whole sign-off runs with ``--record`` (all SIGNOFF PASS, 66.25 mW), project checks
     - +0.395 (sign-off, slow)
     - 0.0
     - +0.090 (sign-off, fast)
     - 0 at global route, 0 markers after detailed route and both ECO rounds
     - 0 (DRC, LVS, router, antenna)
     - 1.093 (51.9%)
     - ``release-1.4.2.rst``
   * - repeat-1.4.2
     - eaa9648
     - ``make final views`` and both revision B variants, to revision B's final netlists, at 8 threads (no sign-off run): the same global route and clock stage as ``release-1.4.2``, and the netlists on which the new revision B checks were first run
     - +0.039 (global route, flow estimate)
     - 0.0
     - +0.079 (global route)
     - 0 at global route
     - 
     - 
     - ``release-1.5.rst``
   * - gr-1.5
     - c51ba5d
     - synthesis to global route at 4 threads, RTL of release 1.5
     - +0.044 (after repair, flow estimate)
     - 0.0
     - +0.073
     - 0 at global route (247 nets on the detour list)
     - 
     - 
     - ``release-1.5.rst``
   * - release-1.5
     - afbc5f2
     - ``make signoff`` from a fresh clone: GDS, views, three whole sign-off runs with ``--record`` (all SIGNOFF PASS, 67.87 mW), project checks
     - +0.348 (sign-off, slow)
     - 0.0
     - +0.093 (sign-off, fast)
     - 0 at global route, 0 markers after detailed route and both ECO rounds
     - 0 (DRC, LVS, router, antenna)
     - 1.117 (52.6%)
     - ``release-1.5.rst``
   * - gr-1.6a
     - 
     - synthesis to the clock stage at 4 threads, first version of the pass-1 candidates (weights taken at the candidate's centre, not committed)
     - -0.547 (clock stage, flow estimate)
     - -26.9
     - +0.071
     - 
     - 
     - 
     - ``release-1.6.rst``
   * - gr-1.6
     - 34a65c1
     - synthesis to global route at 4 threads, RTL of ``release-1.6``
     - +0.055 (after repair, flow estimate)
     - 0.0
     - +0.080
     - 0 at global route (255 nets on the detour list)
     - 
     - 
     - ``release-1.6.rst``
   * - signoff-34a65c1
     - 34a65c1
     - ``make signoff`` from a fresh clone, stopped during revision A's DRC: ``lock`` failed on 16 changed schedule files, every other check run so far passed
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release-1.6.rst``
   * - release-1.6
     - 735add8
     - ``make signoff`` from a fresh clone: revision A signed off (SIGNOFF PASS, 29 checks, 67.97 mW); the full revision B's ECO stopped on an antenna rule; clock skew and the RTL reset check failed; the flag-only variant signed off afterwards by hand (``make signoff-flag``: SIGNOFF PASS, 30 checks)
     - +0.131 (sign-off, slow)
     - 0.0
     - +0.098 (sign-off, fast)
     - 0 at global route, 0 markers after detailed route and both ECO rounds
     - 0 (DRC, LVS, router, antenna)
     - 1.133 (53.0%)
     - ``release-1.6.rst``
   * - release-1.7a
     - dc7c7f6
     - ``make signoff`` from a fresh clone, stopped by hand during revision A's last ECO round, when the revision B antenna repair was changed; its netlist, placement and tree are those of ``release-1.7`` (442 delay cells)
     - 
     - 
     - 
     - 0 at global route (240 nets on the detour list)
     - 
     - 
     - ``release-1.7.rst``
   * - antenna-1 to antenna-4
     - 
     - ``eco/strong_pair.tcl`` alone on release 1.6's final database at 3 or 4 threads, each a different repair of the strong-pair antenna (not committed): routing again on Metal2-Metal4 then Metal2-Metal3, on Metal4-Metal5 then Metal2-Metal4, a swap for the nearest inverter, a top routing layer for the router; all stopped on the rule (Metal3 ratio 247.9 to 248.7) or on DRT-0510
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release-1.7.rst``
   * - antenna-5
     - 255cdb3
     - ``eco/strong_pair.tcl`` alone on release 1.6's final database at 4 threads, spare swapped for the one nearest the strong-pair flop: no antenna violation, 0 router markers
     - 
     - 
     - 
     - 
     - 0 markers
     - 
     - ``release-1.7.rst``
   * - release-1.7
     - 255cdb3
     - ``make signoff`` from a fresh clone: revision A fails sign-off on one antenna violation (28 of 29 checks pass); both revision B variants signed off (SIGNOFF PASS, 30 checks each) with every project check passing; clock skew, utilization and delay-cell bar missed
     - +0.238 (sign-off, slow)
     - 0.0
     - +0.104 (sign-off, fast)
     - 0 at global route, 0 markers after detailed route and both ECO rounds
     - 1 antenna violation (DRC, LVS and router clean)
     - 1.219 (55.3%)
     - ``release-1.7.rst``
   * - final-1.7
     - 
     - revision A's last ECO round again on a copy of ``release-1.7``'s databases at 8 threads, with the antenna net routed again below Metal5 inside the round (not committed): same route, ratio 519.97, stopped
     - 
     - 
     - 
     - 
     - 1 antenna violation
     - 
     - ``release-1.7.rst``
   * - place-37a
     - 
     - ``make place`` in the project's checkout at 8 threads, vote key and bank compare in the range-test stage (not committed)
     - -0.650 (placement estimate, 18 failing)
     - 
     - 
     - 
     - 
     - 0.982 (55.4%, 71,725 cells in synthesis)
     - ``release-1.8.rst``
   * - place-37b
     - 
     - as ``place-37a``, bank and key a stage earlier with the displacement (not committed)
     - -0.008 (placement estimate, 5 failing)
     - 
     - 
     - 
     - 
     - 1.023 (56.5%, 74,778 cells)
     - ``release-1.8.rst``
   * - place-37
     - 29e7b16
     - as ``place-37a``, bank a stage earlier and the key beside the range test, orders of the first two pick rounds registered
     - +0.215 (placement estimate)
     - 0.0
     - 
     - 
     - 
     - 1.001 (55.4%, 73,099 cells)
     - ``release-1.8.rst``
   * - release-1.8a
     - 6667a77
     - ``make signoff`` from a fresh clone, stopped after 674 s by the clock stage's own error on an SRAM lead of 1.025 ns against 1.113 ns with a tolerance of 0.05 ns
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release-1.8.rst``
   * - release-1.8b
     - d3470a6
     - ``make signoff`` from a fresh clone, stopped by hand in its clock stage after about 9 minutes, to take in two new cases
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release-1.8.rst``
   * - release-1.8
     - 8cf9d85
     - ``make signoff`` from a fresh clone, 12,870 s: all three levels SIGNOFF OPEN on the locked ``rowvote`` word alone; skew, SRAM lead, delay-cell bar and utilization missed
     - +0.409 (sign-off, slow)
     - 0.0
     - +0.096 (sign-off, fast)
     - 0 at global route
     - 0 (DRC, LVS, router, antenna)
     - 1.282 (57.0%)
     - ``release-1.8.rst``
   * - mutants-37
     - 8cf9d85
     - ``signoff run --only lock,design,bench,coverage,mutants`` on a scratch copy whose ``rowvote`` expectation was written again by the generator: coverage passes, survivors 7, 24, 92, 95 and 102 (28 of 30, 17 of 20)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release-1.8.rst``
   * - route-40
     - a90b751
     - the strict antenna check on ``release-1.9``'s routed database before the ECO rounds, streamed by hand (6 threads, 1,294 s): no SRAM net, one standard-cell net at a Metal2 ratio of 219.3 that ``check_antennas`` also reported
     - 
     - 
     - 
     - 
     - 1 antenna net (strict deck and router)
     - 
     - ``release-1.9.rst``
   * - release-1.9
     - a90b751
     - ``make signoff`` from a fresh clone, 11,123 s: all three levels SIGNOFF OPEN on the locked ``rowvote`` word alone; strict antenna check 0 markers at all three levels; skew, SRAM lead, delay-cell bar and utilization missed
     - +0.268 (sign-off, slow)
     - 0.0
     - +0.096 (sign-off, fast)
     - 0 at global route
     - 0 (DRC, LVS, router, antenna, strict antenna deck)
     - 1.289 (57.1%)
     - ``release-1.9.rst``
   * - release-2.0
     - 5c84c01
     - ``make signoff`` from a fresh clone with the corrected ``rowvote`` case: revision A SIGNOFF PASS (29), bench 15 of 15, gatesim 22 of 22, coverage and mutants pass (28 of 30, 17 of 20); strict antenna 0 markers; the clock check failed on the unlisted ``shift`` items (listed at ``f1238bc``); revision B verdicts not in when recorded
     - +0.268 (sign-off, slow)
     - 0.0
     - +0.096 (sign-off, fast)
     - 0 at global route
     - 0 (DRC, LVS, router, antenna, strict antenna deck)
     - 1.289 (57.1%)
     - ``release-2.0.rst``
