Routed repair of slew and load
==============================

The second whole sign-off (*Second whole sign-off*) found 452 slew and 21 capacitance misses at
ss_100C_1v60, 273 and 1 at typical and 165 slew misses at the fast corner, all on the layout of
commit 40a1b2a. These runs looked for where the misses come from and why the routed repair
stage left them, on a copy of that layout (the same final DEF), restarting from the detailed
routing database on cores 8 to 11.

Where the misses come from
--------------------------

The misses are made by detailed routing, not by the routed repair. The detailed routing database
already has 607 pins past their slew or load limit at the slow corner on the flow's extraction,
with the same worst pins as sign-off (``antbuf101447/A`` 4.13 ns there, 4.06 ns in sign-off).
The worst nets are two-pin nets from a repair buffer to a logic or antenna buffer:

==============  ==============================  ===========  =========  ========
net             driver to load                  pins apart   wire       load
==============  ==============================  ===========  =========  ========
``net12498``    clkinv_8 (1141, 1228) to buf_1  806 um       3,701 um   0.80 pF
                (795, 768)
``net52823``    clkbuf_4 (849, 1225) to a21o_1  516 um       2,910 um   0.62 pF
                (906, 766)
``net52554``    buf_6 (826, 755) to nand2_1     510 um       3,288 um   0.70 pF
                and nor2_1 (851, 1239)
==============  ==============================  ===========  =========  ========

Each joins the two logic strips across the middle macro row (VARMEAN, FRAME, MODE0 to MODE2,
from y = 790 to 1188 um). The banks block met1 to met3, and their met4 ring blocks met4, so a net
between the strips can only pass through the four 40 um channels between the banks or round the
row's ends. The channels are full, and the router took ``net12498`` north to the COV row, west
to the die edge, down past VARMEAN and back east: 3.7 mm on one clkinv_8. 692 signal nets join
the strips, and 140 of them are more than one and a half times their pins' spread plus 200 um.
The far-end slew of such a wire comes from its resistance, so a larger driver does not mend it.

Why the routed repair left them
-------------------------------

The stage's repair ran eight rounds, each a slew and load repair, a setup and a
hold repair, routing and extraction, judged as a whole. The slew and load step put 430 to 480
repeaters beside the row on both sides of each crossing, and the piece between
them was routed round the row again. Rerouting moved other crossing nets too, so setup fell to
-1.3 to -3.4 ns in those rounds and the rounds were undone. Rounds whose reroute broke antenna
rules on nets into the banks also put most of their cells back. The rounds that
were kept repaired setup, so the stage ended at -0.116 ns with 487 pins at or over a limit, and
the repair had no slew or load margin against its own quick extraction.

Runs
----

=====  ===============================================  ==============================================
run    change                                           outcome (flow's extraction, slow corner)
=====  ===============================================  ==============================================
1      stage as committed at 05f4f55                    setup -0.116 ns, hold +0.053 ns, 477 pins
                                                        over (the second sign-off's layout)
2      one slew and load repair on the final layout,    349 pins over, setup -1.79 ns: the new
       rerouted                                         repeaters sit beside the row and the piece
                                                        between them still goes round (3.6 mm)
3      as run 2 with no capacity held back by the       347 pins over, setup -1.61 ns
       global router in the session
4      as run 2, with the crossing nets given a         1,372 pins over, setup -1.92 ns; the nets
       greatest length and met2 to met4                 still went round
5      a buf_8 where each crossing wire passes the      217 pins over, setup -6.77 ns before any
       row's end, then one slew and load repair         setup repair, on chains of buf_2 in the
                                                        variance unit's paths
6      the routed repair with its extra rounds and a    setup -0.123 ns, 420 pins over; setup was
       10% slew and load margin, stage only             not met in the flow's view after eight
                                                        rounds, so no rounds for limits followed
7      run 5's repeaters ahead of run 6's repair, in    stopped after three rounds, all undone
       the flow                                         (setup -2.39 ns, 646 pins at the start)
8      run 6 in the flow, ``make final``                setup +0.015 ns, hold +0.360 ns slow and
                                                        +0.076 ns fast, 13 pins over
=====  ===============================================  ==============================================

Runs 2 to 7 ran beside each other on the same four cores, so their times are not comparable.

The fix
-------

The repair has rounds for limits that repair the worst slews and loads in turns, a few far
apart in each round, so that each reroute stays local. They come only among the extra rounds
that the stage's hook must ask for (``tools/layout/routed_repair.tcl``), and only once setup is
met in the flow's view. Run 8 (commits a06a2c6 and 1e32014, which ask for the extra rounds and
keep a 10% slew and load margin) met setup in its tenth round, and rounds 13 to 46 then took the pins at or over a limit from 374 to 13 with setup held at
+0.01 ns and hold at +0.10 ns. Rounds 47 to 50 gained too little and were undone. No router,
antenna or connection violation was left, and the spares still pass their reach (68.7 um to a
gate, 140.6 um to a flop). The stage took 48 minutes, against 9 before, partly because runs 6
and 7 shared its cores for the first 20 minutes.

``signoff run --only slack,electrical --out build/so_check`` on the final DEF of run 8:

=====================  ==============  ==============  ==============
figure                 ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
=====================  ==============  ==============  ==============
slew misses, before    452             273             165
slew misses, after     37              6               1
capacitance, before    21              1               0
capacitance, after     0               0               0
fanout misses          0               0               0
setup WNS, before      -0.351 ns       +1.601 ns       +2.417 ns
setup WNS, after       -0.096 ns       +1.853 ns       +2.661 ns
hold WNS, before       +0.424 ns       +0.186 ns       +0.079 ns
hold WNS, after        +0.424 ns       +0.186 ns       +0.079 ns
=====================  ==============  ==============  ==============

Sign-off's verdict was SIGNOFF PARTIAL (slack and electrical open under their pending rows).
Setup at the slow corner misses at 29 of 53,849 endpoints, by 1.20 ns in all (89 and 10.23 ns
before). The shift mode gives the same slew counts.

What is left
------------

- 37 slew misses at the slow corner. Six are on the clock net ``clknet_8_11__f_clk_core``
  (2.3 mm of wire from (102, 1503) to a leaf at (123, 1987) round COV0), up to 1.03 ns, which
  belongs to the clock tree. The worst signal net, ``net92738`` into ``load_slew110066/A``
  (3.22 ns), still goes round the middle row: 3.55 mm between (811, 1236) and (781, 755).
- Setup at the slow corner is -0.096 ns in sign-off against +0.015 ns in the flow. The path
  from VARMEAN's late read register into ``u_ingest.fit_x`` is no longer among sign-off's worst,
  and the flow gives ``fit_x[15]`` +0.075 ns. Its crossing net ``net23717`` (3.57 mm round the
  row before) is now 0.65 mm and buffered, but the crossing still takes 1.9 ns from the adder's
  carry to the inverter south of the row; the path gained in the adders. The worst paths now are the reduction tree (``g_level[3]`` to ``g_level[4]``,
  -0.096 ns), ``s_phase_tvalid`` into ``u_ingest.set_floor1`` (-0.093 ns) and the forgetting
  shift into lane 12's update (-0.076 ns).
- The flow reads setup about 0.1 to 0.25 ns better than sign-off at the slow corner (its quick
  extraction counts couplings as ground), while ``routed_setup_margin`` is 0.05 ns. The repair
  judges slew and setup on the maximum extraction for both corners, which is the right corner for
  the limits (the flow's worst slews were within 2% of sign-off's), and hold at the fast corner is
  still met with the 0.10 ns margin. The repairs still leave out crosstalk cures
  (``tools/layout/repair_options.tcl``), which no limit asks for, and that is one reason why the
  flow reads setup better than sign-off. A setup margin of about 0.15 ns in the routed repair
  would cover the gap; it was not tried.
- Runs 5 and 7 showed that a repeater at the row's end splits a crossing net but leaves the
  rounds nothing they can keep; the flow does not use it. The root cause stays the floorplan:
  692 nets join the two strips through four 40 um channels and the row's ends.
- Not run: the whole sign-off, the project's checks (clock, spares by ``make checks``, scan,
  equivalence) on this layout.
