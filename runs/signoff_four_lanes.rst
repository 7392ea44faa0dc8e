First whole sign-off at four lanes
==================================

The first whole sign-off of the four-lane design ran on the layout that the flow of commit
18ee66e built (four lanes in two lane clusters, registered port paths, the library's clock
tree, the frozen sixteen-lane outline), with ``signoff run signoff/akikiki_cmd.toml -j 6``
from that commit's configuration. It took 45 minutes.

::

  SIGNOFF FAIL akikiki_cmd (not signed off): 26 passed; failed: slack, electrical, record;
  not applicable: lock, frozen, rebuilt, levels, faults
  fail pending/setup/*: nothing fails under the pending row akikiki_cmd:slack:setup/*: remove the row
  fail pending/*: nothing fails under the pending row akikiki_cmd:electrical:*: remove the row
  figures: bench_frame_cycles=6570 bench_clean_latency_cycles=16 synth_cells=87027
  die_area_um2=6.4602e+06 cell_area_um2=1.1327e+06 power_mw=204.51

Slack and electrical failed only because their pending rows, written for the eight-lane
layout, had nothing left to hold, so the rows were removed. Record failed because the recorded
figures are the eight-lane ones and the run was not a ``--record`` run. The lock item was not
applicable because this run was made outside the checkout that holds the lock's copy.

==============================  ==========================  ==========================
figure                          third sign-off, 8 lanes     this run, 4 lanes
==============================  ==========================  ==========================
setup at ss (func)              -0.225 ns                   +0.321 ns
hold at ff                      +0.061 ns                   +0.121 ns
slew and capacitance misses     267 and 10 at ss            0 and 0
synthesized cells               104,583                     87,027 (sign-off's count)
power                           241 mW                      205 mW
static IR drop                  0.15%                       0.15% VPWR, 0.13% VGND
DRC, LVS, antennas, routing     pass                        pass
==============================  ==========================  ==========================

The project's checks on the same layout: ``make check_clock_tree`` gives clk_core 3.205 to
3.741 ns with 0.536 ns of skew at ss (1.804 to 2.063 ns typical, 1.201 to 1.385 ns fast) and
every clock pin's slew within 0.75 ns, but it fails because the library's tree has no taps to
judge the level budgets at and builds 1,365 of its cells from data inverters
(sky130_fd_sc_hd__inv_12 among them). ``make check_spares`` passes every spare rule (1.67% of
the cell area) and fails the revision A1 reserve: the phase bits of the output entries keep
2.127 ns of setup slack at ss against 3.0 ns, on a path from the projection's word counter
through the word format select. ``make check_floorplan`` passes with 638 nets across the
middle row against the old budget of 1,056, and the cells fill 36.7% of the free area of the
frozen outline against 55%.

Not run on this layout: the scan shift check, the four-state reset check and the clock check
on the trunk that later became the flow's default.
