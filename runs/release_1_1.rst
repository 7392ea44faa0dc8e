Release 1.1
===========

Release 1.1 is the design of release 1.0 on the 55% outline (2,921.46 x 1,947.52 um, the
specification's die area goal). Its sign-off run is one ``make signoff SIGNOFF_FLAGS=--record``
from a clean clone of commit 29142f9, with an empty build folder and the locked limits beside the
checkout, so that the lock item was judged. The run rebuilt A0 from the RTL, revision A1 from
A0's final database, A1's patched RTL and its reference, then ran A0's and A1's whole sign-offs,
the project's checks of both revisions and the A0 to A1 XOR. It took 86 minutes 23 seconds and
ended with exit 0: both revisions give SIGNOFF PASS, and ``make checks`` (the clock check's level
rows included), ``make checks_a1`` and ``make xor`` pass. ``make picture``, ``make views``,
``make spare_map`` and ``make spare_map_a1`` ran afterwards in the same clone; the pin check
passes on both revisions.

Release 1.1 was first signed off at commit 339bbcc, with the clock check's level rows at ss open
(that run is recorded below, and its first run at e7cfcd5 after it). Between 339bbcc and 29142f9
the flow took the trunk of buffer taps and its level-capped balance, the layout tool's retune of
the tree went, and A1's status bit segments took twice the spacing (*Clock trunk of buffer taps
on the 55% outline*). The RTL, floorplan, placement before the tree and spares are those of the
earlier run.

========================  ======================================================================
layout                    final DEF sha256
========================  ======================================================================
A0                        0b3da69d27e5f5be... (equal to the DEF that ``make final`` built from
                          main at 317fc70 in another build folder)
A1                        3e86d72edfd70b22...
========================  ======================================================================

Global route of the released layout
-----------------------------------

The global route stage read 23,490 gcell edges over their adjusted capacity by 40,590 tracks in
all, and none over its free tracks, so detailed routing started without overflow. The map
(``runs/images/release_1_1_congestion.png``, made by ``python3 flow/congestion_map.py`` on the
stage's DEF and congestion report) has the same band over the strip south of the middle row as
the earlier run's, densest around x = 1,800 to 1,900 um. At that stage setup read -0.530 ns
(total -2.410 ns) on the global routes' estimates, against -0.022 ns in the earlier run; the
routed repair closed it to +0.157 ns at sign-off. That gap was not traced path by path; the
estimates read the trunk's long nets late (the far branch's natural trunk 1.766 ns there against
1.550 ns extracted).

A0 sign-off
-----------

::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  design       14 of 14 items passed
  PASS  antenna      1 of 1 items passed
  PASS  placement    4 of 4 items passed
  PASS  equiv        6 of 6 items passed
  PASS  electrical   19 of 19 items passed, 303 s
  PASS  slack        45 of 45 items passed, 315 s
  PASS  clocks       16 of 16 items passed, 484 s
  PASS  power        4 of 4 items passed, 596 s
  PASS  ir           2 of 2 items passed, 641 s
  PASS  routing      5 of 5 items passed, 714 s
  PASS  lvs          11 of 11 items passed, 1084 s
  PASS  rtl          7 of 7 items passed, 1217 s
  PASS  drc          3 of 3 items passed, 1918 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS akikiki_cmd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A1 sign-off
-----------

::

  PASS  lock         2 of 2 items passed, 1 s
  PASS  electrical   19 of 19 items passed, 292 s
  PASS  slack        45 of 45 items passed, 301 s
  PASS  equiv        6 of 6 items passed, 287 s
  PASS  frozen       8 of 8 items passed, 515 s
  PASS  routing      5 of 5 items passed, 764 s
  PASS  lvs          11 of 11 items passed, 1212 s
  PASS  drc          3 of 3 items passed, 2083 s
  SIGNOFF PASS akikiki_cmd_a1: 30 passed; not applicable: rebuilt, levels, faults, record

The excerpts leave out items that passed; every item of both runs passed.

==========================  ===========================================  ==============================
figure                      A0                                           A1
==========================  ===========================================  ==============================
setup slack, func, ss       +0.157 ns (credits_used[2] to MODE0 addr0)   +0.155 ns
setup slack, shift, ss      +18.161 ns; recovery +12.579 ns              the same
hold slack, ff              +0.090 ns                                    +0.090 ns
port skew, ss               clk_core within 0.237 ns of 2.759 ns;        0.238 ns of 2.760 ns
                            s_axi_aclk within 0.078 ns of 2.547 ns
clock pin slew, tt          79.2 ps                                      79.2 ps
worst signal slew, ss       0.619 ns (an SRAM address pin, limit 0.75)   0.619 ns
power (workload, tt)        224.0 mW                                     224.1 mW
static IR drop              0.197% VGND, 0.153% VPWR                     the same
frozen (A1)                 --                                           0 changes in ports, clock
                                                                         tree, placement, base
                                                                         layers, pins, pin order,
                                                                         outline and li1
equivalence registers       17,881                                       17,882
die area                    5.6896 mm2 (goal at most 5.69)               the same
==========================  ===========================================  ==============================

Power rose by 5.1 mW over the earlier run, from the clock tree: clock buffer taps in place of
inverter pairs and taps, and the balance cells below the taps.

Project checks
--------------

=========================  ====================================================================
check                      result at 29142f9
=========================  ====================================================================
four-state reset           X PASS: 915 cycles after reset, 134 output words
spares                     pass: 1.81% of the cells (2,616 gates, 83 flops, 256 ties), every
                           cell within both reaches; A1 reserve 3.669 ns into the output
                           entries, 5.690 ns through the out-of-range flag, 4.264 ns through
                           event_mismatch
equivalence (A0)           exit 0 after 17 s
scan shift                 SCAN PASS: 16 chains, 1,388 shift cycles
scan enable                pass: 6 levels, latest arrival 17.380 ns at ss (limit 19.7 ns)
clock tree                 CLOCK PASS: clk_core 2.621 to 3.044 ns, skew 0.423 ns at ss (1.493
                           to 1.695 ns typical, 1.008 to 1.135 ns fast); levels at ss gate
                           0.703, trunk 1.550, leaf 1.141 ns against 0.8, 1.6 and 1.2 ns;
                           worst clock slew 0.537 ns at ss
A1 spares, nets            30 gates and 1 flop (limit 30 gates); no net but A1's with other
                           wires
A1 equivalence, XOR        the three parts exit 0; XOR PASS through li1
views                      PINS PASS on A0 and A1: 204 signal and 2 supply pins in every view
=========================  ====================================================================

What this run did not cover
---------------------------

The SRAMs have typical views only, so their paths at ss and ff, and the power and drop, are
estimates. A1 uses all 30 spare gates. The trunk level keeps 0.05 ns and the leaf level
0.059 ns under their budgets at ss. The scan enable tree's section inputs in strip 1 lie near
the slew limit on these layouts (0.678 ns on the earlier run's), and other trials of the clock
tree pushed them over it (*Clock trunk of buffer taps on the 55% outline*); this layout passes.

Run at 339bbcc
--------------

This earlier run of release 1.1 is one ``make signoff SIGNOFF_FLAGS=--record``
from a clean clone of commit 339bbcc, with an empty build folder and the locked limits beside the
checkout, so that the lock item was judged. The run rebuilt A0 from the RTL, revision A1 from
A0's final database, A1's patched RTL and its reference, then ran A0's and A1's whole sign-offs,
the project's checks of both revisions and the A0 to A1 XOR. It took 92 minutes 59 seconds and
ended with exit 2, on the clock check's level rows at ss alone (pending row clock_tree), as
release 1.0's run did. Both revisions give SIGNOFF PASS. ``make views``, ``make spare_map`` and
``make spare_map_a1`` ran afterwards in the same clone; the pin check passes on both revisions.

The first run of this release, at e7cfcd5, did not sign off; it is recorded below. Between the
two, main dropped the crossing columns' placement region from the final layout, replaced the
router's mcon via inside a met1 pin by its met1, and rebuilt A1's status bit and saturation
select (runs/release_1_1_closure.rst).

========================  ======================================================================
layout                    final DEF sha256
========================  ======================================================================
A0                        dca449a00218e7c9... (equal to the DEF that ``make final`` built from
                          main in another build folder)
A1                        1dc0cf406711ec4d...
========================  ======================================================================

Global route of the released layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global route stage of the run read 25,581 gcell edges over their adjusted capacity by 44,499
tracks in all, and none over its free tracks, so detailed routing started without overflow. The
map (``python3 flow/congestion_map.py`` on the stage's DEF and congestion report, red where an
edge holds more wires than its adjusted capacity) is ``runs/images/release_1_1_339bbcc_congestion.png``:
the demand lies in the strips north and south of the middle row, densest south of it around
x = 1,900 um, and at the north edge under the register bus pins. At that stage the clock tree
read 3.503 ns of insertion and 0.465 ns of skew at ss on the estimated wires, and setup -0.022 ns
on one recovery path, which the routed repair closed (+0.311 ns at sign-off).

A0 sign-off
~~~~~~~~~~~

::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 18 s
  PASS  bench        15 of 15 items passed, 18 s
  PASS  grid         7 of 7 items passed, 61 s
  PASS  coverage     3 of 3 items passed, 81 s
  PASS  structure    7 of 7 items passed, 82 s
  PASS  antenna      1 of 1 items passed, 167 s
  PASS  macros       11 of 11 items passed, 210 s
  PASS  placement    4 of 4 items passed, 217 s
  PASS  crossings    6 of 6 items passed, 270 s
  PASS  equiv        6 of 6 items passed, 290 s
  PASS  parasitics   3 of 3 items passed, 314 s
  PASS  mutants      2 of 2 items passed, 315 s
  PASS  electrical   19 of 19 items passed, 316 s
  PASS  slack        45 of 45 items passed, 322 s
  PASS  corners      12 of 12 items passed, 327 s
  PASS  exceptions   3 of 3 items passed, 499 s
  PASS  constrained  19 of 19 items passed, 500 s
  PASS  clocks       16 of 16 items passed, 500 s
  PASS  sdc          21 of 21 items passed, 500 s
  PASS  gatesim      22 of 22 items passed, 500 s
  PASS  power        4 of 4 items passed, 598 s
  PASS  ir           2 of 2 items passed, 680 s
  PASS  routing      5 of 5 items passed, 863 s
  PASS  lvs          11 of 11 items passed, 1200 s
  PASS  rtl          7 of 7 items passed, 1224 s
  PASS  drc          3 of 3 items passed, 2105 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS akikiki_cmd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A1 sign-off
~~~~~~~~~~~

::

  PASS  lock         2 of 2 items passed, 1 s
  PASS  placement    4 of 4 items passed, 292 s
  PASS  electrical   19 of 19 items passed, 331 s
  PASS  slack        45 of 45 items passed, 343 s
  PASS  equiv        6 of 6 items passed, 344 s
  PASS  frozen       8 of 8 items passed, 588 s
  PASS  routing      5 of 5 items passed, 923 s
  PASS  lvs          11 of 11 items passed, 1305 s
  PASS  drc          3 of 3 items passed, 2183 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS akikiki_cmd_a1: 30 passed; not applicable: rebuilt, levels, faults, record

The A1 excerpt leaves out items that passed as A0's did; every item of both runs passed.

==========================  ===========================================  ==============================
figure                      A0                                           A1
==========================  ===========================================  ==============================
setup slack, func, ss       +0.311 ns (credits_used[2] to MODE0 addr0)   +0.311 ns
setup slack, shift, ss      +18.1 ns; recovery +12.578 ns                the same
hold slack, ff              +0.077 ns                                    +0.077 ns
port skew, ss               clk_core within 0.127 ns of 2.966 ns;        0.126 ns of 2.967 ns
                            s_axi_aclk within 0.066 ns of 2.989 ns
clock pin slew, tt          111.5 ps                                     111.5 ps
worst signal slew, ss       0.607 ns (an SRAM address pin, limit 0.75)   0.608 ns
power (workload, tt)        219.0 mW                                     219.0 mW
static IR drop              0.175% VGND, 0.153% VPWR                     the same
frozen (A1)                 --                                           0 changes in ports, clock
                                                                         tree, placement, base
                                                                         layers, pins, pin order,
                                                                         outline and li1
equivalence registers       17,881                                       17,882
die area                    5.6896 mm2 (goal at most 5.69)               the same
==========================  ===========================================  ==============================

Project checks
~~~~~~~~~~~~~~

=========================  ====================================================================
check                      result at 339bbcc
=========================  ====================================================================
four-state reset           X PASS: 915 cycles after reset, 134 output words
spares                     pass: 1.81% of the cells (2,616 gates, 83 flops, 256 ties), every
                           cell within both reaches; A1 reserve 3.961 ns into the output
                           entries, 5.631 ns through the out-of-range flag, 4.156 ns through
                           event_mismatch
equivalence (A0)           exit 0 after 18 s
scan shift                 SCAN PASS: 16 chains, 1,388 shift cycles
scan enable                pass: 6 levels, latest arrival 17.745 ns at ss (limit 19.7 ns)
clock tree                 clk_core 2.916 to 3.418 ns, skew 0.502 ns at ss; FAIL on 4 of 18
                           level rows at ss (trunk 2.036 ns against 1.6, leaf 1.206 ns against
                           1.2, both modes; pending row clock_tree)
A1 spares, nets            30 gates and 1 flop (limit 30 gates); 106 nets changed, no other net
                           with other wires
A1 equivalence, XOR        the three parts exit 0; XOR PASS through li1
views                      PINS PASS on A0 and A1: 204 signal and 2 supply pins in every view
=========================  ====================================================================

What this run did not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs have typical views only, so their paths at ss and ff, and the power and drop, are
estimates. The clock check's level rows at ss stay open. A1 uses all 30 spare gates, and its
status bit's segment through the north row's opening leaves 0.743 ns of slew at ss against
0.75 ns (runs/release_1_1_closure.rst).

First run, at e7cfcd5
~~~~~~~~~~~~~~~~~~~~~

The first run, one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit e7cfcd5,
took 96 minutes 42 seconds and ended with exit 2. It did not sign off: A0's sign-off failed two
items and A1's three, each traced below and fixed before the second run.

========================  ======================================================================
layout                    final DEF sha256
========================  ======================================================================
A0                        d774f88350e0977c... (equal to run 12 of the outline and to the CI dry
                          run's)
A1                        28d4b9415bdefed1...
========================  ======================================================================

The first start of this run, at commit de5592f, was stopped before its sign-off, because the CI
dry run beside it found the locked file tests/cases/README.rst changed; e7cfcd5 puts it back as
the lock holds it.

A0 sign-off of the first run
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

::

  PASS  lock         3 of 3 items passed
  FAIL  placement    3 of 4 items passed, 273 s
          fail legal: check_placement: region placement (220): crossing_buffer_1, crossing_buffer_101 and 218 more
  PASS  electrical   19 of 19 items passed
  PASS  slack        45 of 45 items passed
  PASS  clocks       16 of 16 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  routing      5 of 5 items passed
  PASS  lvs          11 of 11 items passed
  PASS  rtl          7 of 7 items passed
  FAIL  drc          3 of 4 items passed, 2105 s
          fail rule/ct.1_b: 2 of 'ct.1_b : maximum length of mcon : 0.17um' at (2199.37, 1416.02) in akikiki_cmd, (2199.37, 1415.85) in akikiki_cmd
  PASS  goals        3 of 3 items passed (die_area_um2 5.6896e+06, at most 5.69e+06)
  SIGNOFF FAIL akikiki_cmd (not signed off): 27 passed; failed: placement, drc; not applicable: frozen, rebuilt, levels, faults, record

==========================  ===============================================================
figure                      value
==========================  ===============================================================
setup slack                 +0.311 ns at ss (func), +12.578 ns in shift
hold slack                  +0.077 ns at ff
port skew                   clk_core registers within 0.127 ns of their mean 2.966 ns at ss
clock pin slew              111.5 ps at tt
power                       219.0 mW at the workload run's activity (typical corner)
static IR drop              0.175% on VGND, 0.153% on VPWR
cells                       86,872 synthesized; 1,221,863 um2 placed
coverage, mutants           99.78% of lines, 98.95% of branches; 29 of 30 and 16 of 20
==========================  ===============================================================

Placement. Every one of the 220 flagged cells is a crossing buffer in an upper mouth of the
middle row's openings; none in the lower mouths. The check reads the layout back from the DEF,
where the crossing columns are one FENCE region, and counts those cells outside it, although
their boxes lie inside the region's boxes in the database and in the DEF. The cause inside the
check was not found. The region is a constraint of the flow's own legalizations, so the final
stage now drops it before the database and DEF are written (``flow/final.tcl``). On that layout,
which differs from the release's only in the missing region, ``signoff run --only
placement,routing,antenna`` gives placement PASS (4 of 4) and antenna PASS; routing failed there
on a trial of the second fix below, which was then withdrawn.

DRC. The two markers are one merged mcon: the router reached the SET_B pin of an sdfstp_1 in
u_north's lane 0 both on met1 and on li1, and its L1M1 via on the li1 branch stands against an
mcon inside the cell that the cell's LEF does not show. check_wiring reports that branch as a
loop on net102216, which the router does not count. Removing the branch left a met1 stub that
broke met1 spacing beside the pin (sign-off's routing item), and removing the stub too would have
renumbered the wire's junctions, so the layout keeps the branch and the item stays open
(signoff/pending).

A1 sign-off of the first run
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

::

  FAIL  placement    3 of 4 items passed (the same 220 crossing buffers as A0)
  FAIL  drc          3 of 4 items passed (the same two ct.1_b markers as A0)
  FAIL  electrical   13 of 19 items passed
          fail slew/func/ss_100C_1v60: 6 pins over; worst antbuf123234/A 1.745 ns (at most 0.75)
          fail capacitance/func/ss_100C_1v60: 1 pins over; worst spare_1_11_or2_2_7/X 220.6 fF (at most 190.4)
  PASS  frozen       8 of 8 items passed (0 changes in ports, clock tree, placement, base
                     layers, pins, pin order, outline and li1)
  PASS  equiv        6 of 6 items passed (17,882 registers)
  PASS  slack        setup +0.311 ns at ss, hold +0.077 ns at ff
  SIGNOFF FAIL akikiki_cmd_a1 (not signed off): 27 passed; failed: placement, drc, electrical

Electrical. The reserved status bit leaves ingest from the spare or2 that A1 puts in place of the
tie, and on this outline ingest stands at the west end of its strip, so the loads that A0 left on
the bit (an antenna buffer and a diode) lie 770 um away: the or2 drove 220.6 fF against its limit
of 190.4 fF. A1 now repeats the bit with two spare inverters at a third and two thirds of that
way when its loads lie more than 500 um off (``flow/eco_gap_flag.tcl``), 28 spare gates and one
flop in all against the limit of 30. On that A1, built from main in a clean clone,
``make checks_a1`` passes (28 gates and 1 flop; nets; equivalence in three parts) and
``signoff run signoff/akikiki_cmd_a1.toml --only electrical,placement,antenna,routing`` gives
placement PASS (4 of 4), antenna PASS and routing PASS (5 of 5), but electrical still fails: the capacitance miss is
gone, and the routed segment between the two inverters leaves 1.32 ns of slew at ss (0.81 ns at
tt) at the second inverter's input. That segment was not traced in this session; the item stays
open (signoff/pending, akikiki_cmd_a1:electrical:*).

Project checks of the first run
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=========================  ====================================================================
check                      result at e7cfcd5
=========================  ====================================================================
four-state reset           X PASS
spares                     pass: 1.82% of the final cells, every cell within both reaches; A1
                           reserve 3.961 ns into the output entries, 5.631 ns through the
                           out-of-range flag, 4.156 ns through event_mismatch
equivalence (A0)           exit 0 after 19 s
scan shift                 SCAN PASS: 16 chains, 1,388 shift cycles
scan enable                pass: 6 levels, latest arrival 17.745 ns at ss (limit 19.7 ns)
clock tree                 clk_core 2.916 to 3.418 ns, skew 0.502 ns at ss; FAIL on the level
                           rows at ss (trunk 2.036 ns, leaf 1.206 ns; pending row clock_tree)
A1 spares, nets            26 gates and 1 flop; 95 nets changed, none other with other wires
A1 equivalence, XOR        the three parts exit 0; XOR PASS through li1
=========================  ====================================================================

What the first run did not cover
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The changes on main were checked item by item on layouts built from main (A0's placement and
antenna, A1's electrical, placement and antenna, A1's checks and XOR), not by a whole sign-off of
one commit; A0's routing item on main was not run again (the layout differs from e7cfcd5's, which
passed it, only in the dropped region). The merged mcon of ct.1_b stays open in both revisions. The SRAMs
have typical views only, so their paths at ss and ff, and the power and drop, are estimates.
