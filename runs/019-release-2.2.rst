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
On the first build of ``make eco3``, timed on OpenRCX parasitics at both corners and modes:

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
