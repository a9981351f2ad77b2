Release 3.1 at 8 GBd: release 3.1's layouts taken through sign-off at 1.0 ns
=============================================================================

The 8 GBd grade takes release 3.1, so that its hand-off carries the three mends of release 3.1 (run record of release 3.1).
Releases 2.0 to 2.2, the grade's earlier hand-off, keep the three faults.
Of the two ways to a mended 8 GBd release, release 3.1's own layouts taken through sign-off at 1.0 ns, or a layout of the mended RTL at 1.0 ns, the first was tried first, since it needs no new layout, and it met every limit; so one layout of each level serves both grades.

The run is release-3.1-8gbd: one ``make signoff GRADE=8gbd`` of commit 5ce2e8c, 22:09 to 22:44 (35 minutes), on the build of run release-3.1, whose layout stages were up to date, so ``make`` built nothing.
The working tree differed from 5ce2e8c in documents only.
GDS SHA-256: lane a59812aafdcd916a, top bf30e0480684d886, release 3.1's.

What the grade's sign-off runs with
-----------------------------------

* The locked 8 GBd limits (``signoff/edc_lane_8gbd.limits.toml``, ``signoff/lowari_edc_8gbd.limits.toml``): release 2.2's, with the period at 1.0 ns and every other target as in the 9 GBd limits.
* ``signoff/edc_lane_8gbd.toml`` and ``signoff/lowari_edc_8gbd.toml``, which include those limits and the body that both grades share (``signoff/*.common.toml``), and add the 8 GBd constraints, design descriptions at 1.0 ns, the lane's 300 ps share of the core_clk interface (delays of 700 ps) and, at the top, the lane's 8 GBd run for the levels check.
* The 8 GBd functional constraints (``constraints/*_8gbd.func.sdc``), which ``scripts/grade_constraints.py`` writes from the 9 GBd ones with both clocks at 1000 ps and the lane's delays at 700 ps; shift mode uses the same constraints in both grades.
* The design descriptions ``designs/*_8gbd.json``: the 9 GBd ones with every clock's period and target at 1.0 ns and the 8 GBd constraints, so the sign-off's benches and power run at 1.0 ns. ``make check-grade-files`` fails when the constraints or the descriptions drift from the 9 GBd ones (seen on a 640 ps lane budget, a hand-edited period and a description without one RTL file).
* The own checks that read the period (clock reports, skew schedule report, flat timing with the top's share at 550 ps, the DRC stand-in on this run) read the 8 GBd constraints and write to folders of their own; the others read the layout or the RTL alone.

The 9 GBd configurations became a file for the grade and the shared body. Run release-3.1-recheck, one ``make signoff`` of d8b3049 on the same layouts (22:48 to 23:20, 32 minutes), gave run release-3.1's verdicts and sign-off figures again (lane +47.6 ps, +9.1 ps, IR 0.20%, 46.5 mW; top +17.8 ps, +12.2 ps, IR 1.64%, 233.7 mW, 1,209 markers on table pins), and all 21 own checks passed.

Trials before the run
---------------------

* 8gbd-lane-trial: the lane's sign-off with the 8 GBd limits and the 9 GBd design description. The ``sdc`` check failed on the description's 0.888 ns target, and ``power`` on a workload run at 0.888 ns against a mode timed at 1.0 ns; stopped. Hence the 8 GBd design descriptions.
* 8gbd-first: ``make signoff GRADE=8gbd`` of ef4be2d. The lane failed on ``record`` alone, since ``runs/signoff.csv`` had no row for the new configurations; stopped during the top.
* record-8gbd-lane and record-8gbd-top: ``signoff run --record`` of each 8 GBd configuration (lane SIGNOFF PASS, top SIGNOFF OPEN on the DRC row alone), whose rows are committed in 5ce2e8c.

Verdicts
--------

* Lane: SIGNOFF PASS, 29 checks passed, +87.6 ps setup (the port ``wr_cfg_data[19]``) and +9.1 ps hold (a scan stitch in the FIFO), IR 0.18% on ``VDD`` and 0.17% on ``VSS``, 41.9 mW.
* Top: SIGNOFF OPEN on its DRC 'tool:' row alone, 29 checks passed, +84.4 ps setup (the scan wire from lane 1 to lane 2, bounded at 600 ps in both grades) and +12.2 ps hold (the port ``cfg_in_data[25]``), IR 1.29% on ``VDD`` and 1.48% on ``VSS``, 211.8 mW. The levels check read the lane's 8 GBd run. The row's stand-in (``make check-drc-table-pins``) found every one of the 1,209 M4.W.3 markers on an M4 pin of a table inside a lane, and no other rule failing; the command, at version 1.6d, gives the same markers as at 9 GBd.
* Every own check passed (21): the 20 of release 3.1 and ``check-grade-files``.
* Bench runs at 1.0 ns: the lane's 12 runs and the top's 12 passed, the top's ``sequencer`` and ``prbs`` runs among them with the release 3.1 cases of the ``SEQ_LAST`` write and the PRBS order change. Coverage was 100% of 290 lines and 86 branches (lane) and of 681 lines and 265 branches (top); the mutants 30 of 30 and 20 of 20 at both levels, as at 9 GBd.

Excerpts of the sign-off output (``build/signoff/grade_8gbd/*.log``; lines shortened):

.. code-block:: text

   signoff 1.6d: edc_lane_8gbd (block, asap7)
   PASS  slack        36 of 36 items passed, 100 s
   PASS  bench        16 of 16 items passed, 333 s
   PASS  drc          3 of 3 items passed, 397 s
   PASS  ir           2 of 2 items passed, 465 s
   SIGNOFF PASS edc_lane_8gbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff 1.6d: lowari_edc_8gbd (block, asap7)
   OPEN  drc          3 of 4 items passed
           fail rule/M4.W.3: 1209 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
           note: the deck ran on 333 of the die's 1664 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN lowari_edc_8gbd (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults

The lane's DRC ran on 36 of its 112 windows and the top's on 333 of 1,664, as the command draws them, as many as in run release-3.1; whether they are the same windows was not compared.

The grades side by side
-----------------------

Release 3.1's figures at 9 GBd are from run release-3.1; at 8 GBd from this run. The layouts are the same files.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, 9 GBd
     - Lane, 8 GBd
     - Top, 9 GBd
     - Top, 8 GBd
   * - Setup at SS (sign-off)
     - +47.6 ps
     - +87.6 ps
     - +17.8 ps
     - +84.4 ps
   * - Configuration stream, worst port (``cfg_out_ready``)
     -
     -
     - +17.8 ps
     - +129.8 ps
   * - ``ser_data``, setup at SS and hold at FF
     -
     -
     - +31.8 ps, +156.8 ps
     - +143.8 ps, +156.8 ps
   * - Hold at FF (sign-off)
     - +9.1 ps
     - +9.1 ps
     - +12.2 ps
     - +12.2 ps
   * - Flat timing, setup and hold
     -
     -
     - +56.3 ps, +9.1 ps
     - +118.0 ps, +9.1 ps
   * - Top's part of the core_clk interface (flat)
     -
     -
     - 386.9 ps of 478
     - 386.9 ps of 550
   * - IR drop, VDD and VSS
     - 0.20%, 0.19%
     - 0.18%, 0.17%
     - 1.43%, 1.64%
     - 1.29%, 1.48%
   * - Power at SS
     - 46.5 mW
     - 41.9 mW
     - 233.7 mW
     - 211.8 mW
   * - DRC
     - pass
     - pass
     - 1,209 M4.W.3 (tool row)
     - 1,209 M4.W.3 (tool row)

The clock reports (insertion, skew, scheduled sinks, hold buffers, SLVT), scan, four-state reset, outline, latency, the lane's final equivalence, the clamp proof, the spare and reach checks, the FIFO restart check and the bench assertions printed the same judged lines as in run release-3.1, since they rest on the layout or the RTL alone; the schedule report's setup into and out of each scheduled sink is 112 ps larger (``runs/schedule-report_8gbd.rst``).
At 1.0 ns the top's worst setup is the scan wire from lane 1 to lane 2, which the constraints bound at 600 ps in functional mode whatever the period, and flat timing's worst is a FIFO word in lane 0, bound at 600 ps in the same way.
Release 2.2 drew 209.7 mW at 1.0 GHz (run release-2.2); release 3.1's layouts draw 211.8 mW at the same clock.

Hand-off views
--------------

``make views GRADE=8gbd`` and ``make check-views-sdc GRADE=8gbd`` at ef4be2d (run views-3.1-8gbd, 21:27 to 21:33) built the 8 GBd grade's views under ``build/handoff_8gbd`` and passed every view check.
The GDS, LEF, netlists and SPEF are the 9 GBd grade's files (the SPEF but for its date line), and so are the top's Liberty models and the lane's SS model; the lane's TT and FF models differ only in the ``minimum_period`` figure of ``core_clk`` in the fifth decimal of a picosecond.
The stand-alone constraints carry 1000 ps, and the mean arrivals measured for them are those of run views-3.1.
In ``check-views-sdc`` every port was timed in both forms or neither; the largest moves were 23.4 ps in the lane (shift, SS, ``wr_symbols[9]``) and 30.5 ps in the top (func, SS, ``cfg_in_data[14]``), each within its spread.

What was not run or stays open
------------------------------

* ``signoff run --release``, since the top is not SIGNOFF PASS at either grade.
* A layout of the mended RTL built at 1.0 ns, since release 3.1's layouts meet every 8 GBd limit. The 8 GBd grade therefore carries the 9 GBd grade's cells, among them 5.94% (lane) and 14.51% (top) SLVT cells and the hold buffers that its trees need, and draws the power of those cells.
* The own simulations that run on clocks of their own (the FIFO restart bench with core_clk at 888 ps, the latency, scan, four-state and assertion runs) are zero-delay and ran as at 9 GBd; no run of them takes the 8 GBd period.
* The metal-only change's scripts, which have not been run on release 3.1's top.
