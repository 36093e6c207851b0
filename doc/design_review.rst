Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it. A second set of cases followed later. Each finding below names the case that broke the plan, what we changed, and the testbench run or flow run that covers it. Runs of the testbench are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A lane queue of four entries is shorter than the registered ``in_ready`` loop. A beat taken at edge e reaches the queue at e+4, so four entries give about 667 per mille at full rate, and credits that assume one pop a cycle overflow when two lanes share a bank every beat (QM 2, R mod 16 = 0).
     - serious
     - Eight-beat queue. ``in_ready`` counts the beats in stations 0 to 3 plus two.
     - ``workload`` (980 per mille or more), ``saturation`` (conflict case at full rate, no soft bit lost)
   * - R2
     - No transport block of two or more code blocks fits a context. A = 3,840 bits on BG2 gives C = 2, Zc 208 and NCB 10,400, so position 8,192 aliases onto row 0 or the other context.
     - serious
     - One code block, NCB at most 8,192. Other commits are rejected.
     - ``errors`` (NCB 8,193 and NUM_CB 2 rejected), ``harq`` (BG2 Zc 160, NCB 8,000)
   * - R3
     - A code-block boundary inside a beat made later lanes use the wrong pointer set.
     - serious
     - Gone with R2. Beats never cross a symbol, so repetition boundaries fall between beats.
     - ``split`` (QM 6 over repetition boundaries with short last beats)
   * - R4
     - The redundancy version ignored ``rv_id`` and omitted repetitions. ``rv_id`` 2 with K = 2 must give RV 2 then 3, and S = 1, L = 6, K = 3 omits a one-symbol part, after which the next part must get RV 1.
     - serious
     - RV_ID is a register. n counts every actual repetition, omitted ones included.
     - ``split``, model checks
   * - R5
     - Reserved HARQ-ACK REs (two bits or fewer) puncture CSI part 2 as well as UL-SCH. With 120 REs a symbol, CSI part 1 of 30 and CSI part 2 of 150, all six HARQ-ACK REs fall on CSI part 2.
     - serious
     - Reserved REs are classed as CSI part 2 or UL-SCH as if HARQ-ACK were absent. Where HARQ-ACK takes one, that part's index advances and nothing is written.
     - ``uci`` (reserved-mode case), model checks
   * - R6
     - Saturated sums depended on the arbiter's pointer. Two lanes of one beat hitting +100 with +100 and -100 give 27 or 100.
     - minor
     - Stream order: lowest lane first within a beat, beats in order.
     - ``saturation``
   * - R7
     - The sweep shared write ports with the previous block's last writes and could zero a context still being drained.
     - serious
     - A commit is taken only with the combine pipeline empty and no drain of its context running. A retransmission keeps the context.
     - ``harq``
   * - R8
     - The UCI drain took UCI banks from a read-modify-write with no queue, losing soft bits, and whole-word writes returned stale bytes.
     - serious
     - On UCI banks the combine read wins. UCI writes only the run's bytes and bypasses words in flight.
     - ``uci``, ``harq``
   * - R9
     - Clock gates stopped the synchronous reset, so a gated drain kept ``ldpc_valid`` unknown after reset.
     - serious
     - The gate wrapper forces its enable on during reset.
     - four-state Icarus run, gate-level runs from random starts
   * - R10
     - A registered ready accepted a transfer on the edge where the logic resets.
     - serious
     - Resets are synchronised on assertion and release, and every ready and valid is masked by the synchroniser stages.
     - ``reset_core``, ``reset_ahb``, ``reset_both``
   * - R11
     - A 10 um channel shared by two facing pin edges is overfull (79 to 120 um2 of cells per bank against about 200 um2 of rows).
     - serious
     - About 10 um per pin edge, 20 um between facing edges, derived from each bank's cell area.
     - placement density and global-route overflow of the first full placement
   * - R12
     - The drain cannot sustain 128 bits a cycle with an 8-entry buffer, since a row read commits eight beats that arrive six cycles later.
     - serious
     - A 16-beat output buffer with credits.
     - ``backpressure`` (drain with and without ``ldpc_ready`` stalls)
   * - R13
     - Cell and flop budgets were low.
     - minor
     - Budgets raised to about 57,000 cells and 14,500 flops.
     - cell count of the first synthesis
   * - R14
     - Macro power for IR drop is about four times the plan's figure, since the Liberty gives 1.345 pJ per clock edge on each port.
     - minor
     - Grid sized for about 8 mA per macro, two M5 straps per supply over each macro.
     - sign-off IR drop after routing

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With per-lane queues and an oldest-first arbiter that sees only queue heads, a newer hit on a soft bit can be granted before an older one that waits behind another lane's entries (16QAM, NCB 8,000, R = 2,688 then R = 2,668), so +50 then -50 onto 100 gives 100 instead of 77.
     - serious
     - The crossbar keeps one queue of beats. Every lane of the head beat is granted before the next beat is offered.
     - ``saturation`` (cross-beat case)
   * - S2
     - Commits and descriptors were not tied to the stream. A commit for the other context made during a pause let the rest of the block be placed by the new schedule, and beats offered before a commit crossed were taken without a descriptor.
     - serious
     - A commit is taken only after the active transmission's last beat. ``in_ready`` is high only while the queued descriptors cover the beats in flight, and the block takes exactly the transmission's beats.
     - ``harq`` (commit written while the previous block streams), ``split`` (short repetitions)
   * - S3
     - A drain could read a context before its last soft bits were written, because nothing held the request for pending combines or a sweep.
     - serious
     - A drain request waits while its context sweeps or has beats not yet written.
     - ``harq``, ``workload`` (drain requested right after the last beat)
   * - S4
     - The first AHB access after reset was accepted by the fabric's default slave and lost, because the block did not capture the address phase while in internal reset.
     - serious
     - Address-phase capture runs during the internal reset, and ``ahb_readyout`` is held low in that transfer's data phase until the registers leave reset.
     - ``reset_ahb`` (write in the first cycle after ``hresetn`` rises, with a fabric model that drives ``ahb_ready``)
   * - S5
     - The first stage of a reset synchroniser drove port logic, so a metastable level could reach a neighbour's handshake.
     - serious
     - A third register after the two-flop synchroniser. Ready and valid are masked from stages two and three, and the first stage drives only the second.
     - structure of ``rcb_reset_sync``, sign-off crossings check
   * - S6
     - Two UCI parts can need one UCI bank in every beat (QM 2, HARQ-ACK on every second RE, CSI part 1 on the others, bases equal modulo 32), and the UCI path had no queue and no say in ``in_ready``.
     - serious
     - A beat queue ahead of the UCI banks, whose free space enters ``in_ready`` like the crossbar's.
     - ``uci`` (two parts on one bank every beat)

Found during implementation
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - The drain readies were computed from the busy state of whatever context the request port showed, also while valid was low. After reset an undriven context input made both readies unknown, and with one context busy a request for the other could wait for no reason.
     - serious
     - The readies depend only on whether a drain of that kind runs. A drain of a busy context waits inside the block before its first read.
     - four-state Icarus check (``make xcheck``), ``harq``, ``uci``
   * - I2
     - The AHB data-phase flag has no reset, so that the first transfer after ``hresetn`` is kept. On a bus whose HREADY is this slave's own ``ahb_readyout``, a power-up value of 1 held ``ahb_readyout`` low through the reset and gave one access at an undefined address afterwards.
     - serious
     - A data phase that sees the synchroniser show reset on two edges is dropped, so ``ahb_readyout`` is high during reset as AHB-Lite requires. A transfer taken after ``hresetn`` rises still stalls and completes.
     - ``reset_ahb``, four-state Icarus check
   * - I3
     - ``ldpc_ready`` and the drain request ports, 450 to 500 ps into the cycle, reached every output-buffer entry and the commit decision (-113 ps at SS after placement).
     - serious
     - Pushes always write the buffer array, and the core registers the drain requests before the commit check. A request made in the cycle of a commit waits for that commit's transmission.
     - placement run r3, ``uci`` (drain-order sequence)
   * - I4
     - While an LDPC drain streams at full rate the input takes about 520 per mille (520 in the ``harq`` run of r12's sign-off, the release run of 1.1), where losing one cycle in eight would allow 875. Each drain read stalls the crossbar, and the registered ``in_ready`` then loses about four input cycles.
     - minor
     - None yet. The specification sets no input rate during a drain.
     - ``harq`` (input rate at least 250 per mille during a drain)
   * - I5
     - Synthesis of commit ``0c1ca35`` gives 109,116 cells and 16,552 flops (run r8 105,232 and 16,114) against the estimate of 50,000 cells, raised to 57,000 cells and 14,500 flops in R13. The estimate was low because it priced the units' logic and little of their storage: the drain with its word registers and output buffers (20,500 cells against 5,500), the position generator with its stations and tables (33,000 with the scheduler, against 5,000), the beat queue and the UCI path. Every flop is a ``DFFHQNx1`` without enable or true output, so its select and often an inverter are cells of their own.
     - minor
     - Sizes in the specification (Size) taken from a per-unit synthesis. ``LANES`` stays at 16. Twelve lanes would save about 15% of the cells (estimate), but a 16-LLR beat would take two cycles, giving a lane rate of 667 per mille, and its last four LLRs would be written at edge 10, over the limit of 9.
     - ``scripts/unit_sizes.tcl``, ``make synth`` cell count
   * - I6
     - A clock-tree trial showed the drain's clock-gate enable fed by ``uci_req_valid`` in the same cycle, and a lane group's enable by ``in_valid``. The drain gate clocks 3,940 flops across the die, so it sits near the root, and the enables missed by 174 and 53 ps at SS. Its last tree level also broke the 60 ps clock-slew limit at TT.
     - serious
     - The drain's request and issue registers run on the free clock, and its datapath gates open on the registered run flags: one gate for each group of four banks' word registers, one for the LDPC buffer and one for the UCI buffer. Station 0's lane registers load with ``take`` on the free clock, and the lane-group gates open from registered valids. The drain latency stays at 7 cycles.
     - every bench run (figures unchanged), gating checks in the full pass record
   * - I7
     - While a commit waits for a drain of its own context, the core claims and drops the context on alternate ``clk`` cycles, and STATUS showed the claim, so a context's busy bit read 0 or 1 at random through the wait. Software that polls the bit could take a waiting commit for a running one.
     - minor
     - Release 1.2, as an ECO on the release 1.1 database. STATUS takes its busy bits from two new registers that are set only once the claim has succeeded. The drain still sees the claim.
     - ``busy`` (patched bench), which fails on the frozen RTL

Speed grade 1100 MHz
--------------------

The plan of the 1100 MHz grade was reviewed against the requirements and the records of the released block before work on the grade started. Each case below was worked through the grade's budgets, limits and clock plan with the release's figures.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The grade's IR limit kept the whole 3% for the block. The chip's grid takes 3.1 mV (``VDD``) and 3.7 mV (``VSS``) of the 21.0 mV at release power, and its drop grows with the grade's current as the block's does. On release 1.2's grid ``VSS`` would end near 3.3% from the bumps.
     - serious
     - The block's limit is its share, 2.4% per rail, locked for ``kaunas_rcb_1100``. The M9 straps stay, and the grid below them is made stronger over the UCI banks from the grade's first drop analysis.
     - sign-off's ir check of ``kaunas_rcb_1100`` at 2.4%, the chip's share in the integration notes (Supplies and IR drop) recomputed for the grade
   * - G2
     - The UCI outputs miss their budget at 0.909 ns. Release 1.2's longest ``uci_*`` arc is 391.8 ps after the clock mean, against 909 - 500 - 30 = 379 ps, about 29 ps short after the 5% derate. The LDPC outputs keep about 27 ps.
     - serious
     - Output budgets in the specification's table. Flat timing of release 1.2 at 909 ps gives ``uci_data`` +154.9 ps, and the output that fails is ``uci_valid`` (-36.2 ps), masked by the core reset synchroniser. The output registers get gate copies of their own (Floorplan, Speed grade 1100 MHz), and setup is repaired at 909 ps with a 45 ps margin.
     - sign-off's slack check (output setup in func at SS), the timing models' output arcs
   * - G3
     - The plan's closure aimed at the address lane's row path, which was last the worst path in r8. In r12 and r13 the worst paths run from ``u_pos.s1_all`` to ``s2_lane_class`` and from the core reset synchroniser to a clock-gate enable (an RVT gate clocked early in the tree), and the number of endpoints below +91 ps was not known.
     - serious
     - Release 1.2's routed database is timed at 0.909 ns first, and every endpoint below +91 ps is listed by unit and path class. Each class gets its own means, the gate enables and the reset force among them.
     - the endpoint list of release 1.2's routed database at 0.909 ns in the grade's run record, placed and sign-off setup at SS
   * - G4
     - The port-register window was rounded to 45.5 ps, so a register clocked between 45.45 and 45.5 ps from the mean passes the plan and fails sign-off.
     - minor
     - 45.45 ps wherever the window is used.
     - sign-off's clocks check
   * - G5
     - The grade's power left out SLVT leakage, about ten times that of LVT, which adds up to about 7 mW at the 28% share.
     - minor
     - The power estimate and the IR share include it.
     - sign-off's power check
   * - G6
     - The clock plan kept the clock cells LVT, but the clock gates are RVT.
     - minor
     - The gates stay ``ICGx1_ASAP7_75t_R`` and are named as RVT.
     - clock report (``scripts/clock_report.py``)
   * - G7
     - The scan ports' functional budget is 0.4 ns in the sign-off settings and 0.4 of the period in the constraints, so at 0.909 ns the two differ (400 against 363.6 ps) and the sdc check fails if both are reused.
     - minor
     - Both follow the grade's period.
     - sign-off's sdc check
   * - G8
     - The clock plan placed only the input registers in the window. Sign-off's clocks check also counts both ends of every scan chain (r11 failed on one at 74.2 ps) and the output registers behind ``u_ldpc_gate`` and ``u_uci_gate``, which a branch of the free tree does not reach.
     - minor
     - The floorplan's clocking plan for the grade names every port register and both gates.
     - sign-off's clocks check at SS, TT and FF
