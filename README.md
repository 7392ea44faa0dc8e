# Akikiki-CMD

Akikiki-CMD is the common-mode decorrelator of a 128-tone MKID camera readout chip. Every 8,192
cycles it takes one frame of 128 phases from the channelizer, removes each tone's running mean,
updates a 128 x 128 covariance with exponential forgetting and dithered rounding, tracks the six
leading modes by one subspace iteration every second frame (eight multiply-accumulate lanes, one
per covariance bank, then Gram-Schmidt), and sends the phases with the fitted modes subtracted,
followed by the six amplitudes. It is one flat block in sky130 (sky130_fd_sc_hd) at 102.4 MHz
with 13 SRAM macros. Revision A1 is a metal-only change of A0 through spare cells: cleaned phases
saturate, and a sticky flag reports tone-index gaps.

![Routed revision A0](runs/images/akikiki_cmd_routed.png)

**Status: neither revision is signed off.** Revision A0 (eight lanes, RTL frozen at 21d2b95) is
routed to GDS and its whole sign-off gives SIGNOFF FAIL on setup, slew and capacitance at the
slow corner; the project's clock check fails at the slow corner. Revision A1 is built on A0's
routed database by metal-only stages. The A0 figures below come from the third whole sign-off
(runs/signoff_third.rst), run with the configuration of commit cd9e74c on the layout that the
flow of commit 661dcb2 built, which is also the layout in the picture. The A1 figures come from
its own whole sign-off in the same record, run with the configuration of 8913779 on the A1
stages of 4a3fb6c and fbdaeec. Since then the flow buffers the nets that cross the middle macro
row before global routing and lands every spare pin on met1 (runs/crossing_buffers.rst,
runs/spare_landings.rst); no whole sign-off has run on a layout of that flow, so the table
still gives the figures of the third sign-off, with the flow's own figures named beside them.

## Targets and results

| target | specification | A0 measured | A1 measured | status |
|---|---|---|---|---|
| clk_core 102.4 MHz at ss, 1.60 V, 100 C, setup | slack >= 0 with 0.30 ns uncertainty and 5% OCV | -0.225 ns, 19 endpoints, TNS -1.64 ns | -0.224 ns (A0's path); the saturation's changed paths -0.12 ns | not met |
| hold | slack >= 0 with 50 ps uncertainty | +0.061 ns | +0.061 ns | met |
| AXI4-Lite 8.8 ns, phase input 3.9 ns, output 5.0 ns | port budgets from the mean clock arrival, port skew | sdc, constrained and exceptions checks pass; port skew within its limits | the same checks pass | met |
| clk_core insertion delay | at most 4.0 ns at every corner | 3.42 to 4.20 ns at ss, 1.92 to 2.36 ns typical, 1.25 to 1.56 ns fast (`make check_clock_tree`) | the same tree | not met at ss |
| clk_core skew | at most 0.6 ns | 0.78 ns at ss, 0.44 ns typical, 0.31 ns fast | the same tree | not met at ss |
| s_axi_aclk | matched to clk_core | 3.73 to 3.74 ns at ss, 2.01 to 2.02 ns typical, 1.32 to 1.33 ns fast | the same tree | met |
| slew, capacitance | Liberty's and the SDC's limits | 267 slew and 10 capacitance misses at ss, 143 and 86 slew misses at tt and ff | 352 slew and 15 capacitance misses at ss | not met |
| starting utilization | 55% | 43.6% of the free area of the frozen outline; the 55% and 50% outlines did not route (runs/outline_eight_lanes.rst) | the same | not met |
| outline | 3:2, under 7 mm2, die_area_um2 at most 6,460,223 | 3,112.82 x 2,075.36 um, 6.46 mm2 | the same | met |
| static IR drop | 3% per rail, 4 mW per 512x32 and 3 mW per 256x32 macro | 0.15% on each rail at 241 mW, an estimate since the SRAM models are typical only | 0.15% at 241 mW | met |
| spares | 1.5 to 2% of cell area, gate within 100 um, flop within 200 um | 1.80% (2,820 gates, 106 flops, 300 ties), every cell within both distances, A1 provisions in place (`make check_spares`) | | met |
| frame throughput | `bench_frame_cycles` at most 8,192 | 6,558 | A1's RTL passes the same twelve runs | met |
| first cleaned phase | `bench_clean_latency_cycles` at most 16 | 16 | | met, no margin |
| size | about 90,000 cells | 104,583 synthesized cells at `LANES = 8` | | over the plan |
| routing, antennas, DRC, LVS | no violation | 0 router violations, antennas clean, DRC clean, LVS clean | the same, DRC and LVS clean | met |
| revision A1 | at most 30 spare gates, equivalent, XOR empty through li1 | | 23 gates and 1 flop (`make check_a1_spares`), equal to the patched RTL by the equivalence job (`make check_equiv_a1`), one register left undecided by sign-off's equiv, XOR equal through li1 (`make xor`) | not signed off |

## What is closed and what is open

Closed:

- The specification (doc/plan.rst), the interface (doc/interface.rst) and the design review
  with its rounds for the plan, the specification's hazards, the registered input ready and the
  eight-lane schedule, each finding with its covering run (doc/design_review.rst).
- The RTL of every unit at `LANES = 8`, frozen at 21d2b95, with the bit-exact reference model and
  its cases. The lane count was set by the cell count: 16 lanes gave 130,888 cells.
- The top-level testbench: twelve runs pass against the model in the simulator and in sign-off
  on A0's RTL, and the same twelve with A1's results on A1's patched RTL; 99.6% of lines and
  98.5% of branches covered; gate-level simulation passes on the synthesized and routed netlists of both revisions. The unit
  benches (`make unit`) pass, the counter-wrap run among them.
- Sign-off on A0: lock, design, bench, size, coverage, mutants, structure, equiv, rtl, crossings,
  placement, macros, grid, routing, antenna, power, IR, corners, parasitics, clocks, sdc,
  constrained, exceptions, gatesim, DRC and LVS pass.
- Equivalence of A0's routed netlist with the RTL (sign-off's equiv and rtl).
- Revision A1's specification, model, cases, RTL patches (eco/), stages on A0's routed database,
  spare count and XOR through li1.
- The build redoes a stage only when its inputs' content changes: `make a1` no longer rebuilds A0
  (runs/build_rules.rst). The floorplan check counts the signal nets that cross the middle row
  against half the vertical tracks of the width that no cell stands under in its openings
  (754 against 843 on the four-lane placement, runs/crossing_budget.rst, with two bad inputs),
  and sign-off's undecided A1 register was traced to the
  second synthesis of the patched RTL that sign-off compares against (runs/a1_equiv_cone.rst).

Open (each miss stands in `signoff/pending` with its figure and cause):

- Setup at the slow corner, -0.225 ns, from the phase input's valid through ingest's frame-start
  capture enable into the settings set registers.
- 267 slew and 10 capacitance misses at the slow corner, on repair buffers of nets that cross
  the middle macro row; the routed repair's later rounds were undone because each cost more
  slack than it won.
- clk_core insertion delay (4.20 ns) and skew (0.78 ns) at the slow corner. Three different
  attempts are recorded: the library's tree, a trunk built from the floorplan and gate copies.
- Starting utilization, 43.6% against 55%, and the lanes are not beside their banks: the 55% and
  50% outlines and every run with the lanes held to their banks overflowed global routing.
- The size, 104,583 cells against the planned 90,000.
- Mutants: 29 of 30 over all modules; survivor 21 writes a lane register that every product
  reloads before it is read (doc/verification.rst).
- Revision A1: the whole sign-off of A1 (runs/signoff_third.rst) gives SIGNOFF FAIL: equiv leaves one register undecided, which the project's equivalence job proves; 352 slew and 15 capacitance misses at ss; the frozen check counts 86 new L1M1 vias at spare pins as li1 changes, while the XOR through li1 is empty; and the saturation's changed paths miss setup at ss by 0.12 ns, because the eight-lane A0 does not leave the planned 3.0 ns into the output register.
- Known limitations of the design (doc/plan.rst): the covariance exponent starts at 0 after a
  core reset and saturates for several frames at full scale, the residual floor is absolute, and
  the input is held at each frame start and during output back-pressure.
- The flow of this round, each figure from its run record and not from a whole sign-off: the
  crossing buffers took the slew and capacitance misses at ss from 267 and 10 to 0 with a
  600 um wire limit and to 1 with the committed 550 um, at setup +0.018 and -0.103 ns
  (runs/crossing_buffers.rst); the clock tree at ss then reads 4.33 to 4.93 ns of insertion.
  The landing checks (`make test`) on a clean clone at ffbbc40 gave the flow's own routed setup
  slack +0.085 ns at the slow corner and hold +0.122 ns at the fast one (runs/runs.csv).
  The clock check now reports each level against the plan's budget (pin to gates 0.8 ns, trunk
  1.6 ns, leaves 1.2 ns) and the slew at every clock pin; the trunk built to that budget missed
  it at 3.47 ns (runs/clock_tree_levels.rst). The spare landings hold, but the output data
  register keeps 2.07 ns of setup slack at ss against the 3.0 ns that A1 needs, and A1's route
  on the landed A0 ends with 2 router violations (runs/spare_landings.rst).
- The clock trunk on the four-lane layout (runs/clock_path_four_lanes.rst) meets clk_core's
  insertion and skew at every corner (2.940 to 3.528 ns and 0.588 ns at ss) with clock cells
  alone, but its trunk level takes 2.57 ns against the plan's 1.6 ns at ss, so the clock check
  still fails there.
- The four-lane RTL, its model, cases and bench and the lane clusters of the plan are not in
  this repository yet; the review of the four-lane schedule is (doc/design_review.rst, rows D1
  to D5 and F1 to F4).

## Building and testing

Everything is built by make from this checkout and the installed tools (tools/README.rst lists
them and which tool runs each step). `build/` is the only output folder.

| command | what it does | time on 15 cores |
|---|---|---|
| `make test` | the landing checks that CI runs (`.ci/run`): the model's self-check, sign-off's lock, design, bench, coverage and mutants, the flow through detailed routing with the floorplan check, the early sign-off on the placed design, the routed check, the final stage and the equivalence proof of the routed netlist | about 20 minutes |
| `make signoff` | rebuilds A0 to GDS and A1 from it, runs the whole sign-off of each, then the project's checks of both (`make checks`, `make checks_a1`) and the A0-to-A1 XOR; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` | about 2 hours |
| `make checks` | clock insertion and skew at every corner and mode, spare rules and the A1 provisions, scan shift through all 16 chains, the four-state reset check, equivalence | about 15 minutes |
| `make place`, `route`, `final` | the flow to a stage; each stage restarts only when its inputs' content changes | about 10 minutes to `final` |
| `make a1`, `checks_a1`, `xor` | revision A1 on A0's final database (the saturation and tone-gap stages, the route of the changed nets, the GDS, in `build/a1`); the spare gates and flops that A1 takes against the limit of 30 gates and A1's routed netlist against the patched RTL; A1's GDS against A0's, equal through li1 | about 2, 3 and 5 minutes |
| `make views`, `spare_map`, `spare_map_a1` | the hand-off views of both revisions (GDS, abstract LEF, Liberty and SPEF at ss, tt and ff, netlists with and without supplies, SDC of each mode) with their pin check, and the spare maps, under `build/views` (doc/integration.rst) | about 10 minutes |
| `make unit`, `bench_a0`, `bench_a1` | the unit benches, and the top-level bench in the simulator on each revision's RTL (`make a1_rtl` patches A1's copy into `build/a1`) | about 15 and 2 minutes |

No release 1.0 is made yet. It is to be the commit whose `make signoff`, run from a clean
checkout, gives the figures of this page; the figures here come from separate runs at the
commits named above, and neither revision passes.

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
