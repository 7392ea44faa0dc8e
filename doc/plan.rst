=========================
Akikiki-CMD specification
=========================

Akikiki-CMD removes the common-mode signal from the 128 tones of one MKID
feedline. Every 8,192 cycles a frame of 128 16-bit phases arrives on a
valid/ready stream. Ingest removes each tone's running mean and stores the
frame. Sixteen multiply-accumulate lanes update a 128 x 128 covariance from
the frame, with exponential forgetting and dithered rounding, and then run one
subspace iteration (Y = C V, then Gram-Schmidt) against the six current modes.
The projection unit fits six amplitudes to each frame and subtracts the fitted
modes. Cleaned phases and amplitudes leave on a 32-bit stream, and AXI4-Lite
registers hold the settings and counters.

The block is one level, ``akikiki_cmd``, implemented flat in sky130A with
sky130_fd_sc_hd cells and 13 SRAM macros, at 102.4 MHz. The ports, stream
formats and registers are specified in *Akikiki-CMD interface*.

=================================  ====================================================
module                             unit
=================================  ====================================================
akikiki_cmd                        top, bank instances, port arbitration, clock gates
cmd_ingest                         input handshake, frame assembly, running mean, frame-buffer writes
cmd_sequencer                      tile schedule, bank addresses, broadcast of x, v and variances
cmd_lane                           two 16 x 16 multipliers, six 40-bit accumulators, covariance update, dither
cmd_reduce                         pipelined adder tree over the lanes
cmd_normalizer                     Gram-Schmidt, square root and reciprocal, mode valid flags
cmd_project                        fit, subtract, output formatter
cmd_regs                           AXI4-Lite slave and register file
cmd_status                         status bits, counters and clear pulses in the core domain
cmd_sram_512x32, cmd_sram_256x32   macro wrappers with the read register beside the pins
cmd_clock_gate, cmd_reset_sync     clock gate and reset synchronizer wrappers
=================================  ====================================================

The top has the parameter ``LANES``. Only ``LANES = 16`` is built. The 8- and
4-lane schedules below are derived so that the choice stays open, and they are
not built yet.

Frame schedule
==============

Frame m is the m-th frame closed since the core reset. It lives in frame-buffer
half m mod 2, and pass m (one product and one normalize) belongs to it. A
frame's work starts when its tone-127 phase is accepted.

============  ================  ==================  ==============================================
step          unit              cycles at 16 lanes  derivation
============  ================  ==================  ==============================================
fit           projection        during the input    one phase a cycle, from the stream or the frame buffer
output        projection        134                 128 phase words and 6 amplitude words, one a cycle
update sweep  sequencer, lanes  about 1,050         512 words per covariance bank, each read and written on one port
product       lanes, reduce     about 6,400         8 row blocks of 8 x 96 + 6 = 774 cycles, plus a closing round trip each
normalize     normalizer        about 1,250         7 streams of 128 tones, 6 square roots and reciprocals of about 60 cycles
============  ================  ==================  ==============================================

The sweep is limited by the covariance banks, which use port 0 alone. Each of
the 512 words of a bank is read once and written once, so the sweep needs
1,024 port cycles. A product row block visits 8 tiles of 16 columns, and each
column takes six cycles (one mode a cycle), which gives 768 cycles, plus 6
cycles for the variances. The lanes are therefore busy about 1,050 + 6,400 =
7,450 cycles a frame. The normalize of pass m overlaps the output and sweep
of frame m + 1. The sweep does not touch the mode banks, and the output reads
the other half with priority on port 0, so the normalize only stalls. It is
about 200 cycles longer than the sweep, so when frames come back to back the
product of pass m + 1 waits for it and the lanes' period becomes about 7,650
cycles. Ingest's writes have priority on the frame-buffer and variance ports
and can take one cycle from each per accepted phase, so a frame arriving
during the sweep costs at most 128 more cycles. That leaves about 400 cycles
(5%) of the 8,192. The workload run measures the period (frame_cycles).

A unit starts when the counters between the units allow it. F counts closed
frames, S sweeps, Pr products, P passes and O output frames. All are 16-bit
counters compared by difference.

=====================  =============================================================
step                   may start when
=====================  =============================================================
frame number F opens   F - S <= 1 and F - O <= 1 (its buffer half is free)
sweep m                F > m and product m - 1 is done
product m              sweep m is done and P >= m
Y write of pass m      O >= m + 1 (frame m, the last reader of the half, has been sent)
normalize m            Pr > m
fit of frame m         P >= m - 1
=====================  =============================================================

The first cleaned phase must leave at most 16 cycles after the frame's last
phase is accepted, counted from the accepting edge of tone 127 to the edge of
the first word's transfer. Ingest holds tone 127 until the fit has caught up
with complete modes and the previous frame's output has been sent, so only
tone 127's own term is left. We budget the path as follows, with the output
ready.

===============================================  ============
stage                                            done at edge
===============================================  ============
tone 127 accepted into the input register        0
mean read issued                                 1
mean available (two-cycle read)                  3
x registered                                     4
x times v_k (two-stage multiplier)               6
amplitudes accumulated, rounded and saturated    8
a_k times v_k[0] (two-stage multiplier)          10
six terms rounded and added                      12
subtracted from x_0, formatted, output register  13
first word transferred                           14
===============================================  ============

That leaves two cycles. Ingest can also read the mean of the offered tone 127
while the phase is held, which would save three more.

At 8 and 4 lanes (not built yet) the sweep keeps its length, because it is
limited by the bank ports, and the lanes use both multipliers for it. Each
frame runs LANES/2 of the eight row blocks after its sweep, so a pass spans
n = 16/LANES frames and the modes refresh every n-th frame. A row block then
takes n x 774 cycles, so each frame still needs about 6,400 product cycles.
With only two mode halves, the frames pn to pn + n - 1 must use pass p - 1.
Pass p overwrites the half of pass p - 2 as soon as its first row block ends,
so the 16-lane rule (pass m - 2) cannot be carried over. The fit of frame pn
then waits for the normalize of pass p - 1, which idles the lanes for about
1,250 cycles once per pass. That gives about (2 x 7,450 + 1,250) / 2 = 8,075
cycles a frame at 8 lanes and 7,760 at 4 lanes, before ingest's 128 cycles.
At 8 lanes the sum can pass the 8,192-cycle frame, so that size would need a
shorter normalize or another mode-half rule before it could be chosen.

Mode halves and ownership
=========================

Each of the three mode banks holds two halves of 128 words. Pass p reads the
result of pass p - 1 from the current half as V and writes Y, then its own
result, into half p mod 2. Frame m's projection uses half m mod 2, written by
pass m - 2. Frames 0 and 1 use the reset modes. Which modes a frame uses is
therefore fixed by frame and pass numbers, and timing decides only stalls.

Pass m writes its half only after frame m, the last projection that reads the
half's old content, has sent its last word. After a core reset both halves
hold the first six unit vectors (entry 32767 at tone k for mode k) with every
valid flag 0, so nothing is subtracted until a pass produces a valid mode.

Every pass is complete. A mode whose residual falls below the floor is marked
invalid and replaced by a restart vector, and the other modes of the pass stay
valid. Halves therefore always alternate, and a half never loses good modes
to a rejection.

Covariance layout
=================

The 8,128 off-diagonal entries are stored as 16-bit mantissas with one shared
exponent, two to a 32-bit word. The 128 tones form eight row blocks of 16
(block R holds tones 16R to 16R + 15). The upper triangle is 28 off-diagonal
tiles of 16 x 16 and eight diagonal tiles. Diagonal tiles 2m and 2m + 1 share
one slot tile, so 32 slot tiles fill the 8 x 512 words exactly.

Slot tiles are numbered in sweep order. For m = 0 to 3 the slot of diagonal
pair m comes first, then the off-diagonal tiles (2m, S) for S = 2m + 1 to 7,
then (2m + 1, S) for S = 2m + 2 to 7.

===  ============================  ========
m    diagonal pair slot            slots
===  ============================  ========
0    0                             0-13
1    14                            14-23
2    24                            24-29
3    30                            30-31
===  ============================  ========

The word of slot s, tile column b (0 to 15) is at address s x 16 + b in every
bank. Bank b' holds tile row a = 2b' in bits [15:0] and a = 2b' + 1 in bits
[31:16], and lane l handles tile row a = l. One word from each bank is one
tile column of 16 entries, and bank b' feeds lanes 2b' and 2b' + 1 with no
crossbar.

* Off-diagonal tile (R, S), R < S: entry (a, b) = C[16R + a][16S + b].
* Diagonal pair m, a < b: entry (a, b) = C[32m + a][32m + b].
* Diagonal pair m, a > b: entry (a, b) = C[32m + 16 + b][32m + 16 + a].
* Diagonal pair m, a = b: unused, written 0.

For example, C[5][40] is in tile (0, 2), slot 2, at address 40 of bank 2,
bits [31:16], on lane 5. C[50][60] is in diagonal pair 1 with a = 12 and
b = 2, at address 226 of bank 6, bits [15:0], on lane 12.

The variances C[i][i] use the same mantissa format and exponent and are held
in the variance and mean bank at word 128 + i, bits [15:0].

The sweep runs slots 0 to 31 in order and columns 0 to 15 within each slot.
During diagonal pair m, ahead of its first column, the variances of tones
32m to 32m + 31 are updated in tone order. This order defines the variance
dither sequence, and the variance updates run beside the pair's columns on
the variance bank's ports.

Product
=======

The product computes row block R on the lanes, with lane l owning row
16R + l and six accumulators. Each row block visits eight slot tiles.

==================  ============  =============================================  ============
tile                visit         multiplier A                                   multiplier B
==================  ============  =============================================  ============
(R, S), S > R       direct        C x v_j, v_j broadcast                         idle
(S, R), S < R       reduction     C x v_i, v_i held, summed over the lanes       idle
diagonal pair of R  both          direct                                         reduction
variance            once a block  C_ii x v_i                                     idle
==================  ============  =============================================  ============

A reduction sum for tile column b belongs to row 16R + b. The adder tree
returns it to lane b several cycles after the lane has moved on, so each
accumulator takes a second input for returned sums, and the round trip is
padded to a whole number of columns (we plan two, 12 cycles). A row block
closes only after its last returned sum has been added.

The sum is exact in 40 bits, with C in mantissas and v in Q1.15. It is stored
as y = sat16(Y >>> ys) with ys = 19 - (E_now - E_pass_start), where E_now is
the exponent when row i's block is computed. At 16 lanes the whole pass
follows one sweep, so ys = 19. That shift is the smallest that cannot
overflow. With ``|c| <= 2^15`` and a unit-norm v, ``|Y| <= 2^15 x 2^15 x sqrt(128)``,
about 2^33.5, and the shift brings that below 2^15. For example, a flat
rank-one covariance with every entry 2^13 and the flat mode (entries 2,896)
gives y = 5,792 at every tone. The bound holds only for modes of unit norm,
so saturation is still possible after rounding has moved a mode far from
it, and saturated entries are counted (SATURATED).

Number formats and rounding
===========================

Means
-----

Each tone's mean m_t is a signed 32-bit value in units of 2^-16 phase LSB,
held in word t of the variance and mean bank. A received phase p gives
x = sat16(p - (m_t >>> 16)) and then m_t := m_t + ((p x 2^16 - m_t) >>> ks)
in 33-bit arithmetic, where ks is MEAN_SHIFT. Only received phases update the
mean and are stored. For example, with m_t = 0, p = 1000 and ks = 8, the
frame stores x = 1000 and the mean becomes 256,000 (3.9 LSB).

Update sweep
------------

A covariance value is c x 2^E with a signed 16-bit mantissa c and the shared
exponent E (0 to 31). The previous sweep sets two flags over every stored
off-diagonal and variance result: grow if some ``|c_new| >= 2^14``, and shrink if
every ``|c_new| < 2^13``. The next sweep first adjusts the exponent.

==================  ===========  ==================
condition           E            stored c read as c'
==================  ===========  ==================
grow, E < 31        E + 1        c >>> 1
shrink, E > 0       E - 1        c << 1
otherwise           E            c
==================  ===========  ==================

Grow takes precedence. The adjusted E holds for the whole sweep and after it.
After a core reset E = 0 and neither flag is set. Each entry (i, j), and each
variance with i = j, is then updated as follows, with k = FORGET_SHIFT and a
missing tone's x taken as 0.

::

   prod  = x_i * x_j                          signed 32 bits
   sh    = k + E
   q     = prod >>> sh                        floor
   frac  = floor(prod * 2^(16 - sh)) mod 2^16
   d     = LFSR state if DITHER_EN, else 0x8000
   c_new = sat16(c' - (c' >>> k) + q + ((frac + d) >> 16))

Forgetting by 1 - 2^-k is a shift and a subtract, so the sweep needs one
multiply an entry. With dither off, the product rounds half up. With dither
on, it rounds up with a probability equal to the fraction. For example,
x_i = 1000, x_j = -300, k = 6 and E = 3 give q = -586 and frac = 4,096, so
without dither an entry c' = 2,000 becomes 2,000 - 31 - 586 = 1,383. The
unused diagonal entries are written 0 and do not count in grow or shrink.

Dither
------

All dither generators are 16-bit Fibonacci LFSRs with the polynomial
x^16 + x^14 + x^13 + x^11 + 1. The next state is
{s[14:0], s[15] ^ s[13] ^ s[12] ^ s[10]}. They are seeded by the core reset
only and step whether dither is enabled or not.

==========  ================================================  ===========================================
generator   seed                                              steps
==========  ================================================  ===========================================
lane l      16'hACE1 ^ (l x 16'h0F0F), 16'h0001 if that is 0  once per covariance column issued in the sweep, valid entry or not
variances   16'h5A5A                                          once per variance update, in variance order
normalizer  16'h1D2C                                          once per tone for each column j = 0 to 5 of every pass
==========  ================================================  ===========================================

A column uses the state before the step. At 16 lanes the lane seeds are ACE1,
A3EE, B2FF, 81CC, 90DD, E7AA, F6BB, C588, D499, 2B66, 3A77, 0944, 1855, 6F22,
7E33 and 4D00, none of them 0.

Normalize
=========

The normalizer runs classical Gram-Schmidt on the six Y columns, streaming
over the tones. For column j = 0 to 5, with the valid flags w_i of this pass:

::

   r[i][j] = (sum_t q_i[t] * y_j[t] + 2^14) >>> 15       for i < j with w_i = 1
   n2      = sum_t y_j[t]^2 - sum_{i<j, w_i} r[i][j]^2    exact, signed
   w_j     = n2 >= FLOOR                                  FLOOR = RESIDUAL_FLOOR, 0 acts as 1
   if w_j:
     root  = floor(sqrt(n2)), nb = bit length of root, R = floor(2^(nb+16) / root)
     yp[t] = y_j[t] * 2^15 - sum_{i<j, w_i} r[i][j] * q_i[t]
     q_j[t] = clamp((yp[t] * R + 2^(nb+15)) >>> (nb+16), -32767, 32767)
   else:
     q_j[t] = lfsr[0] ? -2896 : 2896                      restart vector

The restart value 2,896 is 2^15 / sqrt(128) rounded, so a restart vector has
unit norm with random signs. An invalid mode is still used as the next pass's
start vector, so the iteration recovers from a mode that a dead tone or a
zero frame had emptied. A mode with w = 0 is never subtracted and reports
amplitude 0, and every invalid mode is counted (REJECTED). The default floor,
2^16, asks for a residual norm of at least 256 in y units.

Stream j reads all six Y or q values of a tone in one word per bank, writes
q_(j-1) in place, and accumulates the dot products and norm for column j.
Stream j + 1 starts only after stream j's last write, so every read sees the
written q. The flags of a pass are stored with its half.

Projection and output
=====================

Frame m's amplitudes are a_k = sat24((sum_t v_k[t] x_t + 2^14) >>> 15) for a
valid mode and 0 otherwise, with x_t = 0 for a missing tone. The cleaned
phase is c_t = x_t minus the rounded terms (a_k v_k[t] + 2^14) >>> 15 for
every valid k < MODE_COUNT when CLEAN_EN is set. It is computed at full width,
and revision A0 sends its low 16 bits. A tone whose c_t is outside int16 is
counted (WRAPPED), a missing tone too, although its word sends 0. Revision A1 will saturate instead (not built yet).

The fit uses each stored phase of the open frame in the cycle it is written.
When it cannot (it is waiting for its modes, or the previous frame's output
holds the mode port), it catches up later from the frame buffer, using the
received mask so that a missing tone counts as 0. The projection keeps two
amplitude sets and two half selects, because a frame's fit overlaps the
previous frame's output. The output goes first and the fit stalls at a tone
boundary.

Settings sets
=============

The settings cross from the bus domain into a set held with each frame-buffer
half. The set is copied at the frame's first accepted phase and holds
MEAN_SHIFT, FORGET_SHIFT, DITHER_EN, CLEAN_EN, MODE_COUNT and RESIDUAL_FLOOR.
MEAN_SHIFT applies from that first phase on. The frame's fit, output and sweep
use its set. The normalize of pass m outlasts the half, so it takes
RESIDUAL_FLOOR into a pending register when sweep m ends. A write during a
frame therefore applies from the next frame, whatever the spacing of the
phases.

Clocks and resets
=================

============  ==================================  =============  =======
clock         source                              period         modes
============  ==================================  =============  =======
clk_core      port clk_core                       9.765625 ns    func
s_axi_aclk    port s_axi_aclk, rising on every    19.53125 ns    func
              other clk_core rising edge
both          the same ports                      40 ns          shift
============  ==================================  =============  =======

The two clocks come from one converter clock, so register crossings between
them are single-cycle paths timed at the clk_core period, with no
synchronizer. rst_core_n and s_axi_aresetn are active low. Each goes through
its own cmd_reset_sync, which has two outputs. ``reset_n`` is asserted
asynchronously and released by a two-flop synchronizer. ``reset_sync_n``
passes through one more flop and is asserted and released on clock edges. It
is the synchronous reset of every register whose output enters the other
domain (settings, status and counters read by the bus, the clear strobe and
the core-ready flag). A reset of one domain therefore changes those registers
only on its own clock edge, and the other domain never samples them while
they change. Each reset must be asserted for at least 4 cycles of its own
clock. In scan mode the synchronizers pass their port straight through, so
that shifting their flops cannot reset the chains. What each reset does at the
ports is specified in *Akikiki-CMD interface*, section Resets.

Floorplan
=========

The die is a 3:2 rectangle. We estimate 1.05 mm2 of standard cells (about
90,000 cells) and size the core so that the cells fill 55% of the area outside
the macros' 20 um keep-outs. The core is inset 12 um on every side, a routing
band for the north pins and the ties of unused SRAM pins. The outline is fixed
at RTL freeze from the synthesized cell area. Until then the figures below
are estimates.

=============================================  ============================
quantity                                       value
=============================================  ============================
512x32 macro (8)                               683.1 x 416.54 um, 0.2845 mm2
256x32 macro (5)                               479.78 x 397.5 um, 0.1907 mm2
macros                                         3.23 mm2
macros with keep-outs                          3.78 mm2
free area for 1.05 mm2 at 55%                  1.91 mm2
core                                           2,926 x 1,946 um, 5.69 mm2
die                                            2,950 x 1,970 um, 5.81 mm2
=============================================  ============================

The die stays under 7 mm2 up to about 1.70 mm2 of cells. A floor exists too.
The north covariance row needs 2,892.4 um of core width (below), so below
about 0.98 mm2 of cells the row width sets the outline and the utilization
falls under 55%.

::

                  north: register bus, clocks, resets, scan
   +-----------------------------------------------------------------+
   |  north strip: register file, clock entry, scan chain ends       |
   |  COV0          COV1          COV2          COV3        R0       |
   |  strip 1: lanes 0-7, sequencer, reduction tree                  |
   |  ingest | VARMEAN  FRAME  MODE0  MODE1  MODE2 | projection      |
   |  strip 2: lanes 8-15, normalizer                                |
   |  COV4          COV5          COV6          COV7        MX       |
   +-----------------------------------------------------------------+
   west: phase input                                east: cleaned output

Each covariance row is four 683.1 um macros with 40 um channels (two
keep-outs) and a keep-out at each end, 4 x 683.1 + 3 x 40 + 2 x 20 =
2,892.4 um, which leaves 33.6 um of the 2,926 um core. The middle row is five
479.78 um macros, 2,398.9 + 4 x 40 + 2 x 20 = 2,598.9 um, which leaves
327 um for ingest at the west end and the projection at the east end. In
height, the three rows with keep-outs take 2 x 456.54 + 437.5 = 1,350.6 um of
the 1,946 um core. The remaining 595.4 um hold a north strip of 100 um and
two lane strips of about 248 um.

The covariance banks use port 0 only. Its pins lie on the south edge (din0,
dout0, wmask0) and the west edge (addr0, csb0, web0, clk0). The north row is
placed R0 so that port 0 faces strip 1, and the south row MX so that it faces
strip 2. Each lane pair sits at its bank's south or north edge. The 256x32
banks use both ports (port 0 on the south edge, port 1 and clk1 on the north
edge), so they form the middle row between the strips. Ingest sits beside the
phase pins, VARMEAN and FRAME, and the projection beside MODE2 and the output
pins, and the projection extends into the east ends of both strips. The
projection's frame-buffer reads cross about 2 mm and are registered at each
end. The mode and frame broadcast reaches strip 2 through the middle row's
channels and is registered once on each side. The normalizer sits in strip 2
under the mode banks and reads port 1 through a channel. The register file,
clock entry and scan chain ends sit in the north strip, so only settings,
status, the clock trunk and the chain wires cross the north row. The port-1
pins of the covariance banks are tied off through the routing band.

The 144 north pins (108 bus, 2 clock and reset, 34 scan) sit over the north
strip, the 26 phase input pins on the west edge, and the 34 output pins on
the east edge. The scripts place macros by query from the data flow. The
first placement checks local density in the strips and the channels' global
route overflow, and the rows move before any setting is tuned.

Power grid
==========

Signals route on met1 to met4. The grid has met1 rails along the cell rows,
met4 vertical straps outside the macros, and met5 horizontal straps across
the die. The met5 straps are the block's supply pins, belong to the chip grid,
and cross every macro to drop onto its met4 ring.

The static drop must stay within 3% per rail, 48 mV at the slow corner's
1.60 V. The block is flat, so all of it is the block's. We count 8 x 4 mW for
the 512x32 macros and 5 x 3 mW for the 256x32 macros (47 mW) and estimate
50 mW of logic and clock until the workload run's activity replaces it, which
gives about 61 mA per rail. The straps are sized as follows, taking a local
power density three times the average in the lane strips.

===========  ===================================  ==================================
level        size                                 estimated drop
===========  ===================================  ==================================
met5 straps  4.0 um wide, 200 um pitch per net    16 mV if fed only at the die edges
met4 straps  1.6 um wide, 100 um pitch per net    below 1 mV
met1 rails   0.48 um wide, fed every 100 um       below 0.1 mV
via stacks   at every rail and strap crossing     below 0.5 mV
===========  ===================================  ==================================

The met5 term assumes the worst case, in which the chip feeds each strap only
at its ends. At a 200 um pitch every macro is crossed by at least two straps
of each net. The static IR figure comes from the sign-off run, and the drop is
dominated by the macro currents through met5.

Clock tree
==========

The clk_core tree starts at the north middle and reaches the 18 macro clock
pins (clk0 of each 512x32 bank, clk0 and clk1 of each 256x32 bank) and all
registers. Its insertion delay must be at most 4.0 ns and its skew at most
0.6 ns at every corner. The clk1 pins of the 512x32 banks are tied off with
the rest of their unused port, so they are not clock sinks. The farthest sinks are about 2.8 mm of trunk and
branches away along an H-tree from the die centre, which we estimate at
2.0 ns at the slow corner, plus about 1 ns for the clock gate and two leaf
levels. s_axi_aclk is balanced to the same latency, so that the crossings see
no more than the skew limit. Clock gates (sdlclkp, test enable from scan_en)
gate the lanes, sequencer, normalizer and projection.

Scan
====

There are 16 scan chains, shifted at 25 MHz on both clock ports. Every chain
stays in one clock domain. One chain holds all s_axi_aclk flops (a few
hundred), and the other 15 share the clk_core flops equally (about 800 each
for an estimated 12,000). The chains are stitched by location after global
placement, and the chain ends sit in the north strip beside the scan pins. In
mode func, scan_mode and scan_en are 0. In mode shift, scan_mode is 1 and
scan_en is timed as a port.

Spare cells and revision A1
===========================

Spare cells take 1.5 to 2% of the cell area. Gate clusters of 12 cells
(2 nand2, 2 nor2, 2 inv, 2 mux2, a21oi, o21ai, and2, xor2, about 96 um2)
sit on a 100 um grid over the free area, about 190 of them, so that one is
within 100 um of every cell. Spare scan flops (sdfrtp, on a clk_core leaf and
in a chain, D looped to Q in met1) sit on a 200 um grid, about 50 of them.
Together with a group of 16 mux2 and 2 inverters beside the output data
register, that is about 20,000 um2 (1.9%). Spare inputs are tied through
met1, never li1.

Revision A1 changes only met1 and above and uses at most 30 spare gates. Its
two changes are not built yet. A0 provides for them as follows.

* Saturation of the cleaned phase. A0 computes it at full width and its
  out-of-range net drives the live WRAPPED count, so A1 needs 16 mux2 and an
  inverter beside the output register.
* The tone-gap flag (STATUS bit 7). The tone-mismatch net of ingest is live.
  The registered status path from ingest to the register file carries a
  reserved bit, tied to 0 at the ingest end, and the CLEAR strobe for it is
  carried back to ingest. Both are kept through synthesis, so A1 rewires only
  inside ingest and uses the spare flop on an ungated clk_core leaf beside it.

A0 leaves at least 3.0 ns of setup slack at the slow corner into the output
data register and at the flag's site.

Timing budgets
==============

The timing corner is ss, 1.60 V, 100 C, with 0.30 ns setup uncertainty and
50 ps hold. Budgets count from the mean clock arrival at the port registers,
and the ready signals take their interface's budget. Every input is driven by
sky130_fd_sc_hd__buf_4. Outputs carry 10 fF on the west side and 20 fF
elsewhere.

=====================  ==========  ========  ========================================================================
interface              clock       external  inside the block
=====================  ==========  ========  ========================================================================
phase input            clk_core    3.9 ns    5.57 ns into the first register, 1.67 ns for a path from tdata to tready
cleaned output         clk_core    5.0 ns    4.47 ns, so tdata and tvalid come straight from the output register
register bus           s_axi_aclk  8.8 ns    10.43 ns
resets                 own clock   5.0 ns    assertion asynchronous, release timed into the synchronizer
scan_mode, scan_en     func        none      0 by case analysis
scan ports             shift       10 ns     29.7 ns of the 40 ns period
domain crossings       both        none      one clk_core period less 0.30 ns and the skew between the trees
SRAM address, control  clk_core    none      one period from the request register to the macro pins
SRAM read data         clk_core    none      half a period from the falling edge, less the macro's output delay
=====================  ==========  ========  ========================================================================

The SRAM figures rest on the macros' typical-only timing views, so they are
estimates. The address and write-mask pins carry a 0.04 ns slew limit that no
cell meets. They are listed as macro pins under the constraints' own limit,
and the flow repairs against a run-time copy of the view without it.

Build status
============

At this writing the repository holds the RTL of cmd_normalizer (with its
square root, reciprocal and multiplier modules), cmd_regs, cmd_status, the
SRAM wrappers, cmd_reset_sync and cmd_clock_gate, unit testbenches for the
normalizer, the register file and the wrappers, and the reference model with
its cases. These are not built yet:

* the top level akikiki_cmd, cmd_ingest, cmd_sequencer, cmd_lane, cmd_reduce
  and cmd_project, and with them the frame assembly, the update sweep, the
  product and the projection,
* the 8- and 4-lane schedules,
* revision A1 (saturation and the tone-gap flag),
* the outline, which is fixed at RTL freeze.

No synthesis or layout run has been made yet, so the floorplan, grid, clock
tree, scan and spare figures, like every figure in this document, are
derived here and not taken from a run.
