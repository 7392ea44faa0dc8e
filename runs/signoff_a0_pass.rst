Whole sign-off of A0 at 94e8b20
===============================

This is the first whole sign-off of revision A0 to pass. It ran on the layout that the flow of
commit 94e8b20 built on eight threads (``make final``, run e9 of *SRAM input antennas*):
four lanes in two lane clusters, registered port paths, the ten-word output queue, the frozen
outline, the clock trunk with taps 400 um apart, relays and the routed tap balance, spares in
the crossing columns, the A1 reserve and the SRAM input nets on met1 to met3. The command was
``signoff run signoff/akikiki_cmd.toml -j 8 --record`` in a checkout of 94e8b20 with that build
(run so_whole3, 47 minutes). That checkout had no lock folder beside it, so the lock item was
not compared in this run. Commits after 94e8b20 change A1's stages, records and documents, not
A0's flow.

::

  PASS  antenna      1 of 1 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        45 of 45 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  rtl          7 of 7 items passed
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS akikiki_cmd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

===================================  ==============  ==============  ==============
figure                               so_whole1       so_whole2       so_whole3
                                     (7657741)       (20e752b)       (94e8b20)
===================================  ==============  ==============  ==============
verdict                              FAIL            FAIL            PASS
failed item                          electrical      antenna
setup at ss (func)                   +0.266 ns       +0.307 ns       +0.374 ns
setup at ss (shift)                                                  +9.356 ns
hold at ff                           +0.112 ns       +0.123 ns       +0.126 ns
clock latency, skew (sign-off)                                       3.459 ns, 0.444 ns
clock pin slew at tt                 pass            pass            112.7 ps
port skew                                                            0.247 ns
static IR drop                                                       0.152% (2.74 mV)
power                                220.8 mW        220.4 mW        220.4 mW
synthesized cells                    86,872          86,872          86,872
===================================  ==============  ==============  ==============

The project's checks on the same layout (``make -k checks`` in the build of e9): the clock
check gives clk_core 3.418 to 3.885 ns with 0.466 ns of skew at ss and fails only its trunk
level row (2.611 ns against 1.6 ns); ``make check_spares`` passes (1.62%, every cell in reach,
3.627 ns into the output entries and 4.357 ns through event_mismatch); scan shift passes on all
16 chains; the four-state reset check passes; equivalence of the routed netlist ends with exit 0
in 24 s. ``make check_floorplan`` gives 668 crossing nets against a budget of 768 and 36.8%
utilization against 55%, the latter listed in signoff/pending.

This was not a ``make signoff`` from a clean checkout, and revision A1 was not signed off with
it, so it is not a release.

The landing checks (``.ci/run`` with an empty HOME) on a clean clone of commit e8001f4 passed
in 691 s, and their final DEF has the same sha256 (fe7e50a3...) as the layout judged here, so
the flow rebuilds this layout exactly on eight threads.
