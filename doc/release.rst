Release 1.0
===========

Release 1.0 hands Kaunas-RCB, the flat ASAP7 combiner block ``kaunas_rcb``, to chip integration with the views that the integration notes describe. The views come from run r11 (Closure, in the run records), made by ``make signoff`` in a fresh clone with an empty build folder.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - version
     - 1.0 (``VERSION``, copied into the views with the commit they were built from)
   * - build inputs
     - commit ``ab1e548``; the commit that records the release changes only records and documents
   * - layout run
     - r11
   * - sign-off verdict
     - ``SIGNOFF OPEN``, not signed off: 27 checks pass, clocks is open (``signoff/pending``)

Signed off and open
-------------------

The block is not signed off. In r11's sign-off run every check passes but clocks. Among those that pass are slack (setup +7.98 ps at SS, hold +4.3 ps at FF), electrical, rtl, equiv, gate-level simulation, clock crossings, DRC, LVS, routing, static IR drop (2.56%), power and the latency and throughput goals. The project's own checks on the final layout pass: the scan shift through every chain, the SLVT share, the pin order, the LEF abstract, the timing models against flat timing at every corner, the latency table, the clock report and the presence of every view.

This is open:

* Port-register skew on ``clk``. ``u_store.g_bank[3].u_bank.sum_byte[1]`` is clocked 74.2 ps after the mean at SS and 51.8 ps after it at TT, against 50 ps. Bank 3's gated branch is late at its clock gate, and the fix needs a new placement or tree and route. It is the last flop of scan chain 15, which sign-off counts as a port register through ``scan_out[15]``. The registers of the functional ports lie within -29.5 to +28.1 ps of the mean at SS (``scripts/clock_report.py``), and in shift mode the scan ports have 4 ns of budget.

``signoff run signoff/kaunas_rcb.toml --release`` on r11's build ended ``SIGNOFF FAIL``. 28 checks pass (record among them, against ``runs/signoff.csv``) and clocks fails, since the release bars allow no open item::

    fail port_skew/func/SS/clk: 0.074228 ns (at most 0.05), u_store.g_bank[3].u_bank.sum_byte[1]$_DFF_P_/CLK at 0.4864, mean 0.4122; 1 of 1369 port registers over
    SIGNOFF FAIL kaunas_rcb (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked by any run: the scan capture cycle, the switching of ``scan_en``, and hold at the neighbours, which the models cannot show because they carry the longest clock-to-output only. Power, IR drop and macro timing rest on the macros' typical-only view and are estimates.

Hand-off
--------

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
