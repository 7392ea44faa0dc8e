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

**Status: the flow builds the 55% outline, 2,921.46 x 1,947.52 um.** Release 1.0 (commit 8aaee6e)
signed off both revisions on the outline frozen with sixteen lanes; it stays buildable from that
commit. On the new outline the project's checks of A0 pass but for the clock check's level rows at
ss, A1's checks and the XOR pass, and sign-off's slack, electrical and clocks items pass (run 12 of
runs/outline_55_rearranged.rst). The whole sign-off of this outline is release 1.1's run. The
table below still gives release 1.0's figures.

## Targets and results

| target | specification | A0 measured | A1 measured | status |
|---|---|---|---|---|
| clk_core 102.4 MHz at ss, 1.60 V, 100 C, setup | slack >= 0 with 0.30 ns uncertainty and 5% OCV | +0.178 ns in func, +15.947 ns in shift | +0.178 ns in func (A0's own path), +15.947 ns in shift; the changed paths +2.404 ns in the route stage | met |
| hold | slack >= 0 with 50 ps uncertainty | +0.078 ns at ff | +0.078 ns at ff | met |
| AXI4-Lite 8.8 ns, phase input 3.9 ns, output 5.0 ns | port budgets from the mean clock arrival, port skew at most 0.5 ns | sdc, constrained, exceptions and clocks pass; port registers within 0.135 ns of the mean 3.439 ns at ss | same as A0 | met |
| clk_core insertion delay | at most 4.0 ns at every corner | 3.413 to 3.908 ns at ss, 1.905 to 2.189 ns typical, 1.271 to 1.478 ns fast (`make check_clock_tree`) | A0's tree | met |
| clk_core skew | at most 0.6 ns | 0.496 ns at ss, 0.284 ns typical, 0.207 ns fast; sign-off 0.455 ns | A0's tree | met |
| clock tree levels (plan) | gate 0.8, trunk 1.6, leaf 1.2 ns at ss | gate 0.659, trunk 2.881, leaf 0.969 ns at ss; trunk 1.632 ns at tt | A0's tree | not met (pending row clock_tree, runs/clock_levels.rst) |
| s_axi_aclk | matched to clk_core | mean port-register arrival 3.560 ns against clk_core's 3.439 ns at ss | A0's tree | met |
| slew, capacitance | Liberty's and the SDC's limits, 150 ps at clock pins at tt | 0 misses at every corner; clock pin slew 105.8 ps at tt | 0 misses at every corner | met |
| starting utilization | 55% | 36.8% of the free area of the frozen outline (`make check_floorplan`) | | not met (pending row utilization) |
| outline | 3:2, under 7 mm2, die_area_um2 at most 5,690,000 (the four-lane outline at 55%) | 3,112.82 x 2,075.36 um, 6.46 mm2 (release 1.0's outline, frozen with sixteen lanes) | same | not met (pending row die_area_um2) |
| static IR drop | 3% per rail, 4 mW per 512x32 and 3 mW per 256x32 macro | 0.159% on VPWR at 223.2 mW, an estimate since the SRAM models are typical only | 0.159%, 223.2 mW | met |
| spares | 1.5 to 2% of cell area, gate within 100 um, flop within 200 um | 1.62% (2,260 gates, 102 flops, 300 ties), every cell within both distances (`make check_spares`) | 2,234 gates and 101 flops left | met |
| A1 provisions | 3.0 ns setup slack at ss into the output data registers and at the flag's site | 3.381 ns into the output entries' phase bits, 5.057 ns through the out-of-range flag, 3.826 ns through event_mismatch (`make check_spares`) | changed paths +2.404 ns setup at ss, +0.289 ns hold at ff (route stage) | met |
| scan_en tree | depth and latest scan-enable arrival of the specification (6 levels, 19.7 ns) | 6 levels, 18.854 ns at ss in shift, 17,982 pins behind 894 repeaters (`make check_scan_enable`) | A0's tree | met |
| frame throughput | `bench_frame_cycles` at most 8,192 | 6,570 | A1's RTL passes the same eleven runs | met |
| first cleaned phase | `bench_clean_latency_cycles` at most 16 | 16 | 16 | met, no margin |
| size | about 90,000 cells, the four-lane count replacing it | 86,872 synthesized cells at `LANES = 4` | 26 gates and 1 flop taken from the spares | met |
| routing, antennas, DRC, LVS | no violation | 0 router violations, antennas, DRC and LVS clean | 0 router violations, antennas, DRC and LVS clean; frozen clean through li1 | met |
| revision A1 | at most 30 spare gates, equivalent, XOR empty through li1, A0's targets | | 26 gates and 1 flop (`make check_a1_spares`), every other net keeps its wires (`make check_a1_nets`), equivalence decided in three parts (`make check_equiv_a1`, exit 0 each), XOR through li1 empty (`make xor`), frozen clean | met |

## What is closed and what is open

Closed:

- The specification (doc/plan.rst) at four lanes with the lane clusters, the middle-row crossing
  list, the registered port paths and the designed scan_en tree; the interface
  (doc/interface.rst); the design review, whose last column now names four-lane runs at 7acccbc
  (doc/design_review.rst); the integration notes with the release's figures
  (doc/integration.rst).
- The four-lane RTL in two lane clusters, the bit-exact reference model, its cases and the
  top-level testbench: eleven runs pass in the simulator and in sign-off; coverage 99.8% of lines
  and 99.0% of branches; mutants 29 of 30 over all modules and 16 of 20 in control logic.
- The five surviving mutants (19, 90, 95, 97, 108) change no port. Each now has a bench
  assertion of the invariant its reason rests on, bound into every run of `tb/run_bench.sh` and
  seen to fail on a copy with that mutant (`make bench_invariants_bad_input`), and a unit proof
  that the mutant equals the design at its unit's outputs (`make mutant_proofs`). Sign-off's
  mutant check does not see either, so they still count as survivors there
  (doc/verification.rst).
- A0's layout: SIGNOFF PASS with 29 items, the lock among them; the scan_en tree built once by
  its own stage, six levels deep (runs/scan_enable_tree.rst); clock insertion and skew within the
  limits at every corner.
- Revision A1 routed on that A0 with metal only: each formatted bit drives its mux's select and
  keeps to met3, so that its 400 um net stays within the antenna rule on one small gate; tie
  pieces, shorts under held wires and a boxed-in output mux were each traced and fixed
  (runs/a1_routed_on_signed_a0.rst). A1's equivalence decides in three parts that compose
  (runs/a1_equivalence.rst).
- Hand-off: `make views` writes both revisions' GDS, abstract, Liberty and SPEF at ss, tt and ff,
  netlists with and without supplies and the SDC of each mode, and its pin check passes on both;
  the spare maps come from `make spare_map` and `make spare_map_a1`.
- CI: `make test` on a clean clone of 8aaee6e with an empty HOME passed in 14 minutes, with
  the final DEF equal to the release's (sha256 035b58c4).

Open (each miss stands in `signoff/pending` with its figure and cause):

- The clock check's level rows: the far strip's relay branches take 2.25 to 2.38 ns of natural
  trunk, and the balance pads every other tap to them ahead of the tap, so the trunk level reads
  2.881 ns at ss against 1.6 ns. Three trunk changes were tried; none passed the level rows and
  the third failed sign-off's slew limit (runs/clock_levels.rst).
- Starting utilization, 36.8% of the frozen outline against 55% (runs/outline_four_lanes.rst,
  runs/outline_integration.rst).
- Sign-off's mutant check still counts the five survivors above, and the unit proofs' two
  assumptions (the reset length and the frame schedule) are checked in the bench, not proved for
  the whole design.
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
| `make test` | the landing checks that CI runs (`.ci/run`): the model's self-check, sign-off's lock, design, bench, coverage and mutants, the flow through detailed routing with the floorplan check, the early sign-off on the placed design, the routed check, the final stage and the equivalence proof of the routed netlist | about 15 minutes |
| `make signoff` | rebuilds A0 to GDS and A1 from it, runs the whole sign-off of each, then the project's checks of both (`make checks`, `make checks_a1`) and the A0-to-A1 XOR; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` | about 100 minutes |
| `make checks` | clock insertion, skew and levels at every corner and mode, spare rules and the A1 provisions, scan shift through all 16 chains, the scan_en tree's depth and latest arrival, the four-state reset check, equivalence | about 10 minutes |
| `make place`, `route`, `final` | the flow to a stage; each stage restarts only when its inputs' content changes | about 10 minutes to `final` |
| `make a1`, `checks_a1`, `xor` | revision A1 on A0's final database (the saturation and tone-gap stages, the route of the changed nets, the GDS, in `build/a1`); the spare gates and flops that A1 takes against the limit of 30 gates, the nets that keep A0's wires, and A1's equivalence in three parts; A1's GDS against A0's, equal through li1 | about 2, 1 and 4 minutes |
| `make views`, `spare_map`, `spare_map_a1` | the hand-off views of both revisions (GDS, abstract LEF, Liberty and SPEF at ss, tt and ff, netlists with and without supplies, SDC of each mode) with their pin check, and the spare maps, under `build/views` (doc/integration.rst) | about 3 minutes |
| `make unit`, `bench_a0`, `bench_a1`, `mutant_proofs` | the unit benches, the top-level bench in the simulator on each revision's RTL with the bench invariants bound in (`make a1_rtl` patches A1's copy into `build/a1`), and the unit proofs of the five surviving mutants | about 15, 2 and 7 minutes |
| `make differential`, `bench_gates_synth`, `bench_gates_final` | the RTL against the flat four-lane RTL of 6f33c6e on every case, and the top-level bench on the synthesized and routed netlists | about 1 and 20 minutes |

Release 1.0 is commit 8aaee6e: its `make signoff`, run from a clean checkout, gave the figures
of this page in 101 minutes on 15 cores (runs/release_1_0.rst).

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
