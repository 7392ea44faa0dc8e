First whole sign-off
====================

This was the first whole ``signoff run signoff/akikiki_cmd.toml`` on a routed revision A0, in both
modes (func and shift) at the slow, typical and fast corners with extracted parasitics. It ran
for 55 minutes with the RTL, bench and configuration of commit 48fd05b on the layout that the
flow of commit 59e6dc9 had built (``build/flow/final``, routed at 00:03). The layout's netlist
predates the two revision A1 cells that ingest instantiates since 25ecb1e, so the structure and
RTL checks compared a netlist without them. The verdict was SIGNOFF FAIL.

Results
-------

=============  ======  ===================================================================
check          result  figure or first item
=============  ======  ===================================================================
lock, design   pass
bench          pass    frame_cycles 7,600, clean_latency_cycles 15
coverage       pass    99.5% of lines, 98.4% of branches
mutants        pass    30 of 30, control 16 of 20 (four survivors, see the verification
                       record)
gatesim        pass    every run on the synthesized and the final netlist
size           pass    131,369 synthesized cells, 26,473 registers
equiv          pass
rtl            fail    18 of 26,462 registers differ (``u_sequencer.cov_0_addr``, ``cov_0_en``,
                       ``cov_0_we``, ``writeback_valid``)
structure      pass    the listed constant bus responses and unread byte address bits
crossings      fail    1,711 unlisted crossings in shift mode from both reset pins
placement      pass    die 3,112.82 x 2,075.36 um, 183,481 placed cells
macros, grid   pass
routing        pass    0 router violations, 9.83 m of wire on met1 to met4
antenna        pass
power          pass    296 mW on the workload run (SRAMs from Liberty and the limits)
ir             pass    0.17% (3.1 mV), against 3%
drc            fail    13 markers: 12 ct.1_b, 1 m3.7
lvs            pass
corners, sdc,  pass
constrained,
exceptions
slack          open    setup -1.99 ns and hold -0.49 ns at the slow corner, hold -0.35 ns at
                       the fast corner, reset removal -0.09 ns at the fast corner
clocks         open    clk_core port skew 0.53 ns against 0.5; clock slew 146 ps at typical
electrical     open    414 slew and 10 capacitance misses at the slow corner
record         error   no row in ``runs/signoff.csv``
=============  ======  ===================================================================

Excerpts::

    fail setup/func/ss_100C_1v60: -1.99 ns (at least 0), u_sequencer.u_variance.index[1]$_DFF_PP0_/Q
         to u_sequencer.u_variance.x_1[3]$_DFF_P_/D; 496 of 53797 endpoints miss, by 198.2 ns in all
    fail hold/func/ff_n40C_1v95: -0.352 ns (at least 0), g_mode[0].u_mode.rdata1[6]$_DFFE_PP_/Q
         to u_sequencer.g_lane[4].u_lane.held_next[1][12]$_DFFE_PP_/SCD; 725 of 53795 endpoints miss
    fail port_skew/func/ss_100C_1v60/clk_core: 0.53007 ns (at most 0.5); 70 of 247 port registers over
    fail rule/ct.1_b: 12 of 'ct.1_b : maximum length of mcon : 0.17um' at (1522.71, 107.36) ...
    fail registers: 18 of 26462 registers' next states differ from the RTL: u_sequencer.cov_0_addr[0] ...

Diagnosis and what followed
---------------------------

Setup, hold, the clock tree and the slew misses are the routed closing work that followed this
run (``runs/routed_closing.rst``). There, crosstalk buffering was taken out of the repairs, the
tree was evened out on routed wires and the bus clock matched again, and hold was met at both
corners on the flow's own extraction. Setup stayed at -2.07 ns at the slow corner, now on the
path from ingest's mean-removed phase to the projection's first register, which crosses the die.
That path wants a register in ingest before the crossing, an RTL change that was not made.

The shift-mode crossings come from the reset synchronizers, which pass both reset pins straight
through when scan_mode is 1. The configuration now lists them with scheme ``other`` for the shift
mode. ``signoff run --only crossings`` on the same layout then passed, 6 of 6 items, with
the shift entry printed as listed with a reason and not verified.

The RTL check's 18 registers are proved equal to the RTL by the project's equivalence job
(``make check_equiv``, EQUIVALENT on the placed and the routed netlist), and the bench passes on
both netlists in gate-level simulation. The two tools disagree, so the item stays open as a
``tool:`` row in ``signoff/pending`` with the equivalence job standing in.

The DRC markers were not traced yet. The twelve ct.1_b markers lie in a column near x = 1,523 um
at the south edge, the single m3.7 marker at (752.39, 691.30).

The record check needs a run with ``--record``; none was made, so it stays open.

Not run in this sign-off: the A1 revision (not built) and any check of its frozen layers.
