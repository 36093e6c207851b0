Runs
====

Every run that decided something, newest last. Placement runs take their timing from the flow's own report (``flow/report.tcl``): setup at SS and hold at FF in func mode, with the SDC's derates and uncertainty and ideal clocks before the tree. Runs r8, r10 and r11 take it from sign-off on the extracted layout, and r9 from the ECO stage's extraction. Overflow and DRC columns stay empty until a run reaches global and detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - place r1
     - RTL near ``552b57c``, flow before ``d80ffef``
     - detailed placement
     - -113.1
     - -43,338
     - -9.9
     - not routed
     - not routed
     - not recorded
     - :doc:`place_trial`
   * - place r2
     - as r1, with setup repair at placement
     - detailed placement
     - -33.6
     - -5,220
     - -9.8
     - not routed
     - not routed
     - not recorded
     - :doc:`place_trial`
   * - place r3
     - ``8f04d5d``
     - detailed placement
     - +4.0
     - 0
     - -10.7
     - not routed
     - not routed
     - 14,348 standard cells
     - :doc:`place_trial`
   * - place r4
     - ``d80ffef`` (scan enable joined after global placement)
     - detailed placement
     - -10.3
     - -68
     - -10.5
     - not routed
     - not routed
     - not recorded
     - :doc:`place_trial`
   * - place r5
     - working tree after ``8f04d5d`` (drain readies, AHB data phase, supplies)
     - detailed placement
     - -1.7
     - -2.1
     - -15.1
     - not routed
     - not routed
     - 20,054 with macros
     - :doc:`place_trial`
   * - place r6
     - ``3dbce41``
     - detailed placement
     - -6.6
     - -71.3
     - -10.9
     - not routed
     - not routed
     - not recorded
     - :doc:`place_trial`
   * - place r7
     - ``8a29271``
     - detailed placement
     - +3.0
     - 0
     - -11.4
     - not routed
     - not routed
     - 19,966 with macros
     - :doc:`place_trial`
   * - full r8
     - ``319827d`` (constraints of ``adcb9dc`` to global route, ``26a979e`` at sign-off)
     - GDS and full sign-off
     - -6.1 (sign-off, extracted, propagated clocks)
     - -10.2
     - +1.1
     - 0
     - 0 router violations, DRC clean on the sampled windows
     - 15,501 standard cells, 20,931 with macros
     - :doc:`first_pass`
   * - full r9
     - ``fcb03fa`` (keep registers, address lane, fixed outline, scan by clock gate, port skew)
     - detailed route (ECO tried without its route)
     - -11.9 (ECO stage, extracted, two corners)
     - not recorded
     - -2.7
     - 0
     - 0 router violations
     - 13,793.8 standard cells after synthesis, 19,114.1 with macros
     - :doc:`closure`
   * - full r10
     - ``81fada8`` (registers with a constant input kept, ECO stage), sign-off at ``75d4f9f``
     - GDS, ECO and full sign-off
     - -0.24 (sign-off, extracted, propagated clocks)
     - -0.48
     - -1.2
     - 0
     - 0 router violations after the ECO route, DRC clean on the sampled windows
     - 16,402 cell area in sign-off, 114,973 cells after synthesis
     - :doc:`closure`
   * - full r11 (release 1.0)
     - ``ab1e548`` in a fresh clone by ``make signoff`` (no state-machine recoding, ECO output buffers and lift buffers, Vt-swap stage, separate extraction)
     - GDS, ECO, hand-off views and full sign-off
     - +7.98 (sign-off, extracted, propagated clocks)
     - 0
     - +4.3
     - 0
     - 0 router violations, DRC clean on the sampled windows
     - 16,381 cell area in sign-off, 115,115 cells after synthesis
     - :doc:`closure`
   * - full r12 (release 1.1)
     - ``5eca4b6`` in a fresh clone by ``make signoff``, from r11's synthesis and floorplan (chain ends on ungated flops, Vt-swap summary)
     - GDS, ECO, hand-off views and full sign-off, ``SIGNOFF PASS``
     - +9.4 (sign-off, extracted, propagated clocks)
     - 0
     - +7.3
     - 0
     - 0 router violations, DRC clean on the sampled windows
     - 16,378 cell area in sign-off, 115,115 cells after synthesis
     - :doc:`closure`
   * - full r13 (release run of 1.2)
     - ``5172a05`` in a fresh clone with an empty build folder, continued by ``make signoff`` up to ``1d59c01`` (steps in :doc:`eco`)
     - release 1.1 and its ECO to GDS, views and full sign-off; the functional ECO to GDS, views and full sign-off; ``SIGNOFF PASS`` on both
     - +9.4 (1.1) and +9.4 (1.2) (sign-off, extracted, propagated clocks)
     - 0
     - +7.3 (1.1) and +6.6 (1.2)
     - 0
     - 0 router violations; the ECO's incremental route 0 after three attempts, 24 nets rerouted
     - 16,378 (1.1) and 16,379 (1.2) cell area in sign-off, 117,106 and 117,113 final cells
     - :doc:`eco`
   * - ECO t1 to t5
     - ``2bad26a`` to ``d211a5a`` (incremental route of the changed nets on r12's patched database)
     - detailed route, stopped or failed
     - not timed
     - not timed
     - not timed
     - 0
     - 732 violations after the first pass, 634 after the second, DRT-1231 on untouched pins
     - not recorded
     - :doc:`eco`
   * - ECO e1 (trial of 1.2)
     - ``d211a5a``, sign-off and own checks at ``7e3dfd1`` with the records uncommitted, on r12's final database
     - ECO to GDS, views, full sign-off of the ECO
     - +7.4 (sign-off, extracted, propagated clocks)
     - 0
     - +7.6
     - 0
     - 0 router violations after the whole-block route
     - 16,379 cell area in sign-off, 117,113 final cells
     - :doc:`eco`
   * - ECO t6
     - ``d9f0fbc`` (incremental route with the kept nets' rule taken off, three passes) on r12's patched database
     - detailed route, three attempts, then stopped
     - not timed
     - not timed
     - not timed
     - 0
     - DRT-1231, then 9 violations, then 4 that named no new net
     - not recorded
     - :doc:`eco`
   * - ECO t7
     - ``b228400`` (as t6, with the router's later passes) on r12's patched database
     - detailed route of 23 nets, no extraction
     - not timed
     - not timed
     - not timed
     - 0
     - 0 violations after the fourth pass; 217 nets rerouted by sign-off's frozen count, 24 with other shapes
     - not recorded
     - :doc:`eco`
   * - grade g0
     - ``3fede9e``, r13's routed database of release 1.2 at 909 ps
     - timing only (sign-off parasitics, SS)
     - -81.6
     - -64,039
     - not timed
     - routed in r13
     - routed in r13
     - 4,042 endpoints below +91 ps
     - :doc:`grade`
   * - grade g1
     - ``3fede9e``
     - detailed placement
     - -4.4
     - -51
     - -10.2
     - not routed
     - not routed
     - 112,757 placed cells
     - :doc:`grade`
   * - grade g2
     - ``441b374`` (clock gates split)
     - clock tree, flow's timer
     - -45.4
     - -6,889
     - not read
     - not routed
     - not routed
     - 712 endpoints below 0
     - :doc:`grade`
   * - grade g3
     - ``2bd84a7`` to ``ea9a458`` (SLVT tree, 45 ps margin)
     - GDS, sign-off of the grade
     - -4.2 (sign-off)
     - -4.2
     - -5.1 (FF)
     - 0
     - 0 router violations, DRC passes
     - 119,245 final cells, 16,610 um2 of cell area
     - :doc:`grade`
   * - grade g4a
     - ``0539893`` rules on g3's ECO database (incremental route of the ECO's 381 nets)
     - detailed route, stopped
     - not timed
     - not timed
     - not timed
     - 0
     - 4,023,761 violations after the first pass, signal 11
     - not recorded
     - :doc:`grade`
   * - grade g4b
     - ``0539893`` on g3's Vt-swapped database (repair with pin swaps and sizing, 30 nets)
     - extraction and Vt swaps after the repair route
     - -3.3
     - not recorded
     - +6.8
     - 0
     - 0 router violations
     - 1 cell added
     - :doc:`grade`
   * - grade g4c
     - ``07eaa73`` on g3's Vt-swapped database (2 registers to SLVT, 1 hold buffer)
     - GDS, sign-off slack only
     - +0.2 (sign-off +0.17)
     - 0
     - +6.8 (sign-off +5.4)
     - 0
     - 0 router violations, DRC not run
     - 1 cell added
     - :doc:`grade`
   * - full r14 (release run of 1.3)
     - ``07eaa73``, fresh clone, empty build folder
     - GDS, sign-off and release run of the grade
     - +0.17 (sign-off)
     - 0
     - +5.4 (FF)
     - 0
     - 0 router violations, DRC passes
     - 119,246 final cells, 16,610 um2 of cell area
     - :doc:`grade`
   * - full r15 (release run of 1.4)
     - ``580a924``, fresh clone, empty build folder; moved to ``a7e3821``, ``6ebff8d`` and ``f625dae`` for its repair stage and what follows, over two sessions
     - GDS, views and sign-off of the grade (``SIGNOFF PASS``, 27 checks)
     - +5.3 (sign-off)
     - 0
     - +8.3 (FF)
     - 0
     - 0 router violations, DRC passes
     - 120,035 final cells, 16,792 um2 of cell area
     - :doc:`grade`
