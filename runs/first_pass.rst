First full pass (run r8)
========================

Run r8 takes the RTL of commit ``319827d`` from synthesis to GDS with the flow of commit ``adcb9dc``, at 8 threads (``NUM_CORES = 8``), and then runs the whole sign-off once. Every flow stage reads the constraints of that commit. Commit ``26a979e`` then moved the two scan ports of chain 0 to hclk, and sign-off, the views and the own checks read that version. The change touches one port path that has no cells, so no stage would have repaired it differently.

RTL changes of this pass
------------------------

The clock-tree trial (design review I6) had shown two clock-gate enables fed by request ports in the same cycle. The drain's request and issue registers now run on the free clock, and its datapath gates open on the registered run flags, with one gate for each group of four banks' word registers and one each for the LDPC and UCI buffers. Station 0's lane registers load with ``take`` on the free clock, and the lane-group gates open from registered valids. The bench's figures did not move (lane rate 1000 per mille, write latency 9 on all banks, drain latency 7).

.. list-table::
   :header-rows: 1

   * - enable
     - trial, after global route (SS)
     - r8, after global route (SS)
   * - drain gate, from ``uci_req_valid``
     - -174 ps
     - met (worst endpoint of the run is a data path at -1.3 ps)
   * - lane-group gate, from ``in_valid``
     - -53 ps
     - met

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 105,232 cells (sign-off's count), 16,114 flops
   * - floorplan
     - core 263.196 x 164.160 um (aspect 1.60), 46.1% from 13,306.0 um2 of cells, 1,174.7 um2 of scan swap and 5,430.7 um2 of macros
   * - scan
     - 16 chains: chain 0 on hclk with 741 flops, chains 1 to 14 on clk with 1,025, chain 15 with 1,023
   * - clock tree
     - 5,511 hold buffers (HB cells), one setup endpoint left in the flow mode (the scan port path above)
   * - global route
     - no overflow on any layer, 901,439 um, antenna check clean, 235 more hold buffers
   * - detailed route
     - see below

Global-route usage after rip-up:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              664138        294070           44.28%             0 /  0 /  0
   M3             1259413        458516           36.41%             0 /  0 /  0
   M4             1066247        304125           28.52%             0 /  0 /  0
   M5             1070047         95386            8.91%             0 /  0 /  0
   M6              833100         54799            6.58%             0 /  0 /  0
   M7              842274          1522            0.18%             0 /  0 /  0

Timing at global route
----------------------

We read the global-routed database in one OpenROAD session a corner, with propagated clocks and global-route parasitics, before starting the detailed route.

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS at SS
     - TNS at SS
     - hold WNS at FF
   * - func
     - -1.26 ps (``u_place.u_pos.s1_lane_reserved_hit[15]``)
     - -1.57 ps
     - +8.62 ps
   * - shift
     - +5,631 ps
     - 0
     - +2.12 ps

The clock report (``scripts/clock_report.py``) on the same database gave these insertion delays for clk at SS, TT and FF, with each interface's port registers measured from the register mean at SS.

.. list-table::
   :header-rows: 1

   * - pins
     - SS min / mean / max (ps)
     - TT mean
     - FF mean
     - from the register mean at SS
   * - clk registers
     - 371.1 / 440.0 / 521.5
     - 325.7
     - 260.7
     -
   * - hclk registers
     - 230.4 / 256.0 / 267.2
     - 187.2
     - 148.6
     -
   * - macro clock pins
     - 368.8 / 434.8 / 490.6
     - 320.7
     - 255.8
     - -71.3 to +50.6
   * - ``in_*`` registers (1,005)
     - 416.9 / 432.3 / 492.8
     - 321.9
     - 259.2
     - -23.1 to +52.8
   * - ``ldpc_*`` registers (197)
     - 412.2 / 439.8 / 469.5
     - 325.1
     - 259.6
     - -27.9 to +29.5
   * - ``uci_*`` registers (89)
     - 414.9 / 451.7 / 459.4
     - 331.2
     - 263.0
     - -25.1 to +19.4
   * - ``ahb_*`` registers (732)
     - 230.4 / 256.2 / 267.2
     - 187.4
     - 148.7
     - -25.6 to +11.3

One ``in_*`` register, ``u_rep_sched.g_entry[2].entry[142]``, sits at +52.8 ps. The next latest is at +33.2 ps.

Detailed route
--------------

Detailed routing with the stock schedule at 8 threads took 3 hours (pin access 18 minutes) and peaked at 39.4 GB. It converged in five iterations and left no violation.

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - wall time
   * - 0
     - 34,210
     - 50 min
   * - 1
     - 5,057
     - 59 min
   * - 2
     - 3,656
     - 31 min
   * - 3
     - 121
     - 16 min
   * - 4
     - 0
     - 1.5 min

The routed wire is 703,321 um with 1,189,928 vias: 149,465 um on M2, 274,204 on M3, 192,483 on M4, 54,005 on M5, 32,340 on M6 and 821 on M7. The antenna check found nothing, as the kit has no antenna rules. Fill cells, the final report and the GDS (streamed with the platform's layer map, macros as empty cells) took 6 minutes more.

.. image:: img/final_r8.png
   :width: 100%

Sign-off
--------

``make signoff`` ran on the final database as it stood (``MAKE_ARGS`` with ``-o`` on the final database and GDS, since the constraints had changed after global route) with ``SIGNOFF_ARGS=--record`` and 8 jobs. The whole run took 17 minutes and ended ``SIGNOFF FAIL``: 24 checks passed, and rtl, slack, clocks and electrical failed. Frozen, antenna, rebuilt, levels, faults and record had nothing to judge. Every miss stands in ``signoff/pending``.

.. code-block:: text

   FAIL  electrical   6 of 13 items passed, 365 s
           fail slew/func/FF: 27 pins over; worst _156742_/B 0.3468 ns (at most 0.32), _185311_/B 0.3468 ns (at most 0.32)
           fail port_buffers: 9 ports meet logic with no buffer or pad between: scan_in[0], scan_in[12], scan_in[14], scan_in[3], scan_out[0] and 4 more
   FAIL  slack        35 of 36 items passed, 368 s
           fail setup/func/SS: -0.006062 ns (at least 0), u_place.g_lane[0].u_lane.row[2]$_DFF_P_/QN to beat[34]$_DFF_P_/D; 3 of 35181 endpoints miss, by 0.01015 ns in all
   FAIL  clocks       15 of 16 items passed, 723 s
           fail port_skew/func/SS/clk: 0.052899 ns (at most 0.05), u_store.u_drain.g_bank[15].bank_word[33]$_DFFE_PP_/CLK at 0.3491, mean 0.402; 2 of 1309 port registers over
   FAIL  rtl          5 of 6 items passed, 1036 s
           fail registers: 2957 of 17177 registers' next states differ from the RTL: u_place.g_lane[10].u_lane.csi2, ...

.. list-table::
   :header-rows: 1

   * - figure
     - r8
     - limit
   * - setup WNS, func, SS / TT / FF
     - -6.1 / +111.9 / +162.9 ps
     - 0
   * - hold WNS, func, SS / TT / FF
     - +7.7 / +5.7 / +1.1 ps
     - 0
   * - setup WNS, shift, SS
     - +5,606 ps
     - 0
   * - clock-pin slew at TT
     - 41.7 ps
     - 60 ps
   * - port-register skew at SS
     - 52.9 ps
     - 50 ps
   * - static IR drop
     - 2.56% (17.9 mV)
     - 3%
   * - power (workload run, TT)
     - 166.4 mW, of which 138.0 mW in the macros
     -
   * - utilisation (cells, taps and macros)
     - 48.8%
     -
   * - DRC (sampled on 92 of 459 windows), LVS, routing
     - clean
     - clean
   * - coverage
     - 100% lines, 99.8% branches
     - 90%
   * - mutants
     - 96.7% (all), 95% (control)
     - 85%, 70%

The worst setup path at SS runs from a lane's row register through 19 cells to the beat register, as in every placement run, and misses by 6 ps after 454 ps of clock insertion at the launch. The slew misses are on ordinary data nets whose drivers the last repair left at the Liberty limit, and the nine unbuffered ports are scan ports that the stitching connects after the flow has buffered the ports. The two early port registers are drain word registers of bank 15, on an LDPC path, 52.9 ps ahead of the clk mean. We did not run an ECO in this pass: each of these misses is a few picoseconds or a few cells, and the fix is a scripted ECO stage on the routed database (repair_design, repair_timing and port buffers, then an incremental route).

The rtl check cannot pair 355 registers of the RTL and 86 of the netlist, because synthesis merges equal registers and names some flops after the port net of the module that reads them. The registers that read unpaired ones then show as different. equiv (final netlist against synthesis) and gatesim (all twelve bench runs on both netlists, from four starts) pass. Keeping the flop names and the registers distinct in synthesis is the fix, and it takes a new netlist.

Own checks on the final layout
------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/scan_shift.py`` on the final netlist
     - PASS, 16 chains, 741 flops on hclk and 1,023 to 1,025 on clk, with up to 568 hold buffers in a chain
   * - ``scripts/check_vt.py``
     - PASS, SLVT 0.99% of 110,806 cells (at most 28%)
   * - ``scripts/check_floorplan.py``
     - PASS, pins in file order, scan targets met
   * - ``scripts/clock_report.py`` with the final SPEF
     - PASS, utilisation 45.66%, clk at SS 337.7 / 402.0 / 486.2 ps, hclk 213.7 / 236.7 / 246.2 ps
   * - ``scripts/check_views.py``
     - PASS, 11 views (it first failed on a pin-order file that held a checksum, fixed in ``flow/views.mk``)
   * - ``scripts/xcheck.sh``
     - PASS

The constraints set no clock-path max transition, so no own clock-slew check runs. Shift mode was not simulated with a capture cycle, and the scan-shift simulation has no delays.
