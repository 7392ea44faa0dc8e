Spare cells and the first clock tree
====================================

This run added the spare cell stage after global placement and took the design through
the clock tree and global routing for the first time (``make route`` at commit e7464ff, with
the clock tree and routing scripts as they were then). Placement and tree timing were still
estimated with the technology LEF's wire values, which a later run showed to be far too low
(see ``wire_values.rst``).

Spares
------

The stage puts a cluster of ten gates with its own tie cell at the row point nearest the
centre of every 100 um square that holds rows, and a spare scan flop in every 200 um square.
Cells that the grids leave too far away would get clusters of their own; none were needed.
The revision A1 spares are a mux2 beside each of the 16 phase bits of the output register,
four more near them, and a gate cluster and flop beside the tone-mismatch register of ingest.
The spare flops take clk_core ahead of the clock gates and the reset and scan enable of the
nearest ungated core flop, and the scan chains pick them up like any other flop.

=====================================  ===========================
figure (placed design)                 value
=====================================  ===========================
clusters                               328 (327 on the grid, 1 for A1)
gates, flops, tie cells                3,300, 132, 348
spare area                             29,053 um2, 1.91% of the cells
farthest cell from a spare gate        68.9 um (limit 100 um)
farthest cell from a spare flop        138.1 um (limit 200 um)
=====================================  ===========================

Clock tree
----------

The three clock gates are moved to the centre of the registers they clock before the tree
is built (the sequencer gate to 1607, 989 um, with 20,205 loads). The s_axi_aclk tree is short
(0.79 ns against 3.33 ns for clk_core at the slow corner), so the stage puts delay cells
at its root until the two mean latencies meet.

::

    Bus clock: 0 delay cells, mean latency 0.792 ns against 3.330 ns
    Bus clock: 3 delay cells, mean latency 3.401 ns against 3.330 ns
    clk_core    slow   26468      3.545    3.330    0.090

Global routing
--------------

Global routing found no edge short of free tracks, but 44,471 tracks over the adjusted
capacity, with the worst crowding at the mouths of the channels between the SRAMs (142%
near 786.6, 952.2 um, beside FRAME). Setup met after the repair on global routes (+0.13 ns
within the repair), but the antenna repair that followed it put 162 repeaters on long nets
and left -1.196 ns (TNS -13.8 ns) on a path from ``u_project.closing`` across the die.
The antenna repair now runs ahead of the timing repair.
