Design review
=============

The plan was reviewed before design work by readers who had no part in it and had only the requirements and the plan.
They worked concrete cases through it and reported faults that they could show with a failing case.
A second round of cases came later from reading the plan and the requirements, with nothing run.
Every fault is fixed in the specification, and no requirement was eased.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An 8-entry FIFO started at 4 holds about 6. The write side sees the read pointer 2 to 3 cycles late, counts 8 of 8 and overflows as soon as it is primed, and re-priming never recovers.
     - high
     - 16 entries with 5-bit Gray pointers, started at 6 (about 8 held, about 5 cycles of wander either way). An error resets both halves and primes again.
     - Lane bench, run ``test=clock_phase``: lane_clk phase swept and drifting by 4 cycles each way under sustained traffic, with no FIFO flag and every word out once and in order.
   * - R2
     - A pattern write waits for the sequencer in wrap mode, and the stop behind it waits too, so the stream locks until reset. A lane word for a lane in reset does the same.
     - high
     - The decoder never waits on a target. The request is dropped, answered with an error status and counted in a sticky bit. ``cfg_in_ready`` falls only in reset and while responses wait.
     - Top bench, run ``test=busy``: pattern write and read-back during wrap playback, a lane word to a lane in reset, then stop.
   * - R3
     - W changed from 0 to 255 with word n: words in flight see the new W in some stages and the old in others, and a 136-unit pulse leaves where 255 are set.
     - medium
     - Settings travel down a tag pipeline with their word and are loaded in the stage that uses them.
     - Lane bench, run ``test=settings``: W, a coefficient and the enable changed in mid-traffic, checked word by word with the minimum pulse width across the change.
   * - R4
     - A lane reset alone resets the read pointer while the write side goes on writing, flags an overflow and replays old words after release.
     - medium
     - Each FIFO half is reset by both resets through a synchronizer into its own domain. A lane reset clears the settings.
     - Lane bench, runs ``test=reset_write``, ``test=reset_lane`` and ``test=reset_both``: each reset alone and together in mid-traffic at the minimum length, from a random start and swept over the cycles of a pointer transfer, with a word in the first cycle after release.
   * - R5
     - A table entry of +8,191.99 units plus a tail of +1 wraps to -8,191 in 14 bits, so the edge is limited to the wrong end of the range.
     - low
     - Sum, round and limit at full width, and narrow to 14 bits only after the limit.
     - Lane bench, run ``test=extremes``: table entries and coefficients at both ends of their range at every position.
   * - R6
     - 104 x 66 um at 54% leaves 0.153 um2 a cell, and the plan's 5,600 scan flops alone take 30% of the outline.
     - medium
     - The lane outline starts at about 126 x 66 um and is set from the first synthesis.
     - Floorplan check in CI (``make check-floorplan``), which measures lane utilization, and the record of the first lane placement in runs/.
   * - R7
     - 600 ps at the top and 400 ps in the lane with 30 ps of uncertainty and 5% OCV on about 550 ps of unshared tree miss by 55 ps at zero skew.
     - medium
     - Top 550 ps, lane 300 ps, 150 ps kept for uncertainty, clock OCV and skew.
     - Flat timing across the hierarchy at SS and FF in both modes, a project script that comes with the first routed top. Not run yet.
   * - R8
     - Over the whole L minus the lanes the top comes to 33%, and counting the lanes as macros gives 70%, so 50% held under neither reading.
     - low
     - Top utilization is measured over the west leg. The channel, lane gaps and edge strip are routing regions outside the figure.
     - Floorplan check in CI, which measures top utilization over the west leg.
   * - R9
     - Configuration outputs timed against the pin miss by 295 ps: 600 ps of insertion and 85 ps clock-to-output against 420 ps.
     - low
     - The 550 ps count from the mean core_clk arrival, since the chip logic on the other side shares the balanced tree. The serializer's count from lane_clk at the pin.
     - Sign-off timing of the ``cfg_`` ports in func mode at SS and FF, in the first whole sign-off run of the top. Not run yet.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Reset synchronizers that assert asynchronously drive synchronous resets. A reset that changes just before a lane_clk edge reaches the bits of a table write in the FIFO output register at different times, and a mixed word writes a wrong entry that no reset clears.
     - high
     - Every reset synchronizer aligns assertion as well as release to its clock, so all registers of a domain enter and leave reset at one edge and a configuration word is applied whole or not at all. The minimum reset length counts the extra cycles.
     - Lane bench reset runs, which sweep the reset over every cycle of a transfer with configuration words in flight. Structure is held by the sign-off crossing check, where every reset input reaches only synchronizers. A simulation cannot show the metastable case itself.
   * - S2
     - A lane reset resets the write half while ``wr_ready`` is still high, so words are accepted by logic in reset, and table writes already in the FIFO are lost with no error. The host then enables correction on stale tables.
     - medium
     - ``wr_ready`` falls at the edge at which the write half enters reset and rises only after the read half's release has been seen in core_clk. The top keeps a sticky lane_reset_seen bit per lane, and the specification tells the host to reload tables and settings when it is set.
     - Top bench, run ``test=resets`` (lane_reset_seen set by each lane reset and cleared by ``CLEAR``), and the lane bench reset runs (no word accepted while either half is in reset).

Release 2.0 review
------------------

The plan of release 2.0 for spare cells, the top's scan return wire and the flow's extraction was read against the requirements by a reader with no part in it.
The reading started after the first release 2.0 build had begun, not before the layout runs, so its findings came while the layouts were being made.
The reader ran the timer on a five-cell netlist and on a routed lane, the spare check on a routed lane, and no layout or sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Spare flops have a tied clock pin, and the timer's setup check reports them as unclocked register pins (30 in the routed lane), so the sign-off's constrained check would fail.
     - high
     - None needed. The sign-off's constrained check passed on the placed lane with its 30 spare flops, whose clock pins hang on a tie cell.
     - Early sign-off of the placed lane (run early-spares-1), and the whole sign-off runs of release 2.0.
   * - V2
     - The final netlists hold spare flops and gates that the synthesized netlist lacks, so the equivalence, RTL and structure checks may fail.
     - high
     - None needed where the checks pass.
     - lane-equiv-1 on a routed lane with spares: structure and equivalence passed. The whole sign-off runs of release 2.0.
   * - V3
     - A false path on the scan return, a crossing, removes the bound that the sign-off's crossing check needs, and a bound from lane 3's pins is not a bound on the crossing.
     - high
     - The return keeps a bound as a crossing: it is timed from lane 3's clock pin through its scan_out pins with one more core_clk period for setup and hold at its usual edge, and the constraint's comment gives the reason and the proof.
     - CI's early sign-off of the top on the cut constraint (failed), sdc-trial-A and sdc-trial-B, and the top-only runs mcp-1 and mcp-a (run record of release 2.0).
   * - V4
     - The top's port buffers in the edge strip under the lanes (324 cells) are about 78 um from the nearest spare group.
     - medium
     - Fixed after the first release run: the plan has an edge-strip region of 15 groups in the strip's four rows (specification, Spare cells).
     - The spare check of the release run release-2.0-final: the farthest top logic cell is 25.9 um from a spare of its kind.
   * - V5
     - The spare check reports the distance from a logic cell to the nearest spare of each kind but fails on no limit.
     - medium
     - Fixed with V4: both plans carry a 30 um limit, measured in a straight line, which the check fails on.
     - ``make check-spares-cases``, case ``logic_far`` (fails the distance rule alone), and the spare checks of release-2.0-final.
   * - V6
     - The channel's spare flops have no top scan chain and no top clock leaf near them, since the channel holds repeaters and the balanced lane trunks.
     - medium
     - Not fixed, listed as a weakness of the plan.
     - None.
   * - V7
     - The hand-off views, the arrivals handed off with the schedule, the clock and schedule reports, the top's lane balance and bank trims, and the route and ECO stages' reports still use the layout tool's extraction.
     - medium
     - Fixed after the first release run: the lane balance, bank trims, route and ECO stage summaries and margins, hand-off views, arrival tables and clock and schedule reports read OpenRCX parasitics. The ECO stage's own repair loop still extracts its own way between rounds, and its result is judged on OpenRCX.
     - Trials rcx-1 to rcx-3 and the flow-against-sign-off comparison on the layouts of release-2.0-final (run record "Release 2.0, the release run").
   * - V8
     - The lane keeps its spare flops at placement while the top's follow the clock tree, and no cause was found for the top's deeper trees.
     - low
     - Listed. The lane's trees and hold repair showed no effect (729 hold buffers against 1,088 in release 1.2).
     - Clock reports of release 2.0.
   * - V9
     - ``runs/signoff.csv`` holds release 1.x figures, and the record check compares each run with it within 2%.
     - medium
     - The file is renewed from the release 2.0 layouts (runs record-2.0-lane and record-2.0-top), after the run of d5a60f8 failed its record check on the top's moved figures.
     - The record check of release-2.0-final.

Release 2.1 change plan
-----------------------

The plan of release 2.1 (run record of release 2.1, Plan of the change) was read against the requirements and the change request by a reader with no part in it, before the release run.
The reader also read the interface note (Top registers, Pattern memory and sequencer), the specification's Spare cells section, the RTL, model and testbench patches, the change, the ECO script, its make rules and checks, the sign-off configuration and the trial layout of the plan.
The @-nets and the cones of the new gates were traced in release 2.0's netlist and in the trial netlist with a small script and checked against the RTL over every input value.
The two DEFs were compared with the change's own wire comparison, and the spare check was run on the trial DEF and on one altered copy of it.
No layout, simulation or sign-off was run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The change moves 13 masks (M1 to M7, V1 to V6), and six of them (M5, M6, M7, V4, V5, V6) have no stated need. The wire comparison of the trial DEFs shows that the new connections themselves climb. net8853 (~finish) was a 0.2 um M2 hop between remap8931 and remap8932 and now runs to the AOI21 over M5, M6 and M7, net3034 (~rst_n) was routed on M2 to M4 and now reaches M7, eco2_seq_done reaches M6, and eco2_done_next and eco2_status_bit24 reach M5. Before the change only _02123_ and net4136 reached M6 or M7, two nets and not three. So these layers change because the ECO lets the router use M2 to M7 for the new branches, not because a whole reroute forces it, and the ECO notes of ``signoff help closing`` describe how whole masks are held (held nets made special, the changed nets routed, the result spliced back). The flop choice adds two 35 um links to the seq_done loop (the AOI21 in leg_column_0_0 to the flop in leg_column_0_1, and back through the inverter to the OAI21), although group leg_column_0_0's own flop has an ungated core_clk leaf (clkbuf_leaf_46__03359_) 2.5 um away and a chain pair within 1.4 um.
     - high
     - The loop was kept in one group as proposed (trial eco2-loop, flop in leg_column_0_0 on leaf clknet_leaf_46__03359_): the router then moved the wires of a neighbouring net (_09174_, a jog on M2 and M3), which the rewiring check now fails, so the flop stays in leg_column_0_1, where the two 35 um links meet setup by 393 ps and hold by 76 ps. Three attempts to keep the change below M5 failed: the routing layers narrowed to M2 to M4 (trial eco2-narrow, 32,326 router faults on the wires that other nets keep above M4), no global routing capacity above M4 (trial eco2-capacity, the new routes still reached M7) and the detailed router's top layer set to M4 (trial eco2-top, 32,666 faults). The splice method of the closing notes was not tried. The record of release 2.1 names every changed layer with its cause, and the change's masks stay an open item.
     - masks: closed by release 2.2, which makes the same change with every other wire held and alters V1, M2, V2, M3, V3 and M4 alone (``make check-eco3-masks`` and the frozen check of run release-2.2). Loop in one group: still open, since with every neighbour held the flop of leg_column_0_0 left its output no way out of the group past the chain net's wires (trial eco3-loop, run record of release 2.2)
   * - E2
     - The frozen check holds nothing that the change could break, and the supply grid is held by no check of the release run. ``layers`` lists V7, M8, V8 and M9, which the ECO's routing layers (signals on M2 to M7) cannot reach, and leaves out V9 and Pad. Release 2.0's DEF has supply shapes on M1 to M7 and their vias, which no ``keep`` item and no listed layer covers, and the wire comparison of ``make eco2`` writes special_nets_changed but exits 0 whatever it finds. A router that moved one strap via on V4 would pass the frozen check and the wire comparison, and only a change that broke the grid would show in the grid, IR-drop or DRC checks. The goal nets_rerouted (at most 17) holds the count of rewired nets, not the predicted list.
     - medium
     - The wire comparison fails on any changed special net and on any rewired net outside the list of nets whose pins the change moved, and it ends ``make eco2``, so it runs in every release run. ``layers`` now lists V7, M8, V8, M9, V9 and Pad, every layer that the change does not need.
     - ``make check-wires-eco2-cases`` (fails on a list without one net and on a moved supply wire); trial eco2-loop, which it failed on _09174_
   * - E3
     - The interface note gives the wrong edge at which seq_done reads 1. It says that a ``REG_READ`` of ``STATUS`` whose registers are sampled at E reads running 0 and seq_done 1. The decoder captures the read word at H+3 from the values held before that edge, so a read with its header at H = E-3 is sampled at E and returns running 1 and seq_done 0. The release 2.1 model ("it sees an end at E from H = E-2") and the testbench's aimed reads ("shows the changes made at edges before X") agree with the RTL, not with the note.
     - medium
     - The note now says that a read samples the registers at H+3 with the values held before that edge, so a read with H at E-2 or later reads running 0 and seq_done 1 together.
     - ``test=sequencer``, reads sampled at E, E+1 and E+2 (run eco2-fn)
   * - E4
     - The spare check does not check the pins of a used spare. A copy of the trial DEF with the spare flop's clock pin moved back onto spare_leg_column_0_1_low passes every rule with the list of used spares, because a listed spare is only required to drive something. A listed gate with one input left on its tie net passes too. The clock case is caught by the equivalence (clock source) and by the shift test, and a scan enable left on the tie net by the shift test alone.
     - low
     - The check fails any input of a used spare that is still on its tie net.
     - ``make check-spares-eco2-cases``, case clock_tied (the flop's clock moved back onto its tie net)
   * - E5
     - After the change the spare check prints a pass on its distance rule (9 of 9 kinds within 30 um, farthest 25.9 um), because it measures from every spare, the five used ones included. Its own lines on the remaining spares show the nearest free OAI21 54.2 um from clkbuf_1_0__f__03360_, the nearest free AOI21 37.5 um from u_decoder.register_word_q[6], the nearest free flop 36.8 um and the nearest free inverter 36.4 um from a logic cell. The specification's 30 um rule no longer holds for four kinds, and neither the run record nor the specification says so.
     - low
     - The run record of release 2.1 and the specification's Spare cells section give the cover left on the free spares. The check's distance rule still judges every spare, used ones included, and its remaining lines report the free ones.
     - ``make check-spares-eco2`` (lines ``INFO remaining``)
   * - E6
     - The mapping table that the request asks for gives the clock leaf 1.0 um from the flop. The ECO script reuses its distance variable in the search for the chain pair, so the figure is the pair's summed distance. The leaf buffer is 3.2 um away (3.3 um in the scan join record).
     - low
     - The leaf's distance has a variable of its own. The mapping gives 3.3 um, as the scan join record does.
     - ``mapping.tsv`` of run release-2.1
   * - E7
     - The trial folder of the plan holds no GDS, no wire comparison and no check logs, and its GDS log ends on a DEF units warning. The plan's list of changed layers, and the layout commit's statement that scan shift and the spare check passed, have no report behind them there. The wire comparison, run on the trial DEFs, also lists a layer named ")" on all 17 nets, because it splits the RECT offsets of a wire into tokens.
     - low
     - ``make eco2`` ran to its end, and every release 2.1 check ran on it before the release run (trial eco2-pre). The wire comparison skips the closing bracket of a RECT.
     - trial eco2-pre

Found sound in the same reading.
Each gate of the change computes what its comment says.
Each @-net has the stated function in release 2.0's netlist, checked over every value of its inputs: ~finish over its 5 flops, ~clear over 9, ~(address == STATUS) over 8, ~read_data[24] over 12, ~rst_n over 3 with the scan_mode bypass of the RTL's reset synchronizer, and the QN of data_word_q[24].
In the trial netlist the spare flop's next state equals the RTL's over all 2^19 values of its inputs, with reset, a stop in the end cycle and a clear in the end cycle among them, and the D input of register_word_q[24] equals the RTL's read bit over all 2^13.
The clock leaf reaches the clock mux through buffers alone, with the root of busy_drop_q and no clock gate.
The flop joins chain 4 between two flops on its own leaf, with a scan enable net that is a buffer of scan_en, and the shift test takes the inversion from the chain's length and checks the sum of the lengths against the netlist's count of scan flops.
Hold on the changed register inputs is met at FF in both modes by 27.2 ps or more, no cell moved or changed master, and only the 17 predicted nets and no special net changed in the trial.
A wrong @-net of another function fails the sign-off's equivalence against the resynthesized netlist. A tap that differed from the RTL only with scan_mode at 1 would pass it, and the chosen reset tap has the RTL's bypass.

Release 2.2 change plan
-----------------------

The plan of release 2.2 (run record of release 2.2, Plan of the change) was read against the requirements, the change request and the interface note by a reader with no part in it, before the release run.
The reader also read the specification's Spare cells section, the record of release 2.1, the change file, the edit, route, splice and finish scripts, the held-wire check, the make rules and checks, the sign-off configuration and the layouts of the plan (the first ``make eco3`` build and trial eco3-loop).
The DEFs of releases 2.0, 2.1 and 2.2 were compared with scripts of the reader's own, the GDS of releases 2.0 and 2.2 layer by layer with KLayout, and the held-wire check was run on altered copies of the release 2.2 DEF.
No layout, simulation or sign-off was run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The release 2.2 top has no pending row for the DRC 'tool:' item that releases 2.0 and 2.1 carry, though it holds the same lanes and tables, so its sign-off could only end in SIGNOFF FAIL on the same 1,044 M4.W.3 markers.
     - high
     - A pending row for the release 2.2 top, with ``make check-drc-table-pins-eco3`` as its stand-in.
     - first sign-off of the release 2.2 top (drc open on the 1,044 markers alone), run release-2.2
   * - G2
     - The held-wire check judged only what a touched net lost. A copy of the DEF with all 28 release 2.0 wires of spare_leg_column_0_1_low put back, which touch eight pins now on other nets (the clock leaf, the scan enable net and six more), passed, and so did a copy with a 3 um dead-end M3 wire added to net3034.
     - medium
     - The check also fails a touched net whose wiring touches a pin that is not on the net, and an added wire or via that touches nothing at one of its ends.
     - ``make check-wires-eco3-cases`` (cases stub_kept and dangling)
   * - G3
     - The splice let a net through whose pins touched no wire at all: with no pin joined, its open-pin test found one group and reported nothing. The budget case with M2 alone showed it, where the five new nets had no wire and no "left open" line.
     - medium
     - A net with no joined pin reports every pin as open.
     - ``make eco3-budget-case`` (12 pins of the new nets reported open); ``make check-wires-eco3-cases`` (case unrouted)
   * - G4
     - The budget case never reached the splice's rule on added wires: with M2 alone the router stops in global routing and adds nothing, so the case would pass without that rule.
     - medium
     - A second case gives the splice release 2.2's own route with a VIA45 and an M5 wire added to a net, which it must refuse, naming the net.
     - ``make eco3-splice-case``
   * - G5
     - The masks that change are counted from the DEF, where a VIA12 counts on M1. In the GDS the M1 layer of release 2.2 equals release 2.0's, since every VIA12 pad lies inside a cell pin, so six masks change, not seven, and release 2.1's M1 is unchanged too (12 masks, not 13). The spare flop's D, SE and SI pins are on M2 and are reached without a V1 via, so "every new pin is reached by a V1 via" is wrong. No check looks at the GDS.
     - medium
     - A comparison of the two GDS files mask by mask, merged over the hierarchy around each change, fails on any mask outside the budget and gives the mask table. M1 stays in the budget, because the sign-off's frozen check counts a VIA12's pad as a change of M1 (14 changes in trial so-m1), and the record says that its merged mask is unchanged. The plan's text on V1 is corrected.
     - ``make check-eco3-masks`` (fails release 2.1's GDS on M5 to M7 and V4 to V6)
   * - G6
     - The spare choice rests on one route of trial eco3-loop that the splice refused, so its new wire length came from a route that moved kept wires, and the plan's timing for that choice had no run behind it. The second attempt, with the chain net's wires held as well, had no folder or log.
     - medium
     - The record gives the second attempt as made with an earlier state of the scripts, whose log was not kept, drops the timing claim for the rejected choice, and this review keeps the loop half of E1 open.
     - run record of release 2.2, Spare choice
   * - G7
     - Held clock nets lose their non-default rule in the scratch design, so the router keeps only the default spacing from them. New M3 wires of _02123_ and eco2_status_bit24 run 18 nm from M3 via pads of clknet_0__03359_, clknet_0__03361_ and clknet_1_0__f__03361_, where CTS_NDR_0 asks for 36 nm. The default spacing is met, and release 2.0 has about 69 such pairs in the same window.
     - low
     - Kept, and written down in the record as a weakness of the held-wire route.
     - open (weakness)
   * - G8
     - The finish step counted antenna violations without stopping on them, though the plan lists them among its checks.
     - low
     - The finish stops on any antenna violation.
     - ``make eco3`` of run release-2.2 (0 antenna violations)
   * - G9
     - The budget of the change file and the sign-off's held layers are kept by hand in two places, and the held-wire check's open-pin and special-net rules were never seen to fail.
     - low
     - A check ties the held layers to the budget and fails a budget of M2, V2 and M3. The held-wire check is seen failing on an unrouted net and on a moved supply wire.
     - ``make check-eco3-frozen-layers``; ``make check-wires-eco3-cases`` (cases unrouted and strap_moved)

Found sound in the same reading.
Exactly the 17 touched nets differ from release 2.0's DEF, and the special nets and components are identical.
Every net's pin list equals release 2.1's, so the spares, the clock leaf and the chain place are release 2.1's.
The GDS comparison shows no change on V4 and above, on labels and pins, or on any cell layer.
In the window of the change no shape touches a shape of another net, every touched net is a tree with no dead end or loop, and the tie nets keep no stub.
Both anchored branches land on a vertex of kept wire on a kept VIA34, and in the extracted SPEF each touched net is one connected network with all its pins.
The timing table of the plan matches both releases' reports, core_clk skew is 95.6 ps over 6,043 registers, and chain 4 holds 351 flops.

Release 3.0 plan
----------------

The plan of release 3.0 (run record "Release 3.0 plan", and the specification's Grades, Interface budgets, Clamp loop, Clock trees and skew schedule, Power and IR drop and Spare cells sections) was read against the requirements and the job of the 9 GBd grade by a reader with no part in it.
The reading came after the first trial layouts (trial-3.0-a) and before the release run.
The reader also read the constraints, the sign-off configurations and limits and both levels' settings, and read the trial's reports with text tools.
No timer session, layout, simulation or sign-off was run by the reader.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The top's share of the core_clk interface is not kept. In trial-3.0-a the worst path from ``g_feed[3].u_feed.wr_cfg_data[6]`` to lane 3 takes 575.3 ps from the feed register's clock pin to the lane pin (60.5 ps of clock-to-output and 514.9 ps of repeated wire), over the top's share, and the flow's bound on the feed wires acts at placement alone, where the path arrives at 424.7 ps. Flat timing passes (+75.0 ps) only because the lane uses 158.6 ps of its share on this path; at its whole share the path would miss by 32.4 ps.
     - high
     - Each lane's feed registers, with their hold muxes and the inverters after them, stand in a box of the channel's south rows between the corner and the lane (lane 0's over its own pins, lanes 1 to 3 from 220 to 400 um), so that the wire from the corner runs between the top's own registers in a whole cycle and the top's part of the interface is a short wire. The top's register tree is built to 30 ps of skew, since with the feeds along the channel the builder's own bound of 89 ps left core_clk at 101.2 ps. Flat timing holds the top's part of the worst path through every ``wr_`` pin to the share (rule ``feed_share``). Tried first and dropped: boxes over the lanes' own pins with the feed registers alone (their muxes stayed in the west leg, -112.1 ps at placement), with the PRBS generators too (-186.0 ps), with the symbol select too (1,945 tracks of global-route overflow at the channel's neck), boxes over the whole channel height (trunk and hold buffers pushed out of the boxes: 117.4 ps of core_clk skew, 583 ps to lane 0's pins), the boxes taken away after placement (297 tracks of overflow), and the corner feeds with the share bounding the tree stage's repairs (617.6 ps).
     - ``make flat-timing`` (``feed_share`` 395.7 ps in trial feed-c5, against 601.8 ps on trial-3.0-a's layout), ``make flat-timing-cases`` (a share of 100 ps fails), ``make clock-report-top`` (core_clk skew 89.5 ps)
   * - T2
     - The kept part of the interface was scaled with the period to 134 ps, which leaves 44 ps for skew between the levels, although its three terms are figures in picoseconds. In trial-3.0-a lane 3's FIFO registers are clocked 54.0 ps before the feed registers, so with both levels at their shares the path would miss by 10 ps.
     - medium
     - The kept part stays 150 ps (30 ps of uncertainty, 60 ps of clock OCV, 60 ps of skew between the levels), and the 112 ps come out of the two shares in their old ratio: the top owns 478 ps and the lane 260 ps (lane delays of 628 ps).
     - The lane's sign-off port budgets; flat timing at SS and FF
   * - T3
     - The plan left out the job's spare-reach item, and the spare check does not measure a spare flop's reach. In trial-3.0-a ten spare flops in the lane's south row lie 52.7 to 72.6 um from a core_clk leaf, and 14 of 15 channel flops and every edge-strip flop reach no leaf.
     - medium
     - The spare plans give each group's flops a clock domain, and only groups that stand among registers of that domain hold flops. ``scripts/spare_reach.py`` fails a spare flop beyond 30 um of an ungated leaf, a chain flop or a scan_en buffer of its domain, and a register beyond 30 um of every spare flop of its domain. The specification gives each region's reason.
     - ``make check-spare-reach-lane``, ``make check-spare-reach-top``, ``make spare-reach-cases`` (cases south_core_clk and channel_flop among them)
   * - T4
     - The plan estimated the top's IR drop at the new power but not the lane's. The lane's drop rose from 0.20 and 0.19% to 0.26 and 0.28% (VDD, VSS) for 12% more power, 93% of its 0.3% share.
     - low
     - No change, since both levels meet their shares (top 1.65% of 1.7% in the trial's sign-off). The drop of both levels is named among the figures that each release run records, and the record names the fallback, a denser M5 strap pitch in the lane.
     - The ``ir`` check of each level's sign-off
   * - T5
     - The Clamp loop and Clock trees sections kept their 1.0 ns figures (about 200 ps into and out of the loop, over 150 ps of ``ser_data`` setup), and the schedule files' reasons cite 1.0 ns runs only.
     - low
     - Both sections and the schedule files' reasons give the figures at 0.888 ns beside those at 1.0 ns.
     - The skew schedule report of the release run

Found sound in the same reading.
The 478, 260 and 150 ps of the core_clk interface sum to the period, and the lane's delays of 628 ps match its constraints and sign-off configuration.
The serializer window is 888 - 380 - 30 = 478 ps, and ``ser_data`` kept +68.1 ps in the trial top's sign-off.
The configuration stream leaves 338 ps inside the top, and its paths kept +20.8 ps in the same run.
The 600 ps bounds of the Gray pointers and FIFO words stay under one period of either clock.
The plan's 112 ps deficits and its estimate of the top's drop at the new power (1.65%) check out.
The lane's latency is 10 lane cycles and equal in all lanes, the clamp range proof holds, core_clk insertion is 404.1 ps of 600, lane_clk 243.6 ps of 350 with 66.6 ps of skew, every scheduled sink lies within 10.9 ps at SS, the hold buffers are 2.31% and about 1.7% of the cell area and SLVT 10.27% and 6.0% of the cells, the macros' inputs keep 52.7 ps (tables) and 24.6 ps (banks) of hold at FF, and flat hold at FF is +9.0 ps (all in trial-3.0-a).
