=========================
Akikiki-CMD specification
=========================

Akikiki-CMD removes the common-mode signal from the 128 tones of one MKID
feedline. Every 8,192 cycles a frame of 128 16-bit phases arrives on a
valid/ready stream. Ingest removes each tone's running mean and stores the
frame. Four multiply-accumulate lanes update a 128 x 128 covariance from
every frame, with exponential forgetting and dithered rounding, and run one
subspace iteration (Y = C V, then Gram-Schmidt) against the six current modes
every fourth frame, a quarter of its product after each frame.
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
cmd_sequencer                      tile schedule, command words, broadcast of x, v and variances, variance updates
cmd_cluster                        two lanes, port-0 control of four covariance banks, dither generators, partial reduction
cmd_lane                           two 16 x 16 multipliers, six 40-bit accumulators, covariance update, dither
cmd_reduce                         pipelined adder tree over the lanes
cmd_normalizer                     Gram-Schmidt, square root and reciprocal, mode valid flags
cmd_project                        fit, subtract, output formatter
cmd_regs                           AXI4-Lite slave and register file
cmd_status                         status bits, counters and clear pulses in the core domain
cmd_sram_512x32, cmd_sram_256x32   macro wrappers with the read register beside the pins
cmd_clock_gate, cmd_reset_sync     clock gate and reset synchronizer wrappers
=================================  ====================================================

The top has the parameter ``LANES``, set to 4, which the sequencer and lanes
require. The 16-lane design was built first and gave 130,888 cells against the
planned 90,000, and 8 lanes still gave 104,583, so the lanes were halved twice
(Floorplan, Size).

Frame schedule
==============

Frame m is the m-th frame closed since the core reset, and it lives in
frame-buffer half m mod 2. A pass (one product and one normalize) spans four
frames, and pass p belongs to frames 4p to 4p + 3. A frame's work starts when
its tone-127 phase is accepted.

============  ================  ========================  ==============================================
step          unit              cycles at 4 lanes         derivation
============  ================  ========================  ==============================================
fit           projection        during the input          one phase a cycle, from the ingest stream
output        projection        134                       128 phase words and 6 amplitude words, one a cycle
update sweep  sequencer, lanes  about 1,180, every frame  512 words per covariance bank, each read and written on one port
pair          lanes, reduce     about 5,280, every frame  row blocks k and 7 - k, 4 x 1,308 cycles and the loads (Product)
normalize     normalizer        about 1,250, every pass   7 streams of 128 tones, 6 square roots and reciprocals of about 60 cycles
============  ================  ========================  ==============================================

The sweep is limited by the covariance banks, which use port 0 alone. Each of
the 512 words of a bank is read once and written once, so the sweep needs
1,024 port cycles, and the tone loads of the four diagonal pairs bring it to
about 1,180. Each lane keeps one sweep multiplier for each of its two banks,
so the sweep is as long as at eight lanes. A whole product at four lanes
takes about 20,930 cycles, more than two frame periods, so it is spread over
the four frames of its pass. After sweep 4p + k (k = 0 to 3) the lanes run
pair 4p + k, which computes row blocks k and 7 - k of pass p, so the lanes
run sweep 0, pair 0, sweep 1, pair 1 and so on. Pairing k with 7 - k gives
every pair the same length, 5,232 cycles of columns (Product). Two blocks in
index order would make the first frame of a pass take 7,564 cycles with its
sweep and the last 5,260. The normalize of pass p follows pair 4p + 3
and runs beside sweep 4p + 4, which does not touch the mode banks. It is only
about 70 cycles longer than that sweep, and pair 4p + 4 waits for it.

Each pair uses the covariance as its own sweep left it, so the rows of one
pass come from four different covariances (Product, Known limitations).

Per frame the lanes are busy for one sweep and one pair, about
1,180 + 5,280 = 6,460 cycles. Ingest's writes have priority on the
frame-buffer and variance ports and can take one cycle from each per
accepted phase, so a frame arriving during a sweep or a pair costs at most 128
more cycles. That leaves about 1,600 cycles (20%) of the 8,192. With frames
offered back to back, frame m + 2 can open only once sweep m has freed its
half, and frame 4p + 5 also waits for normalize p, so the closes of each
group of four are unevenly spaced. The workload run measured a mean of 6,566
cycles a frame over whole groups of four frames, at most 6,571 a frame over
any four consecutive frames, and 13,111 cycles as the longest gap between two
closes (frame_cycles and the run's own report, in the bench run of sign-off at
commit 8bf0244). The frame rate is therefore met as a mean over whole groups
of four frames, which is the figure that frame_cycles gives, and not frame by
frame.

A unit starts when the counters between the units allow it. F counts closed
frames, S sweeps, K pairs, P passes, O output frames and C the residual floors
taken for passes. All are 16-bit counters. Each condition compares two
counters at one scale, multiplying P or C by four where it meets a frame,
sweep or pair count, and reads the 16-bit difference as signed. No condition
divides a counter, and 2^16 is a multiple of four, so every comparison stays
exact through the wrap.

==============================  ========================================================================
step                            may start when
==============================  ========================================================================
any beat once F frames closed   O = F (frame F - 1 has been sent) and 4P - F >= -1 - ((F + 3) mod 4) (frame F's modes are complete)
start of frame F, none open     also F - S <= 1 (its buffer half is free)
sweep m (m = S)                 F - S >= 1 and K - S >= 0 (pair m - 1 is done)
pair j (j = K)                  S - K >= 1 (sweep j is done) and 4P - K + (K mod 4) >= 0 (normalize floor(j / 4) - 1 is done)
Y write of pair j               O - K >= 1 (frame j, for j = 4p the last reader of the half, has been sent)
floor of pass c (c = C)         S - 4C >= 4 (sweep 4c + 3 is done), and pass c - 1 has taken its own floor
normalize p (p = P)             K - 4P >= 4 (pair 4p + 3 is done) and C - P >= 1
fit of frame m                  with each phase, which ingest takes only once 4P - m >= -1 - ((m + 3) mod 4)
==============================  ========================================================================

For example, frame 5 needs pass 0, so 4P - 5 >= -1 asks for P >= 1, and
frame 8 also needs pass 0, so 4P - 8 >= -4 asks for P >= 1 too. Frame 9 is
the first user of pass 1 (4P - 9 >= -1, P >= 2).

Pass p uses the RESIDUAL_FLOOR of frame 4p + 3, whose set lives with
frame-buffer half 1. The normalizer copies it into a pending register when
sweep 4p + 3 ends (other sweeps load nothing), and normalize p copies that
register into its own when it starts, so a floor held only by the other three
frames of a pass is never used.

s_phase_tready is a register, so that s_phase_tdata and s_phase_tvalid do
not reach the ready port within a cycle. The port has 1.67 ns inside the
block for such a path (Timing budgets), and the placed design missed it by
0.24 ns (*First placement at full size*, Later RTL). The stream's inputs reach
only three first registers: ingest's input register (stage 1), the tone wait
count and the ready register. Stage 1's data load whenever s_phase_tready is
high, and s_phase_tvalid sets only its valid flag. The beat is classified in
stage 1 (in a frame, abandon, close, frame-buffer half) from the frame state
and close count that the beat before it left as it moved on, so a beat that
waits there keeps its class. The settings capture and every other enable that
the stream decides come from stage 1 (Settings sets).

The ready register decodes only the valid flag and tone of the beat on offer,
against the tones in stage 1 and the mean pipeline. Any beat can be tone 127
(a start on tone 127 opens and closes a frame at once), and a close accepted
on an edge is not in stage 1 before the next, so a valid tone 127 holds the
register low for the next cycle whether or not a frame is open. A tone 127
outside a frame therefore costs one idle cycle. After that, every beat waits
while a close could not be taken. That is the case while a close is in stage
1 or the mean pipeline, and then until the projection has seen it, the
frame's last word has been sent and the modes of the next frame are
complete, as the first row of the table above gives it. A frame's phases
therefore never overlap the previous frame's output, and the projection fits
every phase one cycle after ingest writes it.

With phases spread one every 64 cycles the modes are never the cause of a
hold. Pass p ends with normalize p, about 1,180 + 5,280 + 1,250 = 7,710 cycles
after frame 4p + 3 closes, and its first user is frame 4p + 5, whose first
phase comes about 8,350 cycles after that close. Frames 4p + 1 to 4p + 4 use
pass p - 1, which ended long before. Each frame start still waits for the previous frame's
output (O = F). Without back-pressure that output ends about 150 cycles after
its close (134 words after the 16 cycles below), and s_phase_tready rises on
the third edge after the last word's transfer, so a spread sender holds up to
two phases at each frame start, and about ten after a core reset, while the
init sweep runs. While m_clean_tready is low during frame m's output, no phase
of frame m + 1 is taken, so the sender must also hold phases for as long as
the output is stalled. With frames offered back to back, the lanes set the
pace, and frame 4p + 5 waits for normalize p, which ends about 70 cycles after
sweep 4p + 4.

The first cleaned phase must leave at most 16 cycles after the frame's last
phase is accepted, counted from the accepting edge of tone 127 to the edge of
the first word's transfer. Because of the hold, only tone 127's own term is
missing from the amplitudes when the frame closes. Bank reads take two cycles
to the wrapper's read register and one more to the top's read register
(Floorplan). Ingest sends x to the projection from a fit register of its
own, because the projection is placed across the die from the variance and
mean bank, and the mean removal leaves no time for that wire. We budget the
path as follows, with the output ready. The output starts its reads as soon as
tone 127's mode read has left the projection's first stage, so its first
words are ready in the cycle after tone 127's terms have been added to the
amplitudes.

====  ==============================================  ===========================================
edge  tone 127 and the fit                            tone 0 and the output
====  ==============================================  ===========================================
0     accepted into ingest's input register
1     mean read taken by the variance and mean bank
2     mean in the wrapper's read register
3     mean in the top's read register
4     x written to the frame buffer and fit register
5     mode read taken
6     mode word in the wrapper's read register
7     mode word in the top's read register            frame and mode reads taken
8     mode word in the projection's own register      words in the wrappers' read registers
9     partial products of x and v_k                   words in the top's read registers
10    terms added to the amplitudes                   words in the projection's own registers
11                                                    partial products of a_k and v_k[0]
12                                                    six terms rounded
13                                                    terms added in pairs
14                                                    subtracted from x_0, into the output queue
15                                                    formatted into output entry 0
16                                                    first word transferred
====  ==============================================  ===========================================

That uses the whole budget, so any further stage on this path breaks the
limit. The registered ports add none. At edge 0 tone 127 is loaded into
ingest's input register, which is stage 1 itself and requests the mean read
at edge 1 as before. At edge 15 the word is loaded from the queue head into
the output entry that the write select names, on an enable made from
registers in the cycle before (the entry's full flag, the write select, the
queue count and the word count), exactly where the output register used to
load. The entry drives m_clean_tdata through the output mux, with no register
between, so the word is offered from edge 15 and transferred at edge 16 with
m_clean_tready high. The unit bench of ingest and projection gives 16 in
every run with the output ready, and so does every top-level bench run that
measures the figure (clean_latency_cycles, Verification).

The sequencer and lanes are built for 4 lanes only, one lane for each pair of
covariance banks, and do not elaborate with another LANES.

Mode halves and ownership
=========================

Each of the three mode banks holds two halves of 128 words. Pass p reads the
result of pass p - 1 from half (p - 1) mod 2 as V and writes Y, then its own
result, into half p mod 2. Frame m's projection uses pass
floor((m + 3) / 4) - 2 from half floor((m + 3) / 4) mod 2, so frames 4p + 5 to
4p + 8 use pass p, and frames 0 to 4 use the reset modes. This is the newest
pass that has ended before the frame can start its fit in every input
pattern. The projection takes the mode half and the valid flags from bit 2 of
m + 3, and the frame-buffer half, the received mask and the settings set from
bit 0 of m. Which modes a frame uses is therefore fixed by frame and pass
numbers, and timing decides only stalls.

For example, frame 9 uses pass 1 from half 1, frame 10 lives in frame-buffer
half 0 and also uses pass 1 from half 1, and frame 13 is the first user of
pass 2, from half 0.

Half p mod 2 last held pass p - 2, which frames 4p - 3 to 4p use, so pass p
writes Y into its half only after frame 4p has sent its last word. The
sequencer holds the Y writes of every pair j until frame j has been sent
(O - K >= 1), which for j = 4p is that condition and for the other pairs of a
pass holds anyway at the frame rate. After a core reset both halves hold the
first six unit vectors (entry 32767 at tone k for mode k) with every valid
flag 0, so nothing is subtracted until a pass produces a valid mode.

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
bank. Bank b holds tile row a = 2b in bits [15:0] and a = 2b + 1 in bits
[31:16]. Lane l takes banks 2l and 2l + 1 and handles their four tile rows,
4l to 4l + 3. One word from each bank is one tile column of 16 entries, so the
four lanes see a whole tile column in one read, with no crossbar.

* Off-diagonal tile (R, S), R < S: entry (a, b) = C[16R + a][16S + b].
* Diagonal pair m, a < b: entry (a, b) = C[32m + a][32m + b].
* Diagonal pair m, a > b: entry (a, b) = C[32m + 16 + b][32m + 16 + a].
* Diagonal pair m, a = b: unused, written 0.

For example, C[5][40] is in tile (0, 2), slot 2, at address 40 of bank 2,
bits [31:16], on lane 1. C[50][60] is in diagonal pair 1 with a = 12 and
b = 2, at address 226 of bank 6, bits [15:0], on lane 3.

The variances C[i][i] use the same mantissa format and exponent and are held
in the variance and mean bank at word 128 + i, bits [15:0].

The sweep runs slots 0 to 31 in order and columns 0 to 15 within each slot.
During diagonal pair m, ahead of its first column, the variances of tones
32m to 32m + 31 are updated in tone order. This order defines the variance
dither sequence, and the variance updates run beside the pair's columns on
the variance bank's ports.

Product
=======

Pass p computes Y = C V over its four pairs. Pair 4p + k computes row blocks
k and then 7 - k, each in four sub-passes, s = 0 to 3. In sub-pass s lane l
owns row 16R + 4l + s and six 40-bit accumulators, one per mode. Each
sub-pass visits the slot tiles of the block in the order of the table. A
direct or variance column takes six cycles, one mode a cycle, and a reduction
column twelve.

==============================  ========================  ==========================================  ==========================================
visit                           columns                   multiplier A                                multiplier B
==============================  ========================  ==========================================  ==========================================
(S, R), S < R, reduction        the 4 with b mod 4 = s    bank 2l's low, then high entry x held v     bank 2l + 1's low, then high entry x held v
diagonal pair of R, reduction   the 4 with b mod 4 = s    the same, on the triangle of R              the same, on the triangle of R
variance                        one                       C_ii x v_i of the owned row                 idle
diagonal pair of R, direct      16                        owned entry of the triangle x v_j           idle
(R, S), S > R, direct           16                        owned entry x v_j, v_j broadcast            idle
==============================  ========================  ==========================================  ==========================================

The owned entry is entry s of the lane, tile row 4l + s. An even row block
uses the upper triangle of its diagonal pair (a < b) and an odd one the lower
triangle (a > b), and the other entries are multiplied as 0.

In a reduction column b every lane multiplies its four entries with the v of
their tile rows, the entries of tile rows 4l and 4l + 2 in the first six
cycles and those of 4l + 1 and 4l + 3 in the last six. The 8-input adder tree
sums each half, so the two halves together are the whole column, and the sum
belongs to row 16R + b. That row is owned in this sub-pass by lane b / 4,
because a reduction visit takes only the columns with b mod 4 = s. The tree
returns each half's sum to that lane exactly six cycles after its products
left, while the lane works on the next half or column, so each accumulator
takes a second input for returned sums. The reduction visits come first and
the variance column follows them, so the last returned sum of a sub-pass is
added before its direct visits.

Each lane holds the v of its four tile rows for the six modes, and a second
set that is loaded for the next reduction visit during the current one (16
mode-bank reads). The first reduction visit of every sub-pass takes the v of
row block 0, which is loaded before the pair and then during the previous
sub-pass's direct part of the diagonal pair. The variances of row block k are
loaded into the lanes before the pair, and those of 7 - k once the variance
column of block k's last sub-pass has left the lanes. Each set serves the
four sub-passes of its block.

Sub-pass (R, s) takes 4R + 4 reduction columns, the variance column and
16 + 16(7 - R) direct columns, that is 12 (4R + 4) + 6 + 96 + 96 (7 - R) =
822 - 48R cycles. Pair k takes 4 (822 - 48k) + 4 (822 - 48 (7 - k)) = 5,232
cycles of columns for every k, and a pass 4 x 5,232 = 20,928. The loads
before the pair, a flush column and the last Y writes add about 50 cycles to
a pair, and variance loads that meet ingest's mean reads on the variance
bank's read port add up to about 128 more while a frame arrives.

The four rows of a sub-pass move out of the accumulators in the first column
of the next sub-pass, and the sequencer writes them as four Y words during
that sub-pass, one for each lane. The next sub-pass but one starts only after
those writes.

The sum is exact in 40 bits, with C in mantissas and v in Q1.15, so the order
of its terms does not change it. Sweeps run between the pairs of a pass, so
the shared exponent can step inside a pass, after a core reset and with every
step of input power. Each pair's rows are therefore scaled to the exponent of
the pass's first pair, y = sat16(Y >>> ys) with ys = 19 - (E_j - E_4p), where
E_j is the exponent after sweep j and E_4p the one after sweep 4p. At most
three sweeps lie between the first and the last pair of a pass, and each moves
the exponent by at most one, so ys stays within 16 to 22. A shift of 19 is the
smallest that cannot overflow on one covariance. With ``|c| <= 2^15`` and a
unit-norm v, ``|Y| <= 2^15 x 2^15 x sqrt(128)``, about 2^33.5, and the shift
brings that below 2^15. For example, a flat rank-one covariance with every
entry 2^13 and the flat mode (entries 2,896) gives y = 5,792 at every tone.
If the exponent has stepped up by one for the pair of blocks 3 and 4, their
stored mantissas are 2^12 and ys is 18, which gives the same 5,792. The bound
holds only for modes of unit norm and a covariance that does not grow inside
the pass, so saturation is still possible, and saturated entries are counted
(SATURATED). Known limitations says when that happens.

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

============  ================================================  ===========================================
generator     seed                                              steps
============  ================================================  ===========================================
tile row a    16'hACE1 ^ (a x 16'h0F0F), 16'h0001 if that is 0  once per covariance column issued in the sweep, valid entry or not
variances     16'h5A5A                                          once per variance update, in variance order
normalizer    16'h1D2C                                          once per tone for each column j = 0 to 5 of every pass
============  ================================================  ===========================================

A column uses the state before the step. There are 16 tile-row generators,
one a tile row and not one a lane or bank, and lane l holds those of rows 4l
to 4l + 3. Their seeds for a = 0 to 15 are
ACE1, A3EE, B2FF, 81CC, 90DD, E7AA, F6BB, C588, D499, 2B66, 3A77, 0944, 1855,
6F22, 7E33 and 4D00, none of them 0. The sweep and its dither are therefore
the same at every lane count. One generator a bank would not do: the two rows
of bank 0 hold 16'hB387 and 16'h8FB9 in the third column after the seeds, so
with a fraction of 16'h6000 tile row 0 rounds up and tile row 1 down.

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
counted (WRAPPED), a missing tone too, although its word sends 0. Revision A1 saturates instead (Revision A1).

The fit takes each phase of the open frame from ingest's fit register, one
cycle after ingest writes it to the frame buffer, and a missing tone adds
nothing because it never arrives. Ingest takes no phase of a frame until its modes are
complete and the previous frame has been sent (Frame schedule), so the fit
never waits and never meets the output on mode port 0. One amplitude set
therefore serves both. It is cleared by each frame start, including one that
abandons an open frame, and it holds the frame's amplitudes through its
output.

The output reads each tone's frame-buffer word (port 1) and mode words
(port 0), cleans it in four stages, and queues the words in an eight-entry
queue behind a credit count, so that back-pressure stops the reads and
nothing else.

The words leave through a two-entry output buffer placed beside the east
pins. A word is formatted from the queue head into the entry that the write
select names whenever that entry's full flag is clear. The queue pop and
both entries' enables therefore come from registers alone, and
m_clean_tready never reaches a data register's enable. m_clean_tdata and
m_clean_tvalid are one mux2 of the two entries on the registered read
select, which is kept in four more copies, one for each byte of
m_clean_tdata, so that no flop drives all 33 selects. m_clean_tready reaches
only the two full flags, the read select and its copies, and the frame-sent
flag.

==================================  ====  ============================================================
register                            bits  loaded
==================================  ====  ============================================================
entry_word0, entry_word1            32    the formatted word, when the write select names the entry and it is empty
entry_last0, entry_last1            1     with the word, set on the last amplitude word of a frame
entry_full0, entry_full1            1     set by a load, cleared by the transfer of the entry's word
write_select                        1     toggles on every load
read_select                         1     toggles on every transfer, selects m_clean_tvalid
byte_select                         4     copies of read_select, each selects one byte of m_clean_tdata
frame_counted                       1     the transfer of a frame's last word
==================================  ====  ============================================================

An entry freed by a transfer takes the next word one cycle later, because
its enable cannot see the transfer. With m_clean_tready high the buffer
therefore holds one word and sends one a cycle. With it low the buffer fills
to two words and the formatter stops. When it rises again the first transfer
frees an entry, the second word is offered in the next cycle, and the word
after it has been formatted by then, so the stream has no gap. frame_counted
moves outputs_done, clears out_active and resets the word count one cycle
later, so m_clean_tready stops at that flag. Every reader of those only waits
on them, so the cycle costs nothing (s_phase_tready still rises on the third
edge after the last transfer).

For example, with words W0 to W3 ready in the queue, W0 is loaded into entry
0 at edge 1 and W1 into entry 1 at edge 2. With m_clean_tready low at edges 2
and 3 the buffer stays full. With it high at edge 4, W0 is transferred, the
read select moves to entry 1 and W1 is offered. Entry 0 takes W2 at edge 5,
as W1 is transferred with m_clean_tready high there, and W3 goes into entry 1
at edge 6.

Settings sets
=============

The settings cross from the bus domain into a set held with each frame-buffer
half. The set holds MEAN_SHIFT, FORGET_SHIFT, DITHER_EN, CLEAN_EN, MODE_COUNT
and RESIDUAL_FLOOR. It is copied on the clk_core edge after the frame's first
phase is accepted, from a flag that the start sets in ingest's input
register, whether or not the start then waits there for a tone. MEAN_SHIFT
applies from that first phase on. A start that leaves the input register on
the capture's own edge takes its MEAN_SHIFT from the capture's input, since
the set loads on that edge. A settings register changes on the s_axi_aclk
edge at which bvalid rises, so a frame whose first phase is accepted on or
after that edge uses the new value, and one accepted on an earlier clk_core
edge the old one. The frame's fit, output and sweep use its set. A pair reads
no setting. The normalize of pass p uses RESIDUAL_FLOOR of frame 4p + 3, the
frame whose sweep its last pair follows. The normalize outlasts that frame's
half, so the floor is taken into a pending register when sweep 4p + 3 ends,
and the other sweeps load nothing. Normalize p copies the pending register
when it starts and uses that copy for every column, so a floor held only by
frames 4p to 4p + 2 is never used. A write during a frame therefore applies
from the next frame, whatever the spacing of the phases, and a change between
the frames of one pass reaches the sweeps of the later frames and, for the
floor, the pass only if it is made before frame 4p + 3.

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
they change.

The asynchronous assertion can also fall inside the capture window of an edge
at which a register samples something that it clears, and the flop of
``reset_sync_n`` that samples it then resolves either way, so the clocked
reset is certain only from the second edge after the assertion. A register on
the clocked reset therefore takes no load decision or data straight from a
register that the asynchronous reset clears. In the register file the write
decision comes from holding flags on the clocked reset and passes one more
register (``write_commit``) before it loads a setting, the clear toggle or
the response, so a write cut by the bus reset takes effect whole or not at
all. A settings write responds on the second s_axi_aclk edge after both of
its beats are taken, and a STATUS or CLEAR write one bus cycle later. In
``cmd_status`` every input from the core's units passes two registers
without reset before the status bits and counters that the bus reads, and
the counters take a clear two cycles after the clear strobe leaves for
ingest, in step with their events. A read performed before READY falls
(within three clk_core cycles of a core reset's assertion) returns the old
values. Each reset must be asserted for at least 4 cycles of its own
clock. In scan mode the synchronizers pass their port straight through, so
that shifting their flops cannot reset the chains. What each reset does at the
ports is specified in *Akikiki-CMD interface*, section Resets.

Floorplan
=========

The die is a 3:2 rectangle sized from the synthesized cell area, with every
flop counted at the area of its scan twin, which replaces it after the
floorplan. The cells must fill 55% of the free area. We take the free area to
be the rows that the floorplan leaves: outside the macros' 20 um keep-outs,
outside the inner part of the middle row's openings (which carry the
crossing nets and keep rows only in a mouth at each edge of the row, for the
crossing buffers), and outside the COV rows' channels, where less than a
row with a tap is left between two keep-outs. The core is inset about 12 um
on every side (11.96 um east and west, 10.88 um north and south, on the site
and row grid), a routing band for the north pins and the ties of unused SRAM
pins.

At four lanes the 55% point meets the specification's die area goal of
5.69 mm2. The floorplan takes the largest 3:2 die on the row grid within that
goal, 2,921.46 x 1,947.52 um, in which the 971,255 um2 of synthesized cells
fill 55.8% of 1,740,234 um2 of rows (``make check_floorplan``). Exactly 55%
would need about 5.73 mm2. The floorplan check accepts up to one point over
the starting utilization.

Release 1.0 kept the outline frozen with the sixteen-lane RTL,
3,112.82 x 2,075.36 um, in which the four-lane cells fill 36.8% of the free
area. It stays buildable from its commit. Nine runs on a 55% outline with
ingest and the projection in the middle row's ends missed on crossings,
overflow, setup or skew (*Outline at four lanes*, *Outline at four lanes,
integrated*), and the arrangement below was derived on paper before the runs
of *Outline at 55%, rearranged*.

Arrangement
-----------

::

                  north: register bus, clocks, resets, scan
   +-----------------------------------------------------------------+
   |  north strip: register file, clock entry, gates, chain ends      |
   |  COV0          COV1          COV2          COV3        R0        |
   |  ingest | north cluster, sequencer, normalizer | projection      |
   |  end  VARMEAN  ch  MODE0  ch  MODE1  ch  MODE2  ch  FRAME  end   |  MX
   |  south cluster                                                   |
   |  COV4          COV5          COV6          COV7        MX        |
   +-----------------------------------------------------------------+
   west: phase input                                east: cleaned output

The SRAMs obstruct met1 to met4 and met5 belongs to the chip grid, so a signal
passes a macro row only through its openings, and only met1 and met3 run east
to west in the logic strips. The arrangement follows from three counts: the
nets that must cross the middle row, the nets that must cross the north COV
row, and the nets that run along the strips.

The middle row is turned MX, so that port 0 of its banks faces the strip
north of it, where the sequencer writes Y, the normalizer writes its modes,
ingest writes means and frames and the projection reads the modes. Only the
port-1 reads cross it. Ingest and the projection stand at the west and east
ends of that strip, beside their pins, and not in the row's ends. That costs
the 17 nets of ingest's mean reads on VARMEAN's port 1 and the 41 nets of the
projection's frame reads on FRAME's port 1, but it leaves both ends of the row
free, and each end carries as many nets as a channel. The mode banks, which
feed all four lanes, stand in the middle of the row, VARMEAN beside ingest and
FRAME beside the projection, so ingest's frame writes (46 nets) run the length
of the strip to FRAME's port 0. The row's six openings share the 498.6 um that
its banks leave equally, 82.80 um each (the east end 84.64 um).

The crossing list comes from the RTL's top level (``make crossing_list``):
every bit of a top-level net whose ends lie on both sides of the row, with
the sides as above and the late read registers with their readers.

======================================================  ======
net group                                               nets
======================================================  ======
Y rows and saturation flags of the south lanes          102
returned sum, lane and valid                            38
reduced sum and growth flags of the south cluster       36
broadcast of x, v and the variances                     39
command word                                            21
lane settings (shifts, adjust, dither enable)           16
variance row index and tone value                       20
mode banks' port 1: read data, addresses and enables    132
VARMEAN port 1: read data, addresses and enables        50
FRAME port 1: read data, address and enable             41
core reset and the south cluster's gated clock          2
total                                                   497
======================================================  ======

An opening carries nets up to half of its vertical met2 (0.46 um pitch) and
met4 (0.92 um pitch) tracks, half being the share that the router can fill
beside the crossing buffers, so each micron of free width carries
(1 / 0.46 + 1 / 0.92) / 2 = 1.63 nets. Each opening carries 135 (the east end
138), the row 813. The list takes 61% of that. The layouts add about 60 to
100 more crossings: repair trees on the lane settings, hold buffers and the
scan chains, which run north to south through the strips. The crossing stage
fills each opening to 45% of its tracks (121 nets), and the later repairs
make 4 to 12 crossings of their own through each opening, which the
floorplan check counts against its 50%.

The list is conservative in one way and leaves out two things. It counts
every port-1 address of the middle banks as a crossing, although most of
those pins lie on the banks' east edges within about 80 um of the row's top,
reached from the north mouth without crossing (about 35 nets). It leaves out
the scan chains (about 30 hops north to south and back) and the scan enable
relays, which the layouts' counts include. And a channel also carries the
neighbouring banks' side pins that face it: port 0's address, chip select and
write enable on a bank's west edge, 128 to 171 um below the row's top, and
port 1's chip select on its east edge, about 13 routes a channel from the
north mouth that cross nothing. At 121 crossings and 13 side-pin routes a
channel holds 134 nets in its upper part, on the 50% share.

The north COV row's three channels are 54.74 um wide, all of it keep-out, so
they carry 89 nets each at the same share, 267 in all. Only the register
file, the clock entry, the gates and the chain ends stand north of that row:
settings, status and counters take 120 nets, the scan chains 32, and scan
enable, resets, gate enables and clocks about 10, 162 in all, which leaves 39%
of the channels free. Regions hold every other unit south of the row until
global placement ends, so that no lane or normalizer logic settles in the
north strip (run A of *Outline at four lanes* counted 1,047 nets there).

East to west, the strip north of the middle row holds 406 um of rows and its
keep-outs, about 650 met3 tracks and 1,310 met1 tracks; with the router's
adjustments (met1 0.5, met3 0.15) about 1,210 of them carry wires. Ingest's received-tone masks (256 nets)
are read 16 bits at a time by the sequencer and one bit at a time by the
projection. Placed with their readers, the select logic drew all 256 nets
across the strip, a fifth of the 1,115 nets that crossed its middle at
x = 1,200 um, and global routing showed 22% of the die over capacity. The
select logic now stands with ingest (``strip_bus_sources``), and only the
selects and the chosen bits cross, which leaves about 890 nets at that cut,
74% of the adjusted tracks. The longest path between the regions is now the
projection's mask select: its tone index runs to ingest at the west end and
the chosen bit back, about 5 mm, which repeaters every 550 um carry in about
7.6 ns of the cycle.

The rows between the COV rows are shared in the ratio of the strips' cell
area: 406.0 um north of the middle row (north cluster, sequencer,
normalizer, ingest and the projection, about 709,000 um2) and 142.1 um south
of it (the south cluster, about 237,000 um2). The north strip is 60 um in the
settings and 65.9 um above the COV row once that row is put on the 6.9 um grid.

Size
----

The block was planned at about 90,000 cells (1.05 mm2), with ``LANES`` set at
synthesis to come nearest that count. The lanes were first built at 16 and
gave 130,888 cells, because each lane takes about 3,300 cells and the
normalizer about 21,000. At 8 lanes, one lane per covariance bank, the same
synthesis gave 104,583 cells (RTL of 21d2b95). At 4 lanes each lane serves
two banks and keeps one sweep multiplier for each, because the sweep is
limited by the bank ports and must keep its length, and the synthesis of the
four-lane RTL of 6f33c6e gave 86,554 cells. The lane clusters (about 550 cells
of repeated command, broadcast and mode registers) and the registered port
paths bring the RTL of 18ee66e to 87,040 cells. That count replaces 90,000 as
the planned size, and no unit is padded or cut to move it. Four lanes hold the
frame rate as a mean over whole groups of four frames (6,566 cycles a frame,
Frame schedule) and refresh the modes every fourth frame.

Outline figures
---------------

These figures come from ``make place`` and ``make check_floorplan`` on the
layout of *Outline at 55%, rearranged* that the flow keeps.

=============================================  ============================
quantity                                       value
=============================================  ============================
512x32 macro (8)                               683.1 x 416.54 um, 0.2845 mm2
256x32 macro (5)                               479.78 x 397.5 um, 0.1907 mm2
macros                                         3.23 mm2
synthesized cells, flops at scan area          971,255 um2
free area (rows)                               1,740,234 um2, 55.8% filled
core                                           2,897.54 x 1,925.76 um
die                                            2,921.46 x 1,947.52 um, 5.690 mm2
COV channels                                   54.74 um, no rows
middle row openings                            82.80 um (east end 84.64 um)
north strip                                    65.9 um above the COV row
rows north of the middle row                   406.0 um
rows south of the middle row                   142.1 um
placed cells and taps                          66.6% of the free area
=============================================  ============================

Each covariance row is four 683.1 um macros placed from core edge to core
edge, so its three channels share what the core width leaves. The north row
is placed R0 so that port 0 (din0, dout0 and wmask0 on its south edge, addr0,
csb0, web0 and clk0 on its west edge) faces the north cluster, and the south
row MX so that it faces the south cluster. The port-1 pins of the covariance
banks are tied off through the routing band, clk1 low. Every SRAM row lies on
a 6.9 um grid, because the rows route clean when their top edge lies 0.8 um
above a multiple of it.

Every bank wrapper registers its read data on the rising edge after the macro
drives it, so a read takes two cycles from the request to the wrapper's
register. The sequencer and lanes take that register directly. Ingest, the
projection and the normalizer take port-1 data from across the middle row,
so the top registers their read data once more, and they take it three
cycles after the request. The projection registers its data again on
arrival. Global placement moves the read registers in front of their pins.

The 144 north pins (108 bus, 2 clock and reset, 34 scan) sit over the north
strip, and the 26 phase input pins (west edge) and 34 output pins (east
edge) are centred on the strip north of the middle row, beside ingest and the
projection. The scripts place macros by query from the data flow. The placed
cells fill 66.6% of the free area after the scan swap, the spare cells and
repair, under the 68% at which the floorplan check fails.

Long nets and crossings
-----------------------

Every pin of a signal net must see a transition of at most 0.75 ns at the
slow corner (ss_100C_1v60). The flow buffers long wires before global routing
so that no piece of a net is longer than ``max_wire_length``, which we derive
from that limit for the smallest repeater that the repairs commonly use,
sky130_fd_sc_hd__buf_4.

At the slow corner and an input transition of 0.22 ns, the Liberty gives
buf_4 an output transition of 0.129 ns at 24 fF, 0.396 ns at 89 fF and
1.394 ns at 326 fF, about 4.2 ns per pF. The kit's maximum extraction rules
(the ones sign-off uses at this corner) give the wire values below for a
minimum-width wire with neighbours on both sides at the least pitch, its
couplings counted as ground. The long nets of the eight-lane layout came to
0.15 to 0.17 fF per um in extraction, so these values are on the safe side.

=======  ==========  ===========  ============
layer    width (um)  ohm per um   fF per um
=======  ==========  ===========  ============
met2     0.14        1.665        0.186
met3     0.30        0.232        0.228
=======  ==========  ===========  ============

The transition at the far end of a wire of length L with a load C_L is taken
as the driver's transition at the total load, plus ln 4 times the wire's
Elmore delay r L (c L / 2 + C_L) for the 20% to 80% thresholds of the
library. With C_L = 10 fF (a few inputs):

=======  ==============================  ==============================
L (um)   met2: load, far-end transition  met3: load, far-end transition
=======  ==============================  ==============================
400      84 fF, 0.420 ns                 101 fF, 0.454 ns
550      112 fF, 0.571 ns                135 fF, 0.603 ns
700      140 fF, 0.732 ns                170 fF, 0.755 ns
=======  ==============================  ==============================

Up to about 700 um the driver's part dominates and the layer matters little,
because met3's higher capacitance makes up for met2's resistance. We keep a
fifth of the limit in hand for coupling, the repair's quick extraction and a
second load, so ``max_wire_length`` is 550 um (0.60 ns on met3). The same
formula shows why a detour cannot be repaired by sizing: a crossing net taken
round an end of the middle row runs about 2.8 mm, and on met2 its wire term
alone is about 1.7 ns, whatever drives it.

The middle row blocks met1 to met4 over its banks, so a net between the two
logic strips passes through one of its six openings. Before global routing
the flow (``flow/crossings.tcl``) finds every signal net whose driver lies on
one side of the row and some of whose loads lie on the other, and gives it to
one opening. A net goes to the opening nearest to its pins on both sides,
with the nets that lose most by a second choice choosing first, up to 45% of
the opening's vertical tracks. A buf_8 in the opening's mouth that faces the
driver then takes over the loads on the far side, so the wire through the
opening is a piece of its own (about 400 um, straight) and the router has no
reason to take it round. These buffers are kept through the later repairs,
and a repair cell that joins their group is released from it, so that the
legalizer moves it out of the opening. Every opening and width is found from
the placed banks, so the stage needs no change when the row or the number of
crossing nets changes.

Each opening's column of rows, between the keep-outs of its banks, is one
exclusive placement region, which takes only the crossing buffers and the
taps. Its mouths of 40 um at each edge of the row hold about 80 buf_8 each.
The floorplan check (``make check_floorplan``) reads the crossing stage's
layout and counts, for each opening, the signal nets that have pins in both
strips and pass through it: a crossing buffer joins the two nets on its
sides, and a crossing without a buffer counts at the opening nearest to its
pins. It measures each opening's free width (the width that no cell other
than the crossing buffers and taps covers over the row's height) and fails
an opening whose count exceeds half of its tracks there. The capacities are
derived in *Arrangement* above.

Middle-row crossings
--------------------

With four lanes the RTL is partitioned by strip. Each strip holds a lane
cluster (``cmd_cluster``): ``u_north`` has lanes 0 and 1 and the port-0
control of COV0 to COV3, ``u_south`` lanes 2 and 3 and COV4 to COV7. A cluster
also holds its lanes' dither generators and the first two levels of the
reduction, so only its 34-bit partial sum leaves it. The sequencer keeps the
schedule (counters, tile and sub-pass state), the variance updates and the
last reduction level in one place, beside the mode banks' port 0, and sends
both clusters one registered command word a cycle:

==========  =====  ==============================================================
field       bits   content
==========  =====  ==============================================================
operation   3      none, init clear, sweep column, product cycle, product window start, covariance read
field       12     clear or read address, sweep column (with the sweep's first-column bit), or the window's valid bit, kind, column, row block half, sub-pass and first-window bit
held        5      held-v load strobe and tile row
Y select    1      the cluster's second lane for the Y rows, one bit for each cluster
==========  =====  ==============================================================

A cluster repeats the sequencer's operation registers one cycle later: it
counts the modes of each window itself, keeps its own sweep address, and
writes every sweep word back nine cycles after reading it. The lanes
therefore run one cycle later than when the sequencer drove them directly,
the sweep's drain is two cycles longer (the clusters register their growth
flags) and the Y rows are taken two cycles later. Outputs are unchanged. Y rows are
written in the order 0, 2, 1, 3, so each cluster turns to its second lane only
after its first row has been taken.

x, v and the variances reach both clusters as one registered broadcast (two
16-bit values and the load strobe, tile row and target). The second value
carries the sweep's high column value in the issue cycle and load data
otherwise, since the two never meet. The mode word of the held-v stream comes
from port 1's read register: the north cluster registers it on arrival, and
the south cluster takes a copy registered beside the banks and registers it
once more on its own side of the row, so both hold it in the same cycle. The
variance updates take each tone value from the lanes' row registers: the
sequencer sends the index of each variance read to both clusters, each
cluster registers the row that the index names within its half, and the
sequencer takes the value of the half that holds the row, one cycle after
the index, as it did from its own lanes.

Every clock gate takes its enable from a register beside it, decided one
cycle before the gate must open:

==============  ============================================================================
gate            enable register input
==============  ============================================================================
sequencer       the sequencer's own enable, a frame closing in ingest, the normalizer busy, or the projection counting a sent frame
normalizer      its own busy flag, or the sequencer's sweep or pair counter moving
projection      its own busy flag, ingest's fit_valid of the next cycle, or the normalizer busy
north, south    the sequencer's enable decision, held one cycle longer, since a cluster follows the command word by one cycle
==============  ============================================================================

Each wake-up term is the event that changes an input of the unit at the next
edge, so the gates open in every cycle in which the unit's own enable opened
them before, and a few more in which nothing changes.

The crossing list of *Arrangement* counts these groups from the RTL's top
level. The partition's own groups (command word, broadcast, lane settings,
sums, flags, the variance row index and tone value) make 272 nets, and the
south lanes' Y rows come north to the Y write register beside the mode
banks' port 0. Placing that register on the south side would carry the north
Y rows (102) across instead, so it changes nothing. The middle banks' port 1
reads make the rest, since the middle row is turned MX: their port 0 faces
the sequencer, normalizer, ingest and projection. Turned R0, the row would
carry the Y and normalizer writes and the projection's mode reads instead,
653 nets in all.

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
of each net. The sign-off at 60a5a61 measured 0.178% on VGND and 0.153% on
VPWR at 220.7 mW, an estimate because the SRAMs have typical views only. The
drop is dominated by the macro currents through met5.

Clock tree
==========

The clk_core tree starts at the north middle and reaches the 18 macro clock
pins (clk0 of each 512x32 bank, clk0 and clk1 of each 256x32 bank) and all
registers. Its insertion delay must be at most 4.0 ns and its skew at most
0.6 ns at every corner. The 512x32 wrapper ties clk1 low with the rest of the
unused port, so those pins are not clock sinks. s_axi_aclk is balanced to the
same mean latency by delay cells at its root, so that the crossings see no
more than the skew limit. Five clock gates (sdlclkp, test enable from
scan_en) gate the north and south lane clusters (4,908 clock pins each), the
sequencer (1,756), the normalizer (2,850) and the projection (1,502). The
1,940 ungated clock pins, the SRAM pins among them, are spread over the whole
die.

The trunk is built from the floorplan (``flow/clock_trunk.tcl``). The
gates and a head buffer for the ungated loads sit beside the clock pin, and
each drives a trunk of its own, so every gate is at the root of its branch.
Each logic strip (the north strip and the strips between the macro rows) gets
taps 400 um apart across the core, and every load goes to its nearest tap,
with a tap of over 400 loads split by position. From the taps
upwards each trunk has the same four levels: a tap and a pair inverter for
every two neighbouring taps, then a strip node and a strip driver beside the
root, both clock buffers, whose small inputs keep the long nets above them
light. The driver reaches a lower strip in one net through the channel of
each macro row nearest the root, and the strip node sits there. The tree
builder makes the leaf level under each tap. The skew limit asks only that
every clock pin lie within 0.6 ns of the latest, so the balance
(``flow/clock_balance.tcl``) holds a tap back only until its earliest pin is
within 0.35 ns of the latest pin, keeping 0.25 ns for the routed wires, and
never past the latest pin. Its clock buffers go ahead of the tap while the tap
stays no later than the latest tap, and below it after that, so that no level
takes longer than in the deepest branch. The trunk nets get half as much width
again and twice the spacing on met3 and met4, and a length bound that routes
them before the signal nets.

The farthest loads are those of strip 2, below the middle row, about 1.9 mm of
trunk from the pin. The budget at the slow corner (ss, 1.60 V, 100 C) for that
path is given below, from the kit's tables (clkinv_16 takes 0.17 ns into 50 fF
and 0.29 ns into 230 fF, clkbuf_16 0.32 ns into 40 fF and 0.48 ns into
180 fF) with 0.2 fF/um of trunk wire. The measured columns are one strip 2
load of the sequencer in the last run of *Clock tree designed from the
floorplan*, on placement estimates and on global routes.

==================  ==============  ================  ======  ======  ========
level               cell            load              budget  placed  global
                                                      (ns)    (ns)    routes
                                                                      (ns)
==================  ==============  ================  ======  ======  ========
clock pin           port            four cells        0.13    0.13    0.13
clock gate          sdlclkp_4       one clkbuf_16     0.37    0.37    0.37
gate buffer         clkbuf_16       three drivers     0.35    0.37    0.38
strip driver        clkinv_16       0.65 mm           0.30    0.27    0.35
relay pair          2 x clkinv_16   1.3 mm            0.40    0.38    0.51
strip node          clkinv_16       0.8 mm            0.30    0.33    0.48
pair node           clkinv_16       0.4 mm            0.20    0.16    0.20
tap                 clkinv_16       leaf root         0.20    0.21    0.21
leaf tree           library         clusters of 24    0.90    0.42    0.42
total                                                 3.15    2.64    3.05
==================  ==============  ================  ======  ======  ========

The budget leaves 0.85 ns for the routed wires and the skew. The balance
added three buffers (0.78 ns) before this tap, which the totals leave out,
because its leaf tree is two levels deep while the deepest taps take 1.0 to
1.5 ns. On global routes the trunk nets carry about 1.8 times the
capacitance of the placement estimate, and the balance, made on placement
estimates, no longer holds: clk_core reaches 4.39 ns with 1.10 ns of skew at
the slow corner, on an ungated tap in strip 1. So the trunk does not meet the
limits yet, and the flow still builds the library's tree below the clock
gates by default (``CLOCK_TRUNK=1`` takes the trunk). With the library's
tree the routed layout gives 4.55 to 5.68 ns and 1.12 ns of skew at the slow
corner (``make check_clock_tree``).

At four lanes, with the crossing corridors in place, the trunk described above
routes to 2.940 to 3.528 ns with 0.588 ns of skew at the slow corner, 1.631 to
1.984 ns (0.353 ns) at the typical one and 1.086 to 1.321 ns (0.234 ns) at the
fast one, with s_axi_aclk inside that range and a worst clock slew of 0.738 ns
(*Clock path at four lanes*, run t5). The tree builder makes the leaf trees
with a skew bound of 0.1 ns, so that the taps' own spread leaves room for the
balance. It is the flow's default. The levels do not meet their budgets at the
slow corner: the trunk takes 2.57 ns, because the driver and the strip node of
the strip 2 branch each drive 1.2 to 1.7 mm of wire, and the leaves 1.25 ns
with the balance cells below the shallow taps. On the same placement the
library's tree, with the gates at the centre of their loads, routes to 4.26 ns
and takes 1,316 data cells, its first level alone up to 2.47 ns.

The taps now stand 400 um apart, eight to a strip, so that each leaf tree
covers about 200 um either side of its tap. At 800 um the leaf trees' root
nets ran over a millimetre and the leaf level took up to 1.33 ns. The leaf
trees aim at 0.14 ns of slew at the registers, for the typical corner's 150 ps
clock pin limit. A strip node whose pair lies more than 1,150 um along the
strip drives it through relays, clock buffers at equal spacing, since one
clock buffer over 1.7 mm left 0.83 ns of slew at the pair's input at ss.
Because the estimates on global routes read the long trunk nets slower than
their extracted wires, the routed stage balances the taps once more on the
extracted wires: a tap whose earliest pin lies more than 0.45 ns below the
latest pin gets clock buffers ahead of it, never past the latest pin. On the
layout of commit 94e8b20 this gives 3.418 to 3.885 ns with 0.466 ns of skew at
the slow corner, 1.886 to 2.163 ns at the typical one and 1.253 to 1.463 ns at
the fast one, and a worst clock slew of 0.602 ns (``make check_clock_tree``).
The gate and leaf levels meet their budgets (0.671 and 1.128 ns), but the
trunk takes 2.611 ns against 1.6 ns, with the routed balance's buffers counted
in it (*Clock taps, leaf slew and the A1 reserve*).

With the designed scan_en tree in place (commit 3bb4290) the same trunk gives
3.413 to 3.908 ns with 0.496 ns of skew at ss and 1.271 to 1.478 ns at ff, and
the trunk level reads 2.881 ns. The per-tap table (``make clock_tap_table``)
shows why: the far strip's western taps are reached through a relay and take
2.25 to 2.38 ns of trunk before any balance cell, and the balance pads every
other tap to them ahead of the tap, so a tap with a short leaf tree carries
its whole padding in the trunk level. The level budgets therefore cannot sum
to the latest pin, and the check's level rows fail while insertion and skew
meet the limits. Three trunk changes were tried (*Clock tree levels and the
trunk*): ways through the channels that need no relay with a trunk cap in the
balance, no strip nodes, and drivers by load with budgets divided again at
0.8, 1.9 and 1.1 ns. They brought the latest pin to 3.22 to 3.30 ns at ss, but
each failed a level row, and the last failed sign-off's slew limit at a pair
inverter's input (0.76 ns against 0.75), so the flow keeps the trunk above
and its budgets of 0.8, 1.6 and 1.2 ns stood as a listed miss on that
outline (on the 55% outline the trunk of buffer taps meets them, *Trunk of
buffer taps*).

A third way copies each clock gate by location (``flow/clock_clones.tcl``,
``CLOCK_COPIES=1``): each gate's registers are cut by recursive halving into
compact groups of at most 1,000, and each group gets an exact copy of the
gate at its centre, on the same clock, enable and test enable, so that the
tree builder reaches the copies in one tree with the ungated loads and each
copy's tree stays short. On the eight-lane placement it took the latest pin
from 3.73 to 3.33 ns on placement estimates and from 5.75 to 5.16 ns on
global routes, with 0.87 ns of skew (*Clock tree with gate copies on the
eight-lane layout*). Those routes are congested, since the eight-lane
outline does not route yet, and no tree was routed there. On the
sixteen-lane placement the copies gave 5.90 ns against 5.78 ns on global
routes, so the gain does not hold. The project's equivalence job left the
copies undecided after its hour, so the flow does not carry them; the trial
scripts stay in the history of that record's commits.

Level budget at the 55% outline
-------------------------------

On the 55% outline the trunk was first built of inverters (``flow/clock_trunk.tcl``
since commit 2943b8c), and the budget below is derived for it; the trunk of
buffer taps that the flow builds now is derived the same way in *Trunk of
buffer taps* below.


The level budget follows from three figures of the outline: how far the
farthest tap lies from the clock entry, what a trunk stage costs at the slow
corner (ss, 1.60 V, 100 C) for the wire that it drives, and how deep the leaf
tree under the largest tap is. The sum of the three levels must stay under the
specification's 4.0 ns insertion limit with room for the routed wires and for
sign-off's own reading of the clock.

On the 55% outline (die 2,921.46 x 1,947.52 um, core inset 12 um) clk_core
enters at x = 1,460.7 um on the north edge, and the gates, the head buffer and
the strip drivers stand about 40 um below the core edge. The north COV row
(y = 1,454 to 1,871 um) leaves three channels of 54.74 to 55.2 um, centred at
x = 722, 1,460 and 2,199 um, so the trunk drops into strip 1 straight below the
pin. The middle row (y = 611 to 1,008 um) leaves six openings of 82.8 um,
centred at x = 53, 616, 1,178, 1,741, 2,304 and 2,867 um. The taps lie at
y = 1,914 um (north strip), 1,231 um (strip 1) and 520 um (strip 2), seven to a
strip and 414 um apart, and a tap of more than 400 loads is split by position.

=====================  ==============  ==========================
tap                    position (um)   way from the root (um)
=====================  ==============  ==========================
north strip, east end  2,570 1,915     about 1,130
strip 1, west end      46 1,231        about 2,080
strip 2, west end      73 520          2,765 shortest, 3,325 built
strip 2, east end      2,816 520       2,730 shortest and built
=====================  ==============  ==========================

The farthest taps are the ends of strip 2. The shortest way to the west end
runs down the middle channel of the north row and through any opening of the
middle row west of the pin (2.77 mm). The trunk takes the opening nearest the
pin (x = 1,741 um) for the whole strip, so its west end is reached over
1.66 mm from the root to that column and 1.67 mm along the strip.

A trunk stage is one cell driving one net of trunk wire (met3 and met4, 1.5
times the width, twice the spacing). The extracted trunk nets of the first run
on this outline carry about 0.19 fF/um. From the kit's ss tables, with each
cell's output slew fed to the next, a clkinv_16 and a clkbuf_16 take the
following for one stage, including the next cell's input.

===========  ==========================  ==========================
wire (um)    clkinv_16 (ns, slew)        clkbuf_16 (ns, slew)
===========  ==========================  ==========================
500          0.21, 0.16                  0.39, 0.18
900          0.31, 0.23                  0.51, 0.29
1,100        0.36, 0.28                  0.58, 0.35
1,400        0.44, 0.35                  0.68, 0.43
1,700        0.53, 0.41                  0.79, 0.52
===========  ==========================  ==========================

So an inverter drives a millimetre of trunk in about 0.33 ns and a clock
buffer in about 0.53 ns. The buffer's small input (7.5 fF against 38 fF) does
not pay for its intrinsic delay, because the wire's own load is 190 fF per
millimetre. The first run's trunk to the strip 2 west end used clock buffers
for its driver, strip node and relay and took 2.40 to 2.45 ns of trunk at ss
before any balance cell, 0.13 to 0.18 ns more than the same tables give
(2.27 ns).

The trunk is therefore built of inverters: driver, strip node, pair and tap,
four a branch, so every clock pin keeps its polarity. A strip node drives the
pairs on one side of its column up to 0.45 pF of wire and pair inputs, which
keeps it within about 0.55 ns and 0.5 ns of slew at ss without relays. For the
strip 2 west end the tables give:

==========  =========  ===========================================  ==========
stage       cell       load                                         ss (ns)
==========  =========  ===========================================  ==========
driver      clkinv_16  1.66 mm and three node inputs, 0.44 pF       0.43
strip node  clkinv_16  1.6 mm and its pairs, 0.45 pF                0.58
pair        clkinv_16  150 um and two taps, 0.11 pF                 0.31
tap         clkinv_16  leaf root, 0.08 pF                           0.17
trunk                                                               1.49
==========  =========  ===========================================  ==========

The gate level is the port net (0.19 ns at the gates' clock pins in the first
run) and an sdlclkp_4 into one driver input and its short wire (0.06 pF,
0.50 ns), or the head clkbuf_16 into three driver inputs (0.42 ns): about
0.7 ns. The largest taps hold 360 to 395 loads. Under such a tap the tree
builder makes clusters of 24 and two levels above them (an inverter root into
eight clock buffers, each into two or three leaves), about 0.7 ns at ss from
the tables, and the first run read 0.64 to 1.12 ns for these taps once routed.

The budget at ss is set from these figures with about 0.1 ns over each for the
routed wires:

=========  ===========  ==============================================
level      budget (ns)  derivation
=========  ===========  ==============================================
gate       0.8          port 0.19 and sdlclkp_4 into one driver 0.50
trunk      1.6          four inverter stages to the strip 2 west end, 1.49
leaf       1.2          largest tap of about 390 loads, 1.12 routed
sum        3.6          0.4 ns under the 4.0 ns insertion limit
=========  ===========  ==============================================

The budgets keep the values set before this outline, which now have a
derivation. The balance pads the taps with shorter branches. Its cells go ahead
of a tap only while that tap's trunk stays within the longest natural trunk,
and below the tap after that, so that the padding of a tap with a shallow leaf
tree falls into its leaf level. The latest pin is then the slowest branch
itself, about 0.2 + 0.5 + 1.5 + 1.1 = 3.3 ns at ss, and every other pin only
has to lie within the 0.6 ns skew limit below it.

Measured trunk
^^^^^^^^^^^^^^

The inverter trunk (commit 2943b8c) was routed on the outline's placement and
checked with ``make check_clock_tree`` and ``make clock_tap_table`` at ss. The
table's branches without their balance cells run from 0.750 to 1.781 ns,
against 0.919 to 2.446 ns for the clock-buffer trunk of the outline's first
run (commit cb62f9a). The strip 2 west branch reads:

===========  ==================  ==============
stage        tables (ns)         routed (ns)
===========  ==================  ==============
driver       0.43                0.39
strip node   0.58                0.69
pair         0.31                0.44
tap          0.17                0.26
trunk        1.49                1.78
===========  ==================  ==============

The strip node's 1.6 mm net reads slower than the tables give for its load,
and it leaves 0.56 ns of slew at the far pair's input, which slows the pair and
the tap. So the far branch alone takes 1.78 ns of trunk, 0.18 ns over its
budget, and the trunk level does not meet 1.6 ns on this outline with one
strip node column for strip 2. With the measured far branch the three levels
sum to 0.8 + 1.9 + 1.2 = 3.9 ns, which leaves 0.1 ns under the insertion limit,
too little for sign-off's own reading of the clock, so the budget is kept at
0.8, 1.6 and 1.2 ns and the trunk row stayed a listed miss until the trunk of
buffer taps below.

==========================  ===============  ===============
figure at ss                commit cb62f9a   commit 2943b8c
==========================  ===============  ===============
clk_core                    3.510 - 3.992    2.823 - 3.247
skew                        0.483            0.424
gate level                  0.591            0.724
trunk level                 2.950            2.194
leaf level                  1.124            1.022
natural trunk               0.919 - 2.446    0.750 - 1.781
worst clock slew            0.593            0.561
==========================  ===============  ===============

The trunk level of 2.194 ns is not the far branch but a north strip tap
(``clock_core_tap_128387``, natural trunk 0.882 ns) with five balance cells
ahead of it. On global routes the estimates read the far branch's natural
trunk at 2.036 ns, 0.26 ns over its extracted value, and the balance capped
the cells ahead of the taps there. The routed balance then puts its own cells
ahead of a tap. Three further arrangements were routed and not kept:

==========  ==================================================  =======  =======  =======  ==========
commit      change                                              gate     trunk    leaf     latest pin
==========  ==================================================  =======  =======  =======  ==========
55415ef     strip nodes up to 0.3 pF, cells ahead of a tap      0.709    1.882    1.417    3.199
            within the trunk budget less one routed cell
c66f5ee     a channel column and a driver for each side of      0.852    1.832    1.396    3.334
            strip 2, cells below a tap within the leaf budget
3d7e115     strip 2 nodes drive the taps, relays in strip 1,    0.711    1.871    1.325    3.233
            balance margin 0.1 ns
==========  ==================================================  =======  =======  =======  ==========

Lighter strip nodes loaded the driver with more node inputs, and the far
branch rose to 1.86 ns. A column for each side brought the strip 2 west branch
to 1.56 ns, but the south gate then drove two inverter inputs and its level
reached 0.852 ns. Without pairs, each strip 2 node drove several taps over up
to a millimetre, and the taps took 0.34 to 0.47 ns behind 0.58 ns of input
slew. That layout also failed setup at ss by 0.829 ns in the south cluster,
which was not traced. In every arrangement the four-inverter branch to the far
strip took 1.56 to 1.86 ns on the routed wires, so no arrangement tried meets
the 1.6 ns trunk budget at ss with room to spare.

Trunk of buffer taps
^^^^^^^^^^^^^^^^^^^^

The flow's trunk since commit 044d1c6 has no pairs. A strip node drives the
taps of its side itself, and the taps are clock buffers (clkbuf_16), whose
input of 7.5 fF is a fifth of an inverter's: a node's load is then nearly all
wire, and every branch passes the driver and the strip node, two inverters,
and the buffer tap. For the strip 2 west end the stages follow from the
figures above: the driver is the stage derived there (0.43 ns, now with two
node inputs in place of three); the strip node's load falls from 0.45 to
about 0.35 pF (1.67 mm and four tap inputs), about 0.5 ns by the table's
1,700 um row; and the buffer tap drives only the root of its leaf tree, about
0.45 ns behind the node's slew by the table's clkbuf_16 column. The branch is
then about 1.4 ns against 1.49 ns for the four inverters.

With about 0.1 ns over each level for the routed wires, the budget of 0.8, 1.6
and 1.2 ns stands for this trunk as derived above: 3.6 ns, 0.4 ns under the
4.0 ns insertion limit. Three further choices keep the routed levels within
it (*Clock trunk of buffer taps on the 55% outline*):

- The trunk's wires take the least width at three times the spacing on met3
  and met4, since the coupling to neighbouring wires is most of a trunk net's
  load.
- Each leaf tree starts from a clkinv_8 beside its tap; the tree builder's own
  choice of a clkinv_16 root (55 fF with its wire, against 16 fF at the
  neighbouring taps) cost a far tap 0.05 ns. Leaf clusters of 24 loads span up
  to 150 um: at 100 um a tap of 145 scattered loads (spare flops, register
  file) took six levels and 1.31 ns. The clusters are drawn by place alone,
  without the data paths: drawn by timing, the registers of three taps fell
  into clusters spread across their taps, whose trees took seven levels in
  place of five (1.10 to 1.16 ns against 0.88 to 0.98 ns on placement
  estimates), and one leaf level routed at 1.203 ns against its budget.
- The tap balance puts its cells ahead of a tap only while that tap's trunk
  stays within the trunk budget less 0.2 ns on the global routes' estimates,
  and less 0.03 ns on the routed wires, where each of its cells counts at
  0.35 ns; below the tap only while the leaf level stays within its budget less
  the same reserve; and a tap that would need more keeps the rest of its skew.
  The layout tool's retune of the tree, which evened skew out by slowing the
  short branches' leaf trees (one to 1.70 ns), is no longer called.

On the layout of that commit (``make check_clock_tree``) clk_core spans 2.621
to 3.044 ns at ss with 0.423 ns of skew, and the levels read 0.703 ns (gate),
1.550 ns (trunk, the far strip's west end: driver 0.37, strip node 0.62, tap
0.56 ns) and 1.141 ns (leaf), each within its budget. The release's figures
are in the integration notes.

Scan
====

There are 16 scan chains, shifted at 25 MHz on both clock ports, and every
chain stays in one clock domain. Chain 15 holds every s_axi_aclk flop, and
chains 0 to 14 share the clk_core flops equally. The flops become their scan
twins after the floorplan (synthesis uses no flop with an enable pin, so every
register has a plain twin), and the chains are stitched after the spare cells
are placed, so the spare flops are in them. The reset synchronizers stay plain
and out of the chains.

The clk_core flops are sorted by x and cut into 15 columns of the die. Each
chain runs down the west half of its column from the north and back up the
east half, so both of its ends lie near the north edge beside the scan pins.
scan_in reaches the first flop through a buffer beside its pin, and the last
flop drives scan_out through another. In the released layout the clk_core
chains hold 1,191 or 1,192 flops and the s_axi_aclk chain 155 (``make
check_floorplan``). In mode func, scan_mode and scan_en are 0. In mode shift,
scan_mode is 1 and scan_en is timed as a port.

Scan enable tree
----------------

scan_en drives the SCE pin of every scan flop and the test enable of the five
clock gates, 17,982 pins on the four-lane layout. Its buffer tree is built
once, by its own stage after the chains are stitched (``flow/scan_enable.tcl``),
from the places of those pins. The stage first removes the repeaters that
timed placement put on scan_en. Every cell and net of the new tree is
dont_touch, so the later repairs neither buffer nor remove any of it, and the
upper nets keep to met3 and met4 in routing. The later stages still leave
scan_en free for their hold repair, so that the shift paths from Q to SCD are
padded, but never for repair_design or setup repair.

The tree follows the floorplan. The port buffer beside the pin drives the half
drivers of the north strip and strip 1, the relays toward strip 2 and a leaf
for the clock gates, which sit beside the clock pin once the clock tree is
built. Each strip is cut into six
sections of about 483 um across its width on the 55% outline (515 um on the
outline of release 1.0), and its western and eastern three sections form its
halves. A half's driver sits where its way from the root
enters the strip. Through each macro row on the way the half takes the channel
that makes the way to its sections shortest, and a strip passed on the way
holds a relay in line with the next channel. So strip 1 is entered through the
north row's channel under the root, and the halves of strip 2 through the
middle row's openings next to the root on either side (x = 1,178 and 1,741 um
on the 55% outline), with a relay each in strip 1. In a section, the pins are cut by repeated halving into leaf
groups of at most 32 pins and 150 um of width and height together, and the
leaves into nodes of at most 12 leaves and 500 um. A pin in a macro row's
channel or at the middle row's ends belongs to the nearest strip.

=============  ==========  =======================================  =====
level          cell        drives                                   count
=============  ==========  =======================================  =====
port buffer    bufbuf_16   halves of the north strip and strip 1,   1
                           relays, gate leaf
relay          bufbuf_16   one half of strip 2                      2
half           bufbuf_16   three sections                           6
section        bufbuf_16   up to 12 nodes                           18
node           bufbuf_16   up to 12 leaves                          82
leaf           buf_12      up to 32 scan enable pins                784
gate leaf      buf_4       the five clock gates                     1
=============  ==========  =======================================  =====

The double buffer has the output stage of buf_16 behind an input of 2.3 fF
(buf_16 takes 13.3 fF), so the long upper nets carry little beyond their own
wire. At ss and 0.4 ns of input slew the Liberty gives it 0.47 ns of output
slew and 0.89 ns of delay into 300 fF, and 0.62 and 0.99 ns into 400 fF. The
upper nets are the longest, 1.5 to 2.2 mm of routed wire and up to 0.37 pF.
A leaf's 32 pins of 4.0 fF and about 250 um of wire come to about 180 fF,
into which buf_12 gives about 0.33 ns of slew and 0.51 ns of delay.

The deepest scan enable pins lie 6 repeaters down (strip 2: port buffer,
relay, half, section, node, leaf), strip 1 and the north strip 5, and the
clock gates 2. In mode shift the port's input delay is 10 ns from the mean
clock arrival of the registers, which is at most 4.0 ns by the insertion
limit. With at most 1.0 ns for each double-buffer level and its net and
0.65 ns for a leaf, the latest scan enable pin is reached by

    10 + 4.0 + 0.05 (port) + 5 x 1.0 + 0.65 = 19.7 ns

at ss, against a requirement of about 42.4 ns (40 ns, plus a register's
clock arrival of at least 3.2 ns, less 0.30 ns of uncertainty and 0.36 to
0.51 ns of setup). ``make check_scan_enable`` reads the depth and the latest
arrival on the final DEF with its slow SPEF in mode shift and fails above
6 repeaters or 19.7 ns. On the layout of *Scan enable tree built once* it reads
6 repeaters and 18.854 ns (13.655 ns at the port and 5.199 ns through the
tree, the section level taking up to 1.03 ns with its net), with 23.6 ns of
setup slack at the worst scan enable pin.

The tree's own delay also covers hold. On the same layout the hold checks of
the scan enable pins in shift meet with at least 0.85 ns at ff and 1.30 ns at
tt (read on sign-off's parasitics of that layout), so the worst hold in shift
stays on the Q to SCD paths of the chains, which the hold repairs pad.

Spare cells and revision A1
===========================

Spare cells must take 1.5 to 2% of the cell area, with a spare gate within
100 um and a spare flop within 200 um of every cell. We measure the reach in a
straight line between cell centres, as the spare check does. A spare stage
after global placement places them and stops the flow if their share of the
final cell area falls outside that range. The cells grow by about a quarter
from that stage to the final layout, through the repairs, the clock tree and
the crossing and hold buffers (973,027 to 1,214,557 um2 on the first layout of
the 55% outline), so the stage sizes the spares for the final area.

* Gate clusters sit one in each 110 um square of the core that holds rows, at
  the row point nearest the square's centre, so no point of a square lies
  more than 78 um from its cluster and 15 um are left for legalization and
  the tree's buffers. Each has eleven gates (2 inv_2, 2 nand2_2, 2 nor2_2,
  and2_2, or2_2, a21oi_2 and 2 mux2_2), whose inputs are tied low through a
  tie cell of its own. Eleven gates at that pitch make about 1.8% of the final
  cell area, where eight made 1.32%.
* Spare scan flops (sdfrtp_1) sit in every second square each way, a 220 um
  grid, with D looped to Q. Each takes clk_core ahead of every clock gate and
  the reset and scan enable of the nearest ungated core flop.
* Where a cell lies more than 85 um from a cluster or 185 um from a flop (the
  reach less 15 um), the stage adds a cluster or a flop beside it.
* The middle row's openings keep rows only in their mouths, where the
  crossing buffers stand once the crossing stage has run, beyond the grids'
  planned reach. Each opening gets a stack of a cluster's gates, one gate to a
  row, at its west edge just outside each mouth, and a spare flop at the
  stack's far end. The stacks take a flop's width of the opening and stay
  outside the crossing columns' region.
* For revision A1 the stage places 20 mux2_2, each with its own tie, beside
  the phase bits of output entry 0 (``entry_word0``), and one cluster and one
  flop beside ingest's tone-mismatch register.

On the released layout that gives 1.81% of the final cell area
(2,616 gates, 83 flops and 256 ties, 22,090 um2), and every cell lies within
100 um of a spare gate and 200 um of a spare flop (``make check_spares``). The
stage writes the spare map (``reports/spares.txt`` in the run folder), which
lists every spare cell and its place. Spare ties and the flops' D-to-Q loops
use met1 and above, never li1.

Revision A1 changes only met1 and above and uses at most 30 spare gates. Its
two changes are specified in Revision A1. A0 provides for them as follows.

* Saturation of the cleaned phase. A0 computes it at full width and its
  out-of-range net drives the live WRAPPED count, so A1 needs 16 mux2 and an
  inverter beside the output entries, at their shared D input.
* The tone-gap flag (STATUS bit 7). The tone-mismatch net of ingest is live.
  The registered status path from ingest to the register file carries a
  reserved bit, tied to 0 at the ingest end, and the CLEAR strobe for it is
  carried back to ingest. Both are kept through synthesis, so A1 rewires only
  inside ingest and uses the spare flop on an ungated clk_core leaf beside it.

A0 must leave at least 3.0 ns of setup slack at the slow corner into the
phase bits of both output entries and at the flag's site. The entries'
enables come from registers, so the paths that A1 lengthens, from the queue
head through ``out_of_range`` and the phase field, are the ones that set
that slack. The released layout leaves 3.813 ns into the entries' phase bits,
4.921 ns through ``out_of_range`` and 7.132 ns at the flag's site
(``make check_spares``).

Revision A1
===========

Revision A1 is A0 with two changes, made in met1 and above through the spare
cells that A0 placed: cleaned phases saturate instead of wrapping, and a
sticky flag in STATUS bit 7 reports a tone-index gap. Everything else is as in
A0, including the latency, the frame schedule and every other register. The
RTL of A1 is A0's frozen RTL with the patches in ``eco/``, which ``make
a1_rtl`` applies to a copy in ``build/a1/rtl``. That copy is the reference
for the equivalence proof of A1's routed netlist (the equivalence script
takes ``build/a1/design.json`` as its reference), and the A1 bench runs on it
(*Akikiki-CMD verification*, Revision A1). Sign-off's own comparison of A1's
routed netlist takes A0's synthesized netlist with the same two changes made
in it (``make a1_reference``), because a second synthesis of the patched RTL
builds the projection's multipliers in other forms. A0 keeps wrapping and
STATUS bit 7 stays 0 there.

Saturation
----------

A1 sends sat16(c_t) in bits [15:0] of a phase word: c_t itself from -32,768
to 32,767, 32,767 above that range and -32,768 below it. A missing tone still
sends 0. WRAPPED keeps its address and counts exactly what it counts in A0,
the phase words whose full-width c_t lies outside -32,768 to 32,767. In A1
that is every word sent at a saturation value because it was clipped, plus
every missing tone whose c_t (cleaned from 0) is outside the range, whose
word sends 0. A word that is exactly 32,767 or -32,768 before clipping is not
counted, so the same input gives the same WRAPPED in both revisions.

The output stage already has the registered full-width value
(``queue_value[0]``, 26 bits, called q here) and ``out_of_range``, which is
1 when q[25:15] are not all equal. In range, q[25] equals q[15], so bit 15
of the saturated field is q[25] in every case and needs no gate. Bits 14 to 0
are ``out_of_range ? !q[25] : q[i]``, one mux2 each, with one inverter for
!q[25]. A1 therefore takes 15 mux2, one fewer than first counted. The
missing-tone zero and the rest of the word follow as in A0.

Tone-gap flag
-------------

Ingest counts the phases of the open frame (*Akikiki-CMD interface*, Phase
input). A tone-index gap is a phase of an open frame whose tone differs from
the number of phases of that frame accepted before it (0 for the phase that
opens the frame). This is exactly the event that MISMATCHES counts, and every
such phase sets the flag. A frame whose phases leave the order 0, 1, 2, ...
therefore sets it at the first phase that leaves that order, whatever the
kind of gap. The flag stays set until it is cleared.

=====================================================  ===============================================================
input                                                  flag
=====================================================  ===============================================================
tones 0 to 127 in order                                not set
a tone skipped (0 to 39, then 41)                      set by 41 and every later phase while the count lags
a tone repeated (17 twice)                             set by the repeat and every later phase while the count leads. A repeat is in step only when the first phase of its tone was not, so a repeat always sets the flag
a frame closed with a tone missing                     always set, because its tones were not 0 to 127 in order. With only 126 missing, tone 127 sets it
a frame start before tone 127                          the abandon does not set it. The new frame counts from 0, so a start on tone 0 is in step and a start on tone t > 0 (tones 0 to t - 1 missing) sets it. Phases of the abandoned frame have set it already if they were out of step
a start on tone 127 (a frame of one phase)             set
tones out of order with none missing (11 before 10)    set by each phase out of step (11 and 10), although no tone is lost
a phase outside a frame (dropped)                      not set
=====================================================  ===============================================================

For example, tones 0 to 17, 17 again and then 19 to 127 set the flag only at
the second 17, after which tone 19 meets a count of 19 and is in step again,
although tone 18 is missing. The flag reports that a frame broke the index
sequence, and the counters tell how.

The flag is bit 7 of STATUS (0x020), read-only and write-one-to-clear, reset
value 0, in the clk_core domain. Writing STATUS with bit 7 at 1 and byte
strobe 0 set, or CLEAR with bit 16 at 1 and byte strobe 2 set, clears it.
Both reach ingest as the clear strobe, a pulse one clk_core cycle long, two
cycles before the counters take the clear of the same write. The flag sets
two cycles before MISMATCHES counts the same phase, because the counters take
their events through the register file's two input stages, and STATUS bit 7
shows it one cycle after MISMATCHES counts, because the status bit passes the
same stages and one more register. A gap and a
clear in the same clk_core cycle leave the flag at 1, as they leave a counter
at 1 (*Akikiki-CMD interface*, Where requests meet). A gap in the cycle
before the clear is cleared, and one in the cycle after sets the flag again.

rst_core_n clears the flag. Its flop takes the core's asynchronous reset
like the other ingest registers, and the STATUS register takes the core's
synchronous reset, so STATUS bit 7 reads 0 from the first access after READY
until the next gap. s_axi_aresetn leaves the flag as it is. A STATUS or CLEAR
write cut by the bus reset either clears it or not, as for the counters.

The logic is next = clear ? gap : (flag | gap), where gap is the registered
tone-mismatch net ``event_mismatch`` and clear is the clear strobe that the
buffer ``u_clear_end`` ends in A0. The flag drives the reserved status bit in
place of the tie cell, through a spare inv_2 and the inverters that repeat
it (an even number of inversions in all).

On the 55% outline ingest stands at the west end of its strip, and the loads
that A0 left on the bit (an antenna buffer and a diode before the STATUS
register) stand north of the north row of macros, so the bit takes the
opening east of the first macro: about 1.8 mm of way. An or2_2 alone drove
220 fF there against its limit of 190 fF. The ECO script finds the way on a
10 um grid round the macros, with 20 um kept from their edges. Free spare
inverters within 60 um of the way are the candidates, and the script takes
the odd count, up to five, at which every segment longer than 350 um runs
between two neighbouring candidates (the opening holds no spares), choosing
the set with the least sum of squared segments. At the slow corner a drive
of 2 leaves about 0.75 ns of slew into 95 fF, and A1's routes came to 0.19
to 0.27 fF a micron. Inverters, not or2 gates, repeat it because an or2
input has a quarter of an inverter's gate area, and five or2 repeaters broke
the antenna rule on three segments.

Spare cells, nets and gate budget
---------------------------------

The requirements allow at most 30 spare gates for both changes together.

==============  ====================================================  =====
change          spare cells                                           gates
==============  ====================================================  =====
saturation      15 mux2_2 beside the output entries, 1 nand2_2,        21
                2 and2_2 and 3 inv_2 for the select, q[25] and
                !q[25], and a fourth inv_2 for the copy of q[25]
                at bit 15 where its phase gate takes bit 15 as it
                is (22 then)
tone-gap flag   or2_2 and mux2_2 beside ingest's tone-mismatch          8
                register, 1 sdfrtp_1, an inv_2 that drives the
                status bit and an odd number of inv_2 that repeat it
                along its way round the macros (5 on the 55%
                outline, whose way is about 1.8 mm)
total                                                                  29
==============  ====================================================  =====

The ECO script on A0's routed database makes these connections. Names are
the RTL's and the spare stage's (*Spare cells and revision A1*). A spare
gate's input is taken off its tie net only where the table connects it, and
every other spare input stays tied.

Saturation, for each bit i from 0 to 14, with one mux2_2 at the formatted
word's net beside the output entries. Each entry loads bit i of the formatted
word through a load gate of its own, and both gates take it from one net
(``next_word[i]`` of the RTL), which on the four-lane layout runs about
400 um from the phase-field logic to the entries. The mux goes into that net
beside the gates, so the phase-field logic lies before it. Its select must
then also hold the condition under which that net carries the head bit, a
phase word that is not missing (``phase_select`` below, the net that gates
q[i] in each bit's phase gate). The stage takes the free spare mux2_2 nearest
to each bit's two load gates, which are mostly the ``spare_a1_out_N_mux2_0``
group. The bit drives the mux's select pin, and the data inputs take the two
values between which it selects, so that the bit's long net ends on the
select's gate, which is twice the size of a data input's:

==========================  ===========================================================================
pin                         net
==========================  ===========================================================================
and2_2 A, B                 ``u_project.out_of_range``, ``phase_select``, beside the first's driver, giving the select
inv_2 beside q[25]          ``u_project.queue_value[0][25]``, giving !q[25] on a new net
inv_2 halfway               !q[25], giving q[25] on a new net
inv_2 beside the muxes      q[25], giving !q[25] on a new net
nand2_2 beside the muxes    the select and q[25], giving !(select & q[25]) to A1 of every mux2
and2_2 beside the muxes     the select and !q[25], giving select & !q[25] to A0 of every mux2
mux2 S                      ``next_word[i]``, the net that fed both load gates
mux2 X                      new net, to the two load gates of bit i
inv_2 beside bit 15         !q[25], giving q[25] to the pin of bit 15 (below)
==========================  ===========================================================================

In range the mux passes the bit (1 on A1, 0 on A0), and out of range both
inputs carry !q[25]. No spare gate drives more than about 90 fF, the limit of a drive of 2
under the slow corner's slew limit of 0.75 ns, and with every other net held,
A1's route detours, so a 400 um wire came to 110 fF. A1's new nets are
routed on met1 to met3 only, so that each bit's 400 um net reaches its
driver's diffusion on every layer that the antenna rule judges: on one data
input (0.159 um2 of gate) the same route broke the side-area ratio on met2 and
met3, and on the select (0.318 um2) it stays within it
(runs/a1_routed_on_signed_a0.rst). For bit 15, the pin of
bit 15's phase gate that took ``u_project.queue_value[0][15]`` moves to the
copy of q[25] beside it, and the other loads of bit 15 (the range check among
them) stay. Synthesis may take a head bit into an OR term through an inverter
instead (an o22ai_1 behind an inv_1, for some bits of the reset-domain
mend's layout). The stage then reads ``phase_select`` from the bits whose
phase gate has an AND term, and a bit-15 pin that takes q[15] inverted takes
!q[25] itself, so that no inverter is needed beside it. ``out_of_range`` keeps its load into ``event_wrapped``, so WRAPPED
counts as before.

Tone-gap flag, with the cluster ``spare_a1_ingest`` and its flop:

================================================  ============================================================
pin                                               net
================================================  ============================================================
``spare_a1_ingest_or2_2_5`` A                     the flop's Q, ``spare_a1_ingest_flop_q``
``spare_a1_ingest_or2_2_5`` B                     ``event_mismatch``
``spare_a1_ingest_mux2_2_7`` A0                   the or2_2's X, new net
``spare_a1_ingest_mux2_2_7`` A1                   ``event_mismatch``
``spare_a1_ingest_mux2_2_7`` S                    X of ``u_ingest.u_clear_end.u_cell``, open in A0
``spare_a1_ingest_flop`` D                        the mux2_2's X, new net, in place of the loop from Q
next free inv_2 nearest the flop A                ``spare_a1_ingest_flop_q``
its Y and the repeaters' A and Y                  new nets ``a1_gap_status_N``, one for each segment of the way
last repeater (an inv_2) Y                        ``status_reserved``, taken off LO of ``u_ingest.u_reserved_tie.u_cell``
================================================  ============================================================

The flop keeps its clock leaf, its reset (the core reset of the nearest
ungated ingest flop), its scan enable and chain connections, and Q keeps its
load to the chain. The tie ``u_ingest.u_reserved_tie.u_cell`` stays placed
with LO open. A spare gate drives ``status_reserved`` because that net runs
about 0.9 mm from ingest to the buffer that the routed antenna repair put on
it, in the A0 layout that the second whole sign-off judged, too long for the
flop's Q (about 1.8 mm of way on the 55% outline, above). The select's and2 is the
spare and2 nearest to the gate that drives ``out_of_range``: a nand2_2
halfway to the phase select's driver put 21 fF and 0.87 ns of slew at ss on
it (release 1.1's A1), and an and2 input is a third of a nand2's. A0's flow
gives that driver a drive of 2, since the nearest and2 can stand about
70 um away (0.84 ns behind an o21ai_1 on the reset-domain mend's layout). ``phase_select``, which
A1 routes anew to its loads and the and2, keeps to met3 and below like the
formatted bits. In the RTL the flag is the register ``u_ingest.tone_gap``, which the
equivalence proof must pair with ``spare_a1_ingest_flop``.

Saturation adds a mux2 on the paths into both output entries, and the flag
adds an or2 and a mux2 after ``event_mismatch``. Both use the setup slack
that A0 reserves at those sites (*Spare cells and revision A1*). On the
eight-lane layout the select missed setup at the output register by up to
0.38 ns with all fifteen selects on the o21ai_1 of ``out_of_range``. On the
four-lane layout, with the mux at each phase gate, the mux output still
passed through about 3 ns of phase-field logic and missed by 0.671 ns.
At the formatted word's net the select and the limit arrive with over 2 ns
to spare, and the mux adds 0.5 to 0.8 ns to A0's own path of the formatted
bit (runs/a1_saturation_at_entries.rst).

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
phase input            clk_core    3.9 ns    5.57 ns into the first register and from the s_phase_tready register
cleaned output         clk_core    5.0 ns    4.47 ns from the output entries and the read select through the output mux
register bus           s_axi_aclk  8.8 ns    10.43 ns
resets                 own clock   none      no input delay, assertion within 9.77 ns of the port at every register (20 ns in shift), release through the synchronizer
scan_mode, scan_en     func        none      0 by case analysis
scan ports             shift       10 ns     29.7 ns of the 40 ns period
domain crossings       both        none      one clk_core period less 0.30 ns and the skew between the trees
SRAM address, control  clk_core    none      one period from the request register to the macro pins
SRAM read data         clk_core    none      half a period from the falling edge, less the macro's output delay
=====================  ==========  ========  ========================================================================

A path from s_phase_tdata or s_phase_tvalid to s_phase_tready would have
only 5.57 - 3.9 = 1.67 ns, so the block has none (Frame schedule).
m_clean_tready reaches only the output buffer's two full flags, its read
selects and the frame-sent flag (Projection and output). The SRAM figures
rest on the macros' typical-only timing views, so they are estimates. The
address and write-mask pins carry a 0.04 ns slew limit that no cell meets.
They are listed as macro pins under the constraints' own limit, and the flow
repairs against a run-time copy of the view without it.

The cleaned output leaves 9.77 - 5.0 - 0.30 = 4.47 ns from the clock at the
output registers to the pins. tdata and tvalid no longer come straight from
a register but through one mux2, which the budget allows. At ss, 1.60 V and
100 C the library gives these cell delays, without wires:

==============================================  ========  ===============================
path                                            cells     delay at ss
==============================================  ========  ===============================
entry bit to m_clean_tdata                      dfrtp_1   0.68 ns clock to Q
                                                mux2_1    0.64 ns
                                                buf_4     0.30 ns into 20 fF
                                                total     1.62 ns, 2.85 ns left
byte select to m_clean_tdata                    dfrtp_2   0.92 ns clock to Q into 30 fF (8 selects and wire)
                                                mux2_1    0.73 ns
                                                buf_4     0.30 ns into 20 fF
                                                total     1.95 ns, 2.51 ns left
==============================================  ========  ===============================

The old output register alone took about 0.98 ns to the pin, so the mux
costs about 0.64 ns on the data and 0.97 ns on the select. What is left
covers the 5% OCV (about 0.1 ns) and the wires from the output stage's
region, which reaches at most 200 um from the east edge. We took these
figures from the kit's Liberty in the static timer on a small netlist of
these cells alone, so they are not figures of the layout. One read select
on all 33 selects took 2.32 ns through a buf_8 in the same count, and
synthesis's own estimate of the layout put that path 0.14 ns past the
budget, which is why the select is copied for each byte.

Static timing of the synthesized netlist (ideal clocks, no wires, ss, the
constraints' uncertainty and derates) gives these worst setup slacks on the
port paths, before and after the change. Both netlists came from the
project's synthesis script with four threads, the old one from the RTL of
44fd4d6 (86,554 cells) and the new one from the RTL of a82e83d (87,239
cells).

===================================================  ===============  ================
path                                                 RTL of 44fd4d6   registered ports
===================================================  ===============  ================
s_phase_tdata, s_phase_tvalid to any register        1.320 ns         2.227 ns
s_phase_tdata, s_phase_tvalid to the settings sets   2.346 ns         no path
m_clean_tready to any register                       1.767 ns         3.484 ns
into the phase bits of the output data registers     1.767 ns         4.885 ns
output registers to m_clean_tdata, m_clean_tvalid    3.535 ns         2.909 ns
===================================================  ===============  ================

The 4.885 ns into the output entries stands against the 3.0 ns that
revision A1 needs there. The layout's wires and clock tree take part of it,
and the released layout leaves 3.813 ns (``make check_spares``).

Known limitations
=================

* The shared exponent starts at 0 after a core reset and grows by one step a
  sweep, so large phases saturate the covariance for several frames. With
  ``|x_i x_j|`` near 2^30 and FORGET_SHIFT at 6, sweep n adds about
  2^(30 - 6 - (n - 1)) to an entry, which reaches the mantissa's 2^15 for
  n up to 10. A common mode near full scale therefore saturates the
  covariance for about the first ten frames after a reset, and the modes of
  those passes come from a clipped covariance. The same holds after a step of
  input power that the exponent, one step a sweep, cannot follow. With
  FORGET_SHIFT at 3, doubling the amplitude of a common mode keeps the
  covariance unclipped (the ``power`` case), but a factor of four clips it
  for a few sweeps, and the leading mode of the pass that meets the step lies
  more than 5 degrees off the floating-point reference
  (``test_limitation_fast_power_step`` in the model's self-checks).
* Each pair of a pass uses the covariance after its own sweep, so a
  covariance that grows or shrinks inside a pass tilts the modes, and the
  exponent correction (Product) does not remove that. After a core reset with
  every phase at 256, FORGET_SHIFT 6, MEAN_SHIFT 8 and dither off, every entry
  is 1,024, 2,024, 3,009 and 3,970 after sweeps 0 to 3, pass 0's rows of
  blocks 3 and 4 are 3.9 times those of blocks 0 and 7, and its first mode
  lies 23.8 degrees from the flat leading mode. Passes 1 to 4 lie 9.1, 5.4,
  3.7 and 2.7 degrees off, because each pass starts from the previous one.
  A common mode whose amplitude changes from frame to frame does the same:
  16 rank-one frames of random amplitude between 150 and 250 leave more than
  5% of the last frame after subtracting mode 0, against under 2% with a
  constant amplitude (``test_limitation_changing_amplitude`` in the model's
  self-checks). After the first few hundred frames the forgetting averages the
  changes out.
* The means also start at 0 and follow the phases with a time constant of
  2^MEAN_SHIFT frames (256 at the default), so a static phase offset looks
  like a common signal for the first few hundred frames after a core reset.
* The residual floor is an absolute squared norm in y units, not relative to
  the column's norm. A low floor therefore accepts residuals of a few LSB,
  whose normalized modes can be far from unit norm. The default floor of 2^16
  lets noise modes through in the first passes after a reset, while the
  covariance has low rank and saturated entries.
* Y saturates for a mode far from unit norm or a covariance that grows inside
  a pass (Product). A long mode from a low floor and then a frame along it
  makes it count (the ``saturate`` case, which ``+test=clear`` replays), and
  so does a common mode near full scale in the first passes after a core
  reset.
* The input holds at the start of each frame and during output back-pressure
  (Frame schedule), so a sender with one phase every 64 cycles must buffer up
  to two phases at a frame start, about ten after a core reset, and any phases
  that arrive while the output is stalled.

Build status
============

The repository holds the RTL of every unit at ``LANES = 4``, the reference
model with its cases, unit testbenches, the top-level testbench with its eleven
runs, the layout flow through routing, fill and GDS, revision A1's patches and
its stages on A0's routed database, the hand-off views, the floorplan check,
the early sign-off, the routed check and the project's own checks. The
four-lane design with the register file's reset-domain mend is laid out on
the 55% outline with the leaf trees clustered by place, and ``make signoff`` at
commit 60a5a61 gave SIGNOFF PASS for A0 and A1 and passed the project's checks
of both and the A0-to-A1 XOR. Release 1.1 (commit 29142f9) is the design
before the mend, signed off in full on the same outline.

These figures come from runs. Every other figure in this document is derived
here.

=====================  ==========================  =====================================================
figure                 value                       run
=====================  ==========================  =====================================================
synthesized cells      87,922 at four lanes        synthesis in the sign-off run at 60a5a61 (104,583 at eight, 130,888 at sixteen)
die                    2,921.5 x 1,947.5 um        the 55% outline (*Outline figures*)
spare cells            1.81% of the cell area      ``make check_spares`` on the layout of 60a5a61
frame_cycles           6,570                       workload run in the sign-off at 60a5a61
clean_latency_cycles   16                          the same run
=====================  ==========================  =====================================================
