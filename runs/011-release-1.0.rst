Release 1.0
===========

Release 1.0 is commit 4394d8c, tagged v1.0.
``make signoff`` ran on a clone of that commit, with ``build/`` a link to an empty folder when the first run of the series began.

That first run, on commit 2ff4905, built both levels from the RTL and signed off the lane (SIGNOFF PASS), and then stopped in the top's run on an exception that matched no path.
Two commits changed the top's functional constraints after it, and the final run (release-1.0) went on in the same folder, where the build stages are redone when their inputs' content changes.
The lane's stages were therefore taken from the first run, since none of their inputs changed, and the top was rebuilt from placement on.
The tag's later commit 6df3b06 changes only the four-state check's broken case.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Static IR drop
   * - ``edc_lane``
     - lane-signoff-8
     - SIGNOFF PASS, 29 checks passed
     - +39.3
     - +5.9
     - 0.20% VDD, 0.20% VSS
   * - ``lowari_edc``
     - top-signoff-5
     - SIGNOFF OPEN, 29 checks passed, drc open
     - +8.0
     - +9.2
     - 1.26% VDD, 1.46% VSS

The top's open item is the pending row of M4.W.3, whose reason starts with 'tool:'.
Its DRC found the same 1,209 markers on the tables' pins as top-signoff-4, and no other rule:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 1103 s
           fail rule/M4.W.3: 1209 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   SIGNOFF OPEN lowari_edc (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults

Since the top is not SIGNOFF PASS, ``signoff run --release`` was not run on either level.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``clock-report-lane``
     - failed: tables 3 and 4 at -44.5 ps against -60 scheduled, 15.5 ps off against 15; lane_clk 208.1 ps insertion, 47.2 ps skew
   * - ``clock-report-top``
     - passed: core_clk 402.4 ps, 90.8 ps skew; lane_clk 240.3 ps with 22.4 ps in the top, 73.0 ps skew; hold buffers 2.43%, SLVT 11.94%
   * - ``check-scan``
     - passed: 8 chains, 34,626 scan flops
   * - ``check-fourstate``
     - passed
   * - ``flat-timing``
     - passed: +35.8 ps setup at SS and +6.5 ps hold at FF in functional mode, worst top-to-lane setup +106.8 ps
   * - ``check-outline``
     - passed: lane 54.23%, west leg 50.03% at the floorplan, lane gaps 4.32 um
   * - ``check-latency``
     - passed: 10 lane cycles in each lane, measured on the RTL and the routed netlist
   * - ``check-bench-assertions``
     - passed
   * - ``equiv-lane-final``
     - passed
   * - ``check-drc-table-pins``
     - passed: every judged M4.W.3 marker on a table pin, no other rule
   * - ``check-clamp-range``
     - passed
   * - ``schedule-report``
     - failed on the same two lane tables; the report is ``runs/schedule-report.rst``

After the run, ``make views`` on the same clone built the hand-off views of both levels (run views-2), and the abstract and GDS keep-out checks passed at both.
Beside the run, the lane's DRC ran alone on the release lane's GDS (sha256 c9a16eb9...) with seeds 1, 2, 12, 13, 20, 26 and 35 (runs lane-drc-r1 to lane-drc-r35), and passed each time.

Time
----

The first run took from 15:36 to about 16:30 for the builds and the lane, and the final run from 17:55 to 18:42 (47 minutes) for the top's rebuild, both levels' sign-off and the own checks.
