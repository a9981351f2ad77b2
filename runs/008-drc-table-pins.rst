DRC markers at the lanes' table pins
====================================

The top's whole sign-off run top-signoff-4 failed drc on 1,209 markers of M4.W.3 ("M4 vertical width may not be an even integer multiple of its minimum width").
The tables (``fakeram7_64x21``) have no layout, so the lane's GDS holds them as empty cells.
The lane's own DRC takes each table as its LEF pins, but the top's DRC does so only for the macros of its own database (the pattern banks), so in the top the lane's wires on the tables' pins are checked without the pins under them.
We checked every marker against the tables' pins, wrote a check that stands in for the top's result, and ran the lane's DRC on every window that the sign-off command draws.

Markers in the top
------------------

Every marker of top-signoff-4 was placed against the pin rectangles of the table LEF, moved by each table's placement in the lane DEF and by each lane's placement in the top DEF (all at orientation N).

* Every judged marker is M4.W.3. The run's other 234,684 markers lie in the 14 rules that stock blocks also break, which the sign-off command does not judge.
* All 1,209 M4.W.3 markers lie on an M4 supply pin of a table: 633 on VSS and 576 on VDD, none on a signal pin and none away from a table.
* Each marker is an end of the 0.216 x 0.096 um M4 plate of a via (``via4_5_216_96_2_1_250_58``) by which one of the lane's M5 straps over a table lands on the table's M4 supply stripe. Without the stripe under it, the plate alone is 0.096 um tall, four times the minimum width.

.. code-block:: text

   M4.W.3 595.92 43.152 595.92 43.248
   M4.W.3 596.136 43.152 596.136 43.248
   M4.W.3 595.92 39.312 595.92 39.408

.. list-table::
   :header-rows: 1

   * - Lane
     - Tables with markers (position)
     - VDD
     - VSS
   * - u_lane0
     - 0, 1, 6
     - 132
     - 132
   * - u_lane1
     - 1, 5, 6
     - 146
     - 159
   * - u_lane2
     - 4, 7
     - 108
     - 126
   * - u_lane3
     - 0 to 5
     - 190
     - 216

The top's DRC ran on 333 of the top's 1,664 windows, so these are the markers of that sample only.
Only the tables, or parts of tables, that lie in a sampled window show markers.
The window reports (``window*.lyrdb``) also hold markers in the margin around each window, where shapes are cut. The sign-off command leaves those out of its list, and so does our check.

Stand-in check
--------------

``make check-drc-table-pins`` reads the drc folder of the top's sign-off run (``TOP_DRC_DIR``, by default build/signoff/lowari_edc/drc) and its report, the top and lane DEF files and the table LEF.
It fails on an unreadable or missing file and on any of these rules:

.. list-table::
   :header-rows: 1

   * - Rule
     - Fails when
   * - inputs
     - a file is missing, or a line of the marker list, the LEF or a placement cannot be read
   * - layout
     - the top DEF or the lane GDS is not the file that the run read (sha256 against the run's inputs)
   * - deck
     - the run's own DRC steps failed (the GDS against the database, the deck)
   * - rules
     - the run fails any rule other than M4.W.3
   * - count
     - the M4.W.3 markers in the list differ from the run's drc_violations, or the other markers from its drc_stock_markers
   * - pins
     - an M4.W.3 marker lies outside every M4 pin of every table in every placed lane

The split between judged and stock rules is taken from the run's own report, so the check does not keep a rule list of its own.
On top-signoff-4 it passes every rule:

.. code-block:: text

   PASS count: 1209 M4.W.3 markers against 1209 judged, 234684 others against 234684 in stock rules
   PASS pins: 1209 of 1209 M4.W.3 markers lie on an M4 pin of a fakeram7_64x21 in a placed edc_lane

``make check-drc-table-pins-cases`` writes six broken copies of the real run (tests/cases/drc_pins/make_cases.py) and requires the check to fail each one on its own rule, while the real run passes that rule.

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Fails
   * - moved_marker
     - one marker moved 0.192 um up, into the gap between two supply stripes
     - pins
   * - other_rule
     - one marker renamed to M4.S.2, and the report failing that rule
     - rules (and count)
   * - uncounted_marker
     - one marker of a rule that the report does not count
     - count
   * - garbled_line
     - one marker line cut short
     - inputs
   * - missing_markers
     - no marker list
     - inputs
   * - other_layout
     - the report names another top DEF
     - layout

Every case failed as it must. The check is listed among the own checks of ``make signoff``.

The lane's DRC on every window
------------------------------

The lane die (139.104 x 73.440 um) has 112 windows, and each run of the lane's DRC checks 36 of them.
We number them n = 14r + c, with column c from the west (9.936 um wide) and row r from the south (9.180 um tall).
Each window file that a run writes holds the shapes of one window with a margin of about 0.6 um, and the window is read from the extent of its cell layers.
The tables lie in rows 3 and 4, in windows 43 to 48, 50 to 55, 57 to 62 and 64 to 69.

The draws of seeds 1 to 42 were read from runs that were stopped as soon as they had written their window files.
The smallest set of those seeds that covered the windows still unchecked was then run in full, each as ``signoff run signoff/edc_lane.toml --only drc --seed N``, and the windows of every full run were the ones that its stopped run had drawn.
Every run read the lane GDS with sha256 6bcffe783beebb09e0441f2b59049f5932833fd964ccc84a4bea059f41f8200b, the GDS of lane-signoff-7 and of top-signoff-4.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Windows checked
     - New
     - drc
     - Seconds
   * - lane-signoff-7
     - none (the whole run)
     - 3, 4, 10, 19, 20, 22, 24, 25, 28, 30, 31, 33, 34, 35, 36, 38, 41, 44, 47, 49, 52, 58, 60, 61, 71, 72, 74, 76, 80, 85, 86, 88, 92, 101, 107, 110
     - 36
     - PASS, 0 markers
     - 804 (whole run)
   * - lane-drc-seed1
     - 1
     - 1, 5, 16, 17, 20, 21, 23, 24, 25, 26, 35, 36, 38, 40, 42, 53, 55, 61, 65, 66, 70, 71, 72, 78, 81, 86, 88, 90, 91, 92, 94, 95, 98, 101, 109, 110
     - 22
     - PASS, 0 markers
     - 735 (4 threads)
   * - lane-drc-seed2
     - 2
     - 2, 3, 4, 5, 7, 15, 16, 20, 21, 22, 24, 28, 37, 39, 40, 48, 54, 57, 59, 61, 63, 64, 67, 70, 71, 83, 84, 85, 87, 91, 95, 103, 104, 105, 106, 107
     - 19
     - PASS, 0 markers
     - 1,133 (2 threads)
   * - lane-drc-seed12
     - 12
     - 2, 3, 4, 6, 10, 11, 12, 15, 16, 17, 18, 21, 22, 26, 29, 30, 33, 35, 37, 38, 51, 60, 62, 63, 65, 66, 68, 69, 76, 77, 80, 82, 90, 96, 108, 110
     - 13
     - PASS, 0 markers
     - 1,048 (2 threads)
   * - lane-drc-seed13
     - 13
     - 1, 5, 8, 9, 17, 18, 20, 21, 22, 29, 30, 34, 36, 39, 44, 46, 54, 59, 62, 64, 66, 67, 71, 72, 73, 77, 80, 81, 86, 92, 99, 100, 102, 104, 108, 110
     - 7
     - PASS, 0 markers
     - 1,031 (2 threads)
   * - lane-drc-seed20
     - 20
     - 7, 10, 12, 18, 20, 22, 23, 24, 29, 30, 31, 35, 36, 40, 42, 49, 50, 57, 63, 65, 66, 68, 71, 73, 74, 75, 79, 80, 85, 90, 91, 93, 97, 98, 101, 106
     - 5
     - PASS, 0 markers
     - 1,215 (2 threads)
   * - lane-drc-seed26
     - 26
     - 5, 7, 8, 13, 15, 16, 20, 24, 32, 33, 36, 38, 39, 42, 43, 46, 51, 56, 58, 67, 70, 78, 79, 80, 81, 82, 88, 89, 90, 91, 93, 99, 103, 104, 106, 111
     - 6
     - PASS, 0 markers
     - 1,184 (2 threads)
   * - lane-drc-seed35
     - 35
     - 7, 8, 12, 13, 17, 19, 20, 22, 23, 25, 26, 27, 31, 34, 36, 38, 40, 44, 45, 47, 49, 51, 56, 57, 58, 66, 67, 71, 79, 81, 82, 84, 86, 90, 92, 97
     - 2
     - PASS, 0 markers
     - 636 (4 threads)

Every run passed drc with no judged marker. Each found about 24,000 markers in the stock rules, which are not judged (23,419 to 24,569 a run).
The 24 windows over the tables were all checked, each by one run or more, so every table pin that carries an M4.W.3 marker in the top passed the lane's own check.
The folders are build/lane_drc_sN of the run's seed N, outside the repository.

Not checked
-----------

* Windows 0 and 14 of the lane (x = 0 to 9.9 um, y = 0 to 18.4 um, its southwest corner) were drawn by none of 43 draws (the whole run and seeds 1 to 42), and no run of the sign-off command can be aimed at one window. They stay unchecked by the lane's DRC. They hold no table, 3 logic cells in window 0 and none in window 14, besides taps and fill.
* The top's DRC ran on 333 of the top's 1,664 windows, and the stand-in judges the markers of those windows only. Markers that the window files hold in their margins are not read.
* The stand-in takes the split between judged and stock rules from the run's report. A marker of a stock rule on a table pin or elsewhere is not looked at.
* The lane's check draws the tables as their LEF pins. The tables have no other layout in the kit, so nothing checks the wires against a table's real metal.
* The check was run on top-signoff-4's folder only. It must be run again on the top's next whole sign-off run, whose markers it will then judge.
