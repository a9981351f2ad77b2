Release 2.1: sticky end-of-playback flag in the metal layers
=============================================================

Release 2.1 adds ``STATUS[24]`` seq_done (interface note, Top registers) to release 2.0's routed top, with no cell added, removed, moved or resized.
The lanes, their netlist, GDS (b54326f34f648f49) and views stay release 2.0's.

Plan of the change
------------------

We wrote the plan from the trial layouts of the change on release 2.0's routed top (GDS 973bbbd504a44f30), before the release run. A reader with no part in it then read the plan against the requirements (design review, Release 2.1 change plan).

Logic
~~~~~

The RTL keeps the form of the other sticky flags, so that the spares build it gate for gate and the equivalence needs no exception:

* ``seq_done_q`` resets synchronously and takes ``seq_done | (seq_done_q & ~(clear & write_data[24]))``, where ``seq_done`` is the sequencer's natural end (``running & last word & last play & last segment & ~wrap``).
* ``read_data[24]`` gains ``STATUS read & seq_done_q``.

Synthesis of the patched RTL with release 2.0's settings gives 9,398 cells in the sign-off's count, against 9,355 for release 2.0's RTL.
The proof of release 2.0's synthesized netlist against it (``make eco2-cone``) names two registers: the new ``u_registers.seq_done_q`` and ``u_decoder.register_word_q[24]``, the register of the read word's bit 24.
Every other register's next state is proved unchanged.

Each signal that the new logic needs already has a net in release 2.0's layout: the sequencer's ``~finish`` (an OR3 of the flops' outputs), the decoder's ``~clear``, ``~write_data[24]`` (the flop's QN), ``~rst_n`` (a reset tree buffer), ``~(read_address == STATUS)`` (the buffer that selects the other status bits) and ``~read_data[24]`` of release 2.0.
So the change takes four gates and the flop, all of the kinds of the spare plan (``flow/eco2/change.txt``):

.. list-table::
   :header-rows: 1

   * - Gate
     - Kind
     - Function
     - Spare
     - Farthest cell that it joins
   * - seq_done
     - scan flop
     - ``seq_done_q``
     - spare_leg_column_0_1_flop_0
     - the AOI21 of group leg_column_0_0, 34.8 um
   * - done_true
     - inverter
     - ``seq_done_q`` from the flop's QN
     - spare_leg_column_0_1_inverter_0
     - the OAI21 of group leg_column_0_0, 34.6 um
   * - done_kept
     - OAI21
     - ``~seq_done_q | (clear & write_data[24])``
     - spare_leg_column_0_0_oai21_0
     - the inverter, 34.6 um
   * - done_next
     - AOI21
     - ``~rst_n ? 0 : finish | ~done_kept``, the flop's next state
     - spare_leg_column_0_0_aoi21_0
     - the flop, 34.8 um
   * - status_bit24
     - OAI21
     - ``read_data[24]``, into the hold buffer ahead of ``register_word_q[24]``
     - spare_leg_column_0_1_oai21_0
     - the select buffer rebuffer4136, 22.3 um

The script takes each gate's spare as the free one of its kind nearest the release 2.0 cells that it joins, and the flop nearest all of them.
The logic lies between the sequencer (y = 82 um) and the read register (y = 145 um) in the west leg's spine, whose groups leg_column_0_0 (y = 96 um) and leg_column_0_1 (y = 131 um) serve it.
Release 2.0's inverter that fed the read register's hold buffer is left with its output open.

Clock, scan and layers
~~~~~~~~~~~~~~~~~~~~~~

* Clock: the flop leaves its tie net for the core_clk leaf net ``clknet_leaf_40__03359_``, whose buffer stands 3.3 um away and whose tree reaches the root of the status flags' clock through buffers alone, with no clock gate, as the RTL register has none.
  The leaf gains one sink.
  The clock report measures its arrival against the core_clk skew figure (95.6 ps of 100 ps in release 2.0); no scheduled sink is on this leaf.
* Scan: the flop is cut into top chain 4 between ``g_feed[1].u_prbs.state_q[13]`` and ``state_q[14]``, both within 0.5 um, and takes the later flop's scan enable net.
  SDFH inverts like every other scan flop, so the chain record adds one flop to chain 4 (``scan_chains.txt`` of the change) and the shift test expects the inversion from the chain's length.
* Nets: 17 nets change pins, which the sign-off's goal holds as nets rerouted: the five new nets, the six release 2.0 nets that gain a load, the clock leaf, the scan enable net, the chain net that the flop cuts, the read bit's old net and the two groups' tie nets.
* Layers: the router routes each of these nets again whole, with every other net's wires held, and it takes the change's routes up to M7 where it finds room.
  Two of the nets already reached M6 or M7 in release 2.0 (net4136, the status select, and _02123_, ``~write_data[24]``), and the new routes of net8853 and net3034 and of the flop's output climb to M7 as well.
  So M1 to M7 and V1 to V6 change, and V7, M8, V8, M9, V9 and Pad, which carry the supply straps and pads alone, are held by the sign-off's frozen check.
  A route that only added a branch to each net would have kept M5 to M7 for those two nets, and the router has no such mode (Trials below).

Timing
~~~~~~

No hold buffer can be added, so the spares' places and wires alone must give setup and hold.
On the layout of trial eco2-pre, timed on OpenRCX parasitics at both corners and modes, every register input whose fan-in changed meets both by a wide margin:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at SS
     - Hold at FF
   * - ``seq_done_q`` (the spare flop's D)
     - +393.9 ps
     - +76.6 ps
   * - ``register_word_q[24]``
     - +315.6 ps
     - +49.1 ps
   * - the spare flop's scan input
     - +807.3 ps
     - +32.7 ps
   * - ``state_q[14]``'s scan input, now after the spare
     - +833.8 ps
     - +27.2 ps

The worst paths of the top are release 2.0's (+29.0 ps setup and +12.0 ps hold in the flow on OpenRCX, +33.2 and +12.0 ps in the sign-off of run release-2.1).

Trials
------

Every trial ran ``make eco2`` on release 2.0's routed top, from the layout commits of this record, and was judged by the wire comparison at the end of the layout stage (``wires.txt``), which fails on any rewired net that the change did not touch and on any changed special net.

.. list-table::
   :header-rows: 1

   * - Trial
     - What changed
     - Result
   * - eco2-pre
     - the plan as above
     - 17 nets rewired, all predicted, no special net; router and wiring checks clean; GDS 5a6979950d5b3a6e; every release 2.1 check passed
   * - eco2-loop
     - the flop in group leg_column_0_0, nearest its next state's cells (on leaf clknet_leaf_46__03359_, cut into chain 4 between two decoder queue flops)
     - the router moved one neighbouring net's wires (_09174_, a jog on M2 and M3 at 36.5, 123.4 um), so 18 nets changed against 17 predicted, and the check failed
   * - eco2-narrow
     - the routing layers narrowed to M2 to M4 for the change
     - 32,326 router faults, on the wires that other nets keep above M4
   * - eco2-capacity
     - no global routing capacity above M4
     - router clean, but the new routes still reached M7 (the flop's output net)
   * - eco2-top
     - the detailed router's top layer set to M4
     - 32,666 router faults; a check over every layer after the narrowed route still found 32,897 and the wiring check 1,233 faults, so the narrowed route itself had damaged the other nets' wires

So the layers stay open: the change needs M1 to M4 and V1 to V3 for its new routes, and M5 to M7 and V4 to V6 change only because the router routes a touched net again whole and climbs where it finds room.
The splice of held wires that the closing notes of the sign-off describe (held nets made special, the changed nets routed, their wires spliced back) was not tried.

Release 2.1, the release run
----------------------------

Release 2.1 is built from commit fa09e73.
Its layouts, verdicts and figures come from one ``make signoff`` of that commit on a fresh clone, with ``build/`` a link to an empty folder (run release-2.1, 22:13 to 23:24, 71 minutes).
The run built release 2.0 first, both levels from the RTL, then release 2.1's change on release 2.0's routed top.

GDS SHA-256: lane b54326f34f648f49 and release 2.0 top 973bbbd504a44f30, both equal to release 2.0's, and release 2.1 top 5a6979950d5b3a6e, equal to trial eco2-pre's.

.. code-block:: text

   edc_lane: SIGNOFF PASS edc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   lowari_edc: SIGNOFF OPEN lowari_edc (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
   lowari_edc_eco2: SIGNOFF OPEN lowari_edc_eco2 (not signed off): 30 passed; open: drc; not applicable: antenna, rebuilt, faults
   OPEN  drc  3 of 4 items passed
         fail rule/M4.W.3  1044 of 'M4 vertical width may not be an even integer multiple of its minimum width'

Both tops are open on their DRC 'tool:' rows alone, with the same 1,044 markers, every one on a table pin inside a lane (``make check-drc-table-pins``, ``make check-drc-table-pins-eco2``).
``make signoff`` then ended with "not signed off: lowari_edc lowari_edc_eco2" (exit status 2), since no top is SIGNOFF PASS.

Release 2.1's sign-off, in its own words where it judges the change:

* frozen, 12 of 12: base_layers, ports, pins, pin_order, outline and placement 0 changes, the clock tree 1 change (the spare flop's sink, listed under ``except``), and V7, M8, V8, M9, V9 and Pad 0 changes.
* goals, 7 of 7: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 17 (at most 17), with the locked goals.
* equiv: 2,799 of 2,799 registers' next states and clocks proved equal to the resynthesized netlist, the spare flop among them; rtl: 2,799 of 2,799 proved equal to the RTL.
* bench 12 runs, coverage 100% of 674 lines and of 253 branches, mutants 30 of 30 (1 set aside) and 20 of 20 (1 proved equivalent, 1 set aside); record 23 of 23 against the figures of run record-eco2.

The lane's mutant 20 was proved equivalent in this run (30 of 30 and 20 of 20).

Own checks, every one passed:

* Release 2.0: both clock reports, scan shift, four-state reset, flat timing, outline, latency, bench assertions, the final lane equivalence, the DRC stand-in, the clamp proof, the schedule report and the spare checks of both levels with their cases.
* Release 2.1: scan shift through every chain (8 chains, 34,627 scan flops, the joined flop in chain 4), four-state reset, flat timing with the lanes' routed netlists (+38.4 ps setup and +24.6 ps hold in functional mode, +9.5 ps hold in shift mode, at the worst sessions), the clock report (core_clk 405.9 ps insertion and 95.6 ps skew over 6,043 registers, one more than release 2.0's 6,042), the schedule report (every scheduled sink within tolerance at SS), outline, latency (10 lane cycles in every lane), bench assertions, the DRC stand-in, the spare check with the used spares and its cases, and the rewiring check's cases.
* The rewiring check at the end of ``make eco2`` found the 17 touched nets rewired, no other net and no special net changed.

Before and after, by class, against release 2.0 (the top of this run's release 2.0 build, which equals release-2.0-final's):

.. list-table::
   :header-rows: 1

   * - Class
     - Top, release 2.0
     - Top, release 2.1
   * - Setup, worst of all modes and corners
     - +33.3 ps
     - +33.2 ps
   * - Hold, worst
     - +12.0 ps
     - +12.0 ps
   * - Slew and capacitance at SS, worst pin
     - 0.114 ns of 0.32, 1.57 fF of 23.04
     - 0.123 ns of 0.32 (spare_leg_column_0_0_oai21_0/A1), 6.65 fF of 23.04 (spare_leg_column_0_0_aoi21_0/Y)
   * - Router and DRC markers
     - 0, 1,044 M4.W.3 ('tool:' row)
     - 0, 1,044 M4.W.3 ('tool:' row)
   * - Static IR drop, worst rail
     - 1.47%
     - 1.47%
   * - core_clk insertion and skew over top and lanes (own check)
     - 405.9 ps, 95.6 ps
     - 405.9 ps, 95.6 ps
   * - Hold-buffer share, SLVT share
     - 2.01%, 9.44%
     - 2.01%, 9.44%
   * - Standard-cell area, power
     - 2,390.5 um2, 209.75 mW
     - 2,390.5 um2, 209.75 mW
   * - Synthesized cells (files.synth)
     - 9,355
     - 9,398

Classes that are worse than release 2.0, with their paths and causes:

* Setup, +33.2 against +33.3 ps (33.246 against 33.303 ps), on the same path (``g_feed[3].u_feed.wr_cfg_data[11]`` into lane 3), which passes no net that the change touched. The 0.06 ps was not traced.
* The worst slew and capacitance are now on the spares: the x1 spare gates drive the change's long wires, the AOI21 about 35 um to the flop, and the OAI21's input A1, ``~clear``, 23 um from the inverter that drives it. Both stay far inside their limits.
* Synthesized cells, 9,398 against 9,355: the resynthesized netlist of the changed RTL, which the equivalence check compares with and which no layout uses.

Layers that changed, each a mask: M1 to M7 and V1 to V6 (``wires.txt`` of the run: M1, M2, M3 and V1, V2 on all 17 nets; M4 and V3 on 15; M5 and V4 on 9; M6 and V5 on 6; M7 and V6 on 3).
M1 to M4 and V1 to V3 are needed by the new routes and by the pins of the spare cells.
M5 to M7 and V4 to V6 change only because the router routes each touched net again whole and climbs where it finds room (Trials).
The supply grid and every layer above M7 are unchanged, and the router moved no other net.

After the release run
---------------------

The commit after the record makes the change stop before any pin is moved when a gate's kind has no free spare within the spare plan's 30 um of the cells that it joins, and ``make eco2-reach-case`` shows it stopping with a reach of 5 um ("no free spare of kind flop within 5 um of (32.0, 117.7), the nearest is spare_leg_column_0_1_flop_0 at 13.9 um").
``make eco2`` of that commit gave the release's GDS again (5a6979950d5b3a6e).

Hand-off views
--------------

Release 2.1 adds ``STATUS[24]`` seq_done (interface note, Top registers) to release 2.0's routed top in the metal and via layers alone, from spare cells of the top.
Nothing changes for the chip at the pins or the outline, and the lanes are release 2.0's, with their GDS (b54326f34f648f49), netlist and views.
The top's GDS, netlists, Liberty views, SPEF and stand-alone constraints are new; its abstract is not, since the change moves no pin and its wires lie under the abstract's obstructions (the LEF's SHA-256 is cff3f44c816f59e3 in both releases).
At 980da1a, ``make views`` built release 2.1's top views from the database of its change, and the lane's as before. Run views-2.1 built the top's from release 2.1's layout (GDS SHA-256 5a6979950d5b3a6e), and the abstract and keep-out checks passed.

.. list-table:: Release 2.1 top views (run views-2.1, MB and SHA-256)
   :header-rows: 1

   * - View
     - Top
   * - GDS
     - 68.3, 5a6979950d5b3a6e
   * - LEF
     - 0.08, cff3f44c816f59e3 (release 2.0's)
   * - Liberty SS, TT, FF
     - 1.5 each: 00cabb64c0ed1eaf, a8063c855c5e67f1, 6358ee1bd1cdbad1
   * - Netlists (plain, with supplies)
     - 1.9, 5.8: 5500216bfe31fa83, 4ff1171e4902ced5
   * - SPEF
     - 28.8, 1914cedae369e11a

The change joins one spare flop to top scan chain 4, so that chain holds one flop more than in release 2.0 (351 in the top's segment), and five spare cells now drive logic, so a netlist comparison at the chip finds them connected.
