Release 2.0
===========

Release 2.0 builds both levels again from the RTL, with release 1.2's endless segment loop in the RTL, spare cells in both levels for metal-only changes, and final timing on parasitics extracted as the sign-off extracts them.
Its layouts and sign-off figures come from one ``make signoff`` of commit 442c57c on a fresh clone, with ``build/`` a link to an empty folder (run release-2.0).

This record keeps the first release run and the trials before it. Release 2.0 was then changed and built again, and its release run, release-2.0-final, is recorded in "Release 2.0, the release run" (``runs/017-release-2.0-final.rst``), which supersedes the verdicts and figures below.

What changed and what stayed
----------------------------

* The segment sequencer holds a ``SEG_LOOPS`` count of 0xFFFF, so the segment plays until the host writes run = 0, and the reference model and the top bench follow (specification, RTL freeze). Nothing else in the RTL changed. The patches, scripts and sign-off configuration of ECO 1 left the branch, since release 1.2 is built from its own commit.
* Both levels carry spare cells to the plan in the specification (Spare cells): 15 groups of 17 cells in the lane and 24 groups of 9 in the top.
* The final reports of both levels, the lane's timing views and flat timing read OpenRCX parasitics, extracted as the sign-off extracts them.
* Changed settings, each with its reason in the scripts: the top's spare flops are inserted after its clock tree, and the top's global route keeps a reserve of 0.10 on M6 (0.15 before).
* Stayed: the outline, floorplan, pins, power grid, lanes' places, banks, scan architecture, skew schedules and every constraint but the top's scan return (below).

Runs before the release run
---------------------------

* release-2.0-try-1 (commit 927ba27, a clean clone) stopped at the top's first global route with 338 tracks of overflow, the tightest gcell at the inner corner of the L (133%). Its clock tree step had inserted 1,239 hold buffers, against 295 in the release 1.2 build, and its gated trees were twice as deep (161 to 174 ps against 80 ps on the 31-sink gate ``_03360_``, whose sinks had not moved).
* Four trials of the top's place and clock tree steps on try-1's lane found the cause:

  .. list-table::
     :header-rows: 1

     * - Trial
       - Top spares
       - Scan return constraint
       - Setup after the tree (ps)
       - Hold buffers
     * - spares-A
       - none
       - cut (927ba27)
       - +41.0
       - 325
     * - spares-B
       - all kinds
       - release 1.2's
       - -52.5
       - 1,023
     * - spares-C
       - all but the flops
       - cut
       - +45.7
       - 371
     * - spares-D
       - all kinds, none in the spine
       - cut
       - +4.9
       - 1,427
     * - spares-E
       - gates at placement, flops after the tree
       - cut
       - +48.1
       - 359

  With the spare flops present, whose clock pins hang on a tie net, the top's tree builder built deeper gated trees, and hold repair paid for it. The lane showed no such effect (729 hold buffers against 1,088 in release 1.2), so its flops stay at placement. We did not find why the builder reacts at the top.
* The top's scan return was first cut as a crossing (commit acf3fd1), as the review of release 1.2 asked. The early sign-off of CI on that commit failed its constrained check ("lane_clk3 to core_clk: no bound on the paths to ... SI"), since a crossing must keep a bound from its launching clock and a false path overrides it, and its exceptions check found that the false path matched no path. A bound from lane 3's pins alone (run sdc-trial-A) still failed the constrained check, and a bound from lane_clk3 through those pins (run sdc-trial-B) passed it, but such a bound cannot hold in 600 ps: lane 3's own arc to its pin takes about 430 ps and the wire about 320 ps. Commit 62c3b72 therefore kept release 1.2's timing of the wire as a half-cycle core_clk path, which the release run then read at -8.7 ps (below).
* release-2.0-try-2 (the files of commit 6c1c34d, a clean clone) placed and built the top's tree with 306 hold buffers, and stopped at global route with one track of overflow on an M6 edge at lane 0's north-west corner (27 against 26). Commit 442c57c lowers the M6 reserve to 0.10; M6 is 14% used over the die.
* lane-equiv-1 ran the sign-off's structure, equivalence, RTL and constrained checks on try-1's lane, which holds 30 spare flops: structure and equivalence passed.

Verdicts
--------

The release run started at 14:51 from a clean clone of 442c57c. The lane's whole run ended at 15:15 and the top's at 15:36.
GDS SHA-256: lane c440262a8fb98cda, top bbeb782a55784b3f.

.. code-block:: text

   edc_lane: SIGNOFF PASS edc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   lowari_edc: SIGNOFF FAIL lowari_edc (not signed off): 28 passed; failed: slack; open: drc; not applicable: frozen, antenna, rebuilt, faults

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
     - +31.3 ps
     - +2.4 ps
     - -8.7 ps
   * - Hold, worst
     - +6.0 ps
     - +5.7 ps
     - +10.4 ps
     - +5.1 ps
   * - Router and DRC markers
     - 0, 0
     - 0, 0
     - 0, 1,209 M4.W.3 ('tool:' row)
     - 0, 1209
   * - Static IR drop, worst rail
     - 0.20%
     - 0.19%
     - 1.46%
     - 1.47%
   * - Clock skew and insertion (sign-off's figures)
     - 47.8 ps, 234.2 ps
     - 69.6 ps, 246.1 ps
     - 22.9 ps, 351.8 ps
     - 29.7 ps, 341.2 ps
   * - Standard-cell area (sign-off, without fill and taps)
     - 5,100.0 um2
     - 5,104.7 um2
     - 2,330.8 um2
     - 2,356.4 um2
   * - Power, workload at the power corner
     - 41.4 mW
     - 41.5 mW
     - 209.7 mW
     - 209.8 mW
   * - Coverage, mutants
     - 100%, 100%; 100%
     - 100%, 100%; 100%
     - 100%, 100%; 100%
     - 100%, 100%; 100%

Classes that are worse than release 1.2:

* Top setup, -8.7 ps against +2.4 ps, so the top's whole run is SIGNOFF FAIL on slack: the scan return of chain 1 from lane 3 into ``u_sequencer.g_segment[19].length_value[3]``/SI, the same class of path as release 1.2's worst, now with its first flop farther from the lanes and its clock behind a gate (below). The flow's final report, on OpenRCX parasitics, read the same -8.7 ps, where the layout tool's extraction had read +8.0 ps after the ECO stage.
* Top hold, +5.1 ps against +10.4 ps at FF, now a functional path: the port ``cfg_in_valid`` into ``u_decoder.in_valid_q``. Release 1.2's worst hold was a scan input (``u_decoder.ready_q`` into ``in_word_q[30]``/SI). The port's hold budget is the constraints' own, and the ECO stage's hold margin of 5 ps is judged on the layout tool's extraction.
* Top standard-cell area, 2,356.4 um2 against 2,330.8 um2, of which the spares take about 30 um2.

* Lane setup, +31.3 ps against +47.8 ps. The worst path is now a tail term into the adder tree (``u_tail.g_coefficient[2].g_copy[1].g_linear.g_position[0].term[0]`` to ``u_sum.g_position[2].partial_s4[0][17]``), which read +55.0 ps in release 1.2. The lane was placed again with its spare groups, and its route and ECO stages repair only paths below their 20 ps margin on the layout tool's extraction, which read the lane at +23.7 ps after the ECO stage against +46.3 ps in release 1.2.
* Lane hold, +5.7 ps against +6.0 ps at FF, on ``scan_in[0]`` into ``u_fifo.g_entry[6].entry_data[4]``, a port path.
* Lane clock skew, 69.6 ps against 47.8 ps of the limit's 80 ps, and insertion 246.1 ps against 234.2 ps of 350 ps, the sign-off's figures for scan_clk in shift mode, whose tree was built again with the new placement.

Own checks
----------

Every one of the 15 own checks of ``make signoff`` passed on the release run, which then ended with "not signed off: lowari_edc" (exit status 2), since the top is SIGNOFF FAIL.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan``
     - passed: lane 8 chains, 7,957 scan flops; top 8 chains, 34,626 scan flops (the spare flops are in no chain)
   * - ``flat-timing``
     - passed: worst setup +1.8 ps on the same scan return, ``u_lane3/scan_lockup_1/Q`` to ``u_sequencer.g_segment[19].length_value[3]``/SI, and worst hold +24.8 ps, with the routed lane netlist in every lane
   * - ``clock-report-top``
     - passed: core_clk insertion 266.1 ps (402.6 ps in release 1.2) and skew 94.5 ps (90.3 ps) of the limits' 600 and 100 ps; lane_clk 157.9 ps with 13.0 ps in the top, skew 44.9 ps
   * - ``clock-report-lane``, ``schedule-report``, ``check-fourstate``, ``check-outline``, ``check-latency``, ``check-bench-assertions``, ``equiv-lane-final``, ``check-drc-table-pins``, ``check-clamp-range``
     - passed
   * - ``check-spares-lane``, ``check-spares-top``, ``check-spares-cases``
     - passed (below)

The core_clk skew of 94.5 ps is 4.2 ps worse than release 1.2's and 5.5 ps inside its limit; the tree was built again on the new placement.
The flat timing reads the scan return at +1.8 ps where the sign-off, on the lane's timing view, reads -8.7 ps.

Spare cells
-----------

The spare check passed on both final DEFs of the release run (``make check-spares-lane``, ``make check-spares-top``), with every planned spare and tie cell placed within 10 um of its grid point (5.9 um at most in the lane, where the middle row's groups land on the tables, and 2.7 um in the top), every input on its group's tie net and every output open.

.. list-table::
   :header-rows: 1

   * - Level
     - Spares
     - Share of logic cells
     - Farthest logic cell from a spare of a kind
   * - Lane
     - 255 in 15 groups, 15 tie cells
     - 1.00% of 25,440
     - 24.1 to 27.5 um
   * - Top
     - 216 in 24 groups, 24 tie cells
     - 1.53% of 14,095
     - 97.2 to 97.9 um, all at port buffers in the edge strip under the lanes, which the plan leaves out

The check's bad cases (``make check-spares-cases``) fail each broken copy of the lane's DEF on the rule that it breaks.

The flow's timing against the sign-off's
----------------------------------------

The flow's own extraction read the release 1.2 top's worst path 13 ps more optimistic than the sign-off.
We compared the two extractions of the release 1.2 layouts net by net.
The sign-off's parasitics are the same at every corner, layer resistance agrees within 0.2%, and the cuts differ by about 0.5 ohm (0.3 ps on the path).
The layout tool's extraction has 9% (top) to 12% (lane) more capacitance in total, and spreads a straight wire's coupling along it, where OpenRCX keeps the wire as one resistor with its coupling at the far end.
On the twelve M6 nets of the worst path that gives 37.9 ps of wire delay against 50.5 ps, which is the 0.5 to 1.7 ps per stage.
None of the layout tool's extraction options closed the gap (14.7 to 21.5 ps).

The fix runs OpenRCX in OpenROAD on the DEF that the stage writes, with the cut resistances that the sign-off uses, and reads the SPEF back (``flow/openrcx.tcl``, ``flow/rcx.tcl``).
On the release 1.2 layouts, one mode and corner a session, the 20 worst setup and hold endpoints then agreed with the sign-off's within 0.3 ps on register paths and 0.5 ps on hold, against up to 14.2 ps before.
Some port paths still differ with identical parasitics (up to 9.5 ps on the lane's ``wr_ready`` at FF, 4.3 ps on the top's ``cfg_out_ready``), where the layout tool picks another reference register for the mean clock arrival than the sign-off does.
The repair loops at route and in the ECO stages keep the layout tool's extraction, whose figures they are judged on; the top's ECO stage keeps its 20 ps setup margin, which covers the 13 ps.

The top's scan return after the release run
-------------------------------------------

The release run's top read -8.7 ps of setup in the flow's final report, on OpenRCX parasitics, on the scan return of chain 1 from lane 3 into ``u_sequencer.g_segment[19].length_value[3]``/SI.
That flop is the first of the top's segment of chain 1 and stands about 540 um from lane 3, behind ten buffers, and its clock arrives 1,305 ps after the edge, behind a clock gate.

.. code-block:: text

   500.0  500.0   clock lane_clk3 (fall edge)
   443.9  967.9 v u_lane3/scan_out[1] (edc_lane)
   ...     (ten BUFx6f and BUFx12f)
     5.4 1266.5 v u_sequencer.g_segment[19].length_value[3]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_SL)
        1257.8   data required time
          -8.7   slack (VIOLATED)

Commit f7a3f8d times these wires from lane 3's clock pin through its scan_out pins with one more core_clk period for setup, and hold at its usual edge.
The crossing keeps a bound, so the sign-off's crossing rule holds, and the reason is the one that the cut would have had: nothing reads the wires in functional mode.
A top-only build of that commit on the release run's lane (run mcp-1) gave, in the sign-off's own checks:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 89 s
   PASS  electrical   13 of 13 items passed, 89 s
   PASS  slack        36 of 36 items passed, 89 s
   PASS  constrained  19 of 19 items passed, 171 s
   figures: period_ns=1 setup_slack_ns=0.031731 hold_slack_ns=0.009577

Its exceptions check failed there, since the sign-off found no path that matched ``-from [get_clocks lane_clk3] -through`` the pins, though the timer applied the exception.
Written from lane 3's clock pin (run mcp-a) or to core_clk (run mcp-b), both the constrained and the exceptions checks passed; ``-from`` the clock with ``-to`` core_clk (run mcp-c) failed the same way.
Commit f7a3f8d uses the form of mcp-a.
No whole sign-off run and no ``make signoff`` of f7a3f8d was made, so release 2.0 is not yet built from it.

Release 1.2 from its commit
---------------------------

Release 1.2 left the branch and is built from its own commit.
Run rebuild-1.2 did this as a new user would: a fresh clone, ``git checkout 06b0d79``, ``build/`` a link to an empty folder, and ``make signoff``, from 10:06 to 10:58 (52 minutes).
Its three GDS files have the hashes of the release 1.2 record (lane d527ee4a760c576b, release 1.1 top 52d3e1bb59a9c7b8, release 1.2 top 35790729a26ef839), and it gave the same verdicts and figures: lane SIGNOFF PASS (+47.8 ps setup, +6.0 ps hold), release 1.1 top SIGNOFF OPEN on drc (+2.3, +10.4), release 1.2 top SIGNOFF OPEN on drc (+2.4, +10.4, IR 1.46%), and every one of its 20 own checks passed.

The flow's timing on the release 2.0 layouts
--------------------------------------------

Run rc-release-2.0 timed both final layouts of the release run with the flow's OpenRCX SPEF, one mode and corner a session, on the sign-off's 20 worst setup and 20 worst hold endpoints. The flow's SPEF equals the sign-off's apart from its date line, and OpenROAD's timer on it matched the sign-off in all 16 checks.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Register paths, largest difference
     - Boundary paths, largest difference
     - Endpoints within 5 ps
   * - Lane, func (SS, FF)
     - 0.5 ps
     - 7.8 ps (``stat_*`` and ``wr_ready`` at FF)
     - 76 of 80
   * - Lane, shift
     - 0.0 ps
     - 1.8 ps
     - 80 of 80
   * - Top, func
     - 0.1 ps
     - 4.4 ps
     - 80 of 80
   * - Top, shift
     - 0.1 ps
     - 27.3 ps (``scan_out`` at SS, 1.78 ns of slack)
     - 60 of 80

The worst setup of the top read -8.7 ps in both.
Every path more than 5 ps apart is a port or lane-pin path on which the layout tool's timer is the pessimistic one: it takes the mean-arrival reference register's early arrival with reconvergence credit where the sign-off takes its late arrival without, and it gives 25.9 ps of credit on the shared scan_clk trunk where the sign-off gives 32.3 ps.

Not done and not run
--------------------

* No whole sign-off and no ``make signoff`` of f7a3f8d, the commit that gives the scan return its extra period; its figures come from the top-only runs mcp-1 and mcp-a.
* Repairs at route and in the ECO stages are still judged on the layout tool's extraction, not on the corrected figures.
* ``make views`` of release 2.0 was not run, and ``signoff run --release`` was not run, since the top is not SIGNOFF PASS.
* ``runs/signoff.csv`` keeps release 1.x's figures for both levels; the record checks of the release run passed against them (17 of 17 and 22 of 22).
* CI (``.ci/run`` on a clean clone with an empty HOME) passed on commit bf2ea9f in about 22 minutes, with the release run beside it on the machine.
