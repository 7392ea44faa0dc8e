Routed timing closure
=====================

The first routed block (``first_route.rst``, commit 59e6dc9) ended with clean routing but
missed setup at the slow corner, hold at both corners and the clock tree's limits after
routing. These runs looked for the causes in the reports and put the fixes into the flow. Each
is ``make route final check_route`` on eight pinned cores, restarted from the stage that
changed. The netlist is that of commit 035e1af, which keeps the two revision A1
cells of ingest, so the placement differs from the first run's.

Routed figures here come from the flow's final stage, which now extracts each corner with the
kit's rules as sign-off does (maximum at the slow corner, minimum at the fast one). The first
run's figures came from the platform's rules, which read about 0.7 ns of setup better than
sign-off at the slow corner.

Changes
-------

==========================================  ==================================================================
change                                      reason
==========================================  ==================================================================
setup repair in the functional mode         ``scan_en`` was left free for the whole repair, so its paths to
                                            every scan enable were timed against the 9.77 ns clock; the
                                            repair on global routes ended on them. Hold repair still runs with
                                            ``scan_en`` free, for the shift paths.
no crosstalk cures in the repairs           no limit asks for them, and the router's repair had buffered
                                            against crosstalk besides timing
revision A1 cells kept                      both cells are ``dont_touch`` from global placement on and placed
                                            beside the tone-mismatch register by the spare stage
spare flop loops kept                       each loop net is ``dont_touch`` after the chains are stitched; the
                                            chain takes the flop's Q through a ``buf_2`` of its own, whose
                                            output the hold repair of the shift path may still pad
output registers beside the east pins       region ``output_stage``, 200 um from the east edge
tree evened out on global routes            the routes of the tree are longer than the estimates it was built
                                            on (skew 0.12 ns before routing and 1.06 ns after, in the first run)
tree cells at half their load limit         in the first run a tree inverter drove 0.7 pF once routed, with a
                                            0.74 ns edge into a ``clkinv_2``
repair stage on the routed database         ``flow/route_repair.tcl``: the tree evened out again, the bus clock
                                            matched to clk_core's routed latency, setup, hold, slew and
                                            capacitance in rounds, then fill
==========================================  ==================================================================

Runs
----

=====  ============================================  ======================================================
run    change against the one before                 outcome
=====  ============================================  ======================================================
1      all of the above, three repair rounds         routed; hold met at both corners, skew 0.52 ns
2      no output region, six rounds                  stopped after global routing: -3.50 ns there, against
                                                     -2.49 ns in run 1; the projection sat at the east end
                                                     either way
3      projection held west of VARMEAN               stopped after placement: -1.74 ns there, on the
                                                     projection's paths from the MODE banks
4      run 1 again, eight repair rounds              same layout as run 1; every routed round undone
5      routed repair without its slew and load step  same layout; the rounds found no setup move
6      projection's first register beside VARMEAN    stopped after global routing: -4.97 ns there, on
                                                     the variance unit's paths
7      run 4 again, as committed                     same layout as run 1
=====  ============================================  ======================================================

Runs 1, 4, 5 and 7 reached the same routed layout. Runs 4 and 5 differ from run 1 only in the
routed repair, which changed nothing that was kept. Run 7 is the flow as committed at 08ac41e
(``make route final check_route`` from synthesis on), and its final DEF is the layout that these
figures describe.

===============================  ================  ================  ================
figure                           first run         runs 1, 4, 5, 7
===============================  ================  ================
setup WNS / TNS slow (ns)        -1.249 / -69.3    -2.066 / -83.0
setup WNS fast (ns)              +2.071            +2.830
hold WNS slow / fast (ns)        -0.166 / -0.350   +0.435 / +0.083
clk_core insertion slow / fast   4.872 / 2.174     4.324 / 1.591
clk_core skew slow / fast        1.060 / 0.651     0.523 / 0.232
s_axi_aclk mean / clk_core mean  3.62 / 4.48 (a)   3.708 / 3.787
repair buffers on global routes  15,408            5,529
gcell edges short of tracks      21                3
router violations, antennas      0, 0              0, 0
cells (no fill, no taps)         183,494           173,848
===============================  ================  ================

(a) Sign-off's figures at the slow corner; the first run's flow did not report the means.

In run 1 the repair on global routes added 5,529 buffers and 1,450 hold buffers, and the
incremental route no longer had to route every net again. The tree came out of the clock tree
stage at 3.85 ns and 0.18 ns of skew at the slow corner, and the routed tree at 4.32 ns and
0.52 ns, inside the skew limit but still over the 4.0 ns insertion limit. The bus clock's
eight delay cells leave it 0.08 ns before clk_core's mean, so the routed stage added none.
The spare check (``make check_spares`` on run 1's layout) passed: all four revision A1 nets,
the tie of the reserved bit 39 um from its register, the 132 spare flop loops intact and
chained, and every cell within 67.8 um of a spare gate and 136.2 um of a spare flop.

The project's clock check (``make check_clock_tree`` on run 7's layout, its own extraction with
the kit's rules) still fails at the slow corner, now by less: clk_core arrives from 3.946 to
4.572 ns, 0.627 ns apart (5.960 to 6.607 ns and 0.648 ns on the first routed layouts). The
typical corner (2.183 to 2.568 ns) and the fast corner (1.429 to 1.702 ns) pass, and
s_axi_aclk passes at every corner. The latest pin is a lane register behind the sequencer's
clock gate, and the earliest the clock pin of COV4.

Causes found
------------

The worst path of runs 1 to 5 (-2.07 ns) ends at ``u_project.p1_x``, the projection's first
register of ingest's mean-removed phase. Ingest computes it from ``varmean_late1`` beside
VARMEAN (about 6.2 ns of adders) and the result crossed 1.8 mm to the projection at the east
end, 3.9 ns of buffers. With the new netlist the placer puts the projection at the east end
with or without the output region, and ingest spreads towards it. Holding the whole projection
west (run 3) broke its paths from the MODE banks instead. ``p1_x`` feeds only ``p2_x``, so run 6
placed that register beside VARMEAN's north edge, to let the copy to ``p2_x`` cross the die.
Placement met its estimates (+0.39 ns), but the rest of the die settled elsewhere, and on global
routes the variance unit's path from ``index`` to ``x_1`` missed by 4.97 ns, so the run was
stopped and the region left out. Placement of this netlist moves far on small changes, so a
fix of one path has to be judged on the whole die.

The next paths miss by up to 0.96 ns: the lanes' accumulator adders behind ``return_hit``,
their multipliers, ingest's mean update and the normalizer's scaling. Most launch 0.25 to 0.3 ns
after they capture.

The repair on routed wires found nothing to keep. Its slew and load step put 273 to 290
repeaters where the crowded wires went round, which took setup from -2.07 to -3.2 to -3.4 ns,
so each round was undone; without that step (run 5) the setup rounds changed no cell. Evening
out the routed tree raised clk_core's skew to 0.79 ns and was undone too, and on global routes
it took the skew only from 0.61 to 0.60 ns. 67 pins remain past their library's slew or load
limit.

Open
----

- Setup at the slow corner, listed in ``signoff/pending``.
- clk_core insertion over 4.0 ns at the slow corner once routed, and skew 0.627 ns by the
  project's clock check (0.523 ns by the flow's midpoints).
- The 67 pins past their slew or load limit.
- The global router still drops the tree's spacing rule where the die is crowded (warning
  GRT-0273), from the first global route on.
- No sign-off run was made on these layouts, and the project's scan and equivalence checks were
  not run on them.
