Hand-off views
==============

views-1 built every hand-off view of both levels with ``make views`` from the final layouts of lane-signoff-7 (lane GDS SHA-256 6bcffe783beebb09) and top-route-9 (top GDS SHA-256 7404600c70eef6d9), then ran ``make check-views-lef-cases``, ``check-views-gds-cases``, ``check-views-sdc-cases`` and ``check-views-sdc``.
Every check passed on the views and failed on each of its broken cases.

The abstract in the notch
-------------------------

The layout tool's own abstract blocks every layer that the level uses over the die's bounding box, so the top's abstract filled the PLL's notch on every layer from the implants to M9:

.. code-block:: text

   FAIL keep_out: obstruction on M1 at (0.000 0.000) (634.608 254.880) lies 96601.015 um2 outside the outline

The hand-off abstract keeps that abstract's pins and redraws the obstructions: the L itself on every layer up to the top routing layer, and the top's M8 and M9 straps as their own shapes cut to the L.
That abstract is now one of the check's broken cases.

The clock pin beside the notch
------------------------------

The redrawn abstract then failed on ``core_clk``:

.. code-block:: text

   FAIL pins: core_clk has no shape on an edge on M1 to M7

The floorplan places that pin 0.1 um below the notch edge on purpose, since the router marks a pin that touches the notch obstruction.
The abstract now leaves its M5 obstruction open over the pin and the strip to the edge, widened by the M5 spacing on each side, after checking that no other shape of the top lies in the opening.
The check accepts a pin inside its edge only where that strip is open, and a copy with the opening closed is a broken case.

The bound of the constraint comparison
--------------------------------------

The first comparison of the stand-alone constraints with the sign-off ones allowed each port slack to move by 10% of the mean arrival and 1 ps, for the 5% early and late derates.
It failed the top's shift mode at FF, where the configuration inputs' setup and every ``ser_data`` hold moved by 14.9 to 15.0 ps against a bound of 14.2 ps.
The derates were not the whole spread: the early and late mean arrivals of ``scan_clk`` there are 121.6 and 141.6 ps, 15% of the mean apart, because slews and the clock muxes part them too.
The bound is now that measured spread and 1 ps, and the FF constraints read at SS, which move the lane's port slacks by up to 63.5 ps, are a broken case.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Top abstract in the notch
     - 96,601.0 um2 blocked on every layer
     - nothing on any layer
   * - ``core_clk`` in the abstract
     - no shape on an edge
     - reached through a 0.072 x 0.184 um opening in M5
   * - Comparison bound, top, shift, FF
     - 14.2 ps, exceeded by 14.9 to 15.0 ps
     - 21.0 ps, largest move 14.9 ps

Not checked
-----------

No chip-level tool has read the views, so the PLL in the notch, routing to the notch pin and LVS against the abstract were not tried.
The abstracts carry no antenna figures.
The layouts behind views-1 predate the ECO stage and the new bump pattern of the current scripts, so the views must be built again from the next final databases.
