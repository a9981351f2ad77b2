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
After a FIFO restart the bench learns the priming edge from the first word out. It then replays the reads since priming and the writes since the first kept word in time order, so an empty FIFO there is judged as an underflow and a full one as an overflow, each starting a restart of its own.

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
     - three parts, each with its clock stops inside an underflow's restart:

       * core_clk stopped 2 core edges after the underflow, so the read side must stay idle until core_clk runs again and then prime only on the cleared write pointer
       * eight rounds, each from a reset so that both flags are judged, in which lane_clk stops at the underflow for 12 to 19 core cycles and core_clk then stops for 30 to 58 cycles while lane_clk runs; the read side sees its echo but not its fall, so it must stay idle, send no word from before the error and not run the FIFO empty
       * lane_clk stopped for 1 to 28 core cycles at an underflow (``+lane_stop=28``, 8 without it), with the gap that causes it started at each of the 32 pointer values; ``stat_overflow`` may be set only once 16 words written since the write side's restart are in the FIFO, which stops of 13 cycles or more reach, with their own restart inside the underflow restart

The latency measured is 10 lane cycles (``FIGURE latency_lane_cycles 10``).

The run list passes in the simulator and in Verilator (functional checks run so2 for Verilator). On the FIFO before its restart became a four-phase handshake, the same list fails only in ``test=core_stop``: the read side primes while core_clk is stopped inside the handshake, then runs the FIFO empty with no underflow, and the longer lane_clk stops set ``stat_overflow`` with a few words in the FIFO.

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
     - segments, loops, wrap and stop, word by word in every lane, and the endless segment (below)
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

The endless segment (``SEG_LOOPS`` = 0xFFFF) is part of the specification from release 1.2, and the sequencer run plays it once its own cases have stopped and are quiet.
It continues from the state that they leave, with no second power-up, and writes ``IDLE`` back to 0 first.
Release 1.1 ends a count of 0xFFFF after 65,536 plays, so every entry into an endless segment is played until lane 0 has shown 65,538 plays of it, and only then is run = 0 written.
These long cases use one-word segments, so that each play costs one core cycle:

* segment 0 endless from a start, with ``SEQ_LAST`` and wrap written while it plays
* 0xFFFE played exactly 65,535 times, then an advance into an endless segment, with the first word of the next start at the same distance from its ``SEQ_CTRL`` word as at the first start
* an endless segment of 2,048 words entered by an advance, and a write of ``SEG_LOOPS`` to it while it plays, after which run = 0 stops it and the next start plays the count written, as the interface note allows for either order
* segment 0 made endless while segment 1 plays, and entered by a wrap

Besides the scoreboard, a count of lane 0's words checks the plays of each segment, and that no idle word, stray word or cut play falls inside them.
The plays of each endless segment once the stop had taken effect, in run fn (``signoff run signoff/lowari_edc.toml --only lock,design,bench,coverage``):

.. list-table::
   :header-rows: 1

   * - Entry into the endless segment
     - Words
     - Plays
   * - start
     - 1
     - 65,567
   * - advance, after 65,535 plays of 0xFFFE
     - 1
     - 65,675
   * - wrap (plays after the wrap)
     - 1
     - 65,772
   * - advance, with ``SEG_LOOPS`` written during the play
     - 2,048
     - 3

These cases are not a run of their own because the sign-off command's bench takes at most twelve runs, and the list already holds twelve.
They hold about 262,000 one-word plays, so the sequencer run's watchdog is 400,000 core cycles, where every other run keeps 30,000.
In run fn the sequencer run took 21.0 s and all twelve runs 24.0 s (``rtl_simulation_s``) of the 40 s that the bench is given.
All twelve runs passed there, and coverage was 100% of 669 lines and of 251 branches.
The sequencer run also passes in the project's simulator with the two bound checkers described below (run sim-sequencer, 18 s).

On the RTL of release 1.1 (a copy of the tree with only the sequencer's RTL reverted, run rel11-bench with ``--only bench``) the sequencer run fails in the first case, once segment 0 has played 65,536 times:

.. code-block:: text

   fail run/test=sequencer,seed=4: BENCH FAIL (5 errors), after: ERROR: lane 1, lane cycle 78032: word e008020180e018020280, expected 9dd3 (kind 0, source 0, running 1, segment 0, address 1500, pending 0), found nowhere near
   ERROR: core cycle 83619: 65536 plays counted, 65538 awaited

Each of the other two long cases fails on that RTL by itself, in copies of the bench in which only the earlier long cases wait for 5,000 plays instead.
The advance fails as the start does (run rel11-adv-bench, 65,536 plays of segment 1 counted, 65,538 awaited).
The wrap fails in the scoreboard and in the count, which finds segment 1 played twice and 6 words of other segments (run rel11-wrap-bench).

No mutant of the sign-off command's default draw falls on the endless segment's logic (run fn-mutants, ``--only mutants``, 30 of 30 and 20 of 20 caught).
Two copies of the sequencer, changed by hand and run with the whole bench, each fail the sequencer run:

* 0xFFFE treated as endless too (``&loops_q[15:1]``): segment 0 of the advance case never ends, and segment 1 is never counted (run mut-fffe-bench)
* an idle cycle after every play of an endless segment: the scoreboard finds the idle word in the first case, with 986 of 1,000 plays counted (run mut-idle-bench)

The endless cases leave these open:

* The long cases play only one-word segments, and the 2,048-word segment plays 3 times. A count that ran out only in longer segments is ruled out by reading the RTL, whose replay does not depend on the segment's length, and not by a run.
* No segment plays beyond about 65,800 plays, so a fault that ended an endless segment later (at 131,072 plays, say) would pass.
* Which value a play takes after a write to the playing endless segment's ``SEG_LOOPS`` is free and is not judged. The run checks the next start's count.
* The cases start from the state that the sequencer cases leave, and fail only as the sequencer run.
* The wrap case waits for 65,540 counted plays of segment 0, two of them before the wrap. On release 1.1 plays after a second wrap meet that wait, so the case fails through the scoreboard and the bounds of the count, not through the wait.

No run judges ``scan_out``. It is 0 in the RTL, and once the chains are stitched it carries the last register of each chain, which the interface leaves open in functional mode.

The lockstep run finds a fault only where it makes one lane differ from the others. The mutants of the sign-off command are drawn in one lane instance each, so it catches those that move a restart, but a fault of the lane design as a whole shows there only through the stream check.

Two checks bind modules of their own into the lanes, because the sign-off bench does not reach inside the design:

* ``make check-latency`` runs ``test=latency`` with a probe in every lane that records the edge that loads each word into the FIFO output register and the edge that launches it on ``ser_data``. It runs once on the RTL and once on the routed top netlist with the routed lane netlist in each lane, where the register keeps its name. Every lane must measure the interface note's 10 lane cycles, within the limit of 14, with every later word at the same distance. ``make latency-report`` writes the table of both runs (Per-lane latency, in the run records).
* ``make check-bench-assertions`` runs every run of the list with two checkers. One asserts that bit 10 of the clamp's prefix is 1 at positions 5 to 7, whose code ranges (1152 to 1919) keep it there. The other asserts that a running FIFO read side that is not restarting never counts 16 words.
* Both fail on cases of their own: the latency judgement on a missing figure, unequal lanes, a lane over 14, a miss, too few words, a missing netlist, a stopped simulator, a missing log and an expected 11; each checker on a case that holds it to a rule that the design does not keep (position 4, and a count below 6).

Release 2.1: end-of-playback flag
---------------------------------

Release 2.1 adds the sticky bit seq_done, ``STATUS[24]`` (Top registers, in the interface note).
In releases 2.1 and 2.2 its RTL, model and bench changes were patches in ``eco/`` of release 2.0's sources (commit 980da1a). Release 3.0 holds them in ``rtl/``, ``model/`` and ``tb/`` themselves, and its bench is the locked one.

The model places the end edge E of every start without wrap whose segments all end: E = A + 2 + words, where A takes the ``SEQ_CTRL`` data word.
Each request is then judged at its own edge.
A write takes effect at A+2, and a read samples at H+3 the values held before that edge, so a read shows the end from header edge E-2 on.
A stop or a clear that takes effect at E leaves seq_done set, and a stop before E leaves it as it was.
When wrap is cleared during a playback, the end falls at a round end that only the lanes show, so running and seq_done are masked until a lane shows it.
A write of run = 1 or of wrap that takes effect from E-4 to E, and a pattern access within 8 edges of E, fail the run as requests whose outcome the bench cannot tell. No run sends one.

The bench already has its twelve runs, so the cases are added to existing runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
   * - ``test=sequencer``
     - after the endless cases, on the pattern memory that they write in full, aimed plays of 10 words (4 words played twice, then 2):

       * with wrap, STATUS sampled at the edge where an end would fall and at the two after it reads running 1 and seq_done 0
       * without wrap, STATUS sampled at E reads running 1 and seq_done 0, and at E+1 and E+2 running 0 and seq_done 1, with busy_drop and bad_packet kept
       * ``CLEAR`` of every bit but 24 keeps seq_done, and ``CLEAR`` of bit 24 clears it and nothing else
       * a stop at E shows all 10 words and sets seq_done, a stop at E-3 shows 7 and keeps it at 1, and a stop at E-1 shows 9 and keeps it at 0
       * a clear at E leaves seq_done set, and a clear at E+1 clears it

       then natural ends with ``SEQ_LAST`` 0 and a segment of 1 word and of 2,048 words, and with ``SEQ_LAST`` 31 and one-word segments, the last played three times (34 words), and then a last segment of 2,048 words (2,079 words)
   * - ``test=sequencer`` (endless cases)
     - seq_done cleared first reads 0 during the endless play and after its stop, 1 after the natural end of the count written during an endless play, and 0 again after the endless segment entered by a wrap
   * - ``test=resets`` (seeds 6 and 16)
     - the round in play ends after wrap is cleared, a ``CLEAR`` of bits 1 to 3 keeps seq_done, and the core reset clears it
   * - every run
     - every read of ``STATUS`` is compared in all 32 bits, seq_done included, from the read after power-up on

The aimed plays queue their requests at a falling edge of core_clk with no gap and no back-pressure, so that each request lands at an edge known in advance, and the bench reports a testbench error where one lands elsewhere.
After each aimed play without wrap, every lane must have shown exactly the words played, from the first word to the first idle word, with the first word at the same lane latency after every start.
The bench does not see ``wr_symbols``, since the sign-off bench may not reach inside the design, so the note's E+4 is checked on ``ser_data``: the stop at E-1 removes exactly the last word, the stop at E keeps it, and the last word follows the first by one lane cycle a word.

The cases add 4,988 core cycles to the sequencer run (293,455 against 288,467, 1.7%) and 334 to each resets run, while the busy and latency runs end 55 and 159 cycles sooner, since the end is no longer awaited with a margin (runs eco2-fn and fn-2.0).
At the sequencer run's speed, about 11 us of simulated time a second, that is about 0.5 s.
Timed back to back on one machine, the sequencer run took 25.6 to 28.8 s with the cases and 25.6 to 26.4 s without, so repeats spread more than the cases add.

Three copies of the RTL with the flag, each changed by hand (``tests/mutants/seq_done``), ran the whole run list in the project's simulator (run seq-done-mutants, on release 2.1's sources):

.. list-table::
   :header-rows: 1

   * - Change
     - Runs that fail
     - First error of ``test=sequencer +seed=4``
   * - seq_done also set when run is written 0
     - busy, regs (seeds 2 and 12), scan, sequencer, workload
     - core cycle 77973, the read after the first endless segment is stopped: ``response 010000f0, expected 000000f0 (mask ffffffff) as word 1 of the answer to 20000010``
   * - no clear
     - sequencer
     - core cycle 13515, the read during the first endless play: ``response 010000f1, expected 000000f1``
   * - every ``CLEAR`` clears seq_done, whatever its bit 24
     - sequencer, resets (seeds 6 and 16)
     - core cycle 288429, the read after a clear of every other bit: ``response 000000f0, expected 010000f0``

``make check-seq-done-mutants`` repeats the sequencer run on each copy and fails unless the unchanged copy passes and each changed copy fails with a first error on a read of ``STATUS`` whose bit 24 differs from the model's.
It failed, as it must, on a copy whose patch changes only a comment.

In run eco2-fn (the sign-off's design, bench, coverage and mutant checks of release 2.1's configuration, at 980da1a) all twelve runs passed, coverage was 100% of 674 lines and of 253 branches, and the mutants 30 of 30 (one set aside by rule) and 20 of 20 (one proved equivalent, one set aside by rule).
No mutant of that draw falls on the flag's own logic. The one nearest, ``~finish`` stuck at 0 in the sequencer's running register, is caught by the latency run.
Release 2.0's own checks are unchanged (run fn-2.0, ``--only design,bench,coverage`` on ``signoff/lowari_edc.toml``: twelve runs passed, 100% of 669 lines and of 251 branches).

An earlier wording of the interface note had a read of ``STATUS`` whose registers are sampled at E read running 0 and seq_done 1.
The model first took that literally, and the sequencer run failed on release 2.1's RTL at the read sampled at E in all four aimed plays that read there, with running 1 and seq_done 0 (run seq-done-literal, for example ``response 000000fb, expected 010000fa`` at core cycle 288386), while the reads sampled at E+1 and E+2 passed.
Release 2.0's RTL reads running 1 at the same edge (run seq-done-literal-2.0), and the note keeps every other bit as in release 2.0, so the read of running is release 2.0's.
The note now says that a read samples the registers at H+3 with the values that they held before that edge, so the end shows from header edge E-2 on, and the model follows it.

Weaknesses of these cases:

* The end edge is placed from the registers as they stand at the start, and moved by a write of ``SEQ_LAST`` (release 3.1). A write to ``SEG_*`` during a playback without wrap would move the end as well. No run makes one, and the model would misplace E there.
* The exact edges are run with one seed and one set of lane clock phases, and the 2,048-word and ``SEQ_LAST`` 31 cases play once each.
* The core reset clears seq_done only from a stopped sequencer. A reset at the edge of an end is not run.
* Only the sequencer run catches the missing clear.
* A clear of bit 24 while a round end is awaited leaves seq_done unknown to the model until the next clear that it can place. No run makes one.
* The hand-made mutants run in the project's simulator, not in the sign-off command's Verilator build.

Sign-off figures
----------------

From the sign-off command's functional checks in the whole runs of release 1.1, lane-signoff-10 and top-signoff-7 (commit 3c68431).
Before it, the lane's checks ran on the commit that runs the lane clock stops of up to 28 core cycles (run so2, without gatesim), and the top's bench and coverage on the commit that adds ``test=lockstep`` (run so_fn) and its mutants on the next (run mut_s1_final), with the same results but for lane mutant 20 (below).

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Coverage (lines, branches)
     - Mutants (all, control)
   * - lane
     - 16 of 16
     - 100% (286 of 286), 100% (78 of 78)
     - 30 of 30 (mutant 20 proved equivalent), 20 of 20 (mutant 97 proved equivalent)
   * - top
     - 19 of 19
     - 100% (669 of 669), 100% (249 of 249)
     - 30 of 30 (one set aside by rule), 20 of 20 (one proved equivalent, one set aside by rule)

Lane mutant 20 is the clamp bit of ``make check-clamp-range``. In the earlier runs (so2, and lane-signoff-9 of the same build as the release) the sign-off command's own proof of it did not finish, and it counted as a survivor (29 of 30). In lane-signoff-10, on another machine, the proof ended in 3.5 s with 'Networks are equivalent'. Why it finished there and not before was not looked into.

Other checks of the project's own:

* A four-state reset simulation of each level, ``make check-fourstate``, in which every control output must be known in every cycle after each reset. It fails on the case under ``tests/cases`` that removes the reset of ``stat_overflow``.
* A k-induction proof, ``make check-clamp-range``, that bit 13 of the clamp's level-2 prefix is 0 at positions 4 to 7 from the third lane edge on, taken on the sum and clamp stages as the lane connects them (about 3 s). It fails on the case under ``tests/cases`` that widens the level-2 shift (``make check-clamp-range-bad``). This is the bit that lane mutant 20 clears, which the sign-off command's own proof settled only in lane-signoff-10.
* The equivalence proof of the placed and final lane netlists against the RTL, with scan_en held at 0.

Open weaknesses
---------------

* ``+test=core_stop +seed=12 +lane_stop=28`` passed in the sign-off command's plain build and in the simulator and failed in its coverage build (runs so_fn, so4 to so6 and so1), so it stood outside the run list. The fault was in the bench, and no race was involved. The bench drove the port with ``{wr_symbols, wr_cfg_valid, wr_cfg_addr, wr_cfg_data} = filler()``, and the plain build copies the call into each of the four parts of the target, so it drew 12 random numbers for each filler word where the coverage build drew 3. The two builds therefore ran different stimulus from the first word on (the first lane edge fell at 1229 ps in the plain build and at 1196 ps in the coverage build), which is also why moving the clock edges changed nothing. Only the coverage build's stimulus reached the fault. After the restart at 21155001 ps two consecutive offered words carried the symbols ``e709``. The bench names the first kept entry by the symbols of the first word out, and took the earlier word while the lane had kept from the later one (4 words lost, as in every round before). It then judged each later word one entry off, with 20 errors from 21182002 ps. The lane's restart was the same as in the rounds before.

  The bench now takes the filler word into a variable before it drives the port, so both Verilator builds give the same log. It redraws symbols drawn within the last 1024 words, and it fails with a bench error when more than one offered word matches the first word after a restart, which it does on the earlier stimulus. The long stop passes in the simulator and in both Verilator builds and replaces ``+test=core_stop +seed=12`` in the run list, since it contains the shorter stops. The sign-off command's functional checks pass with it (run so2).
* Inside an underflow restart the bench predicts the write side's own overflow exactly only while the read side cannot yet have primed (fewer than 4 lane edges after the error before the pointer's crossing). Later in the restart it allows ``stat_overflow`` once 17 words have been written since the error, judges it at the replay, and widens the restart window by 9 cycles of each clock from that point, so an overflow a few words early or late there is not caught exactly.
* The rule that the read side stays idle while core_clk is stopped is checked only for stops that begin before the handshake could have ended (fewer than 4 core edges or 2 lane edges after the error). A lane_clk stop at the error widens the restart window to 9 core edges after the first lane edge that follows it, since the interface note gives no figure for a held restart.
* Lane mutant 95 of the earlier draw removed the echo term of the underflow check. That term is gone from the FIFO, whose read side now cannot prime while its request or echo is high, so the mutant no longer exists (number 95 of the current draw is in the lane settings and is caught, run so_mut). The stop rounds of ``test=core_stop`` fail on the earlier FIFO at the read side's priming during the core_clk stop, which is the behaviour that the mutant and the earlier RTL shared.
* The top's mutant draw with seed 2 left five survivors on the four-phase FIFO (run mut_s2_merged). Three changed behaviour and are now caught: 17 (lane 0's synchronized write pointer bit 0 stuck at 0) and 26 (lane 0's read count bit 0 inverted) by ``test=lockstep``, and 108 (the decoder's ``control_write_q`` stuck at 0) by the pattern read after a ``SEQ_CTRL`` write in ``test=busy``. Two change nothing that any run reaches and are answered by the assertions above, which hold in all 12 runs but are not proofs: 2 (bit 10 of lane 2's clamp prefix at position 5 stuck at 1) and 25 (bit 4 of lane 3's read count left out of the empty test). The seed-2 draw on the same commit as the mutant figures catches 28 of 30 and 20 of 20, with only 2 and 25 surviving (run mut_s2_final).
* The clamp bit checker judges only known values. The prefix is unknown for the first 5 to 7 lane cycles after reset in the four-state simulator, and the sign-off command's proof starts from zeros, where the bit is 0 until the pipeline fills; no word is on ``ser_data`` then.
* The FIFO count checker leaves out the edge that brings a write restart and the lane cycles in which a reset of the write half alone crosses to the read half. The count wraps there (to 20 to 27 in ``test=resets``), and the read side reads entries that were never written until its own reset clears them from the pipeline. By reasoning, not by a run, a core reset that meets a read pointer of 16 gives the count of 16 that survivor 25 needs, with no effect at the ports, since the read half's reset clears the words read before they reach ``ser_data``.
* The latency probe and the lockstep comparison only work where every lane plays a gapless stream, so the probe runs in ``test=latency`` alone; in the runs with restarts it reports misses by design.
* The lane bench does not judge ``scan_out`` either, and neither bench shifts the chains; the scan shift simulation of the netlists (``make check-scan``) covers them.
* The lane bench's ``fifo_errors`` run once failed in the simulator but not in Verilator. The bench drove a zero-width lane_clk pulse when it restarted the clock inside a core cycle, which the two simulators order differently. The clock's low phase is now at least a quarter cycle, and all 13 lane runs pass in both simulators.

Release 3.0: the 9 GBd grade
----------------------------

The bench of release 2.2 is locked for release 3.0 and stays as it is.
Both functional benches take their clock period from the design files, so at 0.888 ns they run the lanes and the top at 1.125 GHz.
The four-state and scan benches are zero-delay simulations with clocks of their own, so their runs stand for the new period unchanged.

In the release run (release-3.0):

* Lane: the 12 bench runs passed (16 of 16 items), coverage was 100% of 286 lines and of 78 branches, and the mutants 30 of 30 (one proved equivalent) and 20 of 20.
* Top: the 12 bench runs passed, throughput was 8.000 symbols per lane cycle, every lane's latency 10 lane cycles, coverage 100% of 674 lines and of 253 branches, and the mutants 30 of 30 and 20 of 20 (one proved equivalent).
* Scan shift through every chain (8 chains, 34,627 scan flops at the top), the four-state reset runs of both levels, the assertions bound into the lanes in every top bench run, and the three hand-made mutants of the flag (in CI) passed.

No RTL changed, so no new test was needed, and no mutant survived.

Release 3.1: sequencer, PRBS and FIFO restart mends
---------------------------------------------------

Release 3.1 mends three faults of the RTL, and each has a test that failed on release 3.0's RTL (commit 12566dd) and passes on the mended one.

Sequencer
~~~~~~~~~

The model gives each segment end the ``SEQ_LAST`` and wrap of the interface note's exact edges: a write whose data word is taken at edge A reaches every segment end from A+5 on (``SEQ_LAST``) or from A+3 on (wrap), and no end before.
A segment end is the edge that takes the next segment's first address, or at which playback stops on its own; a write of ``SEQ_LAST`` during a playback without wrap moves the model's end edge.

The sequencer run ends with ``test_seq_last`` (also run alone as ``+test=seq_last``).
Every pattern word holds its own address in each lane's symbols, so the lanes show the segment order, and the scoreboard checks every lane word of every lane exactly.
Segment 0 starts at 10 with 4 words, segment 1 at 40 with 3 words played twice, segment 2 at 70 with 5 words, segment 3 at 100 with 2, and segments 4 to 13 hold 2 words each from 120.
Each aimed playback starts at a known edge, and one write is aimed so that its data word is taken at E plus an offset, E being a segment end of that playback:

* ``SEQ_LAST`` 1 to 3 from E-9 to E+4 around the end of segment 1, without wrap (E after 10 words) and with wrap (E after the second round of 10 words); the write at E-4 with the old value ending the playback at E is among them
* the same with a one-word segment 0 (rounds of 7 words)
* ``SEQ_LAST`` 4 to 13 from E-9 to E+4 around the end of segment 4 (16 words)
* ``SEQ_LAST`` 0 to 1 around the first end (1 word), with and without wrap, so that the write falls before or after the start; offsets that put the two data words within one edge of each other are left out
* wrap cleared from E-6 to E+4 around the end of the second round under ``SEQ_LAST`` 1, and wrap set from E-6 to E+4 around the natural end of the first round

That is 112 aimed playbacks.
``make check-top-mends-bad`` applies ``tests/cases/top_mends/sequencer_before_mend.patch``, which takes the mend out of a copy of the RTL, and passes only when the ``seq_last`` run passes the mended copy and fails the other with the expected first error: at lane cycle 732, lane 1 sends the word of address 10 (segment 0 again) after a playback that the model has ended (``expected 0000 (kind 0, source 0, running 0, segment 1, address 40, pending 0), which is the word 10 back``).
On release 3.0's RTL the whole sequencer run fails in the same way.
The check failed, as it must, on a case whose patch changes only a comment of ``prbs_gen.sv`` (the ``prbs_lowered`` run then passed the copy), and on its first draft, which handed the runs no test name, so that they failed on the mended copy as well.

PRBS generator
~~~~~~~~~~~~~~

The model lowers an order as a seed load does: the state masked to the new order, or all ones where that is 0.
The PRBS run ends with ``test_prbs_lowered`` (also run alone as ``+test=prbs_lowered``): each lane in turn runs PRBS31 from a seed chosen so that, at the edge at which the order write takes effect, the state's low N bits are 0, for each lower order N (7, 9, 11, 15 and 23), and the scoreboard checks every word that follows and the edge of the change; 20 cases.
``make check-top-mends-bad`` applies ``tests/cases/top_mends/prbs_before_mend.patch`` and passes only when the ``prbs_lowered`` run passes the mended copy and fails the other: at lane cycle 146, lane 0 sends all-zero symbols in place of PRBS7 (``word 20080200802008020080, expected 0d12 (kind 0, source 1, running 0``).
The older part of the PRBS run, which changes orders at random states, also fails release 3.0's RTL with the new model, in lane 0 at lane cycles 3,267 to 3,513 for seeds 1, 4, 5 and 36: it already reached a masked state of 0, where the old model held the state at 0 as the RTL did.

The first draw of ``test_prbs_lowered`` lowered the orders in lane 0 alone. In the sign-off mutant check of the top (run tb31-fn) one mutant survived it: the guard's condition stuck at 0 in lane 1's PRBS15 logic (``rtl/top/prbs_gen.sv``, ``masked == '0``, in ``g_feed[1].u_prbs.g_order[3]``).
Each lane has a generator of its own with one guard for each order, so the test now lowers every order in every lane.
A hand-made copy of that mutant (the guard off in lane 1's PRBS15 only) passes the lane-0 test and fails the present one, at lane 1, lane cycle 4249, with all-zero symbols (seed 4).

In run tb31-fn2 (the sign-off's lock, design, bench, coverage and mutant checks of the top, on commit e12160e's sources) the 12 runs passed in 30.1 s of simulation, coverage was 100% of 681 lines and of 265 branches, and the mutants 30 of 30 (one set aside by rule) and 20 of 20 (one proved equivalent, one set aside by rule).
Its draw is tb31-fn's, and the mutant that survived there is caught by the PRBS run of seed 36.
The workload figures are release 3.0's: the workload from 2,598 to 6,150 ns, 8 symbols per lane cycle, and a latency of 27 lane cycles in each lane from the ``SEQ_CTRL`` data word to the first pattern word on ``ser_data``.
In tb31-fn, on the same draw with the lane-0 test, the runs took 41 s while a layout ran beside them, over the command's 40 s mark.

FIFO restart
~~~~~~~~~~~~

``make check-fifo-restart`` simulates the lane FIFO alone with a synchronizer model (``tb/lane/sync_bits_late.sv``) that keeps a changing bit at its old value for one extra edge one time in four, at random.
Each bit lands at most one edge late, so bits launched together land within one edge of each other, as the 600 ps bound on the crossing bits and a late first stage allow in silicon.
A word is offered in every core cycle at 888 ps, and the lane clock runs at 870 ps, where the FIFO can only underflow, or at 906 ps, where it can only overflow.
Every error event of the impossible kind fails the run, and events are counted at each edge rather than read from the sticky flags.
Every word read must be the oldest written word not yet read, with gaps only across a restart, and every restart must end within 13 cycles of the side that started it.
Runs with exact synchronizers also hold the restart figures of the interface note: the end at E+9, the first word kept at E+9 after an overflow and priming on the words written from E+10, the third and sixth core_clk edges after an underflow, and the 22nd and 23rd edges of the clock-stop case, which needs a stop of 13 lane cycles.

.. list-table:: Error events over 200 us, seeds 1 to 3
   :header-rows: 1

   * - Lane clock, synchronizer
     - Mended FIFO: overflows, underflows
     - FIFO before the mend
   * - 870 ps, exact
     - 0, 776
     - 0, 776
   * - 870 ps, late one time in four
     - 0, 885 to 887
     - 7 or 8 false overflows
   * - 906 ps, exact
     - 639, 0
     - 639, 0
   * - 906 ps, late one time in four
     - 775, 0
     - 1 to 5 false underflows

``make check-fifo-restart-bad`` applies ``tests/cases/fifo_restart/before_mend.patch`` to a copy of the RTL and passes only when the check fails there with a false overflow as its first error (``overflow with the lane clock faster: write_ptr 16, read_gray_core 00000, read_request_core 0, write_count 16``).
The lane bench's ``fifo_errors``, ``core_stop`` and ``clock_phase`` runs pass on the mended FIFO unchanged, since with exact synchronizers the mended handshake moves no edge.

Weaknesses of the FIFO check:

* With exact synchronizers every restart falls at about the same phase of the two clocks, so the exact runs do not change with the seed. Only the late model varies the phase.
* The late model does not depend on how close a change falls to the edge, so it allows more orders than silicon within the one-edge bound, but never a bit two edges late.
* The 13-cycle bound bites only when all four crossings of one restart are late, about once in 256 restarts. A hand-made copy that delays the echo by one cycle is caught by the exact runs (a restart of 10 cycles against 9) and not by the late runs in 50 us.
* The bench does not judge the priming level: a hand-made copy that primes at 3 entries passes it. The lane bench judges the priming edge by the interface note's rule.
* Each restart is measured on its first side, so the answering side's hold and the idle time of ``ser_data`` are not bounded by this check. Reset is driven by the bench, not through ``lane_reset``, and no reset falls during traffic.
* The check runs in the project's simulator only, not in Verilator.

Release 3.1 at 8 GBd
--------------------

The 8 GBd grade takes release 3.1's RTL and layouts through sign-off at 1.0 ns, so it carries the mends and their tests unchanged.
Its design descriptions set every clock to 1.0 ns, so the sign-off's benches, coverage, mutants and power run at 1.0 GHz.
In the 8 GBd release run (release-3.1-8gbd), the lane's 12 runs and the top's 12 passed, the top's ``sequencer`` and ``prbs`` runs with the release 3.1 cases of the ``SEQ_LAST`` write and the lowered PRBS order among them; coverage was 100% of 290 lines and 86 branches in the lane and of 681 lines and 265 branches at the top, and the mutants 30 of 30 and 20 of 20 at both levels (lane: one and two proved equivalent; top: one set aside by rule, and one proved equivalent and one set aside by rule).
The project's own simulations run on clocks of their own and gave the same results as in run release-3.1: the FIFO restart check (core_clk at 888 ps), the latency and assertion runs of the top bench, scan shift and four-state reset. They are zero-delay, so the period moves no result of theirs, and none of them was run at the 8 GBd period.
``make check-top-mends-bad`` and ``make check-fifo-restart-bad``, which show each test failing on the RTL before its mend, run in CI on the same RTL as before and were not run again for this grade.
