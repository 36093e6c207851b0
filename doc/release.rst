Releases
========

Faults found after hand-off
---------------------------

Three faults were found in release 1.3 after it was handed over. Release 1.4 mends all three in the 1100 MHz grade. Releases 1.1, 1.2 and 1.3 were not built again and keep them.

.. list-table::
   :header-rows: 1

   * - fault
     - rule
     - releases that have it
   * - An LDPC drain request taken on the ``clk`` edge that takes a commit of its context waits for the new transmission, as it should, but streams it with the length of the opening before: a cut-off codeword when the new NCB is larger (4 beats instead of 512 for NCB 64 then 8192), beats past its end when it is smaller.
     - interface note, Where requests meet and LDPC drain
     - 1.1, 1.2, 1.3
   * - After a commit without NEW_DATA that opens the context with another NCB or filler range, the LDPC drain gives the sums that an earlier transmission left at filler positions and at positions at and above NCB, instead of zero.
     - interface note, LDPC drain
     - 1.1, 1.2, 1.3
   * - ``scan_en`` has no input delay in any mode of the constraints, so the flow's hold repair never times the scan-enable network (the SE pin of every scan flop and the test enable of every clock gate), although the flow mode's comment says its hold is kept. Sign-off holds ``scan_en`` by case analysis in both modes and times no path from it in any release.
     - requirements, timing exceptions with their reasons
     - 1.1, 1.2, 1.3

A decoder that takes releases 1.1 to 1.3 should not request an LDPC drain of a context while a commit of that context may be taken (PENDING high in STATUS, or within a few ``clk`` cycles of a COMMIT write), and should treat filler positions and positions at and above NCB as zero itself after a retransmission whose NCB or filler range differs from the new-data opening's. ``scan_en`` should change with both clocks stopped in every release (Integration notes, Scan).

Release 1.4
-----------

Release 1.4 is the 1100 MHz grade with the three faults above mended: the two of the LDPC drain in the grade's RTL (``grade/drain_length.patch``, ``grade/drain_mask.patch``) and ``scan_en``'s input delay in the flow mode of the grade's constraints, with the drain tests added to the grade's bench (``grade/test_drain.patch``). Ports, registers, budgets, latency, outline, pins and pin order stay those of release 1.3, so integration takes it as a drop-in replacement for release 1.3 (Integration notes, Speed grade 1100 MHz). It is laid out again from synthesis in release run r15 and signed off at the level ``kaunas_rcb_1100`` (Speed grade 1100 MHz, Release 1.4, in the run records).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - version
     - 1.4 (``VERSION`` in ``build/views-1100``: ``1.4 speed grade 1100 MHz, level kaunas_rcb_1100`` and commit ``f625dae``)
   * - build inputs
     - commit ``f625dae``; the commits that record the release change only records and documents
   * - layout run
     - r15, from an empty build folder at 8 threads, over two sessions. The second went on from the release ECO's database, and the repair stage was changed before it passed; every stage before it had the same inputs at each commit that the run's clone was moved to, and make rebuilt none of them. No run has built ``f625dae`` in one piece.
   * - sign-off verdict
     - ``SIGNOFF PASS``, signed off: 27 checks pass (``signoff/kaunas_rcb_1100.toml``), and every own check on the final layout and views
   * - release run
     - ``signoff run signoff/kaunas_rcb_1100.toml --release`` on r15's build: ``SIGNOFF PASS kaunas_rcb_1100: 28 passed`` under the release bars, ``record`` 19 of 19 items
   * - releases 1.1 to 1.3
     - unchanged and not rebuilt; they keep the three faults

What changed from 1.3
~~~~~~~~~~~~~~~~~~~~~

* RTL: a waiting LDPC drain takes its length from its context's committed NCB when it issues its first beat, and the drain clears the lanes of a beat at filler positions and at and above NCB (specification, Units and Speed grade 1100 MHz). Latency is unchanged.
* Bench: the runs ``drain_take`` and ``drain_mask`` (as ``+test=drain``), and the ``qm`` and ``split`` runs as one run.
* Constraints: ``scan_en`` has an input delay on both clocks in the flow mode, with its setup out of repair, so the flow's hold repair covers the scan-enable network. Sign-off still holds it by case analysis.
* Layout: a new synthesis and layout of the whole grade with release 1.3's flow, and in the repair stage after the release ECO's route a buffer at the pin of ``ldpc_req_ctx``, whose buffer placement had left 138 um from its pin, and 13 of the drain's registers in SLVT.

Figures of 1.4
~~~~~~~~~~~~~~

From r15's sign-off run (``make signoff LEVELS=grade SIGNOFF_ARGS=--record`` in the run's clone)::

    PASS  slack        36 of 36 items passed, 634 s
    PASS  clocks       16 of 16 items passed, 1174 s
    PASS  ir           2 of 2 items passed, 1102 s
    figures: ... power_mw=186.2 period_ns=0.909 setup_slack_ns=0.005315 hold_slack_ns=0.008293 ...
    SIGNOFF PASS kaunas_rcb_1100: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable in the clone, which has no locked files beside it; in the working tree, whose build inputs are those of ``f625dae``, ``signoff run signoff/kaunas_rcb_1100.toml --only lock`` passes (3 of 3 items).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (r14)
     - release 1.4 (r15)
     - limit
   * - setup WNS at SS
     - +0.17 ps (``pos_q[9]`` of lane 8)
     - +5.3 ps (``ldpc_req_ctx`` to the drain's ``ldpc_credits[3]``)
     - 0
   * - hold WNS
     - +5.4 ps at FF, +16.3 ps at SS
     - +8.3 ps at FF (the drain's ``next_left[13]`` to a scan input), +16.3 ps at SS
     - 0
   * - worst ``clk`` port register from the mean, SS / TT / FF
     - 34.2 / 21.6 / 19.9 ps
     - 29.0 / 20.4 / 17.7 ps
     - 45.45 ps
   * - clock-pin slew at TT
     - 44.3 ps
     - 55.4 ps
     - 60 ps
   * - static IR drop, VDD / VSS
     - 1.77% / 1.84%
     - 1.78% / 1.85%
     - 2.4%
   * - power, workload at TT
     - 185.8 mW
     - 186.2 mW
     - estimate
   * - cells, final
     - 119,246
     - 120,035
     - 
   * - SLVT share
     - 7.65%
     - 7.05%
     - 28%

Clock-pin slew has 4.6 ps of room at TT, 11 ps less than in release 1.3; the cause was not looked into. The scan chains shift through every flop (1,511 on ``hclk``, 1,050 to 1,057 on ``clk``), the LEF abstract has release 1.2's size and pins, and the drain's tests pass on the grade's RTL.

Release 1.3
-----------

Release 1.3 is the 1100 MHz speed grade of release 1.2: the same function, outline, pins and pin order, M9 supply straps, macros and their placement, modes and scan, with ``clk`` at 909 ps (Specification, Speed grade 1100 MHz). Integration takes it as a drop-in replacement for release 1.2; only its timing and its supply current change at the boundary (Integration notes, Speed grade 1100 MHz). It is signed off at the level ``kaunas_rcb_1100``; the views come from run r14 (Speed grade 1100 MHz, in the run records), made by ``make signoff LEVELS=grade`` in a fresh clone.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - version
     - 1.3 (``VERSION`` in ``build/views-1100``: ``1.3 speed grade 1100 MHz, level kaunas_rcb_1100`` and the commit they were built from)
   * - build inputs
     - commit ``07eaa73``; the commits that record the release change only records and documents
   * - layout run
     - r14, from an empty build folder in one piece at 8 threads (3 hours 51 minutes)
   * - sign-off verdict
     - ``SIGNOFF PASS``, signed off: 27 checks pass (``signoff/kaunas_rcb_1100.toml``)
   * - release run
     - ``signoff run signoff/kaunas_rcb_1100.toml --release`` on r14's build: ``SIGNOFF PASS kaunas_rcb_1100: 28 passed`` under the release bars, ``record`` 19 of 19 items
   * - releases 1.1 and 1.2
     - unchanged and not rebuilt: ``git diff 1d59c01`` over their inputs is empty at ``07eaa73``

What changed from 1.2
~~~~~~~~~~~~~~~~~~~~~

* RTL and bench: none. The grade synthesises release 1.2's patched RTL with ABC's delay target at 909 ps, and the bench runs unchanged with ``+period_ns=0.909``.
* Constraints: ``clk`` at 909 ps; the port budgets in nanoseconds as released; the scan ports' functional budget 0.4 of the period, 363.6 ps (design review, G7).
* Grid: M8 straps at 10.8 um and M7 straps at 5.4 um over the four UCI banks, below the unchanged M9 straps (Floorplan, Speed grade 1100 MHz).
* Clock: clock gates with more than 128 registers, or with port registers among others, are split into copies by groups of nearby registers, and the ``clk`` tree is built from SLVT buffers. The ``clk`` mean insertion at SS is 322.8 ps, about 94 ps less than release 1.2's.
* Cells: SLVT on the critical cones (7.65% of the cells), and after the routed ECO a repair stage that swaps two registers at the end of the worst setup paths to SLVT and adds one hold buffer, routed beside the kept wires.

Figures of 1.3
~~~~~~~~~~~~~~

From r14's sign-off run and its release run::

    PASS  slack        36 of 36 items passed, 491 s
    PASS  clocks       16 of 16 items passed, 833 s
    PASS  ir           2 of 2 items passed, 669 s
    figures: ... power_mw=185.83 period_ns=0.909 setup_slack_ns=0.000174 hold_slack_ns=0.005441 ...
    SIGNOFF PASS kaunas_rcb_1100: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable in the clone, which has no locked files beside it; in the working tree it passes. The release run on r14's build ended ``PASS  record  19 of 19 items passed`` and ``SIGNOFF PASS kaunas_rcb_1100: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 at 1.0 GHz
     - release 1.3 at 909 ps
     - limit of 1.3
   * - setup WNS at SS
     - +9.4 ps
     - +0.17 ps (``pos_q[9]`` of lane 8)
     - 0
   * - hold WNS
     - +6.6 ps at FF
     - +5.4 ps at FF (``in_llr[50]`` to its lane register), +16.3 ps at SS
     - 0
   * - worst ``clk`` port register from the mean, SS / TT / FF
     - 47.0 / 31.1 / 21.9 ps
     - 34.2 / 21.6 / 19.9 ps
     - 45.45 ps
   * - clock-pin slew at TT
     - 52.9 ps
     - 44.3 ps
     - 60 ps
   * - static IR drop, VDD / VSS
     - 2.56% / 2.47%
     - 1.77% / 1.84% (12.4 / 12.9 mV)
     - 2.4%
   * - power, workload at TT
     - 167.4 mW
     - 185.8 mW
     - estimate
   * - SLVT share
     - 1.36%
     - 7.65% of 119,246 cells
     - 28%

Setup has almost no room: the last endpoint, ``u_place.g_lane[8].u_lane.pos_q[9]``, passes by 0.17 ps at SS. Its path from the position generator is all SLVT, and its launch clock arrives 116 ps after its capture clock. A chip team that derates the block further, or that times it at a lower voltage, will see it first. The scan chains shift through every flop (1,511 on ``hclk``, 1,039 to 1,049 on ``clk``), the LEF abstract has release 1.2's size and pins, and every own check on the final layout and views passes (Speed grade 1100 MHz, in the run records).

Release 1.2
-----------

Release 1.2 is release 1.1 with one change of behaviour, made as an ECO on release 1.1's routed database: the STATUS busy bits of a context hold one value while a commit waits for a drain of that context (interface note, STATUS; design review I7). Ports, registers other than STATUS and every timing budget are unchanged. Release 1.2 is signed off; the views come from run r13 (Functional ECO of release 1.2, in the run records), made by ``make signoff`` in a fresh clone.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - version
     - 1.2 (``VERSION``, copied into the views with the commit they were built from)
   * - build inputs
     - commit ``1d59c01``; the commits that record the release change only records and documents
   * - layout run
     - r13, which rebuilt release 1.1 from empty build folders and then made the ECO
   * - sign-off verdict, ECO
     - ``SIGNOFF PASS``, signed off: 29 checks pass (``signoff/kaunas_rcb_eco.toml``)
   * - sign-off verdict, release 1.1 rebuilt
     - ``SIGNOFF PASS``: 28 checks pass, with r12's figures (``signoff/kaunas_rcb.toml``)
   * - release runs
     - ``signoff run ... --release`` on r13's build: ``SIGNOFF PASS`` with 30 checks for the ECO (``signoff/kaunas_rcb_eco.toml``) and 29 for release 1.1 rebuilt (``signoff/kaunas_rcb.toml``)

What changed
~~~~~~~~~~~~

* RTL: two registers (``status_busy``) set while the core sweeps or streams a taken commit of that context, in ``eco/status_busy.patch``. The drain keeps seeing the claim through ``ctx_busy``.
* Netlist: two scan flops and six gates of their cones from the patched netlist, the inverter that fed the synchroniser before removed, and the two context-busy flops renamed to their names in the patched netlist. Each new flop joins the scan chain of its nearest flop on ``clk``, so chain 10 grows from 1,044 to 1,046 flops.
* Layout: only the new cells placed, with every other cell locked, and 24 nets routed again beside the kept wires: the 16 whose pins changed, 7 that the router's attempts named and the removed inverter's output. Seven cells changed Vt flavour for setup. No cell moved, other than the two status registers that took the context-busy registers' names.
* The plan's targets, held by ``signoff/kaunas_rcb_eco.toml`` as goals: 8 cells added against at most 12, 24 nets rerouted against at most 40. Ports, pins, pin order, outline and placement are frozen and unchanged.

Figures of 1.2
~~~~~~~~~~~~~~

From r13's sign-off runs. Release 1.1 has the same figures in r12 and r13. ``signoff run signoff/kaunas_rcb_eco.toml --release`` on r13's build (16 minutes at 6 threads) applies the release bars, under which nothing may be open, and compares the figures with ``runs/signoff.csv``::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kaunas_rcb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The same for release 1.1 rebuilt (18 minutes at 8 threads) ended ``SIGNOFF PASS kaunas_rcb: 29 passed``, with ``record`` passing 19 of 19 items.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
     - limit
   * - setup WNS at SS
     - +9.4 ps
     - +9.4 ps
     - 0
   * - hold WNS at FF
     - +7.3 ps
     - +6.6 ps
     - 0
   * - worst ``clk`` port register from the mean, SS (``uci_data[53]``)
     - 47.1 ps
     - 47.0 ps
     - 50 ps
   * - clock-pin slew at TT
     - 52.9 ps
     - 52.9 ps
     - 60 ps
   * - static IR drop, VDD
     - 2.56%
     - 2.56%
     - 3%
   * - power, workload at TT
     - 167.4 mW
     - 167.4 mW
     - estimate

The two figures with little room are as in release 1.1: the worst port register is 3.0 ps inside its window at SS, and clock-pin slew is 7.1 ps under its limit. The scan chains shift through every flop, the two new ones included, the busy-bit test passes on the hand-off netlist of 1.2 and fails on the frozen RTL, and every own check on the final layout passes.

Release 1.1
-----------

Release 1.1 hands Kaunas-RCB, the flat ASAP7 combiner block ``kaunas_rcb``, to chip integration with the views that the integration notes describe. The views come from run r12 (Closure, in the run records), made by ``make signoff`` in a fresh clone.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - version
     - 1.1 (``VERSION``, copied into the views with the commit they were built from)
   * - build inputs
     - commit ``5eca4b6``; the commits that record the release change only records and documents
   * - layout run
     - r12
   * - sign-off verdict
     - ``SIGNOFF PASS``, signed off: 28 checks pass
   * - release run
     - ``signoff run signoff/kaunas_rcb.toml --release`` on r12's build: ``SIGNOFF PASS``, 29 checks pass

Signed off
~~~~~~~~~~

The block is signed off. In r12's sign-off run every check passes, among them slack (setup +9.4 ps at SS, hold +7.3 ps at FF), clocks (port registers within 47.1 ps of the mean at SS, clock-pin slew 52.9 ps at TT), electrical, rtl, equiv, gate-level simulation, clock crossings, DRC, LVS, routing, static IR drop (2.56%), power and the latency and throughput goals. The project's own checks on the final layout pass: the scan shift through every chain, the SLVT share, the pin order, the LEF abstract, the timing models against flat timing at every corner, the latency table, the clock report and the presence of every view.

``signoff run signoff/kaunas_rcb.toml --release`` on the same build (21 minutes) applies the release bars, under which nothing may be open, and compares the figures with ``runs/signoff.csv``::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kaunas_rcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Two figures pass with little room, and a chip team should know them. The worst port register, the output register of ``uci_data[53]``, is clocked 47.1 ps after the mean at SS against a window of 50 ps. Clock-pin slew is 52.9 ps at TT against 60 ps.

Changes from 1.0
~~~~~~~~~~~~~~~~

* Every scan chain starts and ends on a flop that no clock gate drives, so the scan ports' registers can be brought into the clock window. Chain lengths changed (see the integration notes, Scan), and so did the placement, the tree and the routing.
* Release 1.0's one open item, a register at the end of chain 15 clocked 74.2 ps after the mean at SS, is gone. The ports, their order and the interface are unchanged.

Not checked by any run: the scan capture cycle, the switching of ``scan_en``, and hold at the neighbours, which the models cannot show because they carry the longest clock-to-output only. Power, IR drop and macro timing rest on the macros' typical-only view and are estimates.

Hand-off
~~~~~~~~

``make views`` writes the set into ``build/views`` from the final database.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``kaunas_rcb.gds``
     - layout
   * - ``kaunas_rcb.v``
     - scan-inserted netlist, without physical-only cells
   * - ``kaunas_rcb_func.sdc``, ``kaunas_rcb_shift.sdc``
     - constraints of both sign-off modes at the final tree
   * - ``kaunas_rcb_flow.sdc``
     - the flow's own constraints of the final database
   * - ``kaunas_rcb.lef``
     - abstract
   * - ``kaunas_rcb_slow.lib``, ``kaunas_rcb_typical.lib``, ``kaunas_rcb_fast.lib``
     - timing models at SS, TT and FF
   * - ``kaunas_rcb.spef``
     - parasitics (one RC corner)
   * - ``kaunas_rcb.pins``
     - pin-order file
   * - ``kaunas_rcb_latency.txt``, ``.csv``
     - write latency of every bank and drain latency, on the RTL and the hand-off netlist
   * - ``VERSION``
     - release number and the commit the views were built from
   * - ``doc/interface.rst``, ``doc/integration.rst``
     - interface and integration notes

The version is kept in ``VERSION`` at the root of the repository, and ``make views`` copies it into the views with the commit.
