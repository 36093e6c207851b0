Kaunas-RCB specification
========================

Kaunas-RCB combines the soft bits of a PUSCH transmission with repetition type B. The demapper streams descrambled 8-bit LLRs, sixteen a cycle. The block works out which actual repetition, redundancy version and resource element each LLR belongs to, separates UCI from UL-SCH, and adds every soft bit, with saturation, into its circular-buffer position in SRAM. The LDPC and UCI decoders then drain the combined buffers. Two contexts let one transport block combine while the decoders drain the other. The design is one flat level, ``kaunas_rcb``, in ASAP7 at 1.0 GHz. Ports, registers and handshakes are in the interface note.

Repetitions
-----------

A transmission has S, L and K nominal repetitions (38.214 section 6.1.2.1). Symbols are counted from symbol 0 of the transmission's first slot, so symbol index n lies in slot n / 14 at symbol n mod 14. Nominal repetition r covers indices S + rL to S + (r+1)L - 1. A symbol is invalid when INVALID[slot] has its bit set.

Each nominal repetition is split into actual repetitions. An actual repetition is a maximal run of consecutive valid symbols of the nominal repetition within one slot. Actual repetitions are numbered n = 0, 1, 2, ... in time order over the whole transmission. An actual repetition of one symbol is omitted when L is above 1, but it keeps its number.

The redundancy version of actual repetition n is rv = (0, 2, 3, 1)[(p + n) mod 4], where p is the position of RV_ID in that sequence. Actual repetition n carries UCI when it is not omitted, n is below 32, and UCI_MASK bit n is set.

An actual repetition of length len has its DMRS on the relative symbols that DMRSlen marks. Its other symbols are its data symbols, and each holds MSC data REs. The demapper sends only data symbols of actual repetitions that are not omitted.

Resource elements
-----------------

Every data RE of a repetition without UCI carries UL-SCH. On a repetition with UCI each data symbol is classified in this order, starting from the first data symbol, with every count starting afresh at each repetition. A part with remaining count c places REs in a symbol whose set of available REs has A elements as follows. If c is at least A, it takes all A. Otherwise it takes the available REs with index 0, d, 2d, ... (c of them), counting in ascending subcarrier order within the available set, where d is the part's STEP. The part's count then falls by the number taken.

1. Part A is the HARQ-ACK part (ACK.COUNT, ACK.STEP). Its available set is every data RE of the symbol. In the reserved mode the REs that part A takes are the reserved REs, otherwise they are HARQ-ACK REs.
2. CSI part 1 (CSI1.COUNT, CSI1.STEP). Available: REs that part A did not take.
3. CSI part 2 (CSI2.COUNT, CSI2.STEP). Available: REs that neither HARQ-ACK (outside the reserved mode) nor CSI part 1 took. In the reserved mode the reserved REs are available.
4. Every other RE carries UL-SCH, reserved REs included.
5. In the reserved mode, HARQ-ACK then takes reserved REs with its own count (ACK_RSV.COUNT, ACK_RSV.STEP), its available set in each symbol being that symbol's reserved REs. A reserved RE that HARQ-ACK takes still advances the index of the CSI part 2 or UL-SCH that it was classed as, but nothing is written for that part. This is the puncturing of 38.212 section 6.2.7.

The UL-SCH REs of a repetition are numbered j = 0, 1, ... in stream order, punctured ones included. The UL-SCH rate-matching length of the repetition is E = R x QM with R = D x MSC - U, where D is the number of data symbols and U is ACK.COUNT + CSI1.COUNT + CSI2.COUNT, without ACK.COUNT in the reserved mode, or zero without UCI. The REs of each UCI part are numbered m = 0, 1, ... in stream order.

Soft-bit placement
------------------

The compressed circular buffer leaves out the FILL_LEN filler positions that start at FILL_START, so it has N' = NCB - FILL_LEN positions. A position p of the full buffer maps to p' = p below FILL_START, to FILL_START inside the filler range, and to p - FILL_LEN above it.

Bit i (0 to QM-1) of UL-SCH RE j is soft bit c = (k0' + iR + j) mod N' of the compressed buffer, where k0' maps K0[rv] into it. Its full-buffer position is p = c when c is below FILL_START, and c + FILL_LEN otherwise. This is bit selection and bit interleaving of 38.212 sections 5.4.2.1 and 5.4.2.2 read backwards.

Bit i of RE m of UCI part P is soft bit q = BASE_P + m QM + i of the UCI buffer. HARQ-ACK uses ACK_BASE in both modes.

Each LLR x is combined as s = min(127, max(-128, s + x)), one LLR after the other in stream order. A new-data commit sets every soft bit of both buffers of its context to zero before the first beat.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - word address
     - contents
   * - UL-SCH soft bits
     - ``fakeregfile_128x64`` (two-port)
     - 16 banks
     - {context, p[12:7]}
     - bank p[3:0], byte p[6:4]
   * - UCI soft bits
     - ``fakeregfile_64x64`` (two-port)
     - 4 banks
     - {context, q[9:5]}
     - bank q[4:3], byte q[2:0]

Sixteen consecutive UL-SCH positions fall in sixteen banks, and one row of the sixteen banks holds 128 consecutive positions. A UCI word holds eight consecutive soft bits, and four consecutive words lie in four banks. Each macro sits behind a wrapper (``rcb_sram_128x64``, ``rcb_sram_64x64``) with both ports on ``clk``. The macro reads the word at its read address on a rising edge and shows it about 220 ps later. A write changes only the bits that its mask selects. A read and a write of one word on one edge return the old word, and the read-modify-write bypass covers that case.

The soft-bit sums are 8 bits wide, so a sum saturates after one large LLR. We keep 8 bits because the LDPC decoder takes 8-bit inputs and the macros' byte lanes fit.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``rcb_ahb_regs``
     - ``hclk``
     - AHB-Lite slave, configuration registers, commit checks, commit request to the core
   * - ``rcb_core_ctrl``
     - ``clk``
     - Commit acknowledge, active configuration, context states, sweep, ``in_ready``
   * - ``rcb_rep_sched``
     - ``clk``
     - Actual repetitions and their descriptors, computed ahead into a queue
   * - ``rcb_pos_gen``
     - ``clk``
     - RE classification per lane and the UL-SCH and UCI prefix counts
   * - ``rcb_addr_ctrl``
     - ``clk``
     - Row pointers, advanced every beat or reloaded at a repetition boundary
   * - ``rcb_addr_lane``
     - ``clk``
     - One per lane: position, wrap, filler skip, bank, byte and row
   * - ``rcb_xbar``
     - ``clk``
     - Beat queue and 16:1 selection to each bank
   * - ``rcb_bank_rmw``
     - ``clk``
     - One per UL-SCH bank: read, saturating add, masked write, bypass, sweep
   * - ``rcb_uci_path``
     - ``clk``
     - UCI word packing, queue and read-modify-write on the UCI banks
   * - ``rcb_drain``
     - ``clk``
     - LDPC and UCI drains with their output buffers

The repetition scheduler walks the symbol indices of the transmission and emits one descriptor per actual repetition that is sent: slot, first symbol, length, data-symbol mask, redundancy version, UCI flag and R, together with the Qm row pointers (k0' + iR) mod N' of the next repetition. It computes them ahead of use into a small queue, so a repetition boundary can fall on any beat. The row-pointer update is one cycle: every beat each pointer advances by the beat's count of UL-SCH REs, with one conditional subtraction of N', or reloads from the next descriptor. It drives every address lane and is replicated per group of lanes.

Each lane's LLR has flat index b = in_bit + t within its symbol's run of REs, so its RE lies floor(b / QM) REs after lane 0's and its bit is b mod QM. The position generator classifies each lane's RE and gives the number of UL-SCH REs before it in the beat. The address lane adds that offset to the pointer of its bit, wraps once (N' of at least 16 makes one subtraction enough), and steps over the filler range.

The crossbar holds a queue of eight beats. Every lane's soft bit of the head beat must be granted before any lane of the next beat is offered, so two hits on one soft bit are accumulated in stream order, and within a beat the lowest lane goes first. Each bank takes one soft bit per cycle. A bank that the drain reads in a cycle takes none. ``in_ready`` is a flop, high while the queue has room for the beats in stations 0 to 3 plus two.

Each bank's read-modify-write reads the word, adds the LLR to its byte with saturation and writes the byte under the mask. Up to two operations on one word are in flight between read and write, so the new sum bypasses the memory for a later operation on the same byte.

The UCI path packs each part's run of soft bits in a beat into words, queues the word operations, and does a word-wide saturating read-modify-write on the four UCI banks, writing only the bytes of the run and bypassing words in flight. A beat can hold up to three parts, so up to nine word operations can meet on four banks. The queue's free space enters ``in_ready`` with the same allowance for beats in flight as the crossbar.

The LDPC drain reads one row of all sixteen banks every eight beats into a word register at each bank, and each bank then sends one byte a beat, so only 128 wires converge on the output. The output buffer holds 16 beats and is credit counted, so the drain runs at full rate under ``ldpc_ready`` stalls. The UCI drain reads one UCI word a beat into its own buffer.

In the 1100 MHz grade from release 1.4 on, the LDPC drain also clears, at the converge station, every lane whose position is a filler position or at or above NCB, by the bounds of the context's last opening, which the core latches with NCB when it takes the commit. A drain that waits for its context takes its length when it issues its first beat, so a request taken on the edge of its context's commit streams the new NCB. Releases 1.1 to 1.3 have neither: they give the banks' bytes as stored, and a request taken on that edge keeps the length of the opening before.

Combine pipeline
----------------

Clock edges after the beat is taken at the port (edge 0). Every bank, UCI banks included, writes at edge 9 when nothing contends.

.. list-table::
   :header-rows: 1

   * - edge
     - station
   * - 0
     - input register at the south edge
   * - 1, 2
     - position generator, UL-SCH prefix count
   * - 3
     - address lane
   * - 4
     - beat queue head
   * - 5
     - crossbar output, centre
   * - 6
     - bank station, beside the bank
   * - 7
     - macro samples the read address
   * - 8
     - sum register (read data, byte select, bypass, saturating add)
   * - 9
     - macro samples the write

Drain pipeline: request register at edge 0, address and bank station at 1 and 2, macro read at 3, word register at 4, byte select at 5, converge station at 6, output buffer at 7, output register at edge 8. In the grade from release 1.4 on, the lanes to clear are found at edge 1 and travel with the beat to the converge station, so the latency is unchanged.

Clocks, resets and test
-----------------------

``clk`` and ``hclk`` are unrelated. Only the commit request and acknowledge, the status levels and the reset indications cross between them, each through a two-flop synchroniser, and the configuration crosses as held data qualified by the synchronised request. The configuration registers do not change while a commit is pending.

Each reset pin is sampled by two flops in its own domain, on assertion and on release, and a third register drives the synchronous reset of the logic, because the kit's scan flops have no asynchronous reset. The core's ready and valid outputs are masked with the second and third stages, the AHB side stalls a data phase with them as the interface note describes, and the first stage drives only the second. Each domain sees the other's reset through a two-flop synchroniser and abandons a handshake in flight.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the wrapper ``rcb_clock_gate``, with their test enable on ``scan_en``. They gate each lane's pipeline, each bank's read-modify-write, the drain and the configuration registers. The wrapper forces the enable on while its domain's reset is asserted, so every gated flop takes the synchronous reset. Synchronisers are behind ``rcb_sync``. Full scan uses sixteen chains of about 900 flops, each within one clock domain and stitched by placement, none ending on a synchroniser's first stage. In shift mode both clocks run at 100 MHz.

Size
----

The figures here are for the RTL and synthesis script of commit ``0c1ca35``. Synthesis as ``make synth`` runs it (``flow/synth.tcl``, flat) gives 109,116 standard cells with 13,794 um2 of area, plus the 20 macros. Of these cells 16,552 are flops, 10,447 inverters and 10,214 buffers. Every RTL register is kept as a flop of its own, and every flop maps to ``DFFHQNx1``, which has no load enable and only an inverted output, so the load select of each held register and many output inverters are cells of their own. The release run r12 (the synthesis of commit ``1afe4fd``, which keeps every register's RTL encoding and is unchanged since) gives 115,115 cells and 17,461 flops after synthesis and 117,106 cells in the final layout.

The split by unit comes from ``scripts/unit_sizes.tcl``, which runs the same libraries, cells not to use and mapping steps with the hierarchy kept and prints the table below (``SYNTH_DIR=build/units yosys -c scripts/unit_sizes.tcl``, 162 s on one thread). Each unit's figures include its children, wrappers and buffers, but not the macros.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells
     - flops
     - area (um2)
     - share
     - grows with ``LANES``
   * - ``rcb_drain``
     - 1
     - 20,537
     - 3,936
     - 2,603
     - 16.2%
     - no
   * - ``rcb_pos_gen``
     - 1
     - 17,253
     - 1,250
     - 1,868
     - 13.6%
     - per lane, with lookups over the REs of a beat
   * - ``rcb_addr_lane``
     - 16
     - 16,720
     - 368
     - 1,789
     - 13.2%
     - per lane
   * - ``rcb_beat_queue``
     - 1
     - 15,412
     - 2,967
     - 2,120
     - 12.1%
     - per lane
   * - ``rcb_uci_path``
     - 1
     - 13,674
     - 1,736
     - 1,762
     - 10.8%
     - per lane and lane pair, UCI banks fixed
   * - ``rcb_bank_rmw``
     - 16
     - 7,152
     - 1,376
     - 972
     - 5.6%
     - no
   * - ``rcb_xbar``
     - 1
     - 6,896
     - 456
     - 810
     - 5.4%
     - per lane and lane pair, bank outputs fixed
   * - ``rcb_rep_sched``
     - 1
     - 6,642
     - 1,115
     - 836
     - 5.2%
     - no
   * - ``rcb_ahb_regs``
     - 1
     - 5,021
     - 738
     - 602
     - 4.0%
     - no
   * - ``rcb_core_ctrl``
     - 1
     - 4,813
     - 973
     - 583
     - 3.8%
     - no
   * - ``rcb_addr_ctrl``
     - 1
     - 3,629
     - 416
     - 447
     - 2.9%
     - per group of four lanes
   * - ``rcb_beat_walk``
     - 1
     - 3,583
     - 121
     - 386
     - 2.8%
     - per lane
   * - ``rcb_pos_cfg``
     - 1
     - 3,223
     - 650
     - 398
     - 2.5%
     - per RE of a beat
   * - ``rcb_place``, input station and lane gates
     - 1
     - 2,307
     - 547
     - 295
     - 1.8%
     - mostly per lane
   * - reset synchronisers, store and top glue
     - 
     - 61
     - 14
     - 8
     - 0.0%
     - no
   * - total, hierarchical
     - 
     - 126,923
     - 16,663
     - 15,477
     - 100%
     - 
   * - total, flat (``make synth``)
     - 
     - 109,116
     - 16,552
     - 13,794
     - 
     - 

The hierarchical total is 16% above the flat one in cells and 12% in area. Every module port stops constant propagation and the removal of unused outputs, and ABC buffers and inverts each module on its own, with the driving cell and load of the flow at every port. The flat synthesis also removes 111 registers whose input is constant at the top, such as the high RE-offset bits of the low lanes, which the keep attribute does not prevent. The shares are therefore the useful figures, and a single unit's count can move by about 5% between runs in a different context.

The plan estimated 50,000 cells and, after its review, 57,000 cells and 14,500 flops. It priced the units' logic but little of their storage. The drain takes 20,500 cells against 5,500, and most of its 3,936 flops are the word registers and the two output buffers. The scheduler and the position generator with its tables and stations take 33,000 against 5,000. The beat queue and crossbar take 22,300 against 10,500, the address lanes and row pointers 20,300 against 7,000, and the UCI path 13,700 against 3,500. The banks (7,200 against 4,000) and the registers with core control (9,800 against 4,500) are about twice their estimates. The plan's allowance of about 10,000 cells for synthesis buffering is spread over the units here, and each unit's count is hierarchical, so about a sixth above its flat share.

Lane count
~~~~~~~~~~

The units with per-lane logic (the placement units, the beat queue, the UCI path and the crossbar) hold 65% of the cells. The drain, the bank read-modify-write, the scheduler and the registers stay as they are, because the banks and the drain width stay at sixteen. ``LANES`` is a package constant, not a top parameter, and only the store units follow it. The placement units are written for a beat of 16 LLRs, so a design with fewer lanes needs RTL changes, and its size is an estimate, made as follows.

* The store was synthesised on its own with the same script (``TOP=rcb_store``), once with the package as it is and once with a copy in which ``LANES`` is 12. Cells fall from 63,656 to 56,121 and flops from 10,479 to 9,619. The beat queue keeps 75% of its cells, the crossbar 77% and the UCI path 84%.
* The placement units (46,715 cells, 3,352 flops) are taken at three quarters. Their per-lane lookups over the REs of a beat shrink faster than the lane count and the beat counters not at all, so this part is good to a few thousand cells.
* The hierarchical saving, 15% of the cells and of the area, is applied to the flat figures. Whatever a 12-lane design needs to split or pack the beats is not included.

.. list-table::
   :header-rows: 1

   * - 
     - 16 lanes, measured
     - 12 lanes, estimate
   * - standard cells
     - 109,116
     - about 92,600
   * - flops
     - 16,552
     - about 14,850
   * - standard-cell area (um2)
     - 13,794
     - about 11,750
   * - cells with scan swap, and macros (um2)
     - 20,431
     - about 18,260
   * - cycles to place a 16-LLR beat
     - 1
     - 2 (12 LLRs, then 4)
   * - lane rate at full input
     - 1000 per mille
     - 667 per mille
   * - edge of the farthest write
     - 9
     - 10 for the last four LLRs of a beat

The position generator and the pointer update handle one beat a cycle, and a beat never crosses a symbol. With twelve lanes a 16-LLR beat is placed in two cycles, so ``in_ready`` admits a beat every second cycle. That is 8 soft bits a cycle, half the demapper's rate and 667 per mille of the one soft bit per lane per cycle that the requirements ask for. Filling all twelve lanes every cycle would put the tail of one beat and the head of the next into one cycle, across a symbol or a repetition boundary, so the pointer update would need two pointer sets a cycle. Either way the last four LLRs of a beat reach the lanes one cycle late and are written at edge 10. The combine pipeline has no spare station to take that cycle back, so the limit of 9 is missed.

``LANES`` therefore stays at 16. Twelve lanes would save about 15% of the cells and 11% of the cell and macro area, at the cost of the input rate, the write latency and new RTL in the placement path.

Speed grade 1100 MHz
--------------------

The 1100 MHz grade is release 1.2 with ``clk`` at 909 ps. Its function is release 1.2's, built from the frozen RTL with the STATUS busy-bit patch applied to a copy, and from release 1.4 on with the two mends of the LDPC drain (Units) applied on top of it. The outline, pins and pin order, M9 supply straps, macros and their placement, modes and scan chains are unchanged. The level is ``kaunas_rcb_1100``, signed off by ``signoff/kaunas_rcb_1100.toml`` with the locked limits of ``signoff/kaunas_rcb_1100.limits.toml``, and its constraints are ``flow/constraints/kaunas_rcb_1100.sdc``. Synthesis runs release 1.2's script on the patched RTL with ABC's delay target at 909 ps. Release 1.2 stays buildable as it is.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - 1100 MHz grade
   * - ``clk`` period at SS, 0.63 V, 100 C, 5% OCV
     - 1.0 ns
     - 0.909 ns
   * - ``clk`` uncertainty, setup and hold
     - 30 ps, 8 ps
     - 30 ps, 8 ps
   * - hold corners
     - SS and FF
     - SS and FF
   * - ``hclk`` period, uncertainty setup and hold
     - 2.5 ns, 75 ps, 8 ps
     - 2.5 ns, 75 ps, 8 ps
   * - scan shift, both clocks
     - 100 MHz
     - 100 MHz
   * - input budget from the demapper
     - 400 ps
     - 400 ps
   * - output budget to the LDPC decoder
     - 450 ps
     - 450 ps
   * - output budget to the UCI decoder
     - 500 ps
     - 500 ps
   * - AHB-Lite budget, both directions
     - 1.1 ns
     - 1.1 ns
   * - scan ports in functional mode, 0.4 of the ``clk`` period
     - 400 ps
     - 363.6 ps
   * - clock crossings and the ``rst_n`` wire, max delay
     - 1.0 ns
     - 0.909 ns
   * - port registers from the ``clk`` mean at SS, TT and FF, 5% of the period
     - 50 ps
     - 45.45 ps
   * - clock-pin slew at TT
     - 60 ps
     - 60 ps
   * - static IR drop per rail
     - 3%
     - 2.4%
   * - macro power for IR drop, 128x64 and 64x64 (estimates)
     - 1.5 mW, 0.9 mW
     - 1.65 mW, 0.99 mW
   * - SLVT share of cells
     - at most 28%
     - at most 28%
   * - routing layers
     - M1 to M7, power on M8 and M9
     - M1 to M7, power on M8 and M9
   * - input to bank write, every bank
     - 9 cycles
     - 9 cycles
   * - drain request to output
     - at most 8 cycles
     - at most 8 cycles
   * - lane rate, UL-SCH alone
     - at least 980 per mille
     - at least 980 per mille

The macro estimates are the release's scaled with the clock. Latencies and the lane rate are counted in cycles, so they keep their limits. The testbench is release 1.2's, from release 1.4 on with the tests of the drain's mends added by a patch, and runs with ``+period_ns=0.909`` so that the workload's activity, and with it power and IR drop, belong to the grade.

Every port cycle stays as in release 1.2, so no station can be added, and the time must come from placement, Vt and repair. Each ``clk`` path has the period less the 30 ps of setup uncertainty and less its budget outside the block, counted from the mean clock arrival. The last column gives release 1.2's routed database timed at 909 ps with its sign-off parasitics at SS (grade run g0 in the run records).

.. list-table::
   :header-rows: 1

   * - path
     - at 1.0 ns (ps)
     - at 0.909 ns (ps)
     - release 1.2 timed at 0.909 ns
   * - register to register
     - 970
     - 879
     - worst -81.6 ps (``u_pos.s1_all`` to ``s2_lane_class``)
   * - input port to first register
     - 570
     - 479
     - worst -73.0 ps (``in_valid``)
   * - port register to LDPC port
     - 520
     - 429
     - ``ldpc_data`` +116.6 ps, ``ldpc_last`` +20.4 ps from the core reset synchroniser
   * - port register to UCI port
     - 470
     - 379
     - ``uci_data`` +154.9 ps, ``uci_valid`` -36.2 ps from the core reset synchroniser

Every endpoint that had less than +91 ps of slack at 1.0 GHz fails at 909 ps: 2,038 of the 4,042 endpoints below +91 ps.

With the workload at TT, release 1.2 takes 167.4 mW. At 1100 MHz its switching power scales to about 184 mW, and SLVT at the full 28% share adds up to about 7 mW of leakage, since an SLVT cell leaks about ten times as much as an LVT one. The grade's supply current is therefore 10 to 14% above the release's (estimate).

The 3% per rail, 21.0 mV at 0.7 V, is shared between the chip's grid and the block. At release power the chip's grid takes 3.1 mV on ``VDD`` and 3.7 mV on ``VSS`` from the bumps to the block's M9 pins (Integration notes, section Supplies and IR drop). It carries the grade's current too, so its drop rises to about 3.5 mV on ``VDD`` and 4.2 mV on ``VSS``. The block may therefore drop 21.0 - 4.2 = 16.8 mV, which is 2.4%, and the same limit is taken for both rails. Release 1.2's grid gives 17.9 mV on ``VDD`` and 17.3 mV on ``VSS`` and would reach about 2.8% at the grade's current, so the grid below M9 is made stronger (Floorplan, section Speed grade 1100 MHz).
