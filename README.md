# Akikiki-CMD

Akikiki-CMD is the common-mode decorrelator of a 128-tone MKID camera readout chip. Every 8,192
cycles it takes one frame of 128 phases from the channelizer, removes each tone's running mean,
updates a 128 x 128 covariance with exponential forgetting and dithered rounding, tracks the six
leading modes by one subspace iteration every fourth frame (four multiply-accumulate lanes in two
lane clusters, a quarter of the product after each frame, then Gram-Schmidt), and sends the
phases with the fitted modes subtracted, followed by the six amplitudes. It is one flat block in
sky130 (sky130_fd_sc_hd) at 102.4 MHz with 13 SRAM macros. Revision A1 is a metal-only change of
A0 through spare cells: cleaned phases saturate, and a sticky flag reports tone-index gaps.

![Routed revision A0](runs/images/akikiki_cmd_routed.png)

*Revision A0 as routed in the sign-off run at 60a5a61 (`make picture`).*

**Status: signed off. `make signoff` from a clean checkout of commit 60a5a61 passes: SIGNOFF
PASS for A0 and A1, the project's checks of both and the A0-to-A1 XOR.** That commit holds the
register file's reset-domain mend (runs/reset_domain_mend.rst) and the flow's leaf trees
clustered by place (runs/leaf_clusters.rst). One `make signoff SIGNOFF_FLAGS=--record` from a
clean checkout of it rebuilt the design on the 55% outline, 2,921.46 x 1,947.52 um (5.690 mm2,
the specification's die area goal), gave SIGNOFF PASS for A0 (29 items) and for A1 (30 items),
and ended with exit 0. `signoff/pending` is empty.

Release 1.1 (commit 29142f9) is the design before the mend on the same outline, signed off in
full (runs/release_1_1.rst), and release 1.0 (commit 8aaee6e) the same design on the outline
frozen with sixteen lanes (runs/release_1_0.rst); each stays buildable from its commit (`git
checkout`, then `make signoff`). Figures below come from the run at 60a5a61 unless another run
is named; the commits after it change documents and records only.

## Targets and results

| target | specification | A0 measured | A1 measured | status |
|---|---|---|---|---|
| clk_core 102.4 MHz at ss, 1.60 V, 100 C, setup | slack >= 0 with 0.30 ns uncertainty and 5% OCV | +0.297 ns in func (register to register, u_sequencer.shrink_flag to update_shift), +16.430 ns in shift (recovery +11.735 ns) | +0.297 ns in func | met |
| hold | slack >= 0 with 50 ps uncertainty | +0.093 ns at ff | +0.093 ns at ff | met |
| AXI4-Lite 8.8 ns, phase input 3.9 ns, output 5.0 ns | port budgets from the mean clock arrival, port skew at most 0.5 ns | port registers within 0.193 ns of the mean 2.686 ns at ss (s_axi_aclk within 0.038 ns of 2.717 ns) | within 0.190 ns of 2.686 ns (s_axi_aclk within 0.037 ns of 2.718 ns) | met |
| clk_core insertion delay | at most 4.0 ns at every corner | 2.589 to 3.013 ns at ss, 1.439 to 1.707 ns typical, 0.968 to 1.161 ns fast (`make check_clock_tree`) | A0's tree | met |
| clk_core skew | at most 0.6 ns | 0.425 ns at ss, 0.268 ns typical, 0.193 ns fast | A0's tree | met |
| clock tree levels (plan) | gate 0.8, trunk 1.6, leaf 1.2 ns at ss | gate 0.707, trunk 1.553, leaf 1.036 ns at ss; every level met at every corner | A0's tree | met |
| s_axi_aclk | matched to clk_core | 2.827 to 2.890 ns at ss | A0's tree | met |
| skew between the two clock pins | the crossings are single-cycle paths | s_axi_aclk at most 0.275 ns late and 0.328 ns early against clk_core (`make cross_domain`, doc/integration.rst) | 0.275 ns late and 0.329 ns early | stated for the chip |
| slew, capacitance | Liberty's and the SDC's limits, 150 ps at clock pins at tt | 0 misses at every corner; worst signal slew 0.585 ns at ss (an SRAM address pin, an estimate from the SRAMs' typical views); clock pin slew 78.0 ps at tt; worst clock-net slew 0.524 ns at ss | 0 misses | met |
| starting utilization | 55% | 55.9% of the free area (`make check_floorplan`), since the die area goal binds; 55% would take about 5.73 mm2 | same | met within the check's one point |
| outline | 3:2, under 7 mm2, die_area_um2 at most 5,690,000 | 2,921.46 x 1,947.52 um, 5.690 mm2 | same | met |
| static IR drop | 3% per rail, 4 mW per 512x32 and 3 mW per 256x32 macro | 0.178% on VGND and 0.153% on VPWR at 220.7 mW, an estimate since the SRAM models are typical only | 0.178% and 0.153%, 220.8 mW | met |
| spares | 1.5 to 2% of cell area, gate within 100 um, flop within 200 um | 1.81% of the final cells (2,616 gates, 83 flops, 256 ties), every cell within both distances (`make check_spares`) | 2,587 gates and 82 flops left | met |
| A1 provisions | 3.0 ns setup slack at ss into the output data registers and at the flag's site | 3.813 ns into the output entries' phase bits, 4.921 ns through the out-of-range flag, 7.132 ns through event_mismatch (`make check_spares`) | | met |
| scan_en tree | depth and latest scan-enable arrival of the specification (6 levels, 19.7 ns) | 6 levels, 17.395 ns at ss in shift, 18,028 pins behind 724 repeaters (`make check_scan_enable`) | A0's tree | met |
| frame throughput | `bench_frame_cycles` at most 8,192 | 6,570 | A1's RTL passes the same eleven runs | met |
| first cleaned phase | `bench_clean_latency_cycles` at most 16 | 16 | 16 | met, no margin |
| size | about 90,000 cells, the four-lane count replacing it | 87,922 synthesized cells at `LANES = 4` | 29 gates and 1 flop taken from the spares | met |
| routing, antennas, DRC, LVS | no violation | 0 router violations; antennas, DRC and LVS clean | as A0; frozen clean through li1 | met |
| revision A1 | at most 30 spare gates, equivalent, XOR empty through li1, A0's targets | | 29 gates and 1 flop (`make check_a1_spares`), every other net keeps its wires (`make check_a1_nets`), equivalence decided in three parts (`make check_equiv_a1`, exit 0 each), XOR through li1 empty (`make xor`) | met |

## What is closed and what is open

Closed:

- The register file's reset-domain mend (runs/reset_domain_mend.rst). A register on a clocked
  reset no longer takes a decision or data straight from registers that an asynchronous reset
  clears between edges: the write channel's holding flags take the clocked reset and the write
  decision passes one more register before it loads settings, the clear or the response, and
  the status registers take every unit input through two registers. A bus reset in a write's
  last cycle leaves each setting old, written or reset, never a mix, and a cut CLEAR clears its
  own counter or nothing. The reset window test (`make check_reset_window`, in `make test`)
  asserts each reset inside every capture window of a write, a CLEAR and a core read, on flops
  that take X there; it fails on release 1.1's register file and on two broken copies.
- The skew allowed between the two clock pins, from the slacks of the paths between the clocks
  on sign-off's parasitics (`make cross_domain`), is in the integration notes, with the warning
  that the timing views leave those paths out.
- The 55% outline (doc/plan.rst, Floorplan): the middle row turned MX in the order VARMEAN,
  MODE0 to MODE2, FRAME, with six equal openings, ingest and the projection at the ends of the
  strip north of it, the crossing list by unit from the RTL (`make crossing_list`, 497 nets
  against 813), the north COV row's channels (162 against 267), the east-to-west demand, the
  spares sized for the final cell area and the clock level budget derived for the outline. Its
  design review has the rows O1 to O6 (doc/design_review.rst), and its twelve runs are recorded
  with their causes and maps (runs/outline_55_rearranged.rst).
- The floorplan check counts the crossings through each opening against that opening's capacity
  on the crossing stage's layout, and fails on a bad input that moves one channel's buffers into
  the next (`make check_floorplan_crossings_bad_input`).
- The specification, interface, integration notes (with the figures of the run at 60a5a61) and
  verification records; the four-lane RTL in two lane clusters, the reference model, its cases
  and the top-level testbench: eleven runs pass in the simulator and in sign-off; coverage
  99.8% of lines and 99.0% of branches; mutants 29 of 30 over all modules and 16 of 20 in control logic.
- The five surviving mutants (19, 90, 95, 97, 108) change no port. Each has a bench assertion of
  the invariant its reason rests on, seen to fail on a copy with that mutant (`make
  bench_invariants_bad_input`), and a unit proof (`make mutant_proofs`) (doc/verification.rst).
- Revision A1 routed on the new A0 with metal only; its equivalence decides in three parts. Its
  saturation stage reads the phase select from the bits whose phase gate has an AND term, since
  synthesis takes some bits into OR terms through an inverter, and the flow gives the
  out-of-range flag's driver a drive of 2 for the select's and2. Its status bit leaves the flag
  through a spare inverter and five more repeat it along its way round the north row's first
  macro.
- The flow's last slew misses after the routed repair are mended by the same function at the
  next drive strength, scan flops included, or, where the driver can grow no further, by a
  buffer halfway to a load over 100 um away; a large tap spread wider than the tap pitch is
  split like one over the load limit (runs/reset_domain_mend.rst, runs/leaf_clusters.rst).
- The clock check's leaf level: the leaf trees under the taps are clustered by place alone, where
  clusters drawn by timing had given three taps two more levels and one leaf level 1.203 ns
  against 1.2 ns; it now reads 1.036 ns at ss. The bus clock's delay cells stand beside its
  tree's root, so the worst slew on its nets is 0.258 ns at ss, not 0.746 ns
  (runs/leaf_clusters.rst).
- Hand-off: `make views` writes both revisions' views and its pin check passes on both (204
  signal and 2 supply pins); the spare maps come from `make spare_map` and `make spare_map_a1`.
- CI: `make test` on a clean clone of 60a5a61 with an empty HOME passed in 31 minutes, while the
  sign-off run of that commit shared the machine.

Open:

- The clock trunk level keeps only 0.047 ns under its 1.6 ns budget at ss (1.553 ns); a change
  of the placement or the tree can push it over, as it did at global route (1.789 ns) before the
  routed balance.
- s_axi_aclk may reach its pin at most 0.275 ns late and 0.328 ns early against clk_core; the
  chip must hold its two clock branches within that or time the block flat.
- The scan enable tree's section inputs in strip 1 lie near the slew limit at ss on earlier
  layouts, and trial layouts of the clock tree pushed some of them over 0.75 ns; this layout
  passes, but a change of the tree or the placement can bring it back.
- Revision A1 takes 29 of the 30 spare gates that the requirements allow; a further metal-only
  change has one gate left without a new budget.
- A new synthesis of the RTL, or a change of the tree, lays out anew: the drafts of the mend
  moved the clock leaf level, slew on repair buffers and A1's phase gates, and the leaf trees by
  place moved a scan wire's slew and the bus clock's root, each mended above
  (runs/reset_domain_mend.rst, runs/leaf_clusters.rst).
- Starting utilization reads 55.9%, not 55%, since the locked die area goal binds (55% would take
  about 5.73 mm2); the floorplan check accepts one point over, so this has no pending row.
- Sign-off's mutant check still counts the five survivors above, and the unit proofs' two
  assumptions (the reset length and the frame schedule) are checked in the bench, not proved for
  the whole design.
- The locked bench's back-pressure run meets one of its coverage cases (m_clean_tready high for
  one cycle with one word held) only once in 141,931 cycles, by the timing of its ready pattern;
  drafts of the mend that answered writes two or three bus cycles later lost it
  (runs/reset_domain_mend.rst).
- The flow's own antenna check does not read SRAM input pins as sign-off does; the SRAM input
  nets are kept off met4 to avoid it (runs/sram_input_antennas.rst).
- Known limitations of the design (doc/plan.rst): the exponent starts at 0 after a core reset
  and steps only once a sweep; a common mode whose amplitude changes between the pairs of one
  pass tilts the modes; the residual floor is absolute; the input is held at each frame start
  and during output back-pressure.

## Building and testing

Everything is built by make from this checkout and the installed tools (tools/README.rst lists
them and which tool runs each step). `build/` is the only output folder.

| command | what it does | time on 15 cores |
|---|---|---|
| `make test` | the landing checks that CI runs (`.ci/run`): the model's self-check, the register file's reset window test, sign-off's lock, design, bench, coverage and mutants, the flow through detailed routing with the floorplan check, the early sign-off on the placed design, the routed check, the final stage and the equivalence proof of the routed netlist | about 20 minutes |
| `make signoff` | rebuilds A0 to GDS and A1 from it, runs the whole sign-off of each, then the project's checks of both (`make checks`, `make checks_a1`) and the A0-to-A1 XOR; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` | about 3.6 hours, each DRC item 80 to 87 minutes |
| `make crossing_list` | the middle row's crossing list by unit from the RTL's top level, for the specification | under a minute |
| `make checks` | clock insertion, skew and levels at every corner and mode, spare rules and the A1 provisions, scan shift through all 16 chains, the scan_en tree's depth and latest arrival, the four-state reset check, equivalence | about 10 minutes |
| `make place`, `route`, `final` | the flow to a stage; each stage restarts only when its inputs' content changes | about 10 minutes to `final` |
| `make a1`, `checks_a1`, `xor` | revision A1 on A0's final database (the saturation and tone-gap stages, the route of the changed nets, the GDS, in `build/a1`); the spare gates and flops that A1 takes against the limit of 30 gates, the nets that keep A0's wires, and A1's equivalence in three parts; A1's GDS against A0's, equal through li1 | about 2, 1 and 4 minutes |
| `make views`, `spare_map`, `spare_map_a1` | the hand-off views of both revisions (GDS, abstract LEF, Liberty and SPEF at ss, tt and ff, netlists with and without supplies, SDC of each mode) with their pin check, and the spare maps, under `build/views` (doc/integration.rst) | about 3 minutes |
| `make cross_domain` | worst setup and hold slack of the paths between clk_core and s_axi_aclk, both ways, at ss and ff, on each revision's sign-off parasitics (after `make signoff`) | about 2 minutes |
| `make unit`, `bench_a0`, `bench_a1`, `mutant_proofs` | the unit benches (the reset window test among them), the top-level bench in the simulator on each revision's RTL with the bench invariants bound in (`make a1_rtl` patches A1's copy into `build/a1`), and the unit proofs of the five surviving mutants | about 15, 2 and 7 minutes |
| `make differential`, `bench_gates_synth`, `bench_gates_final` | the RTL against the flat four-lane RTL of 6f33c6e on every case, and the top-level bench on the synthesized and routed netlists | about 1 and 20 minutes |

The run at commit 60a5a61 gave the figures of this page and signed off both revisions
(runs/leaf_clusters.rst). Release 1.1 is commit 29142f9 (runs/release_1_1.rst), and release 1.0
commit 8aaee6e (runs/release_1_0.rst).

The sign-off command `signoff` is part of the installation this project needs; its verdict is
the project's sign-off, and only SIGNOFF PASS counts as signed off.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `akikiki_cmd` |
| `model/` | the bit-exact reference model and the generator of the test cases |
| `tb/`, `tests/` | the top-level testbench, SRAM models, cases, unit tests and the project checks' benches |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/`, `tools/` | the layout flow by stage, and everything that names the team's tools |
| `checks/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | sign-off configurations of A0 and A1, the locked limits, the pending list |
| `eco/` | revision A1's RTL and design-description patches against the frozen RTL, and their make rules |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review, verification |
| `runs/` | the run table (`runs.csv`) and a record of each run that decided something |
