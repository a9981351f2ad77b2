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
     - pattern access during wrap playback, a pattern read in the cycle after a ``SEQ_CTRL`` write that stops playback and after one that starts it, a lane word to a lane in reset, then stop
   * - ``test=sequencer``
     - segments, loops, wrap and stop, word by word in every lane
   * - ``test=prbs`` (seeds 5 and 36)
     - every PRBS order, invert and seed; seed 36 loads a PRBS7 seed equal to the state that the generator reaches at the load, which must leave the stream unchanged
   * - ``test=resets`` (seeds 6 and 16)
     - core reset and each lane reset alone in mid-traffic at the minimum length, lane_reset_seen, FIFO restarts checked through their drain
   * - ``test=latency``
     - equal latency in the four lanes (27 lane cycles from the ``SEQ_CTRL`` data word to the first pattern word on each ``ser_data``)
   * - ``test=lockstep``
     - all four lanes on one clock phase with the same PRBS7 stream, hurried five times and paused four times together, so that each FIFO underflows or overflows and restarts at the same edge; every lane's ``ser_data`` must equal lane 0's at every edge
   * - ``test=scan``
     - scan mode with the functional clock pins toggling freely

No run judges ``scan_out``. It is 0 in the RTL, and once the chains are stitched it carries the last register of each chain, which the interface leaves open in functional mode.

The lockstep run finds a fault only where it makes one lane differ from the others. The mutants of the sign-off command are drawn in one lane instance each, so it catches those that move a restart, but a fault of the lane design as a whole shows there only through the stream check.

Two checks bind modules of their own into the lanes, because the sign-off bench does not reach inside the design:

* ``make check-latency`` runs ``test=latency`` with a probe in every lane that records the edge that loads each word into the FIFO output register and the edge that launches it on ``ser_data``. It runs once on the RTL and once on the routed top netlist with the routed lane netlist in each lane, where the register keeps its name. Every lane must measure the interface note's 10 lane cycles, within the limit of 14, with every later word at the same distance. ``make latency-report`` writes the table of both runs (Per-lane latency, in the run records).
* ``make check-bench-assertions`` runs every run of the list with two checkers. One asserts that bit 10 of the clamp's prefix is 1 at positions 5 to 7, whose code ranges (1152 to 1919) keep it there. The other asserts that a running FIFO read side that is not restarting never counts 16 words.
* Both fail on cases of their own: the latency judgement on a missing figure, unequal lanes, a lane over 14, a miss, too few words, a missing netlist, a stopped simulator, a missing log and an expected 11; each checker on a case that holds it to a rule that the design does not keep (position 4, and a count below 6).

Sign-off figures
----------------

From the sign-off command's functional checks: the lane's on the commit that joins the lane clock stops to ``test=core_stop`` (run so_lane_fn2), the top's bench and coverage on the commit that adds ``test=lockstep`` (run so_fn) and its mutants on the next, which adds the FIFO count assertion outside the sign-off bench (run mut_s1_final).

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
     - 19 of 19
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
* The top's mutant draw with seed 2 left five survivors on the four-phase FIFO (run mut_s2_merged). Three changed behaviour and are now caught: 17 (lane 0's synchronized write pointer bit 0 stuck at 0) and 26 (lane 0's read count bit 0 inverted) by ``test=lockstep``, and 108 (the decoder's ``control_write_q`` stuck at 0) by the pattern read after a ``SEQ_CTRL`` write in ``test=busy``. Two change nothing that any run reaches and are answered by the assertions above, which hold in all 12 runs but are not proofs: 2 (bit 10 of lane 2's clamp prefix at position 5 stuck at 1) and 25 (bit 4 of lane 3's read count left out of the empty test). The seed-2 draw on the same commit as the mutant figures catches 28 of 30 and 20 of 20, with only 2 and 25 surviving (run mut_s2_final).
* The clamp bit checker judges only known values. The prefix is unknown for the first 5 to 7 lane cycles after reset in the four-state simulator, and the sign-off command's proof starts from zeros, where the bit is 0 until the pipeline fills; no word is on ``ser_data`` then.
* The FIFO count checker leaves out the edge that brings a write restart and the lane cycles in which a reset of the write half alone crosses to the read half. The count wraps there (to 20 to 27 in ``test=resets``), and the read side reads entries that were never written until its own reset clears them from the pipeline. By reasoning, not by a run, a core reset that meets a read pointer of 16 gives the count of 16 that survivor 25 needs, with no effect at the ports, since the read half's reset clears the words read before they reach ``ser_data``.
* The latency probe and the lockstep comparison only work where every lane plays a gapless stream, so the probe runs in ``test=latency`` alone; in the runs with restarts it reports misses by design.
* The routed netlists of the latency report predate the four-phase FIFO restart, so its netlist figure is that of the earlier FIFO. The RTL figure is from the current RTL.
* The lane bench does not judge ``scan_out`` either, and neither bench shifts the chains; the scan shift simulation of the netlists (``make check-scan``) covers them.
* The lane bench's ``fifo_errors`` run once failed in the simulator but not in Verilator. The bench drove a zero-width lane_clk pulse when it restarted the clock inside a core cycle, which the two simulators order differently. The clock's low phase is now at least a quarter cycle, and all 13 lane runs pass in both simulators.
