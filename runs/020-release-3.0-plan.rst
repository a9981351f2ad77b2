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
So no RTL change is made.
The lane's whole sign-off of this trial (run lane-t1) passed every check but ``record``, whose recorded figures were release 2.0's (period 1 ns, power 41.5 mW), and the top's (run top-t1) every check but ``record`` and ``levels`` (the lane run was elsewhere), with DRC open on its tool row.

After the review
----------------

The review (design review, Release 3.0 plan) showed that trial-3.0-a met the interface only in flat timing: the top's part of the worst feed path was 575 ps from the feed register's clock pin to lane 3's pin, over any share that leaves the lane its own worst input path (224 ps, ``wr_rst_n``) and the 150 ps kept for uncertainty, clock OCV and skew between the levels.
We kept the kept part at 150 ps, split the rest 478 ps to the top and 260 ps to the lane, and made flat timing hold the top's part of every path into a ``wr_`` pin to its share (``feed_share``), which trial-3.0-a's layout fails at 601.8 ps.
The floorplan and clock fixes of the list were then needed after all.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - feed-a
     - feed registers in a box of the channel over each lane's ``wr_`` pins
     - -112.1 ps at placement: synthesis names the feeds' muxes by number, so they stayed in the west leg, and each register's hold loop ran 1,054 um to the corner and back
   * - feed-b
     - the PRBS generators and every gate whose loads are all feed cells of one lane in the boxes too
     - -186.0 ps at placement: the PRBS next-state logic shares gates with the corner
   * - feed-c1
     - boxes between the corner and the lanes (lane 0 at 103 to 163 um, lanes 1 to 3 from 220 to 400 um), gates joined by their loads and by their drivers
     - +47.9 ps at placement, but 1,945 tracks of global-route overflow at the neck where the channel leaves the west leg, since the symbol select moved to the boxes and both the pattern and the PRBS words ran to them
   * - feed-c2
     - the symbol select at the corner: a gate joins by its loads only when a feed cell also drives it (the hold muxes)
     - routed, +22.8 ps (flow), but core_clk skew 117.4 ps and 583 ps to lane 0's pins: the tree's trunk buffers and the hold buffers were pushed out of the boxes, which filled the channel's height
   * - feed-c3
     - the boxes taken away after placement
     - 297 tracks of overflow and -28.7 ps of hold at FF after the tree stage
   * - bound-cts
     - corner feeds, and the share bounding the tree stage's repairs as well as placement's
     - routed, but 617.6 ps to lane 2's pins: the repairs did not shorten the repeated wire
   * - feed-c4
     - feed-c2 with the boxes in the channel's south rows, which leaves the north rows to the trunks and the later buffers
     - routed, ``feed_share`` 384.9 ps, flat setup +56.5 ps, but core_clk skew 101.2 ps: the feed registers spread from 291 ps (lane 0's box) to 390 ps (lanes 2 and 3) at SS, under the tree builder's own skew bound of a tenth of the period (89 ps)
   * - feed-c5
     - feed-c4 with the top's register tree built to 30 ps of skew
     - routed, ``feed_share`` 395.7 ps, flat setup +56.5 ps and hold +8.1 ps, core_clk skew 89.5 ps, every own check passing

Feed-c5 is release 3.0's layout (commits e816e70 and after).
