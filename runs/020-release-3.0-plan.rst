Release 3.0 plan: the 9 GBd grade at 0.888 ns
==============================================

Release 3.0 runs core_clk and the four lane clocks at 1.125 GHz, held to 0.888 ns in the limits, with release 2.2's function, pins and outline (specification, Grades).
Before changing anything we timed the release 2.2 layouts at the new period, listed what fails by class, and ranked the fixes by cost.
A reader with no part in the plan then read it against the requirements and the job (design review, Release 3.0 plan).

Release 2.2 at 0.888 ns
-----------------------

Run plan-3.0 timed the routed databases of run release-2.2 (release 2.0's lane, release 2.2's top) with the 9 GBd constraints and limits, in the sign-off's slack and electrical checks of each level (OpenRCX parasitics, 5% OCV, SS, TT and FF, func and shift) and in the project's flat timing through the lanes at SS and FF in both modes.
The lane's share of the core_clk interface was the new 266 ps (input delays of 622 ps).

Only functional setup at SS fails. TT and FF setup pass in both modes, and no hold check fails at any corner.
Every register path lost exactly the 112 ps by which the period shrank: the flat top-to-lane worst went from +38.4 to -73.6 ps and the worst inside a lane from +56.5 to -55.5 ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Failing endpoints at SS
     - Worst setup at SS (ps)
     - Worst hold at FF (ps)
     - Main cause
   * - Lane sum tree (``term_s3`` into ``partial_s4``, ``partial_s4`` into ``target_s5``)
     - 201 per lane
     - -55.1
     - +11.5
     - logic depth, 22 to 25 adder and majority cells
   * - Lane clamp, W register into ``level2_s7``
     - 3 (10 per lane in flat timing)
     - -16.2 (flat -36.5)
     - +11.2
     - clock OCV on a 14-cell path
   * - Top to lane pins, ``wr_cfg_*`` and ``wr_symbols`` of lanes 2 and 3
     - 19
     - -78.7 (flat -73.6)
     - +71.5
     - 677 ps of repeated wire to lane 3, and the lanes' FIFO registers clocked 52 to 57 ps before the feed registers
   * - Top ports, configuration stream ``cfg_*``
     - 36
     - -71.1
     - +21.6
     - the 550 ps outside budget leaves 338 ps, and the path from ``cfg_out_ready`` takes 314 ps with two hold buffers
   * - Lane minimum period seen at the top (``u_laneN/lane_clk``)
     - 4
     - -65.0 (the view's 953 ps)
     -
     - the lane's sum tree, through its view
   * - Lane tail, tables, FIFO, configuration, other registers
     - 0
     - +37.5 or more
     - +9.5 or more
     -
   * - Lane ports (``ser_data``, ``wr_*``, status)
     - 0
     - +65.3, +17.1, +37.4
     - +10.3 or more
     -
   * - Bank mux into the corner register, clock-gate enables, crossing bounds, scan return from lane 3
     - 0
     - +119.4, +117.0, +55.2, +328.7
     - +14.0 or more
     -

With ideal clocks the three worst sum-tree paths still miss by 37 to 49 ps, so the clock does not cause them.
The top-to-lane paths miss by 4 to 26 ps with ideal clocks, so the clock arrival at the lanes is most of their deficit.
The clamp path would pass by 7.6 ps with ideal clocks. On it the flow's timer and the sign-off's part by 20 ps on the same parasitics, from two cells (an OA332 and an AO33), while they agree within 0.4 ps on the sum paths.

Causes and fixes, cheapest first
--------------------------------

* Synthesis and repair at the new period. Both levels were synthesized and repaired for 1.0 ns, where the sum tree met with 55 ps to spare and so kept its slow cells.
  Synthesis at 0.888 ns builds the same stage boundaries with faster cells and the same area (22,243 cells and 4,618.9 um2 against 22,222 and 4,619.8 for the lane), and every repair stage aims at the new period.
  This costs nothing in the RTL, the pins or the bench, so it is tried first.
* RTL inside ``edge_sum``: if the sum tree still missed after synthesis at the new period, one carry-save tree over both stages with a single carry-propagate add and the limit before ``target_s5``, with every named stage boundary kept.
* Clock: the core_clk tree at the top balanced again so that the lanes' FIFO registers are not clocked early against the feed registers, since that is most of the top-to-lane deficit.
* Floorplan and placement: the feed registers of lanes 2 and 3 placed along the channel by the pins that they drive, if the top-to-lane paths still missed.
* Sizing and threshold voltage, within the SLVT limit of 35% of cells (release 2.2: lane 6.08%, top 9.44%).
* Ports: the configuration stream's 550 ps are a target and stay; the inside path from ``cfg_out_ready`` loses its hold buffers once its capture registers are not clocked early against the reference.
* Power grid: power rises with the clock by about 12.5%, which takes the top's 1.47% of drop to about 1.65% of its 1.7%, before any upsizing.

Trial of the first fix
----------------------

Run trial-3.0-a built both levels from the RTL at 0.888 ns (commit 9e09aca, 8 threads), with the 1.0 ns flow otherwise unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 at 0.888 ns (plan-3.0)
     - trial-3.0-a
   * - Lane, placed setup (flow)
     -
     - +44.6 ps
   * - Lane, setup and hold in sign-off
     - -55.1 ps, +9.5 ps
     - +41.8 ps, +9.0 ps
   * - Lane, worst sum-tree path
     - -55.1 ps
     - +55.0 ps (758 ps from clock pin to D, against 864)
   * - Top, setup and hold (flow, final)
     -
     - +24.9 ps, +11.8 ps
   * - Flat timing, worst setup and hold
     - -73.6 ps, +9.5 ps
     - +55.0 ps, +9.0 ps
   * - Flat timing, top to lane
     - -73.6 ps
     - +75.0 ps
   * - core_clk skew at SS
     - 95.6 ps
     - 82.6 ps
   * - Lane power in sign-off
     - 41.5 mW at 1.0 GHz
     - 46.6 mW

Synthesis and repair at the new period closed every class at placement, well inside 5% of the period, with the stage boundaries that the bench and the clamp proof name (``term_s3`` to ``code_s9``, ``level2_s7``, ``prefix_s8``, ``valid_s8``, ``u_fifo.out_data``) and the lane's latency of 10 lane cycles.
So no RTL change is made, and the other fixes of the list were not needed.
The lane's whole sign-off of this trial (run lane-t1) passed every check but ``record``, whose recorded figures were release 2.0's (period 1 ns, power 41.5 mW).
