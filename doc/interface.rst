=======================
Akikiki-CMD interface
=======================

Akikiki-CMD takes frames of 128 phases on a 24-bit valid/ready stream from the
west, sends cleaned phases and amplitudes on a 32-bit valid/ready stream to
the east, and is set up over an AXI4-Lite slave on the north side. This page
gives what is seen at those ports. How the block computes its results is in
*Akikiki-CMD specification*, and the reference model follows both.

Ports
=====

==================  ===  =====  ==========  =====  ==========================================
port                dir  width  clock       side   function
==================  ===  =====  ==========  =====  ==========================================
clk_core            in   1                  north  core clock, 102.4 MHz
rst_core_n          in   1                  north  core reset, active low
s_axi_aclk          in   1                  north  bus clock, clk_core / 2, rising with every other clk_core rising edge
s_axi_aresetn       in   1                  north  bus reset, active low
s_axi_awaddr        in   12     s_axi_aclk  north  write address
s_axi_awvalid       in   1      s_axi_aclk  north
s_axi_awready       out  1      s_axi_aclk  north
s_axi_wdata         in   32     s_axi_aclk  north
s_axi_wstrb         in   4      s_axi_aclk  north  byte strobes
s_axi_wvalid        in   1      s_axi_aclk  north
s_axi_wready        out  1      s_axi_aclk  north
s_axi_bresp         out  2      s_axi_aclk  north  always OKAY
s_axi_bvalid        out  1      s_axi_aclk  north
s_axi_bready        in   1      s_axi_aclk  north
s_axi_araddr        in   12     s_axi_aclk  north  read address
s_axi_arvalid       in   1      s_axi_aclk  north
s_axi_arready       out  1      s_axi_aclk  north
s_axi_rdata         out  32     s_axi_aclk  north
s_axi_rresp         out  2      s_axi_aclk  north  always OKAY
s_axi_rvalid        out  1      s_axi_aclk  north
s_axi_rready        in   1      s_axi_aclk  north
s_phase_tdata       in   24     clk_core    west   [23] frame start, [22:16] tone, [15:0] phase
s_phase_tvalid      in   1      clk_core    west
s_phase_tready      out  1      clk_core    west
m_clean_tdata       out  32     clk_core    east   phase and amplitude words
m_clean_tvalid      out  1      clk_core    east
m_clean_tready      in   1      clk_core    east
scan_mode           in   1                  north  1 in scan shift, 0 in function
scan_en             in   1                  north  scan shift enable, test enable of the clock gates
scan_in             in   16                 north  chain inputs, connected when the chains are stitched
scan_out            out  16                 north  chain outputs, 0 until the chains are stitched
==================  ===  =====  ==========  =====  ==========================================

Both streams follow the AXI4-Stream handshake. A beat is transferred on a
rising clk_core edge where tvalid and tready are both high, and a sender keeps
tvalid and tdata steady until then.

Phase input
===========

==========  =====  =============================================
bits        field  meaning
==========  =====  =============================================
[23]        start  1 on the first phase of a frame
[22:16]     tone   tone index, 0 to 127
[15:0]      phase  signed phase
==========  =====  =============================================

A frame normally arrives as tones 0 to 127 in order, with start set on tone 0.
A phase with start set opens a frame. Each phase is stored at its tone, after
its tone's running mean has been removed, and the frame closes when tone 127
is accepted. Every closed frame gives one output frame. The phases may come
one a cycle or spread out, in any order of tones.

Ingest also counts the phases of the open frame. The count starts at 0 when
the frame opens and increments on every accepted phase of the frame,
duplicates included. A phase whose tone differs from the count before its
increment is counted in MISMATCHES. The special cases are as follows.

==============================================  ==============================================
input                                           outcome
==============================================  ==============================================
tone missing from a frame                       x = 0 in the fit and sweep, mean unchanged, output word marked missing
tone repeated in a frame                        first phase kept, later ones not stored, not used and leave the mean unchanged, counted in DUPLICATES
start set while a frame is open                 open frame abandoned (no output, counted in ABANDONED), new frame opens in the same half
start clear and no frame open                   phase accepted and dropped, mean unchanged, counted in DROPPED
start set on tone 127                           frame opens and closes on that phase
==============================================  ==============================================

For example, the tones 0, 1, 1, 2, 4, 5, ... 127 give one duplicate (the
second 1) and two mismatches (the second 1 and the 2), after which the missing
tone 3 brings the count back in step. Tone 3's output word is marked
missing. An abandoned frame's phases have updated their means, and those
updates stay.

s_phase_tready is driven straight from a register in ingest, so
s_phase_tdata and s_phase_tvalid never reach it within a cycle. The register
is loaded from ingest's state and from the tone of a beat accepted on that
edge. Any beat can be tone 127, and a start on tone 127 opens and closes a
frame at once, so each hold below applies to every beat, whatever it carries.
s_phase_tready is low in these cases.

* rst_core_n is asserted (s_phase_tready falls at once), or the core is
  initializing after it. s_phase_tready rises one cycle after the core is
  ready.
* For the cycle after a tone 127 is accepted, whether or not it is in a
  frame. A tone 127 outside a frame is dropped, and the next beat is taken one
  cycle later.
* From the cycle after a frame closes until that frame's last word has been
  sent and the modes of the next frame are complete (frame m uses pass
  floor((m + 3) / 4) - 2, so frame 4p + 5 waits for pass p). With complete modes, s_phase_tready rises on the third clk_core
  edge after the transfer of the last amplitude word. A frame's phases
  therefore never overlap the output of the frame before it.
* No frame is open and the frame-buffer half of the next frame number is not
  free (the frame before it in that half has not finished its sweep or its
  output). A phase without start set waits too, and is dropped once it is
  accepted. A start in an open frame reuses that frame's half, so it never
  waits for this.
* For up to six cycles after ingest accepts a phase of a frame whose tone was
  accepted in the previous six cycles (a phase that was itself held counts
  from the last cycle of its hold), so that the mean read of that tone
  follows the earlier phase's mean write. In a well-formed frame tones do not repeat, so this happens
  only around duplicates and abandoned frames.

A frame start that finds no free half is held, not dropped, and is accepted
when its half frees.

Two of these holds can be long. Every frame waits until the previous frame
has been sent, about 150 cycles after that frame closes, so a sender with one
phase every 64 cycles holds up to two phases at the start of every frame, and
about ten after a core reset while the init sweep runs (*Akikiki-CMD
specification*, Frame schedule). At the frame rate the modes that a frame
uses are complete before it opens. With frames offered back to back the lanes
set the pace, and the frames of each group of four close unevenly spaced,
up to about 13,100 cycles apart, at a mean of about 6,570 cycles a frame (the
workload run in *Akikiki-CMD verification*). And while
m_clean_tready is low during a frame's output, no phase is taken at all, so
the sender must hold its phases for as long as the output is stalled.

Cleaned output
==============

Each closed frame gives 134 words in this order: 128 phase words for tones 0
to 127, then 6 amplitude words for modes 0 to 5.

==========  =====================================================
bits        phase word
==========  =====================================================
[31]        1 on tone 0's word (frame start), else 0
[30]        0
[29:23]     tone
[22:17]     0
[16]        1 if the tone was missing
[15:0]      cleaned phase (low 16 bits), 0 if the tone was missing
==========  =====================================================

==========  =====================================================
bits        amplitude word
==========  =====================================================
[31]        0
[30]        1
[29:27]     mode k
[26]        mode valid flag w_k
[25:24]     0
[23:0]      amplitude a_k (signed, 0 when w_k is 0)
==========  =====================================================

Revision A0 sends the low 16 bits of the cleaned phase, which wraps when the
value is outside int16, and counts that case in WRAPPED. A missing tone is
cleaned from 0 at full width and counts the same way, although its word sends
0.
Revision A1 saturates instead (Revision A1). With CTRL.CLEAN_EN at 0
the phase words carry the mean-removed phases and the amplitudes are still
reported.

While m_clean_tready is high, the first phase word of a frame is transferred
at most 16 clk_core cycles after tone 127 is accepted, counted from the
accepting edge to the edge of the transfer. A stalled output holds the input,
because the next frame's phases are taken only after the frame before has
been sent.

m_clean_tvalid and m_clean_tdata come from a two-entry output buffer through
one mux2 on a registered select, and m_clean_tready only updates the buffer's
flags on each clk_core edge. The stream follows the handshake on every edge,
whatever the pattern of m_clean_tready:

* A word is transferred only on an edge where m_clean_tready is high. No word
  is sent on or after the first edge with m_clean_tready low, and none is
  sent twice or skipped.
* Once m_clean_tvalid is high it stays high, with m_clean_tdata steady, until
  the word is transferred. Neither changes between clock edges.
* With m_clean_tready high on every edge the words of a frame leave one a
  cycle. After m_clean_tready has been low for any number of cycles, the word
  after the next transfer is offered in the following cycle, so the frame
  goes on without a gap.
* m_clean_tvalid does not depend on m_clean_tready within a cycle.

Registers
=========

The slave decodes awaddr[11:2] and araddr[11:2] and responds OKAY to every
access. Unmapped addresses read 0 and ignore writes. Byte lanes whose wstrb
bit is 0 are not written, and their bits have no effect in CLEAR or STATUS.
Bits outside a field read 0.

=======  ==============  ======  ======  ==========  =========================================
addr     name            access  domain  reset       fields
=======  ==============  ======  ======  ==========  =========================================
0x000    ID              RO      none    0x414B4331  block identifier
0x004    CTRL            RW      bus     0x3         [0] CLEAN_EN, [1] DITHER_EN
0x008    MEAN_SHIFT      RW      bus     8           [3:0], 0 acts as 1
0x00C    FORGET_SHIFT    RW      bus     6           [3:0], 0 acts as 1
0x010    RESIDUAL_FLOOR  RW      bus     0x00010000  [31:0] unsigned, 0 acts as 1
0x014    MODE_COUNT      RW      bus     6           [2:0], 7 acts as 6
0x020    STATUS          RO/W1C  core    0           [0] READY, [6:1] valid flags of the newest pass, [7] reserved W1C
0x024    EXPONENT        RO      core    0           [4:0] covariance exponent E
0x030    FRAMES          RO      core    0           frames whose last word has been sent
0x034    ABANDONED       RO      core    0           frames abandoned by a frame start
0x038    DROPPED         RO      core    0           phases outside a frame
0x03C    DUPLICATES      RO      core    0           repeated tones
0x040    MISMATCHES      RO      core    0           phases whose tone differs from the count
0x044    WRAPPED         RO      core    0           cleaned phases outside int16, missing tones included
0x048    REJECTED        RO      core    0           modes below the residual floor
0x04C    SATURATED       RO      core    0           Y entries saturated
0x050    PASSES          RO      core    0           passes completed
0x060    CLEAR           WO      core    none        bit n clears the counter at 0x030 + 4n (n = 0 to 8), bit 16 clears STATUS[7], reads 0
=======  ==============  ======  ======  ==========  =========================================

Settings registers read back what was written, so MEAN_SHIFT can read 0 while
it acts as 1. STATUS[7] reads 0 in revision A0 and holds the tone-gap flag in
A1 (Revision A1). Counters are 32 bits and stop at 2^32 - 1. They only report, so
clearing one does not change the frame and pass numbering. STATUS[6:1]
changes on the clk_core edge at which PASSES counts the pass, and EXPONENT
changes when a sweep adjusts it.

The slave handles one write and one read at a time. It takes the address and
data beats of a write in either order and performs the write when it has
both. While the core is in reset or initializing, an access to a core-domain
address (0x020 to 0x060) is not performed. Its beats may be taken, but bvalid
or rvalid stays low, and no further access of the same kind is taken, until
READY is 1. Every other access completes without waiting for the core, so a
master can set up the settings while the core is held in reset.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - bus read of a counter or status bit in the cycle it changes
     - old or new value (order free), all 32 bits from one clk_core edge
   * - CLEAR and an event in the same clk_core cycle
     - the counter reads 1 afterwards
   * - CLEAR and an event in adjacent cycles
     - an event before the clear gives 0, an event after it gives 1
   * - bus read and write of one register accepted together
     - the read returns the old or the new value (order free)
   * - settings write while a frame is open
     - the open frame keeps its set. A frame whose first phase is accepted on or after the clk_core edge at which bvalid rises uses the new value, and one accepted on an earlier edge the old value
   * - settings write while a pass runs
     - pass p uses the floor of frame 4p + 3's set, copied when that frame's sweep ended; writes that only frames 4p to 4p + 2 hold are never used
   * - fit of frame m + 1 against the output of frame m (mode port 0, amplitude registers)
     - never meet, because ingest takes no phase of frame m + 1 until frame m has been sent
   * - ingest write against the sweep's x read (frame buffer port 0)
     - ingest first, the sweep stalls a cycle, results unchanged (they use different halves)
   * - frame start with no free half
     - tready low until the half frees, then accepted
   * - repeated tone
     - first kept, later ones counted and ignored
   * - event when a counter is at 2^32 - 1
     - the counter stays at 2^32 - 1

The SRAM ports are shared by the units below. A secondary client is granted a
port cycle exactly when no client above it asks for that port in that cycle.
A refused client repeats the same access in the next cycle and stalls only at
a column, tone or row-block boundary, so no data are lost and no result
depends on the order.

=============  ====================================================  ===============================
bank           port 0 (read and write), first has priority            port 1 (read)
=============  ====================================================  ===============================
COV0 to COV7   sequencer only, fixed slots                           unused, tied off
VARMEAN        ingest mean write, then sweep variance write or init  ingest mean read, then sequencer
FRAME          ingest phase write, then sweep x read                 projection (output)
MODE0 to 2     projection read, then Y write, q write or init write  sequencer (product) or normalizer
=============  ====================================================  ===============================

The Y, q and init writes of a mode bank never overlap in time, and neither do
the product's and the normalizer's port-1 reads, because each waits for the
step before it. A read and a write of one address on the two ports in one
cycle give undefined read data, and the design never issues them. Ingest
writes the open frame's half while the sweep and the output read closed
halves, the normalize writes the half that the projection does not read, and
the mean read of a tone follows the previous mean write of that tone (the
stall above). Data read for an abandoned frame are discarded.

Resets
======

Both resets are active low. Each is asserted asynchronously and released
through a two-flop synchronizer in its own domain. Registers whose outputs
cross into the other domain take a third, clocked stage, so they change only
on their own clock edge, and they take nothing straight from a register that
the asynchronous assertion clears.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - effect
   * - rst_core_n alone
     - Ingest, lanes, normalizer and projection return to idle, and frame
       state, means, covariance, exponent, dither generators, modes, valid
       flags, status and counters are reset. s_phase_tready and
       m_clean_tvalid go low. A word being offered is withdrawn and the
       frame in progress is lost. After the release an init sweep clears the
       covariance and variance banks and loads the unit-vector modes. READY
       rises within 600 clk_core cycles of the release, and from then on
       phases are accepted and the next output word is a tone-0 word with
       bit 31 set. Settings keep their values and stay writable. Accesses to
       core registers wait for READY, which falls within three clk_core
       cycles of the assertion. A read performed before READY falls returns
       the old values, and any later one the values after the reset.
   * - s_axi_aresetn alone
     - The slave goes idle and abandons a transfer in progress (the master
       is reset with it). awready, wready, arready, bvalid and rvalid are low
       until the release. Settings return to their reset values on one
       s_axi_aclk edge, the second or third after the assertion. A write cut
       by the reset (settings, STATUS or CLEAR) takes effect whole on one
       edge or not at all, and gets no response. The core keeps running, and
       frames already opened keep the sets they captured. A frame whose first
       phase is accepted on or after the s_axi_aclk edge of a change gets the
       values after it, one accepted earlier the values before it, never a
       mix. Counters and STATUS keep their values but for a cut CLEAR that
       takes effect.
   * - both
     - The block returns to its power-up state, whatever the order and
       overlap of the two.

Each reset must stay asserted for at least 4 cycles of its own clock (4
clk_core cycles for rst_core_n, 4 s_axi_aclk or 8 clk_core cycles for
s_axi_aresetn). Those cycles cover the synchronizer and the clocked stage, a
clear strobe in flight to the core (one s_axi_aclk cycle) and every
handshake the reset clears. After a release, an access or a phase offered in
the first cycle is held by its ready signal until the logic behind it is out
of reset, and then completes normally.

Revision A1
===========

Revision A1 differs from A0 at the ports in two ways, and in nothing else.
How the changes are built is in *Akikiki-CMD specification*, Revision A1.

Bits [15:0] of a phase word carry the cleaned phase saturated to int16:
32,767 when it is above that range and -32,768 when it is below. A missing
tone still sends 0. WRAPPED counts the same words as in A0 (cleaned phases
outside int16 at full width, missing tones included), so in A1 it counts
the phase words that were clipped, plus missing tones whose full-width value
was outside the range.

STATUS bit 7 is the tone-gap flag. It is set by every phase that MISMATCHES
counts, that is every phase of an open frame whose tone differs from the
count of that frame's phases accepted before it, and it stays set until it
is cleared.

=======  ======  ======  ======  =====  ==============================================================
addr     name    access  domain  reset  A1 fields
=======  ======  ======  ======  =====  ==============================================================
0x020    STATUS  RO/W1C  core    0      [0] READY, [6:1] valid flags of the newest pass, [7] tone-gap flag, W1C
0x060    CLEAR   WO      core    none   bit n clears the counter at 0x030 + 4n (n = 0 to 8), bit 16 clears the tone-gap flag, reads 0
=======  ======  ======  ======  =====  ==============================================================

================================================  ==========================================
input                                             tone-gap flag
================================================  ==========================================
tones 0 to 127 in order                           not set
a tone skipped, repeated or missing at the close  set
a frame start before tone 127                     not set by the abandon, set by a start on a tone other than 0
a start on tone 127                               set
tones out of order, none missing                  set
a phase outside a frame                           not set
================================================  ==========================================

A frame that closes with a tone missing always sets the flag, because its
tones cannot all have matched the count. A repeated tone followed by a
skipped one, as in 0, 1, 1, 3, sets it at the second 1 and not at 3.

The flag is cleared by a write of STATUS with bit 7 at 1 (byte strobe 0) or
of CLEAR with bit 16 at 1 (byte strobe 2). It follows the rules of the
counters where requests meet: a gap and a clear in the same clk_core cycle
leave it at 1, a gap in an earlier cycle is cleared, and a gap in a later
cycle sets it again. STATUS bit 7 changes one clk_core cycle after
MISMATCHES counts the same phase. rst_core_n clears the flag, and it reads 0
after READY rises until the next gap. s_axi_aresetn leaves it unchanged, and
a STATUS or CLEAR write cut by that reset either clears it or not.
