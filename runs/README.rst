Runs
====

Every run that decided something is listed here, failed ones too.
Timing is setup and hold at SS with placement parasitics and ideal clocks, unless a row says otherwise.
Overflow and DRC counts are left blank for runs that stopped before global or detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Std-cell area (um2)
   * - lane-place-1
     - lane
     - before 2fd1231, no synthesis margin
     - placement
     - -147.9
     - -147.9
     - +7.0
     -
     -
     - 4,884
   * - lane-place-2
     - lane
     - before 2fd1231, late derate 1.10 in synthesis
     - placement
     - -149.1
     - -149.1
     - +7.0
     -
     -
     - 4,913
   * - lane-place-3
     - lane
     - 2fd1231
     - placement
     - +51.3
     - 0
     - +7.0
     -
     -
     - 4,903
   * - top-place-1
     - top
     - 19566e5, lane views from lane-place-2
     - placement
     - -284.1
     - -937
     - -11.4 (FF)
     -
     -
     -
   * - top-place-2
     - top
     - 19566e5, lane views from lane-place-2
     - placement
     - -130.0
     - -520
     - -10.4 (FF)
     - 1 track (trial global route)
     -
     -
   * - top-place-3
     - top
     - 9c8dd9a, lane views without checks on lane_rst_n
     - placement
     - +9.7
     - 0
     - -8.5 (FF)
     -
     -
     -
   * - lane-route-1
     - lane
     - 373a262
     - GDS
     - +27.9
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 5,023
   * - lane-signoff-1
     - lane
     - 373a262, whole sign-off run
     - GDS
     - +34.2 (sign-off)
     - 0
     - +10.4 (FF, sign-off)
     - 0
     - 0
     - 5,023
   * - top-route-4
     - top
     - d628e6a
     - GDS
     - +71.7
     - 0
     - +10.8 (FF)
     - 0
     - 0
     - 2,271
   * - lane-route-2
     - lane
     - 025f47b, scan chains, stronger grid
     - GDS
     - +22.0
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 5,043
   * - top-route-5
     - top
     - 025f47b
     - global route, stopped
     -
     -
     -
     - 1 track
     -
     -
   * - lane-signoff-3
     - lane
     - 025f47b, whole sign-off run with --record, SIGNOFF PASS
     - GDS
     - +23.3 (sign-off)
     - 0
     - +7.2 (sign-off)
     - 0
     - 0
     - 5,043
   * - top-route-6
     - top
     - 5ec160a
     - GDS
     - +6.8
     - 0
     - +10.1 (FF)
     - 0
     - 0
     -
   * - lane-signoff-4
     - lane
     - 7f1858d, whole sign-off run, failed crossings
     - GDS
     -
     -
     -
     - 0
     - 0
     - 5,081
   * - lane-signoff-5
     - lane
     - 241697f, whole sign-off run with --record, SIGNOFF PASS
     - GDS
     - +39.1 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0
     - 0
     - 5,081
   * - top-signoff-1
     - top
     - before e9f38ab, whole sign-off run
     - GDS
     - -24.6 (sign-off)
     -
     -
     - 0
     -
     -
   * - top-signoff-2
     - top
     - 0b78afe, whole sign-off run, cut off
     - GDS
     - passed (sign-off)
     - 0
     - passed (sign-off)
     - 0
     - not run
     -
   * - lane-signoff-6
     - lane
     - 5a207a1 rebuilt, whole sign-off run, failed rtl
     - GDS
     - +39.1 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0
     - 0
     - 5,081
   * - lane-signoff-7
     - lane
     - 13c8aed, whole sign-off run with --record, SIGNOFF PASS
     - GDS
     - +39.1 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0
     - 0
     - 5,081
   * - top-route-7
     - top
     - 109f888
     - GDS
     - +52.0
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 2,433
   * - top-route-8
     - top
     - 8c399c9
     - GDS
     - +31.3
     - 0
     - +11.0 (FF)
     - 0
     - 0
     - 2,342
   * - top-signoff-3
     - top
     - 8c399c9, whole sign-off run with --record
     - GDS
     - +12.1 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - 1,209 (M4.W.3)
     - 2,342
   * - top-route-9
     - top
     - 9d2083f, wider M8 and M9
     - GDS
     - +31.5
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 2,342
   * - top-signoff-4
     - top
     - 9d2083f, whole sign-off run with --record, SIGNOFF OPEN (ir, drc)
     - GDS
     - +12.9 (sign-off)
     - 0
     - +8.0 (sign-off)
     - 0
     - 1,209 (M4.W.3)
     - 2,342
   * - views-1
     - both
     - hand-off views of lane-signoff-7 and top-route-9
     - hand-off views
     -
     -
     -
     -
     -
     -
   * - lane-drc-seed1 to lane-drc-seed35
     - lane
     - layout of lane-signoff-7 (GDS 6bcffe78...), DRC alone with seeds 1, 2, 12, 13, 20, 26 and 35
     - DRC, 110 of 112 windows with lane-signoff-7
     -
     -
     -
     -
     - 0
     -
   * - top-route-10
     - top
     - 42f35cb, new lane and top grid
     - global route after repair
     -
     -
     -
     - 16
     -
     -
   * - top-route-11
     - top
     - as top-route-10 with M4 reserve 0.20
     - GDS (flow reports)
     - -4.0
     - -6.9
     - +9.9 (FF)
     - 0
     - 0
     -
   * - top-route-12
     - top
     - as top-route-11 with early feed registers (not kept)
     - GDS (flow reports)
     - +4.1
     - 0
     - +8.8 (FF)
     - 0
     - 0
     -
   * - top-route-13
     - top
     - ff69206 (ECO setup margin 20 ps)
     - GDS (flow reports, sign-off slack and clocks)
     - +18.3
     - 0
     - +9.9 (FF)
     - 0
     - 0
     -
   * - top-route-14
     - top
     - 5acef02 (lane outline frozen)
     - GDS (flow reports, sign-off slack)
     - +22.0
     - 0
     - +11.0 (FF)
     - 0
     - 0
     -
   * - ir-diag-1 to ir-diag-3
     - top
     - top-signoff-4 and the routed tops above, solver re-runs
     - IR drop only
     -
     -
     -
     -
     -
     -
   * - lane-signoff-8
     - lane
     - release 1.0 (4394d8c; layout built at 2ff4905)
     - whole sign-off, SIGNOFF PASS
     - +39.3
     - 0
     - +5.9
     - 0
     - 0
     - 5,096
   * - top-signoff-5
     - top
     - release 1.0 (4394d8c)
     - whole sign-off, SIGNOFF OPEN (drc)
     - +8.0
     - 0
     - +9.2
     - 0
     - 1,209 (M4.W.3, tool row)
     - 2,303
   * - lane-drc-r1 to lane-drc-r35
     - lane
     - release lane GDS c9a16eb9..., DRC alone with seeds 1, 2, 12, 13, 20, 26 and 35
     - DRC
     -
     -
     -
     -
     - 0
     -
   * - cand_s1
     - both
     - 09855d7, from the release 1.0 lane placement and top synthesis
     - GDS; lane whole sign-off run (failed record), top slack, clocks and electrical
     - +47.8 lane, +2.3 top (sign-off)
     - 0
     - +6.0 lane, +10.4 top (sign-off)
     - 0
     -
     - 5,100 lane, 2,329 top
   * - lane-signoff-9
     - lane
     - 09855d7 built from empty (release2); failed record, SIGNOFF PASS again at 7b61ea6
     - whole sign-off
     - +47.8
     - 0
     - +6.0
     - 0
     - 0
     - 5,100
   * - top-signoff-6
     - top
     - 09855d7 built from empty (release2), run at 7b61ea6
     - whole sign-off, SIGNOFF OPEN (drc)
     - +2.3
     - 0
     - +10.4
     - 0
     - 1,209 (M4.W.3, tool row)
     - 2,329
   * - drc-retry-1.6d
     - top
     - release 1.0 GDS, DRC alone, command version 1.6d
     - DRC
     -
     -
     -
     -
     - 1,209 (M4.W.3, tool row)
     -
   * - lane-signoff-10
     - lane
     - release 1.1 (3c68431, built from empty)
     - whole sign-off, SIGNOFF PASS
     - +47.8
     - 0
     - +6.0
     - 0
     - 0
     - 5,100
   * - top-signoff-7
     - top
     - release 1.1 (3c68431, built from empty)
     - whole sign-off, SIGNOFF OPEN (drc)
     - +2.3
     - 0
     - +10.4
     - 0
     - 1,209 (M4.W.3, tool row)
     - 2,329
   * - views-3
     - both
     - hand-off views of release 1.1
     - hand-off views
     -
     -
     -
     -
     -
     -
   * - lane-drc-u1 to lane-drc-u172
     - lane
     - release 1.1 lane GDS d527ee4a..., DRC alone with seeds 1, 2, 7, 11, 12, 13, 20, 26, 35, 36, 67 and 172
     - DRC, all 112 windows with lane-signoff-10
     -
     -
     -
     -
     - 0
     -
   * - record-1.1
     - both
     - release 1.1 layouts, sign-off checks that give the recorded figures, with --record
     - runs/signoff.csv
     - +47.8 lane, +2.3 top
     - 0
     - +6.0 lane, +10.4 top
     -
     -
     - 5,100 lane, 2,329 top
   * - release-1.1-rebuild (lane-signoff-11, top-signoff-8)
     - both
     - 7a6535e, make signoff from an empty folder on this machine
     - whole sign-off, lane SIGNOFF PASS, top SIGNOFF OPEN (drc)
     - +47.8 lane, +2.3 top
     - 0
     - +6.0 lane, +10.4 top
     - 0
     - 1,209 (M4.W.3, tool row)
     - 5,100 lane, 2,329 top
   * - eco1-layout
     - top
     - ECO 1 on the release 1.1 top, make eco-layout (GDS 35790729...)
     - ECO routed, filled, GDS
     - +2.4 (sign-off parasitics), +15.4 (flow)
     - 0
     - +10.4
     - 0
     - 0 (router)
     - 2,331
   * - eco1-logic
     - top
     - ECO'd top, frozen, equiv, rtl, structure
     - partial sign-off
     -
     -
     -
     -
     -
     -
   * - eco1-timing
     - top
     - ECO'd top, frozen, goals, slack, electrical, clocks, placement, routing, antenna
     - partial sign-off
     - +2.4
     - 0
     - +10.4
     -
     - 0 (routing rules)
     - 2,331
   * - eco1-layout-checks
     - top
     - ECO'd top, the layout, decks and timing set-up checks but slack
     - partial sign-off, drc open on the tool row
     -
     -
     -
     -
     - 1,209 (M4.W.3, tool row)
     -
   * - bench-13-runs
     - top
     - patched bench with the endless cases as a 13th run
     - design check FAIL (at most 12 runs)
     -
     -
     -
     -
     -
     -
   * - bench-rel11-endless
     - top
     - patched bench on release 1.1's RTL
     - bench FAIL, sequencer run (as it must)
     -
     -
     -
     -
     -
     -
   * - record-eco1
     - top
     - ECO'd top, sign-off checks that give the recorded figures, with --record
     - runs/signoff.csv
     - +2.4
     - 0
     - +10.4
     -
     -
     - 2,331
   * - lane-signoff-12
     - lane
     - release 1.2 (06b0d79, built from empty)
     - whole sign-off, SIGNOFF PASS
     - +47.8
     - 0
     - +6.0
     - 0
     - 0
     - 5,100
   * - top-signoff-9
     - top
     - release 1.2 run, the release 1.1 top (06b0d79, built from empty)
     - whole sign-off, SIGNOFF OPEN (drc)
     - +2.3
     - 0
     - +10.4
     - 0
     - 1,209 (M4.W.3, tool row)
     - 2,329
   * - eco1-signoff-1
     - top
     - release 1.2 top, ECO 1 (06b0d79, built from empty)
     - whole sign-off, SIGNOFF OPEN (drc), frozen passed
     - +2.4
     - 0
     - +10.4
     - 0
     - 1,209 (M4.W.3, tool row)
     - 2,331
   * - rebuild-1.2
     - lane, tops
     - 06b0d79 (clean clone)
     - make signoff, as in release-1.2
     - +2.4 (top, sign-off)
     - 0
     - +10.4
     - 0
     - 1,209 (M4.W.3, tool row)
     - 2,331
   * - release-2.0-try-1
     - top
     - 927ba27 (clean clone)
     - first global route, stopped
     -
     -
     -
     - 338 tracks
     -
     -
   * - spares-A to spares-E
     - top
     - 927ba27 and trials of the spare flops (run record of release 2.0)
     - clock tree
     - +4.9 to +48.1 (flow)
     -
     -
     -
     -
     -
   * - release-2.0-try-2
     - top
     - 6c1c34d (clean clone)
     - first global route, stopped
     -
     -
     -
     - 1 track (M6)
     -
     -
   * - lane-equiv-1
     - lane
     - release-2.0-try-1's lane
     - structure, equiv, rtl, constrained only
     -
     -
     -
     -
     -
     -
   * - release-2.0
     - lane, top
     - 442c57c (clean clone)
     - whole sign-off of both levels (run record of release 2.0)
     -
     -
     -
     - 0
     -
     -
   * - mcp-1, mcp-a, mcp-b, mcp-c
     - top
     - f7a3f8d and its variants, top on release-2.0's lane
     - parasitics, slack, constrained, exceptions only
     - +31.7 (sign-off, mcp-1)
     - 0
     - +9.6 (sign-off, FF)
     - 0
     -
     -
   * - rcx-1, rcx-2, rcx-3
     - lane, top
     - working trees after 6a91e5c (run record of the release run)
     - GDS, flow's figures on OpenRCX
     - +29.0 to +70.0 (top, flow)
     - 0
     - +5.3 to +12.0 (top, FF)
     - 0
     -
     - 2,440 (top, flow)
   * - release-2.0-rc
     - lane, top
     - d5a60f8 (clean clone)
     - make signoff; top failed its record check, flat timing failed on the scan return
     - +33.3 (top, sign-off)
     - 0
     - +12.0
     - 0
     - 1,044 (M4.W.3, tool row)
     - 2,391
   * - record-2.0-lane, record-2.0-top
     - lane, top
     - release-2.0-rc's layouts
     - size, placement, routing, power, slack, constrained, exceptions, bench, design, structure (and levels at the top), with --record
     - +51.1, +33.3
     - 0
     - +9.5, +12.0
     - 0
     -
     - 5,139, 2,391
   * - views-2.0
     - lane, top
     - release-2.0-rc's layouts
     - make views and its checks
     -
     -
     -
     -
     -
     -
   * - rc-release-2.0-final
     - lane, top
     - release-2.0-rc's layouts and sign-off
     - flow's timer against sign-off, 20 worst endpoints per check
     - within 0.8 ps on register paths
     -
     - within 0.4 ps
     -
     -
     -
   * - release-2.0-final
     - lane, top
     - f48cf9a (clean clone)
     - make signoff, the release run of release 2.0
     - +51.1 (lane), +33.3 (top), sign-off
     - 0
     - +9.5, +12.0 (FF)
     - 0
     - 1,044 (M4.W.3, tool row)
     - 2,391
   * - eco2-pre
     - release 2.1 top
     - 3e562cc and later, working tree
     - make eco2 and every release 2.1 check; whole sign-off
     - +33.2 (sign-off)
     - 0
     - +12.0 (FF)
     - 0
     - 1,044 (M4.W.3, tool row)
     - 2,391
   * - eco2-loop
     - release 2.1 top
     - working tree
     - make eco2, flop in leg_column_0_0; failed the rewiring check (18 nets)
     -
     -
     -
     - 0
     -
     -
   * - eco2-narrow
     - release 2.1 top
     - working tree
     - make eco2, routing layers M2 to M4; failed, 32,326 router faults
     -
     -
     -
     -
     - 32,326 (router)
     -
   * - eco2-capacity
     - release 2.1 top
     - working tree
     - make eco2, no global capacity above M4; new routes reached M7
     -
     -
     -
     - 0
     - 0 (router)
     -
   * - eco2-top
     - release 2.1 top
     - working tree
     - make eco2, detailed router top layer M4; failed, 32,666 router faults
     -
     -
     -
     -
     - 32,666 (router)
     -
   * - mut-lane-a
     - lane
     - d91ff30
     - sign-off mutants at patience 6, other runs beside it
     -
     -
     -
     -
     -
     -
   * - eco2-fn
     - release 2.1 top
     - 6108c7d, working tree
     - sign-off design, bench, coverage, mutants
     -
     -
     -
     -
     -
     -
   * - record-eco2
     - release 2.1 top
     - 2a1ce5e, working tree
     - sign-off with --record
     - +33.2
     - 0
     - +12.0
     - 0
     -
     - 2,391
   * - views-2.1
     - release 2.1 top
     - 3e562cc layout
     - make views-top
     -
     -
     -
     -
     -
     -
   * - release-2.1
     - lane, release 2.0 and 2.1 tops
     - fa09e73 (clean clone)
     - make signoff, the release run of release 2.1
     - +51.1 (lane), +33.3 (2.0 top), +33.2 (2.1 top), sign-off
     - 0
     - +9.5, +12.0, +12.0 (FF)
     - 0
     - 1,044 on each top (M4.W.3, tool row)
     - 2,391
   * - eco3-first
     - release 2.2 top
     - 507c2c4
     - make eco3 (held-wire route): edit, scratch route, splice, finish
     - +29.0 (flow, OpenRCX)
     - 0
     - +12.0 (FF)
     - 0
     - 0 (router)
     - 2,391
   * - eco3-m4
     - release 2.2 top
     - working tree
     - scratch route with the detailed router held to M4; net4136 and _02123_ routed anew whole
     -
     -
     -
     - 0
     -
     -
   * - eco3-open
     - release 2.2 top
     - working tree
     - scratch route with no top layer for the detailed router; three branches climbed to M5 to M7
     -
     -
     -
     - 0
     - 0 (router)
     -
   * - eco3-anchor-all
     - release 2.2 top
     - working tree
     - every kept wire held, each branch joined to an IO pin on it; one cut spacing fault in the spliced design
     -
     -
     -
     - 0
     - 1 (router)
     -
   * - eco3-loop
     - release 2.2 top
     - working tree
     - flop in leg_column_0_0; the splice refused a route that moved the chain net's kept wires
     -
     -
     -
     - 0
     -
     -
   * - eco3-loop-held
     - release 2.2 top
     - working tree (earlier scripts, log not kept)
     - flop in leg_column_0_0 with the chain net held; a short and an end-of-line fault left
     -
     -
     -
     - 0
     - 4 (router)
     -
   * - so-eco3-1
     - release 2.2 top
     - 22839ad
     - whole sign-off; FAIL on drc (no pending row yet) and record (no row yet), 29 passed
     - +33.3 (sign-off)
     - 0
     - +12.0 (FF)
     - 0
     - 1,044 (M4.W.3)
     - 2,391
   * - so-m1
     - release 2.2 top
     - 22839ad, M1 held
     - sign-off --only frozen; FAIL, 14 VIA12 pads on M1
     -
     -
     -
     -
     -
     -
   * - record-eco3
     - release 2.2 top
     - 22839ad
     - sign-off with --record
     - +33.3
     - 0
     - +12.0
     - 0
     -
     - 2,391
   * - views-2.2
     - release 2.2 top
     - 980da1a
     - make views
     -
     -
     -
     -
     -
     -
   * - release-2.2
     - lane, release 2.0 and 2.2 tops (2.1 layout rebuilt)
     - 980da1a (clean clone)
     - make signoff, the release run of release 2.2
     - +51.1 (lane), +33.3 (2.0 top), +33.3 (2.2 top), sign-off
     - 0
     - +9.5, +12.0, +12.0 (FF)
     - 0
     - 1,044 on each top (M4.W.3, tool row)
     - 2,391
   * - plan-3.0
     - release 2.0 lane, release 2.2 top
     - 719b5e3 with the 0.888 ns constraints
     - sign-off slack and electrical checks and flat timing on release-2.2's layouts
     - -55.1 (lane), -78.7 (top), -73.6 (flat)
     - -6,266 (lane), -2,499 (top)
     - +9.5, +12.0 (FF)
     - -
     - -
     - -
   * - trial-3.0-a
     - lane, top
     - 9e09aca
     - GDS, the lane's whole sign-off (lane-t1) and the top's (top-t1)
     - +41.8 (lane), +20.8 (top), sign-off
     - 0
     - +9.0, +11.8 (FF)
     - 0
     - 1,044 on the top (M4.W.3, tool row)
     - 5,163 lane, 2,394 top
   * - feed-a
     - top
     - before a0f512c, feed registers over each lane's pins
     - placement
     - -112.1
     - -1,305
     - -6.4 (FF, ideal clocks)
     - -
     - -
     - 2,281
   * - feed-b
     - top
     - before a0f512c, feeds and PRBS generators with the gates that only they load
     - placement
     - -186.0
     - -5,306
     - -5.2 (FF, ideal clocks)
     - -
     - -
     - 2,345
   * - feed-c1
     - top
     - before a0f512c, boxes between the corner and the lanes, symbol select in the boxes
     - global route
     - +3.3 (tree)
     - 0
     - +10.1 (FF)
     - 1,945
     - -
     - 2,337
   * - feed-c2
     - top
     - before a0f512c, symbol select at the corner
     - GDS
     - +22.8 (flow)
     - 0
     - +11.8 (FF)
     - 0
     - -
     - 2,439
   * - feed-c3
     - top
     - before a0f512c, the boxes taken away after placement
     - global route
     - +0.8 (tree)
     - 0
     - -28.7 (FF, tree)
     - 297
     - -
     - -
   * - bound-cts
     - top
     - before a0f512c, corner feeds, the share bounding the tree stage's repairs
     - GDS
     - +20.4 (flow)
     - 0
     - +12.1 (FF)
     - 0
     - -
     - -
   * - feed-c4
     - top
     - before a0f512c, boxes in the channel's south rows
     - GDS
     - +18.4 (flow)
     - 0
     - +12.2 (FF)
     - 0
     - -
     - -
   * - feed-c5
     - top
     - e816e70, register tree built to 30 ps of skew
     - GDS and the top's whole sign-off (top-c5)
     - +18.6 (sign-off)
     - 0
     - +11.3 (FF)
     - 0
     - 1,089 (M4.W.3, tool row)
     - 2,350
   * - record-3.0-lane
     - lane
     - e816e70
     - the lane's whole sign-off, for the recorded figures
     - +42.5
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 5,203
   * - release-3.0-a
     - lane, top
     - 28d6d6a (clean clone)
     - make signoff, then make views, which stopped at the top's abstract
     - +42.5 (lane), +18.6 (top), sign-off
     - 0
     - +8.1, +11.3 (FF)
     - 0
     - 1,089 on the top (M4.W.3, tool row)
     - 5,203 lane, 2,350 top
   * - classes-3.0
     - lane, top, flat
     - 28d6d6a's layouts
     - every class's worst path from the sign-off reports and flat timing
     - +56.5 between registers (lane), +18.6 (top ports)
     - 0
     - +8.1 (FF)
     - -
     - -
     - -
   * - record-3.0-top
     - top
     - 96e3637
     - the top's whole sign-off with the release lane's run, for the recorded figures
     - +18.6
     - 0
     - +11.6 (FF)
     - 0
     - 1,121 (M4.W.3, tool row)
     - 2,349
   * - release-3.0
     - lane, top
     - f92d44a (clean clone)
     - make signoff, the release run of release 3.0
     - +42.5 (lane), +18.6 (top), sign-off
     - 0
     - +8.1, +11.6 (FF)
     - 0
     - 1,121 on the top (M4.W.3, tool row)
     - 5,203 lane, 2,349 top
   * - views-3.0
     - lane, top
     - f92d44a
     - make views on the release run's build
     -
     -
     -
     -
     -
     -
   * - pre-3.1
     - lane, top
     - the release 3.1 RTL with release 3.0's lane flow (6f3a714 to a5a5448)
     - make signoff; the lane failed its IR drop share (0.307% on VDD, at most 0.3%)
     - sign-off
     - 0
     - -
     - 0
     - 1,209 on the top (M4.W.3, tool row)
     - -
   * - ir-3.1
     - lane
     - 8588cb7, blockages on the rail ends beside the tables
     - GDS and the lane's whole sign-off
     - +49.6 (flow), +47.6 (sign-off)
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - 5,197
   * - record-3.1-lane
     - lane
     - 8588cb7
     - the lane's whole sign-off, for the recorded figures
     - +47.6
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - 5,197
   * - record-3.1-top
     - top
     - 8588cb7
     - the top's whole sign-off with the lane of record-3.1-lane, for the recorded figures
     - +17.8
     - 0
     - +12.2 (FF)
     - 0
     - 1,209 (M4.W.3, tool row)
     - 2,345
   * - tb31-fn
     - top
     - 68d845e (PRBS lowering in lane 0 alone)
     - the sign-off's lock, design, bench, coverage and mutant checks
     - -
     - -
     - -
     - -
     - -
     - -
   * - tb31-fn2
     - top
     - e12160e
     - the same checks with the PRBS lowering in every lane
     - -
     - -
     - -
     - -
     - -
     - -
   * - release-3.1
     - lane, top
     - 71ca5a7 (layouts built from an empty build/ at 71ca5a7, whose layout inputs are the same)
     - make signoff, the release run of release 3.1
     - +47.6 (lane), +17.8 (top), sign-off
     - 0
     - +9.1, +12.2 (FF)
     - 0
     - 1,209 on the top (M4.W.3, tool row)
     - 5,197 lane, 2,345 top
   * - views-3.1
     - lane, top
     - 71ca5a7
     - make views on the release run's build
     -
     -
     -
     -
     -
     -
   * - release-3.1-clone
     - lane, top
     - 32bf516 (fresh clone, empty build/)
     - make signoff from RTL, the same GDS, verdicts and figures as release-3.1
     - +47.6 (lane), +17.8 (top), sign-off
     - 0
     - +9.1, +12.2 (FF)
     - 0
     - 1,209 on the top (M4.W.3, tool row)
     - 5,197 lane, 2,345 top
   * - 8gbd-lane-trial
     - lane
     - release 3.1 lane, 8 GBd limits with the 9 GBd design description (uncommitted, before ef4be2d)
     - sign-off of the lane at 1.0 ns, stopped: sdc failed on the description's 0.888 ns target and power on a workload run at 0.888 ns
     -
     -
     -
     -
     -
     -
   * - 8gbd-first
     - lane, top
     - ef4be2d
     - make signoff GRADE=8gbd, stopped during the top: the lane failed on record alone (no rows for the 8 GBd configurations)
     - +87.6 (lane), sign-off
     - 0
     - +9.1
     - 0
     - pass (lane)
     - 5,197 lane
   * - views-3.1-8gbd
     - lane, top
     - ef4be2d
     - make views and check-views-sdc with GRADE=8gbd on release 3.1's layouts
     -
     -
     -
     -
     -
     -
   * - record-8gbd-lane, record-8gbd-top
     - lane, top
     - ef4be2d and c6daf6e, release 3.1 layouts
     - signoff --record of the 8 GBd configurations
     - +87.6 (lane), +84.4 (top), sign-off at 1.0 ns
     - 0
     - +9.1, +12.2 (FF)
     - 0
     - 1,209 on the top (M4.W.3, tool row)
     - 5,197 lane, 2,345 top
   * - release-3.1-8gbd
     - lane, top
     - 5ce2e8c (release 3.1 layouts)
     - make signoff GRADE=8gbd, the 8 GBd sign-off of release 3.1
     - +87.6 (lane), +84.4 (top), sign-off at 1.0 ns
     - 0
     - +9.1, +12.2 (FF)
     - 0
     - 1,209 on the top (M4.W.3, tool row)
     - 5,197 lane, 2,345 top
   * - release-3.1-recheck
     - lane, top
     - d8b3049 (release 3.1 layouts)
     - make signoff with the 9 GBd configurations split into a grade file and a shared body, the same verdicts and figures as release-3.1
     - +47.6 (lane), +17.8 (top), sign-off
     - 0
     - +9.1, +12.2 (FF)
     - 0
     - 1,209 on the top (M4.W.3, tool row)
     - 5,197 lane, 2,345 top
   * - drc-retry-3.1
     - top
     - d153325 (release 3.1 GDS bf30e0480684d886)
     - DRC alone (signoff run --only drc), command version 1.6d, tried again on the 'tool:' row: the same markers, all 1,209 on an M4 pin of a table in a lane (check-drc-table-pins)
     -
     -
     -
     -
     - 1,209 (M4.W.3, tool row)
     -

Records, in the order of the runs:

* Tail depth from the first lane synthesis
* Lane placement at 1.0 GHz
* Top placement at 1.0 GHz
* Lane and top from clock tree to GDS
* The lane's whole sign-off runs
* The top's route and whole sign-off runs
* Outline at RTL freeze
* Hand-off views
* DRC markers at the lanes' table pins
* Static IR drop at the top
* Closure after the four-phase FIFO restart
* Release 1.0
* Clock offsets of the tables and banks
* Release 1.1
* ECO 1: endless segment loop
* Release 1.2
* Release 2.0
* Release 2.0, the release run
* Release 2.1: sticky end-of-playback flag in the metal layers
* Release 2.2: release 2.1's change on the fewest masks
* Release 3.0 plan: the 9 GBd grade at 0.888 ns
* Release 3.0: the 9 GBd grade at 1.125 GHz
* Release 3.1: sequencer, PRBS and FIFO restart mends at 1.125 GHz
* Release 3.1 at 8 GBd: release 3.1's layouts taken through sign-off at 1.0 ns
