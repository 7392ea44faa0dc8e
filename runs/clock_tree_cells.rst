Clock tree cells and leaf clusters
==================================

With realistic wire values the tree of clk_core came out at 4.9 to 5.4 ns at the slow corner,
over the 4.0 ns insertion target. Its paths had 15 levels: the tree is binary above the
leaves, and each level of clock buffers costs 0.3 to 0.45 ns at ss, 100 C, 1.60 V. The sequencer's
clock gate drives 20,205 registers spread over the whole die, so its branch alone needs
about ten levels.

We built the tree alone on the placed design of the ``platform_rc`` run (placement estimates,
no repair) with several cell lists and cluster limits, and read the tree builder's own
latency line for clk_core.

=================================================  ======  ===============  =======  ==========
cells, cluster size / diameter, slew aim           levels  latency (ns)     skew     leaf slew
=================================================  ======  ===============  =======  ==========
clkbuf_4/8/16, 24 / 60 um (the flow until then)    15      4.91 - 5.36      0.451    165 ps
clkbuf_4/8/16, 32 / 120 um                         18      5.25 - 5.48      0.225    193 ps
clkbuf_16 only, 32 / 120 um                        17      4.65 - 4.94      0.287    192 ps
clkbuf_16 only, 32 / 120 um, 0.35 ns               12      4.08 - 4.48      0.393    194 ps
clkbuf_16 and clkinv, 32 / 120 um, 0.35 ns         12      3.77 - 4.19      0.419    213 ps
library's choice, 32 / 120 um, 0.35 ns             9       2.82 - 3.01      0.190    317 ps
library's choice, 32 / 120 um                      14      3.72 - 3.84      0.122    164 ps
library's choice, 32 / 120 um, 0.25 ns             12      3.29 - 3.52      0.230    250 ps
library's choice, 24 / 100 um, 0.20 ns             14      3.57 - 3.66      0.097    206 ps
clkbuf_8/16, 32 / 100 um, buffers 300 um apart     28      7.69 - 8.06      0.378    195 ps
=================================================  ======  ===============  =======  ==========

The library's choice uses clock inverters (clkinv_16, inv_16) for most levels, each faster
than a clock buffer. The flow now leaves the cells to the library, with clusters of 24 within
100 um and a slew aim of 0.20 ns at the slow corner. Sign-off allows 150 ps at the clock
pins at the typical corner, which this run did not measure. A slew aim of 0.35 ns gave the
shortest tree, but with leaf edges of 317 ps at the slow corner it would likely break that limit. These figures are estimates before
routing; the global routes add about 20% to the latency.
