Wire values of the estimates
============================

The flow's stages estimated wires with ``set_wire_rc`` alone, which takes each layer's
values from the technology LEF. After detailed routing the flow's extraction (the platform's
``rcx_patterns.rules``) gave a clock tree and slack far from what the stages had seen.

=======================================  ==============  ==============
slow corner                              global routes   extracted
=======================================  ==============  ==============
clk_core insertion                       3.68 ns         5.97 ns
clk_core skew                            0.12 ns         1.26 ns
setup WNS                                -0.24 ns        -3.12 ns
=======================================  ==============  ==============

A clock net of the tree, ``clknet_2_2_0_clk_core``, has about 2.5 mm of met3 and met4 and
0.354 pF extracted, 0.14 fF/um, where the LEF's values give a fraction of that. The flow now
sources the platform's per-layer values (``setRC.tcl``, correlated with the same rules)
before ``set_wire_rc`` in every stage. The tree built with them has 15 levels and 4.9 to
5.4 ns of latency at the slow corner, over the 4.0 ns target (``clock_tree_cells.rst``).

The run with these values (``platform_rc`` in ``runs.csv``, commit 1c17e1e) routed with no
violation and no antenna fault, and its GDS streamed. It is not a timing result to keep:

::

    Routed slow: setup WNS -3.315 ns, TNS -347.177 ns; hold WNS 0.105 ns, TNS 0.000 ns
    Routed fast: setup WNS 2.389 ns, TNS 0.000 ns; hold WNS -0.055 ns, TNS -0.282 ns
    clk_core    slow   26468      6.143    5.504    0.605 over the limits

The worst path runs inside the normalizer, from ``u_normalizer.projected[0]`` to
``residual[48]``, through two repair buffers that drive 0.47 pF and 0.37 pF with 1.4 ns and
1.1 ns edges, and it launches 0.55 ns later than it captures.
