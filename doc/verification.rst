Verification
============

Both levels are checked against bit-accurate reference models written from the interface note before the RTL.
The models are SystemVerilog packages, so the testbenches compare every output in every cycle without files or foreign code.

Reference models
----------------

.. list-table::
   :header-rows: 1

   * - Model
     - Covers
   * - ``model/edc_lane_model_pkg.sv``
     - lane settings and their loading with their word, tables, the Volterra tail, rounding and limit, the clamp across words, the idle word, resets and restarts
   * - ``model/edc_top_model_pkg.sv``
     - top registers and reset values, decoder responses, the sequencer's word order, the PRBS generators, source select and idle symbol

Lane testbench
--------------

The lane bench drives the ``wr_`` port on core_clk and runs lane_clk at a phase and drift of its own choosing.
It predicts ``ser_data`` at every lane_clk edge, and ``wr_ready`` and the three status flags at every core_clk edge.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``test=workload`` (seeds 1 and 2)
     - sustained random traffic with random settings, coefficients and tables
   * - ``test=clock_phase``
     - lane_clk phase swept over a cycle and drifting 4 lane cycles each way, with no FIFO flag and every word once and in order
   * - ``test=settings``
     - W, a coefficient and the enable changed in mid-traffic, word by word, with the minimum pulse width across the change
   * - ``test=extremes``
     - table entries and coefficients at both ends of their range at every position
   * - ``test=reset_write``, ``test=reset_lane``, ``test=reset_both``
     - each reset alone and together in mid-traffic at the minimum length, from a random start, swept over a pointer transfer, and a word in the first cycle after release; the lane run ends with a scan-mode phase
   * - ``test=table_drop``
     - table writes with correction on are dropped and flagged
   * - ``test=fifo_errors``
     - overflow and underflow provoked, with the flags and the restart, including a slowed lane clock and a lane clock restarted inside the core cycle of the error
   * - ``test=latency``
     - the FIFO read edge predicted from the priming rule, and the latency to ``ser_data``

The latency measured is 10 lane cycles (``FIGURE latency_lane_cycles 10``).

Top testbench
-------------

The top bench sends request packets with random gaps, applies random back-pressure on ``cfg_out``, and checks every response word and every ``ser_data`` word of the four lanes.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``test=workload``
     - sustained playback in wrap mode on all four lanes with pattern and PRBS sources, and the delivered symbols per lane cycle (8.000); this run gives the activity for power
   * - ``test=regs`` (seeds 2 and 12)
     - register and pattern read-back under back-pressure, and response timing
   * - ``test=busy``
     - pattern access during wrap playback, a lane word to a lane in reset, then stop
   * - ``test=sequencer``
     - segments, loops, wrap and stop, word by word in every lane
   * - ``test=prbs``
     - every PRBS order, invert and seed
   * - ``test=resets`` (seeds 6 and 16)
     - core reset and each lane reset alone in mid-traffic at the minimum length, lane_reset_seen, FIFO restarts checked through their drain
   * - ``test=latency``
     - equal latency in the four lanes (27 lane cycles from the ``SEQ_CTRL`` data word to the first pattern word on each ``ser_data``)
   * - ``test=scan``
     - scan mode with the functional clock pins toggling freely

Sign-off figures
----------------

From the sign-off command's functional checks on commit f185bae:

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Coverage (lines, branches)
     - Mutants (all, control)
   * - lane
     - 15 of 15
     - 100%, 98.8%
     - 28 of 30, 16 of 20
   * - top
     - 17 of 17
     - 100%, 100%
     - 30 of 30, 20 of 20

Other checks of the project's own:

* A four-state reset simulation of each level, ``make check-fourstate``, in which every control output must be known in every cycle after each reset. It fails on the case under ``tests/cases`` that removes the reset of ``stat_overflow``.
* The equivalence proof of the placed and final lane netlists against the RTL, with scan_en held at 0.

Open weaknesses
---------------

* The lane bench's ``test=core_stop`` failed on the RTL before the FIFO's restart echo was moved. If core_clk stopped for 6 ns or more after an underflow's restart request had reached the write side, but before its pointer reset had crossed back, the read side primed on the stale write pointer and sent words from before the error. Each side now echoes the other's request from the register that is set on the edge that clears its own pointer, so the echo never crosses ahead of the cleared pointer. The test is in the run list and passes (functional checks on the commit that moved the echo, run so_lane_fn3).
* Lane mutant survivors 90 and 99 shorten the write side's overflow mask, and 95 removes the echo mask on underflow. They show only when a clock stops inside the restart handshake, where the interface note does not fix the outcome, so no test catches them.
* With another mutant draw (seed 2) the top bench leaves five survivors: two change only the count at which an underflow restart happens, one needs a hurried underflow that no run reaches, one is probably equivalent (a clamp bit that is always 1 at positions 5 to 7), and one changes an internal mask length.
* ``test=prbs`` with seed 36, outside the run list, fails with the bench as written. The probable cause is a PRBS7 seed equal to the generator's state at that moment, so the change never shows and the bench's expiry check misjudges it. This is not confirmed.
* The testbenches check ``scan_out`` as 0, which holds for the RTL but not for a netlist with stitched chains.
