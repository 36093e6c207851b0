Closure (runs r9 to r12)
========================

Run r8 ended with four failing sign-off checks: rtl, slack, clocks and electrical. We fixed each class at its cause and rebuilt from synthesis twice. Run r9 took the first set of fixes to a routed database, and a preview of sign-off's rtl check on its tree showed one cause left in synthesis. Run r10 takes that fix too, from synthesis to GDS, and the ECO stage on its routed database takes the residue. Run r11 fixes r10's misses at their causes and was the release run of 1.0, open on one port register. Run r12 fixes that at its cause in the scan stitching and is the first to end ``SIGNOFF PASS``. Every run used 8 threads (``NUM_CORES = 8``).

Class 1: rtl
------------

r8's rtl check found 355 RTL registers and 86 netlist flops without a partner::

    2957 of 17177 registers' next states differ from the RTL: u_place.g_lane[10].u_lane.csi2, ...
    355 registers of the RTL have no partner: u_place.s0_lane_row[4], u_place.s0_lane_re[9], ...

Three synthesis steps caused it. ``opt_merge`` merged equal registers (the replicated row pointers of each lane group among them), ``rename -wire`` named a flop after whichever name its Q net kept, often a port net of a submodule (``csi2`` for ``u_place.u_pos.s2_lane_csi2[10]``), and ``memory_dff`` moved the FIFO output registers into the memories' read ports, whose flops came out without a name. From commit ``0c1ca35`` every register cell and its Q wire carry ``keep`` from ``proc`` on, the wire attribute is dropped once the flops are named, and ``-nordff`` keeps the read registers. r9's netlist has 16,552 flops, 7 of them without an RTL name.

A preview of the rtl check on r9's tree (the project's configuration with r9's files, ``--only rtl``, 221 s) still failed one item::

    fail random: 44 differences from the RTL in 64 random runs of 20000 cycles:
    u_place.u_pos.s1_lane_csi1_avail[10] in cycle 0, ...

These are registers whose input is constant. ``opt_dff`` replaces such a register by the constant, which is equal from the second cycle on but not in the first, where the RTL register holds its start value. From commit ``013571c`` synthesis runs the steps of Yosys's synth script itself with ``-keepdc`` on every ``opt``. The same preview on that netlist passed 7 of 7 items (409 s). The cost is 930 flops and 713 um2.

.. list-table::
   :header-rows: 1

   * -
     - r8
     - r9
     - r10
   * - cells after synthesis
     - 105,232
     - 109,136
     - 114,973
   * - flops
     - 16,114
     - 16,552
     - 17,482
   * - cell area with macros (um2)
     - 18,736.7
     - 19,114.1
     - 19,827.3
   * - utilisation of the fixed core, with scan
     - 46.1%
     - 47.3%
     - 49.1%
   * - rtl check
     - fail (355 RTL registers unpaired)
     - preview: 6 of 7 items (44 random differences)
     - preview: 7 of 7 items

Class 2: setup at SS
--------------------

The path from a lane's row register through the pointer select, the offset adders and the position select to the lane's output was the worst endpoint of every run, and r8 missed it by 6.1 ps. The offset is now added to the buffer and filler bounds while the row pointer is selected (commit ``358f477``), so each bound costs one adder after the select. ``tests/equiv/addr_lane.sh`` proves the lane equal to its freeze version (171 of 171 points), and fails on a copy with one sign changed. The write latency stays 9 cycles on every bank.

The row path then had 2.3 ps of slack at r9's placement, and the worst endpoints started at the offset's inputs (``s2_lane_csi2``, -4.7 ps). r10's netlist placed at -0.1 ps, on a position-generator path. Setup repair after the tree and at global route ran to its 5 ps margin in both runs.

Class 3: clocks
---------------

The two registers that failed the 50 ps port window in r8 were not on a functional port path. ``u_store.u_drain.g_bank[15].bank_word[33]`` was the first flop of scan chain 12, and sign-off counts a scan port's register as a port register in the functional mode too. It sat on the word gate of banks 12 to 15, which the tree builder clocked 50.9 ps before the mean at SS already after the tree (``scripts/clock_report.py`` on r8's tree).

* ``flow/port_skew.tcl`` runs after the tree: every flop on a port path, scan ports included, that the two-corner timer shows more than 25 ps before its domain's mean gets a delay cell on its clock pin. With both corners loaded the timer mixes the corners' latencies, and 25 ps of that figure came to about 34 ps at SS on r8's tree. r9 and r10 had no early port register after the tree.
* The ECO stage moves a port register that is more than 30 ps late to the input net of its leaf buffer (``flow/port_lift.tcl``), and delays early ones again.
* The scan chains are stitched by clock gate (commit ``184ea21``), so neighbours share a branch. Hold endpoints after the tree fell from 5,725 to 2,273 and hold buffers from 5,511 to 2,327 (r9), and 2,165 in r10.

.. list-table::
   :header-rows: 1

   * - after the tree, SS, placement parasitics
     - r8
     - r9
     - r10
   * - clk register insertion, min, mean, max (ps)
     - 358.8, 426.8, 506.2
     - 398.5, 439.3, 510.0
     - 405.3, 454.5, 538.3
   * - clk skew, sigma (ps)
     - 147.4, 24.9
     - 111.5, 22.2
     - 133.0, 23.0
   * - ``in_*`` registers from the mean (ps)
     - -22.7 to +52.6
     - -23.2 to +49.3
     - -15.3 to +21.7
   * - ``uci_*`` registers from the mean (ps)
     - -23.8 to +19.8
     - -24.1 to +42.1
     - -16.1 to +47.4
   * - hold endpoints, hold buffers after the tree
     - 5,725, 5,511
     - 2,273, 2,327
     - 2,322, 2,165

Class 4: electrical
-------------------

r8's last design repair ran at global route without margin, and routing left 2 to 27 pins over the 320 ps slew limit. Every repair now keeps 20% slew and capacitance margin (``SLEW_MARGIN``, ``CAP_MARGIN``), and the ECO stage repairs again with extracted parasitics. The nine scan ports without a buffer were those that the stitching connects after the flow has buffered the ports. The stitching now puts a buffer beside each scan input and output it connects (commit ``184ea21``), and the scan-shift simulation passes through the buffers.

Class 5: ECO stage
------------------

``flow/eco.tcl`` makes ``5_route.odb`` from the routed ``5_4_routed.odb``: extraction read at SS and FF, the port-register steps above, ``repair_design``, setup and hold repair with the flow's margins, legalisation with the untouched cells locked, wires removed from every net whose pins changed or moved, an incremental global route, and the detailed route. A route that stops with DRT-1231 clears the named nets and runs again, at most three times. We ran the stage without its detailed route on r8's and r9's routed databases:

.. list-table::
   :header-rows: 1

   * - ECO, extracted, two corners
     - r8 (trial)
     - r9 (trial)
     - r10
   * - setup before (ps)
     - -6.1
     - -11.9
     - -23.1
   * - hold before (ps)
     - +1.1
     - -2.7
     - -8.8
   * - slew violations before (pins)
     - 29
     - 59
     - 0 (8 nets inside the 20% margin)
   * - late port registers moved up a level
     - not in that trial
     - 33 on 7 leaf nets
     - 22 on 3 leaf nets
   * - setup after repair (ps)
     - +5.1
     - +9.9
     - +6.3 (25 endpoints repaired)
   * - hold buffers
     - 206
     - 165
     - 184
   * - new cells, resized, nets to reroute
     - 233, 5, 482
     - 176, 8, 383
     - 195, 8, 411

r8's figures before the repair equal sign-off's (setup -6.1 ps, hold +1.1 ps), so the stage reads the layout as sign-off does.

On r10 the stage first ran its detailed route in the same session. It ran out of memory at a fifth of the first pass (49 GB, killed by the kernel), because the timer and both corners' parasitics stayed loaded beside the router. With the route in a session of its own, the incremental route of the 411 changed nets beside the old wires passed a fifth of its first pass cleanly and then reported 1,533,931 violations at 44 GB, and we stopped it. We did not find the cause in the time we had. The route session now removes every signal wire and routes the whole block along its guides, which the incremental global route left unchanged for the nets that the ECO did not touch. That route took 66 minutes at 8 threads, as long as the first one, and ended with no violation.

Run r10
-------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 114,973 cells, 17,482 flops, 19,827.3 um2 with macros (commit ``013571c``)
   * - floorplan
     - fixed core 263.196 x 164.160 um, 49.1% with scan swap and macros
   * - scan
     - chain 0 on hclk with 1,511 flops, chains 1 to 15 on clk with 1,044 to 1,047
   * - placement
     - setup -0.1 ps at SS (one position-generator endpoint), hold -9.5 ps at FF before the tree (flow report)
   * - clock tree
     - no early port register, 2,165 hold buffers, setup -3.4 ps on one clock-gate enable before global route
   * - global route
     - no overflow, setup +5.0 ps and hold +10.0 ps (flow, two corners), 13 slew repairs and 151 hold buffers
   * - detailed route
     - 0 violations after 65 minutes, 40.9 GB at 8 threads
   * - ECO and its route
     - see above, 0 violations after 66 minutes
   * - final
     - 117,282 cells, 48.42% of the core for logic, flops, clock gates and macros (``scripts/clock_report.py``)

Sign-off of r10
---------------

``signoff run signoff/kaunas_rcb.toml -j 8 --record`` at commit ``75d4f9f`` on r10's final database (about 27 minutes) ended ``SIGNOFF FAIL``: 24 checks pass, slack and clocks fail, rtl is open, and electrical failed only on two rows of the old pending list that no longer fail::

    fail setup/func/SS: -0.00024 ns (at least 0), u_place.u_pos.u_reserved.all$_DFFE_PP_/QN to u_place.u_pos.s1_lane_reserved[13]$_DFF_P_/D; 2 of 36560 endpoints miss
    fail hold/func/FF: -0.001191 ns (at least 0), u_store.u_drain.u_ldpc_fifo.out_valid$_SDFFE_PN0P_/QN to ldpc_data[30]$_DFFE_PP_/SI; 1 of 36550 endpoints miss
    fail slew/func/TT: 114.23 ps (at most 60), ldpc_data[27]$_DFFE_PP_/CLK; 20 of 17213 pins over
    port_skew/func/SS/clk pass 0.038511 ns (at most 0.05), ldpc_data[27]$_DFFE_PP_/CLK at 0.4705, mean 0.432; 0 of 1380 port registers over
    fail registers: 5 of 17293 registers' next states differ from the RTL: u_place.u_walk.relative_q, u_place.s0_expect_symbol[0], ...

.. list-table::
   :header-rows: 1

   * - sign-off item
     - r8
     - r10
   * - setup, func, SS
     - -6.1 ps on 3 endpoints
     - -0.24 ps on 2 endpoints
   * - hold, FF
     - +1.1 ps
     - -1.2 ps on 1 endpoint
   * - slew, capacitance, port buffers
     - 2 to 27 pins over, 9 ports unbuffered
     - met
   * - port-register skew, clk, SS
     - 52.9 ps (limit 50)
     - 38.5 ps
   * - clock-pin slew, TT
     - 41.7 ps
     - 114.2 ps on 20 pins (limit 60)
   * - rtl
     - 2,957 registers not shown equal, 355 unpaired
     - 5 registers differ, 92 unpaired
   * - static IR drop, VDD
     - 2.56%
     - 2.56%
   * - power (workload)
     - 166.4 mW
     - 167.5 mW

The setup and hold misses come from the whole-block reroute after the ECO's repairs, which had left +6.3 ps and +10 ps. The 20 slow clock pins are the late port registers that the ECO moved up a tree level onto the input nets of their leaf buffers: the move passes the port window, but those nets were not sized for the extra loads. The move must get a buffer of its own. The rtl check now pairs all but 92 registers. Its preview on the synthesised netlist of the same script passed, so a flow step after synthesis renames or rebuilds the flops that stay unpaired (``_206708_`` and more, and ``u_place.u_walk.relative_q[10]``); we have not analysed which step.

With the pending list of r10, ``signoff run --only electrical,clocks,slack`` on the same database gave electrical PASS and slack and clocks OPEN (rtl was not run again).

The own checks on the final layout: scan shift through all 16 chains, SLVT share 1.08%, floorplan and pin order, LEF pins, latency table (9 cycles on every bank, drains 7 and 3, on the RTL and the hand-off netlist), clock report and four-state check pass. The timing models agree with flat timing within the tolerances except on two LDPC clock-to-output arcs, off by 4.6 to 5.1 ps against 2.5 ps. We ran these scripts one by one on the final database beside the sign-off run, not through ``make signoff``.

.. figure:: img/final_r10.png
   :width: 100%

   Run r10, final layout.

Run r11: the residue of r10
---------------------------

Run r11 takes four fixes of r10's misses, each at its cause, and rebuilds from synthesis. It is also the release run: ``make signoff`` in a fresh clone with an empty build folder, at 8 threads (see Stages and sign-off of r11 below).

rtl. The five registers that differed in r10 were the walk's 4-bit ``relative_q`` and the four ``s0_expect_symbol`` flops that follow it. Yosys's ``fsm`` pass had taken ``relative_q`` for a state register and recoded it as 14 one-hot flops under the same name (synthesis log of r10: ``Found FSM state register kaunas_rcb.u_place.u_walk.relative_q``, ``Recoding FSM ... using `auto' encoding``). Sign-off's rtl check pairs a recoded machine on the synthesised netlist, which is why the preview passed, but not once the flops are scan flops with an inverted output. The 92 unpaired RTL registers were a second effect: the floorplan step's ``eliminate_dead_logic`` removes flops that drive nothing, such as the bits of the DMRS masks above each length, which the check lists as notes and does not fail. From commit ``1afe4fd`` synthesis leaves ``fsm`` out, so every register keeps its RTL encoding. A preview of the rtl check on r11's placed database (scan flops swapped and stitched) passed 6 of 6 items in 97 s, with no unpaired register and no point left to random runs.

Clock-pin slew. The ECO now gives each group of late port registers a copy of its leaf buffer on the leaf buffer's input net (``flow/port_lift.tcl``), instead of moving the pins onto that net.

Slack. Setup repair in the ECO aims at 12 ps (``flow/eco.tcl``), since r10's whole-block reroute moved setup by -6.5 ps. On r10 this cost 23 resized cells; a hold margin of 16 ps would have cost 5,461 hold buffers, so hold keeps the flow's 10 ps. A new stage after the ECO route, ``flow/eco_vt.tcl``, swaps the Vt flavour of cells on the paths that the new wires left below 2 ps: faster on setup paths, slower on hold paths, each swap kept only if its endpoint improves and the other kind of slack through the cell stays at its margin. The kit's LVT, RVT and SLVT views of a cell have the same size and pins and differ only in their Vt layers (checked on the LEF of NAND2x2 and HB1xp67), so the routed wires stay as they are; the stage stops if any cell moved, appeared or changed size. The resizer's own Vt move (``repair_timing -sequence vt_swap``) stopped with signal 11 in the global router's callbacks on the routed database, so the stage swaps with ``swapMaster``. On r10's routed database it took setup from -0.24 to +4.4 ps with 7 swaps and hold from -1.2 to +2.5 ps with one (two-corner session).

Timing models. ``ldpc_req_ready`` was driven by a repair buffer 110.2 um from its pin in r10, and the models leave out the wire from the driver to the pin. The ECO puts a buffer at the pin of every output driven from more than 40 um, the wire that the tolerance allows (``flow/port_buffers.tcl``). On r10's routed database this was ``ldpc_req_ready`` alone; 32 more outputs had drivers 21 to 35 um away.

Stages and sign-off of r11
--------------------------

``make signoff SIGNOFF_ARGS=--record`` started in a fresh clone at commit ``1afe4fd`` with an empty build folder. The clone was brought to ``3d96a13`` while routing ran (two fixes of the Vt-swap stage, whose stage had not started), and to ``ab1e548`` after the first sign-off (below). Each time only the files of stages that had not run yet, or that were rebuilt, changed, and the stamps rebuild a stage by the content of its inputs, so the results are those of a clean checkout of ``ab1e548``.

.. list-table::
   :header-rows: 1

   * - stage
     - r11
   * - synthesis
     - 115,115 cells, 17,461 flops (21 fewer than r10: ``relative_q`` keeps 4 bits), 19,821.1 um2 with macros
   * - scan
     - chain 0 on hclk with 1,511 flops, chains 1 to 14 with 1,046 and chain 15 with 1,040 on clk
   * - clock tree
     - 30 early port registers on 4 leaf nets got 4 delay cells, 911 hold buffers (2,165 in r10)
   * - global route
     - no overflow, setup +5.1 ps and hold +10.0 ps (flow, two corners), 30 slew buffers and 222 hold buffers
   * - detailed route
     - 0 violations after 57 minutes, 41.3 GB at 8 threads
   * - ECO
     - before: setup +1.7 ps, hold -0.1 ps; one output buffer (``ldpc_req_ready``, 101.3 um), 3 late port registers behind 2 new clock buffers, 31 slew buffers, 6 resized for setup (+12.2 ps), 157 hold buffers (+10.0 ps), 191 new cells and 401 nets to reroute
   * - ECO route
     - every signal net again, 0 violations after about 60 minutes
   * - Vt swaps
     - setup +8.0 ps and hold +8.5 ps after the route (two corners), so no swap was made
   * - final
     - 117,183 cells, 48.39% of the core for logic, flops, clock gates and macros (``scripts/clock_report.py``)

The first sign-off failed routing, drc and lvs, and listed rtl, slack and clock-pin slew as pending rows that no longer fail::

    fail gds/wires: 14 wires, vias or pins of the database are missing from the GDS: on M2 at 80.934 24.183 um, ...
    fail rules/Corner_Spacing/M3: 8583 in .../routing/violations.txt ...
    fail rule/V1.M2.EN.2: 27952 of 'enclosure of V1 by M2 on one side : 5nm' ...

The Vt-swap stage had extracted parasitics in the session that then wrote the routed database, and extraction drops the router's patches. The rerouted database's DEF held 211,793 patch rectangles and the final one 508. From commit ``71836cb`` the extraction runs in a session of its own that writes only the SPEF (``flow/eco_extract.tcl``), and the final DEF again holds 211,793. The second sign-off, on the rebuilt final database, ended ``SIGNOFF OPEN``: 27 checks pass and clocks is open on one port register::

    port_skew/func/SS/clk fail 0.074228 ns (at most 0.05), u_store.g_bank[3].u_bank.sum_byte[1]$_DFF_P_/CLK at 0.4864, mean 0.4122; 1 of 1369 port registers over
    port_skew/func/TT/clk fail 0.051795 ns (at most 0.05), ... at 0.359, mean 0.3072
    port_skew/func/FF/clk pass 0.039885 ns (at most 0.05)
    SIGNOFF OPEN kaunas_rcb (not signed off): 27 passed; open: clocks

``sum_byte[1]`` of bank 3 is the last flop of scan chain 15, so sign-off counts it as a port register through ``scan_out[15]``, and it is on bank 3's gated branch. At SS its clock gate's output arrives at 452.2 ps (late arrival, flat timing of the final netlist), because the tree builder put three delay buffers ahead of the gate, and the branch's buffers then take the leaves to about 527 ps. The ECO gave the register a copy of its leaf buffer on the branch's first net, the highest place below the gate, and that brought it to 486.4 ps against the mean of 412.2 ps. A stitching that ends chain 15 on a flop of an early branch, or a clock gate of its own ahead of the delay buffers, would reach the window, and either needs a new placement or tree and route. It stays in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - sign-off item
     - r10
     - r11
   * - setup, func, SS
     - -0.24 ps on 2 endpoints
     - +7.98 ps
   * - hold, FF, func and shift
     - -1.2 ps on 1 endpoint
     - +4.3 ps
   * - clock-pin slew, TT
     - 114.2 ps on 20 pins (limit 60)
     - 44.9 ps
   * - port-register skew, clk, SS and TT
     - 38.5 ps, within 50
     - 74.2 ps and 51.8 ps on 1 register
   * - rtl
     - 5 registers differ, 92 unpaired
     - 6 of 6 items proved
   * - DRC, LVS, routing
     - clean
     - clean
   * - static IR drop, VDD
     - 2.56%
     - 2.56%
   * - power (workload)
     - 167.5 mW
     - 167.4 mW

``make signoff`` ended ``10 passed, 1 failed``, the failure being the sign-off verdict. The own checks on the final layout all pass (48 minutes for the rerun from the extraction session on):

* Scan shift through all 16 chains, SLVT share 0.97% of 117,183 cells, pin order and scan targets, LEF pins, the clock report and the four-state check.
* The timing models at SS, TT and FF. Every arc is within its tolerance, and the worst output arc is 1.43 ps off (``ldpc_data[89]``, tolerance 2.5 ps). In r10 two LDPC arcs were off by 4.6 to 5.1 ps.
* The latency table, with 9 cycles on all 20 banks and drains of 7 and 3 cycles, on the RTL and the hand-off netlist.

``signoff run signoff/kaunas_rcb.toml --release`` on the same build ended ``SIGNOFF FAIL``. 28 checks pass (record among them, against ``runs/signoff.csv``) and clocks fails, since the release bars allow no open item::

    fail port_skew/func/SS/clk: 0.074228 ns (at most 0.05), u_store.g_bank[3].u_bank.sum_byte[1]$_DFF_P_/CLK at 0.4864, mean 0.4122; 1 of 1369 port registers over
    SIGNOFF FAIL kaunas_rcb (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

.. figure:: img/final_r11.png
   :width: 100%

   Run r11, final layout.

Run r12: scan chain ends
------------------------

r11's one open item was a scan port register. The last flop of chain 15, ``u_store.g_bank[3].u_bank.sum_byte[1]``, sat on bank 3's gated branch, and the tree reaches a branch behind a clock gate where it puts the gate. The ECO's lift can only move a register up to the first net below its gate, so no later step could bring it into the window. Of the 17,195 flops, 10,915 are behind a clock gate, and the serpentine takes no account of that at a chain's ends.

From commit ``037a42b`` the stitching (``flow/place.tcl``) starts and ends every chain on a flop that no clock gate drives. Where the serpentine's end is gated, or is a first synchroniser stage at a chain's end, the nearest ungated flop of the same domain that is not already an end is moved there, out of its own chain if need be. The functional port registers are not moved. The stitching stops with an error if an end is still gated, and a copy without the end selection made it stop (``runs/own_checks.rst``). In r12 it replaced 22 ends, 2 on ``hclk`` and 20 on ``clk``. The gated flops are found once from the clock gates' outputs, because a first version that read each flop's clock net for its driver took 9 minutes on the placed database.

Stages and sign-off of r12
--------------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone at 8 threads. Its build folder started with r11's synthesis and floorplan results and their content stamps, since no input of those stages has changed since ``ab1e548``, so placement was the first stage to run. The clone was made at ``037a42b`` and brought to ``a75eab9`` (``VERSION`` 1.1) while placement ran, to ``d9e563c`` before the Vt-swap stage ran again (below), and to ``5eca4b6`` (pending list) before the sign-off run. Stages rebuild by the content of their inputs, so the results are those of a clean checkout of ``5eca4b6``, whose commit the views name.

.. list-table::
   :header-rows: 1

   * - stage
     - r11
     - r12
   * - scan
     - chain 0 with 1,511 flops, chains 1 to 14 with 1,046 and chain 15 with 1,040
     - chain 0 with 1,511 flops, chains on ``clk`` with 1,039 to 1,048, every end ungated
   * - clock tree
     - 4 delay cells for 30 early port registers, 911 hold buffers
     - 7 delay cells for 43 early port registers, 1,972 hold buffers
   * - global route
     - no overflow, setup +5.1 ps, hold +10.0 ps
     - no overflow, setup +5.1 ps, hold +10.0 ps, 29 slew buffers and 156 hold buffers
   * - detailed route
     - 0 violations, 57 minutes, 41.3 GB
     - 0 violations, 51 minutes, 41.3 GB
   * - ECO
     - before: setup +1.7 ps, hold -0.1 ps; 3 late port registers lifted, 191 new cells
     - before: setup -5.9 ps, hold +4.6 ps; output buffer on ``ldpc_req_ready`` (101.3 um), 61 late port registers lifted behind 10 new clock buffers, 26 slew buffers, 4 cells resized for setup (+12.2 ps), 189 hold buffers (+10.0 ps), 226 new cells and 462 nets to reroute
   * - ECO route
     - 0 violations after about 60 minutes
     - 0 violations after 47 minutes, 40.6 GB
   * - Vt swaps
     - setup +8.0 ps after the route, no swap
     - setup -14.3 ps after the route, 39 swaps on 38 cells, then +4.8 ps (hold +8.3 ps)
   * - final
     - 117,183 cells, 48.39%
     - 117,106 cells, 48.40% (``scripts/clock_report.py``)

The whole-block reroute took 26.5 ps of setup this time (+12.2 to -14.3 ps in the flow's two-corner reading), against 4 ps in r11. The Vt stage took it back with faster flavours alone, which is what it was written for. Its first run printed ``Vt swap after: setup -855.0 ps``, read from the timer's running worst slack, while the report written beside it showed +4.8 ps. A fresh session on the written database read +4.76 ps and hold +8.31 ps, so the swaps were sound and the summary was stale. From commit ``d9e563c`` the summary takes the worst path of the reports' own search. We stopped the first ``make signoff`` while it wrote the views, and started it again. The stage ran again and wrote a bit-identical database (sha1 ``c234207404``), and the later stages were rebuilt from it.

A clocks-only preview (``signoff run --only clocks``, 10 minutes) on the first final database showed the port window met at every corner, and failed only because the pending rows for it no longer matched a failure. The rows were removed before the full run. The sign-off run (17 minutes) ended::

    PASS  slack        36 of 36 items passed, 536 s
    PASS  clocks       16 of 16 items passed, 1010 s
    SIGNOFF PASS kaunas_rcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - sign-off item
     - r11
     - r12
   * - setup, func, SS
     - +7.98 ps
     - +9.4 ps (``u_place.u_pos.s1_all`` to ``s2_lane_class[19]``)
   * - hold, FF, func and shift
     - +4.3 ps
     - +7.3 ps (``in_llr[124]`` to its lane register)
   * - port-register skew, clk, SS, TT, FF
     - 74.2, 51.8 and 39.9 ps (limit 50)
     - 47.1, 31.1 and 21.9 ps (``uci_data[53]``)
   * - port-register skew, hclk, SS
     - 20.6 ps (limit 125)
     - 21.0 ps
   * - clock-pin slew, TT
     - 44.9 ps
     - 52.9 ps (limit 60)
   * - rtl, equiv, gatesim, crossings
     - pass
     - pass
   * - DRC, LVS, routing
     - clean
     - clean
   * - static IR drop, VDD and VSS
     - 2.56% and 2.47%
     - 2.56% and 2.47%
   * - power (workload, TT)
     - 167.4 mW
     - 167.4 mW

Two figures pass with little room. The worst port register is 2.9 ps inside the 50 ps window at SS, and it is a functional one (the UCI output register of ``uci_data[53]``, 47.1 ps after the mean of 416.4 ps), which the ECO's lift left because the flow's two-corner timer read it inside its 30 ps window. Clock-pin slew rose from 44.9 to 52.9 ps with the 61 lifted registers, against 60 ps.

``make signoff`` ended ``11 passed, 0 failed`` in 42 minutes from the final database on (the flow, the views, the sign-off run and the own checks). The own checks on the final layout:

* Scan shift through all 16 chains in 1,639 cycles. Chains 0, 7 and 8 have odd lengths and invert, the rest do not.
* SLVT share 1.36% of 117,106 cells (0.97% in r11), pin order and scan targets, LEF pins, the clock report (48.40% of the core) and the four-state check.
* The timing models at SS, TT and FF, every arc within its tolerance. The worst output arc is 1.68 ps off (``ldpc_data[61]``, tolerance 2.5 ps).
* The latency table, with 9 cycles on all 20 banks and drains of 7 and 3 cycles, on the RTL and the hand-off netlist.

``signoff run signoff/kaunas_rcb.toml --release`` on the same build (21 minutes) ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kaunas_rcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This closes the port-register skew of r11, the last open item of the closure.

.. figure:: img/final_r12.png
   :width: 100%

   Run r12, final layout.
