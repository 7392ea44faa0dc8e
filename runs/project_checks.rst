First runs of the project checks
================================

These runs took the five project checks (``make checks``) to the layouts that the flow had
built: the placed layout (``3_4_place.def``), the layout after the clock tree (``4_cts.def``),
two routed final layouts and the synthesized netlist. The flow was being rerun beside these
checks, so each final layout was copied before the checks read it, the second one together
with the chain report and spare map of its own run. The first was read by the clock check alone. Each check was also run once on a bad input that it must refuse.

Results
-------

======================  ================================  ======  ==============================================
target                  input                             time    result
======================  ================================  ======  ==============================================
``check_reset_x``       RTL, four-state                   1 s     pass: 929 cycles, 134 words, no unknown output
``check_spares``        ``1_synth.v``                     9 s     fail: 2 of the 4 A1 nets
\                       ``3_4_place.def``                 31 s    fail: the same 2 nets and 1 spare flop loop
\                       second final layout               45 s    fail: the same 2 nets and 8 spare flop loops
``check_equiv``         netlist of ``3_4_place``          102 s   pass: EQUIVALENT (exit 0)
\                       netlist of second final layout    100 s   pass: EQUIVALENT (exit 0)
``check_scan_shift``    netlist of ``3_4_place``          243 s   pass: 16 chains, lengths as reported
\                       netlist of second final layout    278 s   pass: 16 chains, lengths as reported
``check_clock_tree``    ``4_cts.def``, estimated          65 s    pass on the estimate: 3.544 ns, skew 0.229 ns
\                       first final layout, extracted     265 s   fail: slow 6.750 ns, skew 1.594 ns
\                       second final layout, extracted    297 s   fail: slow 6.607 ns, skew 0.648 ns
======================  ================================  ======  ==============================================

Times are wall times on this machine with at most four threads a tool. A scan shift run is
mostly the building of the simulation (236 s and 271 s), and the shift itself takes 7 s.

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
that loop is no longer a short jumper that a met1 edit can cut. On the second final layout eight
spare flops have repair buffers in the loop (``rebuffer*`` and ``load_slew*`` cells), and the spares
take 1.59% of the 1,824,310 um2 of cells, since the tree and repair grew the cell area.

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
the bad input of ``check_clock_tree_bad_input``. After the tree, with placement estimates, every
row passed (3.544 ns and 0.229 ns at slow). Extraction with the kit's calibre rules tells
otherwise. On the second final layout:

=======  ==========  ======  ========  ========  =========  ===================  ========
corner   clock       sinks   min ns    max ns    skew ns    gate inputs, max ns  verdict
=======  ==========  ======  ========  ========  =========  ===================  ========
slow     clk_core    26,468  5.960     6.607     0.648      4.213                fail
slow     s_axi_aclk  155     5.589     5.629     0.040                           fail
typical  clk_core    26,468  3.276     3.668     0.392      2.330                pass
typical  s_axi_aclk  155     2.992     3.020     0.028                           pass
fast     clk_core    26,468  2.144     2.372     0.227      1.519                pass
fast     s_axi_aclk  155     1.941     1.957     0.017                           pass
=======  ==========  ======  ========  ========  =========  ===================  ========

The shift mode gives the same figures. The first final layout was worse (slow 5.156 to
6.750 ns, typical skew 0.892 ns). The flow's own report on that layout, with its own extraction
rules, read 5.965 ns and 1.259 ns of skew at slow, so both see the tree miss at the slow corner.
The clk_core sinks include the 18 SRAM clock pins. Skew is judged over register and SRAM clock
pins. The three clock gates' input pins are read and held to the insertion limit, but not to the
skew limit, because each lies above the subtree that it drives. Arrivals are the late rising
arrivals with the constraints' 5% derate.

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

- The clock check on sign-off's SPEF files (``CLOCK_PARASITICS=spef``), since no sign-off run
  has left them yet.
- Whether spare inputs are tied through met1 and not li1, which needs the routed layout.
- The 3.0 ns of setup slack that the design review asks for into the output data register and
  at the flag's site, which no check reads yet.
- The equivalence is in functional mode with ``scan_en`` at 0 and ``scan_out`` removed, so
  glitches on clocks and resets are not looked for. Scan shift is only simulated.
