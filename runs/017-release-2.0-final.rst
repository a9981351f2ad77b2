Release 2.0, the release run
============================

Release 2.0 is built from commit f48cf9a.
Its layouts, verdicts and figures come from one ``make signoff`` of that commit on a fresh clone, with ``build/`` a link to an empty folder (run release-2.0-final, 17:57 to 18:37, 40 minutes).
The first release run of 442c57c (run release-2.0), the trials of the spare cells and the scan return, and release 1.2's rebuild from its commit are in the run record "Release 2.0".

GDS SHA-256: lane b54326f34f648f49, top 973bbbd504a44f30.

What changed after the first release run
----------------------------------------

* f7a3f8d: the top's scan return from lane 3 has one more core_clk period for setup, from lane 3's clock pin through its scan_out pins, and hold at its usual edge. Nothing reads the wires in functional mode, and the crossing keeps a bound, so the sign-off's crossing rule holds (run record "Release 2.0", The top's scan return after the release run).
* 1cbb4b3: every figure that decides a layout stage now comes from OpenRCX parasitics, extracted as the sign-off extracts them: the top route stage's lane balance and bank trim, the summaries of both route stages, the ECO stages' margins, the hand-off views, the arrival tables of the hand-off constraints, and the clock and schedule reports. The layout tool's repair loop in the ECO stage still extracts its own way between its rounds; after the loop, the stage reads the design on OpenRCX, and where that misses the stage's margin, it runs the loop again with the margin raised by the gap between the two readings and 1 ps more, at most twice (``flow/openrcx.tcl``, ``repair_judged``). The ECO margins now ask for release 1.2's figures: lane 48 ps setup and 7 ps hold, top 20 ps setup and 11 ps hold.
* 766bbf9: each pattern bank's clock buffer climbs the top's tree from the net ahead of its leaf buffer while the bank, timed on the global routes, comes more than 2 ps after its schedule. In trial rcx-1 the tree builder had hung two leaf levels on one net, and banks 4 to 7 fed one level up came at -33.3 to -39.0 ps against -50, outside the 15 ps tolerance and beyond what the route stage's sizing can take back.
* d5a60f8: 15 spare groups in the top's edge strip under the lanes, where the port buffers lay up to 81 um from any spare, and a 30 um limit in both spare plans, which the spare check enforces (specification, Spare cells).
* ff743b1: flat timing gives the scan return the same extra period as the top's constraints. The constraint starts at lane 3's clock pin, which is hierarchical in the flat netlist and starts no path there, so flat timing read the scan return as a half-cycle path, -492.1 ps at SS, in the run of d5a60f8.
* ed92dcf: ``runs/signoff.csv`` holds release 2.0's figures (runs record-2.0-lane and record-2.0-top, below).
* Stayed: the RTL, the outline, floorplan, pins, power grid, lanes' places, banks, scan architecture, skew schedules, the route stages' repairs at global route, and every constraint but the scan return.

Trials
------

Each trial built both levels from the RTL in the working tree on this machine, with the flow's own figures on OpenRCX parasitics.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Lane setup, hold at FF (ps)
     - Top setup, hold at FF (ps)
     - Pattern banks at SS (ps, against -50)
   * - rcx-1
     - decisions and reports on OpenRCX, ECO margins as before (lane 0 and 5, top 20 and 5)
     - +31.2, +6.0
     - +70.0, +10.2
     - -48.3 to -51.3 (banks 0 to 3), -33.3 to -39.0 (banks 4 to 7)
   * - rcx-2
     - rcx-1, banks climb the tree, spares in the edge strip
     - +31.2, +6.0
     - +69.9, +5.3
     - -40.0 to -56.6
   * - rcx-3
     - rcx-2, ECO margins of release 1.2 (lane 48 and 7, top 20 and 11)
     - +52.2, +9.5
     - +29.0, +12.0
     - -40.7 to -56.0

In rcx-1 the lane balance read the lanes' registers 6.7 ps before the top's on OpenRCX, where the layout tool's extraction of the same routed database read 19.0 ps, so the balance now keeps one more buffer ahead of the root clock mux than it would have.
In rcx-2 the top's worst hold, +5.3 ps at FF, was the port ``cfg_in_data[9]`` into ``u_decoder.in_word_q[9]``, just above the ECO stage's 5 ps margin.
In rcx-3 the top's ECO stage ran its loop twice: the first pass read +10.4 ps of hold on OpenRCX against 11 ps asked, so the second asked 12.7 ps of the layout tool's extraction and reached +12.0 ps on OpenRCX.
The top's setup fell from +69.9 to +29.0 ps between rcx-2 and rcx-3, in the flow's reading, on the port paths from ``cfg_out_ready`` into the decoder's queue: the 11 ps hold target put hold buffers at both ends of them (``hold9123``, 42.6 ps after the port, and ``hold9662``, 30.4 ps before ``u_decoder.u_queue.out_data[25]``), since the same ports carry the worst hold. Their budget is 550 ps from the mean clock arrival. The sign-off reads these paths about 4 ps better than the flow (below).

The run of d5a60f8
------------------

A ``make signoff`` of d5a60f8 on a fresh clone (run release-2.0-rc, 16:48 to 17:30, 42 minutes) built the layouts that release 2.0 keeps (the same GDS hashes as above, and as trial rcx-3).
The lane gave SIGNOFF PASS.
The top gave SIGNOFF FAIL on its record check alone, with DRC open on the 'tool:' row: its figures had moved past the record of release 1.2 (setup +33.3 against +2.3 ps, 17 exceptions against 15, 90 excepted endpoints against 74, 2,390.5 against 2,328.6 um2 of cells, and no recorded count of multicycles).
Every own check passed but flat timing, which read -492.1 ps on the scan return, as above.
Runs record-2.0-lane and record-2.0-top then wrote the release's figures into ``runs/signoff.csv`` with ``signoff run CONFIG --only size,placement,routing,power,slack,constrained,exceptions,bench,design,structure --record``, on layouts with the same GDS hashes.

Verdicts
--------

The release run built both levels from an empty ``build/``, with the GDS hashes above, the same as release-2.0-rc's and trial rcx-3's.
The lane's whole sign-off ended at 18:17, the top's at 18:32, and the own checks at 18:37; ``make signoff`` then ended with "not signed off: lowari_edc" (exit status 2), since the top is SIGNOFF OPEN.

.. code-block:: text

   edc_lane: SIGNOFF PASS edc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   lowari_edc: SIGNOFF OPEN lowari_edc (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
   OPEN  drc  3 of 4 items passed
         fail rule/M4.W.3  1044 of 'M4 vertical width may not be an even integer multiple of its minimum width'

The top's DRC is open on the pending 'tool:' row alone, now with 1,044 markers where the release 1.2 tops and the first release 2.0 top had 1,209, every one on an M4 pin of a table inside a placed lane (``make check-drc-table-pins``). The row was tried again in this run, as in every run since version 1.6d, and the command gave the same kind of markers.
The lane's DRC passed, and so did the record checks of both levels against the renewed figures (17 of 17 and 22 of 22).

Before and after, by class, against release 1.2 (lane-signoff-12 and eco1-signoff-1 of run release-1.2):

.. list-table::
   :header-rows: 1

   * - Class
     - Lane, release 1.2
     - Lane, release 2.0
     - Top, release 1.2
     - Top, release 2.0
   * - Setup, worst of all modes and corners
     - +47.8 ps
     - +51.1 ps
     - +2.4 ps
     - +33.3 ps
   * - Hold, worst
     - +6.0 ps
     - +9.5 ps
     - +10.4 ps
     - +12.0 ps
   * - Router and DRC markers
     - 0, 0
     - 0, 0
     - 0, 1,209 M4.W.3 ('tool:' row)
     - 0, 1,044 M4.W.3 ('tool:' row)
   * - Static IR drop, worst rail
     - 0.20%
     - 0.19%
     - 1.46%
     - 1.47%
   * - Clock skew and insertion (sign-off's figures)
     - 47.8 ps, 234.2 ps
     - 69.6 ps, 246.2 ps
     - 22.9 ps, 351.8 ps
     - 35.5 ps, 350.9 ps
   * - core_clk insertion and skew over top and lanes (own check)
     -
     -
     - 402.6 ps, 90.3 ps
     - 405.9 ps, 95.6 ps
   * - lane_clk insertion and skew (own check)
     - 208.5 ps, 49.6 ps
     - 226.8 ps, 44.9 ps
     - 241.1 ps, 75.5 ps
     - 255.3 ps, 68.3 ps
   * - Hold-buffer share, SLVT share
     - 2.57%, 5.57%
     - 2.57%, 6.08%
     - 2.12%, 11.99%
     - 2.01%, 9.44%
   * - Standard-cell area (sign-off, without fill and taps)
     - 5,100.0 um2
     - 5,139.0 um2
     - 2,330.8 um2
     - 2,390.5 um2
   * - Power, workload at the power corner
     - 41.4 mW
     - 41.5 mW
     - 209.7 mW
     - 209.7 mW
   * - Coverage, mutants
     - 100%, 100%; 100%
     - 100%, 100%; 100% (one proved equivalent)
     - 100%, 100%; 100%
     - 100%, 100%; 100%

Classes that are worse than release 1.2, with their paths and causes:

* Lane clock skew and insertion in the sign-off's figures, 69.6 ps against 47.8 ps of the limit's 80 ps and 246.2 ps against 234.2 ps of 350 ps, and the lane_clk insertion of the own check, 226.8 ps against 208.5 ps: the lane's trees were built again on a placement that holds the spare groups (the same figures as in the first release 2.0 run, whose record names them).
* Top clock skew, 35.5 ps against 22.9 ps over its own registers in the sign-off, and the own check's core_clk skew over top and lanes, 95.6 ps against 90.3 ps of the 100 ps limit, with insertion 405.9 ps against 402.6 ps: the top's tree was built again on a placement with the spare gates, and the pattern banks are now fed from higher in it. The lanes' registers arrive from 314.4 to 405.9 ps at SS about the top's mean of 350.5 ps, and each lane's own core_clk tree spreads them by 29.8 ps.
* Lane SLVT share, 6.08% against 5.57% of the 35% limit: the ECO stage now aims at 48 ps of setup.
* Standard-cell area, lane +39.0 um2 and top +59.7 um2: the spares (255 and 351 cells) and the repairs for the higher margins.
* Top IR drop, 1.47% against 1.46% (9.25 mV at lane 3), and lane power, 41.5 against 41.4 mW.

Mutant 20 of the lane (bit 13 of the clamp's ``level2_s7`` stuck at 0) was proved equivalent in this run, as in release-2.0; in release-2.0-rc, with other runs beside it, the proof did not finish and it counted as a survivor (29 of 30).

Worst paths
-----------

All from the sign-off's timing of the release run; a boundary path starts at a port or ends at a port or a lane pin.

.. list-table::
   :header-rows: 1

   * - Level, check
     - Worst of all paths
     - Worst functional path
   * - Lane, setup (SS)
     - +51.1 ps, the reset input ``wr_rst_n`` into ``u_fifo.accepted``
     - the same port path; between registers +56.9 ps, ``u_sum.g_position[3].partial_s4[1][1]`` to ``u_sum.target_s5[44]``
   * - Lane, hold (FF)
     - +9.5 ps, a scan input, ``u_tail.g_coefficient[5].g_copy[1].g_square.multiple_x9[10]`` to ``u_tail.g_coefficient[4].g_copy[1].g_linear.multiple_x1[11]``/SI
     - +10.3 ps, the port ``wr_cfg_addr[5]`` into ``u_fifo.accepted_data[22]``; between registers +14.7 ps
   * - Top, setup (SS)
     - +33.3 ps, ``g_feed[3].u_feed.wr_cfg_data[11]`` into lane 3's ``wr_cfg_data[11]`` pin
     - the same path: the feed register of lane 3, the farthest lane from the west leg, through about 500 um of wire
   * - Top, hold (FF)
     - +12.0 ps, a scan input, ``g_feed[2].u_feed.wr_cfg_addr[0]`` to ``g_feed[2].u_feed.wr_cfg_addr[6]``/SI
     - +21.6 ps, the port ``cfg_out_ready`` into ``u_decoder.u_queue.filled_q[7]``; between registers +22.2 ps, ``u_registers.g_prbs[2].seed_value[10]`` to ``u_decoder.register_word_q[10]``

The top's worst setup is now a functional path with +33.3 ps, above the +10 ps aimed at; release 1.2's worst was the scan return at +2.4 ps.
The scan return reads +1,790.9 ps in shift mode at SS and has two core_clk periods in functional mode, where nothing reads it.
With its setup relaxed, the ECO stage's slew repair left it as a chain of 13 small buffers, about 920 ps from lane 3's latch to the first flop of the top's chain 1; shift mode times it against scan_clk's 10 ns.

Own checks
----------

Every one of the 15 own checks of ``make signoff`` passed on the release run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan``
     - passed: lane 8 chains, 7,957 scan flops; top 8 chains, 34,626 scan flops (the spare flops are in no chain)
   * - ``flat-timing``
     - passed: worst setup +38.4 ps (func, SS, ``g_feed[3].u_feed.wr_cfg_data[11]`` into lane 3's FIFO), worst hold +9.5 ps (func and shift, FF, inside lane 0), with the routed lane netlist in every lane; the scan return reads +3,543.9 ps in shift mode at SS
   * - ``clock-report-top``
     - passed: core_clk insertion 405.9 ps (402.6 ps in release 1.2) and skew 95.6 ps (90.3 ps) of the limits' 600 and 100 ps; lane_clk 255.3 ps with 22.7 ps in the top, skew 68.3 ps; banks -40.7 to -56.0 ps against -50; hold buffers 2.01%, SLVT 9.44%
   * - ``clock-report-lane``
     - passed: lane_clk insertion 226.8 ps, skew 44.9 ps; tables -50.3 to -56.9 ps against -60; hold buffers 2.57%, SLVT 6.08%
   * - ``schedule-report``, ``check-fourstate``, ``check-outline``, ``check-latency``, ``check-bench-assertions``, ``equiv-lane-final``, ``check-clamp-range``
     - passed; utilization 54.23% (lane) and 50.03% (top's west leg) at the floorplan, latency 10 lane cycles in every lane
   * - ``check-drc-table-pins``
     - passed: all 1,044 M4.W.3 markers of the top lie on an M4 pin of a table in a placed lane, and no other rule fails
   * - ``check-spares-lane``, ``check-spares-top``, ``check-spares-cases``
     - passed (below)

Spare cells
-----------

The spare check passed on both final DEFs of the release run, with every planned spare and tie cell placed within 10 um of its grid point, every input on its group's tie net, every output open, and every placed logic cell within 30 um of a spare of each kind.

.. list-table::
   :header-rows: 1

   * - Level
     - Spares
     - Share of placed logic cells
     - Farthest logic cell from a spare of a kind
   * - Lane
     - 255 in 15 groups, 15 tie cells
     - 0.98% of 25,899
     - 20.1 um (nor2)
   * - Top
     - 351 in 39 groups, 39 tie cells
     - 2.43% of 14,425
     - 25.9 um (nor2, at the port buffer ``input4423``)

The check's bad cases (``make check-spares-cases``) fail each broken copy of the lane's DEF on the rule that it breaks, the new case ``logic_far`` (a logic cell moved 60 um east of the die) on the distance rule alone.

The flow's timing against the sign-off's
----------------------------------------

Run rc-release-2.0-final timed both final layouts of release-2.0-rc (the same DEFs, byte for byte, as the sign-off read) in the layout tool, one mode and corner a session, on the sign-off's 20 worst setup and 20 worst hold endpoints of each check, with the flow's OpenRCX SPEF, which equals the sign-off's apart from its date line.
OpenROAD's timer on the same files matched the sign-off on all 320 figures (0.0 ps), so every difference below lies between the two timers.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Register paths, largest difference
     - Boundary paths, largest difference
     - Endpoints within 5 ps
   * - Lane, func (SS, FF)
     - 1.9 ps
     - 8.5 ps (``stat_*`` and ``wr_ready`` at FF)
     - 76 of 80
   * - Lane, shift
     - 0.0 ps
     - 1.8 ps
     - 80 of 80
   * - Top, func
     - 0.0 ps
     - 3.4 ps
     - 80 of 80
   * - Top, shift
     - 0.8 ps
     - 27.4 ps (``scan_out`` at SS, 1.79 ns of slack)
     - 60 of 80

Every hold endpoint agrees within 0.4 ps, and every path more than 5 ps apart is a boundary setup path on which the layout tool's timer is the pessimistic one, for the two causes found on the first release 2.0 build: for the output budgets it takes the mean-arrival reference register's early arrival with reconvergence credit, where the sign-off takes its late arrival without (``scan_out``, the lane's ``stat_*`` and ``wr_ready``), and it credits the shared scan_clk trunk about 0.8 times as much on paths launched on the falling edge in one lane and captured in the next (four lane ``scan_in`` pins, 5.2 to 6.6 ps).
New on these layouts, inside 5 ps: the layout tool by default counts two inputs of one gate on the same net as switching together, which the sign-off's timer does not; that moves one lane register path by 1.9 ps and some port paths by 1.8 to 4.8 ps, and with that setting of the layout tool turned off those differences go.
The flow is up to 3.4 ps optimistic on eight of the top's ``cfg_out_ready`` paths at SS and 1.2 ps at the lane's worst endpoint.

The flow's own finish summary, which loads both corners in one session, reads the top's functional setup at +29.0 ps where the sign-off reads +33.3 ps (the one-corner session reads +33.7 ps): it picks another reference register for the port budgets. The lane's reads +52.2 ps against the sign-off's +51.1 ps. Hold agrees everywhere.

Hand-off views
--------------

Release 2.0 builds both levels again from the RTL, which now holds release 1.2's endless segment loop, and adds spare cells to both levels for metal-only changes (specification, Spare cells).
Nothing changes for the chip at the pins: the outline, the pins and their places, the clocks, resets, supplies and scan chains are those of release 1.1 and 1.2.
The GDS, the abstracts, the Liberty views and the netlists of both levels are new, and ``make views`` builds them from the final layouts of the lane and the top.
Run views-2.0 built them from the final layouts of commit d5a60f8 (lane GDS SHA-256 b54326f34f648f49, top 973bbbd504a44f30, the same files as the release run's), in about 4 minutes; the abstract, keep-out and stand-alone constraint checks passed on both levels (``make check-views-sdc``, ``make check-views-lef-cases``, ``make check-views-gds-cases``).
From release 2.0 on, the timing models and the SPEF of both levels rest on OpenRCX parasitics, extracted as the sign-off extracts them, where release 1.x used the layout tool's own extraction (run record of release 2.0, The flow's timing against the sign-off's).

.. list-table:: Release 2.0 views (run views-2.0, MB and SHA-256)
   :header-rows: 1

   * - View
     - Lane
     - Top
   * - GDS
     - 34.8, b54326f34f648f49
     - 68.2, 973bbbd504a44f30
   * - LEF
     - 0.03, 9b8d30dd3e3346f9
     - 0.08, cff3f44c816f59e3
   * - Liberty SS, TT, FF
     - 0.7 each: fb22235b22caf659, 2227e27d27c344d3, dd52514c879198d8
     - 1.5 each: 71ba05b8ffa00cae, 1e2dc687bc7ee9fd, 9fb38d83c1ff3955
   * - Netlists (plain, with supplies)
     - 3.6, 6.6: 57a7f526aabb1c42, fcc8bab79262a19a
     - 1.9, 5.8: cb26222301c8f945, db6f2da2b3ad7d63
   * - SPEF
     - 38.7, 5f1a1975b48cecd9
     - 28.7, ddef87832a945901

The stand-alone constraints of release 2.0 kept every port slack within 38.6 ps (lane) and 53.0 ps (top) of the project's own constraints in ``make check-views-sdc``; the largest single differences are 24.1 ps on the lane's ``lane_rst_n`` in shift mode at SS and 27.7 ps on the top's ``cfg_in_data[11]`` in functional mode at SS.
The spare cells are in the netlists, with their inputs on tie-low cells and their outputs open, so a netlist comparison or an LVS at the chip sees them as cells that drive nothing.
Release 1.2 (the ECO'd top of release 1.1) is built from its own commit, 06b0d79, as the README says.

Not done and not run
--------------------

* ``signoff run --release`` was not run, since the top is not SIGNOFF PASS: its DRC stays open on the 'tool:' row, which the stand-in check covers.
* The ECO stage's repair loop still extracts the layout tool's way between its rounds; only its result is judged on OpenRCX, and in the release build one pass sufficed for the lane and two for the top. The repairs at global route use the global-route estimates.
* The lane balance and bank trims now read OpenRCX, but no run compared a layout balanced on the old extraction with this one at sign-off.
* TT was not compared between the flow and the sign-off, nor any endpoint beyond each check's 20 worst, and the timer differences on port paths were not traced into the tools.
* The top's sign-off clock skew (35.5 ps over its own registers, 22.9 ps in release 1.2) and the own check's core_clk skew over top and lanes (95.6 ps, 90.3 ps in release 1.2) are worse than release 1.2; the tree was built again on a new placement, with the banks fed from higher in it, and no trial tried to win the skew back.
* The corrected notes of the sign-off command's guide on timing views (one corner a session, constraints without ``set_driving_cell``) were read against ``flow/lane/views_final.tcl`` and ``flow/views/views.tcl``, which already write each corner in a session of its own from such constraints; no view was rewritten for them.
