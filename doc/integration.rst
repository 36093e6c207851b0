Integration notes
=================

Kaunas-RCB is one flat ASAP7 block, ``kaunas_rcb``, with two clocks, two resets, four interfaces and sixteen scan chains. This note lists what chip integration needs beyond the interface note. Layout figures are from run r12, the release run of 1.1, which ``make signoff`` built in a fresh clone from r11's synthesis and floorplan (Closure, in the run records), and each names the command that gave it. The views of r12 carry commit ``5eca4b6``. Sign-off of r12 ended ``SIGNOFF PASS`` with 28 checks passed, so the block is signed off. Release 1.2 changes the STATUS busy bits by an ECO on release 1.1's database and is signed off from run r13, whose rebuild of release 1.1 gave r12's figures again. Its ports, pins, outline, clock insertion and timing budgets are those of release 1.1. What differs for integration is in the release note (Release 1.2): hold +6.6 ps at FF, the worst ``clk`` port register 47.0 ps from the mean at SS, and two more flops in scan chain 10. The other figures here are release 1.1's; of r13's ECO only the sign-off figures in the release note were compared with them.

Placement and pins
------------------

The demapper and both decoders abut the south edge. The south pins run west to east in the neighbours' order: demapper input (handshake, tags, then lanes 0 to 15), LDPC drain (request, handshake, then lanes 0 to 15), UCI drain (request, handshake, then lanes 0 to 7). Each lane's eight bits are adjacent. The AHB-Lite port with ``hclk`` and ``hresetn`` is on the west edge, and ``clk``, ``rst_n`` and the scan ports are on the north edge. The order is kept in one pin-order file (``flow/kaunas_rcb.pins``), which the flow reads and a check script compares with the placed pins.

The die is 267.516 x 168.480 um. The pins of r12, unchanged from r11, lie as follows (the dump of ``6_final.odb`` that ``scripts/check_lef_pins.py`` writes in ``make views``):

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - neighbour
     - span (um)
     - layer, pitch (um)
   * - south
     - 158 ``in_*``
     - demapper
     - x 20.460 to 118.428
     - M5, 0.624
   * - south
     - 134 ``ldpc_*``
     - LDPC decoder
     - x 119.052 to 202.044
     - M5, 0.624
   * - south
     - 72 ``uci_*``
     - UCI decoder
     - x 202.668 to 246.972
     - M5, 0.624
   * - west
     - 93 ``ahb_*``, ``hclk``, ``hresetn``
     - AHB-Lite fabric
     - y 116.892 to 134.940
     - M4, 0.192
   * - north
     - ``clk``, ``rst_n``, ``scan_en``, 32 scan ports
     - clock, reset and test
     - x 5.244 to 262.188
     - M5

``clk`` sits at x 137.964 um on the north edge, ``hclk`` at y 123.612 um on the west edge. Signals use M2 to M7. M8 and M9 carry the supplies, and the block's supply pins are its M9 straps.

Clocks
------

Both clocks enter at their pins and are buffered inside the block. The insertion delay from the pin to the registers at each corner is given below (run r12, ``scripts/clock_report.py`` in ``make signoff``, flat timing with the SPEF, midway between early and late arrival). The timing models carry the same tree as a min and max clock-tree path on each clock pin (``scripts/check_liberty.py`` on the r12 views).

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers, min / mean / max (ps)
     - skew (ps)
     - model's tree path, rise (ps)
   * - ``clk``
     - SS
     - 371.3 / 416.4 / 484.6
     - 113.3
     - 304.7 to 485.7
   * - ``clk``
     - TT
     - 278.0 / 311.7 / 361.1
     - 83.1
     - 229.3 to 361.9
   * - ``clk``
     - FF
     - 224.4 / 252.5 / 291.5
     - 67.0
     - 186.7 to 292.4
   * - ``hclk``
     - SS
     - 190.5 / 246.1 / 252.1
     - 61.6
     - 179.3 to 248.8
   * - ``hclk``
     - TT
     - 142.1 / 180.5 / 184.5
     - 42.4
     - 134.6 to 182.5
   * - ``hclk``
     - FF
     - 114.6 / 143.4 / 146.9
     - 32.3
     - 109.3 to 145.6

The port budgets count from the mean arrival. The chip's tree must therefore reach the block's clock pin earlier than the neighbours' registers by the mean insertion delay of that corner, 416.4 ps for ``clk`` at SS. At SS the registers of the functional ports lie from 31.0 ps before to 47.1 ps after the ``clk`` mean, and the AHB-Lite registers from 21.0 ps before to 6.0 ps after the ``hclk`` mean (clock report of r12).

Sign-off's clocks check also counts the registers at the scan ports, and on r12 all 1,364 ``clk`` port registers and all 1,502 ``hclk`` ones are inside their windows. The latest ``clk`` one is the output register of ``uci_data[53]``, clocked 47.1 ps after the mean at SS (463.4 ps against 416.4 ps), 31.1 ps after it at TT and 21.9 ps at FF, where the window is 50 ps. The farthest ``hclk`` one, ``u_ahb_regs.pending``, is clocked 21.0 ps before the mean at SS, where the window is 125 ps.

Resets
------

``rst_n`` and ``hresetn`` are asynchronous at the pins. Each enters a synchroniser on its own clock inside the block, and the minimum lengths are those of the interface note (section Clocks and resets). The timing models carry a setup arc on each reset pin, which is the bound on the wire to the first synchroniser stage. The chip should treat both pins as asynchronous, with no hold check.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay
     - output delay
   * - ``in_*``
     - ``clk``, 1.0 GHz
     - 400 ps
     - 400 ps
   * - ``ldpc_*``
     - ``clk``
     - 450 ps
     - 450 ps
   * - ``uci_*``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``ahb_*``
     - ``hclk``, 400 MHz
     - 1.1 ns
     - 1.1 ns

Budgets count from the mean clock arrival at the block's registers. Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 3 fF at sign-off. ``clk`` and ``hclk`` are asynchronous, and the reset pins are synchronised inside the block. The budgets ask this of the neighbours:

* The demapper launches ``in_valid``, the tags and the LLRs so that they arrive within 400 ps of the ``clk`` edge, and holds them until the edge. It samples ``in_ready`` with at most 400 ps of wire and setup.
* The LDPC decoder has 450 ps for ``ldpc_req_valid``, ``ldpc_req_ctx`` and ``ldpc_ready`` into the block and for the data, valid and last coming out. The UCI decoder has 500 ps on its ports.
* The AHB-Lite fabric has 1.1 ns of the 2.5 ns ``hclk`` cycle in both directions.
* Every budget has a minimum of 0. A neighbour holds its outputs into the block until the edge, and its own registers' hold on the block's outputs is met from the block's shortest clock-to-output. These are listed below from the pin, without derates (``scripts/check_liberty.py`` in ``make views-timing``, r12 views). Less the mean insertion delay, they leave a receiving register at FF 55 ps (LDPC), 68 ps (UCI), 74 ps (AHB) and 139 ps (demapper).

.. list-table::
   :header-rows: 1

   * - outputs
     - shortest / longest at SS (ps)
     - at TT (ps)
     - at FF (ps)
   * - ``in_ready``
     - 648.5 / 775.9
     - 486.0 / 577.8
     - 391.7 / 464.3
   * - ``ldpc_*``
     - 528.1 / 802.0
     - 386.7 / 590.7
     - 307.4 / 470.3
   * - ``uci_*``
     - 545.1 / 808.2
     - 402.2 / 591.7
     - 320.6 / 471.1
   * - ``ahb_*``
     - 390.6 / 1152.8
     - 280.3 / 819.9
     - 217.5 / 667.8
   * - ``scan_out``
     - 394.2 / 846.6
     - 284.5 / 613.6
     - 220.0 / 483.1

Timing model
------------

There is one Liberty model a corner (SS, TT, FF), each written by ``write_timing_model`` in an OpenROAD session of its own from the routed database, its SPEF and the functional constraints. The constraints' ``set_driving_cell`` and ``set_load`` are left out (``flow/views_liberty.tcl``), so each arc starts at the pin and no output's arrival carries a load that the chip will add again. An input carries a scalar setup and hold per edge, and an output a clock-to-output table over its load. The models carry no derates and only the longest clock-to-output. Hold at a neighbour must therefore be judged from the shortest figures above, or by flat timing of the chip.

``scripts/check_liberty.py`` compares every arc of each model with flat timing of the hand-off netlist and SPEF at the same corner in ``sta``, one corner a session. It checks the groups ``in_``, ``ldpc_``, ``uci_``, ``ahb_``, scan and the two resets, and it fails on an arc out of tolerance, an arc that one side has and the other has not, a group with no arc, or a model or session that cannot be read. The flat session applies the model's own boundary: a step at every input, the sign-off load of 3 fF at every output, and no derates. The tolerance follows from how the arcs are made:

* An input's setup and hold are the flat figures themselves, from the same timer, netlist and parasitics. Only the printed decimals and single-precision arithmetic differ, so the tolerance is 0.1 ps.
* An output's table is the flat arrival plus the load table of the driving cell, on that cell's own load points. Read at 3 fF plus the model's pin capacitance, it interpolates exactly as the delay calculator does. What it leaves out is the delay of the boundary load through the wire from the driver to the pin. We allow 40 um of M5 at 19.3 ohm/um and a via stack, about 840 ohm, which with 3 fF gives a tolerance of 2.5 ps.

The flow buffers every functional output at placement, but later repairs can drive a port from farther away. In run r10 ``ldpc_req_ready`` was driven by a repair buffer 110.2 um from its pin, and its model arcs missed flat timing by 4.6 to 5.1 ps. The ECO stage therefore puts a ``BUFx4_ASAP7_75t_L`` at the pin of every output whose driver is more than 40 um from it (``flow/port_buffers.tcl``, sourced by ``flow/eco.tcl``). In r12 this was again one output (``5_4_eco.log``)::

    Port buffer: ldpc_req_ready was driven 101.3 um from its pin
    Port buffers: 1 outputs driven more than 40 um from their pins

The 40 um limit holds by construction of that step, which measures each driver before the ECO's repairs and holds its buffers as don't-touch through them. The driver-to-pin distances of the final database were not measured in r12, so no farthest distance is given here.

The r12 views pass the check at all three corners (``make views-timing`` in ``make signoff``, ``liberty: 0 failures at slow, typical, fast``). Every setup and hold arc agrees with flat timing to within 0.005 ps, since the worst of each group prints as 0.00. The worst output arc of each group is shorter in the model than in flat timing, as the missing wire delay predicts:

.. list-table::
   :header-rows: 1

   * - outputs
     - arcs a corner
     - model less flat, SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``in_ready``
     - 2
     - -0.28
     - -0.29
     - -0.31
   * - ``ldpc_*``
     - 262
     - -1.68 (``ldpc_data[61]``)
     - -1.64
     - -1.63
   * - ``uci_*``
     - 134
     - -0.71 (``uci_last``)
     - -0.70
     - -0.70
   * - ``ahb_*``
     - 68
     - -0.68 (``ahb_resp``)
     - -0.63
     - -0.65
   * - ``scan_out``
     - 32
     - -0.25 (``scan_out[6]``)
     - -0.25
     - -0.26

``ldpc_req_ready`` is now inside the LDPC figure.

A corner takes 170 to 175 s in ``sta`` at 2 threads, with 1.55 GB at most (r12 views). Each session also times two more boundaries, whose figures are for the chip and are not judged: the constraints' ``BUFx2_ASAP7_75t_R`` on every data input (measured from the pin) with 60 ps of slew on the clock pins, and then the constraints' derates. The worst growth of a figure over all ports was (r12, from the flat tables that the check keeps in ``build/views/check``):

.. list-table::
   :header-rows: 1

   * - corner
     - setup: driver, OCV (ps)
     - hold: driver, OCV (ps)
     - clock-to-output: slew, OCV (ps)
   * - SS
     - +73.4, +44.8
     - +12.1, +35.6
     - +16.2, +58.4
   * - TT
     - +38.1, +34.3
     - +10.4, +25.7
     - +13.3, +41.7
   * - FF
     - +20.4, +29.5
     - +8.4, +20.2
     - +10.6, +33.9

The largest setup growth is on ``in_llr[88]`` and ``in_llr[90]`` (+73.4 and +72.1 ps at SS), whose pins load the driver with 18.4 fF and 18.5 fF in the SS model. A chip timed with these models must add these figures as margin on the block's ports, or time the block flat.

LEF abstract
------------

The abstract has the die as its size, every signal pin as one shape, the supply pins on M9 and obstructions over the layers that carry metal. ``scripts/check_lef_pins.py`` holds it to the pin-order file and the final database: the pin set, each pin's edge, layer and order along its edge, its shape against the placed pin, the outline, the supply pins against the database's M9 straps, and the obstructions against every wire, via, cell and strap on M1 to M9. On r12 all 494 signal pins and both supply pins (12 M9 shapes each) agree, and the check passes. With its dump of the database it took 16 s in ``make views``. Its memory was not measured in r12.

The obstructions on M1 to M7 end at x 265.356 um, where the block's metal ends, so a strip 2.16 um wide along the east edge is open on those layers. A chip route there is legal but runs inside the block's outline.

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are twelve M9 straps each, 1.6 um wide, from y 2.151 to 166.329 um. ``VSS`` straps start at x 6.36 um and ``VDD`` straps at x 9.56 um, each repeating every 21.6 um (r12, the database dump of ``make views``).

Sign-off of r12 (its ir check) feeds each net over its 12 M9 pin shapes. With 167.4 mW at 0.7 V, the block's own static drop is 17.9 mV (2.56%) on ``VDD`` and 17.3 mV (2.47%) on ``VSS``, both worst at the UCI bank 3 macro (247.602, 29.664 um). The limit of 3% per rail is shared between the levels, so the chip's grid from the bumps to the block's M9 pins has 3.1 mV (0.44%) on ``VDD`` and 3.7 mV (0.53%) on ``VSS``. Fed at bumps only, the drop along the M9 straps counts against the chip's share.

Scan
----

Each chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Chain 0 holds the 1,511 ``hclk`` flops and chains 1 to 15 the ``clk`` flops. ``SDFH`` has only QN, so every flop inverts, and the chains hold buffers but no inverter. A chain of odd length therefore shows at ``scan_out[k]`` the inverse of the bit shifted in at ``scan_in[k]``, and a chain of even length does not invert. The chains of r12 are:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - ``scan_out`` against ``scan_in``
   * - 0
     - ``hclk``
     - 1,511
     - inverted
   * - 1 to 6, 13 and 14
     - ``clk``
     - 1,048
     - not inverted
   * - 7
     - ``clk``
     - 1,043
     - inverted
   * - 8
     - ``clk``
     - 1,039
     - inverted
   * - 9
     - ``clk``
     - 1,044
     - not inverted
   * - 10
     - ``clk``
     - 1,044 in release 1.1, 1,046 in release 1.2
     - not inverted
   * - 11
     - ``clk``
     - 1,046
     - not inverted
   * - 12 and 15
     - ``clk``
     - 1,042
     - not inverted

The scan-shift simulation of r12's final netlist (``scripts/scan_shift.py`` in ``make signoff``, Icarus, 1,639 shift cycles) shifts every chain through with these polarities.

For shift, ``scan_en`` is held high and both clocks run at 100 MHz or less. The clock gates take ``scan_en`` as their test enable, so every gated flop shifts. The shift constraints (``kaunas_rcb_shift.sdc``) give the scan ports 4 ns of the 10 ns period, with chain 0's ports on ``hclk`` and the others on ``clk``. Both sign-off modes hold ``scan_en`` by case analysis, so sign-off times no path from it. From release 1.4 on, the 1100 MHz grade's flow mode gives ``scan_en`` an input delay on each clock, so that the flow's hold repair covers the scan-enable network (the SE pin of every scan flop and the test enable of every clock gate); its setup is left out. Releases 1.1 to 1.3 time no path from ``scan_en`` in any run. In every release it should change with both clocks stopped.

The stitching puts a buffer beside every scan input and output. Since r12 every chain starts and ends on a flop that no clock gate drives, which keeps the registers at the scan ports inside the clock window of section Clocks. Sign-off's electrical check of r12 finds no port that meets logic without a buffer, and the r12 models give a scan input at most 1.00 fF (FF) and a scan output at most 0.27 fF of pin capacitance.

Power
-----

The bench's workload run (3,698.5 ns) gives the activity for sign-off's power at TT, 0.7 V. In r12 the block takes 167.4 mW (619.0 nJ over the run, sign-off's power check).

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - macros
     - 138.0
   * - clock tree
     - 12.2
   * - sequential
     - 12.4
   * - combinational
     - 4.8
   * - total (internal 127.5, switching 9.5, leakage 2.8)
     - 167.4

Estimates
---------

The SRAM macros have a typical view only, read at every corner. These figures rest on it and are estimates:

* Power. The macros' 138.0 mW come from that view's clock-pin energy plus the specification's 1.5 mW per UL-SCH bank and 0.9 mW per UCI bank.
* The static IR drop, which follows that power.
* Timing of paths into and out of the macros, which carry 10% derates instead of a corner view, and the insertion delay to the macro clock pins.

No port arc of the timing models starts or ends at a macro, so the models rest on the macro view only through the clock tree's loading.

Latency
-------

Without contention every bank writes 9 ``clk`` edges after its beat is taken, and the first beat of a drain is valid 7 cycles (LDPC) or 3 cycles (UCI) after the request is taken. The per-bank figures come from the testbench's workload and UCI runs, which print one ``BANK_LATENCY`` line per macro instance. In r12 ``make views-latency`` (``scripts/latency_table.py``) ran them on the RTL and on the hand-off netlist, and all 20 banks measured 9 cycles on both. The table is handed off as ``kaunas_rcb_latency.csv``.

Hand-off views
--------------

``make views`` writes the hand-off set into ``build/views`` from the final database: the GDS, the scan-inserted netlist, the constraints of both modes and the flow's own, the LEF abstract, a Liberty model per corner, the SPEF, the pin-order file and a ``VERSION`` file with the release and commit (1.1 and ``5eca4b6`` in r12). The per-bank latency table comes from the testbench. ``make signoff`` ran the views checks on r12, and all of them pass:

.. list-table::
   :header-rows: 1

   * - command
     - checks
     - r12
   * - ``python3 scripts/check_views.py``
     - every view present and readable
     - pass, 11 of 11
   * - ``python3 scripts/check_lef_pins.py --netlist build/views/kaunas_rcb.v``
     - LEF pins, supplies and obstructions against the database and the pin-order file
     - pass, 494 signal pins and 2 supply pins
   * - ``make views-timing`` (``scripts/check_liberty.py``)
     - Liberty models against flat timing at SS, TT and FF
     - pass, worst output arc 1.68 ps (tolerance 2.5 ps)
   * - ``make views-latency`` (``scripts/latency_table.py``)
     - write latency of every bank and drain latency, on the RTL and the hand-off netlist
     - pass, 9 cycles on all 20 banks, drains 7 and 3

Speed grade 1100 MHz
--------------------

The 1100 MHz grade (level ``kaunas_rcb_1100``, views in ``build/views-1100`` from ``make grade-views``) is a drop-in replacement for release 1.2 with ``clk`` at 909 ps. Release 1.3 was signed off from release run r14 and has the three faults that the release note lists. Release 1.4 mends them without changing ports, budgets or latency, and is signed off from release run r15 (Speed grade 1100 MHz, in the run records); it replaces release 1.3 in the same footprint. The figures below are r14's and r15's.

The pins, their order, the outline, the M9 supply pins and the LEF abstract's size and pins are release 1.2's (``scripts/compare_lef_pins.py`` against release 1.2's abstract passes on all 496 pins). The port budgets in nanoseconds and the scan chains are unchanged. What changes for the chip is the following:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2 (r13)
     - release 1.3 (r14)
     - release 1.4 (r15)
   * - ``clk`` period
     - 1.0 ns
     - 0.909 ns
     - 0.909 ns
   * - ``clk`` mean insertion at SS / TT / FF
     - 416.4 / 311.7 / 252.5 ps
     - 322.8 / 246.4 / 203.9 ps
     - 336.8 / 257.5 / 213.4 ps
   * - ``clk`` tree in the timing model at SS
     - see Clocks
     - 264.2 to 370.5 ps (rise)
     - 273.2 to 411.9 ps (rise)
   * - worst ``clk`` port register from the mean at SS
     - 47.0 ps of 50 ps
     - 34.2 ps of 45.45 ps
     - 29.0 ps of 45.45 ps
   * - power, workload at TT
     - 167.4 mW
     - 185.8 mW
     - 186.2 mW
   * - block's static drop, ``VDD`` / ``VSS``
     - 17.9 / 17.3 mV
     - 12.4 / 12.9 mV
     - 12.4 / 12.9 mV

The chip must reach the block's ``clk`` pin 322.8 ps (release 1.3) or 336.8 ps (release 1.4) ahead of its neighbours' registers at SS, about 94 or 80 ps less than for release 1.2, because the grade's tree is built from SLVT buffers. A chip that moves from release 1.3 to 1.4 balances the block's clock again with release 1.4's timing models. The timing models pass the same comparison with flat timing as release 1.2's, with the worst output arc 1.71 ps short of flat timing in release 1.3 (``ldpc_data[78]``, SS) and 1.39 ps in release 1.4 (``ldpc_data[76]``, SS).

The chip's grid carries the grade's current, 185.8 / 167.4 = 1.11 times the release's, so its drop from the bumps to the block's M9 pins rises to about 3.4 mV on ``VDD`` and 4.1 mV on ``VSS`` (estimate, scaled from the figures in Supplies and IR drop). With the block's own drop that gives about 15.8 mV (2.3%) on ``VDD`` and 17.0 mV (2.4%) on ``VSS`` from the bumps, within the 3%. The block's limit for the grade is 2.4% per rail; r14 gives 1.77% and 1.84%, and r15 1.78% and 1.85% (186.2 mW, the same scale within 0.3%).

Inside the block, release 1.3's setup at SS passes by 0.17 ps on one register path of the position generator (``u_place.g_lane[8].u_lane.pos_q[9]``), and its hold by 5.4 ps at FF on an input path (``in_llr[50]`` to its lane register). Release 1.4's setup passes by 5.3 ps at SS on the input path from ``ldpc_req_ctx`` to the drain's credit register, which the chip's budget for that port sets, and its hold by 8.3 ps at FF on a scan path inside the block. Both paths are internal, so the chip's timing of the boundary does not change them, but a derate or supply beyond the specification's corners would reach them first.
