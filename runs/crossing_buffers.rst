Crossing buffers
================

The eight-lane layout of 661dcb2 left 267 slew and 10 capacitance misses at ss_100C_1v60
(143 and 86 slew misses at tt and ff) and setup -0.225 ns in the third whole sign-off. The
worst nets run between the north mouth of the channel between FRAME and MODE0 and its south
mouth, pins about 560 um apart, and were routed about 3 mm round an end of the middle row:

==============  ==================================================  ==========
net             driver to far load                                  wire
==============  ==================================================  ==========
``net23924``    inv_6 (1280, 1263) to inv_6 (1234, 700)             3,036 um
``net44044``    buf_6 (1134, 733) to buf_4 (1268, 975)              2,969 um
``net8748``     clkinv_8 (1265, 1345) to clkinv_8 (1271, 703)       2,815 um
==============  ==================================================  ==========

The first global route was 17,558 tracks over the adjusted capacity, tightest at that
channel's mouths (1242, 786.6). Detailed routing started the routed repair with 293 pins at
or over a limit. Its slew step put about 245 repeaters where the wires went round
(``RCX-0926``), the reroute moved other crossing nets, and rounds 1 to 4 were undone at setup
-0.825, -1.173, -0.354 and -0.591 ns. The cause is the detour, which no driver mends (about
1.7 ns of wire term on met2, *Long nets and crossings* in the specification).

Fix (commit 7204ec6): a stage between the clock tree and global routing gives every net that
crosses the middle row to one opening within half its vertical tracks and puts a kept buf_8
in that opening's column, soft blockages keep the columns free in global placement, and the
long-wire limit comes from the slew derivation.

===================================  ==============  ==============  ==============
figure                               661dcb2         run A (600 um)  run B (550 um)
===================================  ==============  ==============  ==============
crossing nets buffered               none            608             620
first global route over capacity     17,558 tracks   5,858           5,687
pins over a limit after routing      293             11              6
routed repair rounds kept            0 of 4          2 of 3          2 of 2
sign-off slew misses ss / tt / ff    267 / 143 / 86  0 / 0 / 0       1 / 0 / 0
sign-off capacitance misses at ss    10              0               0
sign-off setup WNS at ss             -0.225 ns       +0.018 ns       -0.103 ns
sign-off hold WNS (ff)               +0.061 ns       +0.113 ns       +0.122 ns
flow's clk_core insertion, skew ss   4.07, 0.75 ns   4.33, 0.44 ns   4.93, 0.36 ns
===================================  ==============  ==============  ==============

Sign-off figures are ``signoff run signoff/akikiki_cmd.toml --only slack,electrical``
(``build/so_nets_a`` for run A, ``build/so_nets`` for run B). Run A used the stage with a
600 um limit; run B is commit 7204ec6 as committed (550 um), from synthesis, with the same
netlist. In run A round 2 of the routed repair was undone: a setup round for margin resized
71 cells and read 0.086 ns after its reroute against 0.132 ns before. In run B no signal round
was undone; its setup rounds ended short of the margin with nothing left to win. Run B's one
slew miss is ``u_frame.read1_pending/SCE`` (0.85 ns, scan enable), and its setup misses are
5 endpoints from ``s_phase_tvalid`` into ingest's settings set registers (-0.103 ns).

Not checked: the whole sign-off, DRC and LVS, the project's clock, spare, scan and
equivalence checks on either layout, and revision A1 on them. The clock tree came out
0.6 ns longer at the clock tree stage in both runs (3.47 to 4.11 ns in the flow's view); a
run without the soft blockages, to tell whether they cause it, did not start.
