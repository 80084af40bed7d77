Cumberland-DCR interface
========================

This is what you see at the ports and registers of ``dcr_top``. Every rule here can be checked from outside the block. The function behind it is in the specification (``plan.rst``). The rules describe revision A, and the section on revision B at the end gives the two places where the respin differs.

Ports
-----

=============  ===  =====  =====  ==================================================================
port           dir  width  edge   function
=============  ===  =====  =====  ==================================================================
``clk``        in   1      south  main clock, 8.51 ns
``rst_n``      in   1      south  ``clk`` domain reset, active low
``pix_data``   in   32     west   four 8-bit pixels, pixel 0 (leftmost) in bits 7:0
``pix_valid``  in   1      west   beat valid
``pix_sof``    in   1      west   first beat of a frame
``pix_eol``    in   1      west   last beat of a line
``pix_eof``    in   1      west   last beat of a frame
``pix_ready``  out  1      west   beat accepted when high with ``pix_valid``. Driven from a register
``res_data``   out  32     east   header word, then code words
``res_valid``  out  1      east   word valid. Driven from a register
``res_last``   out  1      east   last word of a record. Driven from a register
``res_ready``  in   1      east   word accepted when high with ``res_valid``
``clk_reg``    in   1      north  register port clock, 20 ns, asynchronous to ``clk``
``rst_reg_n``  in   1      north  ``clk_reg`` domain reset, active low
``reg_req``    in   1      north  access request
``reg_we``     in   1      north  1 for a write
``reg_addr``   in   5      north  word address
``reg_wdata``  in   32     north  write data
``reg_ack``    out  1      north  access done
``reg_rdata``  out  32     north  read data, valid while ``reg_ack`` is high
``scan_en``    in   1      south  scan shift enable, and clock-gate test enable
``scan_mode``  in   1      south  test mode: reset synchronizers pass the reset ports through
``scan_in``    in   8      south  chain inputs. Chains 0 to 6 on ``clk``, chain 7 on ``clk_reg``
``scan_out``   out  8      south  chain outputs
=============  ===  =====  =====  ==================================================================

In functional use ``scan_en`` and ``scan_mode`` are held at 0.

Pixel stream
------------

A beat is accepted in each cycle in which ``pix_valid`` and ``pix_ready`` are high. ``pix_valid`` may fall at any beat, and ``pix_ready`` can fall at any beat. The flags are read only on accepted beats. ``pix_eof`` is taken as a line end too.

==================================================  ==============================================================================================================================================================================================================================================
case                                                outcome
==================================================  ==============================================================================================================================================================================================================================================
beats before the first ``pix_sof``                  accepted and discarded. This holds after each reset and after every frame end
``pix_sof`` while a frame is open                   ignored. The beat is an ordinary beat of the open frame
frame end                                           ``pix_ready`` is low in the two cycles after the ``pix_eof`` beat, even when the next list is free
frame end while the decoder holds the other list    ``pix_ready`` stays low from the cycle after the ``pix_eof`` beat until that list is free. It rises in the third cycle after the one in which the last word of that list's record is accepted, so the next frame never starts on a list in use
frame start while the decoder holds the other list  accepted. The frame fills the free list
more than 512 dots in a frame                       the first 512 are kept. The rest are dropped and the list-full flag of that frame is set
FIFO at 16 entries or more                          ``pix_ready`` is low in the next cycle. No dot is lost
==================================================  ==============================================================================================================================================================================================================================================

``pix_ready`` is low while ``rst_n`` is asserted and for at least two cycles after its release.

Result stream
-------------

Each decode sends one record. A word is transferred in each cycle in which ``res_valid`` and ``res_ready`` are high. Once ``res_valid`` is high, ``res_valid``, ``res_data`` and ``res_last`` stay unchanged until the word is accepted. ``res_valid`` may be low between the words of a record.

The record is a header word and, when its status is ``decoded``, ``ceil(N*N / 32)`` code words. ``res_last`` marks the last word, which is the header alone for every other status.

=====  ================================================================
bits   header field
=====  ================================================================
31:29  status
28:26  orientation ``4 * swap + 2 * flip_r + flip_c``, 0 unless decoded
25:21  code size ``N`` in use, 4 to 16
20:11  dot count of the list, 0 to 512
10     list-full flag of the list
9:0    list sequence number, counted from 0 after reset, modulo 1,024
=====  ================================================================

====  ===============  ===================================================================================================
code  status           cause
====  ===============  ===================================================================================================
0     ``decoded``      the code words follow
1     ``no lattice``   a bank's peak count was 0, the lattice determinant was not positive, or an ``m`` did not fit 18 signed bits
2     ``size``         the sites found do not span ``N`` by ``N``
3     ``orientation``  no orientation, or more than one, fits the parity rule
====  ===============  ===================================================================================================

Code word ``w`` carries code bits ``32w`` to ``32w + 31``, the first in bit 0. Bit ``k`` is the site of row ``k / N`` and column ``k % N`` in the code's own orientation, 1 for a dot.

When ``rst_n`` is asserted during a record, ``res_valid`` falls and the record is never completed. The receiver sees a record without ``res_last``, and must drop what it has received of a record when it resets its own side together with ``rst_n``. The first word after the reset is always a header.

Register port
-------------

The port is a four-phase handshake on ``clk_reg``. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is high. The host then lowers ``reg_req``, and ``reg_ack`` falls after it. The host must not raise ``reg_req`` again before ``reg_ack`` has fallen. An access takes about 12 cycles of ``clk_reg``.

======================================================  ========================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
case                                                    outcome
======================================================  ========================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
write to a read-only or unused address                  ignored, and acknowledged
read of an unused address                               returns 0
read of a word that hardware updates in the same cycle  returns the value before that update. Every field of one word comes from the same cycle, so a word is never torn
write of a setting during a frame                       detector thresholds apply to the windows compared after the register file takes the write, which can belong to beats accepted up to 6 cycles before it. Write them between frames, since a frame that sees both values has no defined dot list. With a ``clk_reg`` period of at least 1.5 ``clk`` periods, a write whose ``reg_req`` rises after the ``pix_eof`` beat never reaches that frame
write of a setting during a decode                      passes, vote range and code size are taken when a decode starts, so the write acts from the next decode
``rst_n`` during an access                              the access waits without ``reg_ack`` and is carried out once ``rst_n`` has been released. A write then takes effect after the reset, and a read returns the value after it. An access that the ``clk`` side has already served when ``rst_n`` is asserted can still be acknowledged up to two ``clk_reg`` cycles into the reset, because the reset reaches the port only through a synchronizer. Such a write is then cleared by the reset, and such a read returns the value from before it. An acknowledge that is already high stays high until ``reg_req`` falls, and the access is not served again
``rst_reg_n`` during an access                          ``reg_ack`` falls at once. A write that the ``clk`` side has already taken stays written, otherwise it has no effect, and it never takes effect in part. A read returns nothing
idle port during either reset                           no access is made
``reg_req`` held high through ``rst_reg_n``             taken as a new access once the reset has been released
first access after a reset ends                         served normally, once both resets are released
======================================================  ========================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================

Registers
---------

Settings are read and written. Everything else is read-only. Bits outside the fields are ignored on write and read 0. Vectors are two's complement in 1/64 pixel.

=======  =================  ====  =========================================================================================================================================================================================================================================================================================================================================================================================================================  ======
address  name               type  fields                                                                                                                                                                                                                                                                                                                                                                                                                     reset
=======  =================  ====  =========================================================================================================================================================================================================================================================================================================================================================================================================================  ======
0x00     ``ID``             RO    32'h4443_5201
0x01     ``CONTROL``        RW    [1:0] vote passes (0 acts as 1)                                                                                                                                                                                                                                                                                                                                                                                            3
0x02     ``DETECT``         RW    [7:0] contrast threshold, [15:8] strong threshold                                                                                                                                                                                                                                                                                                                                                                          20, 60
0x03     ``VOTE_RANGE``     RW    [8:0] minimum and [24:16] maximum of ``|dx| + |dy|``, quarter pixels                                                                                                                                                                                                                                                                                                                                                       24, 72
0x04     ``CODE_SIZE``      RW    [4:0] code size ``N``, read back as written and limited to 4 to 16 when a decode starts                                                                                                                                                                                                                                                                                                                                    16
0x05     ``STATUS``         RO    [0] decoding, [1] a list waits for the decoder, [2] list overflow (revision B), [3] frame open                                                                                                                                                                                                                                                                                                                             0
0x06     ``LIST``           RO    [9:0] dot count, [16] list-full flag and [24] list number of the last list handed to the decoder                                                                                                                                                                                                                                                                                                                           0
0x07     ``FRAMES``         RO    [15:0] records sent, modulo 65,536                                                                                                                                                                                                                                                                                                                                                                                         0
0x08     ``PEAK_BIN1``      RO    [9:0] bank 0 and [25:16] bank 1 bin on which the peak search of pass 1 ends                                                                                                                                                                                                                                                                                                                                                0
0x09     ``PEAK_COUNT1``    RO    [15:0] bank 0 and [31:16] bank 1 count of the ``PEAK_BIN1`` bin                                                                                                                                                                                                                                                                                                                                                            0
0x0a     ``PEAK_BIN2``      RO    as ``PEAK_BIN1``, pass 2                                                                                                                                                                                                                                                                                                                                                                                                   0
0x0b     ``PEAK_COUNT2``    RO    as ``PEAK_COUNT1``, pass 2                                                                                                                                                                                                                                                                                                                                                                                                 0
0x0c     ``PEAK_BIN3``      RO    as ``PEAK_BIN1``, pass 3                                                                                                                                                                                                                                                                                                                                                                                                   0
0x0d     ``PEAK_COUNT3``    RO    as ``PEAK_COUNT1``, pass 3                                                                                                                                                                                                                                                                                                                                                                                                 0
0x0e     ``VECTOR_A``       RO    [15:0] ``ax``, [31:16] ``ay`` of the last pass                                                                                                                                                                                                                                                                                                                                                                             0
0x0f     ``VECTOR_B``       RO    [15:0] ``bx``, [31:16] ``by`` of the last pass                                                                                                                                                                                                                                                                                                                                                                             0
0x10     ``STRONG_VOTES``   RO    [15:0] bank 0 and [31:16] bank 1 votes of strong pairs in the last pass                                                                                                                                                                                                                                                                                                                                                    0
0x11     ``DECODE_CYCLES``  RO    [15:0] cycles of the last decode, saturating at 65,535. The count runs from the cycle after the decoder takes the list to the cycle in which the record's last word is accepted, both included. An idle decoder takes a list 12 cycles after its ``pix_eof`` beat, plus one for each dot still ahead of the frame end in the FIFO. A list that waited is taken 2 cycles after the previous record's last word is accepted  0
0x12     ``LAST_HEADER``    RO    the last header word sent                                                                                                                                                                                                                                                                                                                                                                                                  0
=======  =================  ====  =========================================================================================================================================================================================================================================================================================================================================================================================================================  ======

Addresses 0x13 to 0x1f are unused.

The peak, vector and strong-vote registers are cleared when a decode starts. Pass 1 writes its peak registers once, when its whole peak search has ended, with the part bins and basis rounds after the scan (specification, section Peak and vector), so they read 0 until then. A pass 1 that ends with a peak count of 0 writes them when its scan ends. Passes 2 and 3 write their peak registers when their scans end. Each pass writes its vectors and strong votes when its means are done. A decode that ends early leaves the registers of later passes at 0. ``LIST`` changes when a list is handed over. ``LAST_HEADER``, ``FRAMES`` and ``DECODE_CYCLES`` change when a record's last word is accepted.

Bit 2 of ``STATUS`` reads 0 in revision A.

Revision B
----------

Revision B is the metal-only respin of revision A. It keeps every port, stream rule, address, reset value and access rule above, and changes two things: bit 2 of ``STATUS`` becomes a sticky list-overflow flag, and a vote of a strong pair adds 2 to its histogram bin. When the strong-pair change is not taken, revision B is built with the flag alone, and everything but ``STATUS`` bit 2 then behaves as in revision A.

List-overflow flag
~~~~~~~~~~~~~~~~~~

``STATUS[2]`` is set when a dot is dropped because its frame's list already holds 512 dots, and a read of ``STATUS`` clears it. The read returns the flag as it stood in the ``clk`` cycle in which the register file served the read, together with the other bits of the word, and the flag is cleared in that cycle. Until then the flag stays set through any number of drops and frames, so a 1 tells you that at least one dot was dropped since the last served read of ``STATUS`` or since ``rst_n``.

The flag is set before ``LIST`` shows the list that lost the dot. After the record of a frame whose list-full flag is set (header bit 10, ``LIST[16]``), a read of ``STATUS`` therefore returns 1 when it is the first read of ``STATUS`` since that frame's first beat. Every read of ``STATUS`` clears the flag, including the reads that poll bits 0, 1 and 3, so you should keep bit 2 of every ``STATUS`` read that you make. Reads of other addresses and writes to ``STATUS`` leave the flag unchanged.

=========================================================  ======================================================================================================================================================================================================================================================================================================================================================================================================================================
case                                                       outcome
=========================================================  ======================================================================================================================================================================================================================================================================================================================================================================================================================================
drop in the cycle in which a read of ``STATUS`` is served  the read returns the flag from before the drop, and the flag is set after the read, so the next read returns 1. No drop is lost
``rst_n``                                                  clears the flag at once. It then reads 0 until a dot is dropped, which takes a frame of more than 512 dots
``rst_reg_n`` alone                                        the flag is kept, and drops during the reset still set it
read of ``STATUS`` cut by ``rst_n``                        as for every register, either acknowledged up to two ``clk_reg`` cycles into the reset with the word from before the reset, or carried out after the reset with bit 2 at 0. The flag is 0 after the reset in both cases
read of ``STATUS`` cut by ``rst_reg_n``                    returns nothing. The register file serves a read, and clears the flag, in exactly one ``clk`` cycle, at least two ``clk_reg`` cycles before ``reg_ack`` rises. A read cut after that cycle has cleared the flag and its value is lost. A read cut before it leaves the flag unchanged. The port reset reaches the register file through a synchronizer, so a read can still be served in the first two ``clk`` cycles of ``rst_reg_n``
``reg_req`` held high for a read through ``rst_reg_n``     a new read once the reset has been released, which returns the flag and clears it
first read of ``STATUS`` after a reset ends                after ``rst_n``, bit 2 is 0. After ``rst_reg_n`` alone, bit 2 is 1 if a dot was dropped since the last read that the register file served, during the reset too
=========================================================  ======================================================================================================================================================================================================================================================================================================================================================================================================================================

Strong-pair weight
~~~~~~~~~~~~~~~~~~

A counted vote adds 2 to its bin where both dots of the pair carry the strong flag (bit 0 of the dot record, set where ``D >= DETECT[15:8]``), and 1 otherwise. The rules that pick the voting pairs and their bins are those of revision A, and votes to one bin in consecutive cycles still add up exactly. Passes 2 and 3 place their bins from the vectors of the pass before, so they count the same votes as in revision A only where those vectors agree. A pass gives a bank at most two votes a dot, so no bin goes beyond 2,048 and none wraps.

==========================================================  =====================================================================================================================================================================================
register                                                    revision B
==========================================================  =====================================================================================================================================================================================
``PEAK_COUNT1`` to ``PEAK_COUNT3``                          the weighted count of the peak bin
``PEAK_BIN1`` to ``PEAK_BIN3``, ``VECTOR_A``, ``VECTOR_B``  the peak bin, picked from the weighted counts by the rules of revision A, and means weighted by those counts. They can differ from revision A where a pass counts both strong-pair votes and other votes
``STRONG_VOTES``                                            the number of strong-pair votes, not their weight, as in revision A
the record, ``LAST_HEADER`` and ``DECODE_CYCLES``           as in revision A for the same vectors. Where the vectors differ, the status, the code words and the decode time can differ too
==========================================================  =====================================================================================================================================================================================

A frame in which no counted vote comes from a strong pair gives the same results as in revision A. In a frame in which every counted vote comes from a strong pair, every count doubles, so the peak counts read twice their revision A values, while the record, the peak bins, the vectors and ``STRONG_VOTES`` stay the same.
