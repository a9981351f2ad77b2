Release 1.1
===========

The layouts and sign-off figures of release 1.1 come from one ``make signoff`` of commit 3c68431 on a fresh clone, with ``build/`` a link to an empty folder (run release-1.1).
The commits after 3c68431 change only documents, the generated reports, pictures and recorded figures under ``runs``, and the wording of the pending rows; no build stage reads any of them.

Since release 1.0 the lane's clock tree stage trims the leaf buffer of each table to its schedule, and the top's route stage sizes each pattern bank's clock buffer to its schedule on the extracted wires (``runs/012-schedule-trim.rst``).
The RTL, the constraints and the outline are those of release 1.0.

Runs before the release run
---------------------------

* release2 (runs lane-signoff-9 and top-signoff-6) built both levels from an empty folder at commit 09855d7.
  The lane's whole run failed only its record check, because ``runs/signoff.csv`` then held every figure of both levels' reports (197 rows), where the sign-off command records 15 for the lane and 20 for the top, and the check fails on each figure in the file that the run does not measure.
  Commit 7b61ea6 put the file back to the recorded figures, and both levels' whole runs were made again on the same build: the lane gave SIGNOFF PASS and the top SIGNOFF OPEN, with drc open on its pending row only.
  The own checks of that build all passed, each run alone with the same make target that ``make signoff`` calls.
* drc-retry-1.6d ran the top's DRC alone on the top GDS of release 1.0, with the command at version 1.6d, and found the same 1,209 markers of M4.W.3.

Every stage runs at the pinned thread count of 8, and release2 and the release run gave the same sign-off figures; release2's files were on another machine and were not compared with the release run's (lane GDS SHA-256 d527ee4a760c576b, top GDS SHA-256 52d3e1bb59a9c7b8).

Verdicts
--------

The whole ``make signoff`` took 50 minutes, from 02:48 to 03:38, builds included.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Static IR drop
   * - ``edc_lane``
     - lane-signoff-10
     - SIGNOFF PASS, 29 checks passed
     - +47.8
     - +6.0
     - 0.20% VDD, 0.18% VSS
   * - ``lowari_edc``
     - top-signoff-7
     - SIGNOFF OPEN, 29 checks passed, drc open
     - +2.3
     - +10.4
     - 1.27% VDD, 1.46% VSS

.. code-block:: text

   edc_lane: SIGNOFF PASS edc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   lowari_edc: SIGNOFF OPEN lowari_edc (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults

The top's open item is again the pending row of M4.W.3, whose reason starts with 'tool:'.
The command (version 1.6d) drew the same 1,209 markers on the tables' pins, and no other rule failed:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 1501 s
           fail rule/M4.W.3: 1209 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
           note: the deck ran on 333 of the die's 1664 windows; --seed draws others

Since the top is not SIGNOFF PASS, ``signoff run --release`` was not run on either level.

Both whole runs passed their record check against the figures of release 1.0 in ``runs/signoff.csv``, within the command's 2%.
The file was then renewed from the release layouts by a run of only the checks that give the recorded figures, with ``--record`` (run record-1.1: size, placement, routing, power, slack, constrained, exceptions, bench, design and structure), which wrote the lane's 15 and the top's 20 figures.

Setup at the top
----------------

The top's setup slack fell from +8.0 ps in release 1.0 to +2.3 ps. The worst path is the scan wire from lane 3's third chain to the top's chain in functional mode:

.. code-block:: text

   Startpoint: u_lane3 (falling edge-triggered flip-flop clocked by lane_clk3)
   Endpoint: u_sequencer.g_segment[8].length_value[10]$_SDFF_PP0_
     0.5237 v u_lane3/lane_clk (edc_lane)
     0.9574 v u_lane3/scan_out[2] (edc_lane)
     ... 12 buffers ...
     1.2725 v u_sequencer.g_segment[8].length_value[10]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_SL)
     1.3221 ^ u_sequencer.g_segment[8].length_value[10]$_SDFF_PP0_/CLK
                                        0.0023   slack (MET)

The chain leaves the lane from a lockup latch that opens at the falling edge of ``lane_clk``, so the wire has half a period.
The next worst path is lane 3's second chain into the top's chain (+18.2 ps), and then the input budget of ``cfg_out_ready`` (+30.1 ps).
The flow's own final timing reads the same path at +15.5 ps: the capture clock arrives within 1 ps of sign-off's, and each of the 12 buffer stages of the wire reads 0.5 to 1.7 ps slower on the sign-off command's parasitics than on the flow's extraction, 14.0 ps in all.
With the lanes' routed netlists in place of their views, flat timing reads +26.2 ps on the same path (below).
No exception is set on it: in functional mode the scan input is not selected, but the constraints time it as they do every other input of a scan flop.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``clock-report-lane``
     - passed: tables at -53.4 to -58.5 ps against -60 at SS; lane_clk 208.5 ps insertion, 49.6 ps skew; hold buffers 2.57%, SLVT 5.57% (1,442 of 25,902 cells)
   * - ``clock-report-top``
     - passed: banks at -46.1 to -54.2 ps against -50 at SS; core_clk 402.5 ps, 90.3 ps skew; lane_clk 241.1 ps with 22.2 ps in the top, 75.5 ps skew; hold buffers 2.12%, SLVT 11.96% (1,681 of 14,056 cells)
   * - ``check-scan``
     - passed: 8 chains in the lane (7,957 scan flops) and 8 in the top (34,626)
   * - ``check-fourstate``
     - passed
   * - ``flat-timing``
     - passed: functional mode +26.2 ps setup at SS and +6.5 ps hold at FF, worst top-to-lane setup +51.9 ps at SS; shift mode +4,139.8 ps setup and +6.5 ps hold
   * - ``check-outline``
     - passed: lane gaps 4.32 um, lanes in the south leg, notch free
   * - ``check-latency``
     - passed: FIFO read to first word on ``ser_data`` 10 lane cycles in each lane, on the RTL and the routed netlist
   * - ``check-bench-assertions``
     - passed
   * - ``equiv-lane-final``
     - passed
   * - ``check-drc-table-pins``
     - passed: every judged M4.W.3 marker on a table pin, no other rule
   * - ``check-clamp-range``
     - passed
   * - ``schedule-report``
     - passed; the report is ``runs/schedule-report.rst``

The make target ended with 'not signed off: lowari_edc', its exit status 1, since the top is SIGNOFF OPEN.

Lane timing views
-----------------

The top is built and taken through sign-off against the lane's timing views, which are written one corner a session and from constraints without ``set_driving_cell`` (``flow/lane/views_final.tcl``), so that the fast view keeps the fast delays.
In the release's views the clock-to-output of ``ser_data[0]`` at the smallest load reads 292.4 ps at SS and 166.6 ps at FF.
Flat timing with the routed lane netlists reads the same hold inside the lanes as the lane's own timing (+6.5 ps at FF).

Hand-off views
--------------

After the run, ``make views`` on the same clone built the hand-off views of both levels again (run views-3).
Both levels passed the abstract checks (size, pins on the outline's edges, obstructions, supplies) and the GDS keep-out check. The lane's hand-off GDS is the release lane's, SHA-256 d527ee4a760c576b, and the top's is SHA-256 52d3e1bb59a9c7b8.

The lane's DRC on every window
------------------------------

The stand-in for the top's M4.W.3 row leans on the lane's own DRC, which draws the tables' pins, so every window of the release lane's GDS (SHA-256 d527ee4a760c576b) was to be checked once.
Windows are numbered as in ``runs/008-drc-table-pins.rst``: n = 14r + c, 9.936 um columns from the west, 9.180 um rows from the south; the tables lie in windows 43 to 48, 50 to 55, 57 to 62 and 64 to 69.
The lane's GDS changed with the schedule trim, and the command draws other windows for the same seed from it, so the draws of the earlier record do not carry over.

Draws were read from runs that were stopped once they had written their 36 window files (seeds 3 to 201); for seeds 12, 13, 20, 26 and 35 the stopped and the full run drew the same windows.
The seeds below were then run in full, each as ``signoff run signoff/edc_lane.toml --only drc --seed N``:

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Windows checked
     - New
     - drc
     - Seconds
   * - lane-signoff-10
     - none (the whole run)
     - 3, 4, 9, 10, 19, 20, 22, 24, 28, 30, 31, 33, 35, 36, 38, 41, 44, 47, 49, 52, 58, 60, 61, 62, 71, 72, 74, 76, 80, 85, 86, 88, 101, 104, 107, 110
     - 36
     - PASS, 0 judged markers, 24,531 stock
     - 325
   * - lane-drc-u1
     - 1
     - 1, 5, 8, 16, 17, 20, 21, 23, 24, 25, 26, 35, 36, 38, 40, 42, 53, 55, 61, 65, 66, 70, 71, 72, 75, 81, 86, 88, 90, 91, 92, 94, 95, 101, 107, 109
     - 24
     - PASS, 0 judged markers, 24,646 stock
     - 454
   * - lane-drc-u2
     - 2
     - 2, 3, 4, 5, 7, 15, 16, 20, 21, 24, 26, 28, 37, 39, 40, 45, 54, 57, 59, 61, 63, 64, 67, 70, 71, 74, 76, 85, 87, 91, 95, 103, 104, 105, 106, 107
     - 16
     - PASS, 0 judged markers, 24,364 stock
     - 446
   * - lane-drc-u12
     - 12
     - 2, 3, 4, 6, 10, 11, 15, 16, 17, 18, 21, 22, 26, 29, 30, 33, 35, 37, 38, 45, 51, 60, 62, 63, 65, 66, 68, 69, 76, 77, 80, 82, 90, 96, 107, 110
     - 10
     - PASS, 0 judged markers, 24,142 stock
     - 450
   * - lane-drc-u13
     - 13
     - 3, 5, 8, 9, 15, 17, 18, 20, 21, 22, 28, 29, 30, 34, 36, 39, 44, 54, 62, 64, 66, 67, 71, 72, 73, 77, 80, 81, 86, 99, 100, 102, 104, 107, 108, 110
     - 6
     - PASS, 0 judged markers, 23,856 stock
     - 464
   * - lane-drc-u20
     - 20
     - 4, 7, 10, 12, 18, 20, 22, 23, 24, 28, 29, 30, 31, 35, 36, 40, 42, 49, 50, 57, 63, 65, 66, 68, 71, 73, 74, 75, 79, 80, 90, 91, 93, 97, 101, 106
     - 5
     - PASS, 0 judged markers, 24,599 stock
     - 473
   * - lane-drc-u26
     - 26
     - 3, 5, 7, 8, 13, 15, 16, 20, 24, 32, 33, 36, 38, 40, 42, 43, 51, 56, 58, 67, 70, 78, 79, 80, 81, 82, 88, 90, 93, 95, 99, 103, 104, 106, 107, 111
     - 6
     - PASS, 0 judged markers, 23,867 stock
     - 471
   * - lane-drc-u35
     - 35
     - 7, 8, 12, 13, 14, 17, 19, 20, 22, 23, 25, 26, 27, 31, 34, 36, 38, 40, 44, 45, 47, 49, 51, 56, 57, 58, 66, 67, 71, 79, 81, 82, 86, 90, 92, 97
     - 2
     - PASS, 0 judged markers, 24,049 stock
     - 264
   * - lane-drc-u7
     - 7
     - 2, 3, 5, 10, 11, 18, 19, 25, 29, 30, 31, 33, 35, 39, 41, 43, 44, 46, 51, 53, 58, 62, 63, 65, 67, 72, 73, 77, 78, 79, 83, 87, 89, 102, 103, 107
     - 3
     - PASS, 0 judged markers, 23,746 stock
     - 725
   * - lane-drc-u11
     - 11
     - 4, 5, 6, 7, 17, 24, 26, 27, 28, 29, 31, 34, 35, 36, 37, 39, 40, 46, 47, 48, 55, 57, 64, 65, 68, 70, 73, 76, 79, 85, 93, 94, 96, 99, 102, 104
     - 1
     - PASS, 0 judged markers, 23,685 stock
     - 720
   * - lane-drc-u36
     - 36
     - 2, 8, 10, 14, 19, 21, 23, 25, 31, 34, 36, 38, 39, 42, 47, 52, 56, 61, 65, 67, 79, 80, 82, 84, 90, 96, 97, 100, 101, 103, 104, 105, 106, 108, 109, 111
     - 1
     - PASS, 0 judged markers, 24,039 stock
     - 722
   * - lane-drc-u67
     - 67
     - 0, 5, 7, 17, 21, 25, 28, 29, 33, 34, 39, 40, 44, 51, 52, 53, 54, 57, 63, 67, 68, 70, 71, 72, 73, 84, 85, 86, 87, 89, 92, 94, 96, 105, 106, 110
     - 1
     - PASS, 0 judged markers, 24,183 stock
     - 219
   * - lane-drc-u172
     - 172
     - 3, 9, 10, 11, 12, 15, 19, 20, 21, 22, 23, 29, 31, 33, 36, 38, 41, 48, 49, 60, 62, 63, 72, 73, 74, 75, 76, 80, 86, 87, 89, 90, 98, 103, 104, 111
     - 1
     - PASS, 0 judged markers, 24,426 stock
     - 163

Every run passed drc with no judged marker.
Together they checked all 112 windows, the 24 over the tables among them, so every table pin that carries an M4.W.3 marker in the top passed the lane's own check on the release lane's GDS.
Windows 0 and 98 (the lane's southwest and northwest corners) were the rarest draws: of seeds 1 to 201 only seed 67 drew window 0, and only seeds 172 and 187 drew window 98.
The full runs went two or three side by side, so their times are not comparable. The folders are build/lane_drc_sN of the run's seed N, outside the repository.

Not checked
-----------

* The top's DRC ran on 333 of the top's 1,664 windows, and the stand-in judges the markers of those windows only.
* The lane's check draws the tables as their LEF pins, so nothing checks the wires against a table's real metal, which the kit does not have.
* ``signoff run --release`` was not run, since the top is SIGNOFF OPEN.
