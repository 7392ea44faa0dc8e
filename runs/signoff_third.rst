Third whole sign-off
====================

This whole ``signoff run signoff/akikiki_cmd.toml --record`` ran on the eight-lane layout that
the flow of commit 661dcb2 built (RTL frozen at 21d2b95, the frozen outline with middle-row
channels of 80 um, *Outline at eight lanes*), with the configuration and pending list of commit
cd9e74c. It took 46 minutes, 43 of them in the DRC, which ran beside the other checks. The verdict was
SIGNOFF FAIL: 27 checks passed, slack and electrical stay open under their pending rows, and
record failed only because this run wrote runs/signoff.csv for the first time, so its row was
removed. The rtl check now passes, since the eight-lane sequencer declares its register arrays
with descending ranges, and its ``tool:`` row was removed too.

=============  ======  ==================================================================================
check          result  figure or first item
=============  ======  ==================================================================================
bench          pass    frame_cycles 6,558, clean_latency_cycles 16
coverage,      pass    mutants 29 of 30 over all modules, 15 of 20 in control logic
mutants
gatesim, size  pass    104,570 synthesized cells by sign-off's count
equiv, rtl     pass
structure,     pass
crossings
placement,     pass    7.13 m of wire, 0 router violations, no antenna net
routing,
grid, macros,
antenna
power, ir      pass    241.1 mW, 0.15% static drop on each rail (estimates, SRAMs from Liberty
                       and the limits)
drc, lvs       pass    no marker, LVS clean
slack          open    setup -0.225 ns at ss_100C_1v60 (19 of 42,539 endpoints, TNS -1.64 ns),
                       hold +0.061 ns
clocks, sdc,   pass    port skew within limits
constrained,
exceptions
electrical     open    267 slew and 10 capacitance misses at ss, 143 and 86 slew misses at tt
                       and ff
record         fail    first run with --record; 15 figures written
=============  ======  ==================================================================================

Excerpts::

    fail setup/func/ss_100C_1v60: -0.22485 ns (at least 0), s_phase_tvalid to
         u_ingest.set_floor0[19]$_DFFE_PP0P_/D; 19 of 42539 endpoints miss, by 1.637 ns in all
    fail slew/func/ss_100C_1v60: 267 pins over; worst load_slew49022/A 3.032 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 10 pins over; worst rebuffer10189/Y 543.4 fF (at most 445.9)

Compared with the second whole sign-off on the sixteen-lane layout, setup went from -0.351 ns at
89 endpoints to -0.225 ns at 19, and the misses of slew and capacitance from 452 and 21 to 267
and 10. Ingest's mean removal no longer appears among the failing paths. The worst path now
starts at the phase input's valid, which arrives 3.9 ns into the cycle, and fans out through the
frame-start capture enable to the 53 registers of each settings set. The slew misses sit on
repair buffers of nets that cross the middle macro row, which is where the routed repair's
rounds were spent: every round after the first was undone because it lost more slack or
limits than it won (``5_3_route_repair.log``, rounds 1 to 4).

The project's clock check on the same layout, with its own extraction, fails at the slow
corner only.

=======  ==========  ========  ========  =========  =======
corner   clock       min ns    max ns    skew ns    result
=======  ==========  ========  ========  =========  =======
slow     clk_core    3.420     4.196     0.776      fail
slow     s_axi_aclk  3.733     3.744     0.011      pass
typical  clk_core    1.915     2.358     0.443      pass
typical  s_axi_aclk  2.010     2.023     0.013      pass
fast     clk_core    1.250     1.560     0.309      pass
fast     s_axi_aclk  1.316     1.328     0.012      pass
=======  ==========  ========  ========  =========  =======

The latest clk_core sink is ``u_sequencer.g_lane[6].u_lane.held_current_low[4][14]``. The tree
builder's upper levels use data buffers (buf_4, buf_16, bufbuf_16) at 0.36 to 0.60 ns each, and
the three clock gates' own pins arrive at 1.91 ns at the slow corner, so half the insertion
lies above the gates.

The project's other checks on the same layout pass: the four-state reset check (931 cycles, no
unknown control output), the spare check (1.80% of the cell area, every cell within reach, the
A1 provisions in place), the equivalence job (exit 0 after 91 s) and the scan shift through all
16 chains (1,588 shift cycles).

Revision A1
-----------

``signoff run signoff/akikiki_cmd_a1.toml --record`` ran next, on A1 as the stages of 4a3fb6c
and fbdaeec built it on this A0 (*Revision A1 on the routed A0 database*), with the
configuration of 8913779. It took 45 minutes. The verdict was SIGNOFF FAIL.

=============  ======  ==================================================================================
check          result  figure or first item
=============  ======  ==================================================================================
bench, design  pass    the twelve runs with A1's results, frame_cycles 6,558
coverage,      pass
mutants,
gatesim
rtl            pass    A1's routed netlist against A1's patched RTL
equiv          error   1 of 20,871 registers undecided, u_project.m_low[3][23]
frozen         open    ports, clock tree, placement, base layers, pins, pin order and outline
                       unchanged; layer li1 shows 86 changes, all L1M1 vias at cell pins
slack          open    setup -0.224 ns at ss (A0's path), hold +0.061 ns
electrical     fail    352 slew and 15 capacitance misses at ss
drc, lvs,      pass
routing,
antenna, ir
power          pass    241.1 mW
=============  ======  ==================================================================================

The undecided register is a product term of the projection's fit, which sign-off's equiv
did not settle in its time, with no counterexample. The project's equivalence job proves the
same netlist equal to the patched RTL (``make check_equiv_a1``, exit 0 after 108 s), and
``make check_a1_spares`` (23 gates and 1 flop) and ``make xor`` (equal through li1) pass. The
frozen item counts the vias that connect the spares' li1 pins to met1 as li1 changes, while the
GDS XOR finds li1 itself unchanged. Electrical failed rather than stayed open because A1 had no
electrical row yet; A1 shows 85 more slew pins at ss than A0, with the same worst pins, and
they were not traced. The rows for equiv and electrical are now in signoff/pending.
