SRAM input antennas
===================

The whole sign-off of the flow at commit 20e752b (relays on the trunk and spares in the crossing
columns, run so_whole2) failed one antenna rule::

  FAIL  antenna      0 of 1 items passed
          fail nets: 1 nets break an antenna rule: net26817 on met4 at
               g_cov[1].u_cov.u_macro/din0[29] (ratio 1044.93, at most 400.00)

The flow's own antenna check (after detailed routing and again after the spare landings) found
nothing on the same layout. Both read the run-time LEF of the SRAM, which gives each input pin
0.06 um2 of gate. For this pin the flow's check counts the met4 stub at the pin (partial ratio
14.92, side 80.34) and credits the driver's diffusion (a side-area limit of 3,312.8). Sign-off's
report counts all 11.6 um2 of met4 on the net, most of it a 38 um vertical piece beside the
driver, 300 um west of the pin, and gives the pin no diffusion (limit 400). The same check in
OpenROAD on the DEF of each routed stage (detailed routing, routed repair, landings) finds this
one net, so the route was already there after detailed routing. Routing the net again alone
gave nearly the same met4 pieces (34 and 5.5 um).

About 15 um of met4 anywhere on such a net is enough to break the side-area rule as sign-off
reads it, so the nets that reach an SRAM input now keep to met1 to met3, apart from the way
into the pin, which is on met4 (``set_net_routing -layers`` in ``flow/global_route.tcl``,
commit 94e8b20). The first try also took in the nets of the SRAMs' clock pins, which then ran
on the lower layers: COV3's clock pin arrived at 6.48 ns and its read paths missed setup by
1.386 ns. The clock pins are left out now.

==========================================  ============  ============  ============
run (flow at)                               e8            e9            c2
==========================================  ============  ============  ============
rule on SRAM input nets                     with clocks   without       none
nets under the rule                         731           723           0
antenna violations, OpenROAD on final DEF   0             0             1
setup at ss, flow's routed figure           -1.386 ns     +0.259 ns     +0.167 ns
hold at ff, flow's routed figure            +0.067 ns     +0.068 ns     +0.121 ns
==========================================  ============  ============  ============

e8 and e9 are the flow of 20e752b with the rule, on eight threads; e9 equals the flow of
94e8b20. Whether the flow's check or sign-off's reads this topology right was not settled, and
the flow still has no antenna check that reads routes as sign-off does, so a layout can pass the
flow and fail sign-off's antenna item. That stays a known weakness of the flow.
