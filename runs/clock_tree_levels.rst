Clock tree levels on the eight-lane layout
==========================================

We ran the trunk designed from the floorplan (``CLOCK_TRUNK=1``) on the eight-lane placement of
661dcb2, with the leaf trees built from clock cells alone and the trunk balanced again on the
global routes. The project's clock check now prints each clk_core level against its budget and
the slew at every clock-tree pin.

=====  ==============================================  ==============  ==============  ================
run    change                                          clock tree      global routes   routed, check
                                                       (slow, ns)      (slow, ns)      (slow, ns)
=====  ==============================================  ==============  ==============  ================
lib    library's tree, 661dcb2                         3.47 / 0.13                     3.42-4.20 / 0.78
t1     trunk as committed                              3.38 / 0.35     4.41 / 1.16
t2     clock cells only, taps of 800, balance again    3.61 / 0.29     4.42 / 0.56     3.45-4.48 / 1.03
       on global routes
t3     t2 with one inverter per tap pair and one       3.80 / 0.43     4.38 / 0.60     not checked
       clock buffer per crossed strip
=====  ==============================================  ==============  ==============  ================

Levels of run t2 routed at the slow corner (``checks/clock_tree.sh``): gate 0.503 ns against
0.8, trunk 3.471 ns against 1.6 (balance cells included), leaf 1.135 ns against 1.2, and 8 pins
over the 0.75 ns slew limit (1.240 ns at ``clock_sequencer_pair_166141/A``). No data cell was
left in either clock network. On global routes the latest tap before the balance stood at about
4.1 ns, so padding every tap to it carries the trunk level past its budget. The trunk stays off
by default. Run t3 was routed but not checked, and the slew bad-input target was not run.
