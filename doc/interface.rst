Albula-DPD interface
====================

The block ``dpd`` predistorts one transmit chain. It takes one word a cycle from crest-factor reduction on its west edge and returns one predistorted sample a cycle to the interpolator on its east edge. Every port is synchronous to ``dpd_clk`` except ``rst_n``. This page gives all that you can see at the ports of release 2.1 and of the register-file derivative of release 2.2, so that you can check the block against it without reading the RTL. The reference model in ``model/`` implements exactly these rules when it is built with ``return_to_bypass=True``.

Ports
-----

==============  =====  =========  =====  =======================================================
Port            Width  Direction  Edge   Meaning
==============  =====  =========  =====  =======================================================
``dpd_clk``     1      in         west   clock, the grade's rate in function, 100 MHz in scan shift
``in_valid``    1      in         west   a word is present
``in_config``   1      in         west   the word is configuration, not a sample
``in_frame``    1      in         west   frame mark on a sample, header mark on a configuration word
``in_i``        16     in         west   sample I (Q1.15), or configuration word bits [31:16]
``in_q``        16     in         west   sample Q (Q1.15), or configuration word bits [15:0]
``out_valid``   1      out        east   a result is present
``out_i``       16     out        east   result I (Q1.15), zero when ``out_valid`` is low
``out_q``       16     out        east   result Q (Q1.15), zero when ``out_valid`` is low
``rst_n``       1      in         south  reset, active low, asynchronous
``scan_en``     1      in         south  scan shift enable and test enable of every clock gate
``scan_in``     16     in         south  scan chain inputs
``scan_out``    16     out        south  scan chain outputs
==============  =====  =========  =====  =======================================================

Inputs are sampled on the rising edge of ``dpd_clk``. ``dpd_clk`` may stop, high or low, for any time between rising edges. There is no ready signal. The block never stalls, so you can present a word in every cycle. ``in_config``, ``in_frame``, ``in_i`` and ``in_q`` are ignored in a cycle where ``in_valid`` is low. In functional mode ``scan_en`` must be 0 and ``scan_in`` is ignored.

Speed grades
------------

The block comes in two speed grades with the same ports, function and results. They differ only in the clock rate and in the fixed latency *L*, which the chain's feedback alignment must take.

============  ===========  ===========  ======================================
Grade         Clock        Latency *L*  Last table write kept by a reset (edge)
============  ===========  ===========  ======================================
1228.8 MHz    1228.8 MHz   19 cycles    *k* - 10
1474.56 MHz   1474.56 MHz  23 cycles    *k* - 13
============  ===========  ===========  ======================================

Register-file derivative
------------------------

Release 2.2 adds a derivative of the 1228.8 MHz grade, the level ``dpd-rf``. It holds the kit's two-port register file ``fakeregfile_128x64`` behind the table wrapper, in place of the single-port SRAM of the other grades. Its function is that of release 2.1, the return to bypass included, and its cycle timing and latency are those of release 2.1 at 1228.8 MHz. *L* is 19 cycles, and a reset keeps a table packet whose last data word was presented at edge *k* - 10 or earlier. The ports, modes, scan chains and reset are those of the 1228.8 MHz grade. Every rule on this page holds for the derivative, and section Requests that meet gives the cases that its two macro ports could have changed.

Timing at the ports
-------------------

A sample that is present at rising edge *n* gives its result at rising edge *n* + *L*. ``out_valid``, ``out_i`` and ``out_q`` change only just after a rising edge. The latency is the same for every sample, every configuration and every value of ``LANES``. A configuration word and an idle cycle each leave one cycle with ``out_valid`` low, *L* cycles later, so the output stream keeps the spacing of the input stream.

Reset
-----

``rst_n`` passes a two-stage synchronizer and then resets the block synchronously. The block is in reset at rising edge *e* exactly when ``rst_n`` was sampled low at edge *e* - 2. Counted from the first edge *k* at which ``rst_n`` is sampled low, this gives:

* Results loaded at edges up to *k* + 1 are delivered as usual.
* From edge *k* + 2, ``out_valid`` is low and ``out_i`` and ``out_q`` are zero. Every word still in the pipeline is dropped, and words presented at edges *k* + 2 and later are ignored until the reset ends. Words presented at edges *k* and *k* + 1 enter, but are dropped by the reset before they leave.
* A table packet whose last data word was presented at the edge that the table in section Speed grades gives for the grade (*k* - 10 at 1228.8 MHz) or earlier is written. A later one is dropped.
* If ``rst_n`` is first sampled high again at edge *j*, the first word accepted is the one presented at edge *j* + 2. Its result appears at edge *j* + 2 + *L*.

Before the first reset the outputs are undefined, and so is the effect of any word that you present.
The block needs ``rst_n`` low for at least one edge. If ``rst_n`` changes within the synchronizer's setup or hold window, each of the edges above can move one cycle later.

A reset returns the block to this state:

===========================  ===========================================================
State                        After reset
===========================  ===========================================================
pipeline                     empty, no result in flight
active bank                  bank 0, with no swap armed
bypass                       on, with no return armed
lane selects, both banks     0 (every lane off)
configuration decoder        waiting for a header, no packet open
delay line x(n-1) to x(n-4)  all zero
table contents               unchanged, apart from the writes above
===========================  ===========================================================

Sample processing
-----------------

A sample is a word with ``in_valid`` high and ``in_config`` low. Its I and Q are signed Q1.15 integers (``I``, ``Q`` from -32768 to 32767). All arithmetic below is on integers, every shift right is arithmetic (floor), and nothing is rounded before the output.

Magnitude and index
~~~~~~~~~~~~~~~~~~~

::

   m     = min(floor(sqrt(I*I + Q*Q)), 32767)
   index = m >> 8          (7 bits, 0 to 127)
   frac  = m & 255         (8 bits)

Static term
~~~~~~~~~~~

The static table entry at ``index`` in the sample's bank holds four signed 16-bit fields in Q2.14:

=========  ==========
Bits       Field
=========  ==========
[63:48]    gain I
[47:32]    gain Q
[31:16]    slope I
[15:0]     slope Q
=========  ==========

With ``fI = frac * I`` and ``fQ = frac * Q`` (24-bit signed, Q1.23), the static term has 37 fraction bits::

   SI = ((gainI*I - gainQ*Q) << 8) + slopeI*fI - slopeQ*fQ
   SQ = ((gainI*Q + gainQ*I) << 8) + slopeI*fQ + slopeQ*fI

This equals G(m) x(n) exactly, with ``G(m) = gain + slope * frac / 256``. While bypass is on, the entry read is replaced by gain 1.0 (``0x4000``) and zero for the other three fields, so the static term is ``x(n)`` itself.

Basis terms
~~~~~~~~~~~

The delay line holds the I and Q of the last four samples, x(n-1) to x(n-4). It advances by one for each sample and never for configuration words or idle cycles. A reset clears it to zero. The five basis terms of sample *n* are 12-bit signed I and Q (Q1.11):

======  ================================================================
Term    Value
======  ================================================================
1 to 4  ``x(n-k) >> 4``, for I and Q apart
5       ``x(n)^2 conj(x(n-1))``, truncated and saturated as below
======  ================================================================

Term 5, with ``I1`` and ``Q1`` the parts of x(n-1)::

   AI = (I*I - Q*Q) >> 15          (18-bit signed)
   AQ = (2*I*Q) >> 15              (18-bit signed)
   PI = (AI*I1 + AQ*Q1) >> 19
   PQ = (AQ*I1 - AI*Q1) >> 19
   term 5 = (sat12(PI), sat12(PQ)),  sat12 clamps to [-2048, 2047]

Lane terms
~~~~~~~~~~

Lane *l* (0 to ``LANES`` - 1) has a 3-bit select, read from the sample's bank:

======  =====================
Select  Lane input
======  =====================
0       none, lane off
1 to 4  term 1 to term 4
5       term 5
6, 7    none, lane off
======  =====================

The kernel table of pair *p* = *l* / 2 holds, at ``index`` in the sample's bank, the complex gain of lanes 2\ *p* and 2\ *p* + 1 as signed Q1.15:

=========  ================================
Bits       Field
=========  ================================
[63:48]    lane 2\ *p*, gain I
[47:32]    lane 2\ *p*, gain Q
[31:16]    lane 2\ *p* + 1, gain I
[15:0]     lane 2\ *p* + 1, gain Q
=========  ================================

With term ``(tI, tQ)`` and gain ``(kI, kQ)``, a lane that is on contributes, with 37 fraction bits::

   LI = (tI*kI - tQ*kQ) << 11
   LQ = (tI*kQ + tQ*kI) << 11

A lane that is off contributes zero, whatever its table holds. While bypass is on, every lane is off, whatever its select. With an odd ``LANES``, bits [31:0] of the last pair's entry are not used.

Result
~~~~~~

::

   sum   = S + sum of L over the lanes        (I and Q apart)
   out   = sat16((sum + 2^21) >> 22),  sat16 clamps to [-32768, 32767]

``out_i`` and ``out_q`` carry the two parts, with ``out_valid`` high.

Configuration
-------------

A word with ``in_valid`` and ``in_config`` high is a configuration word ``w = {in_i, in_q}``. It occupies one sample slot and gives no result. With ``in_frame`` high it is a header; with ``in_frame`` low it is a data word.

=======  =================================================  ===================================================
Opcode   Packet                                             Effect
=======  =================================================  ===================================================
1        header with address ``w[6:0]``, two data words     writes one static entry of the shadow bank
2        header with pair ``w[10:8]``, address ``w[6:0]``,  writes one kernel entry of the shadow bank
         two data words
3        header alone, selects ``w[17:0]``                  writes the shadow selects, lane *l* at ``w[3l+2:3l]``
4        header alone                                       arms the swap
5        header alone                                       arms a return to bypass
other    header alone                                       none
=======  =================================================  ===================================================

The opcode is ``w[31:28]`` of the header. The first data word of a table packet gives entry bits [63:32] and the second gives bits [31:0]. The entry is written when the second data word arrives. Other bits of a header are ignored, as are select fields of lanes that the block does not have.

These rules keep the decoder in step with the stream:

* Every header ends any packet that is still open, so the words that came before it are discarded.
* A data word with no open packet is dropped. So is a third data word.
* A kernel header whose pair is ``ceil(LANES/2)`` or more ends any open packet like every header, but opens none, so its data words are dropped.
* Samples and idle cycles may fall between the words of a packet. They do not affect it.

Banks, the swap and bypass
--------------------------

The static table, each kernel pair and the lane selects have two banks. Each sample uses the active bank, and configuration writes go to the shadow bank, which is the other one. Both are fixed per word when it enters, by the bank tag, so a word in flight is never affected by a later swap.

A commit header (opcode 4) arms the swap. The first sample with ``in_frame`` high that enters after the commit header takes the other bank as its active bank, and so does every later word. The swap is then disarmed. A second commit before that sample changes nothing. A sample with ``in_frame`` high while no swap is armed changes nothing either.

Bypass is on after reset, and samples then give ``out = x(n)``. The sample that takes a swap, and every later sample, has bypass off.

A return header (opcode 5) arms a return to bypass, so that you can fall back to bypass at a frame boundary without a reset. The first sample with ``in_frame`` high that enters after the return header has bypass on, and so does every later word. The return is then disarmed. No swap takes place. The active bank, the tables, the selects of both banks and the delay line keep their contents, and no sample is dropped or delayed. A later commit and its frame-marked sample swap the banks and turn bypass off again, with the lanes that the selects of the new active bank give, as the first swap after reset does.

A commit header and a return header each disarm the other. Of the two, the later one in stream order stands, and a frame-marked sample takes at most one of them. A return while bypass is on and no swap is armed changes nothing that you can see.

Release 2.0 ignores opcode 5, as it does every opcode of the row "other". A host that never sends opcode 5 sees the function of release 2.0. A host that sent opcode 5 to release 2.0, where it had no effect, now cancels an armed commit with it and turns bypass on at the next frame mark.

When a sample takes a swap, the selects of its new bank are copied into the other bank. In stream order, a select packet that enters before that sample is part of the copy, and one that enters after it writes the new shadow bank. The selects thus hold their value across a swap until a select packet changes them, and a commit that follows a table-only update keeps the lanes as they are. The tables have no such copy. After a swap the shadow tables hold what was active before it, and a packet changes only the entry that it writes.

Table contents are undefined after power-up. You must write every entry of a bank that samples will read before the swap that makes it active. A sample that reads an entry that was never written gives an undefined result, except that a lane which is off and a static entry under bypass are never used.

Requests that meet
------------------

Each case below gives the outcome. Stream order means the order in which the words enter.

======================================================  ===========================================================================
Case                                                    Outcome
======================================================  ===========================================================================
A table write and a sample read of the same entry       They never meet. The sample reads its active bank and the write goes to
                                                        the shadow bank.
Two writes to one entry before a swap                   The later one in stream order stands.
A commit and a frame mark                               They can't share a slot. A frame-marked sample in the slot right after the
                                                        commit header takes the swap.
A commit after a frame-marked sample                    Waits for the next frame-marked sample.
A packet split by the frame mark                        The entry is written when the second data word arrives, into the shadow
                                                        bank of that word. If the frame mark took a swap between the header and
                                                        that word, the entry goes to the new shadow bank.
A select packet and a swap                              The select packet writes the shadow bank of its own slot. Selects written
                                                        before the frame-marked sample are active from that sample on. Selects
                                                        written after it wait for the next swap.
Configuration words between samples                     They occupy a slot, give no result and leave the delay line alone, so
                                                        x(n-1) is still the previous sample.
A header while a packet is open                         The open packet is discarded. The header starts its own packet.
A reset in the middle of a packet                       The packet is discarded. Its later data words are dropped as words with no
                                                        open packet.
A commit armed when a reset comes                       The swap is disarmed, and bank 0 is active with bypass on.
A commit, then a return, before the frame mark          The return stands. The frame-marked sample takes no swap and turns bypass
                                                        on.
A return, then a commit, before the frame mark          The commit stands. The frame-marked sample takes the swap and turns bypass
                                                        off.
A return while bypass is on and no swap is armed        Nothing that you can see changes. The frame-marked sample disarms the
                                                        return.
A return header or its frame mark near a reset          After the reset no return is armed and bypass is on, whatever edge the
                                                        header or the frame-marked sample entered at. A result that the reset lets
                                                        through has the bypass that its sample had.
A select packet on each side of a return's frame mark   Both write the same shadow bank, because the return takes no swap. The
                                                        later one stands, and the next swap makes it active.
A table packet split by a return's frame mark           The entry is written into the shadow bank, the same bank as without the
                                                        return.
======================================================  ===========================================================================

The register-file derivative gives every outcome in the table above. Its macros read and write through separate ports, which could have changed the four cases below. The table gives what the derivative does in each. At every edge the macros serve a single slot, the word that was presented 12 edges before.

======================================================  ===========================================================================
Case                                                    Outcome in the register-file derivative
======================================================  ===========================================================================
A read and a write of one macro in one cycle            This cannot happen. A sample reads every table of its own bank, and the
                                                        second data word of a table packet writes one table of the other bank, so
                                                        in any cycle the macros are read or written, never both. A macro reads
                                                        only when it is enabled without a write.
A write in the cycle of the swap                        The swap takes place as the frame-marked sample enters. A write that the
                                                        macros take in that cycle belongs to a word that entered 12 cycles before,
                                                        and it goes to the shadow bank of that word, as its bank tag fixes it. If
                                                        the last data word of a packet enters in the slot right before the
                                                        frame-marked sample that takes the swap, the entry is written one edge
                                                        before that sample reads the same bank, and the sample reads the new
                                                        entry.
A packet split by the frame mark                        As in the table above. The first data word is held until the second one
                                                        arrives, and then all 64 bits of the entry are written at one edge into
                                                        the shadow bank of the second word. No half of an entry is ever written
                                                        on its own.
A reset in the middle of a packet                       As in the table above and in section Reset. A discarded packet writes
                                                        nothing. A packet whose last data word was presented at edge *k* - 10 or
                                                        earlier is written at edge *k* + 2.
======================================================  ===========================================================================

Scan
----

``scan_in[k]`` to ``scan_out[k]`` is scan chain *k*, for *k* from 0 to 15. The chains hold every flip-flop. In scan shift (``scan_en`` high) each chain shifts by one bit a rising edge at up to 100 MHz, and every clock gate is open. Scan shift leaves every register and every table entry undefined, so reset the block and write again every entry that samples will read. The scan flip-flop of the kit has an inverting output, so a chain inverts its data an odd or even number of times depending on its length. The RTL ties ``scan_out`` low. The chains are stitched in the layout.
