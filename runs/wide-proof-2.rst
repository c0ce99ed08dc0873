wide-proof-2: the drop case on the buffer alone
================================================

This run proved the derivative's RTL again after the buffer's read order assertions were made to wait for the first core_reset (commit 21d5791), and moved the check of design review row U1 from the top to the buffer alone. Every target of ``checks/wide.mk`` named below ran on the RTL of that commit at clk_core 1.0 ns with at most 6 threads, with the checks as they stand beside this record. Every target now passes.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time
   * - ``check-wide-lockstep``
     - PASS: 13 of 13 runs and the drop run in step with release 3.1 at LANES 4 and at LANES 3
     - 246 s
   * - ``check-wide-assertions-bad``
     - PASS: the odd-request assertion fired in 9 runs, the pending-pair assertion in 7
     - 64 s
   * - ``check-wide-lockstep-bad``
     - PASS: each of the three copies stops the lockstep
     - 134 s
   * - ``wide-reset-random``, ``wide-reset-random-bad``
     - PASS (seeds 1 to 10), PASS (seed 2 fails on the assertion)
     - 26 s, 33 s
   * - ``check-wide-buffer-drop``
     - PASS: 5,856 reads, none differs, 24 even REs met a pending pair at each size and LANES
     - 8 s
   * - ``check-wide-buffer-drop-bad``
     - PASS: both copies fail on data differences
     - 15 s

The times include the builds. The wrap run takes 177 s of the lockstep's 246 s. The unit bench first took 199 s, nearly all of it to compile one C++ file of 11 MB into which the schedule's loops had been unrolled. It is now built with its loops rolled (``--unroll-count 1``), with the same counts and results, and simulates in under a second.

Lockstep and reset_random
-------------------------

With the assertions armed at the first core_reset, the reset_random run passes at both LANES values in the lockstep, and the derivative alone passes it under the locked testbench from ten random start states (``+verilator+seed+1`` to ``+verilator+seed+10``). ``make wide-reset-random`` now runs these ten. Its bad copy (``wide_unarmed_checks_bad.patch``) guards the assertions with ``~core_reset`` alone, as the RTL did before commit 21d5791, and fails seed 2 as wide-proof-1 saw::

    FAIL  reset_random +verilator+seed+2  build/wide_checks/reset_random/bad/seed2.log
    [1000] %Error: sfe_prb_buffer.v:215: Assertion failed in sfe_tb.dut.u_buffer: odd iq read of bank 1 address 94 without its even partner

Top-level drop run
------------------

The drop run is unchanged but for its verdict. It prints its counts and passes on the lockstep and the model, because no even RE meets a pending pair from the ports (wide-proof-1). Its counts are those of wide-proof-1::

    LANES 4
    DROP size 10: 32 dropped, 4 with a bank 0 read in the cycle after the last joined RE, 0 even REs met a pending pair, next RE 0 at the closest 4 cycles after the last joined RE
    DROP size 11: 32 dropped, 4 with a bank 0 read in the cycle after the last joined RE, 0 even REs met a pending pair, next RE 0 at the closest 3 cycles after the last joined RE
    DROP pairs held behind a read: 940, even REs that met a pending pair away from a drop: 0
    PASS  drops +seed=21 +drop_sizes=2,6,10 +probe_sizes=3,7,11 +period_ns=1.0 0 s

Unit drop bench
---------------

``checks/tb/sfe_buffer_drop_tb.sv`` drives the derivative's ``sfe_prb_buffer`` at its ports. In each case the last pair of a dropped PRB of 2, 6 or 10 REs, (0, 1), (4, 5) or (8, 9), is set in the cycle before a bank 0 read, and the next PRB's RE 0 joins in the cycle of that read, between normal PRBs. The reads follow the compressor's order and its request cycles at LANES 4 and LANES 3, over completed PRBs only, and each read word is compared with the bench's copy of the buffer's contents. The request cycles were taken from the compressor in the workload run (seed 1, 1.0 ns) of the derivative alone, with a probe bound to the buffer for that run only. Every PRB's reads there fall in cycles 0 to 11 at LANES 4 (75 PRBs) and in cycles 0, 1, 2, 4, 5, 6, 8, 9, 10, 12, 13 and 14 of 16 at LANES 3 (82 PRBs), so at LANES 3 the odd REs 3 and 9 come two cycles after their even partners. The bench's first version had them one cycle after, and the results below are from the corrected one. Four rounds of 36 cases with seed 1 give::

    BUFFER DROP size 2, LANES 4: 24 dropped, 24 even REs met a pending pair
    BUFFER DROP size 2, LANES 3: 24 dropped, 24 even REs met a pending pair
    BUFFER DROP size 6, LANES 4: 24 dropped, 24 even REs met a pending pair
    BUFFER DROP size 6, LANES 3: 24 dropped, 24 even REs met a pending pair
    BUFFER DROP size 10, LANES 4: 24 dropped, 24 even REs met a pending pair
    BUFFER DROP size 10, LANES 3: 24 dropped, 24 even REs met a pending pair
    BUFFER reads: 5856 checked, 0 differed, even REs that met a pending pair away from a drop: 0
    wide-buffer-drop: PASS every read matched the bench's contents and every drop size met a pending pair, in 0 s

Every drop meets its pending pair, the even RE discards it, and the next PRB reads back whole. No assertion of the buffer fired.

Bad copies
----------

The new copy ``wide_lost_pair_bad.patch`` keeps the pending pair past the even RE and lets the write's clear win over the odd RE's set. The next PRB's word (0, 1) is then written once, with the dropped PRB's high half, and never again. It fails the unit bench on 164 reads, the first of them the next PRB's RE 1, and passes every run at the top::

    ERROR read of slot 2 RE 1 requested in cycle 244: adf1b0677bff225e5bdb5c41a387f3f9, expected 1bea9d4d7be9a456a32a74bfa3c0ffe9
    BUFFER reads: 5856 checked, 164 differed, even REs that met a pending pair away from a drop: 0

    wide-lockstep-bad-lost_pair: FAIL every run passed on the bad copy

The copy that keeps the pending flag past an even RE while the odd RE's set still wins (``wide_pair_kept_bad.patch`` of wide-proof-1) writes the next pair once with the dropped high half and again whole after the odd RE. Its words end as the buffer's, it passes the unit bench with no difference, and it is not a fault. It was taken off the lockstep's list and its patch was removed. The lost-pair copy was not put in its place, since it cannot fail the top. It is a bad copy of the unit bench instead, beside ``wide_previous_low_bad.patch``.

.. list-table::
   :header-rows: 1

   * - copy
     - lockstep at the top (LANES 4)
     - unit drop bench
   * - stale high half (``wide_stale_high_bad.patch``)
     - fails 9 runs and the drop run, first at mac_tdata
     - fails, 2,712 of 5,856 reads differ
   * - previous low half (``wide_previous_low_bad.patch``)
     - fails 9 runs and the drop run, first at mac_tdata
     - fails, 2,928 reads differ
   * - join stalled on a waiting pair (``wide_join_stall_bad.patch``)
     - fails 8 runs and the drop run, first at eq_iq_tready
     - passes, since the stall is in the ingress and the buffer only gains an output
   * - lost pair (``wide_lost_pair_bad.patch``)
     - passes every run
     - fails, 164 reads differ
   * - pair kept past an even RE (removed)
     - passes every run (wide-proof-1)
     - passes, no read differs
   * - odd RE read from the bank (``wide_odd_read_bad.patch``)
     - not run
     - passes, with 96 even REs meeting a pending pair away from a drop, because every read now holds a write back
   * - odd request at the next address (``wide_odd_address_bad.patch``)
     - not run
     - passes, since its fault is in the compressor
   * - pair stuck pending (``wide_pair_stuck_bad.patch``)
     - not run
     - fails on the pending-pair assertion, with no data difference

``check-wide-lockstep-bad`` runs the first three copies and ``check-wide-buffer-drop-bad`` the lost pair and the previous low half. The other rows of the unit bench were run one by one with ``check-wide-buffer-drop-bad-NAME``, which fails for every copy that does not fail the bench on a data difference. Of the top-level copies, stale high half and previous low half fail the unit bench as well, and join stalled does not.

Not run
-------

The unit bench's target runs seed 1 with four rounds. Seeds 2 to 5 were run by hand on the same build and passed, with 5,796 to 5,880 reads and no difference. The probe of the compressor's request cycles is not committed, and it ran on the workload alone. The bad copies of the top ran at LANES 4 only. No equivalence check, bank access count, sign-off run or gate-level simulation was made in this pass, since none of their inputs changed after wide-proof-1.
