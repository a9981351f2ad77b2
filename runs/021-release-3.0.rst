Release 3.0: the 9 GBd grade at 1.125 GHz
=========================================

Release 3.0 is built from commit f92d44a.
Its layouts, verdicts and figures come from one ``make signoff`` of that commit on a fresh clone, with ``build/`` a link to an empty folder (run release-3.0, 08:45 to 09:29, 44 minutes), and its hand-off views from ``make views`` on the same build (run views-3.0).
The plan, the timing of release 2.2's layouts at 0.888 ns, the review and the trials are in the run record "Release 3.0 plan".

GDS SHA-256: lane 877714536bf161ee, top 9ee2ac3775d7aa72.

Verdicts
--------

* Lane: SIGNOFF PASS, 29 checks passed, +42.5 ps setup and +8.1 ps hold.
* Top: SIGNOFF OPEN on its DRC 'tool:' row alone, 29 checks passed, +18.6 ps setup and +11.6 ps hold. The row's stand-in (``make check-drc-table-pins``) found every one of the 1,121 M4.W.3 markers on an M4 pin of a table inside a lane, and no other rule failing.
* Every own check passed: the clock reports of both levels, scan shift through every chain, four-state reset, flat timing with the top's share, outline and utilization, latency, the bench assertions, the final lane equivalence, the DRC stand-in, the clamp proof, the skew schedule report, the spare and reach checks of both levels with their cases, and the flat timing cases (21 in all).

A first release run of 28d6d6a (run release-3.0-a, 07:15 to 07:53, 38 minutes) gave the same verdicts and every own check passed, but ``make views`` then stopped: a feed net's M5 wire ran 0.38 um from core_clk's pin, and the hand-off abstract closed the opening through which the chip's clock wire reaches the pin.
96e3637 keeps other nets' M5 wires 1 um clear of the pin during routing, and the layout changed only there (+18.6 ps setup as before, hold +11.3 to +11.6 ps).
The recorded figures of the top were taken again (run record-3.0-top) before this run.

Worst path of each class
------------------------

Slacks in ps, setup at SS and hold at FF in functional mode, from the release layouts (run classes-3.0, on the layouts of 28d6d6a; the lane is the same, and at the top only the clock pin's neighbourhood changed).

.. list-table:: Lane
   :header-rows: 1

   * - Class
     - Setup at SS
     - Hold at FF
     - Limited by
   * - Sum tree ``u_sum``
     - +56.5 (``partial_s4`` to ``target_s5``)
     - +10.1
     - 25 adder cells
   * - Tail ``u_tail``
     - +124.8
     - +8.1 (a scan stitch, the lane's worst hold)
     - history fan-out
   * - Tables ``u_table``
     - +189.2
     - +10.7
     - macro setup after the -60 ps offset
   * - FIFO ``u_fifo``
     - +63.6
     - +9.6
     - read pointer fan-out into the read mux
   * - Clamp ``u_clamp``, loop ``last_edge``
     - +77.7, loop +120.3
     - +12.0, loop +18.0
     - prefix logic, 14 cells
   * - Configuration ``u_config``
     - +61.8
     - +10.3
     - times-3 carry chain
   * - Clock-gate enables, crossing bounds
     - +246.7, +120.9
     - +97.1, no check
     -
   * - Ports ``wr_*``, ``ser_data``, status
     - +42.5 (``wr_rst_n``), +99.1, +69.7
     - +13.2, +125.0, +43.7
     - the 628 ps input budget

.. list-table:: Top and flat
   :header-rows: 1

   * - Class
     - Setup at SS
     - Hold at FF
     - Limited by
   * - Configuration stream ``cfg_*``
     - +28.8
     - +12.3
     - the 550 ps budget and 45 ps of reference-clock OCV
   * - Feeds to the lanes' ``wr_`` pins (flat)
     - +255.2
     - +46.0
     - the route to lane 3
   * - Bank mux into the corner register
     - +118.7
     - +16.9
     - row select fan-out
   * - Clock-gate enables, crossing bounds, scan return from lane 3
     - +222.4, +70.3, +449.4
     - +126.9, no check, +627.9
     -
   * - Other top registers
     - +86.5
     - +11.3 (the top's worst hold in run classes-3.0)
     - sequencer control, 16 cells
   * - Lane ``ser_data`` at the top's pins
     - +18.6 (the top's worst setup)
     - +163.8
     - the 380 ps output budget against the lane's 325 ps arc
   * - Inside the lanes (flat)
     - +56.5
     - +8.1
     - the sum tree

What each fix gained
--------------------

* Synthesis and repair at the new period: the lane's worst path between registers from -55.1 to +56.5 ps, at the same synthesized area, and flat timing from -73.6 to +55.0 ps (trial-3.0-a against plan-3.0).
* The kept part of the core_clk interface back at 150 ps, and the lane's share at 260 ps: the lane's input budget from 622 to 628 ps, which its sign-off met at +42.5 ps.
* Feed registers in the channel between the corner and their lane: the top's part of the worst feed path from 601.8 ps (trial-3.0-a) to 397.1 ps against its 478 ps share, and flat top-to-lane setup from +75.0 to +255.2 ps.
* The top's register tree built to 30 ps of skew: core_clk skew from 101.2 ps (feed-c4) to 88.1 ps.
* Spare flops by domain: 33 lane and 14 top spare flops, each within 30 um of a leaf, a chain flop and scan_en of its domain, where release 2.2 left 14 channel flops, every edge-strip flop and 21 lane flops as core_clk registers out of reach.
* Core_clk pin clearance: the hand-off abstract's opening to the pin is free again.

Before and after
----------------

Release 2.2's figures are from run release-2.2 (980da1a) at 1.0 GHz; release 3.0's from this run at 1.125 GHz.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, 2.2
     - Lane, 3.0
     - Top, 2.2
     - Top, 3.0
   * - Period
     - 1.0 ns
     - 0.888 ns
     - 1.0 ns
     - 0.888 ns
   * - Setup at SS (sign-off)
     - +51.1 ps
     - +42.5 ps
     - +33.3 ps
     - +18.6 ps
   * - Hold at FF (sign-off)
     - +9.5 ps
     - +8.1 ps
     - +12.0 ps
     - +11.6 ps
   * - Slew, capacitance, fanout
     - pass
     - pass
     - pass
     - pass
   * - DRC
     - pass
     - pass
     - 1,044 M4.W.3 (tool row)
     - 1,121 M4.W.3 (tool row)
   * - IR drop, worst rail
     - 0.19%
     - 0.29%
     - 1.47%
     - 1.69%
   * - lane_clk insertion, skew
     - 226.8 ps, 44.9 ps
     - 223.1 ps, 47.9 ps
     - 255.3 ps, 68.3 ps
     - 255.6 ps, 73.6 ps
   * - core_clk insertion, skew
     -
     -
     - 405.9 ps, 95.6 ps
     - 390.3 ps, 88.1 ps
   * - Scheduled sinks at SS
     - -50.3 to -56.9 ps of -60
     - -53.9 to -58.9 ps of -60
     - -40.7 to -56.0 ps of -50
     - banks at -42.8 to -54.3 ps against -50
   * - Hold buffers, share of cell area
     - 2.57%
     - 2.93%
     - 2.01%
     - 4.31%
   * - SLVT, share of cells
     - 6.08%
     - 12.11%
     - 9.44%
     - 10.55%
   * - Cells synthesized
     - 22,214
     - 22,236
     - 9,398
     - 9,359
   * - Cell area (sign-off)
     - 5,139.0 um2
     - 5,202.8 um2
     - 2,390.5 um2
     - 2,349.3 um2
   * - Power at SS
     - 41.5 mW
     - 47.8 mW
     - 209.7 mW
     - 238.8 mW
   * - Wire length
     - 149,755 um
     - 148,439 um
     - 199,794 um
     - 181,637 um

Power rises by 15.2% in the lane and 13.8% at the top, a little more than the clock's 12.6%: the switching of the tables, the banks and the registers follows the clock, and the lane's share of SLVT cells doubled in repair, which adds leakage (1.27 to 1.48 mW).
Of the top's 29.0 mW rise, 25.3 mW are the four lanes and 3.7 mW the top's own cells and banks.
The top's wire shrank by 9%, since the feed registers now stand near their lanes and the repeated feed wires run from the corner once a lane.

What was not run or stays open
------------------------------

* ``signoff run --release``, since the top is not SIGNOFF PASS.
* The metal-only change's scripts on release 3.0's top, since no change was asked for.
* Capture mode, which is not signed off (specification, Clocks and modes).
