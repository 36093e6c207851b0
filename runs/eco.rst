Functional ECO of release 1.2
=============================

Release 1.2 changes one behaviour of the signed-off release 1.1: the STATUS busy bits of a context no longer read 0 or 1 at random while a commit waits for a drain of that context (design review I7). The change is made as an ECO on release 1.1's routed database. The frozen RTL, testbench and flow scripts are unchanged, and the RTL and bench changes are patches in ``eco/`` that ``make eco-sources`` applies to a copy under ``build/eco/src``. Every run here used 8 threads unless it says otherwise.

The change
----------

The core claims a context for four ``clk`` cycles before it takes a commit, and drops the claim when a drain of that context runs. The drain must see the claim, so ``ctx_busy`` stays as it was. STATUS now takes its busy bits from two new registers, ``status_busy``, which are set while the core sweeps or streams a taken commit of that context (``eco/status_busy.patch``). In gates that is two flops and the decode of the state register's upper bit with the context and the reset. The interface note (STATUS) and the reference model describe the new behaviour.

The bench patch (``eco/bench.patch``) adds the run ``busy``. It reads STATUS at every ``hclk`` edge through a new-data commit of each context that waits for a stalled LDPC drain of its own context, released at ten different ``clk`` phases, and through a commit made while the other context drains, and it checks every sample against the interface note. The check in ``poll_waiting_status`` that expected the old random reads now expects PENDING alone. ``scripts/eco_bench.sh`` runs it:

.. list-table::
   :header-rows: 1

   * - design
     - result
   * - frozen RTL, patched bench, ``+test=busy``
     - fails on its first STATUS sample of the wait: ``STATUS sample 00000011 at hclk 218 (clk 546): PENDING alone expected while the commit waits for the drain of its context``
   * - patched RTL, the twelve runs of the frozen bench and ``busy``
     - all 13 pass
   * - ECO netlist of trial e1 (``build/views/kaunas_rcb.v``), ``+test=busy``
     - passes

Sign-off of the patched RTL's bench (``signoff run signoff/kaunas_rcb_eco.toml --only design,bench,coverage,mutants``) passed: design 14 of 14, bench 16 of 16, coverage 3 of 3 and mutants 2 of 2 (survivor 93 is the one that ``tb/formal/uci_gate_open.sby`` proves harmless). Sign-off takes at most twelve runs, so the ECO's ``design.json`` leaves out the second backpressure seed, which ``scripts/eco_bench.sh`` still runs.

Finding the cones
-----------------

The patched copy is synthesised by ``flow/synth.tcl`` like the frozen RTL. ABC maps the whole block again, and the patched netlist has 114,500 cells against 115,135, so the mapped netlists differ all over and can't show what changed. ``flow/eco_generic.tcl`` runs ``flow/synth.tcl`` up to technology mapping on both RTL versions, and ``flow/eco_cones.py`` compares every register, macro input and output port of the two generic netlists by the structure of its fan-in cone, traced back to registers, ports and constants. The comparison pairs registers by name, and then pairs a register whose cone matches no register of its name with a frozen register of the same cone. Synthesis names a flop after the net that its output drives, so the two context-busy flops, which drove the synchronisers' inputs in 1.1, were named ``u_ahb_regs.u_sync_busy0.d$_SDFF_PN0_`` and ``u_ahb_regs.u_sync_busy1.d$_SDFF_PN0_`` there and are named ``u_core_ctrl.ctx_busy[0]`` and ``[1]`` in the patched netlist, where the new status flops take the old names. From ``build/eco/edits.log``::

    paired u_core_ctrl.ctx_busy[0]$_SDFF_PN0_ with frozen u_ahb_regs.u_sync_busy0.d$_SDFF_PN0_
    paired u_core_ctrl.ctx_busy[1]$_SDFF_PN0_ with frozen u_ahb_regs.u_sync_busy1.d$_SDFF_PN0_
    changed new:u_ahb_regs.u_sync_busy0.d$_SDFF_PN0_
    changed new:u_ahb_regs.u_sync_busy1.d$_SDFF_PN0_
    changed u_ahb_regs.u_sync_busy0.meta$_DFF_P_
    changed u_ahb_regs.u_sync_busy1.meta$_DFF_P_
    4 changed endpoints, 2 new registers, 0 removed registers, 6 cells copied

A first comparison without commutative inputs in any order found 432 changed endpoints in the scheduler and the symbol walk, all with the same gates and leaves. Yosys had only swapped the inputs of AND, OR and XOR gates there, so the inputs of those gates are now compared as a set.

The patch
---------

``flow/eco_patch.tcl`` works on a copy of release 1.1's ``6_final.odb``. It renames the two context-busy flops to their patched names, so that sign-off pairs every register with the patched netlist by name, creates the two new flops as ``SDFHx1_ASAP7_75t_L`` and the six gates of their cones from the patched netlist (buffers left out), connects the endpoints, and removes the gates left without a load. Each new flop takes the clock net and scan enable of the nearest frozen flop on its clock and joins that flop's scan chain right after it. The new cells start at the centre of the cells they connect to, and the detailed placer moves only them, with every other cell locked. On run r12's database (``5_4_eco_patch.log``)::

    ECO: removed _110868_ (INVx1_ASAP7_75t_L)
    ECO: u_ahb_regs.u_sync_busy0.d$_SDFF_PN0_ clocked from clknet_leaf_154_clk_regs, scan chain u_core_ctrl.commit_ack$_SDFF_PN0_ -> u_ahb_regs.u_sync_busy0.d$_SDFF_PN0_ -> u_rep_sched.item_rv\[1\]$_SDFFCE_PN0P_
    ECO: u_ahb_regs.u_sync_busy1.d$_SDFF_PN0_ clocked from clknet_leaf_154_clk_regs, scan chain u_core_ctrl.commit_ack$_SDFF_PN0_ -> u_ahb_regs.u_sync_busy1.d$_SDFF_PN0_ -> u_ahb_regs.u_sync_busy0.d$_SDFF_PN0_
    ECO patch: 8 cells added, 1 removed, 2 renamed, 16 nets to route

The plan for the change allows 12 added cells and 40 rerouted nets (release note, Release 1.2), and ``signoff/kaunas_rcb_eco.toml`` holds them as goals. Two runs of the patch on the same start wrote bit-identical databases.

The incremental route
---------------------

Run r10's incremental ECO route reported 1,533,931 violations at 30% of its first pass, at 44 GB, and was stopped. Its log and the router's source explain the scale. The route session read the guides of every net (1,206,669) and ran track assignment on all of them (552,246 vertical and 400,223 horizontal wires, as many as a full route), although only 411 nets had lost their wires. Every net that kept its wire was marked as routed, so the first three passes ran in the router's incremental mode, which never rips such a net up, and the track-assignment segments of some 116,900 nets lay over their own old wires. Markers are added only when a batch of workers ends, so the clean first fifth meant nothing. We did not reproduce the 1.5 million markers, so this cause is likely but not proved.

``flow/eco_patch_route.tcl`` removes the guides of every net that keeps its wire and stops the route after those three passes. Track assignment then handles 126 and 121 wires. On r12's patched database:

.. list-table::
   :header-rows: 1

   * - trial
     - setting
     - result
   * - t1
     - the r10 procedure (old wires and every guide kept)
     - stopped by us at 10% of the first pass (17.6 GB), to leave room for the release run beside it
   * - t2
     - guides of kept nets removed, 2 threads
     - killed by the kernel at 9.5 GB beside the release run's detailed route, as its memory priority was set
   * - t3
     - guides of kept nets removed
     - DRT-1231 at 40% of the first pass: ``Pin u_place.u_pos.s2_lane_index\[29\]$_DFF_P_/SE does not have access point``, a flop far from the patch; 41.1 GB, 8.5 minutes
   * - t4
     - as t3, with that pin's scan-enable net routed anew
     - 732 violations after the first pass (11 minutes) and 708 at 30% of the second; stopped
   * - t5
     - as t4, with every filler removed for the route
     - the same DRT-1231 in the first attempt; with its net routed anew, 732 violations after the first pass, 634 after the second, then DRT-1231 on ``u_store.u_queue.entry_lane\[0\]\[155\]$_DFFE_PP_/SE``; stopped

The incremental route takes as much memory as a whole one (41 GB), and its first pass about as long, because every worker of the die loads and checks the kept wires. The router writes its violation report only at the end, and none of these trials reached it. Trial e1 below therefore routed the whole block again with the release ECO's stages.

After trial e1, two scratch sessions (not project scripts) ran the router's first two passes on t5's start and wrote the report:

.. list-table::
   :header-rows: 1

   * - session
     - violations after pass 1 and pass 2
     - what they are
   * - as t5, with the scan-enable net ``net21996`` routed anew
     - 732 and 634
     - 625 metal spacings on M1 and M2, 411 of them naming a clock net with the tree's non-default rule (double spacing) and most of the rest between ``VDD`` or ``VSS`` and a clock-gate output. 7 shorts are real: the new flops sit under M2 wires of kept nets (``net22904``, ``_014589_``, ``net18165``), and two changed nets cross kept ones.
   * - the same, with the non-default rule taken off the 195 kept nets that had one
     - 108 and 10
     - 7 shorts, the same as above, 1 spacing between the rerouted scan-enable net and ``VSS`` on M3, and 2 rechecks

Read back into a new session, the kept clock wires are checked against their rule's double spacing, and most of the 732 violations are such spacings. Sign-off's DRC passes on the same wires, so they are not errors of the layout. Why the first route left them is not known (tapering at the pins is a likely reason). ``flow/eco_patch_route.tcl`` therefore takes the rule off the kept nets for the route, and an attempt that ends with violations names their nets for the next attempt, which routes them too.

Trials t6 and t7 ran the stage on r12's patched database, as e1's patch had left it:

.. list-table::
   :header-rows: 1

   * - trial
     - setting
     - result
   * - t6, attempt 1
     - the 16 changed nets; kept nets without guides and without their non-default rule; three passes
     - DRT-1231 on a pin of ``net21996`` (a scan enable) in 7 minutes
   * - t6, attempt 2
     - with ``net21996``
     - 108, 10 and 9 violations after the three passes; 6 kept nets named (``_007726_``, ``_001345_``, ``clknet_leaf_42_u_core_ctrl.cfg_clk``, ``net22904``, ``_014589_``, ``net18165``); 16 minutes
   * - t6, attempt 3
     - 23 nets
     - 148, 6 and 4 violations (one each of cut spacing, end of line, metal spacing and end-of-line keep-out on M3 and V3), all between nets that the attempt routed or a supply, so no new net to name; we stopped the fourth attempt, which would have repeated it
   * - t7
     - as t6's attempt 3, with the router's later passes allowed (at most eleven)
     - 148, 6 and 4 violations, then 0 after the fourth pass; 16 minutes, 39.5 GB peak
   * - check of t7
     - ``signoff run --only frozen`` on t7's database, from a scratch configuration that differs from ``signoff/kaunas_rcb_eco.toml`` only in the database
     - frozen passed, figures ``cells_added=8 cells_removed=1 cells_moved=2 nets_rerouted=217``

The router stops its first three passes in an incremental mode that never rips up a net that keeps its wire. From the fourth pass on it repairs what is left as in any route and may rip up a kept net beside a violation, so the stage now allows the router's later passes, and it stops once none is left. In t7 the fourth pass cleared the last 4.

Of the 217 nets that t7 rerouted by sign-off's count, 24 have other shapes in the DEF: the 16 of the patch, the 7 that the attempts named, and ``u_ahb_regs.u_sync_busy0.d``, the output net of the removed inverter, which the patch removed with it. The other 193 are kept clock nets whose shapes are the same as in release 1.1, segment for segment, but whose wires the router wrote back as default-rule wires (``TAPER`` in the DEF), because it routed with their rule taken off. The stage now copies the wires of every such net aside before the route and puts them back afterwards wherever the route left the shapes as they were (compared as sorted lists of layer, via and box). With the router stubbed out, a scratch run of the stage put all 195 back, and sign-off's frozen check on its database counted 16 rerouted nets, those of the patch, which had no wires in that run.

``make eco-final`` now routes the ECO with this stage, at most five attempts, and falls back to the release ECO's whole-block route only if all five fail, which the log then says and the goal of rerouted nets shows.

Trial e1 on release 1.1's database
----------------------------------

Trial e1 ran the ECO stages on run r12's final database. The patch of t5 and the release ECO's route ran as the commands of their make rules, and ``LEVELS=eco bash scripts/signoff.sh``, with the patched database taken as built (``-o``), made the rest of ``make eco-final``, the views, the sign-off run and the own checks. The route removed every signal wire and routed the block along its guides in 52 minutes at 41.7 GB, ending with no violation (``5_4_eco_route.log``: ``Number of violations = 0``). The Vt-swap stage then found one path under 2 ps::

    Vt swap before: setup 1.4 ps, hold 9.0 ps
    Vt swap: 7 cells changed flavour (7 setup swaps, 0 hold swaps), none moved
    Vt swap after: setup 5.4 ps, hold 9.0 ps

No timing, slew or hold repair added a cell: the stages after the patch are the release ECO's route, extraction and Vt swaps, and the release ECO's own repairs (``flow/eco.tcl``) were not run on the patched database.

Sign-off of e1
~~~~~~~~~~~~~~

``signoff run signoff/kaunas_rcb_eco.toml -j 8`` on e1 (22 minutes) ended ``SIGNOFF FAIL`` with 27 checks passing. Three failed:

* frozen: the placement item named the removed inverter ``_110868_``, which the change removes. It is now listed under ``except`` with the renamed registers.
* goals: ``nets_rerouted`` is 51,063 against 40, because the whole block was routed again. It stands in ``signoff/pending``.
* record: ``runs/signoff.csv`` had no row for the ECO's configuration.

With the inverter listed, ``signoff run signoff/kaunas_rcb_eco.toml -j 8 --record`` on the same build (20 minutes) wrote the ECO's 17 figures to ``runs/signoff.csv`` and ended::

    PASS  frozen       6 of 6 items passed, 214 s
            note: placement: frozen.except allows 3 changes
    OPEN  goals        7 of 8 items passed, 0 s
    SIGNOFF OPEN kaunas_rcb_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

equiv and rtl prove 6 of 6 items each against the patched netlist and RTL, gate-level simulation passes all 24 items, and setup, hold, clocks, electrical, crossings, DRC, LVS, routing, IR drop and power pass. The frozen figures are 8 cells added, 1 removed, 7 resized (the Vt swaps) and 2 moved, which are the two status registers under the names that the context-busy registers had.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r12)
     - ECO trial e1
     - limit
   * - setup WNS at SS
     - +9.4 ps
     - +7.4 ps
     - 0
   * - hold WNS at FF
     - +7.3 ps
     - +7.6 ps
     - 0
   * - worst ``clk`` port register from the mean, SS
     - 47.1 ps (``uci_data[53]``)
     - 47.5 ps (``uci_data[53]``)
     - 50 ps
   * - the same at TT and FF
     - 31.1 and 21.9 ps
     - 31.4 and 22.1 ps
     - 50 ps
   * - worst ``hclk`` port register, SS
     - 21.0 ps
     - 21.4 ps
     - 125 ps
   * - clock-pin slew at TT
     - 52.9 ps
     - 51.4 ps
     - 60 ps
   * - power, workload at TT
     - 167.4 mW
     - 167.4 mW
     - estimate
   * - cells added, removed, resized
     - 
     - 8, 1, 7
     - 12 added
   * - nets rerouted
     - 
     - 51,063
     - 40

The worst port register stays 2.5 ps inside its window at SS, 0.4 ps less than in release 1.1, and clock-pin slew is 1.5 ps lower.

Own checks on e1
~~~~~~~~~~~~~~~~

``LEVELS=eco make signoff`` ran the project's own checks on e1's final database and its views (``build/views``, ``VERSION`` 1.2), and all pass:

* scan shift through every chain (``scripts/scan_shift.py``): 16 chains, chain 10 with 1,046 flops (1,044 in r12) and its output still not inverted, every other chain as in r12;
* SLVT share 1.36% of 117,113 cells;
* pins in the pin-order file and the scan targets;
* clock report at every corner;
* views present and readable, and the LEF abstract against the database and the pin order;
* timing models against flat timing at SS, TT and FF, worst output arc 1.68 ps (``ldpc_data[61]``, as in r12);
* latency table: 9 cycles on all 20 banks on the patched RTL and the ECO netlist, drains 7 and 3;
* the four-state check on the patched RTL;
* the busy-bit test on the ECO netlist (``scripts/eco_bench.sh``), after the failing run on the frozen RTL and the thirteen passing runs on the patched RTL.

.. figure:: img/eco_e1.png
   :width: 100%

   Trial e1, final layout after the ECO.

Release run r13
---------------

Run r13 is the release run of 1.2: ``make signoff SIGNOFF_ARGS=--record`` at 8 threads in a fresh clone, on a build folder and a stamp folder that only ``make signoff`` has written since they were empty. It ran in steps, and each step took up what the one before had built:

.. list-table::
   :header-rows: 1

   * - commit
     - what ran
   * - ``5172a05``
     - synthesis to detailed route of release 1.1, from empty folders (1 hour 18 minutes); stopped before the release ECO to free the machine for the route trials
   * - ``b228400``, ``4bf91fe``
     - the release ECO's repairs (``flow/eco.tcl``) at ``b228400``, then the start of its whole-block route; both runs were stopped by us within six minutes of their start, to take in the next change of the ECO's route stage
   * - ``f8c57c5``
     - the release ECO's whole-block route, extraction, Vt swaps, final stage, GDS and the 1.1 views, then the generic netlist of the frozen RTL; it stopped at the ECO's synthesis, because in an empty build the patched files had no rule before the copy was made (``sha1sum: build/eco/src/rtl/rcb_pkg.sv: No such file or directory``). Trial e1 had not shown this, as its build held the copy already.
   * - ``1d59c01``
     - everything that was left: the patched copy and its synthesis, the cones, the patch, the incremental route, extraction, Vt swaps, final stage and GDS of the ECO, the 1.2 views, both sign-off runs with ``--record`` and every own check on both levels

From ``5172a05`` to ``1d59c01`` no input of release 1.1's flow stages, from synthesis to GDS, changed: the commits between them add the ECO's rules, stages, patches and sign-off configuration, give the views their release number from ``VIEWS_RELEASE``, move release 1.1's sign-off settings into a shared file, empty the pending list and add records. Stages are rebuilt by their inputs' content, so the results are those of a clean checkout of ``1d59c01``. The release ECO of 1.1 gave r12's figures again: 226 new cells and 462 rerouted nets, ``ECO before: setup -5.9 ps, hold 4.6 ps``, and the whole-block route went through the same violation counts as in r12 (39,910, 7,417, 5,603, 300, 12, 3, 3 and 0). Release 1.1's final DEF from r13 equals r12's byte for byte, and its GDS equals r12's record for record apart from the dates in the library and structure headers (compared by a scratch script, not a project check). The two ``6_final.odb`` files differ in 6,656 bytes, which we did not trace.

The ECO in r13
~~~~~~~~~~~~~~

The patch gave the same edits as on r12's database (``5_4_eco_patch.log``)::

    ECO: removed _110868_ (INVx1_ASAP7_75t_L)
    ECO patch: 8 cells added, 1 removed, 2 renamed, 16 nets to route

The incremental route took three attempts (``5_4_eco_route_1.log`` to ``_3``), 35 minutes in all, at 38.4 GB peak:

.. list-table::
   :header-rows: 1

   * - attempt
     - nets routed
     - result
   * - 1
     - the 16 of the patch
     - ``[ERROR DRT-1231] Pin u_place.u_pos.s2_lane_index\[29\]$_DFF_P_/SE does not have access point``, on the scan-enable net ``net21996``, after 6 minutes
   * - 2
     - 17
     - 108, 10, 9 and then 6 violations in every later pass to the eleventh; 6 kept nets named (15 minutes)
   * - 3
     - 23
     - 148, 6, 4 and 0 violations; ``ECO route: 195 kept clock nets have their rule again, 195 their wires as before, 0 new wires from the route`` (15 minutes)

The Vt-swap stage then took the one path under 2 ps, from the core's reset synchroniser to a clock gate in the placement unit, whose reset net the patch had extended to the new flops::

    Vt swap before: setup -0.1 ps, hold 8.2 ps
    Vt swap: 7 cells changed flavour (7 setup swaps, 0 hold swaps), none moved
    Vt swap after: setup 4.7 ps, hold 8.2 ps

No stage after the patch added a cell.

Sign-off of r13
~~~~~~~~~~~~~~~

Both levels end ``SIGNOFF PASS``. From the start of the release ECO's route at ``f8c57c5`` to the end of the busy-bit test at ``1d59c01`` the run took 3 hours 6 minutes, 1 hour 54 minutes of it at ``1d59c01``. Release 1.1 (``signoff/kaunas_rcb.toml``, 18 minutes)::

    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS kaunas_rcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO (``signoff/kaunas_rcb_eco.toml``, 16 minutes)::

    PASS  frozen       6 of 6 items passed, 158 s
    PASS  equiv        6 of 6 items passed, 196 s
    PASS  rtl          6 of 6 items passed, 336 s
    PASS  slack        36 of 36 items passed, 376 s
    PASS  clocks       16 of 16 items passed, 661 s
    PASS  routing      6 of 6 items passed, 972 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS kaunas_rcb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen figures are 8 cells added, 1 removed, 7 resized (the Vt swaps), 2 moved (the status registers under the names that the context-busy registers had) and 24 nets rerouted: the 16 of the patch, the 7 that the route's attempts named, and the removed inverter's output net. Both runs wrote their figures to ``runs/signoff.csv``. ``signoff run --release`` on r13's build, which applies the release bars and compares the figures with that file, then ended ``SIGNOFF PASS`` for both levels: 30 checks for the ECO (16 minutes at 6 threads) and 29 for release 1.1 (18 minutes at 8 threads), ``record`` passing 19 of 19 items in each.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r13, as r12)
     - ECO (r13)
     - limit
   * - setup WNS at SS
     - +9.4 ps
     - +9.4 ps
     - 0
   * - hold WNS at FF
     - +7.3 ps
     - +6.6 ps (``in_llr[124]`` to its lane register)
     - 0
   * - worst ``clk`` port register from the mean, SS
     - 47.1 ps (``uci_data[53]``)
     - 47.0 ps (``uci_data[53]``)
     - 50 ps
   * - the same at TT and FF
     - 31.1 and 21.9 ps
     - 31.1 and 21.9 ps
     - 50 ps
   * - worst ``hclk`` port register, SS
     - 21.0 ps
     - 21.0 ps
     - 125 ps
   * - clock-pin slew at TT
     - 52.9 ps
     - 52.9 ps
     - 60 ps
   * - static IR drop, VDD and VSS
     - 2.56% and 2.47%
     - 2.56% and 2.47%
     - 3%
   * - power, workload at TT
     - 167.4 mW
     - 167.4 mW
     - estimate
   * - cells added, removed, resized
     - 
     - 8, 1, 7
     - 12 added
   * - nets rerouted
     - 
     - 24
     - 40

Neither review figure moves past its release 1.1 value: the worst port register stays 3.0 ps inside its window at SS, and clock-pin slew is the same 52.9 ps.

Own checks of r13
~~~~~~~~~~~~~~~~~

``make signoff`` ran every own check on both final databases and their views, and all pass (``build/signoff-logs/base`` and ``eco``):

* scan shift through every chain: 16 chains; on the ECO chain 10 has 1,046 flops (1,044 in release 1.1), its output still not inverted, and every other chain is as in release 1.1;
* SLVT share: 1.36% of 117,106 cells (release 1.1) and of 117,113 (ECO);
* pins in the pin-order file and the scan targets; the LEF abstract against the database and the pin order;
* the clock report at every corner;
* views present and readable: ``build/views-1.1`` with ``VERSION`` 1.1 (built at ``f8c57c5``) and ``build/views`` with ``VERSION`` 1.2 (built at ``1d59c01``);
* timing models against flat timing at SS, TT and FF, worst output arc 1.68 ps (``ldpc_data[61]``) on both levels;
* the latency table on the RTL and the hand-off netlists, and the four-state check on both RTL versions;
* the busy-bit test (``scripts/eco_bench.sh``): fails on the frozen RTL, passes with every run on the patched RTL and on the ECO's hand-off netlist.

.. figure:: img/eco_r13.png
   :width: 100%

   Run r13, final layout of the ECO (release 1.2), drawn by ``flow/picture.tcl`` with its wires.

Not run
-------

* Timing repair with new cells after the ECO route. The Vt-swap stage was enough, and no stage of the ECO adds repair buffers after the route.
* The scan capture cycle and the switching of ``scan_en``, as in release 1.1.
* The whole-block fallback of the ECO's route stage ran in trial e1 only, not after five failed incremental attempts.
