The top's route and whole sign-off runs
=======================================

Route without overflow
----------------------

top-route-5 stopped at global route with one track of overflow in the channel above lane 0, where the lane's new M6 pin pattern met the feed wires.
In top-route-6 the global router keeps 15% of M6 back (``set_global_routing_layer_adjustment M6 0.15``) and the route stage repairs hold with a 5 ps margin, so that its buffers do not crowd the channel again.
The top then routed with no overflow and no router violation.

The first two whole runs
------------------------

top-signoff-1 ran on the layout built before commit e9f38ab and failed on four counts.

.. list-table::
   :header-rows: 1

   * - Check
     - Report
     - Cause and fix
   * - several
     - a net and a cell of one name in the trunk of each clock into the lanes
     - the trunk nets took their buffers' names; renamed (commit 54ddebc)
   * - GDS checks
     - lane cells missing from the merged GDS
     - the merge replaced each lane instance with an empty copy; it now keeps every cell, and the lane in the top's GDS matches the lane's GDS on every layer (commit e9f38ab)
   * - slack
     - -24.6 ps, u_lane2 scan_out to u_lane3 scan_in in functional mode
     - the chain wire between lanes, launched by a latch on the falling edge of lane_clk2, was timed as a core_clk path (next section)
   * - gatesim
     - from all ones, the bench judged cfg_out at core cycle 2
     - the ports keep their start state until the reset has passed its synchronizer; the bench now judges them from the fourth edge after the fall (commit e4336b0)

top-signoff-2, on the layout of commit 0b78afe, was cut off by a restart of the machine, and its power and IR checks failed because the lane's views were being rebuilt under them.
It passed lock, placement, size, grid, design, parasitics, electrical, slack, corners, clocks, exceptions, bench, sdc, routing, macros, coverage, lvs (7 of 7) and gatesim (20 of 20), and failed these:

* structure: the top's eight lockup latches were not listed.
* crossings: the core reset and the 32 chain wires out of each lane's last latch had no entry.
* constrained: the chain wires from lane_clk0 to 2 into the next lane's core_clk flops had lost their bound to a setup false path.
* rtl, equiv: "32 macro inputs differ", the lanes' scan_in pins, which the RTL tied low and the stitched top wired to the chains. ``[[inserted]]`` takes ports only: "u_lane*/scan_in* matches no port of the final netlist" (top-probe-1).

Chain order and the final fixes
-------------------------------

The RTL now runs chain k from ``scan_in[k]`` through lanes 0 to 3, and the top's own segment is stitched after lane 3 (commit 109f888).
Every lane pin of the functional netlist then matches the RTL, and only ``scan_out`` is rewired.
The chain wires from lanes 0 to 2 keep a 600 ps bound with no hold check as asynchronous crossings; setup from ``scan_in`` into lane 0 stays untimed, since the lane's equivalence with scan_en at 0 shows that nothing reads it.

top-probe-2 ran the logic and timing checks on that layout (top-route-7) and found four more faults:

.. list-table::
   :header-rows: 1

   * - Check
     - Report
     - Fix
   * - sdc
     - "set_max_delay: 1 (at most 0.6)"
     - the bound of the chain wires is 600 ps, like the reset wires
   * - exceptions
     - "2 of 15 exceptions match no path in any mode"
     - the bound was set ``-through`` the lanes' scan_out pins; it now ends ``-to`` the next lane's scan_in pins
   * - gatesim
     - "core cycle 4: scan_out is ff", on the final netlist only
     - with the top's segment last, scan_out carries a top register; the bench no longer judges scan_out (commit 08fbe23)
   * - crossings
     - 24 lane-to-lane chain wires unlisted
     - listed as scheme ``other``, in functional mode only

The project's own clock report of top-route-7 also failed four of the eight bank offsets, 32.4 to 34.9 ps early against 50 ps (tolerance 15).
Each bank's buffer now hangs one level higher in the tree (commit 8c399c9, top-route-8): the banks come 42.1 to 48.1 ps early, and setup stays at +31.3 ps routed.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - Hold FF (ps)
     - core_clk skew, insertion (ps)
     - Bank offsets (ps, scheduled -50)
   * - top-route-6
     - +6.8
     - +10.1
     - 87.7, 389.7
     - within 15 ps
   * - top-route-7
     - +52.0
     - +10.0
     - 91.8, 394.5
     - -32.4 to -36.8
   * - top-route-8
     - +31.3
     - +11.0
     - 90.2, 390.6
     - -42.1 to -48.1

top-probe-3 then passed structure, crossings, rtl, equiv, constrained, exceptions, sdc, slack, bench and gatesim (setup +12.1 ps, hold +7.4 ps).

Whole run top-signoff-3
-----------------------

top-signoff-3 ran with ``--record`` on the layout of top-route-8.
It passed 27 checks, among them levels (the lane's report says PASS on the same GDS), rtl, equiv, crossings, gatesim (20 of 20), coverage (100% of lines and branches), mutants (30 of 30, 20 of 20 of the control mutants), lvs and slack (setup +12.1 ps, hold +7.4 ps), and failed two:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 727 s
           fail drop/VDD: 3.9743 % (at most 1.5), 25 mV at u_lane0 (132.624, 39.04)
           fail drop/VSS: 3.8559 % (at most 1.5), 24.3 mV at u_lane3 (562.896, 38.656)
   FAIL  drc          3 of 4 items passed, 1615 s
           fail rule/M4.W.3: 1209 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...

The worst setup path at SS is a chain wire in functional mode, from lane 3's scan_out into the top's first scan flop at SI. It is timed as a core_clk path and passes.

IR drop
~~~~~~~

The power check counts each lane with the 41.4 mW of its own run, so the top draws 209.4 mW at SS.
Diagnostic re-runs of the solver on the same database, outside the project, showed where the drop lies:

* The lane's whole current converges on one point of each of its M6 pin straps: 65.7 mA of the M6 current in lane 0 flows to x = 132.6 um. The pins are 0.288 um wide, so most of the drop lies along them, in the lane's pins rather than in the top's grid.
* The three feed points on each strap made the current run along the thin M9 strap to the nearest M8 crossing. With points along the whole strap under each pad, the same grid read 3.07% on VDD.
* M8 and M9 were then 1.6 um wide, with an M8 pair every 12.5 um. The west leg has room for only one column of bumps of each rail, and its top bank read 2.4% with the finer feed.

Commit 9d2083f takes the finer feed and widens M8 and M9 to their 2 um maximum, with an M8 pair every 6.25 um (a first try at 4 um stopped on PDN-0107, the layers' maximum width).
A power and IR run on that grid read 2.02% on VDD and 2.13% on VSS, still at the lanes.
This is the third attempt, so the miss stays on the pending list with that figure.

DRC
~~~

All 1,209 markers lie in the lanes, in the band of their eight tables (y = 32 to 44 um), at vias whose M4 enclosure ends on a table pin.
The tables have no layout, so the lane's GDS holds them as empty cells. The lane's own check draws their LEF pins in, and there the same shapes pass: window 34 of lane-signoff-7 covers the pins of a table.
The top's check draws in the LEF pins of its own black boxes only, and a ``lef`` given for the table macro in the top's configuration changed nothing (1,209 markers again, run so_top_drc).

Whole run top-signoff-4
~~~~~~~~~~~~~~~~~~~~~~~

top-signoff-4 ran with ``--record`` on the layout of commit 9d2083f (top-route-9, setup +31.5 ps and hold +11.3 ps routed) and gave SIGNOFF OPEN: 27 checks passed, and ir and drc failed as the pending list gives them.

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 859 s
           fail drop/VDD: 2.0222 % (at most 1.5), 12.7 mV at u_lane0 (132.624, 39.04)
           fail drop/VSS: 2.1295 % (at most 1.5), 13.4 mV at u_lane3 (562.896, 38.656)
   OPEN  drc          3 of 4 items passed, 1698 s
           fail rule/M4.W.3: 1209 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN lowari_edc (not signed off): 27 passed; open: ir, drc

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-3
     - top-signoff-4
   * - Setup, worst at SS (ps)
     - +12.1
     - +12.9
   * - Hold, worst at FF (ps)
     - +7.4
     - +8.0
   * - IR drop VDD, VSS
     - 3.97%, 3.86%
     - 2.02%, 2.13%
   * - M4.W.3 markers
     - 1,209
     - 1,209
   * - Power at SS
     - 209.4 mW
     - 209.4 mW

A probe outside the project clipped the band of lane 0's tables (0 to 140 by 31 to 45 um) from the top's GDS of commit 9d2083f, drew the LEF pins of fakeram7_64x21 into its empty cell in one copy, and ran the platform's KLayout deck on both copies.
M4.W.3 went from 2 hierarchical markers to none, but M4.S.2 rose from none to 96 and the stock rules M4.S.3 and M4.S.4 from 14 to 214, between the drawn pins and the wires beside them.
The lane's own check, which draws the same pins, passed the same shapes, so the probe does not reproduce what that check draws, and it stands in for nothing. The DRC miss stays open without a stand-in check.

Flat timing
-----------

``make flat-timing`` links the top's final netlist with the routed lane netlist in all four lanes and reads each SPEF, the lane's with -path for each copy, at SS and FF in both modes.
The first run on top-route-8 stopped with an error in the script's own log line (STA-2204, a list of clocks where one was wanted); with that mended it passed.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Worst top-to-lane setup (ps)
   * - func, SS
     - +42.0
     - +21.1
     - +133.5, g_feed[2] wr_symbols[9] to lane 2's input register
   * - func, FF
     - +204.0
     - +8.7
     - +572.8
   * - shift, SS
     - +4112.0
     - +21.1
     - no timed path
   * - shift, FF
     - +4429.4
     - +8.7
     - no timed path

On top-route-9 the same run gave +42.2 ps of setup at SS and +8.7 ps of hold at FF in functional mode, and +134.5 ps on the worst top-to-lane path.

The worst functional setup, from lane 3's last lockup latch to the top's first scan flop at SI, is a chain wire. Sign-off times it as a core_clk path too (+12.9 ps in top-signoff-4), and it passes in both.
Port paths are reported and left to the top's sign-off, since the lanes' registers move the mean-arrival reference of the port budgets.
