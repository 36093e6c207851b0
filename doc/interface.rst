Kaunas-RCB interface
====================

Kaunas-RCB takes descrambled LLRs from the demapper, combines the soft bits of every actual repetition of one PUSCH transmission into two buffers (UL-SCH and UCI) and hands them to the LDPC and UCI decoders on request. Software configures each transmission over AHB-Lite and commits it. This note gives everything that is seen at the ports and registers. The function that decides where each soft bit lands is in the specification (sections Repetitions, Resource elements and Soft-bit placement), and the testbench is written against both documents.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - description
   * - ``clk``
     - Core clock, 1.0 GHz. Every port except the AHB-Lite ones is sampled on its rising edge.
   * - ``rst_n``
     - Core reset, active low, synchronous. Minimum assertion 16 ``clk`` cycles.
   * - ``hclk``
     - AHB-Lite clock, 400 MHz, asynchronous to ``clk``.
   * - ``hresetn``
     - AHB reset, active low, synchronous. Minimum assertion 8 ``hclk`` cycles.

Each reset is sampled by its own clock and passes through a two-flop synchroniser and one more register before it resets the logic. Every ready and every stream valid of the core is low from the cycle after the synchroniser first shows reset until the core has left reset, so no port accepts a transfer while the logic behind it is in reset. A transfer can still complete in the two cycles between the pin falling and the synchroniser showing it, and its effect is then cleared by the reset. ``ahb_readyout`` follows the AHB-Lite rules given under AHB-Lite slave. After ``rst_n`` rises, ``in_ready``, ``ldpc_req_ready`` and ``uci_req_ready`` stay low for at least three ``clk`` cycles. The minimum lengths cover the three synchroniser stages of the own domain and the two-flop synchroniser through which the other domain sees the reset.

A reset of one domain alone has these effects.

* ``rst_n`` alone: the active transmission, the descriptor queue, every combine and drain in flight and both context states are cleared. Both contexts become idle. SRAM contents are not cleared and are undefined for the next drain until a new-data commit sweeps them. A commit in flight is abandoned, and STATUS.PENDING falls. The AHB registers keep their values. A COMMIT written while STATUS.CORE_RESET reads 1 is checked but not passed to the core, so PENDING stays 0.
* ``hresetn`` alone: every AHB register returns to its reset value, and a commit in flight is abandoned. The core finishes its active transmission and its drains undisturbed, with the configuration that it already holds.

Demapper input
--------------

A beat is transferred on a rising edge of ``clk`` where ``in_valid`` and ``in_ready`` are both high. ``in_valid`` must not depend on ``in_ready``, and a beat offered must stay unchanged until it is taken.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - description
   * - ``in_valid``
     - 1
     - in
     - A beat is offered.
   * - ``in_ready``
     - 1
     - out
     - The block takes the beat. Registered.
   * - ``in_llr``
     - 128
     - in
     - Lane t (bits 8t+7 to 8t) carries one LLR, two's complement, lane 0 first in stream order.
   * - ``in_slot``
     - 4
     - in
     - Slot of the beat, counted from the transmission's first slot.
   * - ``in_symbol``
     - 4
     - in
     - OFDM symbol within the slot, 0 to 13.
   * - ``in_subcarrier``
     - 12
     - in
     - Data subcarrier of lane 0's resource element (RE), 0 to MSC-1.
   * - ``in_bit``
     - 3
     - in
     - Bit of lane 0 within its RE, 0 to QM-1.
   * - ``in_count``
     - 5
     - in
     - Number of valid lanes, 1 to 16. Lanes at and above it are ignored.

The demapper sends, in order, every data symbol of every actual repetition that is transmitted: symbols in time order, subcarriers in ascending order, and the QM bits of each RE in order. A symbol's MSC x QM LLRs are cut into beats of 16, so only the last beat of a symbol can be short. Beats never cross a symbol. DMRS symbols, invalid symbols and omitted actual repetitions are not sent.

The block follows the stream with its own counters and places each LLR from them. The tags, ``in_count`` included, are compared with the counters, and a mismatch in any tag sets STATUS.TAG_ERROR. The beat is still placed by the counters, its lane count included.

``in_ready`` is high only while a committed transmission is active and has beats left. The block takes exactly the number of beats that the transmission holds, and ``in_ready`` stays low after the last one until the next commit has opened its context. ``in_ready`` can also fall for bank conflicts, drain reads, UCI bank conflicts and the descriptor computation between short repetitions.

LDPC drain
----------

A request is transferred when ``ldpc_req_valid`` and ``ldpc_req_ready`` are high on a rising edge. ``ldpc_req_ready`` is high when no LDPC drain is running. A drain of a context that is combining does not read it until the last beat of its transmission has been written to the banks, and a drain of a sweeping context waits for the sweep to end. ``ldpc_req_ready`` is registered, so a request for a busy context can be taken, and its first beat then follows later.

The drain then streams ceil(NCB/16) beats with the valid/ready handshake of the input, where NCB is the value committed at the context's last opening. Beat b carries the soft bits at circular-buffer positions 16b to 16b+15, position 16b+t in ``ldpc_data[8t+7:8t]``. Filler positions and positions at and above NCB read as zero. ``ldpc_last`` marks the final beat. Soft bits are two's complement, saturated to -128 to 127.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - description
   * - ``ldpc_req_valid``
     - 1
     - in
     - Drain request.
   * - ``ldpc_req_ready``
     - 1
     - out
     - The request is taken. Registered.
   * - ``ldpc_req_ctx``
     - 1
     - in
     - Context to drain.
   * - ``ldpc_valid``
     - 1
     - out
     - A beat is offered.
   * - ``ldpc_ready``
     - 1
     - in
     - The decoder takes the beat.
   * - ``ldpc_data``
     - 128
     - out
     - Sixteen soft bits.
   * - ``ldpc_last``
     - 1
     - out
     - Final beat of the drain.

With ``ldpc_ready`` held high the drain delivers one beat every cycle. The first beat is valid at most 8 cycles after the edge on which the request was taken, when the context was free at that edge. A drain cannot be stopped except by ``rst_n``.

UCI drain
---------

The UCI drain works like the LDPC drain on one part of one UCI context. ``uci_req_part`` selects HARQ-ACK (0), CSI part 1 (1) or CSI part 2 (2). The drain streams ceil(COUNT x QM / 8) beats of the part as committed at the context's last opening, and beat b carries the soft bits at part positions BASE+8b to BASE+8b+7, position BASE+8b+t in ``uci_data[8t+7:8t]``. A part of count zero, and part 3, give one beat of zeros, after the same wait for the context as any other drain. Positions of the last beat past the part's COUNT x QM soft bits carry what the buffer holds there. In the reserved mode (UCI_MODE.ACK_RESERVED), part 0 holds the HARQ-ACK soft bits and its count is ACK_RSV.COUNT.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - description
   * - ``uci_req_valid``
     - 1
     - in
     - Drain request.
   * - ``uci_req_ready``
     - 1
     - out
     - The request is taken. Registered.
   * - ``uci_req_ctx``
     - 1
     - in
     - Context to drain.
   * - ``uci_req_part``
     - 2
     - in
     - Part to drain.
   * - ``uci_valid``
     - 1
     - out
     - A beat is offered.
   * - ``uci_ready``
     - 1
     - in
     - The decoder takes the beat.
   * - ``uci_data``
     - 64
     - out
     - Eight soft bits.
   * - ``uci_last``
     - 1
     - out
     - Final beat of the drain.

The first beat is valid at most 8 cycles after the request is taken when no combine read competes. On the UCI banks a combine read wins over a drain read, so the UCI drain can slow down while UCI is being combined into the other context.

AHB-Lite slave
--------------

The slave follows AHB-Lite with 32-bit data. Byte and halfword writes change only the addressed bytes. Reads return the whole word. Bursts are taken as single transfers. Unmapped addresses read zero and ignore writes. ``ahb_prot`` is not used.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - description
   * - ``ahb_sel``
     - 1
     - in
     - HSEL
   * - ``ahb_addr``
     - 12
     - in
     - HADDR
   * - ``ahb_trans``
     - 2
     - in
     - HTRANS
   * - ``ahb_write``
     - 1
     - in
     - HWRITE
   * - ``ahb_size``
     - 3
     - in
     - HSIZE
   * - ``ahb_burst``
     - 3
     - in
     - HBURST
   * - ``ahb_prot``
     - 4
     - in
     - HPROT
   * - ``ahb_wdata``
     - 32
     - in
     - HWDATA
   * - ``ahb_ready``
     - 1
     - in
     - HREADY, the bus's ready
   * - ``ahb_rdata``
     - 32
     - out
     - HRDATA
   * - ``ahb_readyout``
     - 1
     - out
     - HREADYOUT
   * - ``ahb_resp``
     - 1
     - out
     - HRESP

The address phase is captured whenever ``ahb_sel``, ``ahb_trans[1]`` and ``ahb_ready`` are high, also while the AHB logic is in reset. What happens to a transfer around ``hresetn`` depends on what the synchroniser showed (it shows the pin two ``hclk`` edges late).

* A data phase that starts before the synchroniser shows reset is handled as usual. This is a transfer taken at the first edge that samples ``hresetn`` low, and a write's effect is then cleared by the reset.
* A transfer taken on or after the first edge that samples ``hresetn`` high again is stalled with ``ahb_readyout`` low until the registers leave reset, and is then carried out, so the first access after reset is never lost.
* A transfer taken while ``hresetn`` is low on this and the previous edge is outside AHB-Lite, which also wants ``ahb_readyout`` high during reset. It is stalled for at most two cycles and then completes with OKAY and changes nothing.
* The second cycle of an ERROR response is never stalled.

Outside a data phase ``ahb_readyout`` is high.

A write to a RW register or to COMMIT while STATUS.PENDING is high gets a two-cycle ERROR response and changes nothing. Away from a reset, every other transfer completes with OKAY and no wait state.

Registers
---------

All registers are 32 bits wide. Fields not listed read zero. Reset values are zero except ID.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4B524342
   * - 0x004
     - COMMIT
     - WO
     - [0] CTX, [1] NEW_DATA. A write starts a commit of the registers below to the core. A write of any size starts a commit, with CTX and NEW_DATA 0 unless it writes byte 0. Reads return zero.
   * - 0x008
     - STATUS
     - RO
     - [0] PENDING, [1] REJECTED, [2] CORE_RESET, [3] ACTIVE, [4] CTX0_BUSY, [5] CTX1_BUSY, [8] TAG_ERROR
   * - 0x010
     - FORMAT
     - RW
     - [3:0] QM (1, 2, 4, 6 or 8), [7:4] NUM_CB, [27:16] MSC (data subcarriers per symbol)
   * - 0x014
     - ALLOC
     - RW
     - [3:0] S, [7:4] L, [12:8] K (nominal repetitions), [17:16] RV_ID (the DCI's redundancy version)
   * - 0x018
     - NCB
     - RW
     - [13:0] NCB, the circular-buffer length including filler
   * - 0x01C
     - FILLER
     - RW
     - [12:0] FILL_START, [28:16] FILL_LEN
   * - 0x020 + 4v
     - K0_RV0 to K0_RV3
     - RW
     - [12:0] starting position k0 of redundancy version v
   * - 0x030
     - UCI_MASK
     - RW
     - bit n set: actual repetition n carries UCI
   * - 0x034
     - UCI_MODE
     - RW
     - [0] ACK_RESERVED (HARQ-ACK of at most two bits)
   * - 0x038
     - ACK
     - RW
     - [10:0] COUNT, [27:16] STEP. HARQ-ACK REs, or reserved REs when ACK_RESERVED is set
   * - 0x03C
     - ACK_RSV
     - RW
     - [10:0] COUNT, [27:16] STEP. HARQ-ACK REs inside the reserved REs
   * - 0x040
     - CSI1
     - RW
     - [10:0] COUNT, [27:16] STEP
   * - 0x044
     - CSI2
     - RW
     - [10:0] COUNT, [27:16] STEP
   * - 0x048
     - UCI_BASE0
     - RW
     - [9:0] ACK_BASE, [25:16] CSI1_BASE
   * - 0x04C
     - UCI_BASE1
     - RW
     - [9:0] CSI2_BASE
   * - 0x080 + 4s
     - INVALID0 to INVALID15
     - RW
     - [13:0] symbol n set: symbol n of slot s is invalid for the transmission
   * - 0x0C0 + 4(l-1)
     - DMRS1 to DMRS14
     - RW
     - [13:0] symbol n set: relative symbol n of an actual repetition of length l carries DMRS. Bits at and above l are ignored.

COUNT is the number of REs of the part in each actual repetition that carries UCI. STEP is the RE spacing d of the part in its last, partly filled symbol, as 38.212 section 6.2.7 computes it. Software computes both, and the block then needs no divider.

STATUS fields:

.. list-table::
   :header-rows: 1

   * - field
     - meaning
   * - PENDING
     - A commit has been written and the core has not yet taken it.
   * - REJECTED
     - The last commit was rejected. Cleared by the next commit.
   * - CORE_RESET
     - The core is in reset, as seen through a synchroniser.
   * - ACTIVE
     - The core has taken a commit, and its transmission has beats left to take, from the take on, sweep included. A transmission without beats is active while the core walks its K x L symbols, one a ``clk`` cycle.
   * - CTX0_BUSY, CTX1_BUSY
     - The core has taken a commit of the context, and its sweep or transmission has not ended.
   * - TAG_ERROR
     - A beat's tags disagreed with the block's counters since the last commit was taken.

PENDING and REJECTED are registers of the AHB side. The other fields come from the core through two-flop synchronisers on ``hclk``, so a read shows the core as it was two to three ``hclk`` cycles earlier.

The core claims a context for four ``clk`` cycles before it takes a commit of that context, and a drain of the context reads nothing from the claim on. A claim is dropped when a drain of the context is running or requested, when the request from the AHB side falls, or when ``hresetn`` reaches the core. If the commit is still requested, the core claims again one cycle after the drop. While a commit waits for a drain of its own context, the core therefore claims and drops that context on alternate ``clk`` cycles (the first claim can last two cycles).

The busy bit of a context rises one ``clk`` cycle after the core acknowledges a commit of that context, which is when the claim has succeeded. A new-data commit then sweeps for 64 cycles, and the transmission holds the context until its last beat has been accepted and the combine pipeline has been empty for two cycles, or, for a transmission without beats, until that walk and the sweep have ended. The bit falls one cycle later. A dropped claim never shows in STATUS. While a commit waits for a drain of its own context and no transmission is active, PENDING reads 1 and ACTIVE and both busy bits read 0 at every read. Once the commit has been taken, the busy bit of its context reads 1 at every read at which PENDING reads 0, until the last beat of the transmission has been written.

In release 1.1 the busy bit rose one cycle after the claim began and fell one cycle after a dropped claim, so during such a wait it read 0 or 1 at random.

A drain request taken while the core holds its context starts when the hold ends, so during such a wait a drain of that context can start one cycle late. No claim is made once the core sees ``hresetn`` low. When ``hresetn`` abandons a waiting commit, a drain of that context taken at the fifth ``clk`` edge after the second ``hclk`` edge that samples ``hresetn`` low, or later, therefore starts as on an idle core.

Commit
------

A write to COMMIT checks the registers in the ``hclk`` domain. The commit is rejected, with STATUS.REJECTED set and nothing else changed, when QM is not 1, 2, 4, 6 or 8, NUM_CB is not 1, MSC is 0 or above 3300, L is 0 or above 14, S is above 13, K is 0 or above 16, S + K x L is above 224, NCB is above 8192, NCB - FILL_LEN is below 16, FILL_START + FILL_LEN is above NCB, a K0 is not below NCB, a UCI base is not a multiple of 8, or a part's BASE + COUNT x QM is above 1024. A write to COMMIT while PENDING is high gets an ERROR response.

Otherwise PENDING rises and the registers are held until the core takes them. The core takes a commit only when the last beat of the active transmission has been accepted and written, so the combine pipeline is empty, and no drain of the commit's context is running or requested. A commit with NEW_DATA then sweeps both buffers of the context to zero in 64 cycles. A commit without NEW_DATA (a HARQ retransmission) keeps the buffers and combines onto them. PENDING falls when the core takes the commit, and ``in_ready`` rises once the sweep has ended. A transmission's context stops being busy when its last beat has been written, so a drain of it can start before the next commit is written.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - Two LLRs of one beat, or of different beats, for one soft bit
     - Accumulated in stream order, with saturation after each addition.
   * - Drain read and combine read on one UL-SCH bank in one cycle
     - The drain read goes first. The combine waits a cycle.
   * - Drain read and combine read on one UCI bank in one cycle
     - The combine read goes first. The drain waits.
   * - Drain request and a commit for the same context
     - A request made before the cycle in which the commit is taken goes first, and the commit waits for its drain to end. A request made in that cycle waits for the commit's transmission.
   * - LDPC and UCI drain requests in one cycle
     - Both are taken. They use different banks.
   * - Drain request for a context that is combining or sweeping
     - Taken when no drain of its kind runs. No word of the context is read until its last beat is written or the sweep ends.
   * - Commit while a transmission is active
     - Taken after the transmission's last beat.
   * - AHB write to a RW register or to COMMIT while a commit is pending
     - ERROR response. The register keeps its value.
   * - AHB read of STATUS in the cycle a commit is taken
     - Either value. The order is free.

Supported envelope
------------------

One transport block of one code block (C = 1), one layer, and NCB of at most 8,192 including filler, which with a full circular buffer means BG2 up to Zc 160 or BG1 up to Zc 120, or limited-buffer rate matching. Every DMRS mask has symbol 0 set, as in mapping type B, and DMRS symbols carry no data. No PT-RS. Up to 32 actual repetitions can carry UCI, and every repetition that carries UCI must have the same number of data symbols. UCI parts must not overlap in the UCI buffer.
