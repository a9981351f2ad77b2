Closure after the four-phase FIFO restart
=========================================

The lane's FIFO restart became a four-phase handshake (commit 2447828), because two failing lane tests showed it breaking the interface note.
The lane itself re-closed at once, but the top built against its new views did not route, and the runs below found the causes one class at a time.
Every run here is a full build of a clean clone of the commit named, with the flow's thread count of 8.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - top-route-10
     - none (commit 42f35cb, new lane, new top grid)
     - global route after repair: 16 tracks of overflow at lane 0's north-west corner and along the channel's lowest gcell row
   * - top-route-11
     - M4 reserve 0.20
     - routes clean; the flow reads -4.0 ps setup after fill on feed wires to lanes 2 and 3
   * - top-route-12
     - as top-route-11, and the feed registers of lanes 2 and 3 on clock buffers of their own, fed two levels up
     - +4.1 ps setup, but core_clk skew 122.1 ps and banks 0 and 1 22 ps off their schedule; not kept
   * - top-route-13
     - as top-route-11, and a setup margin of 20 ps in the ECO stage (commit ff69206)
     - +18.3 ps setup, +9.9 ps hold at FF in the flow; sign-off's slack, electrical and clock checks pass
   * - top-route-14
     - lane outline frozen (commit 5acef02)
     - +22.0 ps setup, +11.0 ps hold at FF in the flow; sign-off's slack and electrical checks pass

Classes
-------

Global route overflow.
With the new lane views the top's repairs moved, and in top-route-10 the setup repair on global routes ended with lanes 2 and 3's feed wires at -8.4 ps and went on to insert about 4,300 buffers, which crowded the inner corner.
A probe run of the route stage showed that the repair also shrank cells on paths that met, so the lane-to-lane chain wires fell from +28.9 to -2.1 ps.
The first global route of the same placement already asked for one track more at a lane corner in two of three runs.
M4, which carries the feed wires along the channel and is 21% used over the die, now keeps a reserve of 0.20 like M2, and top-route-11 routed with no overflow.

Setup on the feed wires to lanes 2 and 3.
The feed registers stand at the inner corner, and their wires to lanes 2 and 3 cross up to 500 um of the channel.
In top-route-11 the ECO stage found 22 slew violations, 131 long wires and 180 nets with slow edges into the lanes, and cut them with small buffers.
The worst of these wires went from +55.0 ps before the ECO to -15.1 ps, back to +9.1 ps after its setup repair, and to -4.0 ps after fill:

.. code-block:: text

   4.1   slack (MET) | Startpoint: g_feed[3].u_feed.wr_symbols[15]$_DFF_P_ | Endpoint: u_lane3   (top-route-12)
   -4.0  slack (VIOLATED) | Startpoint: g_feed[2].u_feed.wr_symbols[11]$_DFF_P_ | Endpoint: u_lane2   (top-route-11)

Clocking those registers early (top-route-12) gained the wires about 20 ps but moved the whole tree, broke the core_clk skew limit and pushed two banks off their schedule, so it was dropped.
The ECO stage's repair now aims for 20 ps of setup, the gap by which sign-off read top-route-9's worst path below the flow (12.9 against 31.5 ps).
In top-route-13 the ECO then ended at +21.5 ps and fill at +18.3 ps.

Die area.
The new FIFO's netlist came out 368 cells larger, the lane's floorplan sized its die from the netlist, and the lane grew to 139.968 um.
That put the lane at 10,279 um2 and the top's bounding box past its goal.
The lane's settings now hold the frozen outline, 139.104 x 73.440 um, at 54.23% utilization (target 54% within 2 points), and top-route-14 is back on the frozen L.

What was not run
----------------

The runs above were judged by the flow's own reports and by sign-off's slack, electrical and clock checks alone.
The whole sign-off runs of the resulting layouts are those of release 1.0.
