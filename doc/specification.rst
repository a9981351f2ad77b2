Lowari-EDC specification
========================

Lowari-EDC is the digital path of the four PAM4 instrument channels of a pulse pattern generator, running at 9 GBd per channel.
In every core cycle the top reads one 64-bit pattern word, 16 bits for each channel, or takes PRBS data, and hands each lane a word of 8 symbols with an optional configuration word.
Each lane corrects the edge timing of its 8 symbols and drives its serializer with 8 symbols and 8 fine-delay codes in every lane cycle.
The block is built in ASAP7 at 1.125 GHz, with the lane hardened once and placed four times.

Ports, registers, packets and the arithmetic that the testbenches check are given in the Lowari-EDC interface note.
This note gives the structure, clocking, floorplan and budgets behind them.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Macros
   * - lane
     - ``edc_lane``
     - ``u_lane0`` to ``u_lane3``
     - 21,000 each
     - 8 x ``fakeram7_64x21``
   * - top
     - ``lowari_edc``
     - 1
     - 11,000 own
     - 8 x ``fakeram_256x64``, 4 x ``edc_lane``

The lane is the main partition.
Its sign-off configuration is ``signoff/edc_lane.toml`` and the top's is ``signoff/lowari_edc.toml``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Clocks
   * - ``core_clk``
     - 0.888 ns
     - chip PLL, top pin on the notch edge near the inner corner
     - the top, and the FIFO write side of every lane
   * - ``lane_clk0`` to ``lane_clk3``
     - 0.888 ns
     - serializer N, top pin under lane N, lane port ``lane_clk``
     - everything in lane N behind the FIFO read side
   * - ``scan_clk``
     - 10 ns
     - tester
     - every scan flop, in shift mode only

The lane clocks share core_clk's reference but have an unknown and drifting phase, so the five functional clocks are asynchronous to each other.
Every crossing is inside a lane: FIFO pointers, FIFO words, reset status and status flags.
The top has no crossing of its own apart from its asynchronous reset inputs.

Two modes are checked by sign-off:

* ``func``: scan_mode = 0, scan_en = 0, functional clocks.
* ``shift``: scan_mode = 1, scan_en = 1. A clock mux at every clock root (top ``core_clk``, lane ``core_clk`` and ``lane_clk``) selects ``scan_clk``.

Both modes are timed at SS (0.63 V, 100 C) with maximum RC and at FF with minimum RC, with 5% OCV on cells and nets.
Uncertainty is 30 ps for setup and 10 ps for hold.
Capture mode is not checked by sign-off.

Grades
~~~~~~

The block comes in two grades with one function, one netlist interface and one outline.
From release 3.1 both grades take one layout of each level, built at 0.888 ns and taken through sign-off at each grade's period with that grade's sign-off configurations and functional constraints.

.. list-table::
   :header-rows: 1

   * - Grade
     - Symbol rate
     - core_clk and lane clocks
     - Releases
   * - 8 GBd
     - 8 GBd per channel
     - 1.0 GHz (1.0 ns)
     - 3.1, release 3.1's layouts taken through sign-off at 1.0 ns (run release-3.1-8gbd). Releases 2.0 to 2.2 (commit 980da1a) keep the three faults that 3.1 mends and are no longer a hand-off
   * - 9 GBd
     - 9 GBd per channel
     - 1.125 GHz, held to 0.888 ns (0.8889 ns rounded down to the picosecond)
     - 3.1, built again from the RTL and taken through sign-off at 0.888 ns (run release-3.1); 3.0 before it

Both grades move 8 symbols per lane cycle, keep the lane's latency of 10 lane cycles, and have the same ports, top-level pins and pin places, outline and spare plan, so that the chip takes either grade without change.
scan_clk stays at 100 MHz in both.
Every target that is stated in picoseconds keeps its figure (uncertainty, port budgets at the pins, the Gray pointer bound, insertion delay and skew, the schedule's tolerance), so at 0.888 ns these take a larger share of the period.
The budgets that follow from the period are derived under Interface budgets, Clamp loop and Clock trees and skew schedule.

Top
---

* ``cfg_decoder`` parses request packets and answers on the response stream.
  It writes the top registers, the pattern memory and lane configuration words, and reads back registers and pattern words.
  It never waits on a busy target or on a lane in reset. Such a request is dropped, answered with an error status and counted in a sticky bit.
* ``pattern_memory`` holds eight ``sram_256x64`` banks (2,048 words), a registered bank-mux tree and the decoder's access port.
  The macros are single-port, so the decoder reaches them only while the sequencer is stopped.
* ``segment_sequencer`` holds 32 segments (start, length, loops) in registers and plays them in order with no idle cycle, then stops or wraps.
  The next segment's values are fetched ahead, so the address register never waits on the table.
* ``prbs_gen`` (four) makes 16 bits of PRBS7 to PRBS31 per cycle.
* ``lane_feed`` (four) selects the lane's source, adds the lane's configuration word and drives the lane's ``wr_`` interface from its output register.

Playback pipeline: sequencer address register, banks, first bank-mux level with its register beside the banks, final mux into the corner register at the inner corner of the L, then the lane_feed registers in the channel between the corner and each lane.
The corner register is the one register that every bank's data must reach.

Lane
----

* ``lane_fifo``: 16 entries of 46 bits (16 symbol bits, configuration valid, 8-bit address and the 21 data bits that settings use), written on core_clk from an input register and read on lane_clk, with 5-bit Gray pointers through two-flop synchronizers.
* ``symbol_history``: the previous, current and next words, 24 symbols.
* ``edge_table``: eight ``sram_64x21`` tables, one per symbol position, written together and indexed by the three nearest symbols.
* ``volterra_tail``: first- and second-order terms over the ``TAIL_DEPTH`` older symbols, with 12-bit coefficients in registers.
  The multiples c, 3c and 9c of each coefficient are formed once and registered in four copies, one per pair of positions, so no coefficient net fans out to all eight positions.
* ``edge_clamp``: holds each corrected edge at least W units after the previous one.
* ``lane_config``: decodes configuration words as they leave the FIFO and passes them down a tag pipeline beside the symbols, so each stage loads a setting when the setting's own word reaches it.

Clamp loop
~~~~~~~~~~

The clamp ``e[p] = max(r[p], e[p-1] + W)`` is a chain of eight add and compare-select steps, and the last edge of each word feeds the next word.
With ``M[p] = max over j <= p of (r[j] + (p - j) W)``, which is a feed-forward prefix, ``e[p] = max(M[p], e[-1] + (p + 1) W)``.
The only loop left is ``e7(n) = max(M7(n), e7(n-1) + 8W - 2048)``: one add of a registered constant and one 14-bit compare-select in one cycle.
Every ``r[p]`` lies in its code range and ``W <= 255``, so every ``e[p]`` stays in ``[256p - 128, 256p + 127]`` and no code needs a limit after the clamp.
The loop's add and compare-select take the same cells at either grade, so at 0.888 ns the loop keeps the cycle that the architecture fixes for it: the loop registers kept at least 71.8 ps of setup at SS into and out of the loop in run trial-3.0-a.

Pipeline
~~~~~~~~

Counted in lane cycles from the edge t that reads the word from the FIFO:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - t
     - FIFO output register (the next word of the history)
   * - t+1
     - history: previous and current words
   * - t+2
     - table address into the SRAMs, table writes, coefficient multiples
   * - t+3
     - tail terms, table read data
   * - t+4
     - tail tree, stage 1
   * - t+5
     - tail tree, stage 2, table added, rounded and limited, ``r[p]``
   * - t+6
     - prefix, first level (pairs)
   * - t+7
     - prefix, second level
   * - t+8
     - prefix, third level, ``M[p]``
   * - t+9
     - clamp loop, final edges ``e[p]`` and their codes
   * - t+10
     - output register at the south edge

Each prefix level is one add and one compare-select of 14 bits.
The code needs no stage of its own, since ``e[p] - 256p + 128`` is the low 8 bits of ``e[p]`` with the top one inverted.

The latency from FIFO read to the serializer pin is therefore 10 lane cycles, against the limit of 14, and equal in all four lanes because they are one hardened block.

FIFO depth
~~~~~~~~~~

The read side starts when it sees 6 entries.
The write pointer reaches the read side 2 to 3 lane cycles late, so about 8 entries are held in steady state.
The read pointer reaches the write side as late, so the write side sees up to 11 in use, which leaves 5 entries of headroom before an overflow and 5 below before an underflow.
The specification promises 4 lane cycles of phase drift either way, with a cycle in hand.

Sizing
~~~~~~

``TAIL_DEPTH`` (D) sets most of the lane's size.
D = 4 was planned, and 3 to 6 are accepted. The first synthesis gave 15,314 cells at D = 4 and 19,775 at D = 5, so D is 5.
Throughput stays 8 symbols per lane cycle at every depth.
The count and the choice are recorded with the runs.

Interface budgets
-----------------

core_clk between top and lane
  At 1.0 ns (8 GBd) the top owns 550 ps (lane_feed register to lane pin, including the channel), the lane 300 ps (pin to first register, and register to pin for outputs), and 150 ps are kept.
  The kept part holds the 30 ps of uncertainty, clock OCV on about 600 ps of unshared tree (5% of each side, 60 ps) and 60 ps of skew between the levels, all figures that the period does not move, so it stays 150 ps at 0.888 ns.
  The 112 ps by which the period shrinks at 9 GBd come out of the two shares in their old ratio: the top owns 478 ps and the lane 260 ps.
  So the lane's inputs and outputs on this interface take delays of 628 ps from the mean core_clk arrival at 0.888 ns, and 700 ps at 1.0 ns.
  The top meets its share by placing each lane's feed registers in the channel between the corner and that lane (Floorplan), and its placement repairs hold the feed wires to 478 ps, which serves both grades.
  Flat timing across the hierarchy checks the sum, and reports the top's part of every path from a feed register against the grade's share.

Configuration stream
  Input and output delays are 550 ps from the mean core_clk arrival, since the chip logic on the other side is on the same balanced tree.
  That leaves 338 ps of the 0.888 ns period inside the top (450 ps at 1.0 ns), less 30 ps of uncertainty and the capturing register's setup.

Serializer
  Data is valid 380 ps before and held 30 ps after lane_clk at the pin.
  The output register must therefore launch its word and drive the pin within 888 - 380 - 30 = 478 ps of the clock edge at the pin (590 ps at 1.0 ns).
  With the lane_clk tree at about 245 ps, as built, about 230 ps remain for the clock-to-output and the wire. At the 350 ps insertion limit only 128 ps would remain.
  The output registers may be pulled early by a declared offset.

Gray pointers
  The bits of a pointer must arrive within 600 ps of each other.
  Each crossing is bounded by a maximum delay of 600 ps, independent of clock latency, and has no hold check.

Resets
------

Scan flops in ASAP7 have no asynchronous reset, so every functional register takes a synchronous reset.
A reset therefore reaches the registers of a domain only through a synchronizer that aligns both its assertion and its release to that domain's clock.
An asynchronous assertion driving synchronous resets directly would reach the flops of one word at different times, so a configuration word could be half applied.

The minimum reset length is 8 cycles of each clock that the reset reaches.
A reset crossing into a domain needs 3 cycles there (two synchronizer stages and the sampling edge), and the top's register on ``wr_rst_n`` adds one.
A reset clears any FIFO restart in progress at once, so 8 cycles leave 4 in hand.

Floorplan
---------

The outline is an L around the transmit PLL in the northeast notch.

Lane
  About 126 x 66 um at first, then set from the first synthesis at 54% utilization (cells and macros over the lane outline).
  The plan's registers come to about 5,600 scan flops at D = 4, a third of the cell area, so the outline follows the flop count.
  The eight tables stand in a row across the middle, one above each position's column and position 0 at the west, with their pins facing their own logic.
  The FIFO write side runs along the north edge, history and table addressing below it, tail trees and clamp below the tables, and the output registers along the south edge over their pins.
  ``lane_clk`` enters at the middle of the south edge and ``core_clk`` at the middle of the north edge.

South leg
  The four lanes stand in a row along the south edge, lane 0 next to the west leg, at most 12 um apart and about 2 um from the die edge, about 540 um long in all.
  Above them a top channel about 8 um tall carries the ``wr_``, ``stat_``, scan and core_clk nets with their repeaters, and the lanes' feed registers.
  Lane 3's ``wr_`` pins are about 480 um from the corner. Up to release 2.2, at 1.0 ns, the feed registers stood at the corner and the top's 550 ps took that wire with repeaters. At 0.888 ns the wire to lane 3 took 602 ps from the feed register's clock pin with its repeaters (run trial-3.0-a), over the top's 478 ps.
  So each lane's feed registers, with their hold muxes and the inverters after them, stand in a 60 um box in the south rows of the channel: lane 0's over its own ``wr_`` pins (x = 103 to 163 um), lanes 1 to 3 side by side from x = 220 to 400 um, 165 to 345 um east of the corner register.
  That splits the wire to the far lanes between the top's own cycle, from the corner register, the PRBS generators and the decoder (about 17 gates and up to 345 um of repeated wire at about 1 ps/um), and the top's share, up to 250 um to lane 3's farthest pin, with about 100 ps in hand on both sides.
  The select between pattern, PRBS and idle symbols stays at the corner, since both words would otherwise run to the boxes and crowd the neck where the channel leaves the west leg.
  The north rows of the channel stay free for the clock trunks and for the buffers that later repairs add beside the feeds.

West leg
  About 60 um wide, from the south edge to the north edge (about 255 um).
  The eight pattern banks stand in two columns of four above the corner region, mirrored so that their pins face a central spine that holds the address fan-out and the first bank-mux level.
  The corner region at the south end of the leg, beside lane 0, holds the decoder near the west edge where the stream enters, the sequencer, the PRBS generators and the corner register at the inner corner.
  Top utilization (50%) is measured over the west leg. The channel, the lane gaps and the edge strip are routing regions outside the figure.

Routing and power
  Lanes route on M2 to M6 and the top on M2 to M7. M8 and M9 carry power only.
  The lane grid has M1 and M2 rails with M5 and M6 straps, and its supply pins on M6.
  The rows cut by a table end in rail that only the strap before it feeds, so no cell stands more than half a strap pitch (1.344 um) past that strap. Placement blockages over the rest are taken away before fill.
  The top grid adds M8 and M9 straps over the whole L and drops to the lanes' M6 pins through M7.
  The top is fed from flip-chip bumps on a 50 um pitch for each rail, each a 16 um pad over the M9 straps.
  Where a tool cannot take the polygon outline, the notch becomes a full placement and routing obstruction inside a rectangular die.

Clock trees and skew schedule
-----------------------------

* lane_clk: insertion delay 350 ps, skew 80 ps.
* core_clk: insertion delay 600 ps from the top pin to every core_clk sink in the top and the lanes, skew 100 ps.
* Declared offsets are left out of the skew.

The 100 ps of core_clk skew span the top's registers and the lanes', and each lane's own tree with the 5% OCV spreads its registers over about 85 ps of early and late edges.
So the top's register tree is built to a skew of at most 30 ps, where the tree builder's own bound is a tenth of the period (89 ps at 0.888 ns).
With the feed registers along the channel and the builder's bound, the top's registers spread from 289 to 390 ps and the skew came to 101.2 ps (trial feed-c4); with 30 ps it came to 89.5 ps (trial feed-c5).

The schedule covers the table SRAM clock pins and the clamp loop registers in the lane, and the bank SRAM clock pins and the corner register at the top.
The plan was to clock banks further up the leg earlier, so that their read data reach the corner register in time.
The placed top showed otherwise: the row registers beside the banks take the read data with about 670 ps of slack, and the bank mux reaches the corner register with over 200 ps, while the banks' inputs missed the fakeram's 50 ps hold at FF by up to 11 ps with no offset.
So every bank clock pin is pulled 50 ps early, which leaves at least 20 ps of input hold and 270 ps of input setup, and the corner register stays at 0.
In the lane, the eight table clock pins are pulled 60 ps early, so that their address and write data keep the 50 ps hold at FF without delay cells, and the clamp loop registers stay at 0, with at least 71.8 ps of slack into and out of the loop at 0.888 ns (run trial-3.0-a), which the 8 GBd grade's 1.0 ns widens by 112 ps.
The serializer output registers need no offset, since ``ser_data`` keeps 31.8 ps of setup slack at the pin at 0.888 ns (run release-3.1) and 143.8 ps at 1.0 ns (run release-3.1-8gbd), in the top's sign-off timing.
The offsets are set by the macros' hold at FF, which the period does not move, so they stay at -60 and -50 ps in the 9 GBd grade.
Their cost in setup falls on the address and write data into the macros, which still have at least 240 ps at SS into the tables and 266 ps into the banks at 0.888 ns, and the read data out of them gain it (run trial-3.0-a, skew schedule report).
Each level keeps its schedule in a committed file (sink, offset, reason), and the trees are built to it.
Measured arrivals must lie within 15 ps of the schedule at SS, and are reported at FF.
Every offset is a hold risk at FF. Hold buffers must stay under 10% of the standard-cell area, and the fakeram inputs need 50 ps of hold at every corner.

Power and IR drop
-----------------

Static IR drop is limited to 2% per rail in total. The drops of the two levels add, so the budget is split between them at the RTL freeze:

.. list-table::
   :header-rows: 1

   * - Level
     - Static IR drop per rail at SS
     - Die area at the RTL freeze
   * - Lane (``edc_lane``)
     - 0.3%
     - at most 10,216 um2 (139.104 x 73.440 um)
   * - Top (``lowari_edc``)
     - 1.7%
     - at most 161,750 um2 for the L's bounding box (634.608 x 254.880 um)

The lane's share was 0.5% until the freeze. The lane measured 0.21% in its whole sign-off run lane-signoff-7, so its share was cut to 0.3% and the top's raised to 1.7%.
Macro power is taken as 0.5 mW per 64x21 table and 2 mW per 256x64 bank, at SS where the targets are stated.
The fakeram macros have a typical view only, so every figure that rests on them is an estimate.

Power rises with the clock. At 1.125 GHz the lane's sign-off power is 46.5 mW and its worst drop 0.20% (``VDD``) of its 0.3% share, and the top's is 233.7 mW with its four lanes and 1.64% (``VSS``) of its 1.7% (run release-3.1). The same layouts at 1.0 GHz draw 41.9 mW (lane) and 211.8 mW (top), with worst drops of 0.18% (lane, ``VDD``) and 1.48% (top, ``VSS``) (run release-3.1-8gbd).
The rise is switching power, which follows the clock.
The lane's drop rests on the rule for the rail ends beside its tables (Routing and power).
The top's drop sits close to its share, so an upsizing or a denser grid is the first step if a later change adds current: at the top, the bump feed points, which set most of its drop; in the lane, M5 straps at a shorter pitch.

Scan
----

Each lane has 8 chains stitched by location, with ports on its north edge.
The top has 8 chains. Top chain k runs from ``scan_in[k]`` through chain k of lanes 0 to 3 in turn, then through the top's own segment, to ``scan_out[k]``, with a lockup latch at each segment end.
The plan put the top's segment first.
We moved it to the end because the RTL can then wire the lanes' chains in a row, so that every lane pin of the functional netlist matches the RTL and the equivalence check compares them unchanged.
Only the scan outputs are rewired after synthesis.
No chain ends on the first stage of a synchronizer.

Spare cells
-----------

From release 2.0 both levels carry spare cells, so that a later change of function can be made in the metal layers alone.
They are ECO capacity, not logic: the cell counts and the utilization figures of each level leave them out, and utilization is judged at the floorplan, before they are placed.

We derived the mix from the changes that the logic can need.
The sequencer's counters and the FIFO's Gray pointers change by increments and compares, which take XOR and XNOR gates and AOI and OAI terms.
The decoder's fields and the status flags change by decodes, which take NAND2 and NOR2 gates.
The clamp and the loaders select between values, which takes a mux.
The kit has no two-input mux cell, so an AO22 with the group's inverter on its select serves.
Inverters and buffers fix a polarity or drive a longer wire, and a scan flop holds a new state bit.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Lane group
     - Top group
   * - Inverter
     - INVx1
     - 2
     - 1
   * - Buffer
     - BUFx2
     - 2
     - 1
   * - NAND2, NOR2
     - NAND2x1, NOR2x1
     - 2 each
     - 1 each
   * - AOI21, OAI21
     - AOI21x1, OAI21x1
     - 1 each
     - 1 each
   * - AOI22, OAI22
     - AOI22x1, OAI22x1
     - 1 each
     -
   * - XOR2
     - XOR2x1
     - 1
     -
   * - XNOR2
     - XNOR2x1
     - 1
     - 1
   * - Mux
     - AO22x1
     - 1
     - 1
   * - Scan flop
     - SDFHx1
     - 2 or 3
     - 1 or none
   * - In all
     -
     - 17 or 18
     - 9 or 8

Every spare is RVT, the threshold of the flops and of the default cells, because it leaks least and a metal-only change cannot change it later.
The groups stand on a regular grid over every standard-cell region of a level.
A region of width W and height H at pitch P takes ceil(W / P) by ceil(H / P) groups, each centred in its equal share.

* Lane: the whole core at a pitch of 30 um across and 24 um up, which gives 5 by 3 groups (27.4 by 23.8 um), those of the middle row between the tables, and 258 cells, 0.99% of its 26,175 placed logic cells in run release-3.0.
* Top: at a pitch of 40 um, the west leg below the banks (2 by 2 groups), the spine between the bank columns (1 by 5), the channel above the lanes (15 by 1) and the edge strip below the lanes (15 by 1), which gives 39 groups and 326 cells, 2.27% of the top's 14,384 placed logic cells in run release-3.0.
  The pitch, not the share, sets this count, since three of the four regions are long and thin.
  The channel and the edge strip are each 569 um long and take a group every 38 um.

The edge strip holds the buffers of the ports under the lanes, 328 of them in run release-2.0.
It has four rows, from 0.54 to 1.62 um, because the lanes' halo takes the two rows below them.
A top group is 4.6 um of cells with its tie cell, and in the layout of run release-2.0 every grid point of the strip had at least 65 um of free sites within reach in these rows, which were 4.3% full.
No other logic cell of the top lies outside the regions, since the rows of the lane gaps are shorter than the minimum row width and are dropped.

Each spare flop is planned for one clock domain, and a group holds flops only where a register of that domain can be made from them (see Reach of the spare flops).
The plan names the domain of each flop of a group, and so their number, in ``flops`` lines matched against the group names.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare flops in each
     - Domain
   * - Lane
     - The three middle groups of the north row (``core_1_2`` to ``core_3_2``)
     - 3
     - core_clk (2), lane_clk (1)
   * - Lane
     - The other 12
     - 2
     - lane_clk
   * - Top
     - The spine (5), the north row of the west leg below the banks (2) and the channel's groups over the feed registers (``channel_1_0`` to ``channel_7_0``)
     - 1
     - core_clk
   * - Top
     - The south row of the west leg below the banks (2), the rest of the channel (8) and the edge strip (15)
     - none
     -

The lane thus has 33 spare flops, 6 of core_clk and 27 of lane_clk, and the top has 14.

A grid point is at most 25 um in a straight line from any point of its share.
The largest share is the top's west leg below the banks, 29.9 by 39.4 um, whose corners lie 24.7 um from its grid point.
The legalizer spreads a group over a few microns around its point (at most 5.9 um in the lane and 2.7 um at the top in run release-2.0, 5.4 and 2.7 um in run release-3.0), so the limit is 30 um on both levels.
The check measures it in a straight line between cell centres.
Along x and y the same corner lies 34.7 um away, and no grid at a 40 um pitch brings that figure under 30 um, so it is reported without a limit.

.. list-table::
   :header-rows: 1

   * - Level
     - Largest share
     - Its corner from the grid point
     - Farthest logic cell, run release-2.0
     - Farthest logic cell, run release-2.0-final
     - Farthest logic cell, run release-3.0
   * - Lane
     - 27.4 by 23.8 um
     - 18.1 um
     - 20.1 um (27.5 um along x and y)
     - 20.1 um
     - 20.1 um
   * - Top
     - 29.9 by 39.4 um
     - 24.7 um
     - 81.2 um (97.9 um along x and y), in the edge strip, which had no groups then
     - 25.9 um
     - 26.0 um

The spares are placed after global placement and after the placement repairs, and legalized with the rest.
The top's spare flops follow after its clock tree, because with them in place the tree builder made the top's gated trees twice as deep (161 against 80 ps on one 31-sink gate) and hold repair took 1,208 buffers against 294. The run record of release 2.0 gives the trials.
One tie-low cell in each group drives every input of the group's spares, the flops' clock, data, scan enable and scan input included, and every output is left open.
The gates, the tie cells and their nets are kept out of every repair.
The flops are not, since the tree builder stops at a kept flop, but their clock pins hang on the kept tie net, so no clock tree reaches them.

A spare flop joins the design in a metal-only change as follows.

* Clock: its clock pin leaves the tie net and joins the nearest leaf net of its domain, core_clk or lane_clk in the lane and core_clk in the top. That adds one sink to a leaf buffer, whose arrival the change must check against the schedule.
* Scan: the chain of that domain is cut between two neighbouring flops of the group's area. The spare's scan input takes the earlier flop's output, the later flop's scan input takes the spare's output and the scan enable joins the nearest scan_en buffer. SDFH has an inverting output only, so the chain inverts once more at that point, and the chain record must say so for the shift test.
* Function: its data input leaves the tie net and takes the new logic.

A spare check reads the final database of each level and fails when a spare is missing from its grid point, has an input that is not on its group's tie net, or drives anything, when a placed logic cell is farther than 30 um from every spare of one gate kind, and when a placed register is farther than 30 um from every spare flop.
It reports the count by kind and, for each kind, the largest distance from a placed logic cell (for the flops, from a register) to the nearest spare, in a straight line and along x and y.
The check reads the layout alone and so does not know the clock domain of a register. The reach check below holds every register to the spare flops of its own domain.
In run release-3.0 the farthest register lies 17.0 um from a spare flop in the lane and 23.5 um at the top.
After a metal-only change the check also takes the list of spares that the change used: each of them must drive the design with no input left on its tie net, every other spare must still sit on its tie net and drive nothing, and the free spares of each kind are reported with the farthest logic cell from them.

Reach of the spare flops
~~~~~~~~~~~~~~~~~~~~~~~~

A spare flop can become a register that changes in every cycle only where three nets lie within the 30 um limit: an ungated leaf of its clock domain, a chain flop of that domain to cut in beside and a scan_en buffer net.
A leaf behind a clock gate gives a gated register only.
The reach check (``make check-spare-reach-lane``, ``make check-spare-reach-top``) reads the final layout and netlist of a level and fails when a spare flop is farther than 30 um from any of the three nets of the domain that the plan gives it, or when a register is farther than 30 um from every spare flop of its own domain.
It measures the straight-line distance between cell centres, to the driver of the nearest ungated leaf, to the nearest stitched flop of the domain and to the driver of the nearest scan_en buffer net.
The chains are followed through the final netlist, and each must hold exactly the flop count of its chain record from placement.
Every lane chain runs through both domains (about 103 core_clk and 891 lane_clk flops), so a chain flop counts only for a spare flop of its own domain.
``make spare-reach`` adds the distances to the leaves and chains of every domain.
``make spare-reach-cases`` shows the check failing on a missing DEF, on the placement DEF, on the top's chain record, on a plan that gives the lane's south row core_clk flops, on a plan that leaves the middle of the lane's north row without a lane_clk flop, on plans that give flops no domain or a domain that the level lacks or name a group that does not exist, and on a spare flop of the top moved into the channel.

The plan places the flops by this rule.
In release 2.0 every group held flops of no stated domain, and only 9 of the lane's 30 could become a core_clk register, 1 of the 15 in the top's channel and none of the 15 in its edge strip (run release-2.0-final).

* Lane: every core_clk register lies between x = 45 and 92 um and within 17 um of the north edge, and the 91 sinks of the ungated core_clk leaves within 7 um of it, between x = 47 and 88 um (run spare-reach-30).
  Only the three middle groups of the north row reach them, so these hold the 6 core_clk flops.
  The spare flops of the west and east groups of that row lie 35 to 42 um from the nearest ungated core_clk leaf.
  Each of the three middle groups keeps a lane_clk flop as well, because lane_clk registers fill the north edge too, and without it 12 of them lie up to 35.2 um from every lane_clk spare flop.
* Top: the registers stand in the west leg and, for the lanes' feeds, in the channel from x = 103 to 400 um (Floorplan).
  Only the seven channel groups over the feed registers have an ungated leaf and a chain flop near, so they hold a core_clk flop each. The rest of the channel and the edge strip hold only repeaters and port buffers, with no register, clock leaf or chain, so their groups hold gates only.
  The core_clk trunk to the lanes crosses the channel, but it is not a leaf. It branches off ahead of the clock mux, so it carries no scan_clk in shift mode, and a flop on it would load the lanes' balanced trunk.
  The south row of the west leg below the banks holds no register either. Built from the release 3.0 sources with release 2.0's plan, its two spare flops lay 33.7 and 34.3 um from the nearest ungated leaf (run spare-reach-30, first build), so its groups hold gates only too.
  A change that needs a new state bit near the channel or the edge strip must take a spare flop of the west leg and route to it.

Run spare-reach-30 built both levels from the release 3.0 sources with this plan (before the feed registers moved into the channel, so with no channel flops), in a worktree of its own at THREADS=4, and the reach check passed on both.
In run release-3.0 it passed again, 33 of 33 lane flops (farthest leaf 19.3 um, chain flop 9.2 um) and 14 of 14 top flops, the channel's seven within 1.6 to 26.2 um of a leaf, 0.7 to 26.6 um of a chain flop and 3.2 to 23.7 um of scan_en.
The figures of run spare-reach-30:

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Domain
     - Spare flops
     - Within 30 um of all three nets
     - Nearest ungated leaf
     - Nearest chain flop of the domain
     - Nearest scan_en buffer
   * - Lane
     - North row, three middle groups
     - core_clk
     - 6
     - 6
     - 6.8 to 16.5 um
     - 0.3 to 7.3 um
     - 0.8 to 3.2 um
   * - Lane
     - Every row
     - lane_clk
     - 27
     - 27
     - 1.2 to 6.3 um
     - 0.3 to 4.2 um
     - 0.3 to 6.1 um
   * - Top
     - West leg below the banks, north row
     - core_clk
     - 2
     - 2
     - 5.9 to 7.8 um
     - 0.6 to 1.4 um
     - 1.0 to 2.8 um
   * - Top
     - Spine
     - core_clk
     - 5
     - 5
     - 2.4 to 12.7 um
     - 0.3 to 10.7 um
     - 0.6 to 17.2 um

Every register lies within 30 um of a spare flop of its domain, the farthest of the lane's 827 core_clk registers at 16.6 um, of its 7,138 lane_clk registers at 18.0 um and of the top's 2,807 registers at 24.6 um.

The distance is taken to the buffer that drives a leaf, not to its nearest wire or sink, and a leaf that also clocks a scheduled sink is not told apart, so the change must still check the arrival against the schedule.
The chain figure is the distance to the nearest chain flop of the domain, not to both neighbours of a cut.
Both figures come from one layout, so a rebuild that moves the core_clk registers of the lane can move a flop out of reach, and the check then fails.

Releases 2.1 and 2.2 used five spares of release 2.0's top's spine (groups leg_column_0_0 and leg_column_0_1), which left the farthest logic cell up to 54.2 um from a free OAI21 there (run record of release 2.1).
Releases 3.0 and 3.1 are built again from the RTL, so every one of their spares is free.

Procedure for a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change of the top is made as follows, as releases 2.1 and 2.2 were made on release 2.0's routed top.
The change starts from the release's commit and its build, whose final folder (``build/lowari_edc/final``) holds the routed top.
The targets of the change take the change file as ``CHANGE`` and write into ``build/lowari_edc_metal_eco``.

1. Request to RTL: the change is made in the RTL, the model and the bench, and the changed RTL is synthesized with the release's settings.
   ``make metal-eco-cone RELEASE_NETLIST=...`` proves the release's synthesized netlist against the new one and names the registers whose next state changes and the new ones.
2. Mapping: the changed logic is written as gates of the spare kinds on nets that the routed top already has, in a change file, one line a gate with its kind, name, function and pins.
   A net named ``@INSTANCE/PIN`` is the release's net on that pin, and any other name is a new net. A ``rewire`` line moves one pin of a release cell to a net.
   Each gate must be checked over every input value against the RTL, and the nets that change pins are counted, for the sign-off's goal.
   The edit (``flow/metal_eco/edit.tcl``) takes for each gate the free spare of its kind nearest the cells that it joins, within the 30 um limit, or stops before any pin moves.
   A new flop takes the nearest ungated leaf of its domain (``CLOCK_REFERENCE`` names a register whose clock root it must share) and is cut into the nearest chain pair, and its clock arrival and chain place are recorded.
3. Layer budget: the change file's ``layers`` line names the metal and via layers that may change, normally M1 to M4 and V1 to V3. V1 is needed because a pin on M1 is reached through a V1 via, and M1 because the sign-off's frozen check counts the via's pad on M1, though the pad lies inside the pin and leaves the merged M1 mask as it was.
4. Held-wire route (``make metal-eco CHANGE=...``): after the edit, every net that the change does not touch is held as special wiring in a scratch design, each touched net keeps its release wiring less the stubs to pins that left it, and the router adds only the branches, on the budget's layers (``flow/metal_eco/held_route.py`` and ``held_route.tcl``).
   The splice writes no design when a wire lies outside the budget, a kept wire is lost or a pin is left open, and names the net.
   The finish (``flow/metal_eco/finish.tcl``) runs the router, wiring and antenna checks and reports the change's timing, and the target ends with the held-wire check against the release's DEF (``flow/metal_eco/wire_check.py``) and the mask comparison against the release's GDS (``flow/metal_eco/gds_compare.py``).
5. Checks: ``make metal-eco-cases`` must show the held-wire check failing on six broken copies of the new layout, the splice refusing a wire outside the budget and the change stopping on a budget of M2 alone.
   The spare check with the list of used spares (``make check-spares-top SPARES_TOP_USED=...``), scan shift with the new chain record, four-state reset, flat timing, the clock and schedule reports, outline, latency and the bench assertions each run on the new layout, through the variables of their targets that name the final folder (for example ``make flat-timing FLAT_TOP_FINAL=build/lowari_edc_metal_eco/final``).
   ``make metal-eco-frozen-layers CHANGE=... CONFIG=...`` fails when a layer outside the budget is not held by the sign-off configuration, and ``make metal-eco-picture`` draws the new wires in the colour of their layer.
6. Sign-off: a configuration of its own that includes the locked limits, with ``files.synth`` the new netlist, ``[frozen]`` started at the release's routed DEF, keeping the base layers, ports, pins, pin order, outline, placement and clock tree (a new flop's sink under ``except``), and ``layers`` naming every layer outside the budget; and goals of 0 cells added, removed, resized and moved and at most the mapping's count of nets rerouted, written before the change runs.

Targets that the project measures itself
----------------------------------------

Utilization and lane channels, insertion delay and skew, the spare cells, scheduled sinks, the hold-buffer share, the SLVT share (at most 35% of cells), per-lane latency, flat timing across the hierarchy, scan shift through every chain, and a four-state simulation in which no control output is unknown after reset.

RTL freeze
----------

The RTL is frozen after the first full pass of both levels through routing and sign-off.
The outline of each level at the freeze, with its die area and utilization, is in the run record "Outline at RTL freeze", and the outline check holds the layouts to it.
A later RTL change needs a reason from a report, a review or a failing test.

The lane FIFO's restart was changed after the freeze into a full four-phase handshake (interface note, "Timing of the lane").
The reason is two failing cases listed under "Open weaknesses" in the verification note, a read side that ran on an empty FIFO after lane_clk and then core_clk stopped inside a restart, and ``stat_overflow`` set with about 4 words in the FIFO after lane_clk stopped for 9 core cycles following an underflow.

Release 3.1 mends three faults, each shown by a failing test (verification note, "Release 3.1"): the sequencer took its last-segment decision and its next segment from different ``SEQ_LAST`` values in the cycle after a change, a PRBS order change could leave the state at 0, and a restart's pointer jump could reach the other side of the FIFO before the request that announces it.

Release 1.2 made a ``SEG_LOOPS`` count of 0xFFFF an endless segment by a change request, first as an ECO on the routed top.
Release 2.0 brings the change into the segment sequencer's RTL, the reference model and the top bench, and nothing else in the RTL changes.
