Integration notes
=================

Lowari-EDC is delivered as one hard block, ``lowari_edc``, which holds the lane ``edc_lane`` hardened once and placed four times along its south edge.
The block is an L wrapped around the transmit PLL, which the chip places in the block's northeast notch, and the four serializers sit under its south edge, one under each lane.
These notes give what the chip team needs to place, feed, clock, reset, time and test the block, and what each hand-off view holds.

Release 3.1 is the hand-off of both grades: one layout of each level, taken through sign-off at 0.888 ns for 9 GBd (run release-3.1) and at 1.0 ns for 8 GBd (run release-3.1-8gbd).
Each figure below names the run that made it, and where the grades differ both are given.
The top is not signed off at either grade, because its DRC stays open on the tables' pin markers (see Known limits).

Release 3.1
-----------

Release 3.1 is built again from the RTL (run record of release 3.1) and serves both grades: the 9 GBd grade takes its layouts through sign-off at 0.888 ns, and the 8 GBd grade takes the same layouts through sign-off at 1.0 ns (run record of release 3.1 at 8 GBd).
Its function mends three faults of release 3.0 (interface note): a ``SEQ_LAST`` or wrap write during playback takes effect at fixed edges and never replays segment 0, a PRBS order change never leaves the generator at 0, and a FIFO restart no longer raises a false second error.
Between the grades, only the clock and what follows from it differ:

* Clocks: ``core_clk`` and ``lane_clk0`` to ``lane_clk3`` run at 1.125 GHz and are timed at 0.888 ns in the 9 GBd grade, and at 1.0 GHz (1.0 ns) in the 8 GBd grade. ``scan_clk`` stays at 100 MHz in shift mode.
* Power at SS with the four lanes: 233.7 mW at 9 GBd (run release-3.1) and 211.8 mW at 8 GBd (run release-3.1-8gbd), so each rail carries about 371 mA or 336 mA at 0.63 V. The power rests on the fakeram macros' typical-only views and is an estimate, and the static IR drop that it causes stays within the 2% in both grades (Power).
* Port timing: the budgets keep their figures in picoseconds, and the windows and slacks of each grade are under Configuration stream timing.
* Views: the GDS, the abstracts, the netlists and the SPEF are the same files in both grades. The Liberty models and the stand-alone constraints are written for each grade from its own constraints (Hand-off views).
* The same in both grades: the ports, the pins and their places, the outline and its keep-out, the supply pins and the bump pattern, the scan chains' ports and order, and the lane's latency of 10 lane cycles in every lane, so the chip takes either grade without change.

Against release 3.0 and against releases 2.0 to 2.2, the former 8 GBd hand-off, the lanes and the top are new layouts, so every view is new: each lane's feed registers stand in the channel between the corner and the lane, the top's spare flops stand only where they can join a leaf and a chain of their domain, and the lane keeps its cells off the rail ends beside its tables.
``make views`` built every view of both levels from the release run's layouts (run views-3.1), and every view check passed.

.. list-table:: Release 3.1 views (run views-3.1, MB and SHA-256)
   :header-rows: 1

   * - View
     - Lane
     - Top
   * - GDS
     - 35.2, a59812aafdcd916a
     - 68.1, bf30e0480684d886
   * - LEF
     - 0.03, 9b8d30dd3e3346f9
     - 0.08, 67ab4f1538ec4ae3
   * - Liberty SS, TT, FF
     - 0.7 each: 52aca346401d6fc1, 852f1ac2ce99e7b5, dc16f83db5d99bbf
     - 1.6 each: 7323e17434586915, 37007e8e91f287df, 340492fc1b66d5ec
   * - Netlists (plain, with supplies)
     - 3.7, 6.7: f2703a9478ec7b01, 102c581ad6ba7a04
     - 1.9, 5.7: 51147ed97b54524f, c88958a5a38ef1ec
   * - SPEF
     - 39.4, 99e688e6cf662a93
     - 28.1, 7067f40c6b1a3be3

Each SPEF carries the time of its writing in its ``*DATE`` line, so its SHA-256 changes each time the views are made; every other view came out the same bit for bit when made again from the same layouts.

``make views GRADE=8gbd`` built the 8 GBd grade's views from the same layouts with the 8 GBd functional constraints (run views-3.1-8gbd, at commit ef4be2d), and every view check passed.
The GDS, LEF, netlists and SPEF are the files above (the SPEF but for its ``*DATE`` line), and so are the top's Liberty models and the lane's SS model.
The lane's TT and FF models differ only in the ``minimum_period`` figure of ``core_clk``, in the fifth decimal of a picosecond (TT 539.10400 against 539.10388 ps): lane TT faacbaa706895178, lane FF 1bbd6edca911310d.
The stand-alone constraints of each grade carry its own period (Stand-alone constraints).

Earlier releases
----------------

Releases 2.0 to 2.2 (8 GBd, commit 980da1a) and the releases before them are no longer a hand-off: they keep the three faults that release 3.1 mends.
Their views and what changed for the chip in each are in their run records.

Outline and the PLL keep-out
----------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Bounding box (um)
     - Drawn area (um2)
     - Kept out
   * - ``lowari_edc``
     - 634.608 x 254.880
     - 65,147.9
     - the notch, x from 63.072 to 634.608 and y from 85.860 to 254.880 (96,601.0 um2)
   * - ``edc_lane``
     - 139.104 x 73.440
     - 10,215.8
     - nothing

The L has a west leg 63.072 um wide over the full height and a south leg 85.860 um tall over the full width.
The notch is a keep-out for the block on every layer, M8 and M9 included, so the PLL and its wiring can use it freely.
The lanes stand at x = 63.072, 206.496, 349.920 and 493.344 um, y = 2.160 um, unrotated, 4.32 um apart.

A LEF macro has a rectangular ``SIZE`` only, so the abstract's size is the bounding box and the L is carried by its obstructions.
A placer that keeps macros apart by their size cannot be relied on to put the PLL into the notch, so the PLL should be placed there by hand and fixed.

We checked the outline in two ways, and both checks run in ``make views``:

* ``scripts/check_abstract.py`` reads the abstract and the final DEF's die area. It fails unless the size is the die's bounding box, no pin or obstruction reaches into the notch or past the die, every routing layer up to the level's top one (M7 at the top, M6 in the lane) is closed over the whole L, every signal pin lies on an edge of the L, and both supply pins are present.
  ``make check-views-lef-cases`` shows it failing the layout tool's own abstract, which blocks every layer over the bounding box and so fills the notch, and seven edited copies of the hand-off abstract (a pin moved into the notch, an obstruction in the notch, a gap in M2, the clock pin's opening closed, a pin moved off its edge, a wrong size, a lost ground pin), each on its own rule.
* ``scripts/check_gds_keepout.py`` reads the GDS through its whole hierarchy and fails on any shape in the notch or in a 10 um frame round the die, and unless the die-area polygon (layer 235/0) is the L itself. ``make check-views-gds-cases`` shows it failing a copy with one M3 wire in the notch and a copy whose die area is the bounding box.

Both levels passed both checks in run views-3.1.

Pins
----

Every signal pin is a 24 nm wide pin on the edge named below, with its shape 84 nm deep.

.. list-table:: Top (``lowari_edc``)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Where
   * - west
     - M4
     - ``cfg_in_valid``, ``cfg_in_data[31:0]``, ``cfg_in_ready``, ``cfg_out_valid``, ``cfg_out_data[31:0]``, ``cfg_out_ready``, ``core_rst_n``, ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]`` (88)
     - y from 68.94 to 79.31 um, beside the corner region where the decoder stands
   * - south
     - M5
     - ``lane_clkN``, ``lane_rst_nN``, ``ser_dataN[79:0]`` for N = 0 to 3 (328)
     - under lane N, see below
   * - notch floor (faces north)
     - M5
     - ``core_clk``
     - x = 67.404 um, 0.1 um below the notch edge at y = 85.860 um

.. list-table:: South edge of the top, pin centres in um
   :header-rows: 1

   * - Lane
     - ``ser_dataN[0]``
     - ``ser_dataN[79]``
     - ``lane_clkN``
     - ``lane_rst_nN``
   * - 0
     - 68.844
     - 196.428
     - 132.636
     - 133.596
   * - 1
     - 212.268
     - 339.852
     - 276.156
     - 276.924
   * - 2
     - 355.596
     - 483.036
     - 419.484
     - 420.348
   * - 3
     - 499.116
     - 626.700
     - 562.908
     - 563.772

``ser_dataN`` runs from bit 0 at the west to bit 79 at the east, so symbol position 0 is the westmost.
``lane_clkN`` and ``lane_rst_nN`` stand among the ``ser_dataN`` pins, over the middle of their serializer.

.. list-table:: Lane (``edc_lane``)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - north
     - M5
     - ``core_clk`` (x = 69.564 um), ``wr_rst_n``, ``wr_valid``, ``wr_symbols[15:0]``, ``wr_cfg_valid``, ``wr_cfg_addr[7:0]``, ``wr_cfg_data[23:0]``, ``wr_ready``, ``stat_overflow``, ``stat_underflow``, ``stat_table_drop``, ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]`` (75)
   * - south
     - M5
     - ``ser_data[79:0]`` (x from 5.772 to 133.356 um), ``lane_clk`` (x = 69.564 um), ``lane_rst_n`` (x = 70.428 um) (82)

The layout places ``core_clk`` 0.1 um inside the notch edge, because the router counts the notch as an obstruction and would mark a pin that touches it.
The abstract therefore leaves an opening in its M5 obstruction over the pin and the strip to the edge, 0.072 um wide (the pin and the M5 spacing on each side) and 0.184 um deep, and the chip's clock wire must end on the pin through that opening.
The abstract check accepts this pin only because its strip to the edge is open.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Enters
     - Tree inside the block
   * - ``core_clk``
     - 0.888 ns (1.0 ns in the 8 GBd grade)
     - notch floor, near the inner corner
     - 376.9 ps insertion and 76.7 ps skew to every register of the top and the lanes at SS (clock report of run release-3.1)
   * - ``lane_clk0`` to ``lane_clk3``
     - 0.888 ns (1.0 ns in the 8 GBd grade)
     - south edge, under lane N
     - 251.1 ps insertion, 21.9 ps of it in the top, and 66.7 ps skew at SS (clock report of run release-3.1)
   * - ``scan_clk``
     - 10 ns
     - west edge
     - shift mode only

The five functional clocks are asynchronous to each other, and every crossing is inside a lane.
``scan_mode`` = 1 makes the clock mux at every clock root select ``scan_clk``.
The functional clocks must be held low while the chains shift.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Minimum length
     - Behind it
   * - ``core_rst_n``
     - west, M4
     - 8 ns (8 core_clk cycles)
     - the top, and the write half of every lane through ``wr_rst_n``
   * - ``lane_rst_nN``
     - south, M5, under lane N
     - 8 ns (8 cycles of core_clk and of lane_clkN)
     - both halves of lane N

Both resets are asynchronous and active low, and each enters its domains through synchronizers inside the block (interface note, Resets).
The Liberty models have no check on either pin, so the chip bounds its own wire to them.
Inside the block the sign-off constraints bound the wire from each reset pin at 600 ps.
In scan mode every reset synchronizer passes its input straight through.

After a reset of lane N ends, ``wr_ready`` of the lane rises within 8 core cycles, ``ser_dataN`` stays idle until the lane has primed its FIFO again, and the lane's ``stat_`` flags read 0.

Host duties after a lane reset
------------------------------

A lane reset returns every lane setting to 0 (correction off, W = 0, coefficients 0), keeps the table contents, and may lose table writes and settings sent shortly before it.
The host must therefore:

* clear the lane_reset_seen bits (``STATUS[23:20]``) through ``CLEAR`` once the lanes are out of reset after power-up, since they read 1 then;
* read ``STATUS`` and, wherever lane_reset_seen is found set later, reload that lane's tables with correction disabled, then its W and coefficients, and enable correction again with ``CTRL``;
* expect a ``LANE_RESET`` answer, and ``lane_drop`` set, for a ``LANE_WRITE`` to a lane whose ``wr_ready`` is low, and send it again once the lane is out of reset.

A FIFO error (``stat_overflow`` or ``stat_underflow``) means that a clock stopped or drifted beyond the FIFO's margin.
The lane keeps its settings, but a ``LANE_WRITE`` to that lane that was in the FIFO or sent during the restart is lost, although it was answered ``OK``.
The flags stay set until a reset of that lane, and only that reset makes a later error visible.
So wherever a flag is found set, the lane is reset and the host reloads it as after a lane reset.

Configuration stream timing
---------------------------

The stream's 550 ps input and output delays count from the mean core_clk arrival at the block's registers, because the chip logic on the other side hangs on the same balanced tree.
Counted from a rising edge of ``core_clk`` at the block's pin, that gives the windows below, from the mean arrivals of the top's ``core_clk`` (Stand-alone constraints).
Inputs may change as early as the mean arrival and must settle within 550 ps of it, and outputs change no earlier than 20 ps after the mean arrival and are valid 550 ps before the next one.
The mean arrivals are the same in both grades, so only the time by which the outputs are valid moves with the period.

.. list-table:: Configuration stream windows at 0.888 ns, 9 GBd (run views-3.1)
   :header-rows: 1

   * - Corner
     - Inputs held until
     - Inputs settled by
     - Outputs held until
     - Outputs valid by
   * - SS
     - 338.6 ps
     - 888.6 ps
     - 358.6 ps
     - 676.6 ps
   * - TT
     - 245.9 ps
     - 795.9 ps
     - 265.9 ps
     - 583.9 ps
   * - FF
     - 195.1 ps
     - 745.1 ps
     - 215.1 ps
     - 533.1 ps

.. list-table:: Configuration stream windows at 1.0 ns, 8 GBd (run views-3.1-8gbd)
   :header-rows: 1

   * - Corner
     - Inputs held until
     - Inputs settled by
     - Outputs held until
     - Outputs valid by
   * - SS
     - 338.6 ps
     - 888.6 ps
     - 358.6 ps
     - 788.6 ps
   * - TT
     - 245.9 ps
     - 795.9 ps
     - 265.9 ps
     - 695.9 ps
   * - FF
     - 195.1 ps
     - 745.1 ps
     - 215.1 ps
     - 645.1 ps

The mean counts the 2,809 rising-edge registers of the top on core_clk, each at the midpoint of its early and late arrival, with extracted wires and propagated clocks.
The sign-off timed every port of the stream against these budgets in runs release-3.1 and release-3.1-8gbd and found them met; the worst stream port kept 129.8 ps of setup (``cfg_out_ready``, 17.8 ps at 0.888 ns) at 1.0 ns.
``ser_dataN`` is valid 380 ps before and held 30 ps after the rising edge of ``lane_clkN`` at its pin, and met that with 31.8 ps of setup slack at SS and 156.8 ps of hold slack at FF in run release-3.1, and with 143.8 ps of setup slack at SS and 156.8 ps of hold slack at FF in run release-3.1-8gbd.
The sign-off constraints drive every input from a ``BUFx4_ASAP7_75t_R`` and load every output with 3 fF.

Power
-----

The block's supply pins are the M9 straps of ``VDD`` (63) and ``VSS`` (62), 2 um wide, over the whole L and never in the notch.
It is fed from flip-chip bumps, a 16 um pad on a 50 um pitch for each rail, each over two M9 straps of its own net. The rails alternate by row, 25 um apart, with VSS rows at 12.5 and 62.5 um across the south leg, and the columns stand at 22.5 um (VDD) and 27.5 um (VSS) past each multiple of 50 um.
The sign-off configuration of the top lists each bump's feed points, 1.6 um apart along every strap that its pad covers, as ``make power-sources`` writes them from the grid step.
That is 17 ``VDD`` and 27 ``VSS`` bumps, with 340 and 540 feed points.
The lanes' supply pins are M6 straps (27 of each rail, 0.288 um wide), which the top's M7 grid feeds.

Static IR drop is limited to 2% per rail in all, shared between the levels because their drops add:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - 9 GBd, at SS (run release-3.1)
     - 8 GBd, at SS (run release-3.1-8gbd)
   * - lane
     - 0.3%
     - 0.20% on ``VDD``, 0.19% on ``VSS``
     - 0.18% on ``VDD``, 0.17% on ``VSS``
   * - top, bumps to the lanes' pins
     - 1.7%
     - 1.43% on ``VDD``, 1.64% on ``VSS``
     - 1.29% on ``VDD``, 1.48% on ``VSS``

The drop from the bumps to a lane's cells therefore comes to 1.63% on ``VDD`` and 1.83% on ``VSS`` at 9 GBd and 1.47% and 1.65% at 8 GBd, within the 2%.
Both measured figures rest on the fakeram macros' typical-only Liberty and are estimates.

Scan
----

The block has 8 chains, shifted with ``scan_mode`` = 1 and ``scan_en`` = 1 on ``scan_clk`` (100 MHz).
Chain k runs from ``scan_in[k]`` through chain k of lane 0, lane 1, lane 2 and lane 3, then through the top's own segment, to ``scan_out[k]``:

``scan_in[k]`` -> lane 0 -> lane 1 -> lane 2 -> lane 3 -> top segment -> ``scan_out[k]``

Each segment ends in a lockup latch that opens on the falling edge of its clock, so the next segment may be clocked later without losing a bit.
A lane's chain holds 995 flops for k = 0 to 4 and 994 for k = 5 to 7 (7,957 in all), and the top's segment 351 for k = 0 and 350 for k = 1 to 7 (2,801), so a whole chain holds 4,326 to 4,331 flops and 5 latches, and the block 34,629 scan flops (the chain stitching of the release 3.1 layouts, run release-3.1).
The shift constraints give the tester 3 ns at each end of the 10 ns cycle, counted from the mean scan_clk arrival (Stand-alone constraints).
``make check-scan`` shifts a pattern through every chain of the lane and of the whole top.

Hand-off views
--------------

``make views`` writes both levels' views under ``build/handoff/edc_lane`` and ``build/handoff/lowari_edc`` (``make views-lane`` and ``make views-top`` write one level), each with a ``MANIFEST`` that names the database they came from and each file's size and SHA-256. ``GRADE=8gbd`` writes the 8 GBd grade's views under ``build/handoff_8gbd``.
Every view comes from the final databases alone. The top's timing reads each lane through the routed lane's own models, which come from the lane's final database.
The liberty, abstract and netlist are written by the layout tool, one corner a session; from release 2.0 on, the parasitics, and the timing models written on them, come from OpenRCX, extracted as the sign-off extracts them.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents and how it is made
   * - GDS
     - ``LEVEL.gds``
     - the final GDS as the flow streamed it, with the lane's merged into the top's
   * - LEF
     - ``LEVEL.lef``
     - the outline as above, the pins on their edges and layers, obstructions closed over the outline on every layer up to the top routing layer, and the top's M8 and M9 straps as their own shapes. Drawn by ``flow/views/outline_lef.py`` from the layout tool's blocked abstract (pins) and detailed abstract (the layers above the routing layers)
   * - Liberty
     - ``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - one cell with its port checks, arcs and clock tree delays, from the routed timing with extracted wires, each corner in a session of its own so that each keeps its own clock-to-output, from the grade's functional constraints without their input driving cells
   * - Netlist
     - ``LEVEL.v``, ``LEVEL_supply.v``
     - the final netlist without cells that have no signal pin, the same file byte for byte as the flow's, and the netlist with ``VDD`` and ``VSS`` on every cell, taps, fillers and decaps included
   * - SPEF
     - ``LEVEL.spef``
     - the extracted wires of the final layout. ASAP7's extraction rules hold a single corner, so one file serves SS, TT and FF
   * - SDC
     - ``LEVEL.MODE.CORNER.sdc``, MODE ``func`` or ``shift``, CORNER ``ss``, ``tt`` or ``ff``
     - the mode's constraints of the grade standing alone, written by ``flow/views/handoff_sdc.py``, whose first line says so

The Liberty models serve both modes: ``scan_mode`` is left free, so the clock muxes pass ``scan_clk`` beside the functional clocks, in a group exclusive of them.
``scan_en`` stays at 0, because a clock gate held open passes no edge in the timer.
The timer leaves out of a model every exception given with ``-through`` or ``-to``, so a model can be tighter than the layout, never looser.
Every arc through a table or a pattern bank rests on the fakeram macros' typical-only view with a 10% derate, so those figures are estimates.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

The project's own constraints count each port budget from a reference register near the mean clock arrival, through a helper of the sign-off command.
The hand-off constraints carry the same budgets in plain SDC: one file per mode and corner, in which the measured mean arrival is added to each input delay and taken from each output delay, and the clocks are propagated.
We chose a file per corner so that each file reads without variables or corner switches in any timer.
The mean is measured on the routed database at each corner in the way the helper measures it, and the measuring script stops when its figure differs from the helper's own by more than 0.05 ps.
Each file also states the mean of the early and of the late arrivals beside it.

.. list-table:: Mean arrivals that the budgets count from (ps, runs views-3.1 and views-3.1-8gbd, the same in both)
   :header-rows: 1

   * - Level and clock
     - Registers
     - SS
     - TT
     - FF
   * - top, ``core_clk`` (func)
     - 2,809
     - 338.6
     - 245.9
     - 195.1
   * - top, ``scan_clk`` (shift)
     - 2,809
     - 269.9
     - 197.1
     - 158.3
   * - lane, ``core_clk`` (func)
     - 827
     - 134.6
     - 99.8
     - 81.4
   * - lane, ``scan_clk`` (shift)
     - 7,965
     - 220.2
     - 166.1
     - 137.1

``make check-views-sdc`` times every mode and corner of both levels twice with the hand-off SPEF: the final database with the sign-off constraints, and the hand-off netlist with the stand-alone constraints alone.
It fails unless every port is timed in both or neither and every port slack stays within the spread between the early and late mean arrivals, and 1 ps, of its sign-off figure.
The moves come from the sign-off form, which takes the reference register's late arrival for input setup and its early arrival for output setup and credits the common part of the trees, where the hand-off form takes the mean of early and late.
The hand-off form can therefore read more slack than the sign-off.
In run views-3.1 every port was timed in both or neither, and the largest moves were 23.4 ps in the lane (shift, SS, setup at ``wr_symbols[9]``) and 30.5 ps in the top (func, SS, setup at ``cfg_in_data[15]``), each within its spread; in run views-3.1-8gbd they were 23.4 ps in the lane (the same port) and 30.5 ps in the top (func, SS, at ``cfg_in_data[14]``).
``make check-views-sdc-cases`` shows the check failing the sign-off constraints themselves, which still need the helper, the FF file read at SS, budgets without the arrival, and lost output delays.

Channel alignment
-----------------

The latency from a lane's FIFO read to its ``ser_data`` pins is 10 lane cycles in every lane.
The FIFO read side starts when it sees 6 entries, so the alignment of the four channels at the serializers depends on the phase of each lane clock at priming, which the serializers own.

Known limits
------------

* The top is not signed off at either grade. Its DRC finds 1,209 markers of M4.W.3 at the lanes' table pins (runs release-3.1 and release-3.1-8gbd, the same GDS), which the sign-off command checks without the tables' LEF pins and the lane's own check passes.
* ``core_clk`` lies 0.1 um inside its edge and is reached through an opening in the abstract's M5 obstruction.
* The hand-off constraints take the mean of the early and late arrivals where the sign-off's take one of them, so their port slacks can differ from the sign-off's, and can read more setup slack at the worst port.
* The abstracts carry no antenna figures.
* No chip-level run has read these views. Placement of the PLL in the notch, routing to the notch pin and LVS against the abstract were not tried.
