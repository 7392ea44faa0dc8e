Hand-off views on the 16-lane layout
====================================

These runs took the hand-off targets to the routed layout that the flow of commit 40a1b2a built
(*Fit stream registered at ingest's end*), the layout of the second whole sign-off, with the
scripts of this change on cores 8 to 11. Revision A1 has no database yet, so its targets were run
only to see them stop.

Results
-------

=========================  =====================================  ======  ===========================================
target                     input                                  time    result
=========================  =====================================  ======  ===========================================
``views_a0``               final DEF and GDS                      104 s   every view written, pin check passes: 204
                                                                          signal and 2 supply pins in the LEF, the GDS
                                                                          labels, both netlists and the three
                                                                          Liberty views
``views_pins_bad_input``   A0's LEF with scan_in[15] renamed      11 s    refused: 1 pin in the LEF but not in the
                                                                          GDS labels, the netlists or the Liberty
``spare_map``              final DEF, chain report                2 s     3,300 gates, 132 flops, 348 ties, every flop
                                                                          on an ungated clk_core leaf and in a chain
``spare_map_trial``        A0 with 4 spares connected             5 s     4 spare cells in 2 changes (2 mux2_2 at the
                                                                          output register, inv_2 and sdfrtp_1 at
                                                                          ingest)
``xor``                    A0's GDS against itself                20 s    pass: 33 layers through li1, all equal by
                                                                          the cell by cell comparison, and in 645 s
                                                                          by XOR on all 52 layers
``xor_bad_input``          A0 with one inv_2 moved by 0.46 um     461 s   refused: 18 layers through li1 differ (li1
                                                                          20 shapes, 1.372 um2), met1 pin and label
                                                                          listed above li1
``views_a1``, ``xor``      no A1 database                         0 s     stop and name the missing DEF or GDS
=========================  =====================================  ======  ===========================================

The corner runs print the worst slack of the func constraints without input drivers, which is
what the timing views are made from. These are not sign-off figures.

======  ===========  =========
corner  setup, ns    hold, ns
======  ===========  =========
ss      -0.340       +0.122
tt      +1.541       +0.016
ff      +2.405       -0.023
======  ===========  =========

The fast corner's hold miss starts at s_axi_wdata[20], whose port has an ideal edge in this run.
A separate session at the same corner with the constraints' buf_4 drivers gave +0.077 ns at
worst (from s_axi_wstrb[3]), so the miss is the driver's delay left out of the view, and the
integration notes ask the chip to give these inputs at least that much.

The XOR spends its time on the layers that the comparison cannot clear. A moved cell touches
every base layer of the cell, and each of those is taken by XOR with its labels compared one by
one, about 25 s a layer. With ``XOR_EVERY_LAYER=1`` the XOR of A0 against itself took every
one of the 52 layers by XOR and passed in 645 s.
