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
   * - ``test=core_stop``
     - core_clk stopped inside an underflow's restart handshake, with the read side priming again only on the cleared write pointer; then lane_clk stopped for 1 to 8 core cycles just after an underflow, with the gap that causes it started at each of the 32 pointer values, so that the write side restarts on a stale read pointer and must not flag an overflow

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

No run judges ``scan_out``. It is 0 in the RTL, and once the chains are stitched it carries the last register of each chain, which the interface leaves open in functional mode.

Sign-off figures
----------------

From the sign-off command's functional checks: the lane's on the commit that joins the lane clock stops to ``test=core_stop`` (run so_lane_fn2), the top's in its whole sign-off run top-signoff-4.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Coverage (lines, branches)
     - Mutants (all, control)
   * - lane
     - 16 of 16
     - 100%, 100%
     - 29 of 30, 19 of 20 (one proved equivalent)
   * - top
     - 17 of 17
     - 100%, 100%
     - 30 of 30, 20 of 20 (one proved equivalent, one set aside by rule)

Other checks of the project's own:

* A four-state reset simulation of each level, ``make check-fourstate``, in which every control output must be known in every cycle after each reset. It fails on the case under ``tests/cases`` that removes the reset of ``stat_overflow``.
* The equivalence proof of the placed and final lane netlists against the RTL, with scan_en held at 0.

Open weaknesses
---------------

* The lane bench's ``test=core_stop`` failed on the RTL before the FIFO's restart echo was moved. If core_clk stopped for 6 ns or more after an underflow's restart request had reached the write side, but before its pointer reset had crossed back, the read side primed on the stale write pointer and sent words from before the error. Each side now echoes the other's request from the register that is set on the edge that clears its own pointer, so the echo never crosses ahead of the cleared pointer. The test is in the run list and passes (functional checks on the commit that moved the echo, run so_lane_fn3).
* Lane mutant survivor 95 removes the echo mask on underflow. It shows only when an underflow restart is followed by a lane_clk stop and then a core_clk stop: the RTL then keeps its read side running on an empty FIFO for about 20 lane edges with no underflow, and the mutant primes again on the stale write pointer and repeats words. Both break the interface note's rule that a running read side that finds the FIFO empty restarts, so no check that follows the note can tell them apart, and the RTL's behaviour there is itself a miss against the note. The case was seen in a probe bench outside the run list.
* Lane mutant survivor 20 clears bit 13 of the clamp's base operand at positions 4 to 7. By reasoning, every value there lies between 896 and 1919, so the bit is always 0 and the mutant changes nothing; the sign-off command's own proof did not finish, and no formal proof was run.
* ``+test=lane_stop +lane_stop=9`` or longer, outside the run list, fails on the RTL: with lane_clk stopped for 9 or more core cycles after an underflow, the write side still holds a read pointer from before the error and sets ``stat_overflow`` with about 4 words in the FIFO. The interface note counts entries "as the write side sees them" and lets a stopped clock hold the restart, which may allow this, but it does not say so.
* After a restart the lane bench replays reads from the priming edge without checking for an empty FIFO, so the underflow case above fails in the bench itself ("a read of a word that was never written"). No run in the list reaches it.
* With another mutant draw (seed 2) the top bench leaves five survivors: two change only the count at which an underflow restart happens, one needs a hurried underflow that no run reaches, one is probably equivalent (a clamp bit that is always 1 at positions 5 to 7), and one changes an internal mask length.
* ``test=prbs`` with seed 36, outside the run list, fails with the bench as written. The probable cause is a PRBS7 seed equal to the generator's state at that moment, so the change never shows and the bench's expiry check misjudges it. This is not confirmed.
* The lane bench does not judge ``scan_out`` either, and neither bench shifts the chains; the scan shift simulation of the netlists (``make check-scan``) covers them.
* The per-lane latency check reads the FIFO read edge from the top bench's 27 cycles and subtracts a 17-cycle lead-in (configuration word, sequencer start, feed and FIFO priming) that is derived from the interface note, not measured in the netlist.
* The lane bench's ``fifo_errors`` run once failed in the simulator but not in Verilator. The bench drove a zero-width lane_clk pulse when it restarted the clock inside a core cycle, which the two simulators order differently. The clock's low phase is now at least a quarter cycle, and all 13 lane runs pass in both simulators.
