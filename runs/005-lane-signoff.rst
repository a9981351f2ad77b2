The lane's whole sign-off runs
==============================

lane-signoff-1 ran the whole sign-off command on the routed lane of commit 373a262, before the scan chains were stitched.
It failed five checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Report
     - Cause and fix
   * - structure, constrained
     - 7,964 undriven SI pins, 8 constant scan outputs, 11 unread inputs
     - chains not stitched; stitched in commit 9917d6b, the lockup latches and the three unstored configuration bits listed with reasons
   * - crossings
     - lane_rst_n reaches 3,052 gates, "which is no flip-flop"
     - synthesis had merged each reset synchronizer's scan bypass into the logic that the reset drives; the bypass is now a kept cell, and every crossing is listed with its reason (commit c2f7235)
   * - ir
     - drop/VDD 1.8673 % (at most 0.5), 11.8 mV at a table
     - one thin M5 strap of each rail fed each table; the grid was strengthened (commit 6e7fb33) to 0.17%
   * - record
     - no runs/signoff.csv
     - recorded by lane-signoff-3

lane-signoff-2, on commit 025f47b, passed every check but crossings, where the eight lockup latches reached the scan_out ports, timed against core_clk in functional mode. They carry nothing that is read in that mode, and the crossing is now listed as such. The run was stopped before its rtl check to start lane-signoff-3 with the record.

lane-signoff-3 is the run with ``--record`` on the same layout; its verdict and figures are in runs/signoff.csv and in the README.

lane-signoff-4 ran on the lane of commit 7f1858d, after the FIFO's restart echo was moved to the register that is set with the cleared pointer.
It failed crossings only: the new echo registers (``read_request_seen``, ``write_request_seen``) crossed into the other domain with no entry. They were listed as synchronizer sources, and the constraints' restart exceptions were widened to them (commit 241697f).
lane-signoff-5 then gave SIGNOFF PASS with ``--record`` (setup +39.1 ps, hold +7.1 ps).

The build machine was then replaced, and the lane was rebuilt from the same commit.
Its DEF came out byte for byte the same (sha256 caa298cf...), but the GDS differed in its timestamps, so the lane was signed off again.
lane-signoff-6, with the installed sign-off command 1.6d, failed rtl only:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 2063 s
           fail registers: 81 of 7436 registers' next states differ from the RTL: u_sum.target_s5[0], ...
           note: 528 registers of the RTL have no partner: u_sum.g_position[0].partial_s4[64], ...
           note: 528 registers of the final netlist have no partner: u_sum.g_position[0].partial_s4[0][0], ...

The group sums are an unpacked array, whose bits synthesis names by group and bit and the RTL reader by their place in the array.
The equivalence run of the final lane against its RTL is EQUIVALENT, so the arrays are listed under ``[[retimed]]`` (commit 782f473), and both GDS writers now leave out timestamps (commit 13c8aed).
lane-signoff-7, on GDS 6bcffe78..., gave SIGNOFF PASS with ``--record``: 27 checks passed, setup +39.1 ps, hold +7.1 ps, IR drop 0.21%, and 88 of 22,632 rtl compare points resting on random cycles.
