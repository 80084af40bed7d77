First synthesis and the vote depth
==================================

The first synthesis of the whole RTL (flow ``make synth``, slow Liberty, delay-mapping ABC script, units kept as boundaries for counting) gave 68,013 cells at ``VOTE_DEPTH`` 32, buffers and ties aside, against the estimate of 31,000. At depth 24 it gave 61,948 cells and 7,135 flops. The vote array scales by about 760 cells a lane, so no depth from 24 to 48 comes near 31,000, and 24 is the nearest. The model and the cases were regenerated at depth 24, and every code frame still decodes.

=====================  ===========  =====  ====================
unit                   cells (d24)  flops  estimate of the plan
=====================  ===========  =====  ====================
vote array             18,685       1,342  12,200
transform              8,930        848    3,500
dot list               6,889        1,225  2,400
detector lanes (four)  15,515       994    5,200
peak search            2,577        346    1,200
sampler                2,432        474    1,200
registers and port     2,347        512    900
other units            4,573        1,394  4,800
total                  61,948       7,135  31,000
=====================  ===========  =====  ====================

The overrun comes from four places. Each detector lane is pipelined in several stages for 8.51 ns and carries 24 eight-bit comparators for the minimum test and the two offset ratios. The transform has four 18 by 13 multipliers and a sequential divider. The dot list keeps its 32-entry FIFO of 35-bit entries in flip-flops with a read multiplexer. The delay-mapping ABC script adds about a fifth to the area against an area mapping, and the closing notes of the sign-off command found the area mapping too slow on this kit. None of these was cut, because each serves the function. The size check's ceiling of 1.5 times 62,000 cells is not at risk.

Not checked in this run: timing, which starts at placement.
