Scan enable tree built once
===========================

scan_en drives 17,982 pins: the SCE of every scan flop, spare flops included, and the test
enable of the five clock gates. Until now no stage built its tree. Timed placement buffered
it first, and then the detailed placement, clock tree, crossing and global routing stages each
ran repair_design with scan_en free and grew the tree they found. The depth therefore varied
from build to build (51 to 99 repeaters to the deepest SCE, *Spare flops' scan enable and
spares in the crossing columns*), and a build on three threads failed sign-off's shift setup
at -7.122 ns. On the A0 layout that passed sign-off (DEF fe7e50a3..., *Whole sign-off of A0 at
94e8b20*) the project's new check reads::

  scan enable: 17982 pins behind 1863 repeaters, pins by depth 4:8 5:216 ... 56:3 57:3
  scan enable: port arrival 13.663 ns, tree 17.215 ns, ...

The tree is now built by a stage of its own after the chain stitch (``flow/scan_enable.tcl``,
specification, Scan enable tree), which removes the placer's 1,671 repeaters and builds 893
cells under the port buffer from the floorplan: a relay for each half of strip 2, two half
drivers per strip, six sections across each strip, 82 nodes and 784 leaves. Every cell and
net of it is dont_touch, and the later stages run repair_design and setup repair with scan_en
at 0 and free it for hold repair alone. The depth stayed at what the stage built through every
later stage, antenna repair included.

Runs
----

Each run is ``make final`` on cores 0 to 5 with eight threads, then where named
``signoff run signoff/akikiki_cmd.toml --only slack,electrical``.

* t1: the first tree, with a head buffer per strip and one entry per strip, the strip 2
  halves both at the third channel of the middle row (x = 1,836 um). The routed tap balance
  read 7.618 ns as its latest pin and added 1,406 buffers, leaving clk_core at 7.712 ns with
  3.857 ns of skew at ss. The latest "pin" was ``ANTENNA_31/DIODE``, an antenna diode on a
  leaf net of ``clock_sequencer_tap_142767``, which behind an inverting level reads the
  clock's falling edge. The balance now leaves diodes and open-ended cells out of a tap's
  sinks, and the stages that source the clock scripts depend on them in the Makefile, which
  before kept the routed stage from rerunning after that edit.
* t2: t1 with that fix. The tree read 7 repeaters and 19.197 ns in the check, but sign-off's
  electrical failed on the western half net of strip 2, 1.9 mm of which 847 um lay on met1
  and 343 um on met2::

    fail slew/shift/ss_100C_1v60: 5 pins over; worst scan_enable_section_16/A 1.087 ns (at most 0.75)

* t3: t2 with the nets above the nodes kept to met3 and met4 in global routing. The worst
  tree slew read 0.752 ns at the same pin on the flow's slow SPEF, still over.
* t4 (judged): each half takes its own way, through the channel that makes the way to its
  sections shortest, so strip 2 is entered at x = 1,276 and 1,836 um, and the head level
  goes, with the port buffer a double buffer. The worst tree slew reads 0.646 ns on the flow's
  SPEF, and sign-off passes slack and electrical (run so_se2)::

    PASS  electrical   19 of 19 items passed, 349 s
    PASS  slack        45 of 45 items passed, 350 s
    figures: period_ns=9.7656 setup_slack_ns=0.17752 hold_slack_ns=0.078147

``make check_scan_enable`` on t4::

  scan enable: 17982 pins behind 894 repeaters, pins by depth 2:5 5:9682 6:8295
  ok: deepest scan enable pin spare_flop_0_1/SCE lies 6 repeaters down the tree, limit 6
  scan enable: port arrival 13.655 ns, tree 5.199 ns, worst setup slack over the pins 23.607 ns
  ok: latest scan enable arrival 18.854 ns at u_sequencer.u_reduce.partial\[26\]$_DFF_P_/SCE, limit 19.7 ns

``make check_scan_enable_bad_input`` refuses the copy with a buffer more ahead of the deepest
leaf (7 repeaters) and the copy whose leaf, node and section above that pin are buf_1
(23.020 ns). On t4 ``make check_floorplan`` passes (661 crossing nets against 768),
``make check_spares`` passes (1.61%, every cell in reach, 3.381 ns into the output entries,
3.826 ns through event_mismatch), ``make check_scan_shift`` passes (16 chains, 1,389 shift
cycles) and ``make check_spares_enable_bad_input`` is refused through the new inverter.
``make check_route`` passes (setup +0.173 ns at slow, hold +0.086 ns at fast, every net
routed, no router violation), and ``make check_equiv`` ends with exit 0 after 24 s.

``make check_clock_tree`` gives clk_core 3.413 to 3.908 ns with 0.496 ns of skew at ss
(3.418 to 3.885 ns and 0.466 ns before) and a worst clock slew of 0.579 ns, and fails its
trunk level rows as before, now at 2.881 ns at ss (2.611 ns before) and also at tt, 1.632 ns
against the budget of 1.6 ns::

  slow     func   clk_core    trunk      1.600     2.881  FAIL     clock_core_tap_142485
  typical  func   clk_core    trunk      1.600     1.632  FAIL     clock_core_tap_142485

Before and after
----------------

=======================================  ===============  ===============
figure                                   before           after (t4)
=======================================  ===============  ===============
final DEF sha256                         fe7e50a3...      035b58c4...
scan_en tree repeaters                   1,863            894
deepest SCE, repeaters                   57               6
latest SCE arrival, shift, ss            30.878 ns        18.854 ns
tree delay from the port's pin           17.215 ns        5.199 ns
shift setup at ss (sign-off)             +9.356 ns        +15.947 ns
worst SCE setup slack (check)            +9.069 ns        +23.607 ns
worst SCE hold slack at ff, tt           not read         +0.852, +1.300 ns
func setup at ss (sign-off)              +0.374 ns        +0.178 ns
hold at ff (sign-off)                    +0.126 ns        +0.078 ns
flow's routed setup at ss, hold at ff    +0.259, +0.068   +0.171, +0.086
standard cells (no fill or taps)         123,266          121,910
=======================================  ===============  ===============

The sign-off figures before are those of *Whole sign-off of A0 at 94e8b20*. After the change
shift setup at ss is no longer on scan_en (its worst path is an SRAM read,
``g_cov[3].u_cov.u_macro/dout0[19]``), and the SCE hold figures come from our own read of the
scan enable pins with the kit's Liberty on sign-off's parasitics of t4.

Misses and what was not checked
-------------------------------

Functional timing is worse than on the layout before, though it passes: setup at ss fell from
+0.374 to +0.178 ns (``u_north.reduced_sum[1]`` to ``u_sequencer.u_reduce.partial[20]``), and
hold at ff from +0.126 to +0.078 ns (a chain's Q to SCD path from the south cluster into
``u_north.writeback_address``). The worst paths do not pass through the tree. t2, with a
different tree, gave +0.267 and +0.110 ns, so the figures move by about 0.1 ns with the
placement that each tree leaves, and no attempt was made to recover them.

The strip halves' nets are the tree's weak point: 1.5 to 2.2 mm of routed wire, with 0.646 ns
of slew at ss on the flow's parasitics against a limit of 0.75 ns, because the router jogs the
horizontal runs onto met4. The gate leaf assumes the clock gates beside the clock pin, where
the trunk puts them; with ``CLOCK_TRUNK=0`` they move to their loads and its net runs over a
millimetre. The clock check's trunk level row at tt, which passed before, now fails by
0.032 ns on the same tap. The tree was built on the A0 flow only. Revision A1, the whole
sign-off, the early sign-off, the reset check and the other bad inputs were not run on t4.
