Clock offsets of the tables and banks
=====================================

In release 1.0 the lane's tables 3 and 4 measured -44.5 ps at SS against the -60 ps of their skew schedule, 15.5 ps off against a tolerance of 15 (``make clock-report-lane``).
The other six tables measured -45.5 to -57.0 ps.
We traced each table's clock path on the routed release lane at SS, one corner a session, with extracted wires.

Cause in the lane
-----------------

The tree builder gives each table a leaf buffer of its own, about 12.7 um north of the table, and sizes it from its own estimate of the schedule.
It left six tables on BUFx8 and two on BUFx12f.
Tables 2, 3 and 4 share the parent buffer ``clkbuf_3_3``, so they compare directly:

.. code-block:: text

   TABLE 2  offset -54.9   <- clkbuf_leaf_11 (BUFx12f_ASAP7_75t_SL) out 116.6/134.3
   TABLE 3  offset -44.5   <- clkbuf_leaf_13 (BUFx8_ASAP7_75t_SL)   out 126.9/145.6
   TABLE 4  offset -44.4   <- clkbuf_leaf_16 (BUFx8_ASAP7_75t_SL)   out 126.7/145.3

The leaf's size alone moves the table by about 10 ps.
On the release lane's clock tree database we swapped all eight leaves to each size in turn, with placement estimates at SS:

.. list-table::
   :header-rows: 1

   * - Leaf buffer
     - Table offsets at SS (ps)
   * - BUFx8
     - -46.8 to -52.4
   * - BUFx12f
     - -56.6 to -62.5
   * - BUFx16f
     - -55.7 to -61.8
   * - BUFx24
     - -52.6 to -58.9

The estimates at the clock tree stage came within 3 ps of the routed offsets, so the size can be chosen there.

Fix in the lane
---------------

The clock tree stage now has a trim step after the tree (commit 8c71551).
For each scheduled sink that is the only load of its leaf buffer, it tries every clock buffer size and keeps the one whose SS offset comes closest to the schedule.
The offset is measured as the clock reports take it, midway between the early and late arrival at SS, against the mean arrival at the clock's registers that are off the schedule.
A first version measured late arrivals alone, which in the two-corner session are the SS corner's, and chose BUFx24 for six tables. Routed, they came out at -49.5 to -53.1 ps, so the step now reads the SS scene's early and late arrivals.
The step writes ``cts/schedule_trim.txt``. In run cand_s1 it chose BUFx12f for six tables, BUFx24 for table 6 and BUFx16f for table 7.

Cause and fix at the top
------------------------

The top built against the new lane's views (run cand_s1, before the top's change) closed at +15.5 ps setup and +10.5 ps hold at FF in the flow, but its pattern banks 2, 3 and 5 measured -65.9 to -68.8 ps against -50, beyond the tolerance.
The clock tree stage feeds each bank's own buffer from one tree level higher, so a bank lands wherever that net happens to arrive.
The top's tree changes with every new lane view, so the banks moved by up to 14 ps between builds.

The route stage now tries every clock buffer size on each bank's buffer after the lane balance, on the extracted wires, and keeps the one closest to the schedule (commit 09855d7).
A size change leaves the wires alone, so the prediction holds. The chosen sizes go in with one incremental route, and the stage writes the predicted and routed offsets to ``route/bank_trim.txt``.
The reference is the same as the clock report's, the mean over the top's registers off the schedule and every lane's registers, each at its lane pin's arrival plus the lane's own mean.

Results
-------

Run cand_s1 is a build of commit 09855d7 at the flow's thread count of 8, from the release lane's placement and the release top's synthesis.
The release run that follows gives the figures of record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - cand_s1
   * - Lane tables, SS offset (ps)
     - -44.4 to -57.0
     - -53.4 to -58.5
   * - Lane tables, FF offset (ps, reported only)
     - -30.5 to -37.3
     - -34.6 to -37.4
   * - Top banks, SS offset (ps)
     - -54.8 to -62.8
     - -46.1 to -54.2
   * - Lane setup / hold at FF, flow (ps)
     - +35.8 / +6.5
     - +46.2 / +6.5
   * - Lane sign-off setup / hold (ps)
     - +39.3 / +5.9
     - +47.8 / +6.0
   * - Top setup / hold at FF, flow (ps)
     - +29.3 / +6.5
     - +15.5 / +10.5
   * - Top sign-off setup / hold (ps)
     - +8.0 / +9.2
     - +2.3 / +10.4
   * - lane_clk skew, lane / top (ps)
     - 47.2 / 73.0
     - 49.6 / 75.5
   * - core_clk skew, top (ps)
     - 90.8
     - 90.3

In cand_s1 the lane's whole sign-off run passed every check but record, which failed because that run, with its own output folder, measured 15 of the 91 recorded figures.
The top was checked for slack, clocks and electrical only.
The top's setup slack in sign-off fell to +2.3 ps. Its worst path was not traced in this run.

One build of cand_s1 was remade by mistake at a thread count of 4, which the stage stamps count as a change. The figures above come from the rebuild at 8.
