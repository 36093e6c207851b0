Speed grade 1100 MHz
====================

The grade is release 1.2 with ``clk`` at 909 ps on the released footprint (Specification, Speed grade 1100 MHz). Its flow is the release's stages under ``flow/config_1100.mk`` in the flow variant ``g1100``, started by ``make grade-place`` and the other ``grade-*`` targets, and it synthesises the patched copy of the RTL with ABC's delay target at 909 ps. Every run here used 8 threads. Release 1.1's and 1.2's inputs are unchanged by the grade: at ``bffdcdb``, ``git diff 1d59c01`` over ``rtl/``, ``tb/``, ``eco/``, ``design.json``, ``flow/constraints/kaunas_rcb.sdc``, ``flow/config.mk``, ``flow/kaunas_rcb.pins``, ``flow/views.mk``, every flow script that the release runs and the release's sign-off configurations is empty, and the Makefile only gains the line that includes ``flow/grade.mk``. ``scripts/signoff.sh``, ``scripts/ci.sh`` and ``scripts/clock_report.py`` changed, to run the grade beside the release, without changing what they run for it.

Run g0: release 1.2 timed at 909 ps
-----------------------------------

Run r13's routed database of release 1.2 was timed in func mode at SS with its sign-off parasitics under the grade's constraints (``scripts/grade_endpoints.tcl``), and ``scripts/grade_endpoints.py`` groups every endpoint below +91 ps by unit and path class. The whole list is ``runs/grade/g0_endpoints.tsv`` and the grouping ``runs/grade/g0_classes.txt``, both written by that script. The same run under the release's constraints gives the sign-off figure of r13 (worst +9.4 ps, TNS 0), which checks the set-up.

::

    4042 endpoints below 91 ps, 2038 of them below 0
    endpoints below 0 worst ps  unit                  class                   worst startpoint
          351     309    -81.6  u_place.u_pos         register to register    u_place.u_pos.s1_all$_DFFE_PP_/QN
          208     207    -78.3  u_place.g_lane[*]     register to register    u_place.u_pos.s2_lane_row[31]$_DFF_P_/QN
          211     155    -76.2  u_rep_sched           register to register    u_rep_sched.slot[0]$_SDFFE_PP0P_/QN
          410     186    -74.8  u_place.u_addr        register to register    u_place.u_pos.s2_ulsch_moved[3]$_DFFE_PP_/QN
          437     243    -73.0  u_place               input port in_valid     in_valid
          128     117    -71.3  (top)                 input port ldpc_ready   ldpc_ready
          424     318    -68.0  u_rep_sched.g_entry[*] input port in_valid    in_valid
          679     251    -66.9  u_store.u_uci         register to register    u_store.u_uci.want[0]$_SDFFE_PN0P_/QN
           64      58    -55.6  (top)                 input port uci_ready    uci_ready
            4       4    -45.3  u_rep_sched.g_entry[*] clock-gate enable      u_core_reset.stage3_n$_DFF_P_/QN
          405      90    -43.6  u_store.u_xbar        register to register    u_store.u_xbar.want[6]$_SDFFE_PN0P_/QN
            1       1    -19.6  u_core_ctrl.u_cfg_gate clock-gate enable      u_store.g_bank[0].u_bank.sum_valid$_SDFF_PN0_/QN

    ports worst ps  output           worst startpoint
        1    -36.2  uci_valid        u_core_reset.stage2_n$_DFF_P_/QN
        1      0.3  uci_last         u_core_reset.stage2_n$_DFF_P_/QN
        1     20.4  ldpc_last        u_core_reset.stage2_n$_DFF_P_/QN
      128    116.6  ldpc_data        ldpc_data[39]$_DFFE_PP_/QN
       64    154.9  uci_data         uci_data[62]$_DFFE_PP_/QN

Every endpoint within 91 ps at 1.0 GHz fails at 909 ps, as expected, since the period is 91 ps shorter. The data outputs keep room in flat timing: ``uci_data`` has +154.9 ps and ``ldpc_data`` +116.6 ps. The outputs that fail are the stream valids and lasts, which the second stage of the core reset synchroniser masks (``uci_valid`` -36.2 ps). The LDPC and UCI ready inputs reach the enables of the output registers (-71.3 and -55.6 ps), and the clock-gate enables come from the core reset synchroniser and from the banks' ``sum_valid`` through the configuration gate.

The plan by class:

.. list-table::
   :header-rows: 1

   * - class
     - worst in g0 (ps)
     - means
   * - position generator to lanes and address lane
     - -81.6
     - placement and repair at 909 ps with SLVT; an RTL split of the lane fan-out only if the placed report still shows it
   * - scheduler
     - -76.2
     - placement and repair at 909 ps
   * - ``in_valid``, ``ldpc_ready`` and ``uci_ready`` into registers
     - -73.0
     - repair at 909 ps, the registers placed at their pins by timing-driven placement
   * - clock-gate enables
     - -45.3
     - gates clocked later: large gates split into copies that each drive a group of nearby registers (``flow/gate_split.tcl``)
   * - stream valids and lasts from the reset synchroniser
     - -36.2
     - repair at 909 ps; read again after the tree
   * - UCI path and crossbar
     - -66.9
     - placement and repair at 909 ps

Run g1: first placement
-----------------------

The grade's synthesis gave 114,500 cells, the number of the release's patched netlist (19,765 um2). Placement on the released floorplan, with the release's placement stage and its setup repair at 909 ps, came out nearly met (``build/g1100/place_timing.rpt``, ideal clocks)::

    setup, slow corner: WNS -4.4 ps, TNS -50.7 ps, 28 failing endpoints
           -4.4      6  u_rep_sched -> u_rep_sched
           -3.2      2  ports -> u_place
           -2.9      5  u_place.u_pos -> u_place.u_addr
           -2.3      9  u_place.u_pos -> u_place.g_lane[*].u_lane
           -2.0      2  u_core_ctrl -> u_place.g_lane[*].u_lane
    hold, fast corner: WNS -10.2 ps, TNS -2179.9 ps, 481 failing endpoints

The repair took the position generator, scheduler and input classes of g0 to within 5 ps with 112,757 placed cells, of which 0.20% are SLVT (``scripts/check_vt.py``). No RTL change is needed for them. Hold misses are all at the macros' inputs, which the tree step repairs as in the release.

Power grid
----------

The grade's IR limit is 2.4% (16.8 mV), and release 1.2's grid gave 17.9 mV on ``VDD`` at release power, with the worst drop at the UCI banks and the next at the UL-SCH banks. We compared grids with a drop analysis of our own in OpenROAD (``analyze_power_grid``) on r13's final database, with the grid removed and built again by each candidate script, the macros at r13's sign-off power times 1.1, the other cells at 33 mW spread by area, and sign-off's layer resistances. These are estimates for choosing a grid, not sign-off figures.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD (mV)
     - VSS (mV)
     - worst at
   * - release 1.2
     - 20.2
     - 19.4
     - UCI banks
   * - M8 at 10.8 um
     - 15.0
     - 14.1
     - UCI banks
   * - M8 at 10.8 um and M7 at 5.4 um everywhere
     - 9.6
     - 9.0
     - UCI banks
   * - M8 at 10.8 um and M7 at 5.4 um over the UCI banks (``flow/pdn_1100.tcl``)
     - 12.4
     - 12.9
     - UL-SCH banks

The release's figure at the grade's power (about 17.9 x 1.12 = 20.0 mV) agrees with the estimate of 20.2 mV. M8 carries no signals, so its straps go to half the pitch everywhere, and the UCI banks get M7 straps between the core's. M7 at 5.4 um everywhere would take 40% of the top signal layer's tracks and is not used. The M9 straps and pins are the released ones, and the new M7 straps keep at least 72 nm from the other net's M7 shapes.

Run g2: first clock tree
------------------------

With the release's tree step, the configuration gate's enable missed by 95.5 ps after the tree and the repair stayed there through 2,800 iterations (run g2a, stopped). ``u_core_ctrl.u_cfg_gate`` drives 621 registers, and ``u_ldpc_gate`` 2,369 across the die, so the tree builder clocks such a gate 150 ps or more ahead of its registers. The enable of the configuration gate comes from the banks' ``sum_valid`` through ``quiet``. ``flow/gate_split.tcl`` now copies every gate with more than 128 registers, or with port registers among other registers, into gates of 66 to 78 registers each (19 gates, 84 copies), placed at their groups' centres, with the port registers in groups of their own. After the tree and the repair of ``flow/clock.tcl``, the flow's timer (placement parasitics) reads::

    worst slack max -45.4
    tns max -6889.1
    712 endpoints below 0
        119  -45.4  u_rep_sched.g_entry[*]  input port in_valid      (into the entry gates' enables)
        201  -41.3  u_place.u_addr          register to register     u_place.ncb_negative[1]
         43  -38.5  u_place.g_lane[*]       register to register     u_place.u_pos.s2_lane_row[0]
         93  -37.8  u_place.u_pos           register to register     u_place.u_pos.u_reserved.phase[9]

The data paths are the ones that met by 5 ps with ideal clocks. What the tree added is skew: the ``clk`` registers arrive between 400 and 519 ps at SS (mean 450.6 ps), and the worst paths launch at about 458 ps and capture at 377 ps, behind a lane-group gate. The entry gates of the scheduler are clocked 150 ps ahead of the mean, so ``in_valid`` has 262 ps to their enables (the ICG's setup is 67.6 ps at SS) and takes 308 ps.

Trials on this database, each in the flow's timer without a new repair:

.. list-table::
   :header-rows: 1

   * - trial
     - WNS (ps)
     - TNS (ps)
     - note
   * - as built
     - -45.4
     - -6,889
     - 
   * - every ICG swapped to SLVT
     - -53.6
     - -9,800
     - the gated registers come earlier
   * - delay cells ahead of gates whose registers are more than 15 ps ahead of the mean
     - -45.4
     - -6,274
     - 15 cells; the gated branches are balanced on average
   * - delay cells on leaf nets more than 20 ps ahead of the mean
     - -61.6
     - -12,889
     - 690 cells; the mean moves with them

Tree trials from the same placement without repair, at SS: the stock arguments and ``-balance_levels`` gave the same tree (arrivals 363 to 481 ps, 5th to 95th percentile 401 to 473 ps), clusters of 20 sinks within 40 um the same spread, and the tree without the gate split 411 to 515 ps (441 to 509 ps). None of these narrows the spread, so the next run repairs setup to a margin of 45 ps from placement on, the skew that the tree added, and builds the tree from SLVT buffers to shorten the insertion delay and the derated part of each path's clock.

Run g3: repair margin and SLVT clock buffers
--------------------------------------------

Run g3 differs from g2 in two settings of ``flow/config_1100.mk``: the tree is built from ``BUFx12_ASAP7_75t_SL``, and the repair after the tree works to a setup margin of 45 ps (the placement stage's repair takes no margin in the flow, so placement is as in g1). The insertion delay fell from 451 to 345 ps at SS, the spread from 400 to 519 ps to 317 to 401 ps, and the repair reached +4.0 ps before hold repair. After it (flow's timer, placement parasitics)::

    worst slack max -9.4
    tns max -174.2
    49 endpoints below 0
         20   -9.4  u_place.u_addr          register to register   u_place.ncb_negative[2]
          1   -7.0  u_store.u_drain         input port ldpc_ready  ldpc_ready
         21   -6.6  u_place.g_lane[*]       register to register   u_place.u_pos.s2_lane_row[9]
          5   -6.4  u_place.u_pos           register to register   u_place.s0_first_symbol
          2   -4.4  u_rep_sched.g_entry[*]  input port in_valid    in_valid

The outputs have room: ``ldpc_last`` +13.0 ps, ``uci_valid`` +17.7 ps, ``ldpc_data`` +103.7 ps and ``uci_data`` +216.3 ps. SLVT is 5.89% of 118,660 cells. The clock report (``scripts/clock_report.py`` with the grade's constraints, one corner a session) gives the port registers against the register mean:

.. list-table::
   :header-rows: 1

   * - registers
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``in_*``
     - -28.2 .. +35.7
     - -22.0 .. +23.1
     - -18.7 .. +16.6
   * - ``ldpc_*``
     - -14.8 .. +24.4
     - -11.7 .. +17.4
     - -11.4 .. +13.4
   * - ``uci_*``
     - -19.2 .. -2.8
     - -10.8 .. +2.4
     - -8.4 .. +5.4
   * - ``ahb_*`` (``hclk``)
     - -30.1 .. +6.2
     - -19.2 .. +4.5
     - -13.3 .. +3.6

The worst is an input register 35.7 ps after the mean at SS, 9.8 ps inside the 45.45 ps window. The UCI output registers, 47.0 ps late in release 1.2, now sit on gate copies of their own and land within 20 ps.

Global route of g3 routed every net with no overflow (M2 47.4%, M3 38.1%, M4 33.9% and M5 to M7 at 10% or less). The flow's repair at global route, with the 45 ps margin, went from -57.3 ps (global-route parasitics) to -10.8 ps, and the endpoints below 0 add up to -26.9 ps. We started the detailed route from there.

.. figure:: img/grade_g3_grt.png

   Run g3 after global route: the released floorplan with the grade's cells, 118,788 routed nets.

Detailed route and ECO of g3
----------------------------

The detailed route ended with 0 violations after eight passes in 56 minutes (42.1 GB). The ECO stage (``flow/eco.tcl``, the release's) timed the routed database with its own extraction at +4.9 ps in setup, found 2 endpoints below its 12 ps margin and repaired them to +13.0 ps, with 110 hold repairs. No port register needed a delay cell or a lift (``Port skew round 1: 2867 port registers, 0 early on 0 leaf nets, 0 late``). The stage's route of every signal net along its guides (``flow/eco_route.tcl``) then ended with 0 violations after eight passes in 52 minutes (40.6 GB), and moved setup to -44.4 ps. The Vt-swap stage took that back by swapping 52 cells, with none moved (``5_5_eco_vt.log``)::

    Vt swap before: setup -44.4 ps, hold -6.7 ps
    Vt swap: 51 cells changed flavour (52 setup swaps, 1 hold swaps), none moved
    Vt swap after: setup -4.2 ps, hold -5.1 ps

The flow's timer leaves ``u_place.u_pos.s2_lane_row[24]`` to ``g_lane[8].u_lane.pos_q[9]`` at -4.2 ps, and a hold path of the UCI path's output words into a UCI bank's stations at -5.1 ps, with no cell left to swap on either.

Sign-off of g3
--------------

``signoff run signoff/kaunas_rcb_1100.toml`` on g3's final database (the grade's flow at commit ``ea9a458`` with ``scripts/signoff.sh`` and ``flow/grade.mk`` as committed after it, built in a build folder that held the earlier g runs) passed 27 checks and failed two, slack and record (``build/signoff-logs/grade/signoff.log``)::

    FAIL  slack        29 of 36 items passed, 562 s
    PASS  clocks       16 of 16 items passed, 844 s
    PASS  ir           2 of 2 items passed, 891 s
    figures: ... power_mw=185.83 period_ns=0.909 setup_slack_ns=-0.004223 hold_slack_ns=-0.00513 ...
    SIGNOFF FAIL kaunas_rcb_1100 (not signed off): 27 passed; failed: slack, record; ...

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.2 (r13) at 1.0 GHz
     - grade g3 at 909 ps
   * - setup WNS at SS
     - 0
     - +9.4 ps
     - -4.2 ps, one endpoint (``u_pos.s2_lane_row[24]`` to ``g_lane[8].u_lane.pos_q[9]``)
   * - hold WNS
     - 0
     - +6.6 ps at FF
     - -5.1 ps at FF (-1.2 ps at SS), one endpoint (``u_uci.g_word[0].out_data[52]`` to ``g_bank[0].u_bank.station_data[52]``)
   * - port register from the ``clk`` mean, SS / TT / FF
     - 50 ps, 45.45 ps for the grade
     - 47.0 / 31.1 / 21.9 ps
     - 34.2 / 21.6 / 19.9 ps
   * - clock-pin slew at TT
     - 60 ps
     - 52.9 ps
     - 44.3 ps
   * - static IR drop, VDD / VSS
     - 3%, 2.4% for the grade
     - 2.56% / 2.47%
     - 1.77% (12.4 mV) / 1.84% (12.9 mV), at UL-SCH banks 15 and 13
   * - power, workload at TT
     - estimate
     - 167.4 mW
     - 185.8 mW
   * - lane rate, write and drain latency
     - 980, 9, 8
     - 1000, 9, 7
     - 1000, 9, 7
   * - SLVT share
     - 28%
     - 1.36%
     - 7.64% of 119,245 cells

The drop analysis of our own had estimated 12.4 and 12.9 mV for this grid. The record check fails because ``runs/signoff.csv`` has no figures of the grade yet, which only a release run writes. Both failures stand in ``signoff/pending``. DRC, LVS, routing, equiv, rtl, crossings, bench, coverage, mutants, gatesim, electrical, sdc, constrained and the goals pass.

The two misses are what the ECO stage's whole-block route left after the Vt swaps had no cell left to swap. The next step is a repair stage on the routed database that sizes or buffers these two paths and routes only the nets it changes, as the functional ECO of release 1.2 does.

Own checks on g3's final database and views, run by hand in the order of ``scripts/signoff.sh``, with the logs in ``build/signoff-logs/grade``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through every chain (``scripts/scan_shift.py`` on ``6_final.v``)
     - PASS, chain 0 1,511 ``hclk`` flops, chains 1 to 15 1,039 to 1,049 ``clk`` flops
   * - SLVT share (``scripts/check_vt.py``)
     - PASS, 7.64% of 119,245 cells
   * - pin order and scan targets (``scripts/check_floorplan.py``)
     - PASS, 0 failed
   * - clock report with the grade's constraints (``scripts/clock_report.py``)
     - PASS; ``clk`` registers 297.1 to 372.0 ps at SS (mean 322.8 ps), 165 clock gates
   * - views present and LEF against the database (``make grade-views``)
     - PASS, 11 views, 0 pin faults
   * - LEF size and pins against release 1.2's abstract (``scripts/compare_lef_pins.py``)
     - PASS, 496 pins equal; seen failing on a pin moved by one track and on a renamed pin
   * - four-state check on the patched RTL (``scripts/xcheck.sh``)
     - PASS
   * - timing models against flat timing at SS, TT and FF (``make views-timing``)
     - PASS, 0 failures; worst output arc 1.71 ps short of flat timing (``ldpc_data[78]``, SS)
   * - latency table on the RTL and the grade's netlist (``make views-latency``)
     - PASS, every bank 9 cycles, drains 7 (LDPC) and 3 (UCI) on both

.. figure:: img/grade_g3_final.png

   Run g3, final layout with its wires.

These checks ran by hand, not in one ``make signoff`` run, and the views carry ``commit 4e43786 with changes`` because the records were not committed when they were written. A first run of the latency table beside the timing models failed on a stamp file that both makes wrote at once (``rm: cannot remove 'build/flow/stamps/rtl/rcb_pkg.sv.sha1.new'``); run alone it passed. ``make signoff`` runs them one after the other.

A run of ``signoff run signoff/kaunas_rcb_1100.toml --only lock,slack,record`` with the two pending rows ends ``SIGNOFF PARTIAL`` with slack and record open.

Repair on the routed database (trials g4a to g4c)
-------------------------------------------------

The trials started from g3's databases, at ``0539893`` and ``07eaa73`` (``flow/grade.mk`` and the new ``flow/grade_repair.tcl``), each stage at 8 threads.

Trial g4a routed only the 381 nets that the release ECO's repair had changed, beside the detailed route's wires (``flow/eco_patch_route.tcl``), in place of the whole-block route. Its first attempt passed 20% of the router's first pass with 0 violations, then counted 1,556,251 at 30% and 4,023,761 at 100% (44 GB), reported 15,999 kept nets whose pins the kept wires did not reach (``pin not visited``), none of them among the 381, and stopped on signal 11. We did not find the cause. The same script had routed 16 to 23 nets of release 1.2's ECO beside wires from the whole-block route; the wires here came from the flow's detailed route. The whole-block route stays as the first round.

Trial g4b added a repair stage after the Vt swaps, in a folder of its own (flow variant ``g1100r``): ``repair_timing`` for setup and hold below 5 ps on the extracted parasitics, then the incremental route of the changed nets, the release ECO's extraction and Vt swaps again, and the final stages. Its first buffering move stopped with RSZ-0074 (the global route of a net that the release ECO had changed reached 1 of its 4 pins), so setup repair ran without buffering. It swapped pins on 11 cells, sized 1 up, changed 1 Vt and added 1 hold buffer: 26 nets to route, estimated setup +7.2 ps and hold +6.8 ps. The route's second attempt ended with 0 violations and then stopped on ``the design has unrouted nets``: four nets had lost their wires in the repair with their pins unchanged. The stage now routes every net without wires. With those (30 nets, two attempts, the first stopped by DRT-1231 on ``u_ahb_regs.g_word[14].g_stored.value[13]``'s SE pin), the routed and extracted database read setup -3.3 ps and hold +6.8 ps. The pin swaps had gained 0.9 ps of the estimated 11.4 ps.

A probe on that database swapped cells one at a time and read the slack of the two endpoints below 0 (``pos_q[9]`` and ``pos_q[12]`` of lane 8)::

    base                                     -3.3   -1.9
    pos_q[9] register, LVT to SLVT           +1.1   -1.9
    pos_q[12] register, LVT to SLVT          +1.1   +0.9
    _134664_ OR5x1 to OR5x2 (SLVT)           -4.6   -4.8
    _134685_ OR5x1 to OR5x2 (SLVT)          -13.2  -13.3

The release's Vt swaps change the cells that drive a path, not the register at its end, and the path's gates are all SLVT already; larger gates load the path more than they speed it. Trial g4c therefore swaps the register at the end of each setup path below 10 ps to SLVT, if no hold path through it falls below the hold margin, and repairs only hold with ``repair_timing``. No setup move that takes a wire off a net is made, since the estimate of such moves was 10.5 ps too good in g4b. On g3's database::

    Repair before: setup -4.2 ps (2 endpoints below 5 ps), hold -5.1 ps (1 endpoints below 5 ps)
    Repair: u_place.g_lane[8].u_lane.pos_q[12]$_SDFF_PP0_ to SLVT, setup 2.0 to 6.8 ps, hold 38.8 to 31.0 ps
    Repair: u_place.g_lane[8].u_lane.pos_q[9]$_DFF_P_ to SLVT, setup -4.2 to 0.2 ps, hold 30.9 to 23.7 ps
    Repair edits: 1 new cells, 0 resized or moved, 2 Vt changes, 0 removed, 2 nets to route (0 of them without wires but with the same pins)
    Repair after: setup 0.2 ps (1 endpoints below 5 ps), hold 6.8 ps (0 endpoints below 5 ps)

The route took two attempts: the first stopped on DRT-1231 at the SE pin of ``u_ahb_regs.g_word[14].g_stored.value[13]``, whose net the second routed too (3 nets, 0 violations after its fifth pass, 38.7 GB at most, about 13 minutes). The 355 kept clock nets got their rules and wires back unchanged. The release ECO's extraction and Vt swaps then read setup +0.2 ps and hold +6.8 ps, with nothing to swap. ``signoff run signoff/kaunas_rcb_1100.toml --only slack`` on the final database (``--out build/signoff-g4c``, a partial run and no sign-off)::

    PASS  slack        36 of 36 items passed, 229 s
    figures: period_ns=0.909 setup_slack_ns=0.000174 hold_slack_ns=0.005441

Setup passes by 0.17 ps on ``pos_q[9]`` of lane 8, the last endpoint of a path from the position generator whose launch clock arrives 116 ps after its capture clock. The other checks were not run on g4c; the release run below runs them all.

Release run r14
---------------

Run r14 is the release run of 1.3: ``make signoff LEVELS=grade SIGNOFF_ARGS=--record`` in a fresh clone of ``07eaa73``, with an empty build folder and an empty HOME, at 8 threads, in one piece (22:27 to 02:19 UTC, 3 hours 51 minutes). Release 1.1's and 1.2's inputs are unchanged at ``07eaa73`` (``git diff 1d59c01`` over them is empty, as at ``bffdcdb``), so r14 rebuilt neither; their figures stay those of r12 and r13.

Every stage up to the Vt swaps after the whole-block route gave g3's results again: the detailed route went through the same violation counts (40,851, 6,619, 5,171, 145, 11, 4, 4 and 0), the ECO read ``setup 4.9 ps, hold 3.1 ps`` before its repair, and the Vt swaps read ``setup -4.2 ps, hold -5.1 ps`` as in g3. The repair stage made g4c's edits again (2 registers to SLVT, 1 hold buffer, 2 nets to route), its route took the same two attempts, the first stopped by DRT-1231 on the same SE pin, and the extraction and Vt swaps read setup +0.2 ps and hold +6.8 ps. The final DEF and netlist of r14 equal g4c's byte for byte (compared with ``cmp``).

``signoff run signoff/kaunas_rcb_1100.toml --record`` on r14's final database, as ``make signoff`` runs it (``build/signoff-logs/grade/signoff.log`` in the clone)::

    PASS  slack        36 of 36 items passed, 491 s
    PASS  clocks       16 of 16 items passed, 833 s
    PASS  ir           2 of 2 items passed, 669 s
    PASS  drc          3 of 3 items passed, 768 s
    PASS  routing      6 of 6 items passed, 1132 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=185.83 period_ns=0.909 setup_slack_ns=0.000174 hold_slack_ns=0.005441 ...
    SIGNOFF PASS kaunas_rcb_1100: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check reads the locked files beside the project, which a clone under ``/var/cache`` does not have, so it was not applicable there; ``signoff run signoff/kaunas_rcb_1100.toml --only lock`` in the working tree, whose build inputs are those of ``07eaa73``, passes (3 of 3 items, 0 of 18 locked files missing or changed). ``signoff run signoff/kaunas_rcb_1100.toml --release`` on r14's build (``--out build/signoff/kaunas_rcb_1100_release``, 8 threads) then ended ``PASS  record  19 of 19 items passed`` and ``SIGNOFF PASS kaunas_rcb_1100: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - r14
   * - setup WNS at SS
     - 0
     - +0.17 ps, ``u_pos.s2_lane_row[24]`` to ``g_lane[8].u_lane.pos_q[9]``
   * - hold WNS, SS / TT / FF
     - 0
     - +16.3 / +14.5 / +5.4 ps; at FF ``in_llr[50]`` to ``u_place.s0_lane_llr[50]``
   * - output setup at SS
     - 0
     - +33.5 ps (``ldpc_last``, from the core reset synchroniser)
   * - port register from the ``clk`` mean, SS / TT / FF
     - 45.45 ps
     - 34.2 / 21.6 / 19.9 ps; ``hclk`` 29.1 ps (limit 125)
   * - clock-pin slew at TT
     - 60 ps
     - 44.3 ps
   * - static IR drop, VDD / VSS
     - 2.4%
     - 1.77% (12.4 mV) / 1.84% (12.9 mV), at UL-SCH banks 15 and 13
   * - power, workload at TT
     - estimate
     - 185.8 mW
   * - lane rate, write and drain latency
     - 980, 9, 8
     - 1000, 9, 7
   * - cells
     - 150,000 (sign-off size)
     - 114,480 after synthesis, 119,246 placed, 16,610 um2

Own checks of r14, run by ``make signoff LEVELS=grade`` after the sign-off run, on the final database and the views in ``build/views-1100`` (logs in ``build/signoff-logs/grade`` of the clone):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through every chain (``scripts/scan_shift.py`` on ``6_final.v``)
     - PASS, chain 0 1,511 ``hclk`` flops, chains 1 to 15 1,039 to 1,049 ``clk`` flops
   * - SLVT share (``scripts/check_vt.py``)
     - PASS, 7.65% of 119,246 cells
   * - pin order and scan targets (``scripts/check_floorplan.py``)
     - PASS
   * - clock report with the grade's constraints (``scripts/clock_report.py``)
     - PASS; ``clk`` registers 297.1 to 372.0 ps at SS (mean 322.8 ps), 246.4 ps at TT, 203.9 ps at FF
   * - views present and readable, LEF against the database (``scripts/check_views.py``, ``scripts/check_lef_pins.py``)
     - PASS; ``VERSION``: ``1.3 speed grade 1100 MHz, level kaunas_rcb_1100``, ``commit 07eaa7396a8ef745c97ee7c6582ac813fb895559``
   * - timing models against flat timing at SS, TT and FF (``make views-timing``)
     - PASS, 0 failures at slow, typical and fast
   * - latency table on the RTL and the grade's netlist (``make views-latency``)
     - PASS, every bank 9 cycles, drains 7 (LDPC) and 3 (UCI)
   * - LEF size and pins against release 1.2's abstract (``scripts/compare_lef_pins.py``)
     - PASS, size and pins equal
   * - four-state check on the patched RTL (``scripts/xcheck.sh``)
     - PASS

``make signoff`` ended ``12 passed, 0 failed``.

.. figure:: img/grade_r14_final.png

   Run r14, release 1.3: final layout with its wires, drawn by ``flow/picture.tcl``.

CI
--

``.ci/run`` in fresh clones of ``ea9a458`` and ``aa50c5f`` with an empty build folder and HOME passed both times: 18 passed, 0 failed, in about 14 minutes, with the grade's lock, design and bench at 909 ps among them (``design 14 of 14``, ``bench 16 of 16``). ``07eaa73``, the build inputs of r14, passed the same way in 16 minutes, run beside r14's repair route. The grade's flow to placement is not in CI: placement alone took about 7 minutes, and CI is at 14 minutes without it. ``make signoff`` builds the grade from synthesis.

Release 1.4: mends of the LDPC drain and of scan_en, run r15
------------------------------------------------------------

Release 1.4 is the grade with three faults of release 1.3 mended (Releases, Faults found after hand-off): the LDPC drain's length when a request is taken on the edge that takes its context's commit, the filler positions and positions at and above NCB after a retransmission with other bounds, and ``scan_en`` without an input delay in the flow mode. The mends change what is laid out, so the grade is laid out again from synthesis.

Sources and tests
~~~~~~~~~~~~~~~~~

The grade now synthesises its own copy of the RTL, ``build/g1100/src``: the ECO's patched copy with the patches in ``grade/`` applied on top (``flow/grade.mk``, target ``grade-sources``). Releases 1.1 and 1.2 keep their sources: ``git diff 1d59c01`` over ``rtl/``, ``tb/``, ``eco/``, ``design.json``, the release's constraints, settings, pin file, view rules, sign-off configurations and every flow script that the release runs is empty, and the Makefile only gains the line that includes ``flow/grade.mk``, as at ``07eaa73``. ``tests/`` gains three generated cases and their generator, which no run of release 1.1 or 1.2 names.

* ``grade/drain_length.patch``: a drain that waited for its context takes its length from ``drain_cfg`` of its context when it issues its first beat, as the UCI drain already did.
* ``grade/drain_mask.patch``: the core latches FILL_START and FILL_START + FILL_LEN with NCB when it takes a commit; the drain finds the lanes of each beat at filler positions or at and above NCB at edge 1 (three comparisons of the beat number with each bound's upper bits and a lane compare of its low four bits), carries them with the beat and clears them at the converge station. Latency is unchanged.
* ``grade/test_drain.patch``: two tests in the bench. ``drain_mask`` runs the generated case ``drain_mask`` (new data with NCB 1024 over every position, then a retransmission with NCB 300 and filler 40 to 99, and its drain against the model). ``drain_take`` runs the cases ``drain_take_up`` (NCB 64, then 8192) and ``drain_take_down`` (NCB 8192, then 404): before each request the first transmission is opened again and drained, the second is committed with new data, and the request is made 0 to 24 ``clk`` cycles after the COMMIT write completes, in three phases; each drain must equal the first drain of the case or the second, and the sweep must take one request on the commit's own edge (two requests on adjacent edges, the earlier giving the first drain and the later the second). The run ``+test=drain`` runs both. The grade's ``qm`` and ``split`` runs became one run, ``+test=cases +cases=qm,split,narrow``, which runs the same three cases with the same settings, so that the new run fits in sign-off's twelve.
* ``flow/constraints/kaunas_rcb_1100.sdc``: in the flow mode ``scan_en`` counts from the mean arrival of ``clk`` and, with ``-add_delay``, of ``hclk``, with the scan ports' budget; its setup stays out of repair. The RESETS comment now names the three-stage synchroniser.

``scripts/grade_bench.sh`` (in CI) builds the bench twice. On the ECO's RTL, without the mends, ``drain_take`` fails on its own check for both cases (``[drain_take_up phase 0 delay 6] ... request taken 6 clk edges after the COMMIT write gave 4 beats, ldpc_last on beat 4, neither the first drain (4 beats) nor the second (512 beats)``, and ``drain_take_down`` gave 512 beats where 512 of the first or 26 of the second were right), and ``drain_mask`` fails on the filler lanes of beat 2 (lanes 8 to 15 expected 00, seen the old sums). On the grade's RTL every one of the twelve runs passes, and so do ``drain_take`` and ``drain_mask`` alone. In every phase the commit was taken on the edge 6 ``clk`` edges after the COMMIT write completed, and the requests taken on edges 1 to 5 gave the first drain and those on edges 6 to 24 the second.

``signoff run signoff/kaunas_rcb_1100.toml --only design,bench,coverage,mutants`` on the grade's copy (``--out build/signoff/grade_fn``, 4 threads): design 14 of 14, bench 16 of 16, coverage 3 of 3, mutants 2 of 2 items passed; the one control survivor is mutant 93 of the UCI bank gate, which ``tb/formal/uci_gate_open.sby`` proves to change no output. ``.ci/run`` in fresh clones of ``add6ed2`` and ``988ab57`` with an empty build folder and HOME: 20 passed, 0 failed, in 36 minutes (2,173 s) and 30 minutes (1,796 s, beside r15's whole-block route); the grade's coverage and mutants and ``scripts/grade_bench.sh`` are new in it.

Run r15
~~~~~~~

Run r15 is the grade's flow (``make grade-final grade-views``) in a fresh clone of ``580a924``, whose layout inputs are those of the commits after it up to the repair stage, with an empty build folder and HOME, at 8 threads, started at 07:52 UTC.

* Synthesis: 114,723 cells (114,480 in r14).
* Clock tree: the same 19 gates split into 84 copies. The repair after the tree ended at -53.2 ps in setup with 336 endpoints below its margin, and hold repair then added 2,497 buffers for 2,535 endpoints (flow's timer, placement parasitics). The scan-enable network reaches 17,496 SE pins through 386 buffers and took 1 hold buffer.
* Global route: no overflow (M2 48.6%, M3 38.5%, M4 33.9%, M5 to M7 10.6% or less). The repair at global route went from -45.9 to -44.9 ps on ``u_store.u_drain.ldpc_credits[4]``, with 805 endpoints below its 45 ps margin.

With placement parasitics in func mode, the global-route database has 33 endpoints below zero, every one of them in ``u_store.u_drain`` and every worst path from the input ``ldpc_req_ctx`` (worst -73.5 ps at ``ldpc_credits[3]``). The input's buffer (``input1046``) stands at (74.6, 92.3) um, 137.9 um from its pin on the south edge, beside the drain's request registers in the middle of the die, so the wire from the pin hangs on the constraints' outside driver: 108.9 ps with a 152.7 ps slew at the buffer's input. The registers' clock arrives 322 ps after the source, against a mean of 372 ps in the same estimate, which takes 50 ps more off the input's budget. ``ldpc_req_valid``'s buffer stands 130.2 um from its pin, with its worst path at -36.8 ps. Trials on the same database and estimate:

.. list-table::
   :header-rows: 1

   * - change
     - ``ldpc_req_ctx`` worst setup (ps)
     - ``ldpc_req_valid`` worst setup (ps)
   * - none
     - -73.5
     - -36.8
   * - the buffer moved to the pin
     - -35.4
     - +9.6
   * - the buffer moved halfway to its loads
     - -33.7
     - +4.5
   * - a new buffer at the pin and the old one halfway
     - -18.4
     - +18.8
   * - a new buffer at the pin's third and the old one at two thirds
     - -30.5
     - +5.0

The repair stage (``flow/grade_repair.tcl``) now gives every input whose worst setup path is below 10 ps and whose buffer stands more than 40 um from its pin a new buffer at the pin, and moves the old one halfway to its loads. The flow's own repairs cannot do this: the buffer is not a port buffer that ``flow/port_buffers.tcl`` moves, and no repair reached the port's wire in the repairs after the tree and at global route.

The detailed route ended with 0 violations after eight passes (39,504, 6,536, 5,007, then 202, 22, 1, 1 and 0; 794,729 um of wire), from 09:16 to 11:23 UTC, more than twice r14's 56 minutes. The release ECO (``flow/eco.tcl``) then read ``ECO before: setup -16.6 ps, hold 1.9 ps`` with its own extraction, the worst endpoint ``u_store.u_drain.ldpc_credits[3]``: extracted wires took the drain's paths from -73.5 ps in the placement estimate to -16.6 ps. Its repair, with a 12 ps margin, reached -9.1 ps on ``ldpc_credits[4]`` with 7 endpoints below the margin, and stopped there; its buffering of ``input1046``'s net failed (RSZ-0075). It added 160 hold buffers and 20 slew buffers: 180 new cells, 3 resized, 383 nets for the whole-block route, which started at 11:26.

The repair stage as changed was run once outside the run, on r15's routed database before the ECO and its extraction (``5_4_routed.odb`` and ``.spef`` as its input, in a scratch folder): ``Repair before: setup -16.6 ps``; ``ldpc_req_ctx`` got ``input_pin_buffer_0`` at its pin and ``input1046`` halfway (``ldpc_req_valid``'s worst path was above 10 ps with extracted wires, so it was left alone); 9 registers at the end of setup paths below 10 ps went to SLVT; 4 hold buffers; 11 nets to route. Its own ``after`` line, ``setup 10.5 ps``, does not count the three changed nets, which have no wires until the route, so it is not a figure of the result. The incremental route of those nets was not run outside the run, because the whole-block route of r15 took the machine's memory.

.. figure:: img/grade_r15_routed.png

   Run r15, release 1.4: the detailed route's database (``5_4_routed.odb``) with its wires, drawn by ``flow/picture.tcl``. The drain's request registers and ``input1046`` sit left of the centre, about 92 um above the south pins.

The whole-block route went through 40,147 violations after its first pass and 6,251 after its second, at the pace of the detailed route, and was in its third pass when the first session of r15 had to land. It was stopped then, with no database of its own written.

The next session went on in the same clone, build folder and HOME from the release ECO's database (``5_4_eco.odb``), with the clone moved to ``a7e3821`` and later to the commits below; make rebuilt no stage before the whole-block route, since no stage's inputs had changed in content.

* Whole-block route (``flow/eco_route.tcl``), 13:47 to 16:02 UTC: 0 violations after eight passes (40,147, 6,251, 4,961, 205, 24, 1, 1 and 0), 2 hours 7 minutes, 40.8 GB at most, 794,884 um of wire.
* Extraction and Vt swaps: ``Vt swap before: setup -21.1 ps, hold 0.9 ps``; no cell on the five paths under 2 ps could be swapped, and 2 hold swaps gave ``setup -21.1 ps, hold 4.9 ps``. The worst paths are the drain's request paths from ``ldpc_req_ctx`` again.
* Repair stage at ``a7e3821``: ``ldpc_req_ctx`` (-21.1 ps) and ``ldpc_req_valid`` (+9.1 ps) each got a buffer at the pin, one register went to SLVT and one hold buffer was added, and the stage then stopped on its own check, ``Repair: input_pin_buffer_2_net has no route guides``. The buffers were made before the incremental global route started, and that route routes again only the nets that its callbacks see changing. ``6ebff8d`` starts it before the input step.
* Repair stage at ``6ebff8d``: the same edits, 8 nets to route; the incremental route (``flow/eco_patch_route.tcl``) ended its first attempt with 0 violations (65 after its first pass) and stopped with ``ECO: the design has unrouted nets``. The stage's database had 13 nets with two pins or more and no wire (listed by a short OpenROAD script in a scratch folder): the 8 of the list and the 5 nets of ``u_store.u_drain.ldpc_credits[4]``, the register swapped to SLVT while the incremental global route ran, among them its clock leaf ``clknet_leaf_127_clk_regs``. The route's second attempt, which had the same list, was stopped. ``f625dae`` swaps the registers before that route starts, and routes any net that loses its wires in it.
* Repair stage at ``f625dae``, 17:15 UTC: ``Repair before: setup -21.1 ps (6 endpoints below 5 ps), hold 4.9 ps``. 13 registers at the end of paths below 10 ps went to SLVT, all of them in the drain (``ldpc_credits[4]`` -21.0 to -13.4 ps, ``ldpc_credits[3]`` -19.9 to -15.1 ps, ``next_left[13]`` -4.4 to +0.9 ps), which gave ``Repair registers: setup -15.1 ps``. ``ldpc_req_ctx`` (-15.1 ps, buffer 137.9 um from its pin) got ``input_pin_buffer_0`` at its pin and ``input1046`` halfway; ``ldpc_req_valid`` was above 10 ps and was left alone. One hold buffer; 2 new cells, 1 moved, 13 Vt changes, 5 nets to route, ``0 nets lost their wires in the incremental global route``.
* Incremental route: one attempt, 44 violations after its first pass and 0 after its second, 28 minutes, 39.2 GB at most; the 355 kept clock nets got their rules and wires back unchanged. 794,889 um of wire.
* Extraction and Vt swaps: ``Vt swap before: setup 2.2 ps, hold 8.3 ps``, nothing to swap.

.. figure:: img/grade_r15_final.png

   Run r15, release 1.4: the final layout (``6_final.odb``) with its wires, drawn by ``flow/picture.tcl``.

The flow's stages ended at 18:08 UTC. ``make signoff LEVELS=grade SIGNOFF_ARGS=--record`` then ran in the clone at ``f625dae`` (env with an empty HOME, 8 threads), which found the flow and views up to date and judged them (``build/signoff-logs/grade/signoff.log`` in the clone)::

    PASS  slack        36 of 36 items passed, 634 s
    PASS  clocks       16 of 16 items passed, 1174 s
    PASS  ir           2 of 2 items passed, 1102 s
    PASS  drc          3 of 3 items passed, 1265 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=186.2 period_ns=0.909 setup_slack_ns=0.005315 hold_slack_ns=0.008293 ...
    SIGNOFF PASS kaunas_rcb_1100: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Sign-off's worst paths: setup +5.3 ps at SS from ``ldpc_req_ctx`` to ``u_store.u_drain.ldpc_credits[3]`` (+107.2 ps at TT), hold +8.3 ps at FF from ``u_store.u_drain.next_left[13]`` to the scan input of ``u_core_ctrl.drain_cfg[215]`` (+16.3 ps at SS, on a lane register of the position generator). The flow's own view after the last Vt swaps read +2.2 ps and +8.3 ps. Clock-pin slew at TT is 55.4 ps of 60 (``u_place.u_addr.pointer[289]``), against 44.3 ps in r14; the worst ``clk`` port register is 29.0 ps from the mean at SS (limit 45.45 ps) and the worst ``hclk`` one 32.6 ps (limit 125 ps). ``clk``'s mean insertion at SS, TT and FF is 336.8, 257.5 and 213.4 ps (``scripts/clock_report.py``). 120,035 final cells, 7.05% SLVT. The scan chains shift through 1,511 flops on ``hclk`` and 1,050 to 1,057 on each ``clk`` chain.

Own checks of r15, run by ``make signoff LEVELS=grade`` after the sign-off run, on the final database and the views in ``build/views-1100`` (logs in ``build/signoff-logs/grade`` of the clone); it ended ``12 passed, 0 failed`` at 19:02 UTC:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through every chain (``scripts/scan_shift.py`` on ``6_final.v``)
     - PASS, chain 0 1,511 ``hclk`` flops, chains 1 to 15 1,050 to 1,057 ``clk`` flops
   * - SLVT share (``scripts/check_vt.py``)
     - PASS, 7.05% of 120,035 cells
   * - pin order and scan targets (``scripts/check_floorplan.py``)
     - PASS
   * - clock report with the grade's constraints (``scripts/clock_report.py``)
     - PASS; ``clk`` registers 302.0 to 412.9 ps at SS (mean 336.8 ps), mean 257.5 ps at TT, 213.4 ps at FF
   * - views present and readable, LEF against the database (``scripts/check_views.py``, ``scripts/check_lef_pins.py``)
     - PASS; ``VERSION``: ``1.4 speed grade 1100 MHz, level kaunas_rcb_1100``, ``commit f625dae7be135537da7fc32fb2646dd49e96ac85``
   * - timing models against flat timing at SS, TT and FF (``make views-timing``)
     - PASS, 0 failures at slow, typical and fast; worst output arc 1.39 ps short of flat timing (``ldpc_data[76]``, SS); ``clk`` tree in the model 273.2 to 411.9 ps at SS
   * - latency table on the RTL and the grade's netlist (``make views-latency``)
     - PASS, every bank 9 cycles, drains 7 (LDPC) and 3 (UCI)
   * - LEF size and pins against release 1.2's abstract (``scripts/compare_lef_pins.py``)
     - PASS, 496 of 496 pins, 0 faults
   * - four-state check on the grade's RTL (``scripts/xcheck.sh``)
     - PASS

``signoff run signoff/kaunas_rcb_1100.toml --only lock`` in the working tree at ``f625dae`` (``--out build/signoff/lock_1100``) passes, 3 of 3 items. ``signoff run signoff/kaunas_rcb_1100.toml --release`` on r15's build in the clone (``--out build/signoff/kaunas_rcb_1100_release``, 6 threads, 18:41 to 19:12 UTC, beside the own checks and CI) ended ``PASS  record  19 of 19 items passed`` and ``SIGNOFF PASS kaunas_rcb_1100: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``.


