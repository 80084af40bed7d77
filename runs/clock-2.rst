Clock-tree balance, second round
================================

The balanced tree of ``runs/clock-1.rst`` still missed skew (0.541 ns) and insertion (2.991 ns). Every run below starts from the same stitched placement (synthesis through ``3_stitch`` of commit ``8c32ded``), reruns only ``flow/dcr/clock.tcl`` and is measured with ``scripts/check_clock_tree.py`` on the placement estimate at the slow corner in ``func`` mode.

Causes found
------------

* About 0.4 ns of the register latency was a buffer every 200 um along the trunk. At 600 um the raw tree spans 1.86 to 2.43 ns.
* Moving late gates and leaves up the tree added wire and load to the nets above them, so every round of balance made other branches later (2.43 ns raw, 2.76 ns after three rounds).
* The balance treated any net with registers on it as a leaf. A few upper nets of the tree drive registers as well as further buffers, and the pads put in front of them for those registers delayed whole subtrees that were already late, such as the dot-list output registers (``u_dotlist.out_q``) in the south-west corner:

  ::

     round 0  u_dotlist.out_q[9] 2.371 ns: clkbuf_leaf_664 <- clkbuf_7_0__f <- clksplit_9
     round 1  u_dotlist.out_q[9] 2.511 ns: clkbuf_leaf_664 <- clkbuf_7_0__f <- clk_pad_140 <- clksplit_9

* The delay ahead of the whole register tree that sets the SRAM lead was a ``buf_2`` of about 0.3 ns, which overshot. Each overshoot was answered with a delay ahead of the SRAM branch, and the register mean ended 0.3 ns higher than the lead needed.
* Pads were counted at 0.1 ns each and rounded, and took 0.10 to 0.14 ns, so early leaves overshot the target.

Fixes
-----

The trunk takes a buffer every 600 um. The balance adds delay cells only, counted at 0.13 ns and rounded down, over three rounds, up to a target at the 99.5th percentile of the raw arrivals. A gated branch is padded by its latest register. On a net that also feeds further buffers, only its own early registers are padded. The lead is set with ``buf_8`` cells, and the lead target is 1.08 ns.

Results
-------

=======================================================  ========  =========  ==============  ======
run                                                      skew      insertion  SRAM lead       setup
=======================================================  ========  =========  ==============  ======
``clock-1`` (200 um trunk, moves and pads)               0.541 ns  2.991 ns   0.928-1.051 ns  +0.198
600 um trunk, late leaves moved as well (``B``)          0.535     2.892      0.998-1.121     +0.193
``B`` with far load groups behind own buffers            0.737     3.091      0.885-1.118     +0.247
pads at 0.13 ns rounded down, target 97th percentile     0.790     2.735      0.897-1.138     +0.123
the same without moves                                   0.487     2.603      0.807-1.043     +0.127
mixed nets padded at their own registers (``N``)         0.309     2.605      0.992-1.115     +0.153
the same, target at the 99.5th percentile (``clock-2``)  0.201     2.508      0.981-1.104     +0.140
the same with a window of 0.07 ns                        0.254     2.562      1.004-1.128     +0.105
=======================================================  ========  =========  ==============  ======

Buffers in front of far load groups (third row) made those groups later on the platform's clock-wire RC and were dropped. The limits are 0.300 ns of skew, 2.5 ns of insertion and 0.9 to 1.2 ns of lead.
