# Kaunas-RCB

Kaunas-RCB is the PUSCH repetition type-B soft combiner with UCI-on-PUSCH extraction for a 5G base-station baseband. It takes sixteen descrambled 8-bit LLRs a cycle from the demapper, works out the actual repetition, redundancy version and resource element of each, separates HARQ-ACK and CSI from UL-SCH, and accumulates every soft bit with saturation into its circular-buffer position in sixteen two-port UL-SCH banks and four UCI banks. The LDPC decoder drains 128 bits a cycle and the UCI decoder 64. It is one flat ASAP7 block, `kaunas_rcb`, at 1.0 GHz.

![routed layout, run r12](runs/img/final_r12_small.png)

Release 1.1 is handed over from run r12 and is **signed off**: its sign-off run ended `SIGNOFF PASS` with 28 checks passing, and every own check on the final layout passes. `signoff run signoff/kaunas_rcb.toml --release` on the same build also ended `SIGNOFF PASS`, with 29 checks passing (the record against `runs/signoff.csv` among them). The release note is [doc/release.rst](doc/release.rst). Release 1.0 (run r11) was not signed off, on one scan port register outside the clock window.

Release 1.2 is **not released yet**. It changes the STATUS busy bits by a functional ECO on release 1.1's database (`eco/`, `make eco-final`, and the run record Functional ECO of release 1.2). Its trial e1 on r12's database ended `SIGNOFF OPEN` with 28 checks passing, equiv and rtl against the patched design among them, and every own check passing. It routes the whole block again because the incremental route of the changed nets did not converge, and that goal stands open in `signoff/pending`. Its release run from a clean checkout has not been completed.

## Targets and results

The figures are from run r12, made by `make signoff` with `SIGNOFF_ARGS=--record` in a fresh clone at 8 threads. Its build folder started with r11's synthesis and floorplan results, whose inputs are unchanged since `ab1e548`, so placement was the first stage to run. The clone was made at `037a42b` and brought to `a75eab9`, `d9e563c` and `5eca4b6` before the stages that those commits feed had run or were rebuilt. Stages are rebuilt by the content of their inputs, so the results are those of a clean checkout of `5eca4b6`, and no build input has changed from there to the commit that records them. `runs/signoff.csv` holds the recorded figures. Runs are in [runs/runs.rst](runs/runs.rst) and the record of the closure in [runs/closure.rst](runs/closure.rst).

| target | specification | measured in r12 | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV 5% | 1.0 GHz | setup WNS +9.4 ps in func, every endpoint met | sign-off slack |
| hold | met at every corner | +7.3 ps at FF in func and shift (`in_llr[124]` to its lane register) | sign-off slack |
| lane rate, UL-SCH alone | 980 per mille or more | 1000 | bench `workload` |
| input to bank write, every bank | at most 9 cycles, one latency | 9 on all 16 UL-SCH and 4 UCI banks | bench, `scripts/latency_table.py` |
| drain request to output | at most 8 cycles | 7 (LDPC), 3 (UCI) | bench, `scripts/latency_table.py` |
| outline | fixed at RTL freeze from 46%, about 1.6:1 | 263.196 x 164.160 um core, die 45,071 um2 | sign-off goals |
| standard cells | about 50,000 (corrected in the specification, Size) | 115,115 after synthesis, 117,106 final | sign-off size |
| SLVT share | at most 28% of cells | 1.36% of 117,106 | `scripts/check_vt.py` |
| static IR drop | at most 3% per rail | 2.56% (VDD), 2.47% (VSS) | sign-off ir |
| power, workload at TT | estimate | 167.4 mW (138.0 mW in the macros) | sign-off power |
| clock-pin slew at TT | at most 60 ps | 52.9 ps | sign-off clocks |
| port registers from the clock mean | 50 ps on `clk` | 47.1 ps at SS, 31.1 ps at TT, 21.9 ps at FF (`uci_data[53]`); `hclk` 21.0 ps (limit 125) | sign-off clocks |
| slew, capacitance, port buffers | Liberty and SDC limits | met, every port buffered | sign-off electrical |
| DRC, LVS, routing | clean | 0 markers, 0 router violations | sign-off drc, lvs, routing |
| RTL against the final netlist | equal | 6 of 6 items proved | sign-off rtl |
| pins in the neighbours' order | pin-order file | every pin on its edge in file order, LEF equal to the database | `scripts/check_floorplan.py`, `scripts/check_lef_pins.py` |
| scan | 16 chains, each in one domain | 1,511 flops on hclk, 1,039 to 1,048 on clk, every chain end on an ungated flop, all shift through | `scripts/scan_shift.py` |

## RTL freeze

The RTL was frozen at commit `319827d`. Its synthesis gave 13,306.0 um2 of standard cells, 1,174.7 um2 more once every flop is swapped for its scan twin, and 5,430.7 um2 of macros. At 46% utilisation and 1.6:1 this set the core at 263.196 x 164.160 um (die 267.516 x 168.480 um), which the floorplan step takes as fixed numbers. One RTL change followed, with the report as its reason: commit `358f477` adds the offset to the buffer and filler bounds beside the row-pointer select in the address lane, proved equal to the freeze version by `tests/equiv/addr_lane.sh`.

## Status

The figures below name their run. Commit `5172a05` holds the figures of r12; the records of the ECO come from the commits that follow it.

Closed:
- Specification, interface and design review (R1 to R14, S1 to S6, I1 to I7) in `doc/`. The specification's Size section gives the measured cells per unit and the cost of 12 lanes (I5).
- Reference model, sixteen generated test cases, full RTL at full size (16 lanes, 20 macros).
- Self-checking testbench of twelve runs. Coverage 100% of lines and 99.8% of branches, mutants 30 of 30 (all) and 19 of 20 (control). Mutant 93 is proved to change no output (`tb/formal/uci_gate_open.sby`), and 13 is caught by `reset_ahb`.
- Four-state Icarus check: no control output unknown after reset.
- Synthesis keeps every RTL register as its own flop under its RTL name and encoding. Sign-off's rtl check proves all 6 items on r12's final netlist.
- The flow from RTL to GDS with the fixed outline, buffered scan ports, scan chains stitched by clock gate with every chain's ends on ungated flops, port-register skew steps after the tree and in the ECO, repair margins, and scripted stages on the routed database: the ECO with its whole-block route (`flow/eco.tcl`, `flow/eco_route.tcl`), an extraction session (`flow/eco_extract.tcl`) and Vt swaps without new wires (`flow/eco_vt.tcl`).
- Sign-off of r12: `SIGNOFF PASS`, 28 checks passing (setup, hold, clocks, electrical, rtl, equiv, gatesim, crossings, DRC, LVS, routing, IR drop, power and the goals among them).
- Hand-off views (`make views`) with their own checks, all passing on r12: LEF against the database and the pin order, timing models within tolerance of flat timing at SS, TT and FF (worst output arc 1.68 ps against 2.5 ps), latency table, views present and readable. Integration notes and release note in `doc/`.
- Release 1.2's change: interface note and model settled, the RTL and bench patches in `eco/`, and the run `busy`, which samples STATUS at every `hclk` edge. It fails on the frozen RTL and passes with the other twelve runs on the patched RTL (`scripts/eco_bench.sh`). Sign-off's bench, coverage and mutants pass on the patched RTL.
- The functional ECO flow (`make eco-final`): synthesis of the patched copy, the changed cones found on generic netlists of both RTL versions (`flow/eco_cones.py`), their copy into the release database with dead gates removed, only the new cells placed (`flow/eco_patch.tcl`), then the release ECO's route, extraction and Vt swaps. Trial e1 on r12's database: 2 flops and 6 gates added, 1 inverter removed, setup +7.4 ps, hold +7.6 ps, worst port register 47.5 ps from the mean at SS, clock-pin slew 51.4 ps.
- The cause of r10's failed incremental route: the router laid track assignment over the guides of all 116,900 nets that kept their wires, and could not rip either copy up in its incremental passes (Functional ECO of release 1.2, in the run records).
- `make signoff` builds release 1.1 and the ECO and signs off both levels. CI (`make ci`) also runs the busy-bit test and the ECO's bench, coverage and mutants. Commits `0e7f6b4` and `304b721` ran CI in a fresh clone with an empty build folder and an empty HOME: 17 passed, 0 failed, in 19 and 16 minutes. The commit after them changes only this line.

Open:
- Release 1.2 has no release run yet. Run r13, `make signoff` from a clean checkout of `5172a05` with an empty build folder, rebuilt release 1.1 through the detailed route (the databases equal r12's bit for bit through the clock tree, and the routed database's DEF equals r12's) and was then stopped to free the machine for the ECO trials.
- The incremental ECO route (changed nets only, with the kept nets' guides removed) did not converge on r12's database: 732 violations after its first pass and 634 after its second, and DRT-1231 on the scan-enable pins of untouched flops. The ECO therefore routes every net again, 51,063 nets changed their wires in e1 against the plan's 40 (`signoff/pending`), and the route takes 52 minutes at 41.7 GB. A scratch session showed most violations to be the kept clock nets' double spacing, which sign-off's DRC does not find: without that rule 10 were left after two passes, 7 of them shorts between kept wires and the new cells or nets. The route stage now drops the rule for kept nets, untested in the stage itself.
- Two sign-off figures pass with little room: the worst port register (`uci_data[53]`) is 2.9 ps inside the 50 ps window at SS in r12 and 2.5 ps in e1, and clock-pin slew is 52.9 ps (r12) and 51.4 ps (e1) against 60 ps at TT.
- The whole-block ECO route of release 1.1 moved setup by -26.5 ps in r12, which the Vt-swap stage took back. In e1 the route left setup at +1.4 ps before the swaps.
- Cell count is about twice the estimate of 50,000 (I5, corrected in the specification). Input rate while an LDPC drain streams is 520 per mille (I4, bench `harq` in r12's sign-off run). In release 1.1 the STATUS busy bits read 0 or 1 at random while a commit waits for a drain of its own context (I7, changed in 1.2). The hclk chain has 1,511 flops and the clk chains 1,039 to 1,048, against about 900 in the specification.
- Repeated code found by the duplicates tool: `scripts/unit_sizes.tcl` repeats the libraries and cell lists of `flow/synth.tcl`, `flow/port_lift.tcl` repeats the clock-mean loop of `flow/port_skew.tcl`, and `flow/eco_vt.tcl` opens like `flow/eco.tcl` (loading the database and the constraints). `flow/check_pins.py` repeats part of `scripts/check_floorplan.py`. The ECO's synthesis rule has the shape of the frozen one, `flow/eco_patch.tcl` legalises as `flow/eco.tcl` does, and `flow/eco_patch_route.tcl` handles DRT-1231 as `flow/eco_route.tcl` does. The frozen scripts stay as they are, so the shared parts are not factored out.
- The scan-shift simulation has no delays and no capture cycle.

## Build and test

The project needs the tools of this machine kind: `signoff`, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout and Python 3. The ASAP7 kit is read where it is installed.

The test command is `make ci`. `.ci/run` calls it.

| command | what it does |
|---|---|
| `make ci` | model checks, case check, four-state check, the busy-bit test, sign-off function checks with coverage for release 1.1 and the ECO, flow to placement, floorplan targets, SLVT share, scan shift, early sign-off |
| `make` | everything up to GDS and the hand-off views in `build/views` (about 3 hours at 8 threads, 41 GB at each detailed route; r12 took 2 hours 15 minutes from placement to the final database) |
| `make signoff` | release 1.1 and the ECO of 1.2 to GDS and their views, then `signoff run` and the own checks on both levels and the busy-bit test on the ECO netlist (`scripts/signoff.sh`; `LEVELS=eco` judges the ECO alone) |
| `make eco-final` | the functional ECO on the release database, with the incremental route of the changed nets, to GDS (`build/flow/results/asap7/kaunas_rcb/eco`) |
| `make eco-sources`, `eco-edits` | the patched copy in `build/eco/src`, the cones to copy |
| `bash scripts/eco_bench.sh [NETLIST]` | the busy-bit test on the frozen and the patched RTL, and on a netlist |
| `make xcheck` | four-state Icarus reset check |
| `make place`, `cts`, `grt`, `route`, `eco`, `final` | the flow up to that stage into `build/flow` (`eco` includes the ECO route, the extraction and the Vt swaps) |
| `make views-timing`, `views-latency` | timing models against flat timing at each corner, latency table on the RTL and the hand-off netlist |
| `make clock-report`, `picture-final` | clock report after the tree, picture of the final layout |
| `python3 tests/gen_cases.py` | regenerates `tests/cases/` from the reference model |
| `signoff run signoff/kaunas_rcb.toml --only bench` | the testbench runs |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, case reader, SRAM simulation models, scan-shift testbench, formal proof of mutant 93 |
| `model/` | reference model |
| `tests/` | case generator, model checks, generated cases in `tests/cases/`, the address-lane proof |
| `flow/` | constraints, pin-order file, flow settings and Tcl stages |
| `signoff/` | sign-off configurations of release 1.1 and the ECO, their shared settings, the locked limits and the pending list |
| `eco/` | RTL and bench patches of release 1.2, and its design description |
| `scripts/` | CI, `make signoff` and the own checks (floorplan, SLVT, scan shift, clock report, views, LEF pins, timing models, latency table, unit sizes) |
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `runs/` | runs table and run records |
