Clock-gate copies and group padding
===================================

These runs tried to remove the early gate clocks behind ``route-2``'s worst setup endpoints (a vote-lane gate clocked 0.87 ns before the launching register) and to balance the tree closer. Each ran the flow from synthesis to the tree, on the placements of commits ``6c87ab9`` (8 threads) and ``9463349`` (6 threads), and was judged on the tree stage's placement estimate at slow. None of these changes is in the flow now.

======================================================  ======================  ====================  =====================
clock stage                                             registers before pads   after three rounds    delay cells
======================================================  ======================  ====================  =====================
copies of every gate with over 7 registers (390), 8 th   1.710 to 2.206 ns       2.047 to 2.252 ns     1,807
same, 6 threads, pixel registers held at the pins        1.768 to 2.627 ns       2.326 to 2.737 ns     not kept
copies only where the enable had under 3 ns (91)         2.002 to 2.861 ns       2.367 to 2.969 ns     4,037
copies of every gate, pads by group arrival              1.768 to 2.627 ns       2.321 to 2.946 ns     5,268
======================================================  ======================  ====================  =====================

The latest registers in the 6-thread runs were the dot-list output registers ``u_dotlist.out_q`` at the west corners. They sit on a clock net that also feeds further buffers, far from its driver, and the balance padded them by the mean of the whole net, which was early:

::

   wire20087/X (sg13g2_buf_16)       2.173
   clk_direct_1234_0/X (sg13g2_buf_2)  2.849   (0.68 ns with the long wire)
   u_dotlist.out_q[31]/CLK           2.974

Padding each group of such a net by its own arrival stopped that, but it padded many more groups, and their pads overshot (2.946 ns). The routed run of the first row (``route-4``) showed that the copies did not help the enables either: their clock still arrived 0.72 ns before the launching register's, and the broadcast enables with four times the loads were buffered into long chains. The flow keeps the tree of ``route-3`` with its balance by leaf mean, and the skew and insertion targets stay open in ``signoff/pending`` with the figures of the routed run.
