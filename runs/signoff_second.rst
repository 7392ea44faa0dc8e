Second whole sign-off
=====================

This whole ``signoff run signoff/akikiki_cmd.toml`` ran on the layout that the flow of commit
40a1b2a built (the fit stream registered at ingest's end, *Fit stream registered at ingest's
end*), with the configuration and pending list of commit 98ade2c. It took 50 minutes. The
verdict was SIGNOFF FAIL, but every failing item except setup and the open rows was a pending
row under which nothing failed any more: hold, reset removal, clk_core port skew and both DRC
rules are now met, and their rows were removed.

=============  ======  ===================================================================
check          result  figure or first item
=============  ======  ===================================================================
bench          pass    frame_cycles 7,600, clean_latency_cycles 16
coverage,      pass    as in the first run
mutants
gatesim, size  pass    130,888 synthesized cells
equiv          pass
rtl            open    the same 18 sequencer registers (``tool:`` row)
structure,     pass
crossings
placement,     pass    176,307 placed cells, 0 router violations, 9.44 m of wire
routing, grid,
macros,
antenna
power, ir      pass    293 mW, 0.23% static drop (estimates, SRAMs from Liberty and limits)
drc, lvs       pass    no marker; LVS clean
slack          fail    setup -0.351 ns at ss_100C_1v60 (89 endpoints, TNS -10.2 ns); hold
                       +0.349 ns slow and +0.079 ns fast
clocks         pass    port skew within limits, clock slew 128 ps at typical
electrical     open    452 slew and 21 capacitance misses at the slow corner
record         open    no row in ``runs/signoff.csv``
=============  ======  ===================================================================

Excerpts::

    fail setup/func/ss_100C_1v60: -0.35074 ns (at least 0), varmean_late1[17]$_DFF_P_/Q to
         u_ingest.fit_x[15]$_DFF_P_/D; 89 of 53849 endpoints miss, by 10.23 ns in all
    fail slew/func/ss_100C_1v60: 452 pins over; worst antbuf101447/A 4.063 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 21 pins over; worst load_slew56872/X 582.2 fF (at most 330.5)

The worst setup path is now the mean removal inside ingest itself, from the VARMEAN read register
in the top to the new fit register: the subtraction and saturation that used to be followed by
the crossing. The slew and capacitance misses sit on the antenna buffers and repair buffers of
the routed repair stage, whose last round was undone.

The project's clock check (``make check_clock_tree``) on the same layout, with its own
extraction, fails at the slow corner and on skew at typical; the spare check passes.

=======  ==========  ========  ========  =========  =======
corner   clock       min ns    max ns    skew ns    result
=======  ==========  ========  ========  =========  =======
slow     clk_core    4.554     5.675     1.120      fail
slow     s_axi_aclk  4.544     4.569     0.025      fail
typical  clk_core    2.530     3.152     0.621      fail
typical  s_axi_aclk  2.441     2.456     0.015      pass
fast     clk_core    1.667     2.024     0.357      pass
fast     s_axi_aclk  1.589     1.598     0.009      pass
=======  ==========  ========  ========  =========  =======

The latest clock pin is ``g_cov[0].u_cov.u_macro/clk0``, the north-west covariance bank, and the
earliest the projection's registers in the east. Sign-off's own mean arrival is 4.65 ns at the
slow corner. The tree needs the SRAM clock pins balanced with the registers, and a shorter trunk
to the north-west corner.

Not run: ``--record``, so the record check stays open; revision A1.
