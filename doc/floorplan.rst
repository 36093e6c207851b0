Floorplan
=========

Kaunas-RCB is one flat rectangle, 1.6 times as wide as it is tall, with the long side south. The sixteen UL-SCH banks form a U around the crossbar: two back-to-back pairs on the west side, four pairs along the north edge and two pairs on the east side. The four UCI banks sit as two pairs in the south-east corner, above the UCI pins. The demapper and both decoders abut the south edge, so the three wide interfaces share it, and AHB-Lite takes the west edge. Clock, resets and scan use the north edge.

The outline was derived from the netlist at RTL freeze and is now fixed. The flow takes the core and die as numbers, and computes the channels and every macro and pin position from them and the pin-order file.

Outline
-------

The core was sized at RTL freeze (commit 319827d) for 46% utilisation of the standard cells after the scan swap plus the macros. Every flop is counted at the area of its scan twin (``SDFHx1`` is 0.0729 um2 larger than ``DFFHQNx1``).

.. list-table::
   :header-rows: 1

   * - item
     - area at freeze (um2)
   * - standard cells after synthesis
     - 13,306.0
   * - scan swap
     - 1,174.7
   * - macros, 16 x 280.9 + 4 x 234.1
     - 5,430.7
   * - total
     - 19,911.4
   * - core at 46%
     - 43,285

The width is sqrt(43,285 x 1.6) = 263.2 um, rounded to a whole number of double sites (0.108 um), and the height follows, rounded to a whole number of eight rows (2.16 um). Eight rows keep the top of the core on the 0.048 um M4 pitch, so the north banks sit flush with it and their pins stay on track.

.. list-table::
   :header-rows: 1

   * -
     - width (um)
     - height (um)
     - area (um2)
   * - core
     - 263.196
     - 164.160
     - 43,206.3
   * - die, 2.16 um margin
     - 267.516
     - 168.480
     - 45,071.1

The die area is held by the sign-off goal of 44,950 to 45,200 um2. The netlist of run r9, which keeps every RTL register as its own flop, has 13,793.8 um2 of cells and 1,206.6 um2 of scan swap, so it fills the same core to 47.3%. The release run r12 ends at 117,106 cells, which with the clock tree, the hold buffers and the macros fill 48.40% of the core (``scripts/clock_report.py``).

Banks and channels
------------------

Every bank (``fakeregfile_128x64``, 8.36 x 33.6 um) has all its pins on one long edge on M4. Banks stand in back-to-back pairs, one R0 (pins west) and one MY (pins east), so each pin edge faces a channel of its own, and no macro is rotated. Across the top of the core lie six pairs: the upper west pair, the four north pairs and the upper east pair. With one channel c at each outer edge and two channels between facing pin edges, the width gives

    12 x 8.36 + 12 c = 263.196, so c = 13.57 um.

Each channel holds its bank's station, read-modify-write, drain word register and the hold buffers of the macro inputs. From the netlist, a bank's read-modify-write has about 105 flops (31 um2). With the design's ratio of 1.84 um2 of logic per um2 of flops and the scan swap, it comes to about 95 um2. The drain word register adds about 25 um2, and hold repair about 60 um2 (five buffers on each of the 208 macro inputs, as the kit's macros need 50 ps of hold). Rows beside a 33.6 um bank, less the 1.08 um halo, hold these 180 um2 at the placement density of 0.6 when

    (c - 1.08) x 33.6 x 0.6 >= 180, so c >= 10.0 um.

The outline gives 13.57 um, a third more than needed, so two facing pin edges are 27.2 um apart. The flow stops if the outline ever leaves less than 10 um.

Bank k feeds LDPC lane k (``ldpc_data[8k+7:8k]``) through the drain, so the banks are numbered along the U from the south-west corner to the south-east corner. The drain's 128 wires then converge on the LDPC pins without crossing.

.. list-table::
   :header-rows: 1

   * - banks
     - place
     - orientation
     - pin edge faces
   * - 0, 1
     - lower west pair
     - R0, MY
     - west channel, core
   * - 2, 3
     - upper west pair, flush north
     - R0, MY
     - west channel, channel to bank 4
   * - 4 to 11
     - north row, four pairs, flush north
     - R0 (even), MY (odd)
     - channels between pairs
   * - 12, 13
     - upper east pair, flush north
     - R0, MY
     - channel to bank 11, east channel
   * - 14, 15
     - lower east pair
     - R0, MY
     - core, east channel

The lower west and east pairs sit one channel below the upper ones. On the west, that gap is the AHB channel, which carries the AHB-Lite ports from the west edge to the registers and synchronisers just inside the west banks. Measured from the core centre to the middle of each pin-edge channel, the banks lie 72 um (banks 7 and 8) to 190 um (banks 2 and 13) away. The farthest needs about 70 ps of buffered wire from the crossbar output, well inside its cycle, so no bank needs a spare station.

The UCI banks (``fakeregfile_64x64``, 8.36 x 28.0 um) form two pairs in the south-east corner, one channel above the south edge and one channel in from the east edge, with two channels between the pairs. They span 15.7 um to 43.7 um in height, and the lower east pair starts at 85.5 um, which leaves 42 um for the UCI path and drain between them. In x they cover 191 um to 252 um, over the UCI pins (203 um to 247 um).

Macros are placed exactly at their slots, snapped to the site grid in x and to the M4 pitch in y, and fixed. Rows are cut 1.08 um around every macro, and every row segment ends in a tap cell, so the short rows in the channels keep their taps.

Soft placement blockages half a channel deep (6.8 um) close the open ends of the channels: below the five channels between the top-row pairs, below the west and east channels, and above the channel between the UCI pairs. They keep the placer from filling the mouths where the crossbar and drain wires enter.

The other units are not fenced. The pins and the macros pull them into place: input registers, position generator and address lanes over the input pins in the south-west, the crossbar in the centre, the drain over the LDPC pins, and the UCI path between the UCI banks.

Pins
----

The pin order is written once, in ``flow/kaunas_rcb.pins``, as one pin or bus range a line with its edge. The flow places every pin from it, and a check compares the placed pins of the database with it (``make check-pins``). The order along each edge is west to east on the south and north edges and south to north on the west edge.

.. list-table::
   :header-rows: 1

   * - edge
     - order
     - pins
     - layer, pitch
   * - south
     - ``in_valid``, ``in_ready``, tags and ``in_llr`` lanes 0 to 15, then the LDPC request and stream handshake and ``ldpc_data`` lanes 0 to 15, then the UCI request and stream handshake and ``uci_data`` lanes 0 to 7
     - 364
     - M5, 0.624 um, over the core width less one channel at each corner
   * - west
     - ``ahb_rdata``, ``ahb_readyout``, ``ahb_resp``, ``hresetn``, ``hclk``, address-phase signals, ``ahb_addr``, ``ahb_wdata``
     - 95
     - M4, 0.192 um, centred on the AHB channel
   * - north
     - ``scan_in[0:7]``, ``scan_out[0:7]``, ``scan_en``, ``rst_n``, ``clk``, ``scan_in[8:15]``, ``scan_out[8:15]``
     - 35
     - M5, spread over the openings between the north banks

Each lane's eight bits are adjacent, bit 0 first. Evenly spread, the three south interfaces fall in the south-west, the middle and the south-east in the order of the neighbours. ``clk`` lands in the middle opening of the north row, so the clock enters at the centre of the north edge.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch of a VDD and VSS pair (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - straps
     - 0.12
     - 5.4
   * - M6
     - straps
     - 0.288
     - 5.4
   * - M7
     - straps to reach M8
     - 0.544
     - 10.8
   * - M8
     - mesh
     - 1.6
     - 21.6
   * - M9
     - mesh and the block's supply pins
     - 1.6
     - 21.6

Only M5 can land on the macros' M4 supply strips, which run across each macro every 0.768 um. A grid of its own over each macro adds M5 straps at 2.16 um, so every macro gets four straps per supply, each with a via array on every strip it crosses: 176 V4 arrays of two cuts per supply on a UL-SCH bank. The core's M6 straps pick these straps up.

The via arrays between M6 and M7 use a cut pitch of 0.34 by 0.08 um, and those between M8 and M9 a cut pitch of 0.114 um, because the default arrays break the deck's cut spacing. Signals route on M2 to M7.

We size the grid for 10 mA a macro: the Liberty's 1.345 pJ per edge on both clock pins gives about 5.4 mW at 1 GHz, the specification adds 1.5 mW (0.9 mW for a UCI bank), and 6.9 mW at 0.7 V is 9.9 mA. The 352 V4 cuts per supply of a macro carry that with 0.3 mV of drop, and each 0.12 um M5 strap (3.9 ohm/um) carries 2.5 mA, fed by an M6 strap every 5.4 um, which costs about 1 mV more. Together with the M6 to M9 path this stays well within the 3% limit (21 mV at 0.7 V), which sign-off's drop analysis checks once power is known.

Flow
----

The flow is the OpenROAD flow scripts with the project's own hooks, driven by ``make synth``, ``make floorplan`` and ``make place``. Each stage reruns only when its inputs change, and synthesis replaces its netlist only when the netlist's content changes.

* Synthesis maps registers to ``DFFHQNx1`` alone, keeps their names, and maps logic to LVT cells without the kit's adder cells.
* The floorplan step sets the fixed outline, places the pins, and swaps every flop for ``SDFHx<n>`` in the database, joining SE to ``scan_en``. The stock scan insertion fails on this kit.
* After global placement, sixteen chains are stitched: one for the 1,511 ``hclk`` flops and fifteen of 1,039 to 1,048 ``clk`` flops (run r12). The flops behind one clock gate are taken together, in a serpentine of their own, and the gate groups follow each other in the serpentine order of their centres, so neighbours in a chain share a branch of the clock tree. Every chain starts and ends on a flop that no clock gate drives, because those flops are port registers and a gated flop's clock arrival is set by its gate. A gated end is swapped for the nearest ungated flop of the domain. No chain ends on a synchroniser's first stage. Each scan input and output gets a buffer beside its pin. ``SDFH`` has only QN, so the chains invert at every flop.
* The first and last flop of each chain are port registers for the skew window, as are the registers on the functional port paths. After the tree, any of them that is clocked more than 25 ps before the mean (as the flow's two-corner timer reads it) gets a delay cell ahead of its clock pin.
* Global placement is timing-driven, and setup timing is repaired once after buffering, before the cells are legalised.
* The flow times the functional constraints with ``scan_en`` left free, so the shift paths get hold repair. The constraints are read again after the clock tree is built, because the port budgets count from the mean clock arrival.

Speed grade 1100 MHz
--------------------

The 1100 MHz grade is built on release 1.2's floorplan. The outline, the pins and their order, the macros at their slots and orientations, the channels, the blockages and the M9 straps stay as they are, and the grade's flow variant ``g1100`` takes them from the same scripts. The clock tree, the Vt of the critical cones and the grid below M9 change. The grade's stages run with ``make grade-place``, ``grade-cts``, ``grade-grt``, ``grade-route`` and ``grade-final``, and ``make grade-views`` writes its hand-off views. Its results are in ``build/flow/results/asap7/kaunas_rcb/g1100``, beside release 1.2's.

Clocking
~~~~~~~~

At 909 ps every port register must be clocked within 45.45 ps of the ``clk`` mean at SS, TT and FF. Release 1.2's tree clocks the output register of ``uci_data[53]`` 47.0 ps after the mean at SS, so the tree is planned again around these registers:

* the input registers of the demapper interface,
* the LDPC output registers behind ``u_ldpc_gate`` and the UCI output registers behind ``u_uci_gate``,
* the first and last register of every ``clk`` scan chain.

The tree builder clocks a gate that drives hundreds of registers far ahead of them, which takes the time from the gate's enable, and it balances a gate's registers only with the gate's own branch. Before the tree is built, every clock gate with more than 128 registers, or with port registers among other registers, is therefore copied (``flow/gate_split.tcl``). Each copy has the gate's clock, enable and test enable and drives one group of nearby registers, and the port registers form groups of their own, so that the LDPC and UCI output registers get branches of their own behind ``u_ldpc_gate`` and ``u_uci_gate``. The copies stand at their groups' centres, and timing-driven placement keeps the port registers near the south pins. The tree is built from SLVT buffers (``BUFx12_ASAP7_75t_SL``), which shortens the insertion delay and with it the part of each path's clock that the 5% derate acts on. The port-register steps after the tree and in the ECO are the release's: a delay cell ahead of an early port register, and a buffer of its own one level up for a late one outside a gate. The scan chain ends remain the ungated flops that the stitching picks.

The flow reads the arrival of every port register in its own timing after the tree, one corner a session (``scripts/clock_report.py`` with the grade's constraints), and keeps each one inside the window with room to spare, so that routing and extraction do not push it out. In r12 the latest port register (``uci_data[53]``) lay 47.1 ps from the mean at SS, 31.1 ps at TT and 21.9 ps at FF, so the slow corner decides the room.

The clock gates stay RVT (``ICGx1_ASAP7_75t_R``) as in release 1.2. SLVT gates were tried and clock the gated registers earlier, which loses more on their paths than the enables gain.

Vt and hold
~~~~~~~~~~~

Release 1.2 has SLVT on 1.36% of its cells. The grade puts SLVT on the critical cones, starting with the path classes of its endpoint list (release 1.2's routed database timed at 909 ps), and holds the total within the specification's share of 28%. SLVT also speeds the short paths, so hold repair at FF adds buffers, mostly at the input ports and the macro inputs. Release 1.2's worst hold path already starts at an input port (+6.6 ps at FF, from ``in_llr[124]`` to its lane register), and the macros need 50 ps of hold on their inputs.

Grid below M9
~~~~~~~~~~~~~

The M9 straps are the block's supply pins and stay as released. The grid below them is made stronger where the drop is highest, because r12's worst point on both rails is UCI bank 3 (247.6, 29.7 um) and the next are the UL-SCH banks. A drop estimate of candidate grids at the grade's power (Speed grade 1100 MHz, in the run records) showed that the macros' current is limited by the path from M7 to the M9 straps rather than by M5 and M6, so the grade changes two layers (``flow/pdn_1100.tcl``):

* M8, which carries no signals, has its straps at 10.8 um instead of 21.6 um, so an M7 strap reaches M8 within 5.4 um,
* the UCI banks get M7 straps at 5.4 um between the core's, with via arrays to M6 and M8, in a macro grid of their own.

The estimate fell from 20.2 to 12.4 mV on ``VDD`` and from 19.4 to 12.9 mV on ``VSS``, against the grade's 16.8 mV. M7 straps at 5.4 um across the whole core would give 9.6 mV but take 40% of the top signal layer.

At 1100 MHz a UL-SCH bank takes about 5.9 mW on its clock pins and the specification's 1.65 mW on top, 7.6 mW or 10.8 mA at 0.7 V, against 9.9 mA at 1.0 GHz.
