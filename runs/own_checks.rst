Own checks seen failing
=======================

Every check that the project writes was run once on an input that must fail. Sign-off's own checks are not in this list.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - ``scripts/check_floorplan.py``
     - placed database of run r3, before the flow joined the repair buffers to the supplies
     - ``FAIL supply pin place15917/VDD unconnected`` and 12,726 more, ``FAIL MAX_ROUTING_LAYER is None, expected M7``
   * - ``scripts/check_floorplan.py``
     - pin-order file with ``in_llr[0:7]`` and ``in_llr[8:15]`` swapped (CI makes this file and expects the failure on every landing)
     - ``FAIL south edge: in_llr[0] is not after in_llr[15]``
   * - ``scripts/check_vt.py``
     - placed database of run r5 with a limit of 0%
     - ``SLVT share 0.00% of 102547 cells (limit 0.0%)`` then ``FAIL``
   * - ``scripts/xcheck.sh``
     - the RTL before design review I1
     - ``XCHECK FAIL at 24.5 ns: ldpc_req_ready is x``
   * - ``scripts/xcheck.sh``
     - a copy of ``rcb_core_ctrl.sv`` without the reset of the ``in_ready`` flop (``XCHECK_RTL``)
     - ``XCHECK FAIL at 23.5 ns: in_ready is x``
   * - testbench, ``reset_ahb``
     - the RTL before the fix of review S4
     - ``ahb_readyout high in the data phase ... while the AHB logic is in reset`` and lost writes
   * - testbench, ``reset_ahb``
     - a copy of the AHB side whose ERROR second cycle stalls, and one without the stale data-phase drop
     - ``ERROR response without its second cycle``, and the AHB-Lite ready-in-reset check
   * - ``scripts/scan_shift.py``
     - placed database of the first full pass, with ``--break 7``: one flop of chain 7 takes the scan input of the flop before it (CI runs this on every landing)
     - ``FAIL chain  7 clk   1025 flops ... 58 of 129 bits wrong from cycle 1025, it shifts as 1024 flops, not inverted``
   * - ``scripts/scan_shift.py``
     - copies with an open scan input, an undriven SI, a missing netlist and a missing simulator
     - ``reaches no SI pin``, ``scan_out[3] is x``, ``FAIL missing file ...``
   * - ``scripts/clock_report.py``
     - ``--self-test`` on the trial tree: utilisation target of 30%, output cut short, a garbled line, a port register taken off its clock, a missing database and a missing library
     - six ``as expected ... FAIL`` lines and ``self-test: 7 passed, 0 failed``
   * - ``scripts/clock_report.py``
     - ``--self-test`` on r9's tree, with the fixed core in place of the utilisation target: a core one square micron larger, and the five bad inputs above
     - ``as expected outline one square micron larger: FAIL (core of 43206.3 um2, the fixed outline has 43207.3 um2 ...)`` and ``self-test: 7 passed, 0 failed``
   * - ``tests/equiv/addr_lane.sh``
     - the address lane with ``+ fill_len`` made ``- fill_len`` (CI makes this copy and expects the failure on every landing)
     - ``Of those cells 158 are proven and 13 are unproven``, ``EQUIV FAIL``
   * - ``tb/formal/uci_gate_open.sby``
     - its second task holds the UCI bank's gate shut instead of open (run on every landing)
     - task ``shut`` fails as it must, task ``open`` passes by k-induction
   * - testbench, ``reset_ahb``
     - a scratch copy of the RTL with mutant 13 (commit capture without the AHB-released term)
     - drains requested at edges 6 and 8 after the reset start one cycle late, bench fails
   * - ``scripts/latency_table.py``
     - ``--self-test``: six broken copies of the bench's output (a bank one cycle late, every bank over the limit, a slow drain, a missing bank, an unreadable line, a failing bench); in CI on every landing
     - each fails, ``SELF-TEST PASS``
   * - ``scripts/check_lef_pins.py``
     - ``--self-test`` on r8's views: two pins swapped, a pin moved to the north edge, a pin on M6, an M3 obstruction removed, VSS removed, an outline 1 um narrower
     - six failures, one for each
   * - ``scripts/check_liberty.py``
     - r8's models, which counted the 3 fF output load once too often, and ``--self-test``: setup +5 ps, hold -5 ps, clock-to-output -5 ps, renamed UCI pins, the typical model in place of the slow one, a file cut short
     - 1,416 clock-to-output arcs out of tolerance on r8's models, and six failures in the self-test
   * - ``scripts/check_views.py``
     - trial views with one pin taken out of the LEF, and a second set with a filler in the netlist, a cut GDS, an edited pin-order file, an empty Liberty, a Liberty whose clock is not a clock, an SDC without ``hclk`` and a SPEF without nets
     - ``1 ports without a PIN, first in_llr[37]`` then ``FAIL``, and a failure for each of the others
   * - ``flow/eco_vt.tcl``, its closing check (no cell moved, added or removed, and a changed cell is the same cell in another Vt flavour)
     - a scratch copy of the stage that resizes one ``BUFx2_ASAP7_75t_L`` to ``BUFx4_ASAP7_75t_L`` after the swaps, on r10's routed database
     - ``Vt swap: rebuffer22498 changed from BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L``, the stage stops with an error
   * - ``flow/eco_vt.tcl``, its unit check (a pin's slack and the timer's worst slack must agree in ps)
     - the first version of the stage, which read the first path of an unsorted search (a path of another group)
     - ``Vt swap: endpoint slack 525.304382 is not in ps (worst -0.24036328579179067 ps)``, the stage stops with an error
   * - ``flow/place.tcl``, its check that no chain starts or ends on a flop behind a clock gate, nor ends on a first synchroniser stage
     - a scratch copy of the stitching without the end selection, on r11's database before global placement (``3_2_place_iop.odb``)
     - ``scan chain 0 has the gated or synchroniser flop u_ahb_regs.g_word\[48\].g_stored.value\[0\]$_DFF_P_ at its 0``, the stage stops with an error
   * - testbench, ``busy`` (the bench patch of release 1.2)
     - the frozen RTL (every run of ``scripts/eco_bench.sh`` and of CI), and copies of the patched RTL with the bit set during the sweep only, during the stream only, with the two contexts' bits swapped, falling 40 cycles late and rising two cycles late
     - ``STATUS sample 00000011 at hclk 218 (clk 546): PENDING alone expected while the commit waits for the drain of its context`` on the frozen RTL, and a failure naming the sample for each copy
   * - ``scripts/eco_bench.sh``
     - the patched RTL given as the frozen RTL (``FROZEN_RTL``), where the busy run must fail
     - ``FAIL frozen RTL, +test=busy passes where the busy check must fail``, last line ``FAIL``, exit 1
   * - ``tests/test_model.py``, the busy-bit check of release 1.2
     - the model of release 1.1, which leaves the waiting context's busy bit out of the STATUS mask
     - ``14 passed, 1 failed``
   * - ``flow/eco_cones.py``
     - the frozen netlist against itself
     - ``the netlists have the same function at every endpoint: nothing to patch``, exit 1
   * - ``flow/eco_patch_route.tcl``, its check of the route
     - r12's patched database, trials t3 to t5 (Functional ECO of release 1.2)
     - ``ECO: DRT-1231, 1 more nets for the next attempt``, the stage stops with an error
   * - ``flow/eco_patch_route.tcl``, its check that no violation is left
     - r12's patched database, trial t6's third attempt
     - ``ECO: violations after the route, 0 more nets for the next attempt``, the stage stops with an error
   * - ``flow/eco_patch_route.tcl``, its check that a kept clock net's wires are put back
     - a scratch copy of the stage, with the router stubbed out and the copy of the wires left out when they are put back, on r12's patched database
     - ``ECO: the wires of clknet_0_u_ahb_regs.g_word\[53\].g_stored.u_gate.gclk were not put back``, the stage stops with an error
   * - ``tests/test_model.py``
     - the model with the RV order (0, 2, 1, 3)
     - two checks failed, exit 1
   * - ``tests/gen_cases.py --check``
     - ``tests/cases/qm.txt`` edited by hand
     - the differing file named, exit 1

The first two CI runs in a fresh clone (commits ``3dbce41`` and ``8a29271``) still had the build link in the repository, so they built into the shared cache. With the link removed, commit ``674d7e3`` ran in a fresh clone with an empty build folder and an empty HOME in 20 minutes and ended ``9 passed, 0 failed``, with the placement identical to run r7 (WNS +3.0 ps, hold -11.4 ps).

Commit ``f2a51c0`` (the pending list after run r8) ran CI in a fresh clone with an empty build folder and an empty HOME in 14 minutes and ended ``11 passed, 0 failed``, with coverage and the scan-shift checks in it.

Commit ``2a2650d`` (the records of runs r9 and r10) ran CI in a fresh clone with an empty build folder and an empty HOME in 15 minutes and ended ``15 passed, 0 failed``, with the two proofs and the latency table's self-test in it.

Commit ``47b0d7d`` (synthesis without state-machine recoding, the new ECO steps and the Vt-swap stage) ran CI in a fresh clone with an empty build folder and an empty HOME in 15 minutes and ended ``15 passed, 0 failed``.

Commit ``8fa09f5`` (the record of run r11 and release 1.0) ran CI in a fresh clone with an empty build folder and an empty HOME in 13 minutes and ended ``15 passed, 0 failed``.

Commit ``afe657a`` (the record of run r12 and release 1.1) ran CI in a fresh clone with an empty build folder and an empty HOME in 14 minutes and ended ``15 passed, 0 failed``.

Commit ``0e7f6b4`` (the record of the functional ECO of release 1.2) ran CI in a fresh clone with an empty build folder and an empty HOME in 19 minutes and ended ``17 passed, 0 failed``. The two new items are the busy-bit test, which must fail on the frozen RTL and pass with every run on the patched RTL, and sign-off's design, bench, coverage and mutants on the patched RTL.

Commit ``99c24e6`` (the incremental ECO route in ``make eco-final``, with the build inputs of release run r13) ran CI in a fresh clone with an empty build folder and an empty HOME in 13 minutes and ended ``17 passed, 0 failed``.

Commit ``11402da`` (the record of release run r13) ran CI the same way in 12 minutes and ended ``17 passed, 0 failed``. The commits after it change only records and documents.
