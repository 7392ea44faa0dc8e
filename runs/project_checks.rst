First runs of the project checks
================================

These runs took the five project checks (``make checks``) to the layouts that the flow had
built so far: the placed layout (``3_4_place.def``), the layout after the clock tree
(``4_cts.def``) and the synthesized netlist. No routed layout existed yet, so the clock check
has not run on extracted parasitics, and every clock figure below rests on placement
estimates. Each check was also run once on a bad input that it must refuse.

Results
-------

======================  ===========================  ======  ==================================================
target                  input                        time    result
======================  ===========================  ======  ==================================================
``check_reset_x``       RTL, four-state              1 s     pass: 929 cycles, 134 words, no unknown output
``check_spares``        ``1_synth.v``                9 s     fail: 2 of the 4 A1 nets
\                       ``3_4_place.def``            31 s    fail: the same 2 nets and 1 spare flop loop
``check_equiv``         netlist of ``3_4_place``     102 s   pass: EQUIVALENT (exit 0)
``check_scan_shift``    netlist of ``3_4_place``     243 s   pass: 16 chains, lengths as reported
``check_clock_tree``    ``4_cts.def``, estimated     65 s    pass on the estimate: 3.544 ns, skew 0.229 ns
======================  ===========================  ======  ==================================================

Times are wall times on this machine with at most four threads a tool. The scan shift time
is 236 s of building the simulation and 7 s of shifting.

Spares and revision A1
----------------------

The check fails on three counts, each a fault of the design and not of the check::

    FAIL: no net status_reserved, the reserved status bit from ingest
    FAIL: clear_reserved leaves u_regs.u_status.clear_pulse[9]$_SDFF_PP0_ but reaches no cell of ingest
    FAIL: 1 spare flop faults: spare_flop_6_4 D driven by rebuffer27464, not looped to its Q

The reserved status bit is tied to 0 in ingest, and synthesis folds the constant into a tie cell
beside ``u_regs.u_status.reserved_flag``, in the north strip. The net ``status_reserved`` is
gone from the synthesized netlist despite its ``set_dont_touch``, so revision A1 would again need
a net from ingest to the register file. The clear strobe exists but ends at the scan input of
the next chain flop in the register file, because ingest does not read it in A0. Both are the
case that the design review (R7) set out to prevent. Setup repair put an inverter pair into the
D-to-Q loop of one spare flop (``spare_flop_6_4`` in this run, ``spare_flop_8_0`` in the next), so
that loop is no longer a short jumper that a met1 edit can cut.

The rest passes on the placed layout: the spares take 1.87% of the 1,553,512 um2 of cells
(3,300 gates, 132 flops, 348 ties), every cell lies within 100 um of a spare gate and 200 um of
a spare flop (70 um and 136 um at worst, by an independent count from the DEF), every spare
gate input is tied, each of the 16 phase bits of the output register has a spare mux2 of its
own within 50 um, and ``spare_a1_ingest_flop`` sits on ungated clk_core 40 um from the
tone-mismatch register. The tone-mismatch net and the 26-bit cleaned phase with its
out-of-range net are kept, after synthesis and after placement.

Clock tree
----------

On the placed layout without a tree the latest clk_core pin sits at 191.6 ns (slow), which is
the bad input of ``check_clock_tree_bad_input``. After the tree, with placement estimates:

=======  ==========  ======  ========  ========  =========  ===========
corner   clock       sinks   min ns    max ns    skew ns    gate inputs
=======  ==========  ======  ========  ========  =========  ===========
slow     clk_core    26,468  3.315     3.544     0.229      3, at most 2.007 ns
slow     s_axi_aclk  155     3.571     3.584     0.014
typical  clk_core    26,468  1.889     2.041     0.152      3, at most 1.155 ns
typical  s_axi_aclk  155     2.002     2.016     0.014
fast     clk_core    26,468  1.296     1.414     0.118      3, at most 0.801 ns
fast     s_axi_aclk  155     1.343     1.358     0.014
=======  ==========  ======  ========  ========  =========  ===========

The shift mode gives the same figures. The clk_core sinks include the 18 SRAM clock pins. The
widest spread runs from ``g_cov[2].u_cov.rdata0[17]`` to a lane's LFSR. Skew is judged over
register and SRAM clock pins. The three clock gates' input pins are read and held to the
insertion limit, but not to the skew limit, because each lies above the subtree that it drives.
Arrivals are the late rising arrivals with the constraints' 5% derate.

Bad inputs
----------

=====================================  =====================================================  ===========================================
target                                 bad input                                              refusal
=====================================  =====================================================  ===========================================
``check_reset_x_bad_input``            RTL copy, reset of ``m_clean_tvalid`` removed          ``X FAIL: m_clean_tvalid is ...x at 78.1 ns``
``check_spares_bad_input``             layout copy, the 20 A1 output muxes moved to a corner  no spare mux2 of its own for 13 of 16 bits
``check_equiv_bad_input``              netlist copy, first nand2_1 made a nor2_1              NOT-EQUIVALENT (exit 1) after 88 s
``check_scan_shift_bad_input``         netlist copy, chain 3's 100th flop takes the 98th Q    chain 3 follows after 1,762 cycles, not 1,763
``check_clock_tree_bad_input``         placed layout, no tree                                 insertion 191.6 ns and skew over the limits
=====================================  =====================================================  ===========================================

Equivalence also refused the netlist of an earlier placement, whose COV banks still had clk1 on
clk_core: the check names ``g_cov[0].u_cov.u_macro.clk1`` and exits 1.

Not run or not checked
----------------------

- The clock check on a routed layout with extracted parasitics (``make check_clock_tree``
  reads ``build/flow/final/akikiki_cmd.def`` by default) and on sign-off's SPEF files. The
  extraction branch of ``checks/clock_tree.tcl`` has not run yet.
- Spares, scan shift and equivalence on the final layout. The targets take the final DEF once
  it exists, else the placed one.
- Whether spare inputs are tied through met1 and not li1, which needs the routed layout.
- The 3.0 ns of setup slack that the design review asks for into the output data register and
  at the flag's site, which no check reads yet.
- The equivalence is in functional mode with ``scan_en`` at 0 and ``scan_out`` removed, so
  glitches on clocks and resets are not looked for. Scan shift is only simulated.
