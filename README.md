# Kaunas-RCB

Kaunas-RCB is the PUSCH repetition type-B soft combiner with UCI-on-PUSCH extraction for a 5G base-station baseband. It takes sixteen descrambled 8-bit LLRs a cycle from the demapper, works out the actual repetition, redundancy version and resource element of each, separates HARQ-ACK and CSI from UL-SCH, and accumulates every soft bit with saturation into its circular-buffer position in sixteen two-port UL-SCH banks and four UCI banks. The LDPC decoder drains 128 bits a cycle and the UCI decoder 64. It is one flat ASAP7 block, `kaunas_rcb`, at 1.0 GHz.

![final layout of release 1.4, run r15](runs/img/grade_r15_small.png)

Release 1.4, the 1100 MHz grade with three faults of release 1.3 mended (the LDPC drain's length when a request meets its context's commit, the drain's filler and NCB positions after a retransmission, and `scan_en` untimed in the flow mode), is **signed off** at the level `kaunas_rcb_1100` from release run r15; the picture is its final layout. Run r15 laid the grade out again from synthesis in a fresh clone with an empty build folder and HOME at 8 threads, over two sessions: the second went on from the release ECO's database, and the repair stage after the ECO's route was changed three times before it passed (`988ab57`, `6ebff8d`, `f625dae`), so r15 is not one run of one commit; its last stages and its sign-off ran at `f625dae`. `make signoff LEVELS=grade SIGNOFF_ARGS=--record` in that clone ended `SIGNOFF PASS kaunas_rcb_1100: 27 passed`, with every own check passing, and `signoff run --release` on its build `SIGNOFF PASS` with 28 checks, `record` 19 of 19. Setup passes by 5.3 ps at SS and hold by 8.3 ps at FF. The release note is [doc/release.rst](doc/release.rst), and the record is in [runs/grade.rst](runs/grade.rst) (Release 1.4). Releases 1.1 to 1.3 keep all three faults, as the release note says.

Release 1.3, the 1100 MHz speed grade, is handed over from release run r14 and is **signed off** at the level `kaunas_rcb_1100`. It is release 1.2's function with `clk` at 909 ps on the same outline, pins, pin order, M9 straps, macros, modes and scan (specification, Speed grade 1100 MHz). Run r14, `make signoff LEVELS=grade SIGNOFF_ARGS=--record` in a fresh clone of `07eaa73` whose build folder started empty, at 8 threads and in one piece, ended `SIGNOFF PASS kaunas_rcb_1100: 27 passed`, and `signoff run --release` on its build `SIGNOFF PASS` with 28 checks, `record` 19 of 19. Setup passes by 0.17 ps at SS, on one endpoint. The release note is [doc/release.rst](doc/release.rst), and the record of the grade is [runs/grade.rst](runs/grade.rst).

Release 1.2 is handed over from run r13 and is **signed off**. It is release 1.1 with one change, made as a functional ECO on release 1.1's routed database: the STATUS busy bits of a context hold one value while a commit waits for a drain of that context. Run r13, `make signoff` in a fresh clone whose build folder started empty, rebuilt release 1.1 (`SIGNOFF PASS`, 28 checks, r12's figures) and then made the ECO (`SIGNOFF PASS`, 29 checks, among them frozen, equiv and rtl against the patched design, and the plan's goals of at most 12 added cells and 40 rerouted nets: 8 and 24). Every own check passes on both. The release note is [doc/release.rst](doc/release.rst), and the record of the ECO is [runs/eco.rst](runs/eco.rst).

Release 1.1 (run r12) is signed off too; release 1.0 (run r11) was not, on one scan port register outside the clock window.

## Targets and results

The figures of release 1.1 are from run r12, made by `make signoff` with `SIGNOFF_ARGS=--record` in a fresh clone at 8 threads, which started from r11's synthesis and floorplan results; release run r13 rebuilt release 1.1 from empty build folders at `1d59c01` with the same figures. The column of release 1.2 is from r13's ECO. `runs/signoff.csv` holds the recorded figures of both runs and both levels. Runs are in [runs/runs.rst](runs/runs.rst), the record of the closure in [runs/closure.rst](runs/closure.rst) and that of the ECO in [runs/eco.rst](runs/eco.rst).

| target | specification | release 1.1, r12 (r13 the same) | release 1.2, r13 | release 1.3 (1100 MHz), r14 | release 1.4 (1100 MHz), r15 | source |
|---|---|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV 5% | 1.0 GHz | setup WNS +9.4 ps in func, every endpoint met | +9.4 ps | 909 ps: setup WNS +0.17 ps (`pos_q[9]` of lane 8) | 909 ps: setup WNS +5.3 ps (`ldpc_req_ctx` to the drain's `ldpc_credits[3]`) | sign-off slack |
| hold | met at every corner | +7.3 ps at FF in func and shift (`in_llr[124]` to its lane register) | +6.6 ps at FF, the same path | +5.4 ps at FF (`in_llr[50]` to its lane register), +16.3 ps at SS | +8.3 ps at FF (`next_left[13]` of the drain to a scan input), +16.3 ps at SS | sign-off slack |
| lane rate, UL-SCH alone | 980 per mille or more | 1000 | 1000 | 1000 (bench at 909 ps) | 1000 (bench at 909 ps) | bench `workload` |
| input to bank write, every bank | at most 9 cycles, one latency | 9 on all 16 UL-SCH and 4 UCI banks | 9 on all 20 banks | 9 on all 20 banks | 9 on all 20 banks | bench, `scripts/latency_table.py` |
| drain request to output | at most 8 cycles | 7 (LDPC), 3 (UCI) | 7 (LDPC), 3 (UCI) | 7 (LDPC), 3 (UCI) | 7 (LDPC), 3 (UCI) | bench, `scripts/latency_table.py` |
| outline | fixed at RTL freeze from 46%, about 1.6:1 | 263.196 x 164.160 um core, die 45,071 um2 | unchanged (frozen) | unchanged, LEF size and pins equal to release 1.2 | unchanged, LEF size and pins equal to release 1.2 | sign-off goals |
| standard cells | about 50,000 (corrected in the specification, Size) | 115,115 after synthesis, 117,106 final | 114,500 after synthesis of the patched RTL, 117,113 final | 114,480 after synthesis, 119,246 final | 114,703 after synthesis, 120,035 final | sign-off size |
| SLVT share | at most 28% of cells | 1.36% of 117,106 | 1.36% of 117,113 | 7.65% of 119,246 | 7.05% of 120,035 | `scripts/check_vt.py` |
| static IR drop | at most 3% per rail | 2.56% (VDD), 2.47% (VSS) | 2.56% (VDD), 2.47% (VSS) | 1.77% (VDD), 1.84% (VSS), grade limit 2.4% | 1.78% (VDD), 1.85% (VSS), grade limit 2.4% | sign-off ir |
| power, workload at TT | estimate | 167.4 mW (138.0 mW in the macros) | 167.4 mW | 185.8 mW | 186.2 mW | sign-off power |
| clock-pin slew at TT | at most 60 ps | 52.9 ps | 52.9 ps | 44.3 ps | 55.4 ps | sign-off clocks |
| port registers from the clock mean | 50 ps on `clk` | 47.1 ps at SS, 31.1 ps at TT, 21.9 ps at FF (`uci_data[53]`); `hclk` 21.0 ps (limit 125) | 47.0 ps at SS, 31.1 ps at TT, 21.9 ps at FF (`uci_data[53]`); `hclk` 21.0 ps | 45.45 ps for the grade: 34.2 ps at SS, 21.6 ps at TT, 19.9 ps at FF; `hclk` 29.1 ps | 45.45 ps for the grade: 29.0 ps at SS, 20.4 ps at TT, 17.7 ps at FF; `hclk` 32.6 ps | sign-off clocks |
| slew, capacitance, port buffers | Liberty and SDC limits | met, every port buffered | met | met | met | sign-off electrical |
| DRC, LVS, routing | clean | 0 markers, 0 router violations | 0 markers, 0 router violations | 0 markers, 0 router violations | 0 markers, 0 router violations | sign-off drc, lvs, routing |
| RTL against the final netlist | equal | 6 of 6 items proved | 6 of 6 items proved against the patched RTL | 6 of 6 items proved against the patched RTL | 6 of 6 items proved against the grade's RTL | sign-off rtl |
| pins in the neighbours' order | pin-order file | every pin on its edge in file order, LEF equal to the database | unchanged (frozen), LEF equal to the database | every pin in file order, LEF equal to release 1.2 | every pin in file order, LEF equal to release 1.2 | `scripts/check_floorplan.py`, `scripts/check_lef_pins.py` |
| scan | 16 chains, each in one domain | 1,511 flops on hclk, 1,039 to 1,048 on clk, every chain end on an ungated flop, all shift through | chain 10 has 1,046 flops with the two new ones, all shift through | 1,511 flops on hclk, 1,039 to 1,049 on clk, all shift through | 1,511 flops on hclk, 1,050 to 1,057 on clk, all shift through | `scripts/scan_shift.py` |

## RTL freeze

The RTL was frozen at commit `319827d`. Its synthesis gave 13,306.0 um2 of standard cells, 1,174.7 um2 more once every flop is swapped for its scan twin, and 5,430.7 um2 of macros. At 46% utilisation and 1.6:1 this set the core at 263.196 x 164.160 um (die 267.516 x 168.480 um), which the floorplan step takes as fixed numbers. One RTL change followed, with the report as its reason: commit `358f477` adds the offset to the buffer and filler bounds beside the row-pointer select in the address lane, proved equal to the freeze version by `tests/equiv/addr_lane.sh`.

## Status

The figures below name their run. Commit `1d59c01` holds the build inputs of release run r13, and the commit that records r13 holds its figures; `5172a05` holds those of r12. The column of release 1.3 is from release run r14, made from commit `07eaa73` in a fresh clone with an empty build folder; the commit that records r14 holds its figures. Its trial runs g0 to g4c are in the grade's record. The column of release 1.4 is from release run r15, made in a fresh clone of `580a924` with an empty build folder; the clone was moved to `a7e3821`, `6ebff8d` and `f625dae` as it went on, and make rebuilt only the stages whose inputs changed (the repair stage after the release ECO's route and those after it), so its layout inputs are those of `f625dae`. The commit that records r15 holds its figures.

Closed:
- Specification, interface and design review (R1 to R14, S1 to S6, I1 to I7) in `doc/`. The specification's Size section gives the measured cells per unit and the cost of 12 lanes (I5).
- Reference model, sixteen generated test cases, full RTL at full size (16 lanes, 20 macros).
- Self-checking testbench of twelve runs. Coverage 100% of lines and 99.8% of branches, mutants 30 of 30 (all) and 19 of 20 (control). Mutant 93 is proved to change no output (`tb/formal/uci_gate_open.sby`), and 13 is caught by `reset_ahb`.
- Four-state Icarus check: no control output unknown after reset.
- Synthesis keeps every RTL register as its own flop under its RTL name and encoding. Sign-off's rtl check proves all 6 items on the final netlists of r12 and of both levels of r13.
- The flow from RTL to GDS with the fixed outline, buffered scan ports, scan chains stitched by clock gate with every chain's ends on ungated flops, port-register skew steps after the tree and in the ECO, repair margins, and scripted stages on the routed database: the release ECO with its whole-block route (`flow/eco.tcl`, `flow/eco_route.tcl`), an extraction session (`flow/eco_extract.tcl`) and Vt swaps without new wires (`flow/eco_vt.tcl`).
- Release 1.1: sign-off of r12 `SIGNOFF PASS` with 28 checks, and `--release` with 29. Release run r13 rebuilt it from empty build folders with the same figures and `SIGNOFF PASS`; its final DEF equals r12's byte for byte, and its GDS equals r12's apart from the header dates.
- Hand-off views (`make views`) with their own checks, all passing on r12 and on both levels of r13: LEF against the database and the pin order, timing models within tolerance of flat timing at SS, TT and FF (worst output arc 1.68 ps against 2.5 ps), latency table, views present and readable. Integration notes and release note in `doc/`.
- Release 1.2's change: interface note and model settled, the RTL and bench patches in `eco/`, and the run `busy`, which samples STATUS at every `hclk` edge. It fails on the frozen RTL and passes with the other twelve runs on the patched RTL and on the ECO's hand-off netlist (`scripts/eco_bench.sh`). Sign-off's bench, coverage and mutants pass on the patched RTL.
- The functional ECO flow (`make eco-final`): synthesis of the patched copy, the changed cones found on generic netlists of both RTL versions (`flow/eco_cones.py`), their copy into the release database with dead gates removed and only the new cells placed (`flow/eco_patch.tcl`), the incremental route of the changed nets beside the kept wires (`flow/eco_patch_route.tcl`), then the release ECO's extraction and Vt swaps.
- The incremental route: r10's failure came from track assignment over the guides of all 116,900 kept nets; the kept clock nets' rule gave false spacing violations; the router's later passes clear the last few; and the kept clock nets get their own wires back after the route (Functional ECO of release 1.2, in the run records). In r13 it routed 24 nets in three attempts (35 minutes, 38.4 GB) with no violation.
- Release 1.2: run r13's ECO ends `SIGNOFF PASS` with 29 checks, among them frozen (ports, pins, pin order, outline, placement), equiv and rtl against the patched design, slack, clocks and the goals (8 cells added, 24 nets rerouted). Every own check passes, the scan chains shift through the two new flops, and the views in `build/views` carry `VERSION` 1.2. The worst port register (47.0 ps at SS) and clock-pin slew (52.9 ps) stay at their release 1.1 values.
- `make signoff` builds release 1.1 and the ECO and signs off both levels. `signoff run --release` on r13's build ends `SIGNOFF PASS` for both levels, with 30 checks (ECO) and 29 (release 1.1). CI (`make ci`) also runs the busy-bit test and the ECO's bench, coverage and mutants; commits `99c24e6` and `11402da` ran it in a fresh clone with an empty build folder and an empty HOME: 17 passed, 0 failed, in 13 and 12 minutes. The commits after them change only records and documents.

Closed for the 1100 MHz grade (release 1.3):
- Its requirements in the specification (Speed grade 1100 MHz), its floorplan, clocking and grid in the floorplan note, the review findings G1 to G8 in the design review, and the locked limits, level, constraints at 909 ps and sign-off configuration. Release 1.1's and 1.2's inputs are unchanged (`git diff 1d59c01` over them is empty at `07eaa73`), so r14 rebuilt neither.
- The endpoint list of release 1.2's routed database at 909 ps by unit and path class (4,042 endpoints below +91 ps, worst -81.6 ps) and the plan per class, in the run record.
- The grade's flow to GDS (`make grade-final`): synthesis at 909 ps, the grid with M8 at 10.8 um and M7 straps over the UCI banks, clock gates split into groups of nearby registers, an SLVT tree, a 45 ps repair margin, the release ECO with its whole-block route and Vt swaps, and a repair stage after them (`flow/grade_repair.tcl`) that swaps the registers at the end of setup paths below 10 ps to SLVT, buffers hold paths below 5 ps and routes only the changed nets.
- Release run r14: `make signoff LEVELS=grade SIGNOFF_ARGS=--record` at `07eaa73` in a fresh clone with an empty build folder, 8 threads, 3 hours 51 minutes in one piece: `SIGNOFF PASS` with 27 checks and 12 of 12 own checks passing; `signoff run --release` on its build `SIGNOFF PASS` with 28. Views in `build/views-1100` with `VERSION` 1.3 and the commit; figures in `runs/signoff.csv`; release note in `doc/release.rst`.
- `make signoff LEVELS=grade` builds and judges the grade with every own check; CI runs the grade's lock, design and bench at 909 ps.

Closed for release 1.4:
- The mends as patches on the ECO's copy, applied for the grade alone (`grade/drain_length.patch`, `grade/drain_mask.patch`; `make grade-sources` writes `build/g1100/src`), so that releases 1.1 and 1.2 keep their inputs. The specification's Units and Speed grade sections describe them.
- Tests of both drain faults in the grade's bench (`grade/test_drain.patch`, runs `drain_take`, `drain_mask` and `drain`, three new generated cases). `scripts/grade_bench.sh`, in CI, shows each failing on the ECO's RTL on its own check and passing on the grade's, with every other run of the grade's bench. Sign-off's design, bench, coverage and mutants pass on the grade's copy; CI runs its coverage and mutants too. The grade's `qm` and `split` runs are one run, `+test=cases +cases=qm,split,narrow`, so that the twelve runs hold the new one.
- The grade's constraints give `scan_en` an input delay on `clk` and `hclk` in the flow mode, and its hold repair reached all 17,496 SE pins in r15 (1 hold buffer). The RESETS comment names the three-stage synchroniser.
- The grade's repair stage (`flow/grade_repair.tcl`) puts a buffer at the pin of an input whose worst setup path is below 10 ps and whose buffer stands more than 40 um from its pin, and moves that buffer halfway to its loads. It swaps registers to SLVT before the incremental global route starts and makes every other edit after that, and routes any net that loses its wires in that route. In r15 it gave `ldpc_req_ctx` a buffer at its pin and swapped 13 of the drain's registers.
- Release run r15 at the layout inputs of `f625dae`: `make signoff LEVELS=grade SIGNOFF_ARGS=--record` in the run's clone ended `SIGNOFF PASS kaunas_rcb_1100: 27 passed`, with every own check passing, and `signoff run --release` on its build `SIGNOFF PASS` with 28 checks; `--only lock` passes in the working tree. Setup passes by 5.3 ps at SS on the drain's request path from `ldpc_req_ctx`. The views in `build/views-1100` carry `VERSION` 1.4 and the commit; the figures are in `runs/signoff.csv`; the release note has the release's section.
- `.ci/run` in fresh clones of `add6ed2`, `988ab57`, `a7e3821` and `f1e5ea0` with an empty build folder and HOME: 20 passed, 0 failed, in 36, 30, 37 and 25 minutes. `f1e5ea0` holds the repair stage of r15 and its records; the commits after it change only documents and records.

Open for release 1.4:
- Run r15 is not one run of one commit: it ran over two sessions, and its repair stage was changed twice after its first attempts stopped on the stage's own check and on the incremental route's (Release 1.4 in the grade's record). No run has built `f625dae` from synthesis to sign-off in one piece; every stage before the repair stage had the same inputs' content at every commit that the clone was moved to.
- Clock-pin slew at TT is 55.4 ps against 60 ps, 11 ps more than release 1.3's 44.3 ps, on `u_place.u_addr.pointer[289]`; its cause was not looked into.
- `ldpc_req_valid`'s input buffer still stands 130 um from its pin: with the registers swapped first, its worst path had 10 ps or more in the repair stage's view, so the stage left it.
- Releases 1.1, 1.2 and 1.3 are not built again and keep the three faults. Release 1.1's and 1.2's constraints (`flow/constraints/kaunas_rcb.sdc`) still call the reset synchroniser two-flop, and release 1.3 was built with the same comment; changing that file would change release 1.1's inputs.
- `scripts/grade_bench.sh` repeats the build and run functions of `scripts/eco_bench.sh` (the duplicates tool lists them), and the grade's source rule repeats the shape of the ECO's.

Open for the 1100 MHz grade:
- In release 1.3, setup passes by 0.17 ps at SS on `u_place.g_lane[8].u_lane.pos_q[9]`, a path of the position generator whose launch clock arrives 116 ps after its capture clock. It has no cell left to swap, and sizing its gates up made it slower (trial g4b).
- The release ECO's whole-block route moved setup by -57.4 ps in g3 (+13.0 to -44.4 ps) and by -12.0 ps in r15 (-9.1 to -21.1 ps), and Vt swaps and the repair stage took it back. An incremental route of the ECO's 381 nets beside the detailed route's wires (trial g4a) reached 4 million violations and stopped on signal 11; we did not find the cause.
- The repair stage makes no setup move that takes a wire off a net, since the estimate of such moves was 10.5 ps too good in trial g4b; a miss that register swaps cannot take back stays for sign-off to show.
- The grade's flow to placement is not in CI (about 7 minutes more); `make signoff` builds it.

Open:
- Two sign-off figures pass with little room: the worst port register (`uci_data[53]`) is 3.0 ps inside the 50 ps window at SS in release 1.2 (2.9 ps in 1.1), and clock-pin slew is 52.9 ps against 60 ps at TT.
- The whole-block ECO route of release 1.1 moved setup by -26.5 ps in r12, which the Vt-swap stage took back. The functional ECO of 1.2 is routed incrementally; its whole-block fallback ran only in trial e1.
- In releases 1.1 and 1.2 no timing repair that adds cells follows the ECO's route; Vt swaps were enough in r13 (7 swaps, setup -0.1 to +4.7 ps in the flow's view). The grade has such a stage (`flow/grade_repair.tcl`).
- Cell count is about twice the estimate of 50,000 (I5, corrected in the specification). Input rate while an LDPC drain streams is 520 per mille (I4, bench `harq`). In release 1.1 the STATUS busy bits read 0 or 1 at random while a commit waits for a drain of its own context (I7, changed in 1.2). The hclk chain has 1,511 flops and the clk chains 1,039 to 1,048, against about 900 in the specification.
- Repeated code found by the duplicates tool: `scripts/unit_sizes.tcl` repeats the libraries and cell lists of `flow/synth.tcl`, `flow/port_lift.tcl` repeats the clock-mean loop of `flow/port_skew.tcl`, and `flow/eco_vt.tcl` opens like `flow/eco.tcl` (loading the database and the constraints). `flow/check_pins.py` repeats part of `scripts/check_floorplan.py`. The ECO's synthesis rule has the shape of the frozen one, `flow/eco_patch.tcl` legalises as `flow/eco.tcl` does, and `flow/eco_patch_route.tcl` handles DRT-1231 as `flow/eco_route.tcl` does. The frozen scripts stay as they are, so the shared parts are not factored out. The grade repeats the release in four places that the duplicates tool lists: `flow/pdn_1100.tcl` is `flow/pdn.tcl` with M8 at half the pitch and a grid of its own for the UCI banks, `flow/grade.mk` has the shape of the release's stage rules, `scripts/compare_lef_pins.py` prints its faults as `scripts/check_lef_pins.py` does, and `flow/grade_repair.tcl` records the state, legalises and lists the changed nets as `flow/eco.tcl` and `flow/eco_patch.tcl` do. Its constraints and sign-off configuration repeat the release's with the grade's period. Sharing them would change release 1.x's inputs, which stay as they are.
- The scan-shift simulation has no delays and no capture cycle.

## Build and test

The project needs the tools of this machine kind: `signoff`, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout and Python 3. The ASAP7 kit is read where it is installed.

The test command is `make ci`. `.ci/run` calls it.

| command | what it does |
|---|---|
| `make ci` | model checks, case check, four-state check, the busy-bit test, the grade's drain tests, sign-off function checks with coverage for release 1.1 and the ECO, the grade's lock, bench at 909 ps, coverage and mutants, flow to placement, floorplan targets, SLVT share, scan shift, early sign-off |
| `make` | everything up to GDS and the hand-off views in `build/views` (about 3 hours at 8 threads, 41 GB at each detailed route; r12 took 2 hours 15 minutes from placement to the final database) |
| `make signoff` | release 1.1, the ECO of 1.2 and the 1100 MHz grade to GDS and their views (`build/views-1.1`, `build/views`, `build/views-1100`), then `signoff run` and the own checks on every level and the busy-bit test on the ECO netlist (`scripts/signoff.sh`; `LEVELS=eco` or `LEVELS=grade` judges one level alone; at 8 threads r13 took 1 hour 18 minutes to release 1.1's detailed route and about 3 hours 10 minutes for the rest; `LEVELS=grade` took 3 hours 51 minutes in r14) |
| `make grade-sources` | the grade's copy of the RTL and bench in `build/g1100/src`: the ECO's copy with the patches in `grade/` |
| `bash scripts/grade_bench.sh` | the drain tests on the ECO's RTL (must fail) and every run of the grade's bench on the grade's RTL |
| `make grade-place`, `grade-cts`, `grade-grt`, `grade-route`, `grade-final`, `grade-views` | the 1100 MHz grade's flow (variant `g1100`) to that stage, its views in `build/views-1100` |
| `make signoff LEVELS=grade` | the grade alone to GDS, its views, `signoff run signoff/kaunas_rcb_1100.toml` and the own checks |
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
| `signoff/` | sign-off configurations of release 1.1, the ECO and the 1100 MHz grade, the release's shared settings, the locked limits and the pending list |
| `eco/` | RTL and bench patches of release 1.2, and its design description |
| `grade/` | RTL and bench patches of the 1100 MHz grade from release 1.4 on, applied to the ECO's copy |
| `scripts/` | CI, `make signoff` and the own checks (floorplan, SLVT, scan shift, clock report, views, LEF pins, timing models, latency table, unit sizes) |
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `runs/` | runs table and run records |
