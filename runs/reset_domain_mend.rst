Reset-domain mend of the register file
======================================

Release 1.1's register file loaded its settings, the clear toggle and the clear mask on
``write_go``, which it formed from the write channel's holding flags and ``s_axi_bvalid``. The
bus reset clears those flags asynchronously, so when s_axi_aresetn falls just before the edge
that ends a write's completing cycle, ``write_go`` falls inside that edge's capture window,
while the settings, which take only the clocked reset, still sample it. Each flop resolves on
its own: RESIDUAL_FLOOR can hold a mix of the old and the written bytes for a cycle, and a
CLEAR can flip the toggle while the mask keeps bits of an earlier CLEAR. ``cmd_status`` had the
same pattern on the core side: its status bits and counters, read by the bus, took the units'
events and flags straight from registers on the asynchronous core reset, and ``core_ready``
went from there into the bus decisions.

The flop of ``reset_sync_n`` samples the same falling edge, so it may itself resolve late. The
clocked reset is therefore certain only from the second edge after the assertion, and a
register on it must take nothing that was decided inside the window less than two registers
earlier.

The mend
--------

* Bus side. The holding flags of the address and data beats and the response flag take the
  clocked reset; only the ready and valid outputs are cleared at once. A beat or a response
  taken in the window can leave a holding flag either way, so ``write_go`` passes one more
  register (``write_commit``) before it loads a setting, the clear toggle and mask, or the
  response. A settings write now responds on the second s_axi_aclk edge after its last beat
  (one cycle later than release 1.1), and a STATUS or CLEAR write one cycle after that, because
  the counters take the clear two core cycles after the tone-gap flag does.
* Core side. Every input of ``cmd_status`` passes two registers without reset before the
  registers that the bus reads, and the counters take their clear through two registers too,
  so the tone-gap flag of revision A1 and MISMATCHES still see a gap and a clear in the same
  order. READY falls within three clk_core cycles of a core reset's assertion, and a read
  performed before then returns the old values.
* The comments on ``set_case_analysis`` of scan_mode now say that it selects only the reset
  synchronizers' bypass.

The reset window test
---------------------

``make check_reset_window`` (in ``make test``) maps ``cmd_regs`` to generic flip-flops whose
model takes X when D changes less than 0.3 ns before the clock edge, and asserts each reset
0.1 ns before every edge of a settings write, of a CLEAR of DROPPED after a CLEAR of every
counter, and of a counter, EXPONENT and STATUS read, with the clocked reset on the next edge or
one later.

==============================================  ===================================================
register file                                   result
==============================================  ===================================================
this mend                                       PASS, 12,290 output checks
release 1.1 (commit 29142f9)                    FAIL at the first cut write: RESIDUAL_FLOOR X after
                                                the bus reset before edge W + 1
settings loaded on ``write_go`` again           FAIL (the same line)
counters counting the unstaged events           FAIL: a DROPPED read returns X with the core reset
                                                before core edge R + 0, clocked reset late
one input stage in ``cmd_status``               FAIL: core_ready X, clocked reset late
==============================================  ===================================================

The last row was run by hand on a copy, and the two rows above it are the test's own bad inputs.
The unit bench of ``cmd_regs`` (197 checks) passes. Its clear-meets-event case now counts from
the edge at which the clear toggle changes rather than from bvalid's rise, since the two no
longer coincide.

Drafts that moved the locked bench's back-pressure run
------------------------------------------------------

Three earlier drafts left the holding flags on the asynchronous reset and passed ``write_go``
through two registers, so a settings write responded two or three bus cycles later than in
release 1.1: (A) every write three cycles later, (B) settings writes two and core writes three,
(D) every write two, with core reads held for two cycles after a core write. Each passed the
reset window test, but the locked bench's back-pressure run failed all three alike::

  BENCH FAIL: m_clean_tready 1 for one cycle never met 1 words in the output buffer
  output buffer cycles by ready low or high, for several cycles or one, with 0, 1 and 2 words:
    62627 163 25793 4056 367 0 34988 2160 325 4014 0 196

The run meets that case only by the timing of its ready pattern: release 1.1's RTL met it twice
and the core-side mend alone once, each time at output word 403, beside the first buffer reset.
The frame-0 settings write came 4 core cycles later in the drafts, and the run's first buffer
reset 8 cycles later (73,614 against 73,606 with the core-side mend alone). With the holding
flags on the clocked reset, the decision is taken where the window really is, the settings
write responds one cycle later than in release 1.1, and the run passes with the case met once,
as with the core-side mend alone; its first buffer reset falls on cycle 73,606 again. That
margin is thin: the case is met once in 141,931 cycles, and a later change of bus timing can
lose it again.

========================  ==========  ==========  ==================  ==============================
RTL                       A0 bench    A1 bench    back-pressure case  first buffer reset (cycle)
========================  ==========  ==========  ==================  ==============================
release 1.1               11 of 11    11 of 11    met 2 times         73,608
core-side mend alone      not run     not run     met once            73,606
drafts A, B, D            10 of 11    10 of 11    not met             73,614
this mend                 11 of 11    11 of 11    met once            73,606
========================  ==========  ==========  ==================  ==============================

Sign-off's function checks on this RTL (``signoff run --only lock,design,bench,coverage,mutants``)
pass: bench 15 of 15, coverage, and mutants with the five survivors of release 1.1 (19, 90, 95,
97, 108).

A skew budget between the clock pins, tried and taken out
---------------------------------------------------------

The first layout of the mend also gave every path between the two clocks 0.25 ns of skew
between the clock pins in either direction (hold uncertainty 0.30 ns and setup 0.55 ns between
the clocks), so that the integration notes could allow that much. It cost more than it gave:

=================================  =====================  =====================
stage                              release 1.1            mend with the budget
=================================  =====================  =====================
hold buffers at global route       595                    1,459
hold buffers in the routed repair  6                      167
setup after detailed routing       -0.042 ns              -1.418 ns
setup after the routed repair      +0.172 ns              -0.214 ns (22 ends)
pins at or over a limit            0                      21
=================================  =====================  =====================

The worst path after the repair ran inside the sequencer, from ``adjust[1]`` to the variance
update's ``kept_1[13]``, with its launch clock 0.470 ns later than its capture clock (3.196
against 2.726 ns), and the landing stage then lost the met1 landing of one spare output
(``spare_2_10_or2_2_7/X``) to a spacing fix and stopped. The budget was taken out of the
constraints; the allowed skew is derived from the slacks that the layout leaves instead
(integration notes, Clocks).

Layout of the mend
------------------

Without the skew budget the mend's RTL (87,922 synthesized cells, every stage on eight threads)
routed with +0.164 ns of setup and +0.101 ns of hold after the routed repair, and sign-off's
slack item passed (+0.304 ns setup at ss, +0.081 ns hold at ff). Four things failed on that
first layout and its A1, each on a part that synthesis or placement had laid out anew:

=========================================  ============================================  =======================================================
miss                                       cause                                         fix in the flow
=========================================  ============================================  =======================================================
slew: 4 pins at 0.794 ns at ss             a buf_2 at the end of a chain of repair       drivers of loads within a tenth of the limit after the
                                           buffers on MODE1's read data bit 31 drove     routed repair take the next larger cell of their kind,
                                           three loads over 290 um                       and only they move (6 cells); sign-off's electrical
                                                                                         item then passes
clock leaf level 1.294 ns against 1.2 ns   a sequencer tap of 321 loads spread over      a tap of more than 200 loads spread wider than the tap
                                           424 um took a leaf tree of five stages        pitch is split by position, as one over 400 loads is
                                                                                         (161 and 160 loads)
A1's saturation stage stopped              synthesis took the head bit of bits 2, 3, 4   the stage reads the phase select from the bits whose
                                           and 12 into an o22ai OR term behind an        gate has an AND term, and a bit-15 pin taken inverted
                                           inv_1, and bits 8 and 15 into an o2bb2ai      takes !q[25] itself (29 spare gates, equivalence in
                                                                                         three parts exit 0)
A1 slew: 3 pins at 0.844 ns at ss          the out-of-range flag's driver, an            A0 gives that driver a drive of 2
                                           o21ai_1, drove the select's and2 spare
                                           96 um away
=========================================  ============================================  =======================================================

With the split the clock check's leaf level reads 1.203 ns at ss, 3 ps over the plan's budget,
under a project tap whose leaf tree the tree builder balanced with a chain of one-load stages
(three inverters and a clkbuf_4 of 0.31 ns); that row stays open (signoff/pending).

Sign-off run at fe821b5
-----------------------

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit fe821b5, with an empty
build folder and the locked limits beside the checkout. Its A0 final DEF is the one that the
working build reached through the runs above (sha256 cf8bf6f9...), and so is its A1 DEF
(50d68d87...).

A0 sign-off::

  PASS  lock         3 of 3 items passed, 2 s
  PASS  bench        15 of 15 items passed, 29 s
  PASS  coverage     3 of 3 items passed, 42 s
  PASS  mutants      2 of 2 items passed, 457 s
  PASS  equiv        6 of 6 items passed, 520 s
  PASS  electrical   19 of 19 items passed, 591 s
  PASS  slack        45 of 45 items passed, 659 s
  PASS  gatesim      22 of 22 items passed, 1010 s
  PASS  clocks       16 of 16 items passed, 1128 s
  PASS  power        4 of 4 items passed, 1365 s
  PASS  ir           2 of 2 items passed, 1440 s
  PASS  routing      5 of 5 items passed, 1657 s
  PASS  rtl          7 of 7 items passed, 2334 s
  PASS  lvs          11 of 11 items passed, 2407 s
  PASS  drc          3 of 3 items passed, 4828 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS akikiki_cmd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A1 sign-off::

  PASS  bench        15 of 15 items passed, 44 s
  PASS  mutants      2 of 2 items passed, 478 s
  PASS  equiv        6 of 6 items passed, 686 s
  PASS  electrical   19 of 19 items passed, 749 s
  PASS  slack        45 of 45 items passed, 765 s
  PASS  gatesim      22 of 22 items passed, 1064 s
  PASS  frozen       8 of 8 items passed, 1206 s
  PASS  power        4 of 4 items passed, 1427 s
  PASS  ir           2 of 2 items passed, 1597 s
  PASS  routing      5 of 5 items passed, 1768 s
  PASS  lvs          11 of 11 items passed, 2623 s
  PASS  drc          3 of 3 items passed, 5170 s
  SIGNOFF PASS akikiki_cmd_a1: 30 passed; not applicable: rebuilt, levels, faults, record

The excerpts leave out items that passed; every item of both runs passed. The drc item ended 80
and 86 minutes into each sign-off, the longest item of both.

==========================  ===============================================  ==============================
figure                      A0                                               A1
==========================  ===============================================  ==============================
setup slack, func, ss       +0.298 ns (u_ingest.s4_phase[0] to FRAME din0)   +0.298 ns
setup slack, shift, ss      +16.517 ns; recovery +11.597 ns                  +16.528 ns; recovery +11.597 ns
hold slack, ff              +0.085 ns                                        +0.085 ns
port skew, ss               clk_core within 0.223 ns of 2.816 ns;            0.223 ns of 2.817 ns;
                            s_axi_aclk within 0.072 ns of 2.870 ns           0.069 ns of 2.872 ns
clock pin slew, tt          77.1 ps                                          77.1 ps
worst signal slew, ss       0.561 ns (an SRAM address pin, limit 0.75)       0.561 ns
power (workload, tt)        224.9 mW (clock 49.0 mW)                         224.9 mW
static IR drop              0.184% VGND, 0.153% VPWR                         the same
synthesized cells           87,922                                           the same netlist, patched
die area                    5.6896 mm2 (goal at most 5.69)                   the same
==========================  ===============================================  ==============================

Paths between the clocks, on the sign-off parasitics (``make cross_domain``), in ns:

=========================  =====  =======  =======  =======  =======
from, to                   check  A0 ss    A0 ff    A1 ss    A1 ff
=========================  =====  =======  =======  =======  =======
clk_core to s_axi_aclk     setup  +1.391   +6.888   +1.390   +6.888
clk_core to s_axi_aclk     hold   +0.831   +0.239   +0.831   +0.239
s_axi_aclk to clk_core     setup  +3.942   +7.704   +3.935   +7.701
s_axi_aclk to clk_core     hold   +0.947   +0.208   +0.950   +0.209
=========================  =====  =======  =======  =======  =======

The script's worst setup and hold slack over the whole block on the same parasitics (+0.299 and
+0.085 ns) agree with sign-off's within 2 ps. The s_axi_aclk pin may therefore be at most
0.239 ns late and 0.208 ns early against the clk_core pin (integration notes, Clocks).

Project checks
--------------

=========================  ====================================================================
check                      result on the layouts of fe821b5
=========================  ====================================================================
four-state reset           X PASS: 917 cycles after reset, 134 output words
reset window               PASS, 12,290 output checks (in ``make test``)
spares                     pass: 1.80% of the cells (2,616 gates, 83 flops, 256 ties), every
                           cell within both reaches; A1 reserve 3.758 ns into the output
                           entries, 5.152 ns through the out-of-range flag, 6.796 ns through
                           event_mismatch
equivalence (A0)           exit 0
scan shift                 SCAN PASS: 16 chains, 1,392 shift cycles
scan enable                pass: 6 levels, latest arrival 17.456 ns at ss (limit 19.7 ns)
clock tree                 CLOCK FAIL on the leaf level row at ss alone: 1.203 ns against
                           1.2 ns; clk_core 2.717 to 3.222 ns, skew 0.505 ns at ss (1.525 to
                           1.795 ns typical, 1.026 to 1.213 ns fast); gate 0.699 and trunk
                           1.554 ns at ss; worst clock slew 0.548 ns at ss
A1 spares, nets            29 gates and 1 flop (limit 30 gates); 105 nets changed by A1, no
                           other net with other wires
A1 equivalence, XOR        the three parts exit 0; XOR PASS through li1
views                      PINS PASS on A0 and A1: 204 signal and 2 supply pins in every view
=========================  ====================================================================

What this run did not cover
---------------------------

The SRAMs have typical views only, so their paths at ss and ff, and the power and drop, are
estimates. The clock tree's leaf level row stays open by 3 ps, and the trunk level keeps only
0.046 ns under its budget. The back-pressure run's coverage case is met once.
