Releases
========

Release 1.2
-----------

Release 1.2 is release 1.1 with one change of behaviour, made as an ECO on release 1.1's routed database: the STATUS busy bits of a context hold one value while a commit waits for a drain of that context (interface note, STATUS; design review I7). Ports, registers other than STATUS and every timing budget are unchanged. It is **not released yet**. Its release run, ``make signoff`` from a clean checkout with an empty build folder, has not been completed (see Status of 1.2 below).

Plan of the change
~~~~~~~~~~~~~~~~~~

* RTL: two registers (``status_busy``) set while the core sweeps or streams a taken commit of that context, in ``eco/status_busy.patch``. The drain keeps seeing the claim through ``ctx_busy``.
* Netlist: two scan flops and the gates of their cones from the patched netlist (six on the release database), the gate that fed the synchronisers before removed, and the two context-busy flops renamed to their names in the patched netlist. Each new flop joins the scan chain of its nearest flop on ``clk``, so one chain grows by two.
* Layout: only the new cells placed, every other cell locked, and the nets whose pins changed routed (16 on the release database). Timing, slew and hold repair with extracted parasitics at SS and FF follow, as in the release ECO.
* Targets of the change, held by ``signoff/kaunas_rcb_eco.toml``: at most 12 cells added (8 of the patch and room for hold buffers) and at most 40 nets rerouted. Every limit of the specification stays as it is, and the ports, pins, pin order, outline and placement stay frozen.

Status of 1.2
~~~~~~~~~~~~~

The ECO stages ran as trial e1 on run r12's final database, which is release 1.1 (ECO, in the run records). Its sign-off run with ``--record`` ended ``SIGNOFF OPEN`` with 28 checks passing and the goals open, among them equiv and rtl against the patched netlist and RTL, gate-level simulation, setup (+7.4 ps at SS), hold (+7.6 ps at FF), clocks (worst port register 47.5 ps from the mean at SS against 50 ps, clock-pin slew 51.4 ps at TT against 60 ps), electrical, crossings, DRC, LVS, routing and IR drop. The scan chains shift through every flop, the two new ones included (chain 10 now has 1,046 flops), the busy-bit test passes on the ECO netlist, and every own check on the final layout passes. The patch added 2 flops and 6 gates and removed 1 inverter.

What keeps 1.2 from release:

* The incremental route of the 16 changed nets did not converge, so the ECO routes every signal net again, and 51,063 nets changed their wires against the plan's 40. The item stands in ``signoff/pending``.
* The release run, ``make signoff`` from a clean checkout with an empty build folder, has not been completed. Run r13 rebuilt release 1.1 from a clean checkout through the detailed route, equal to r12, and was then stopped.
* The hand-off views of 1.2 exist only from the trial's build.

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
