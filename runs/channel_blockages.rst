Soft blockages over the SRAM channels
=====================================

The first global route was crowded at the mouths of the channels between the SRAMs, so this
run put a soft placement blockage over each of the ten channels between neighbouring banks
of a row (in global placement, before the cells are spread) and compared global routing.
A partial blockage at 30% density was tried first and refused by legalization, since the
fixed tap cells lie under it (``DPL-9532``).

==============================  ==================  ==================
global route                    without blockages   soft blockages
==============================  ==================  ==================
tracks over adjusted capacity   44,471              64,582
share of the die over 100%      12%                 15%
worst place                     142% at 786, 952    151% at 2415, 1918
setup WNS after repair          -1.196 ns           -0.238 ns
==============================  ==================  ==================

The logic pushed out of the channels crowded the north COV row and the north strip instead,
so the blockages were dropped. The better setup figure of this run does not count, because
both runs still estimated wires with the LEF's values. Detailed routing of this run ended
with no violation in 159 s, and its extraction showed how far off those estimates were
(``wire_values.rst``).
