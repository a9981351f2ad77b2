Release 1.2
===========

Release 1.2 is release 1.1 with ECO 1, the endless segment loop (``runs/014-eco1-endless-segment.rst``), on its top.
Its layouts and sign-off figures come from one ``make signoff`` of commit 06b0d79 on a fresh clone, with ``build/`` a link to an empty folder (run release-1.2).
That one run rebuilt both levels of release 1.1 from the RTL, then made the ECO on the release top's routed database, took the lane, the release 1.1 top and the ECO'd top through sign-off, and ran the project's own checks on both tops.
The commits after 06b0d79 change only documents, this record, the runs table and the pictures, none of which a build stage reads.

What changed and what stayed
----------------------------

* Changed: the top's segment sequencer, by 30 new cells and 3 removed ones in the top's routed database, with 70 nets routed again (the sign-off's frozen check counts 76). The top's netlist, DEF, GDS and views are the ECO's.
* Stayed: the lanes (RTL, netlist, GDS SHA-256 d527ee4a760c576b, views), the top's pins, outline, floorplan, power grid, clock tree, scan chains and the place of every other cell, and every constraint.
* The release 1.1 top is still built by the same checkout (``make final-top``, GDS SHA-256 52d3e1bb59a9c7b8, as in release 1.1), and ``make views-release-1.1`` writes its views.

The three GDS files of the run have the SHA-256 hashes given in the records of release 1.1 and of ECO 1: lane d527ee4a760c576b, release 1.1 top 52d3e1bb59a9c7b8, ECO'd top 35790729a26ef839.

Verdicts
--------

The whole ``make signoff`` took 58 minutes, from 07:19 to 08:17, builds and the ECO included.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Static IR drop
   * - ``edc_lane``
     - lane-signoff-12
     - SIGNOFF PASS, 29 checks passed
     - +47.8
     - +6.0
     - 0.20% VDD, 0.18% VSS
   * - ``lowari_edc`` (release 1.1 top)
     - top-signoff-9
     - SIGNOFF OPEN, 29 checks passed, drc open
     - +2.3
     - +10.4
     - 1.27% VDD, 1.46% VSS
   * - ``lowari_edc_eco1`` (release 1.2 top)
     - eco1-signoff-1
     - SIGNOFF OPEN, 30 checks passed, drc open
     - +2.4
     - +10.4
     - 1.27% VDD, 1.46% VSS

.. code-block:: text

   edc_lane: SIGNOFF PASS edc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   lowari_edc: SIGNOFF OPEN lowari_edc (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
   lowari_edc_eco1: SIGNOFF OPEN lowari_edc_eco1 (not signed off): 30 passed; open: drc; not applicable: antenna, rebuilt, faults

The ECO'd top's one open item is the DRC row of M4.W.3, whose reason starts with 'tool:', as for the release top: the same 1,209 markers on the tables' pins inside the lanes, and no other rule failing.
``check-drc-table-pins-eco1`` stands in for it on the ECO's GDS and the ECO's own sign-off run.
Since neither top is SIGNOFF PASS, ``signoff run --release`` was not run.

Lines of the ECO'd top's run:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 103 s
   PASS  rtl          6 of 6 items passed, 130 s
   PASS  coverage     3 of 3 items passed, 147 s
   PASS  bench        19 of 19 items passed, 151 s
   PASS  gatesim      24 of 24 items passed, 326 s
   PASS  mutants      2 of 2 items passed, 889 s
   OPEN  drc          3 of 4 items passed, 938 s
           fail rule/M4.W.3: 1209 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s

Frozen and goals
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal (set from the cones before the layout ECO)
     - Measured
   * - cells_added
     - at most 40
     - 30
   * - cells_removed
     - at most 25
     - 3, listed under ``except`` with their reason
   * - cells_resized
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - at most 90
     - 76

The frozen items ports, pins, pin_order, outline, placement and clock_tree all gave 0 changes, and every name under ``except`` matched a change.
The fill beside the new cells is not counted by the placement item; ``runs/014-eco1-endless-segment.rst`` counts it.

Own checks
----------

Every own check passed on both tops. On the ECO'd top:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan-eco1``
     - passed: 8 chains, 34,626 scan flops, the chains of the release's placement
   * - ``check-fourstate-eco1``
     - passed, from all registers and from the core domain alone, on the patched RTL
   * - ``flat-timing-eco1``
     - passed: functional mode +26.1 ps setup at SS and +6.5 ps hold at FF, shift mode +4,139.7 ps setup and +6.5 ps hold
   * - ``clock-report-top-eco1``
     - passed: core_clk 402.6 ps insertion, 90.3 ps skew; banks at -46.1 to -54.2 ps against -50 at SS; lane_clk 241.1 ps with 22.2 ps in the top; hold buffers 2.12% (620); SLVT 11.99% (1,689 of 14,083 cells)
   * - ``check-outline-eco1``
     - passed
   * - ``check-latency-eco1``
     - passed: 10 lane cycles in each lane, on the patched RTL and the ECO's routed netlist
   * - ``check-bench-assertions-eco1``
     - passed: every run of the patched bench, the sequencer run with 170,600 words through lane 0's FIFO
   * - ``check-drc-table-pins-eco1``
     - passed: 1,209 of 1,209 M4.W.3 markers on a table pin, 294,274 others all in stock rules

On the release 1.1 top and the lane, the own checks gave release 1.1's figures again (clock reports, scan, four-state, flat timing +26.2 ps and +6.5 ps, outline, latency, bench assertions, final lane equivalence, DRC stand-in, clamp proof and schedule report).
The make target ended with 'not signed off: lowari_edc lowari_edc_eco1', its exit status 2, since both tops are SIGNOFF OPEN.
``git status`` of the clone was empty after the run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1 top (top-signoff-9)
     - Release 1.2 top (eco1-signoff-1)
   * - Setup, func SS
     - +2.343 ps
     - +2.380 ps, the same path
   * - Hold, func FF
     - +10.369 ps
     - +10.369 ps, the same path
   * - Slew, worst of 0.32 ns
     - 0.2579 ns, 0 over
     - 0.2580 ns, 0 over
   * - Capacitance, worst of 23.04 fF
     - 2.844 fF, 0 over
     - 2.858 fF, 0 over
   * - Routing (rules, opens, shorts)
     - 0, 0, 0
     - 0, 0, 0
   * - DRC
     - 1,209 M4.W.3 ('tool:' row)
     - 1,209 M4.W.3 ('tool:' row)
   * - Antenna
     - not applicable in the kit; the flow's check 0
     - the same
   * - Standard-cell area
     - 2,328.6 um2
     - 2,330.8 um2
   * - Power, workload at SS
     - 209.6 mW
     - 209.7 mW

Not run
-------

* ``signoff run --release``, since no top is SIGNOFF PASS.
* ``make views`` on this clone; the views of the ECO'd top were built and checked on an earlier build of the same GDS (35790729a26ef839), and their LEF equals release 1.1's byte for byte.
