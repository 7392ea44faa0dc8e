Release 1.0
===========

Release 1.0 is commit 8aaee6e. Its sign-off is one run of ``make signoff SIGNOFF_FLAGS=--record``
from a clean clone of that commit, with an empty build folder and the locked limits beside the
checkout, so that the lock item was judged in both sign-offs. The run rebuilt A0 from the RTL
(synthesis to GDS), revision A1 from A0's final database, A1's patched RTL and its reference,
then ran A0's and A1's whole sign-offs, the project's checks of both revisions and the A0 to A1
XOR. It took 100 minutes 49 seconds and ended with exit 2, from the clock check alone (below). ``make views``, ``make spare_map`` and ``make
spare_map_a1`` ran on the same build folder while A0's sign-off ran.

========================  ======================================================================
layout                    final DEF sha256
========================  ======================================================================
A0                        035b58c4f3f4c4fe6f104cfdcb18193b1bfe3b5b5042b28fbe9b4fde78561b87
A1                        e48ef30f6d0de25463a28df069893cdb859999b5454b09eb63dfb4e86c43aa7b
========================  ======================================================================

Both equal the layouts that the same stages built in the working build folder before the
release, so the run repeats them exactly at eight threads.

Verdicts
--------

=========================  ==========================================================
step                       verdict
=========================  ==========================================================
A0 sign-off                SIGNOFF PASS akikiki_cmd: 29 passed; not applicable: frozen,
                           rebuilt, levels, faults, record
A1 sign-off                SIGNOFF PASS akikiki_cmd_a1: 30 passed; not applicable: rebuilt,
                           levels, faults, record
``make checks``            reset, spares, equivalence, scan shift and scan enable pass; the
                           clock check fails on its trunk level rows only
``make checks_a1``         spares, nets and equivalence (three parts) pass
``make xor``               XOR PASS: every layer through li1 is equal
``make views``             PINS PASS on both revisions: 204 signal and 2 supply pins agree in
                           every view
=========================  ==========================================================

A0 sign-off
-----------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  antenna      1 of 1 items passed, 202 s
  PASS  electrical   19 of 19 items passed, 446 s
  PASS  slack        45 of 45 items passed, 452 s
  PASS  clocks       16 of 16 items passed, 653 s
  PASS  ir           2 of 2 items passed, 804 s
  PASS  lvs          11 of 11 items passed, 1492 s
  PASS  drc          3 of 3 items passed, 2587 s
  figures: bench_frame_cycles=6570 bench_clean_latency_cycles=16 synth_cells=86872
  die_area_um2=6.4602e+06 cell_area_um2=1.2182e+06 power_mw=223.21 setup_slack_ns=0.17752
  hold_slack_ns=0.078147
  SIGNOFF PASS akikiki_cmd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path at ss runs from ``u_north.reduced_sum[1]`` into the sequencer's reduction
(+0.178 ns), and the worst hold at ff is a shift path from a lane register into a scan input
(+0.078 ns). Shift setup is +15.947 ns. The port registers lie within 0.135 ns of their mean
clk_core arrival of 3.439 ns at ss, and the clock pins' worst slew at tt is 105.8 ps. Static
drop is 0.159% on VPWR at 223.2 mW.

A1 sign-off
-----------

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  antenna      1 of 1 items passed, 186 s
  PASS  equiv        6 of 6 items passed, 325 s
  PASS  electrical   19 of 19 items passed, 342 s
  PASS  slack        45 of 45 items passed, 352 s
  PASS  frozen       8 of 8 items passed, 580 s
  PASS  lvs          11 of 11 items passed, 1300 s
  PASS  drc          3 of 3 items passed, 2279 s
  SIGNOFF PASS akikiki_cmd_a1: 30 passed; not applicable: rebuilt, levels, faults, record

Frozen finds no change in ports, clock tree, placement, base layers, pins, pin order, outline
or li1 against A0's final DEF. Sign-off's equiv proves all 17,882 registers' next states, clocks
and resets and 75 outputs of A1's routed netlist equal to A0's synthesized netlist with A1's
changes. A1's worst setup and hold are A0's own paths (+0.178 ns at ss, +0.078 ns at ff).


Project checks
--------------

=========================  ====================================================================
check                      result
=========================  ====================================================================
four-state reset           X PASS: 915 cycles after reset, 134 output words, no unknown control
                           output
spares                     passed on the synthesized netlist and the layout (102 spare flops in
                           chains, every input tied, 7,914 landings); A1 reserve 3.381 ns into
                           the output entries, 5.057 ns through the out-of-range flag, 3.826 ns
                           through event_mismatch
equivalence (A0)           exit 0 after 22 s
scan shift                 SCAN PASS: 16 chains, 1,389 shift cycles
scan enable                17,982 pins behind 894 repeaters, deepest 6 levels (limit 6), latest
                           arrival 18.854 ns at ss (limit 19.7 ns)
clock tree                 clk_core 3.413 to 3.908 ns with 0.496 ns of skew at ss, 1.905 to
                           2.189 ns at tt, 1.271 to 1.478 ns at ff, worst clock-net slew
                           0.579 ns; FAIL on the trunk level, 2.881 ns at ss and 1.632 ns at tt
                           against 1.6 ns (pending row clock_tree)
A1 spares                  26 gates and 1 flop taken of 2,362, limit 30 gates
A1 nets                    97 nets changed by A1, 126,197 others, none with other wires
A1 equivalence             the three parts exit 0 (5 s, 0 s and 16 s)
=========================  ====================================================================

The clock check's failure makes ``make signoff`` end with exit 2, as its rule says a failing
check must. It is the plan's level budget, not a limit of the specification: the far strip's
branches take 2.25 to 2.38 ns of natural trunk, and the balance pads the other taps ahead of
them (runs/clock_levels.rst, three attempts).

What this run did not cover
---------------------------

Sign-off's rtl item compares the routed netlists with the RTL only with scan_en and scan_mode
at 0, and rests part of its compare points on random cycles, which it reports as a note. The
SRAMs have typical views only, so their paths at ss and ff, and the power and drop, are
estimates. The project's equivalence jobs hold scan_en at 0 as well, and the scan chains are
checked by shifting in simulation. The two open targets stand in signoff/pending: the clock
tree's level budget and the starting utilization.
