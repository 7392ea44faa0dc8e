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

**Status: not signed off. Revision A0 gives SIGNOFF PASS in a whole sign-off run of its own,
not yet in one `make signoff` from a clean checkout, and two of the project's checks still
fail on it; revision A1 has no layout on that A0, and no release is made.** A0 has four lanes in two lane clusters, registered port paths and a
ten-word output queue (86,872 synthesized cells). The layout that the flow of commit 94e8b20
builds, the one in the picture, gives SIGNOFF PASS in `signoff run signoff/akikiki_cmd.toml
--record` (runs/signoff_a0_pass.rst): setup +0.374 ns and hold +0.126 ns, DRC, LVS, antennas,
IR drop and every other item pass. That run was not a `make signoff` from a clean checkout.
The project's checks on that layout pass but two: the clock check meets insertion and skew but
not its trunk level budget, and the floorplan check lists the starting utilization, 36.8% of
the frozen outline against 55%. Revision A1's stages, rebuilt with its saturation muxes at the
formatted word beside the output entries, met setup and added no slew or capacitance miss on
the earlier A0 of a15f2c7 (runs/a1_saturation_at_entries.rst), but on the A0 that passed they
do not route (antenna and router violations at the spare muxes), so A1 has no layout there,
and the project's equivalence job on A1 does not decide.

## Targets and results

| target | specification | A0 measured | A1 measured | status |
|---|---|---|---|---|
| clk_core 102.4 MHz at ss, 1.60 V, 100 C, setup | slack >= 0 with 0.30 ns uncertainty and 5% OCV | +0.374 ns in func, +9.356 ns in shift (runs/signoff_a0_pass.rst) | on the A0 of a15f2c7: +0.281 ns, the changed paths +1.484 ns (runs/a1_saturation_at_entries.rst); no A1 on the A0 of 94e8b20 | A0 met |
| hold | slack >= 0 with 50 ps uncertainty | +0.126 ns at ff | on the A0 of a15f2c7: +0.111 ns | A0 met |
| AXI4-Lite 8.8 ns, phase input 3.9 ns, output 5.0 ns | port budgets from the mean clock arrival, port skew | sdc, constrained, exceptions and clocks pass; port skew 0.247 ns | | A0 met |
| clk_core insertion delay | at most 4.0 ns at every corner | 3.418 to 3.885 ns at ss, 1.886 to 2.163 ns typical, 1.253 to 1.463 ns fast (`make check_clock_tree`, layout of 94e8b20) | | met; the check fails on the trunk level, 2.611 ns against its budget of 1.6 ns |
| clk_core skew | at most 0.6 ns | 0.466 ns at ss, 0.276 ns typical, 0.210 ns fast | | met |
| s_axi_aclk | matched to clk_core | mean clock arrival 3.437 ns against clk_core's 3.459 ns at ss (sign-off) | | met |
| slew, capacitance | Liberty's and the SDC's limits, 150 ps at clock pins at tt | 0 misses at every corner; clock pin slew 112.7 ps at tt | on the A0 of a15f2c7: none on the nets A1 changes | A0 met |
| starting utilization | 55% | 36.8% of the free area of the frozen outline (`make check_floorplan`) | | not met |
| outline | 3:2, under 7 mm2, die_area_um2 at most 6,460,223 | 3,112.82 x 2,075.36 um, 6.46 mm2 | | met |
| static IR drop | 3% per rail, 4 mW per 512x32 and 3 mW per 256x32 macro | 0.152% at 220.4 mW, an estimate since the SRAM models are typical only | | met |
| spares | 1.5 to 2% of cell area, gate within 100 um, flop within 200 um | 1.62% (2,260 gates, 102 flops, 300 ties), every cell within both distances, spares in the crossing columns too (`make check_spares`, layout of 94e8b20) | | met |
| A1 provisions | 3.0 ns setup slack at ss into the output data registers and at the flag's site | 3.627 ns into the output entries' phase bits, 4.676 ns through the saturation select, 4.357 ns through event_mismatch (layout of 94e8b20) | | met |
| frame throughput | `bench_frame_cycles` at most 8,192 | 6,570 (runs/signoff_a0_pass.rst) | A1's RTL passes the same eleven runs | met |
| first cleaned phase | `bench_clean_latency_cycles` at most 16 | 16 | | met, no margin |
| size | about 90,000 cells, the four-lane count replacing it | 86,872 synthesized cells at `LANES = 4` (runs/signoff_a0_pass.rst) | | met |
| routing, antennas, DRC, LVS | no violation | 0 router violations, antennas, DRC and LVS clean (runs/signoff_a0_pass.rst) | | A0 met |
| revision A1 | at most 30 spare gates, equivalent, XOR empty through li1, A0's targets | | on the A0 of a15f2c7: 27 gates and 1 flop, every other net keeps its wires, frozen clean through li1, sign-off's equiv passes, the project's job does not decide, XOR not run; on the A0 of 94e8b20 `make a1` does not route | not met |

## What is closed and what is open

Closed:

- The specification (doc/plan.rst) at four lanes with the lane clusters, the middle-row crossing
  list and the registered port paths; the interface (doc/interface.rst); the design review with
  its rounds, the four-lane schedule (D1 to D5, F1 to F4) and the registered port paths (G1 to
  G5), each row with its covering run (doc/design_review.rst).
- The four-lane RTL in two lane clusters: each cluster holds two lanes, the port-0 control of
  its four covariance banks, its dither generators and a partial reduction, and takes one
  registered command word a cycle and one registered broadcast from the sequencer. Every clock
  gate's enable comes from a register. Ingest's input register is the source of every enable
  that the phase stream decides, and the output stage is a two-entry buffer whose data
  registers load on enables made from registers. The output queue holds ten words, so the
  cleaned output sends one word a cycle with the output ready, and every bench run holds it to
  that rate (doc/verification.rst, Output rate).
- The bit-exact reference model, its cases and the top-level testbench at four lanes: eleven
  runs pass in the simulator and in sign-off, burst traffic and the power step inside a pass
  among them; coverage 99.8% of lines and 99.0% of branches; mutants 29 of 30 over all modules and 16 of 20 in
  control logic (sign-off run at 94e8b20), survivors listed in doc/verification.rst. The unit benches (`make unit`),
  the differential bench against the flat four-lane RTL (`make differential`, 55 runs equal) and
  gate-level simulation of the synthesized and routed netlists (`make bench_gates_synth`,
  `bench_gates_final`) pass.
- Equivalence: synthesis writes its inner stages and the equivalence job takes them as hints,
  which decides the four-lane proof in about 25 s (runs/equivalence_hints.rst); the job fails on
  a changed netlist.
- The clock tree: clock buffers and inverters only, taps 400 um apart, relays on long strip
  nets and a tap balance on the routed wires; insertion and skew within their limits at every
  corner (runs/clock_taps_routed.rst).
- Revision A1's provisions in A0: 3.0 ns kept at the output entries and the flag's site, spares
  in reach of every cell including the crossing columns (runs/spare_columns.rst).
- Whole sign-off of A0 on the layout of 94e8b20: SIGNOFF PASS, recorded in runs/signoff.csv
  (runs/signoff_a0_pass.rst).

Open (each miss stands in `signoff/pending` with its figure and cause):

- Starting utilization, 36.8% of the frozen outline against 55%. The 55% outline at four lanes
  (about 2,918 x 1,945 um) routed with the clusters held to their strips, but the landing checks
  failed on the middle row's crossing count, setup and the clock skew; three attempts before the
  integration and six after it are recorded with their causes (runs/outline_four_lanes.rst,
  runs/outline_integration.rst).
- The clock tree's trunk level: 2.611 ns at ss against the plan's budget of 1.6 ns, because the
  far strips are reached through nets of 1.2 to 1.8 mm and the routed balance's buffers count in
  that level (pending row clock_tree).
- The scan_en tree's depth varies from build to build (pending row scan_en_tree); on one build
  of an earlier commit sign-off's shift setup failed, on the layout of 94e8b20 it is +9.356 ns.
- The flow's own antenna check does not read SRAM input pins as sign-off does; the SRAM input
  nets are kept off met4 to avoid it (runs/sram_input_antennas.rst).
- Revision A1: `make a1` does not route on the A0 of 94e8b20, its equivalence job does not
  decide, and no whole sign-off or XOR of A1 has run at four lanes
  (runs/a1_saturation_at_entries.rst).
- Mutant 19 (a reduction valid pipeline without reset, flushed by every core reset) and four
  control survivors; doc/verification.rst gives their reasons.
- Known limitations of the design (doc/plan.rst): the exponent starts at 0 after a core reset
  and steps only once a sweep, so a power step of four times in amplitude clips the pass that
  meets it; a common mode whose amplitude changes between the pairs of one pass tilts the modes;
  the residual floor is absolute; the input is held at each frame start and during output
  back-pressure.
- No release 1.0 is made: neither revision has been signed off in one `make signoff` from a
  clean checkout.

## Building and testing

Everything is built by make from this checkout and the installed tools (tools/README.rst lists
them and which tool runs each step). `build/` is the only output folder.

| command | what it does | time on 15 cores |
|---|---|---|
| `make test` | the landing checks that CI runs (`.ci/run`): the model's self-check, sign-off's lock, design, bench, coverage and mutants, the flow through detailed routing with the floorplan check, the early sign-off on the placed design, the routed check, the final stage and the equivalence proof of the routed netlist | about 15 minutes |
| `make signoff` | rebuilds A0 to GDS and A1 from it, runs the whole sign-off of each, then the project's checks of both (`make checks`, `make checks_a1`) and the A0-to-A1 XOR; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` | about 2 hours |
| `make checks` | clock insertion and skew at every corner and mode, spare rules and the A1 provisions, scan shift through all 16 chains, the four-state reset check, equivalence | about 15 minutes |
| `make place`, `route`, `final` | the flow to a stage; each stage restarts only when its inputs' content changes | about 10 minutes to `final` |
| `make a1`, `checks_a1`, `xor` | revision A1 on A0's final database (the saturation and tone-gap stages, the route of the changed nets, the GDS, in `build/a1`); the spare gates and flops that A1 takes against the limit of 30 gates and A1's routed netlist against the patched RTL; A1's GDS against A0's, equal through li1 | about 2, 3 and 5 minutes |
| `make views`, `spare_map`, `spare_map_a1` | the hand-off views of both revisions (GDS, abstract LEF, Liberty and SPEF at ss, tt and ff, netlists with and without supplies, SDC of each mode) with their pin check, and the spare maps, under `build/views` (doc/integration.rst) | about 10 minutes |
| `make unit`, `bench_a0`, `bench_a1` | the unit benches, and the top-level bench in the simulator on each revision's RTL (`make a1_rtl` patches A1's copy into `build/a1`) | about 15 and 2 minutes |
| `make differential`, `bench_gates_synth`, `bench_gates_final` | the RTL against the flat four-lane RTL of 6f33c6e on every case, and the top-level bench on the synthesized and routed netlists | about 1 and 20 minutes |

No release 1.0 is made yet. It is to be the commit whose `make signoff`, run from a clean
checkout, gives the figures of this page; the figures here come from separate runs at the
commits named above; A0 passes in the run of 94e8b20 and A1 has no layout on that A0.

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
