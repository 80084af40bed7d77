Cumberland-DCR specification
============================

Cumberland-DCR reads printed dot codes from the pixel stream of a packaging-line camera. Pixels arrive four per cycle on a 32-bit stream at the west edge. A detector finds dark dots, a decoder fits a lattice to them, samples the lattice sites and sends the code on a 32-bit result stream at the east edge. A register port on the north edge, in its own clock domain, holds thresholds and status. The block is built flat as one level, ``dcr``, with top module ``dcr_top``, in IHP SG13G2.

The ports, stream protocols, result record and register map are in the interface description (``interface.rst``). This document fixes the function bit for bit, the pipeline, the clocks and resets, the floorplan and the sizes and margins that follow from them. The reference model in ``model/`` is written from it.

Frames and lines
----------------

A frame is a sequence of lines, and a line is a sequence of beats of four pixels. Pixel 0 of a beat, in ``pix_data[7:0]``, is the leftmost. A beat is accepted in a cycle in which ``pix_valid`` and ``pix_ready`` are both high.

=========================================================================  ======================================================================
item                                                                       rule
=========================================================================  ======================================================================
line length                                                                2 to 256 beats (8 to 1,024 pixels), the same for every line of a frame
frame height                                                               5 to 1,024 lines. Lines from 1,024 on are accepted and not tested
frame start                                                                an accepted beat with ``pix_sof`` while no frame is open
line end                                                                   an accepted beat with ``pix_eol``, or with ``pix_eof``
frame end                                                                  an accepted beat with ``pix_eof``
outside a frame                                                            beats without ``pix_sof`` are accepted and discarded
``pix_sof`` in a frame ignored, and the beat is taken as an ordinary beat
=========================================================================  ======================================================================

Frames fill the two dot lists in turn, starting with list 0 after reset. The smallest legal frame has 2 beats by 5 lines and tests one line of four centres.

Dot detection
-------------

Write ``P[y][x]`` for the pixel of line ``y`` and column ``x`` of the frame, both counted from 0. A centre ``(xc, yc)`` is tested when ``2 <= xc <= 4W - 3`` and ``2 <= yc <= min(H, 1024) - 3``, where ``W`` is the line length in beats and ``H`` the frame height. Its window holds the 25 pixels ``p(dy, dx) = P[yc + dy][xc + dx]`` for ``dy, dx`` in -2 to 2. Windows that reach beyond the frame are never tested, so no pixel of an earlier frame or an unwritten SRAM word is ever used.

Every figure below is an unsigned or two's-complement integer, and ``>>`` is an arithmetic shift (a floor).

=========  ========================================================================================================================================================================
name       definition
=========  ========================================================================================================================================================================
``ring``   sum of the 16 pixels with ``max(|dx|, |dy|) = 2``, shifted right by 4
``core``   ``(7 * S) >> 6``, with ``S`` the sum of the 9 pixels with ``max(|dx|, |dy|) <= 1``
``D``      ``ring - core``, signed
candidate  ``D >= T_contrast`` (``DETECT[7:0]``)
minimum    ``p(0,0) < p(dy,dx)`` for the 12 neighbours before the centre in raster order (``dy < 0``, or ``dy = 0`` and ``dx < 0``), and ``p(0,0) <= p(dy,dx)`` for the 12 after it
dot        a tested centre that is a candidate and a minimum
contrast   ``D >> 1``, 7 bits
strong     ``D >= T_strong`` (``DETECT[15:8]``)
=========  ========================================================================================================================================================================

The minimum breaks ties by position, so two dots are always at least three pixels apart in ``x`` or in ``y``. A beat therefore yields at most two dots, at pixels 0 and 3.

The sub-pixel offset comes from the darkness ``w(dy, dx) = max(0, ring - p(dy, dx))`` of the nine core pixels. With ``Nx`` the sum of ``w(dy, 1) - w(dy, -1)`` over ``dy``, ``Ny`` the sum of ``w(1, dx) - w(-1, dx)`` over ``dx``, and ``Den`` the sum of all nine, each offset in quarter pixels is

* 0 where ``8 * |N| < Den``,
* 1 with the sign of ``N`` where ``8 * |N| < 3 * Den``,
* 2 with the sign of ``N`` otherwise.

A zero ``N`` counts as positive. It reaches the last two cases only when ``Den`` is 0, which needs a contrast threshold of about 4 or less, and then gives +2.

The dot's position is ``x = 4 * xc + qx`` and ``y = 4 * yc + qy`` in quarter pixels (10.2 fixed point, 12 bits each).

Dot record
----------

=====  =====================
bits   field
=====  =====================
31:20  ``x``, quarter pixels
19:8   ``y``, quarter pixels
7:1    contrast
0      strong
=====  =====================

Dot list
--------

Dots enter the list in raster order of their centres: by line, then by column. A list holds at most 512 dots. A dot found when the frame's list already holds 512 is dropped, the count stays at 512 and the frame's list-full flag is set.

The dots of a beat go into a 32-entry FIFO in front of the list SRAM, which takes one write a cycle. Each FIFO entry carries its list number. ``pix_ready`` is low in every cycle that follows a cycle in which the FIFO held 16 entries or more. At most ten tests (nine beats and one line flush) reach the FIFO after it holds 16 entries, one more than without the line buffer's input stage, and the FIFO gains at most one entry a cycle while it drains, so it peaks at 26 entries and no dot is lost in it.

An end-of-frame marker follows the frame's last beat through the detector and the FIFO. The list is handed to the decoder when the marker leaves the FIFO, with its list number, dot count and list-full flag. The decoder never reads the list that the detector is filling, because ``pix_ready`` stays low after an accepted ``pix_eof`` until the list that the next frame will fill is free: neither waiting for the decoder nor being decoded.

Decoder
-------

The decoder takes handed lists in order, one at a time. A decode runs up to three vote passes (``CONTROL[1:0]``, where 0 acts as 1), a transform and a sampling step, and ends when the result record has been sent.

Vote pass
~~~~~~~~~

Every pass starts by clearing both histogram banks. A bank holds 1,024 bins of 16-bit counts, two to a 32-bit word: bin ``b`` lies in word ``b >> 1``, bits 15:0 for an even ``b`` and 31:16 for an odd one.

The list is read in order. Dot ``n`` is compared with each of its ``VOTE_DEPTH`` (24) most recent predecessors ``m = n-1, n-2, ...`` (those that exist). For each pair:

1. ``(dx, dy) = (x_n - x_m, y_n - y_m)`` in quarter pixels.
2. The pair qualifies only if ``V_min <= |dx| + |dy| <= V_max`` (``VOTE_RANGE``).
3. The bank is 0 where ``|dx| >= |dy|`` and 1 otherwise. Bank 0 negates the displacement where ``dx < 0``, bank 1 where ``dy < 0``. The primary component ``dp`` is then ``dx`` in bank 0 and ``dy`` in bank 1, and the secondary ``ds`` is the other.
4. The bin is ``b = by * 32 + bx``. In pass 1, ``bx = dp >> 2`` and ``by = (ds >> 2) + 16``, and the pair qualifies only where ``1 <= dp <= 127`` and ``-64 <= ds <= 63``. In passes 2 and 3, ``bx = dp - op`` and ``by = ds - os``, with the window origin of the bank given below, and the pair qualifies only where both lie in 0 to 31.

Of the qualified pairs of a dot, each bank counts the two shortest and drops the rest. The length is the key ``(2 * max(|dx|, |dy|) + min(|dx|, |dy|)) >> 3``, in pixels, and of two pairs with equal keys the nearer predecessor (the larger ``m``) comes first. The key lies within 1.0 to 1.12 times the Euclidean length, so it tells a vector of the code from every other lattice vector in its bank, which is at least 1.41 times as long, at any turn. In raster order a dot's nearest predecessors lie on its own line and the lines just above, so in a turned code the nearest pairs in list order are those that span the fewest lines, such as ``a - b`` or ``2a - b``, and under a wide range they would take both votes from the code's own vector. Each counted pair adds 1 to its bin. The increment is an operand of two bits that is tied to 1 in revision A. Revision B makes it 2 where both dots of the pair are strong, so the vote array carries that strong-pair bit to the increment stage, and both revisions count such votes in ``STRONG_VOTES``.

Bank 0 collects displacements along the code's rows and bank 1 those along its columns. Neighbours along a row therefore never take the vote of a column neighbour. A displacement near 45 degrees is split between the banks, however: ``(4k, 4k)`` votes in bank 0 and ``(4k, 4k + 1)`` in bank 1, and in pass 1 both fall into bins of the same values. Where both banks peak there, the two vectors of pass 1 are parallel or nearly so. When their means are equal, ``a = b``, ``det`` is 0 and a decode of one pass ends with status ``no lattice``. Passes 2 and 3 bin the two sides of the diagonal apart, so their vectors differ by about a quarter pixel and ``det`` stays small and positive.

Peak and vector
~~~~~~~~~~~~~~~

After the votes, each bank is read in bin order and its peak is the first bin with the highest count. A peak count of 0 in either bank ends the decode with status ``no lattice``.

In pass 1 the scanned peak need not be a vector of the code. A range that admits twice the pitch gives the vector and its double about the same count, because a dot's two shortest qualified pairs along a column are one pitch long and two. A range that admits the diagonals gives them as many votes as the vectors, and the reset ``VOTE_RANGE`` (6 to 18 px) admits the diagonals of codes up to about 9 px pitch. In an upright code the diagonals ``(p, p)`` and ``(p, -p)`` vote in bank 0. In a code turned by a few degrees, ``b - a`` or ``a + b`` falls in bank 1, or ``a - b`` or ``a + b`` in bank 0.

So in pass 1, with both peak counts above 0, the search goes on through candidate bins. A candidate's box is its bin and those of its eight neighbours that lie inside the 32 by 32 bins. The box is taken where twice the sum of its counts is at least the peak count that it is tested against, and the peak then moves to the highest bin of the box (the first in bin order on a tie), with that bin's count. The whole box is tested because quantization splits a vector's votes over two bins. Both banks are searched side by side, each through its own candidates, in two steps:

#. Part bins. Each bank's scanned peak ``(px, py)`` with count ``c`` is tested against the bins ``(px // k, (py - 16) // k + 16)`` (floor division) for ``k`` from 2 to 7, each box against ``c``. Of the boxes that are taken, that of the largest ``k`` moves the peak. Such a bin holds the votes of the displacement divided by ``k``, which a code's lattice only fills where the peak is a multiple of its vector.
#. Basis rounds. A peak bin ``(x, y)`` stands for its centre, the displacement ``(8x + 3, 8(y - 16) + 3)`` in 1/8 pixel in bank 0 and ``(8(y - 16) + 3, 8x + 3)`` in bank 1. There are two rounds. In each, ``P`` is the bank's peak and ``Q`` the other bank's, both as they stand at the start of the round, and each bank tries the candidates ``(i P + j Q) / n`` of the table below in order, by component with floor division. A candidate is brought into the bank's half as in step 3 of the vote pass (negated where ``dx < 0`` in bank 0 and where ``dy < 0`` in bank 1, with primary ``dp`` and secondary ``ds``), and its bin is ``(dp >> 3, (ds >> 3) + 16)``. It counts only where ``1 <= dp >> 3 <= 31``, ``-16 <= ds >> 3 <= 15`` and ``|ds >> 3| <= dp >> 3``, and where ``dp^2 + ds^2`` is less than the squared length of ``P`` and of every candidate that the bank has already taken in the round. Its box is tested against the bank's peak count after step 1.

===========  ==========================================================================================
round        candidates, in order
===========  ==========================================================================================
1            ``P - Q``, ``P + Q``, ``(P + Q) / 2``, ``(P - Q) / 2``, ``(P + Q) / 3``, ``(P - Q) / 3``, ``(2P + Q) / 5``, ``(2P - Q) / 5``
2            ``P - Q``, ``P + Q``, ``(P + Q) / 2``, ``(P - Q) / 2``
===========  ==========================================================================================

The two peaks are lattice vectors of the code, and they span a lattice whose cell is 1, 2, 3 or 5 times the code's. A pair of diagonals such as ``a - b`` and ``a + b`` gives the vectors by its halves, and a pair such as ``2a - b`` and ``a + b``, which a code turned by 10 to 35 degrees often gives, by its thirds (``a = (P + Q) / 3``). Where the first round moves one bank to a vector of the code, the second round takes the other bank to the other vector by a sum or difference. Lengths are compared in Euclidean measure from the bins' centres. Every other lattice vector is at least 1.41 times as long as the code's vectors, while a bin's centre lies less than 0.54 pixel from the votes that it holds, so a vector of the code is never replaced by a longer lattice vector such as ``a + b`` near 45 degrees.

``PEAK_BIN1`` and ``PEAK_COUNT1`` are written once, when the whole search of pass 1 (scan, part bins and basis rounds) has ended, and the vector of pass 1 is taken around the final peak. A pass 1 that ends with a peak count of 0 writes them when its scan ends. Passes 2 and 3 test no candidates, because their windows reach 4 pixels from the last vector and a multiple, sum or difference of the vectors lies at least one pitch away. They write their peak registers when their scans end.

The vector of the bank is the count-weighted mean of the values of the peak bin and its eight neighbours (those inside the 32 by 32 bins), in 1/64 pixel:

====  ==================  =======================
pass  primary value       secondary value
====  ==================  =======================
1     ``64 * bx + 24``    ``64 * (by - 16) + 24``
2, 3  ``16 * (op + bx)``  ``16 * (os + by)``
====  ==================  =======================

Each mean is ``floor((2 * num + den) / (2 * den))``, with ``num`` the sum of count times value and ``den`` the sum of counts. It is rounded to the nearest 1/64 pixel, halves upwards. Vector ``a = (ax, ay)`` comes from bank 0, whose primary is ``x``, and ``b = (bx, by)`` from bank 1, whose primary is ``y``.

The window origin of a bank for the next pass is its vector rounded to quarter pixels, less 16: ``op = ((vp + 8) >> 4) - 16`` and ``os = ((vs + 8) >> 4) - 16``, with ``vp`` and ``vs`` the vector's primary and secondary components. Passes 2 and 3 so count every quarter-pixel displacement within 4 pixels of the last vector in a bin of its own. The nine bins hold only the votes within a quarter pixel of the peak bin on each side, so where the displacements spread wider, as they do for wide dots, the mean is cut off on one side and drawn towards the peak bin. The error grows with a site's distance from dot 0. The bins of pass 1 are a pixel wide, and a bin's value lies up to 3/8 pixel from the displacements that it holds, so with one pass site 15 of an upright 16 by 16 code at 10 px pitch lands about half a site short, and the code is not read.

With three passes and a vote range that admits the row and column neighbours alone, a 16 by 16 code of 6 to 16 px pitch is read where its dots have a spread (Gaussian sigma) of 0.4 to 0.8 px, and smaller codes take wider dots. Beyond that most decodes that fail end with status ``orientation`` or ``size``, but a record can also carry status ``decoded`` with wrong bits. The reference model gives these rates (``python3 tests/spread_trials.py``) on frames drawn like the testbench's code cases (dots 150 to 170 deep on a background of 200, pixel noise of sigma 3, contrast threshold 14), in random orientations. The R-1 code has the vectors of design review row R-1, (6.11, -0.11) and (0.11, 6.11) px, and the random codes a pitch of 6 to 16 px, turned by up to 15 degrees.

=========  ======  =========  ==========  ===============  ==============
code       ``N``   passes     spread, px  decoded          wrong bits
=========  ======  =========  ==========  ===============  ==============
R-1        16      1          0.7 to 0.8  0 of 200         0
R-1        16      3          0.4 to 0.6  200 of 200       0
R-1        16      3          0.7 to 0.8  1,000 of 1,000   0
R-1        16      3          0.8 to 0.9  892 of 1,000     2
R-1        16      3          0.9 to 1.2  645 of 1,000     0
R-1        8       3          1.2 to 1.5  200 of 200       0
random     16      3          0.4 to 0.6  399 of 400       0
random     16      3          0.7 to 0.8  400 of 400       0
random     16      3          0.9 to 1.0  342 of 400       1
random     16      3          1.2 to 1.5  220 of 400       0
random     8       3          1.2 to 1.5  345 of 400       0
=========  ======  =========  ==========  ===============  ==============

With the pass-1 search and the shortest-pair vote, a range that also admits multiples, sums or differences of the vectors reads 16 by 16 codes with a spread of 0.6 to 0.8 px about as well as a range of the neighbours alone. That holds for the reset ``VOTE_RANGE`` at 6 to 9 px, for 30 to 90 quarter pixels at 10 px and for 6 to 24 px at 6 to 7 px. The reference model gives these rates (``python3 tests/peak_trials.py``) on frames drawn in the same way, with three passes and a spread of 0.8 px for the upright codes and 0.6 to 0.8 px for the turned ones, turned either way. The columns give the scanned peak alone, the part bins alone and both steps, all with the shortest-pair vote, then both steps with the two nearest pairs in list order voting, and both steps under a ``VOTE_RANGE`` of 0.8 to 1.4 pitches, which admits the neighbours alone. Most codes that both steps miss are turned by 40 to 45 degrees, where both vectors lie close to the banks' boundary, and they end with status ``size``, ``orientation`` or ``no lattice``. There the shortest-pair vote reads 6 codes fewer than list order at 6 to 9 px under the reset range (839 against 845, 15 more of its misses end with ``no lattice``) and more at 10 px and at 6 to 7 px. One decode of the 6 to 7 px codes at 40 to 45 degrees carries wrong bits in each of the last three columns, and one at 10 px under the neighbours' range. No other decode does.

======================================  ======================  =====  ============  =========  ==========  ==========  =================
code                                    ``VOTE_RANGE``, 1/4 px  codes  scanned peak  part bins  both steps  list order  neighbours' range
======================================  ======================  =====  ============  =========  ==========  ==========  =================
upright, 10 px, half the sites dark     30 to 90                300    192           222        300         300         300
upright, 10 px, half the sites dark     30 to 84                300    192           222        300         300         300
upright, 7 px, half the sites dark      24 to 72 (reset)        300    176           207        299         299         299
upright, 7 px, 30 to 45% of sites dark  24 to 72 (reset)        300    135           193        297         297         297
turned 0 to 10 degrees, 6 to 9 px       24 to 72 (reset)        1,000  414           453        997         997         997
turned 10 to 20 degrees, 6 to 9 px      24 to 72 (reset)        1,000  389           414        999         999         999
turned 20 to 30 degrees, 6 to 9 px      24 to 72 (reset)        1,000  380           391        996         996         996
turned 30 to 35 degrees, 6 to 9 px      24 to 72 (reset)        1,000  442           444        1,000       1,000       999
turned 35 to 40 degrees, 6 to 9 px      24 to 72 (reset)        1,000  347           357        998         998         989
turned 40 to 45 degrees, 6 to 9 px      24 to 72 (reset)        1,000  300           312        839         845         783
turned 30 to 35 degrees, 10 px          30 to 90                1,000  709           709        1,000       1,000       1,000
turned 35 to 40 degrees, 10 px          30 to 90                1,000  333           333        1,000       1,000       991
turned 40 to 45 degrees, 10 px          30 to 90                1,000  406           406        916         908         687
turned 0 to 10 degrees, 6 to 7 px       24 to 96                1,000  414           465        996         996         996
turned 10 to 20 degrees, 6 to 7 px      24 to 96                1,000  363           416        997         962         997
turned 20 to 30 degrees, 6 to 7 px      24 to 96                1,000  365           397        998         993         998
turned 30 to 40 degrees, 6 to 7 px      24 to 96                1,000  373           408        998         923         984
turned 40 to 45 degrees, 6 to 7 px      24 to 96                1,000  248           315        807         785         692
======================================  ======================  =====  ============  =========  ==========  ==========  =================

Lattice inverse
~~~~~~~~~~~~~~~

After the last pass, with ``det = ax * by - bx * ay``:

* ``det <= 0`` ends the decode with status ``no lattice``,
* ``recip = floor(2**44 / det)``,
* ``m00 = (by * recip) >> 20``, ``m01 = (-bx * recip) >> 20``, ``m10 = (-ay * recip) >> 20``, ``m11 = (ax * recip) >> 20``,
* an ``m`` outside ``-2**17`` to ``2**17 - 1`` ends the decode with status ``no lattice``.

The ``m`` are therefore held in 18 signed bits, and ``fi`` and ``fj`` fit 32. With ``|a|`` and ``|b|`` the vector lengths and ``theta`` the angle between them, ``|m|`` is at most ``2**18 / (min(|a|, |b|) * sin(theta))`` with the lengths in pixels, so every ``m`` fits where both vectors are at least 4 pixels long and the sine of the angle between them exceeds one half. Nearly parallel vectors, which cluttered frames can give, end the decode.

Transform and site map
~~~~~~~~~~~~~~~~~~~~~~

Bank 0 is cleared again and holds the site map: 128 by 128 bits, site ``(i, j)`` at bit ``(i + 64) & 31`` of word ``(j + 64) * 4 + ((i + 64) >> 5)``. Dot 0 of the list is the origin. For every dot ``n``, with ``dx = x_n - x_0`` and ``dy = y_n - y_0``:

* ``fi = m00 * dx + m01 * dy`` and ``fj = m10 * dx + m11 * dy``, in units of ``2**-20`` site,
* ``i = (fi + 2**19) >> 20`` and ``j = (fj + 2**19) >> 20``,
* the dot is on the lattice if both remainders ``fi - (i << 20)`` and ``fj - (j << 20)`` lie in ``-2**18`` to ``2**18``, and in range if ``i`` and ``j`` lie in -64 to 63.

A dot on the lattice and in range sets its site bit and widens the bounding box ``imin, imax, jmin, jmax``. Other dots are ignored. The code size ``N`` is ``CODE_SIZE[4:0]``, limited to 4 to 16. A box that is not ``N`` by ``N`` ends the decode with status ``size``.

Sampling and orientation
~~~~~~~~~~~~~~~~~~~~~~~~

The sampled grid is ``G[r][c]``, the site bit of ``(imin + c, jmin + r)`` for ``r`` and ``c`` in 0 to ``N - 1``: a 1 is a dot. ``R[r]`` is the parity of the missing dots (zeros) of row ``r`` and ``C[c]`` that of column ``c``.

A printed code is laid out so that, in its own orientation, row 0 and column 1 have an odd number of missing dots and every other row and column an even number. Eight orientations ``o = 4 * swap + 2 * flip_r + flip_c`` are tried. With ``e(k)`` the vector that is 1 at ``k`` alone, orientation ``o`` matches where

* without swap, ``R = e(flip_r ? N-1 : 0)`` and ``C = e(flip_c ? N-2 : 1)``,
* with swap, ``C = e(flip_r ? N-1 : 0)`` and ``R = e(flip_c ? N-2 : 1)``.

For ``N >= 4`` at most one orientation can match a code. Where none or more than one matches, the decode ends with status ``orientation``. The code in its own orientation is ``K[r][c] = G[rho][gamma]``, with ``u = flip_r ? N-1-r : r``, ``v = flip_c ? N-1-c : c`` and ``(rho, gamma) = swap ? (v, u) : (u, v)``. Code bit ``k`` is ``K[k / N][k % N]``, and code word ``w`` carries bits ``32w`` to ``32w + 31``, the first in bit 0. The last word is padded with zeros.

Result
~~~~~~

Every decode sends one record: a header word and, with status ``decoded``, the ``ceil(N*N / 32)`` code words. The header's layout and the status codes are in the interface description.

Decode schedule
~~~~~~~~~~~~~~~

``decode_cycles`` counts from the cycle after a frame's last beat is accepted to the cycle in which that frame's last result word is accepted, with ``res_ready`` held high and the decoder idle when the frame ends.

The worst case is a full list in which every dot but the first two has more than one qualified pair in a bank in each of three passes, and whose code still decodes, so that every step runs at its longest (dot 0 has no pair and dot 1 only one, so a pass takes at most 510 second vote cycles). The testbench's case ``slowest`` is such a list. The steps below were timed on the RTL of commit ``dc7c7f6`` for that case.

==========================================  ==================================================  =====
step                                        cycles                                              total
==========================================  ==================================================  =====
drain of the detector and FIFO              31, with 15 dots in the FIFO (11 when it is empty)  31
clear of both banks, each pass              514                                                 1,542
votes, each pass                            512 + 510 second cycles + 13                        3,105
peak scan, neighbours and means, each pass  516 + 2 x 31 + 3                                    1,743
part bins and basis rounds, pass 1          42 + 92                                             134
inverse, beside the site-map clear          514 (the inverse alone 213)                         514
transform and site map                      534                                                 534
sampling, orientation and result            300 + 10 for 9 words                                310
three passes in all                                                                             7,913
==========================================  ==================================================  =====

The bench's ``workload`` run measures 7,913 cycles for ``slowest`` (``FIGURE decode_cycles``), 87 under the 8,000 cycles of the requirements, and 6,470 for the clean 512-dot lists of case ``workload``. The two banks read their candidate boxes side by side, six read cycles (three rows of two words) for each box, so the six part bins take 36 cycles, the first basis round 48 and the second 24, with 4 cycles to load each round's candidates and about 6 for the reads to drain after each group.

Pipeline
--------

===================  ================================================================================================================================================================================
unit                 structure
===================  ================================================================================================================================================================================
``dcr_pix_in``       registers at the pins for data, valid and the three flags, the ready register, line and frame counters, the beat
``dcr_linebuf``      input registers, column and ring-slot counters for each line channel and the current row, four 256-word line SRAMs as a ring read one beat ahead of the write, output registers at the pins
``dcr_window``       5 rows by 12 columns, clock-gated by accepted beats. A beat is tested when the next beat arrives, and a line's last beat in the cycle after it
``dcr_detect_lane``  four lanes, one per centre of a beat, pipelined for the ring and core sums, the minimum test and the offsets
``dcr_dotlist``      compaction into the FIFO, list SRAM writes, list numbers, marker, count and list-full drop
``dcr_vote``         ``VOTE_DEPTH`` lanes of ``dcr_vote_lane`` holding the predecessors, one stage for displacement, bank and key, one for range and bin, one for the per-bank select of the shortest pair, registered beside each bank
``dcr_hist_bank``    two banks, read-modify-write in four stages: read issue, bank data register at the SRAM pins, compare, bypass and increment in one cycle, and the write from the result register
``dcr_peak``         scan of both banks, the pass-1 candidate boxes, the neighbour reads, the weighted means
``dcr_lattice``      inverse and transform, with ``dcr_mult`` multipliers of two pipeline stages
``dcr_sampler``      bounding box, site reads, orientation and code words
``dcr_result``       output registers with a two-entry skid buffer
``dcr_seq``          passes and steps, list ownership, decode-cycle counter
``dcr_regs``         the register file in the ``clk`` domain
``dcr_regport``      the port front end and the handshake crossing in the ``clk_reg`` domain
===================  ================================================================================================================================================================================

The read-modify-write of a bank compares and bypasses on the 9-bit word address and the whole 32-bit word, and adds to the addressed half, because the write port writes whole words. The bypass covers the three votes in flight, so back-to-back votes to one bin never stall. A read of the word that the write port writes in the same cycle is suppressed and served from the bypass, because the SRAM has no conflict handling. The line buffer reads column ``k + 1`` while it writes column ``k``, so its two ports never meet on one address either.

Line buffer
~~~~~~~~~~~

The four line SRAMs stand in two channels of about 700 um, 120 um east of the west edge beyond the routing corridor: ``line0`` and ``line1`` face channel 0, ``line2`` and ``line3`` channel 1. The pixel pins sit at the west end, so one register cannot both take the pins and drive 128 data inputs, the write enables and the read address along both channels. The beat is therefore loaded from the pin registers into an input stage, in which each channel has its own register set, placed along its pin row. Each channel also keeps its own copy of the column and of the ring slot, so that every register that drives a channel's macros is computed within that channel.

=====================  =====  ==============================================================================
register               bits   drives
=====================  =====  ==============================================================================
``ch_wr_data_q[c]``    32     ``B_DIN`` of both macros of channel ``c``
``ch_wr_addr_q[c]``    8      ``B_ADDR`` of both macros, the column of the beat
``ch_wr_en_q[i]``      1      ``B_MEN`` and ``B_WEN`` of ``line<i>``, set for the beat's ring slot
``ch_rd_addr_q[c]``    8      ``A_ADDR`` of both macros, the next column, or 0 after a line end
``ch_rd_en_q[c]``      1      ``A_MEN`` and ``A_REN`` of both macros
``ch_valid_q[c]``      1      the enables of the two output-register gates of channel ``c``
``ch_col_q[c]``        8      ``ch_wr_addr_q[c]`` and ``ch_rd_addr_q[c]``, the column that the next beat takes
``ch_slot_q[c]``       2      the two ``ch_wr_en_q`` of channel ``c``, the ring slot (line count modulo 4)
=====================  =====  ==============================================================================

Every macro input is driven straight from one of these registers, with no logic in between. The current-row registers take their own copy of the beat (``cur_*_q``, 56 bits), so that all five rows reach the window in the same cycle. The enables, valids and counters are reset. The data, the addresses and the current-row flags are not, because the enables keep the macros and the current-row gate idle until the first beat.

The read address and the write enables of a channel come from that channel's own ``ch_col_q`` and ``ch_slot_q``. In the line buffer, the pixel unit's column and line count reach only the current-row registers. A net that joined the registers of both channels would have to run round one end of the stack, because the macros leave no vertical track across it. The only nets that reach both channels are the beat's data, the accepted-beat strobe (``beat_valid``) and the beat's end-of-line and end-of-frame flags, and they come through the corridor from the pixel unit. Synthesis keeps both copies, because their signals carry ``keep``. Placement holds each channel's counters beside that channel's input registers. The placer does not see the stack's obstruction, and a counter left free can land in the other channel, whose nets then run round the stack.

Both copies count exactly as the pixel unit's column and line count do, from the same strobe and flags:

=====================================  ==============  ==============
event                                  ``ch_col_q``    ``ch_slot_q``
=====================================  ==============  ==============
``rst_n``                              0               0
accepted beat with the frame's end     0               0
accepted beat with a line's end        0               plus 1
any other accepted beat                plus 1          held
no accepted beat                       held            held
=====================================  ==============  ==============

The copies therefore equal each other and the pixel unit's counters in every cycle. They are cleared by the same synchronized ``rst_n`` as the pixel unit, so they leave reset together. They move only on the accepted-beat strobe, so a gap in ``pix_valid`` or a low ``pix_ready`` holds every copy at once. A ``rst_n`` alone in mid-line returns all of them to 0 in the same cycle, and the beats offered before the next ``pix_sof`` are discarded without moving them, so the next frame starts at column 0 and slot 0 in both channels. Scan shift loads the counters like any other register, and the reset that follows a test makes them equal again.

The stage adds one cycle between an accepted beat and the window, and the line buffer then works as before, one cycle later. Two cycles after beat ``k`` of a line is accepted at the pins, port B writes column ``k`` of the line's slot, port A reads column ``k + 1`` of all four macros, and the output registers load the words that the previous read left at ``A_DOUT``. The ports therefore never meet on one address, and the old line in the written macro is still read one beat before it is overwritten. The valids are the accepted-beat strobe delayed by one cycle, so the output registers and the current row load only on accepted beats, and a gap in ``pix_valid`` at any beat of a line holds the rows and the column together. Nothing behind the stage stalls it.

``pix_ready`` answers the FIFO level, the list ownership and the frame end as before. The only path from a pixel pin into the ready register is the end-of-frame term (``pix_valid`` and ``pix_eof`` while ready is high). Its other terms come from registers: ``fifo_hold`` in the dot list, ``list_busy`` in the sequencer, and the frame state, the fill flags and the startup count in the pixel unit.

SRAM contents are unknown after reset. Both banks are cleared at the start of every pass, no window that reaches beyond the frame is tested, and the dot count bounds every list read, so nothing depends on an unwritten word.

Clocks and resets
-----------------

===========  =======  =========================================================================================
clock        period   reaches
===========  =======  =========================================================================================
``clk``      8.51 ns  everything but the port front end, from the middle of the south edge
``clk_reg``  20 ns    the port front end, from the north edge beside the register pins. Asynchronous to ``clk``
===========  =======  =========================================================================================

In mode ``shift`` (``scan_en`` and ``scan_mode`` high) both clocks run at 40 ns.

Register groups that hold their value on most cycles are clocked through ``dcr_clock_gate``. The table lists every gate with its register count from synthesis, 72 gates over 2,808 of the 7,196 ``clk`` registers. The test enable of every gate is ``scan_en``, so the gated registers shift in their chains like the others. Each enable is a register or a short decode of registers, because it must meet setup against the gate's early clock, and no enable comes from a port. A group with a synchronous clear (``dec_start``, ``peak_start``, ``sums_clear``) has the clear in its enable. The asynchronous reset reaches a gated register through its reset pin. The dot-list FIFO and the register file ``dcr_regs`` stay on ``clk``. A gate for each FIFO entry was tried: placement gathers the entries by bit for the read multiplexer, so each entry's 34 registers spread over about 850 um, and each gated branch ran that far. The register file is read for its reset values, and a gated register whose synchronized reset is already low when a simulation starts sees no reset edge and keeps its start value.

==============================================  ================================================  =========  ============================================================================================
group                                           gate                                              registers  enable
==============================================  ================================================  =========  ============================================================================================
window rows                                     ``u_window.u_gate``                               400        ``shift``, an accepted beat
line-buffer output registers, one gate a macro  ``u_linebuf.g_out[0:3].u_gate``                   4 x 32     ``ch_valid_q`` of the macro's channel
current row and beat flags                      ``u_linebuf.u_beat_gate``                         55         ``cur_valid_q``
vote settings                                   ``u_vote.u_settings_gate``                        88         ``vote_start``
last dot position                               ``u_vote.u_last_gate``                            24         ``arriving[1]``
step queue, one gate an entry                   ``u_vote.g_queue[0:3].u_entry_gate``              4 x 27     ``arriving[1]`` with ``queue_tail`` at the entry
next step                                       ``u_vote.u_step_gate``                            27         ``pop``
lane predecessor                                ``u_vote.g_lane[*].u_lane.u_pred_gate``           24 x 28    ``shift`` or ``flush``
lane result                                     ``u_vote.g_lane[*].u_lane.u_result_gate``         24 x 13    ``load``
peak bin and count, one gate a bank             ``u_peak.u_peak0_gate``, ``u_peak.u_peak1_gate``  2 x 26     ``peak_start``, ``scanning`` and ``take0`` (``take1``), or ``box_take0`` (``box_take1``)
neighbour sums                                  ``u_peak.u_sums_gate``                            38         ``sums_clear`` or ``term_valid``
divider                                         ``u_peak.u_divider.u_step_gate``                  47         ``start`` or ``running``
lattice vector components                       ``u_peak.g_vector[0:3].u_vector_gate``            4 x 27     ``dec_start`` or ``component[k]``
matrix inverse                                  ``u_lattice.u_inv_gate``                          207        ``inv_active``
inverse matrix                                  ``u_lattice.u_m_gate``                            72         ``m_store``
transform datapath                              ``u_lattice.u_xform_gate``                        470        ``xform_active``
==============================================  ================================================  =========  ============================================================================================

The clock tree of ``clk`` is built from placement in these steps:

#. The tree builder clusters the registers into leaves of at most seven sinks, one under the Liberty fanout limit of eight, so that every leaf has room for a spare flop. Clock gates get a tree of their own above their branches.
#. The SRAM clock pins are taken off the tree and get a branch of their own from a buffer at the ``clk`` port: one chain a macro, each with the same number of repeaters, evened to within 0.08 ns of the latest.
#. Each clock gate stands beside the first buffer of its branch, so that the one-size gate cell drives a short wire.
#. Each tree buffer takes the smallest size whose load limit its net stays under: ``sg13g2_buf_4`` up to 50 fF, ``sg13g2_buf_8`` up to 110 fF and ``sg13g2_buf_16`` above. Most leaves drive seven registers and take a ``buf_4``.
#. A tree net whose edge at a tree cell is slower than 0.2 ns, such as a net that runs from a channel mouth into a line channel, gets a buffer in front of each group of such loads, or at the corner of the wire to a lone far load.
#. A subtree whose registers all arrive later than the 98.5th percentile is driven from the net above its driver, where that net has fewer than eight loads and a pin within 150 um. This takes one stage off the subtree and leaves the rest of the tree as it is.
#. A subtree whose registers fall more than 0.15 ns below the 99.9th percentile gets delay cells at its root, as many as its latest register leaves room for. Early registers on a net that also drives tree cells get them in groups.
#. The SRAM lead is set by one chain of delay cells ahead of the register trunk where the lead is short, or ahead of the SRAM branch where it is long, one cell at a time. A cell that moves the lead away from its target is taken out again.

The tree must meet these bars at the slow corner in both modes on the sign-off parasitics: register skew at most 300 ps, insertion at most 2.5 ns, every SRAM clock pin 0.9 to 1.2 ns ahead of the register mean, clock-pin slew within the sign-off limit, and at most 300 delay cells, counted by ``flow/lib/clock_pads.py`` with the tree builder's own latency buffers among them.

The two domains meet only in the register crossing. The port front end passes a request level to ``clk`` and the register file answers with an acknowledge level. Both idle at 0 and cross through two-flop synchronizers. Address, write data and read data sit in holding registers without reset, which stay unchanged while the other side samples them. An access is done on the rising request level and then the acknowledge rises, the host sees ``reg_ack``, lowers ``reg_req``, and ``reg_ack`` falls only once the request and acknowledge levels are both low again. Each crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of 8.51 ns with ``set_false_path -hold``.

``rst_n`` and ``rst_reg_n`` are asserted asynchronously and released through a reset synchronizer in their own domain. Each also reaches the other domain as a level through a two-flop data synchronizer. It never drives a reset pin there.

===================  ================================================================================================================================================================================================================================================================================================================================================================================================================================================
event                what happens
===================  ================================================================================================================================================================================================================================================================================================================================================================================================================================================
``rst_n`` alone      every ``clk`` register returns to its reset value: the pixel pipeline, both lists, the decoder, the result stream and the register file. ``pix_ready`` and ``res_valid`` are low throughout. A result record in progress is cut without ``res_last``. A register access in progress waits without ``reg_ack`` and is carried out once ``rst_n`` has been released, so a write takes effect after the reset and a read returns the value after it
``rst_reg_n`` alone  the port front end returns to idle and ``reg_ack`` falls. The register file keeps its contents and decoding goes on. A write that the ``clk`` side has already taken stays written. Otherwise it has no effect, and a write never takes effect in part. A read cut by the reset returns nothing
minimum length       each reset is held low for at least 200 ns (10 cycles of ``clk_reg``, 23 of ``clk``) with both clocks running. That covers both reset synchronizers, the cross-domain level synchronizers and a whole handshake round trip
===================  ================================================================================================================================================================================================================================================================================================================================================================================================================================================

No port takes a transfer while the logic behind it is in reset: ``pix_ready``, ``res_valid`` and ``reg_ack`` are low until it has been released. An access that the register file served before ``rst_n`` is the exception. Its ``reg_ack`` can still rise in the first two ``clk_reg`` cycles of the reset, an acknowledge that is already high stays high until ``reg_req`` falls, and the access is not served again. In ``scan_mode`` the reset synchronizers pass the reset ports straight through.

Scan
----

Eight chains are stitched after placement, ordered by placement: chains 0 to 6 on ``clk`` and chain 7 on ``clk_reg``. No chain mixes the domains or ends on a synchronizer's first stage. Spare flops sit in the chains.

Floorplan
---------

The core is 2,370 by 1,580 um (1.5:1, 3.745 mm2). It holds 0.846 mm2 of SRAM and the standard cells at 53% utilization. The first estimate of 0.72 mm2 of cells gave a core of about 2,100 by 1,400 um. The first placement on a larger core measured 1.019 mm2 of cells with spares, and the tree, the hold buffers of both modes, repair and the SRAM pin diodes added about 9%, to 1.115 mm2. With the SRAMs that is 1.961 mm2, which needs 3.745 mm2 of core at 52.5%. The outline is fixed at RTL freeze from the measured final cell area.

======================  ==============================  ========================================================================================================================================================================================================
macros                  orientation                     place
======================  ==============================  ========================================================================================================================================================================================================
``line0`` to ``line3``  MX, R0, MX, R0 from the bottom  a stack 120 um east of the west edge, centred vertically. ``line0`` and ``line1`` face a 90 um channel, ``line1`` and ``line2`` stand back to back 10 um apart, ``line2`` and ``line3`` face the second channel
``dots0``               MX                              south-west corner, pins facing north
``dots1``               R0                              north-west corner, pins facing south
``hist0``               MX                              south edge, east of the detector, pins facing north
``hist1``               R0                              north edge above ``hist0``, pins facing south
======================  ==============================  ========================================================================================================================================================================================================

The pin registers, the ready register and the registers that feed it sit at the pixel pins, and each channel's input registers along that channel's pin row. The row rotation stands east of the stack between the two channel mouths. Placement holds it at one point a row bit while the cells spread, and then moves its logic to four columns 35 um apart, bit ``b`` of every row in column ``b mod 4``, the bits of a column in order up the gap. The first level of the rotation is shared by the rows of a bit, so each column takes a quarter of the 128 SRAM output nets, and the window's first registers stay at their held points. With all of the logic in one column at the stack's edge, every SRAM output net turned north or south in the same 30 um strip, and release 1.4's global route took 13 of them and 24 nets inside the rotation round it (``make detour-units``). The detector lies east of the line-buffer stack. The vote array fills the band between the two histogram banks, with each bank's read-modify-write stage along its pin row. Peak search, transform, sampler, result stage and registers fill the east strip. Pixel pins sit on the west edge where a channel meets it, result pins on the east edge, register pins at the east end of the north edge, and clock, reset and scan pins on the south edge.

Routing corridor
~~~~~~~~~~~~~~~~

The line stack obstructs Metal1 to Metal4 over 703 by 738 um, so neither vertical signal layer (Metal2, Metal4) crosses it. A net between the two channels, or between a channel and a west corner, must go round one end of the stack. With the stack against the west edge only the east end was open: release 1.1 routed ``u_linebuf.read_addr[7]`` 1,472 um against 422 um of HPWL and one clock leaf 2,014 um against 999, and every repair estimated such nets straight across the SRAMs. The stack therefore stands 120 um east of the core's west edge, and the corridor between them runs from the halo of ``dots0`` to that of ``dots1``.

The width follows from the nets that must pass the stack, counted by ``flow/lib/stack_crossings.py`` on release 1.1's tree database (``4_clock``): nets with pins in two or more of the four zones west of the stack's east end (south of ``line0``, the lower channel, the upper channel, north of ``line3``).

.. list-table::
   :header-rows: 1
   :widths: 80 10

   * - nets that pass the stack, by the unit that drives them
     - nets
   * - dot list (``dots0`` and ``dots1`` address, data and enables, 54 of them from corner to corner)
     - 89
   * - pixel beats from the pin stage to the upper channel (top-level ``beat_*`` nets)
     - 61
   * - line buffer (read address and enables to the upper channel's registers)
     - 21
   * - clock tree (line and dot-list branches and leaves)
     - 13
   * - tie cells shared across a channel
     - 10
   * - ports, lane 0 and pixel unit
     - 8

Each channel now counts its own column and ring slot (section Line buffer), so the 21 line-buffer nets no longer pass the stack, and only the pixel beats reach both channels. Of these 202 nets, 79 pass ``line0``, 144 pass ``line1`` and ``line2`` and 108 pass ``line3``. The narrowest cut carries 139 signal nets and 5 clock nets, and the clock nets take two tracks each at the tree's double spacing on Metal4: 149 tracks. The clock count comes from a tree built before the clock step that re-drives nets from the channel mouths. Metal4 has a track every 0.48 um, so the 120 um corridor has 250. The grid's vertical straps are on TopMetal1, but the via stacks from the rails to the two TopMetal1 straps that cross the corridor land on Metal4 and take 11 tracks. With the global route's 15% hold-back 203 tracks remain, 73% of them needed, and Metal2 adds its share where no cell pin takes it. A corridor of 90 um would just fill Metal4 (150 tracks). Cells may stand in the corridor at 50% density at most (a partial placement blockage, as in the channels), so that the pixel pin stage stays at its pins and the channel mouths keep room for the channel's register sets; the outline, the utilization and the die area do not change, since the stack only moves east within the core. Each routed net that still runs over 1.5 times its HPWL and 200 um longer is listed at the global route (``route_detours.txt``).

Signals route on Metal1 to Metal5. The grid has Metal1 rails, horizontal Metal5 straps that also cross the SRAMs' Metal4 supply pins, and vertical TopMetal1 straps, which are the block's supply pins. Nothing is drawn on TopMetal2.

Sizes and margins
-----------------

The SRAMs' clock-to-output at the slow corner is 5.3 ns (line), 6.5 ns (dot list) and 6.6 ns (histogram). With the 8.51 ns period, 5% late derate on the macro, 0.26 ns of uncertainty and the register's setup, less than 1 ns is left, so every SRAM output goes straight into a register at its pins and the SRAM clocks lead the register tree by 0.9 to 1.2 ns. SRAM inputs need up to 1.03 ns of hold at the slow corner, which that lead mostly covers.

The pixel inputs arrive 5.53 ns after the clock, which leaves 8.51 - 5.53 - 0.26 = 2.72 ns for the pin, the input buffer and the register's setup. The ready register drives its pin alone for the same reason. The result stream has 3.83 ns each way and is registered at both ends.

Revision B
----------

Revision B is a metal-only respin of revision A with two changes, each a script on revision A's routed database. What they change at the ports and registers is in the interface description.

Strong-pair weight
~~~~~~~~~~~~~~~~~~

The increment operand of each histogram bank becomes 2 where both dots of the pair are strong and 1 otherwise: ``operand[1]`` is the strong-pair bit at the increment stage and ``operand[0]`` its inverse. The change lies inside the one-cycle read-modify-write of ``dcr_hist_bank``. The bypass registers already hold the sum, so back-to-back votes to one bin still add up exactly, and ``STRONG_VOTES`` still counts one for each strong-pair vote. The operand comes straight from the ``s2_strong`` register, through one inverter for ``operand[0]``, so it starts at a clock edge and stays off the loop's path from the result register through the bypass. This change waits on the customer's qualification of a low-contrast ink.

Overflow flag
~~~~~~~~~~~~~

``dcr_regs`` gains one register in the ``clk`` domain, ``status_overflow``, whose next state is ``list_drop_seen | (status_overflow & ~status_read_strobe)``. In the layout its set input comes from the drop-pulse register ``u_dotlist.drop_pulse`` about 790 um away, because synthesis of revision A found the kept net ``list_drop_seen`` unread and tied it low. The synchronized ``rst_n`` clears it like the other status registers, and ``rst_reg_n`` leaves it. A read of ``STATUS`` captures the flag in the strobe cycle, with the rest of the word and before the clear. A read cut by either reset therefore clears the flag only if the register file has served it.

Provisions in revision A
~~~~~~~~~~~~~~~~~~~~~~~~

=============================================================================================================================================  ================================================  ==================
provision                                                                                                                                      place                                             change
=============================================================================================================================================  ================================================  ==================
kept module ``dcr_hist_incr``, with ``sum = count + operand``                                                                                  ``u_incr`` of each bank                           strong-pair weight
kept net ``increment_operand[1:0]``, driven by the kept tie cells ``u_operand_one`` (tie-high, bit 0) and ``u_operand_zero`` (tie-low, bit 1)  each bank                                         strong-pair weight
kept net ``strong_pair_at_increment``, equal to ``s2_strong`` and aligned with the increment and its bypass                                    each bank                                         strong-pair weight
kept net ``status_read_strobe`` (a read of ``STATUS`` served in this cycle), and the register ``u_dotlist.drop_pulse``                         ``u_regs``                                        overflow flag
kept net ``status_overflow`` for ``STATUS`` bit 2, driven by the kept tie-low cell ``u_overflow_tie``                                          ``u_regs``                                        overflow flag
two ``nand2``, two ``nor2`` and two ``inv``, and in groups among registers spare scan flops on ``clk`` leaves and in the chains                every spare group                                 both
two more ``xnor2`` and two spare scan flops (``sg13g2_sdfrbpq_1``)                                                                             the groups beside both ``u_incr`` and ``u_regs``  both
=============================================================================================================================================  ================================================  ==================

Metal-only rules
~~~~~~~~~~~~~~~~

Base layers stay unchanged, and no cell is added, removed, moved or resized, fill, tie cells and diodes included. A change only moves loads from one net to another and connects spare cells, whose rewired inputs leave their tie nets. An antenna on a new wire is repaired by routing, because a diode would be a new cell. Each change uses at most 30 spare gates.

==================  ===============================================  ===========================================================================================================================================================================================================================================================================================================================================================================
change              spare cells                                      wiring
==================  ===============================================  ===========================================================================================================================================================================================================================================================================================================================================================================
strong-pair weight  one inverter beside each bank, two in all        in each bank the loads of ``increment_operand[1]`` move from the tie-low net to ``strong_pair_at_increment``, and those of ``increment_operand[0]`` to the output of the inverter, whose input is ``strong_pair_at_increment``
overflow flag       one spare flop and four gates beside ``u_regs``  the flop's D takes the next state, for example ``keep = nor2(status_read_strobe, inv(Q))`` and ``D = inv(nor2(drop_pulse, keep))``. Its reset pin moves from its tie to the register file's reset net, and the loads of ``STATUS`` bit 2 move from the tie-low net ``status_overflow`` to its Q. Scan input, scan enable and the chain's next scan input stay connected
==================  ===============================================  ===========================================================================================================================================================================================================================================================================================================================================================================

Every spare flop is clocked by ``clk`` and sits in one of chains 0 to 6, so either flop of the group beside ``u_regs`` can hold the flag. The two changes use two and five spare cells, well inside the limit even when the flop is counted by its area of about nine two-input NAND gates.

If the ink is not qualified, revision B is built with the flag alone. The flag's patches and script don't depend on the strong-pair change, and the votes are then those of revision A.

Build and proof
~~~~~~~~~~~~~~~

Revision A's RTL and scripts stay as they are, so ``make`` still rebuilds its database. Each change has its own patch of the RTL in ``eco/``, patches of the reference model and the testbench beside it, and its own ECO script. ``make`` copies the RTL, model and testbench to ``build/revb/``, applies the patches that ``REVB_CHANGES`` selects (both changes by default, ``overflow_flag`` alone for the flag-only variant) and synthesizes the copy with the synthesis script of revision A. The ECO scripts run in the same order on revision A's final routed database and write revision B's database, netlist, GDS and SPEF to ``build/revb/dcr/``. The flag-only variant is built the same way into ``build/revb_flag/`` and judged as a level of its own, ``dcr_revb_flag``, from revision B's sign-off configuration with the same limits and ``[frozen]`` table. The patched model takes ``revision`` ``"A"`` or ``"B"`` in ``decode`` and ``OverflowFlag``, and at ``"A"`` it gives exactly the results of revision A.

==============  ================================================================================================================================================================================================  ===============================================================
check           what is compared                                                                                                                                                                                  passes when
==============  ================================================================================================================================================================================================  ===============================================================
``equiv``       revision B's final netlist against the synthesized patched RTL                                                                                                                                    every register and output is proved equal
``rtl``         revision B's final netlist against the patched RTL                                                                                                                                                every register and output is proved equal
bench           the patched RTL and revision B's netlists, against ``expect_revb.hex`` with both changes or ``expect.hex`` with the flag alone, and ``STATUS`` bit 2 as the interface description gives it        every run ends with ``BENCH PASS``
sign-off        its own configuration with the locked limits of revision A, and a ``[frozen]`` table against revision A's final database: base layers, placement, clock tree, ports, pins, pin order and outline  ``SIGNOFF PASS``, with no cell added, removed, resized or moved
base-layer XOR  every layer below Metal1 of revision B's GDS against revision A's                                                                                                                                 every layer is present and every XOR is empty
spare count     the spare gates that each change connects                                                                                                                                                         at most 30 for each change
==============  ================================================================================================================================================================================================  ===============================================================
