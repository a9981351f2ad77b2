Release 2.2: release 2.1's change on the fewest masks
=====================================================

Release 2.2 is release 2.1's function (``STATUS[24]`` seq_done, interface note, Top registers) made again on release 2.0's routed top, so that only the masks that its new wires need change.
Release 2.1 changed 13 masks (M1 to M7, V1 to V6), because the router routed each touched net again whole and climbed where it found room.
Release 2.2 changes six masks, V1, M2, V2, M3, V3 and M4, and reuses every other release 2.0 mask, M1 among them.
The RTL patch, model, bench, netlist and changed registers are release 2.1's, and so are the spares, the clock leaf and the scan join.

Plan of the change
------------------

We wrote the plan from the layouts of ``make eco3`` on release 2.0's routed top (GDS 973bbbd504a44f30), before the release run. A reader with no part in it then read the plan against the requirements (design review, Release 2.2 change plan), and the plan below has the review's corrections.

Held wires
~~~~~~~~~~

The change runs in three sessions of the router and two steps of our own (``flow/eco3/eco.mk``), each leaving its design in ``build/lowari_edc_eco3/final``:

1. Edit (``flow/eco2/metal_eco.tcl`` with ``ECO_ROUTE=held``): the spares are chosen and joined, the flop takes its clock leaf and its place in the chain, exactly as for release 2.1, and the edited design is written as a DEF with every release 2.0 wire still in place (``edited.def``).
2. Prepare (``flow/eco3/held_route.py prepare``): for each touched net, the release 2.0 wiring that the net still needs is found, and the stubs that led only to a pin that left the net are taken off.
   The wiring is a graph of points on layers, and a stub is what a leaf pruning removes once the cut pins are left out but keeps while they count.
   Patches and minimum-area ends go with the point that they sit on.
   The scratch design (``scratch.def``) then holds every untouched net as special wiring, each wire a rectangle at its drawn width and each via as it is, so that the router routes around them and can move none.
3. Route (``flow/eco3/held_route.tcl``): global and detailed routing of the scratch design, on the routing layers of the budget only (M2 to M4).
   Each touched net is routed in one of four ways:

   * held: a net that only loses pins (the two tie nets) is special too, with its remaining wires, and is not routed.
   * grow: a net that gains a pin and whose remaining wires keep to the budget is routed on from them; the router adds the branch and keeps the rest.
   * anchor: a net that gains a pin but has wire outside the budget (net4136 reaches M7, _02123_ M6) would be routed anew whole by a router held to M4.
     Its remaining wires stay as a special net of another name with its kept pins, and the router joins the new pin to an IO pin laid on the kept wire nearest it.
     The router reports the branch overlapping that special net where it lands, and these markers go when the two are one net again.
   * new: a net with no wire left (the five new nets, and the read bit's old net, whose only kept pin is its driver) is routed whole.
4. Splice (``flow/eco3/held_route.py splice``): the routed nets' wires go into the edited design, whose untouched nets keep their release 2.0 text.
   A kept wire that the router cut where a branch joins it counts as kept while the net's metal on its layer covers it.
   Nothing is written when a new or removed wire lies outside the budget, when a kept wire is missing, or when a pin is left open, and each such fault names its net (``make eco3-budget-case`` shows it with a budget of M2 alone).
5. Finish (``flow/eco3/finish.tcl``): the spliced design is read afresh, checked by the router (0 markers), for wiring faults (0) and antennas (0), written as the release's database, DEF and netlist, extracted by OpenRCX and timed.

The held-wire check (``flow/eco3/wire_check.py``), written apart from the splice, then compares the final DEF with release 2.0's: every untouched net's connections, wires and vias exactly, every component, IO pin and special net, that each removed wire of a touched net led only to pins that left it while the rest still joins the kept pins, the layers of every added and removed shape, and that no touched net has a pin left open.

Layer budget
~~~~~~~~~~~~

The change file (``flow/eco3/change.txt``) gives the layers that may change: ``layers M1 V1 M2 V2 M3 V3 M4``.
V1 and M1 are in it because a new pin on M1 is reached by a V1 via and a cut pin on M1 loses one (the spare flop's D, SE and SI pins are on M2 and need none).
Each VIA12 carries an M1 pad, which the sign-off's frozen check counts as a change of M1: a trial sign-off with M1 held (trial so-m1) found 14 such changes, each a VIA12 added or removed.
In the GDS, though, every pad lies inside the pin that it lands on, so the merged M1 mask equals release 2.0's (``make check-eco3-masks``), and the chip reuses it.
The sign-off's ``[frozen] layers`` lists every layer outside the budget, V4 to V9, M5 to M9 and Pad, and ``make check-eco3-frozen-layers`` fails when the two lists part.

Spare choice
~~~~~~~~~~~~

With every neighbour held, we tried the flop of group leg_column_0_0, which keeps the seq_done loop in one group (a ``group`` line in a copy of the change file).
The script then took leaf clknet_leaf_46__03359_ (buffer 2.4 um away) and cut the flop into chain 4 between ``u_decoder.u_queue.entry_q[5][8]`` and ``entry_q[5][13]``.

.. list-table::
   :header-rows: 1

   * - Flop
     - New wire
     - Longest new nets
     - Route
   * - leg_column_0_1 (release 2.1's)
     - 205.8 um
     - done_next 37.0 um, seq_done 36.5 um
     - clean: no router marker, every kept wire in place
   * - leg_column_0_0 (trial eco3-loop)
     - 169.0 um, from a route that the splice refused
     - seq_done_n 37.3 um (to the status OAI21 of leg_column_0_1)
     - the router moved kept wires of the chain net _00297_ at (29.7, 96.24) um to lead seq_done_n out of the group, so the splice stopped with four lost wires

A second attempt held the chain net's wires as well (trial eco3-loop-held, made with an earlier state of the scripts that held every touched net's kept wires and joined each branch to an IO pin on them; its log was not kept).
seq_done_n was then left with a short to the chain net's wires and an end-of-line fault against _05478_ at (29.6, 96.2) um, and the router could not mend them.
The loop in one group shortens the new wire by 37 um, but its flop's output must still reach the only other free OAI21 of the spine, in leg_column_0_1, and the one way out of group leg_column_0_0 crosses the chain net's wires.
Neither trial gave a design to time, so timing was not compared.
Release 2.2 keeps release 2.1's spares, and with them the clock leaf clknet_leaf_40__03359_, its arrival against the core_clk skew figure and the flop's place in chain 4 between ``g_feed[1].u_prbs.state_q[13]`` and ``state_q[14]``.
The loop half of the review finding E1 of release 2.1 stays open.

Timing
~~~~~~

No hold buffer can be added.
On the builds of ``make eco3`` of the plan, timed on OpenRCX parasitics at both corners and modes (the release run's layout gives the same figures, ``change_slack.tsv`` of run release-2.2):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at SS, release 2.2
     - Hold at FF, release 2.2
     - Setup and hold, release 2.1
   * - ``seq_done_q`` (the spare flop's D)
     - +388.7 ps
     - +77.7 ps
     - +393.9 ps, +76.6 ps
   * - ``register_word_q[24]``
     - +308.6 ps
     - +49.2 ps
     - +315.6 ps, +49.1 ps
   * - the spare flop's scan input
     - +810.2 ps
     - +32.1 ps
     - +807.3 ps, +32.7 ps
   * - ``state_q[14]``'s scan input
     - +834.2 ps
     - +27.8 ps
     - +833.8 ps, +27.2 ps

The paths through the new wires lose up to 7 ps of setup against release 2.1's, since they stay on M2 to M4, and keep a wide margin.
The worst paths of the top are release 2.0's (+29.0 ps setup and +12.0 ps hold in the flow).

Trials
------

Each trial ran the change's sessions on release 2.0's routed top and was judged by the splice's own faults and by the router's check of the spliced design.

.. list-table::
   :header-rows: 1

   * - Trial
     - What changed
     - Result
   * - eco3-first
     - every touched net grown from its kept wires, but net4136 and _02123_ joined by an IO pin on a kept wire (commit 507c2c4)
     - clean: only M1 to M4 and V1 to V3 in the DEF, no router, wiring or antenna fault
   * - eco3-m4
     - the detailed router's top layer set to M4 with every touched net grown
     - net4136 and _02123_, which reach M7 and M6, were routed anew whole, since a router held to M4 routes a net with wire above it again
   * - eco3-open
     - no top layer for the detailed router, the global route held to M2 to M4
     - the branches of net4136, net8853 and _02123_ climbed to M5 to M7, because the router finds a partly routed net's branch without a guide
   * - eco3-anchor-all
     - every touched net with kept wires joined by an IO pin on a kept wire, none grown
     - one cut spacing fault on V3 between _07075_ and the held net2355 left in the spliced design, and about 30 markers of branches on their own held wires in the scratch design
   * - eco3-loop, eco3-loop-held
     - the flop of leg_column_0_0 (Spare choice above)
     - refused by the splice, and not mendable by the router, as above
   * - so-m1
     - the sign-off's frozen check with M1 held as well (``--only frozen``)
     - fails on 14 VIA12 pads on M1, so M1 stays in the budget
   * - eco3-budget-case
     - a budget of M2 alone (``make eco3-budget-case``)
     - the router stops in global routing, and the splice names every net with a wire outside the budget or a pin left open; no design is written

So the plan holds every net that only loses pins, grows the nets whose kept wires keep to the budget and anchors the two that reach above it.

Weaknesses
----------

* Held clock nets lose their non-default rule in the scratch design, so a new wire keeps only the default spacing from them. New M3 wires of _02123_ and eco2_status_bit24 run 18 nm from M3 via pads of three clock nets whose rule asks for 36 nm (design review G7); release 2.0 has about 69 such pairs in the same window.
* A grown net's kept wires are held only by the splice's check: the router may move them to make way, and then the change stops (trial eco3-loop) rather than routing around them.
* The anchored nets' branches overlap their own held wires in the scratch design, where the router reports them (six markers on net4136 and _02123_); they are judged on the spliced design, whose router check is clean.
* The held-wire check compares DEF shapes, and ``make check-eco3-masks`` merged GDS masks; neither is a mask-making step, and neither reads fill, which the layout has none of.

Release 2.2, the release run
----------------------------

Release 2.2 is built from commit 980da1a.
Its layouts, verdicts and figures come from one ``make signoff`` of that commit on a fresh clone, with ``build/`` a link to an empty folder (run release-2.2, 02:27 to 03:39, 72 minutes, with a CI run of the same commit beside it for its first 15 minutes).
The run built release 2.0 first, both levels from the RTL, then release 2.1's layout again without a sign-off, then release 2.2's change on release 2.0's routed top.

GDS SHA-256: lane b54326f34f648f49 and release 2.0 top 973bbbd504a44f30, both equal to release 2.0's; release 2.1 top 5a6979950d5b3a6e, equal to release 2.1's; release 2.2 top 1d97161687b37345, equal to the plan's build after the review.

.. code-block:: text

   edc_lane: SIGNOFF PASS edc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   lowari_edc: SIGNOFF OPEN lowari_edc (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
   eco2: release 2.1 layout built, GDS 5a6979950d5b3a6e
   eco3: release 2.2 layout built, GDS 1d97161687b37345
   lowari_edc_eco3: SIGNOFF OPEN lowari_edc_eco3 (not signed off): 30 passed; open: drc; not applicable: antenna, rebuilt, faults
   OPEN  drc  3 of 4 items passed
         fail rule/M4.W.3: 1044 of 'M4 vertical width may not be an even integer multiple of its minimum width'

Both tops are open on their DRC 'tool:' rows alone, with the same 1,044 markers, every one on a table pin inside a lane (``make check-drc-table-pins``, ``make check-drc-table-pins-eco3``).
``make signoff`` then ended with "not signed off: lowari_edc lowari_edc_eco3" (exit status 2), since no top is SIGNOFF PASS.

Release 2.2's sign-off, in its own words where it judges the change:

* frozen, 20 of 20: base_layers, ports, pins, pin_order, outline, placement and clock_tree 0 changes (the spare flop's sink is allowed under ``except``), and V4, M5, V5, M6, V6, M7, V7, M8, V8, M9, V9 and Pad 0 changes each.
* goals, 7 of 7: cells_added, cells_removed, cells_resized and cells_moved 0, nets_rerouted 17 (at most 17), with the locked goals.
* equiv and rtl: 2,799 of 2,799 registers' next states, clocks and resets, 354 of 354 outputs and 860 of 860 macro inputs proved equal to the resynthesized netlist and to the RTL.
* bench 12 runs, coverage 100% of 674 lines and of 253 branches, mutants 30 of 30 (1 set aside) and 20 of 20 (1 proved equivalent, 1 set aside); record against the figures of run record-eco3.

In the same run the lane's mutant 20 (bit 13 of the clamp's ``level2_s7`` stuck at 0) counted as a survivor again, 29 of 30, with the CI run beside it; it was proved equivalent in run release-2.1, and the lane passes at 96.7% against 85%.

Own checks, every one passed:

* Release 2.0: both clock reports, scan shift, four-state reset, flat timing, outline, latency, bench assertions, the final lane equivalence, the DRC stand-in, the clamp proof, the schedule report and the spare checks of both levels with their cases.
* Release 2.2: scan shift through every chain (8 chains, 34,627 scan flops, the joined flop in chain 4), four-state reset, flat timing with the lanes' routed netlists (+38.4 ps setup and +24.6 ps hold in functional mode, +9.5 ps hold in shift mode), the clock report (core_clk 405.9 ps insertion and 95.6 ps skew over 6,043 registers), the schedule report, outline, latency, bench assertions, the DRC stand-in, the spare check with the five used spares and its cases, the held-wire check with its eight bad cases (release 2.1's layout among them), the budget case, the splice case, the reach case, the held layers against the budget and the mask comparison, which fails release 2.1's GDS on M5 to M7 and V4 to V6.
* The router, wiring and antenna checks of the spliced design found 0 faults each.

The masks
~~~~~~~~~

One row per layer against release 2.0.
"Changed in 2.1" and "changed in 2.2" come from the mask comparison of this run (``make check-eco3-masks``, GDS merged over the hierarchy around each change), and the sign-off's frozen check of this run holds every layer marked "held".
The shapes added and removed are the change's wire comparison of this run (``wires.txt`` of ``make eco3``), counted in the DEF, where a via counts on its cut and both metals and a wire cut where a branch joins it counts as removed and added again.

.. list-table::
   :header-rows: 1

   * - Layer
     - Changed in 2.1
     - Changed in 2.2
     - Shapes added, removed in 2.2 (DEF)
     - Why it changed in 2.2
   * - M1
     - no
     - no
     - 18, 15
     - the DEF's counts are the pads of the VIA12s added and removed; each lies inside the cell pin that it lands on, so the merged mask is release 2.0's
   * - V1
     - yes
     - yes
     - 18, 15
     - the new pins on M1 (every gate input and output of the four spare gates, and the flop's QN and clock) are reached through V1, and each cut pin on M1 loses its via
   * - M2
     - yes
     - yes
     - 133, 42
     - the branches start on M2 over the pins, and the flop's D, SE and SI pins are on M2; the stubs to the cut pins lose their M2
   * - V2
     - yes
     - yes
     - 67, 12
     - every branch climbs from M2 to M3
   * - M3
     - yes
     - yes
     - 215, 25
     - the vertical runs of the branches, up to 37 um between the two groups and the sequencer
   * - V3
     - yes
     - yes
     - 73, 2
     - the horizontal legs on M4; two VIA34 of the tie net of leg_column_0_1 go with its stub
   * - M4
     - yes
     - yes
     - 111, 3
     - the horizontal legs of the branches
   * - V4, M5, V5, M6, V6, M7
     - yes
     - no (held)
     - 0, 0
     -
   * - V7, M8, V8, M9, V9, Pad
     - no
     - no (held)
     - 0, 0
     -

Release 2.2 changes six masks, V1, M2, V2, M3, V3 and M4.
Release 2.1 changed twelve; M1 is unchanged in its GDS too, though its record counted it from the DEF.

Before and after
~~~~~~~~~~~~~~~~

By class, against release 2.0 (the top of this run's release 2.0 build) and release 2.1 (run release-2.1):

.. list-table::
   :header-rows: 1

   * - Class
     - Top, release 2.0
     - Top, release 2.1
     - Top, release 2.2
   * - Setup, worst of all modes and corners (sign-off)
     - +33.3 ps
     - +33.2 ps
     - +33.3 ps
   * - Hold, worst (sign-off)
     - +12.0 ps
     - +12.0 ps
     - +12.0 ps
   * - Slew at SS, worst pin
     - 0.114 ns of 0.32
     - 0.123 ns of 0.32 (spare_leg_column_0_0_oai21_0/A1)
     - 0.119 ns of 0.32 (spare_leg_column_0_0_oai21_0/B)
   * - Capacitance at SS, worst pin
     - 1.57 fF of 23.04
     - 6.65 fF of 23.04 (spare_leg_column_0_0_aoi21_0/Y)
     - 6.86 fF of 23.04 (spare_leg_column_0_0_aoi21_0/Y)
   * - Router and DRC markers
     - 0, 1,044 M4.W.3 ('tool:' row)
     - 0, 1,044 M4.W.3 ('tool:' row)
     - 0, 1,044 M4.W.3 ('tool:' row)
   * - Static IR drop, worst rail
     - 1.47%
     - 1.47%
     - 1.47%
   * - core_clk insertion and skew over top and lanes (own check)
     - 405.9 ps, 95.6 ps
     - 405.9 ps, 95.6 ps
     - 405.9 ps, 95.6 ps
   * - Hold-buffer share, SLVT share
     - 2.01%, 9.44%
     - 2.01%, 9.44%
     - 2.01%, 9.44%
   * - Power (sign-off, SS workload)
     - 209.75 mW
     - 209.75 mW
     - 209.75 mW
   * - Wire length
     - 199,595 um
     - 199,786 um
     - 199,794 um

One class is worse than in release 2.1: the largest load at SS, 6.86 fF against 6.65 fF, on the AOI21's output net done_next, which runs 37 um from group leg_column_0_0 to the flop in leg_column_0_1.
In release 2.1 it climbed to M5 to M7, and in release 2.2 it stays on M2 to M4, whose wires carry more capacitance per micron; it leaves 16 fF of the limit, and the flop's D input meets setup by 388 ps.

Hand-off views
--------------

Release 2.2 is release 2.1's function, ``STATUS[24]`` seq_done (interface note, Top registers), made again on release 2.0's routed top so that only the masks that its new wires need change.
It became the 8 GBd hand-off, and releases 2.0 to 2.2 are built from commit 980da1a.
For the chip, six masks of the top are made again: V1, M2, V2, M3, V3 and M4.
Every other mask is release 2.0's: M1 (every via pad of the change lies inside a cell pin, so the merged M1 layer is unchanged), V4 to V9, M5 to M9, Pad and every cell layer (the mask comparison of release 2.2's run, at 980da1a).
Nothing changes at the pins, the outline or the lanes, whose GDS (b54326f34f648f49), netlist and views are release 2.0's.
The top's abstract has release 2.0's pins, shapes, obstructions and size; only the order of its pins differs (VDD and VSS come first, as the database read from the change's DEF lists them), so its SHA-256 is new.
At 980da1a, ``make views`` built release 2.2's top views from the database of its metal-only change; run views-2.2 built them from release 2.2's layout (GDS SHA-256 1d97161687b37345), and the abstract and keep-out checks passed.

.. list-table:: Release 2.2 top views (run views-2.2, MB and SHA-256)
   :header-rows: 1

   * - View
     - Top
   * - GDS
     - 68.3, 1d97161687b37345
   * - LEF
     - 0.08, 07592ac76cb24c00 (release 2.0's content, pins in another order)
   * - Liberty SS, TT, FF
     - 1.5 each: 87adbd5933ea5816, 63145797f7944c1a, 3d69eb0eedf442b2
   * - Netlists (plain, with supplies)
     - 1.9, 5.8: d3e85b01aece7c55, b0bc8ba747efb092
   * - SPEF
     - 28.8, 69792e243a6f42dc

As in release 2.1, the spare flop is in top scan chain 4 (351 flops in the top's segment), and five spare cells drive logic.
