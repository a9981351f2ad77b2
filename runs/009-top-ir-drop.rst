Static IR drop at the top
=========================

The whole sign-off run top-signoff-4 (commit 9d2083f) gave 2.02% on VDD and 2.13% on VSS against the top's share, which is now 1.7% of the 2% per rail.

Cause
-----

The check's own files (``ir/VDD.current.csv`` and ``ir/VDD.voltage.csv`` of top-signoff-4) show where each lane's current enters.
The analysis gives a lane one node on each of its M6 pin straps, all on the lane's vertical centre line (x = 132.624 um in lane 0), and draws the lane's whole current there.
On lane 0's worst VDD strap (y = 4.096 um) that node takes 3.09 mA, 2.30 mA of it from the top's M7 via stack 1.84 um to the east and 0.79 mA from the one 8.96 um to the west, since the top's M7 straps stood every 10.8 um per rail.
A 0.288 um M6 strap at 0.38 ohm a square is 1.32 ohm per um, so the last 1.84 um of pin strap alone drop 5.6 mV of the node's 12.7 mV.

Re-running the same solver on the same layout with one layer's sheet resistance set near zero shows what each layer holds at lane 0's node.
These are diagnostic runs of the solver outside the sign-off command, on its generated script with only the resistance table changed.

.. list-table::
   :header-rows: 1

   * - Layer with no resistance
     - Drop at lane 0's node (mV)
     - Worst drop anywhere (mV)
   * - none (top-signoff-4)
     - 12.74
     - 12.74
   * - M6 (lane pin straps and the top's M6)
     - 0.81
     - 4.17
   * - M8
     - 6.64
     - 9.68
   * - M7
     - 11.44
     - 11.4
   * - M9
     - 11.42
     - 11.4
   * - V8
     - 12.14
     - 12.1
   * - V7
     - 12.32
     - 12.3
   * - V6
     - 12.43
     - 12.4
   * - M1 to V5
     - 12.37
     - 12.4

So the drop sat in the lane's M6 pin straps, between the entry node and the top's nearest via stack, and in the M8 straps that spread each bump's current sideways to the lane's centre line.
The via stacks and the bump's M9 straps held little.
On VSS the worst lane was lane 3, whose centre lay 24.6 um from the nearest VSS bump column, since VSS columns stood 25 um east of VDD.

Fix
---

Both changes are in the top's grid step (commit 09c6295), and neither touches the lane.

* Over each lane the top's M7 straps stand every 5.376 um per rail (two of the lane's M6 pitches) instead of 10.8 um, from a grid of the lane's own, with one pair on the lane's centre line. No point of a pin strap is then more than 2.7 um of M6 from a via stack.
* The bumps keep their 50 um pitch per rail, but the rails alternate by row, 25 um apart, instead of by column, and the columns stand at 22.5 and 27.5 um past each multiple of 50 um. A column of each rail then lies within 15 um of every lane's centre line, and each bump's pad covers two M9 straps of its own net.

The finer M7 grid moved the top's placement, and one M2 gcell edge at lane 0's corner asked for one track more than the reserve left, so M2 keeps a reserve of 0.20.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Lane power counted
     - VDD
     - VSS
   * - top-signoff-4
     - commit 9d2083f
     - 41.4 mW each (the lane's own run)
     - 2.02%
     - 2.13%
   * - ir-diag-2 (diagnostic solver run)
     - routed top with the new grid, old lane
     - 41.4 mW each
     - 1.27%
     - 1.46%
   * - ir-diag-3 (diagnostic solver run)
     - routed top of commit 5acef02, new lane in the frozen outline
     - 41.4 mW each
     - 1.27%
     - 1.46%

The figure that counts is the whole sign-off run of the release, recorded in the release's run record.
An ``--only power,ir`` run of the top without a lane run beside it counts each lane at its Liberty only (43.9 mW for the whole top) and reads 1.00% and 1.08%, so such a run says nothing about the lanes' share and was not used.

``make ir-maps`` draws the drop of each rail from the last sign-off run of the top into ``runs/img/lowari_edc_ir_vdd.png`` and ``runs/img/lowari_edc_ir_vss.png``.

The power check still counts each 64x21 table at its Liberty's clock power plus power.macro_mw, about 3.2 mW, where the specification takes 0.5 mW. With the new grid the top meets its share even so, so no stand-in check at 0.5 mW per table was needed.
