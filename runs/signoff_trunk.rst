Whole sign-off with the clock trunk
===================================

The second whole sign-off at four lanes ran on the layout of the landing checks at commit
85a4463 (``make test`` on a clean clone, then ``signoff run signoff/akikiki_cmd.toml -j 8`` on
its build): four lanes in two lane clusters, registered port paths, the ten-word output queue,
the frozen outline, the flow's clock trunk and the crossing columns kept free of logic. It is the
first whole sign-off of a layout with the trunk.

::

  FAIL  placement    fail legal: check_placement: region placement (12): crossing_buffer_1,
                     crossing_buffer_10 and 10 more
  OPEN  electrical   slew/func/ss_100C_1v60: 1 pins over; worst clock_core_pair_144586/A
                     0.7597 ns (at most 0.75)
  FAIL  clocks       slew/func/tt_025C_1v80: 165.64 ps (at most 150),
                     mode_copy[60]$_DFF_P_/CLK; 98 of 17975 pins over
  PASS  slack        45 of 45 items passed

==============================  ==============================  ==============================
figure                          first four-lane sign-off        this run
                                (library's tree, 18ee66e)       (clock trunk, 85a4463)
==============================  ==============================  ==============================
setup at ss (func)              +0.321 ns                       +0.281 ns
hold at ff                      +0.121 ns                       +0.111 ns
slew misses, data and clock     0                               1 at ss (a trunk pair inverter)
clock slew at tt (150 ps)       pass                            98 pins over, up to 165.6 ps
placement                       pass                            12 crossing buffers outside
                                                                their region
static IR drop                  0.15% and 0.13%                 0.15% and 0.14%
==============================  ==============================  ==============================

The project's clock check on the same layout gives clk_core 3.131 to 3.834 ns at ss with
0.703 ns of skew, the trunk level at 2.538 ns and the leaves at 1.271 ns, all over their limits or
budgets but insertion. ``make check_spares`` gives 1.58% of the cell area in spares, 5 cells out
of a spare gate's reach and 1 out of a spare flop's, 35 spare flops whose SCE the check does not
trace back to scan_en, and the A1 reserve at 2.169 ns into the output entries and 2.301 ns at
the flag's site.

The trunk, made the flow's default for the level budgets and the rule of clock cells alone, is
worse at sign-off than the library's tree on the layout before it: its leaf trees drive too far
for the typical corner's 150 ps clock slew limit, and one pair inverter misses at ss. The crossing
buffers that the repairs move or make after the crossing stage leave the columns' region, which
the final DEF still carries. Each item stands in signoff/pending. When this record was written,
the DRC, LVS and rtl items had not finished, so they are not judged here.
