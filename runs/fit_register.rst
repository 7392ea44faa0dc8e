Fit stream registered at ingest's end
=====================================

The routed closing runs (*Routed closing*) ended at -2.07 ns of setup at the slow corner on one
path: ingest computed the mean-removed phase (about 6.2 ns of subtraction and saturation) and
sent it straight across about 1.8 mm of die into the projection's first fit register,
``u_project.p1_x``. No placement could shorten both halves, because ingest sits by the phase
pins in the west and the projection by the output pins in the east.

Commit 40a1b2a loads the fit stream (valid, tone, phase and restart together) into one register
at the end of ingest, so the crossing starts at a flop. The fit then sees each phase one cycle
later. The first cleaned word leaves 16 cycles after tone 127 is accepted instead of 15, which is
the specification's limit and leaves no margin. The bench passes all ten runs in sign-off
(``--only lock,design,bench``), with frame_cycles 7,600 and clean_latency_cycles 16.

The full flow at 40a1b2a (``make route final check_route`` into its own folder, cores 8 to 14)
gave, on the flow's extraction with the kit's rules per corner:

======================  ==============  ==============
figure                  08ac41e         40a1b2a
======================  ==============  ==============
setup WNS, slow         -2.066 ns       -0.116 ns
hold WNS, slow          +0.435 ns       +0.360 ns
setup WNS, fast         +2.830 ns       +2.457 ns
hold WNS, fast          +0.083 ns       +0.069 ns
router violations       0               0
synthesized cells       130,352         130,888
======================  ==============  ==============

The routed repair stage ends short of its target (``RSZ-0062``: not every setup violation was
repaired) and undid its eighth round. Global routing left 4 gcell edges short of free tracks near
(786.6, 1145.4) um, between the middle row's west end and the north COV row; detailed routing
still ended clean. The clock tree and slew figures of this layout come from the second whole
sign-off, which was started on it.
