# Kaunas-RCB

Kaunas-RCB is the PUSCH repetition type-B soft combiner with UCI-on-PUSCH extraction for a 5G base-station baseband. It takes sixteen descrambled 8-bit LLRs a cycle from the demapper, works out the actual repetition, redundancy version and resource element of each, separates HARQ-ACK and CSI from UL-SCH, and accumulates every soft bit with saturation into its circular-buffer position in sixteen two-port UL-SCH banks and four UCI banks. The LDPC decoder drains 128 bits a cycle and the UCI decoder 64. It is one flat ASAP7 block, `kaunas_rcb`, at 1.0 GHz.

![routed layout, run r8](runs/img/final_r8.png)

The design is **not signed off**. Run r8 took it to a routed, scan-inserted layout with GDS, and the whole sign-off run ended with four failing checks, each listed in `signoff/pending`.

## Targets and results

The layout figures are from run r8: every flow stage built from commit `adcb9dc` (its RTL is that of `319827d`), and `make signoff` at commit `aa9a21e` on that final database, which also wrote `runs/signoff.csv`. The bench figures are from that sign-off run. Runs are in [runs/runs.rst](runs/runs.rst) and the record of r8 in [runs/first_pass.rst](runs/first_pass.rst).

| target | specification | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV 5% | 1.0 GHz | setup WNS -6.1 ps on 3 endpoints (TNS -10.2 ps) in func, +5,606 ps in shift | sign-off slack |
| hold | met at every corner | +1.1 ps worst (FF, both modes) | sign-off slack |
| lane rate, UL-SCH alone | 980 per mille or more | 1000 | bench `workload` |
| input to bank write, every bank | at most 9 cycles, one latency | 9 on all 16 UL-SCH and 4 UCI banks, spread 0 | bench `workload`, `uci` |
| drain request to output | at most 8 cycles | 7 | bench `workload` |
| utilisation at RTL freeze | 46% | 46.1% at floorplan sizing, 45.66% of logic, flops, gates and macros on the final layout | floorplan log, `scripts/clock_report.py` |
| outline | about 1.6:1, long side south | 263.196 x 164.160 um core (1.60) | sign-off placement |
| standard cells | about 50,000 | 105,232 after synthesis, 110,806 placed | sign-off size and placement |
| SLVT share | at most 28% of cells | 0.99% of 110,806 | `scripts/check_vt.py` |
| static IR drop | at most 3% per rail | 2.56% | sign-off ir |
| clock-pin slew at TT | at most 60 ps | 41.7 ps | sign-off clocks |
| port registers from the clock mean | 5% of the period or 30 ps | 52.9 ps on 2 of 1,309 registers at SS | sign-off clocks |
| pins in the neighbours' order | pin-order file | every pin on its edge in file order | `scripts/check_floorplan.py` |
| scan | 16 chains, each in one domain | 741 flops on hclk, 1,023 to 1,025 on clk, all shift through | `scripts/scan_shift.py` |

## RTL freeze

The RTL is frozen at commit `319827d`. Its synthesis gives 13,306.0 um2 of standard cells, 1,174.7 um2 more once every flop is swapped for its scan twin, and 5,430.7 um2 of macros. At 46% utilisation and 1.6:1 this sets the core at 263.196 x 164.160 um (die 267.516 x 168.480 um), which the floorplan step computes from the netlist and which stays fixed while the RTL does. From here on an RTL change needs a reason from a report, a review or a failing test, given in its commit.

## Status

Closed:
- Specification, interface and design review (R1 to R14, S1 to S6, I1 to I6) in `doc/`.
- Reference model, sixteen generated test cases, full RTL at full size (16 lanes, 20 macros).
- Self-checking testbench of twelve runs. Coverage in CI: 100% of lines, 99.8% of branches. Mutants 96.7% (all) and 95% (control).
- Four-state Icarus check: no control output unknown after reset.
- The flow from RTL to GDS: synthesis, floorplan, pins, power grid, scan swap and 16 stitched chains, placement, clock tree (macros fed beside their bank gates), global route with no overflow, detailed route with no violation, fill, final report and GDS. Design review I6 (clock-gate enables from ports) is fixed in the RTL.
- One full `signoff run` in both modes at SS, TT and FF, with its record in `runs/signoff.csv`. DRC (sampled windows), LVS, routing, crossings, equiv, gatesim, power, IR drop, clock slew and the goals pass.
- Own checks on the final layout in `make signoff`: scan-shift simulation, SLVT share, pin order, clock insertion and utilisation at every corner, views, four-state check.
- Hand-off views (`make views`): LEF abstract, Liberty at SS, TT and FF (one session each), SPEF, netlist, SDC of both modes, GDS and pin-order file, in `build/views`.
- CI (`make ci`, last run on commit `f2a51c0` in a fresh clone: 11 passed, 0 failed, 14 minutes): model, cases, four-state check, sign-off lock, design, bench, coverage and mutants, flow to placement, floorplan and scan targets, SLVT share, scan shift with its broken-chain self-test, early sign-off.

Open (each in `signoff/pending`):
- Setup at SS misses by 6.1 ps on three endpoints, 2 to 27 pins break the 320 ps slew limit by up to 27 ps, and nine scan ports have no buffer. These wait for a scripted ECO stage on the routed database, which this pass did not run.
- Two drain word registers of bank 15 are clocked 52.9 ps ahead of the clk mean, over the 50 ps that sign-off allows for port registers.
- Sign-off's rtl check cannot pair 355 RTL registers with the netlist, because synthesis merges equal registers and names some flops after a port net, and 16 registers that read them show as different. equiv and gatesim pass. The fix is in synthesis and needs a new netlist.
- The layout's flow stages read the constraints before commit `26a979e`, which moved chain 0's scan ports to hclk. A `make` of the current tree rebuilds the layout with the new constraints, so it will differ slightly from r8.
- Cell count is about twice the estimate of 50,000 (design review I5). Input rate while an LDPC drain streams is about 520 per mille (I4). STATUS busy bits can flicker while a commit waits for a drain (not tested). Mutant survivors 13 and 93 change no port: 13 is the AHB-released term of the commit capture, cut off by the request term, and 93 keeps a UCI bank's clock gate open.
- The scan-shift simulation has no delays and no capture cycle. The constraints set no clock-path max transition, so there is no own clock-slew check; sign-off's clocks check covers clock-pin slew.

## Build and test

The project needs the tools of this machine kind: `signoff`, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout and Python 3. The ASAP7 kit is read where it is installed.

The test command is `make ci`. `.ci/run` calls it.

| command | what it does |
|---|---|
| `make ci` | model checks, case check, four-state check, sign-off function checks with coverage, flow to placement, floorplan targets, SLVT share, scan shift, early sign-off |
| `make` | everything up to GDS and the hand-off views in `build/views` (about 4 hours at 8 threads, 40 GB at detailed route) |
| `make signoff` | the same, then the whole `signoff run` and the own checks on the final layout (`scripts/signoff.sh`) |
| `make xcheck` | four-state Icarus reset check |
| `make place`, `cts`, `grt`, `route`, `final` | the flow up to that stage into `build/flow` |
| `make clock-report`, `picture-final` | clock report after the tree, picture of the final layout |
| `python3 tests/gen_cases.py` | regenerates `tests/cases/` from the reference model |
| `signoff run signoff/kaunas_rcb.toml --only bench` | the testbench runs |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, case reader, SRAM simulation models, scan-shift testbench |
| `model/` | reference model |
| `tests/` | case generator, model checks, generated cases in `tests/cases/` |
| `flow/` | constraints, pin-order file, flow settings and Tcl stages |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | CI, `make signoff` and the own checks (floorplan, SLVT, scan shift, clock report, views) |
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `runs/` | runs table and run records |
