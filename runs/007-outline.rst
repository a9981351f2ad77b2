Outline at RTL freeze
=====================

The RTL is frozen at the commit that adds this record.
Each level's outline below is the one that its floorplan utilization gives from the frozen RTL, as built by ``make signoff`` and measured by ``make check-outline`` (run outline-2, on the layouts of commit 8c399c9, whose RTL is the frozen one).

Lane (``edc_lane``)
-------------------

The lane's core is sized so that its standard cells with taps (4,770.8 um2 after the scan swap) and its eight tables (493.7 um2) fill 54% of it.
The die adds a 1.08 um margin on every side.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 139.104 x 73.440 um, 10,215.8 um2
   * - Core
     - 136.944 x 71.280 um, 9,761.4 um2
   * - Utilization at the floorplan
     - 53.93% (target 54%)
   * - Utilization routed
     - 57.64%, fill and decap cells left out
   * - Tables
     - eight fakeram7_64x21 in one row, lower edges at 30.24 um

Top (``lowari_edc``)
--------------------

The top is an L. The west leg holds the eight pattern banks and the top's logic, and is sized so that its standard cells and banks fill 50% of its core. The south leg holds the four lanes in one row along the south edge, with the serializer pins facing it, and a channel above them for the feeds and the lanes' clock and scan wiring.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Bounding box
     - 634.608 x 254.880 um
   * - Die area inside the L
     - 65,147.9 um2
   * - West leg
     - 63.072 um wide, full height
   * - South leg
     - 85.860 um tall, full width
   * - Notch (no cell, pin or wire)
     - 571.536 x 169.020 um
   * - Utilization of the west leg at the floorplan
     - 50.05% (target 50%)
   * - Utilization of the west leg routed
     - 54.09%, fill and decap cells left out
   * - Lanes
     - four, R0, lower edges at 2.16 um, pitch 143.424 um
   * - Gap between lanes
     - 4.320 um (at most 12 um)
   * - Channel above the lanes
     - 8.100 um

These figures are what the outline check judges (``scripts/check_outline.tcl``), so any change to them after the freeze shows there.
