ECO 1: endless segment loop
===========================

From release 1.2, ``SEG_LOOPS`` = 0xFFFF makes a segment repeat until run is written 0 (``doc/interface.rst``, Pattern memory and sequencer).
The change was made as an ECO on the routed top of release 1.1: the release's RTL, model, bench and scripts stay as they are, so that make still builds release 1.1, and the patches in ``eco/`` are applied to a copy (``make eco-src``).
The lanes are those of release 1.1 (lane GDS SHA-256 d527ee4a760c576b).

RTL patch
---------

In the replay branch, a loop count of all ones is kept instead of counted down, so ``last_play_q`` never sets and the segment never ends.
We proved the release netlist against the patched one register by register (``make eco-cone``): only one register's next state differs.

.. code-block:: text

   NOT-EQUIVALENT (mode strict)
     first difference: u_sequencer.loops_q[0]$_DFFE_PP_:data in frame 1, differs-under-names
     diagnosis (unchecked): points that differ, with registers paired by name or behaviour (1): u_sequencer.loops_q[0]$_DFFE_PP_:data

Counting 0xFFFF down gives 0xFFFE, which differs from 0xFFFF in bit 0 alone, so the other 15 bits of the count keep their next state.
The patched netlist's fan-in cone of that register has 30 cells and reaches 33 nets of the start layout (register outputs only: the write decode, ``running_q``, ``last_word_q``, ``last_play_q``, the count and the table's segment 0 entry).
The release netlist's cone of the same register has 25 cells. No flop is added, so the scan chains are unchanged.

Layout ECO
----------

``make eco-layout`` (``flow/eco/functional_eco.tcl``) reads the release top's final database and the sign-off command's own parasitics of it (a run of ``--only parasitics`` in ``build/lowari_edc_eco1/start_parasitics``), then:

1. takes the fill out and opens an incremental routing session,
2. frees the register's D pin and removes the cells that then drive nothing, net by net (3 cells: ``_15307_``, ``_15308_`` and ``_15309_``; the rest of the old cone also feeds other registers and stays),
3. makes the 30 cells and their inner nets with the prefix ``eco1_``, joins their inputs to the start layout's nets on the same register pins, and the cone's output to the D pin,
4. places each new cell at the mean place of the pins that it reaches and legalizes with every start cell locked,
5. times the cone on the sign-off parasitics, with placement estimates for the new nets, and lets repair change new cells and nets alone (it found nothing to repair),
6. removes the wires of the 70 touched nets, routes them incrementally, puts the fill back and checks the routing, and writes the database, DEF and netlist; the GDS is merged as in the release.

The legalizer moved the new cells up to 36.0 um from their first places (``DPL-9537``: no free site nearer on the routed layout), into the column at the east edge of the west leg beside the pattern banks (``runs/img/lowari_edc_eco1_cells.png``).
The cone's paths have room for that: on the routed ECO with the sign-off parasitics the worst setup into ``u_sequencer.loops_q[0]`` is +388.5 ps at SS and the worst hold +73.2 ps at FF (``build/lowari_edc_eco1/final/cone_timing_routed.txt``).

The ECO's timing reads the sign-off command's parasitics for every net that the command extracted from the start layout, and the flow's extraction only for the 70 rewired nets.
On the start layout it reads the release's sign-off figures, where the flow's own extraction reads 13 ps more setup:

.. code-block:: text

   start_func_setup_wns_ps 2.4       (sign-off parasitics; the release sign-off gave +2.3)
   start_func_hold_wns_ff_ps 10.4
   flow_func_setup_wns_ps 15.4       (the flow's extraction of the routed ECO)
   final_func_setup_wns_ps 2.4       (sign-off parasitics, rewired nets from the flow)
   final_func_hold_wns_ff_ps 10.4
   cells_added 30
   cells_removed 3
   nets_rerouted 70
   router_violations 0

The whole ECO stage takes about two minutes at 8 threads, and repeats exactly: the GDS came out with SHA-256 35790729a26ef839 in both runs after the last script change.

Fill
----

The frozen check's placement item does not count fill, which the DEF marks as SOURCE DIST.
We compared the fill of the two DEFs ourselves: 57 fill cells of the release are gone, 21 keep their names with another cell or place, and 76 are new, all in the rows beside the new cells.
Every other start cell keeps its name, cell and place.

Before and after
----------------

Sign-off figures of the release top (run top-signoff-8, the release 1.1 top of this machine's rebuild, GDS 52d3e1bb59a9c7b8) and of the ECO'd top (runs eco1-timing and eco1-layout on GDS 35790729a26ef839):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1 top
     - ECO'd top
   * - Setup, worst (func, SS)
     - +2.343 ps, lane 3's scan_out[2] to the top's chain
     - +2.380 ps, the same path
   * - Hold, worst (func, FF)
     - +10.369 ps, ``u_decoder.ready_q`` to ``in_word_q[30]/SI``
     - +10.369 ps, the same path
   * - Slew, worst of 0.32 ns
     - 0.2579 ns at ``rebuffer131/A``, 0 pins over
     - 0.2580 ns at the same pin, 0 pins over
   * - Capacitance, worst of 23.04 fF
     - 2.844 fF at ``_13231_/Y``, 0 pins over
     - 2.858 fF at the same pin, 0 pins over
   * - Routing rules, opens, shorts
     - 0, 0 of 14,993 nets, 0
     - 0, 0 of 15,020 nets, 0
   * - DRC
     - 1,209 markers of M4.W.3 on the tables' pins ('tool:' row)
     - the same 1,209 markers ('tool:' row)
   * - Antenna
     - not applicable (the kit has no antenna rules); the flow's check 0
     - the same

The setup path and the hold path are the release's; the ECO moves the worst setup by +0.04 ps, through the rewired nets near the sequencer.

Partial sign-off runs
---------------------

Each in a folder of its own, on the ECO'd top before the release run:

* eco1-logic: frozen, equiv, rtl and structure. equiv and rtl passed; frozen failed only on the three removed cells, which then went under ``except`` with their reason.
* eco1-timing: frozen, goals, slack, electrical, clocks, placement, routing and antenna. All passed (antenna not applicable); goals could not judge the bench's throughput, since the bench did not run.
* eco1-layout: size, grid, macros, crossings, parasitics, corners, exceptions, constrained, sdc, power, lvs, ir, levels and drc. All passed but drc, which gave the 1,209 markers of M4.W.3 under the ECO's 'tool:' row.
* record-eco1: the checks that give the recorded figures, with ``--record``, which wrote the ECO's 20 figures into ``runs/signoff.csv``.

Bench
-----

The endless cases were first written as a 13th run of the top bench. The sign-off's design check refused it (``bench/runs: 13 runs (at most 12)``), so they now continue the sequencer run (``doc/verification.rst``).
The folded run passed 12 of 12 runs in sign-off's simulator (19.8 s for all runs, the sequencer run 15.2 s), and every run with the bound checkers in the project's simulator.
On a copy of the patched sources without the RTL patch, that is on release 1.1's RTL, the sequencer run fails where the count of 0xFFFF runs out (run bench-rel11-endless):

.. code-block:: text

   fail run/test=sequencer,seed=4: BENCH FAIL (5 errors), after: ERROR: lane 1, lane cycle 148644: word 20080200802008020080, expected c1d2 ...
   ERROR: core cycle 157545: 65536 plays counted, 65738 awaited

Coverage of the patched RTL is 100% of 669 lines and 251 branches, and mutants 30 of 30 and 20 of 20, as in release 1.1.

Weaknesses
----------

* No mutant of the default draw falls on the new logic. Copies with 0xFFFE endless too, and with an idle cycle between plays, each failed the run; the release 1.1 failure above is the sign-off command's only record of it.
* Only the advance into an endless segment is played past 65,536 plays; the start and the wrap cases stop after about 5,000 and 2,000 plays.
* Which value a play takes after a write to the playing endless segment's ``SEG_LOOPS`` is free and is not judged; the run checks the next start's count.
* The endless cases start from the state that the sequencer cases leave, and fail only as the sequencer run.
* The new cells stand up to 36 um from the logic that they serve, because the legalizer found no free site nearer on the routed layout.
