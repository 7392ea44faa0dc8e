# Akikiki-CMD

Akikiki-CMD is the common-mode decorrelator of a 128-tone MKID camera readout chip. Every 8,192
cycles it takes one frame of 128 phases from the channelizer, removes each tone's running mean,
updates a 128 x 128 covariance with exponential forgetting and dithered rounding, tracks the six
leading modes by one subspace iteration a frame (16 multiply-accumulate lanes, then Gram-Schmidt),
and sends the phases with the fitted modes subtracted, followed by the six amplitudes. It is one
flat block in sky130 (sky130_fd_sc_hd) at 102.4 MHz with 13 SRAM macros, planned for a metal-only
respin (revision A1) through spare cells.

![Routed revision A0](runs/images/akikiki_cmd_routed.png)

**Status: revision A0 is routed to GDS and not signed off; revision A1 is routed to GDS on the
16-lane A0 layout and not signed off.**
The figures below come from the second whole sign-off (runs/signoff_second.rst), run with the
configuration of commit 98ade2c on the layout built by the flow of commit 40a1b2a, which is also
the layout in the picture. The project's own checks ran on the same layout.

## Targets and results

| target | specification | measured | status |
|---|---|---|---|
| clk_core 102.4 MHz at ss, 1.60 V, 100 C, setup | slack >= 0 with 0.30 ns uncertainty and 5% OCV | -0.35 ns, 89 endpoints, TNS -10.2 ns | not met |
| hold | slack >= 0 with 50 ps uncertainty | +0.35 ns slow, +0.08 ns fast | met |
| AXI4-Lite 51.2 MHz, 8.8 ns in and out | port budgets from the mean clock arrival | budgets as specified (sdc check passes); bus port skew within its limit | met |
| phase input 3.9 ns, output 5.0 ns | port budgets from the mean clock arrival | budgets as specified (sdc check passes); clk_core port skew within its limit | met |
| clk_core insertion delay | at most 4.0 ns at every corner | 4.55 to 5.68 ns at ss, 2.53 to 3.15 ns typical, 1.67 to 2.02 ns fast (`make check_clock_tree`) | not met at ss |
| clk_core skew | at most 0.6 ns | 1.12 ns at ss, 0.62 ns typical, 0.36 ns fast (`make check_clock_tree`) | not met |
| starting utilization | 55% | 55.2% of the core outside the macro keep-outs (`make check_floorplan`) | met |
| outline | 3:2, under 7 mm2 | 3,112.82 x 2,075.36 um, 6.46 mm2, frozen at RTL freeze | met |
| static IR drop | 3% per rail, 4 mW per 512x32 and 3 mW per 256x32 macro | 0.23% at 293 mW, an estimate since the SRAM models are typical only | met |
| spares | 1.5 to 2% of cell area, gate within 100 um, flop within 200 um | 1.65%, every cell within both distances, A1 provisions in place (`make check_spares`) | met |
| frame throughput | `bench_frame_cycles` at most 8,192 | 7,600 | met |
| first cleaned phase | `bench_clean_latency_cycles` at most 16 | 16 | met, no margin |
| slew, capacitance | Liberty's and the SDC's limits | 452 slew and 21 capacitance misses at ss | not met |
| size | about 90,000 cells | 130,888 synthesized cells at `LANES = 16` | over the plan |
| routing, DRC, LVS | no violation | 0 router violations, antennas clean, DRC clean, LVS clean | met |
| revision A1 | at most 30 spare gates, equivalent, XOR empty through li1 | 22 gates and 1 flop (`make check_a1_spares`), equal to the 16-lane RTL with A1's patches, XOR equal through li1 (runs/revision_a1.rst) | not signed off |

## What is closed and what is open

Closed:

- The specification (doc/plan.rst), the interface (doc/interface.rst) and the design review
  with its second round (doc/design_review.rst).
- The RTL of every unit at `LANES = 16`, frozen, with the bit-exact reference model and its cases.
- The top-level testbench: ten runs pass against the model in the simulator and in sign-off,
  99.5% of lines and 98.4% of branches covered, mutants 30 of 30 and 16 of 20 in control logic
  (the four survivors are analysed in doc/verification.rst). Gate-level simulation passes on the
  synthesized and the routed netlist.
- Equivalence of the routed netlist with the RTL (`make check_equiv`, and sign-off's equiv).
- Constraints for both modes, with sign-off's sdc, constrained and exceptions checks passing.
- The flow from RTL to GDS, with 16 scan chains, spare cells, the clock tree and routing on met1
  to met4: placement, macros, grid, routing, antennas, DRC, LVS, power, IR drop, hold and port
  skew pass in sign-off.
- The project's own checks: scan shift through all 16 chains, the four-state reset check, the
  floorplan check, the spare and A1-provision check, each seen to fail once on a bad input.

Open (each sign-off miss stands in `signoff/pending` with its figure):

- Setup at the slow corner, -0.35 ns, now inside ingest's mean removal before the fit register.
- Slew and capacitance on the routed repair's antenna and repair buffers.
- clk_core insertion delay and skew at the slow corner (and skew at typical), which the project's
  clock check fails; the north-west covariance bank's clock pin is the latest sink.
- Sign-off's RTL check reports 18 sequencer registers as different, which the equivalence job
  proves equal; this stays open as a `tool:` row, with the equivalence job standing in.
- The record check: no whole sign-off has been run with `--record` yet.
- The size is 130,888 cells against the planned 90,000; 8 and 4 lanes are not built.
- Revision A1 is built by `make a1` on the 16-lane A0 layout (runs/revision_a1.rst): all changed
  paths meet timing, and the XOR is equal through li1, but sign-off's frozen comparison counts 71
  new or moved mcon vias at cell pins as li1 changes. Its sign-off and its build on the
  eight-lane A0 are still to come.
- Known limitations of the design (doc/plan.rst): the covariance exponent starts at 0 after a
  core reset and saturates for several frames at full scale, the residual floor is absolute, and
  the input is held at each frame start and during output back-pressure.

## Building and testing

Everything is built by make from this checkout and the installed tools (tools/README.rst lists
them and which tool runs each step). `build/` is the only output folder.

| command | what it does | time on 15 cores |
|---|---|---|
| `make test` | the landing checks that CI runs (`.ci/run`): the model's self-check, sign-off's lock, design, bench, coverage and mutants, the flow through detailed routing with the floorplan check, the early sign-off on the placed design, the routed check and the equivalence proof of the routed netlist | about 25 minutes |
| `make signoff` | rebuilds the block to GDS, runs the whole sign-off, then the project's own checks (`make checks`) and the A0-to-A1 XOR | about 1.5 hours |
| `make checks` | clock insertion and skew at every corner and mode, spare rules and the A1 provisions, scan shift through all 16 chains, the four-state reset check, equivalence | about 15 minutes |
| `make place`, `route`, `final` | the flow to a stage; each stage restarts only when its inputs' content changes | |
| `make views_a0`, `spare_map` | the hand-off views of A0 (GDS, LEF, Liberty and SPEF at ss, tt and ff, netlists, SDC) with their pin check, and the spare map, under `build/views` (doc/integration.rst) | about 2 minutes |
| `make a1` | revision A1 on A0's final database: the saturation and tone-gap flag stages, the route of the changed nets and the GDS, in `build/a1` | about 6 minutes |
| `make check_a1_spares`, `check_equiv_a1` | the spare gates and flops that A1 takes, against the limit of 30 gates; A1's routed netlist against the patched RTL | 20 seconds; 8 minutes |
| `make xor` | revision A1's GDS against A0's, equal through li1 | under a minute when equal, 22 minutes for A1 on three cores |
| `make bench_a0`, `bench_a1` | the top-level bench in the simulator on each revision's RTL (`make a1_rtl` patches A1's copy into `build/a1`) | about 2 minutes each |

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
| `doc/` | specification (`plan.rst`), interface, integration notes, design review, verification |
| `runs/` | the run table (`runs.csv`) and a record of each run that decided something |
