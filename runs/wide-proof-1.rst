wide-proof-1: proofs of the wide PRB buffer
===========================================

This run proved the derivative's RTL (the wide buffer of commit 89acf2b, merged into the proof branch) against release 3.1 (46a44a8) with the targets of ``checks/wide.mk``, all at clk_core 1.0 ns with at most 6 threads, and ran sign-off's coverage and mutants on ``signoff/patna_sfe_wide.toml``. Two of the proofs fail. The drop run never meets the case that it was written for, because the case cannot happen, and the reset_random run stops on one of the buffer's assertions before the first reset.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time
   * - ``check-wide-lockstep``
     - FAIL: 12 of 13 runs in step at each LANES, reset_random fails at both, the drop run fails its coverage at both
     - 254 s
   * - ``check-wide-lockstep-bad``
     - FAIL: three of four copies fail the lockstep, the pair-kept copy does not
     - 204 s
   * - ``check-wide-assertions-bad``
     - PASS
     - 61 s
   * - ``wide-bank-accesses``, ``wide-bank-accesses-bad``
     - PASS, PASS
     - 19 s, 22 s
   * - ``eq-wide``, ``eq-wide-bad``
     - PASS (EQUIVALENT, exit 0), PASS (NOT-EQUIVALENT, exit 1, at ``u_buffer.re_index[0]``)
     - 10 s, 29 s
   * - ``wide-scan-root``, ``wide-scan-root-bad``
     - PASS, PASS
     - 7 s, 8 s
   * - sign-off coverage and mutants
     - SIGNOFF PARTIAL, both checks passed
     - 98 s

Drop run
--------

The plan expects a PRB of 2, 6 or 10 REs to end with a pair in bank 0 that the next PRB's RE 0 can meet while a compressor read holds it. The ingress rejects the beat that carries the early tlast, so that RE never joins. A PRB of 2, 6 or 10 REs therefore ends with RE 0, 4 or 8 and leaves only a low half. A PRB of 3, 7 or 11 REs does leave the pair (0, 1), (4, 5) or (8, 9) in bank 0, but the packer's pacing raises its count at every RE 0 that joins, dropped or not, so the next RE 0 joins at least 12 cycles (16 at LANES = 3) after the dropped PRB's RE 0. The join also realigns for a cycle after every rejected beat, so at least 3 cycles pass from the last joined RE to the next RE 0. A bank is never read in two running cycles, so the pair has been written by then. The drop run shows this at every size::

    LANES 4
    DROP size 2: 32 dropped, 8 with a bank 0 read in the cycle after the last joined RE, 0 even REs met a pending pair, next RE 0 at the closest 12 cycles after the last joined RE
    DROP size 6: 32 dropped, 6 with a bank 0 read ..., 0 even REs met a pending pair, next RE 0 at the closest 8 cycles ...
    DROP size 10: 32 dropped, 4 with a bank 0 read ..., 0 even REs met a pending pair, next RE 0 at the closest 4 cycles ...
    DROP size 11: 32 dropped, 4 with a bank 0 read ..., 0 even REs met a pending pair, next RE 0 at the closest 3 cycles ... (not required)
    DROP pairs held behind a read: 940
    LANES 3
    DROP size 10: 32 dropped, 2 with a bank 0 read ..., 0 even REs met a pending pair, next RE 0 at the closest 8 cycles ...
    DROP size 11: 32 dropped, 2 with a bank 0 read ..., 0 even REs met a pending pair, next RE 0 at the closest 7 cycles ... (not required)

Every packet of the drop run matched the model, and no output differed from release 3.1. The even RE's discard of a pending pair is therefore logic that no input reaches, like the bypass of design review row U5, and the bad copy that removes it passes every run. The drop run failed here on that count. In wide-proof-2 it passes on the lockstep alone and prints its counts, and the case is checked on the buffer alone by a unit drop bench, which meets a pending pair at every size.

reset_random
------------

In the reset_random run (``+verilator+rand+reset+2``) both designs start from random registers. The buffer's assertions are guarded by ``~core_reset`` alone, which is low before the reset synchronizer has passed the first reset, so the odd-request assertion fires on random ``iq_read`` and ``iq_read_bank`` bits at the first edge::

    [1000] %Error: sfe_prb_buffer.v:206: Assertion failed in sfe_tb.dut.u_current.u_buffer: odd iq read of bank 0 address 177 without its even partner

It fired in the lockstep build at both LANES values, and in a build of the derivative alone under the locked testbench with ``+verilator+seed+2`` (seeds 1 and 3 to 10 passed). Sign-off's coverage and mutant runs of reset_random passed with their own seed. Commit 21d5791 arms the assertions at the first core_reset, and reset_random passes at every seed in wide-proof-2.

Bad copies
----------

.. list-table::
   :header-rows: 1

   * - copy
     - runs that fail on an output difference
     - first difference (workload run)
   * - stale high half (``wide_stale_high_bad.patch``)
     - all but symbols, llr, llr_rate and reset_random, and the drop run
     - mac_tdata, clk_core cycle 1,577
   * - previous low half (``wide_previous_low_bad.patch``)
     - the same
     - mac_tdata, clk_core cycle 1,577
   * - pair kept past an even RE (``wide_pair_kept_bad.patch``)
     - none
     - 
   * - join stalled on a waiting pair (``wide_join_stall_bad.patch``)
     - workload, modes, mac_stall, malformed, gaps, reset_core, reset_apb and the drop run
     - eq_iq_tready, clk_core cycle 1,572

The pair-kept copy writes the same final words as the buffer, so it is no fault, and wide-proof-2 removed it. No assertion of the derivative fired on these copies, except the one at the first edge of reset_random, which fires on the unchanged RTL as well. Each assertion fails runs on its own bad copy with no output difference: the odd-request assertion in 8 runs of ``wide_odd_address_bad.patch`` besides reset_random and the pending-pair assertion in 7 runs of ``wide_pair_stuck_bad.patch``.

Bank accesses
-------------

The workload run joins 220 PRBs and sends 75 IQ packets, so 1,320 pairs are written and 450 read.

.. list-table::
   :header-rows: 1

   * - design
     - bank
     - reads
     - writes
   * - derivative
     - u_iq_bank0, u_iq_bank1
     - 225 each
     - 660 each
   * - release 3.1
     - u_iq_bank0 to u_iq_bank3
     - 225 each
     - 660 each

The derivative makes 450 reads and 1,320 writes of 256 bits where release 3.1 makes 900 reads and 2,640 writes of 128 bits. The bad copy that reads the bank for odd REs shows 450 reads in each bank.

Sign-off coverage and mutants
-----------------------------

``signoff run signoff/patna_sfe_wide.toml --only coverage,mutants -j 6 --out build/so_mut``::

    PASS  coverage     3 of 3 items passed, 36 s
    PASS  mutants      2 of 2 items passed, 96 s
            note: survivor 13 (all): rtl/sfe_clock_mux.v:16: u_clocks.u_core_mux.select_func stuck at 1 at pin A2 of u_clocks.u_core_mux.u_mux

Lines are covered to 99.07% (1,069 of 1,079) and branches to 98.85% (514 of 520). Nothing in ``sfe_prb_buffer`` is uncovered. The misses are the APB slave's default case, the LLR ingress's saturated beat count and four branches of the reset block. The mutants caught 29 of 30 over all modules and 20 of 20 in control logic, with 3 proved equivalent. The draw put two mutants in the buffer, both in the LLR queue and both caught, and none in the IQ pair logic. The survivor changes the root clock only while clk_core runs with scan_mode high, which no run of the locked testbench does. ``checks/tb/sfe_scan_root_tb.sv`` does, and fails on it (``make wide-scan-root-bad``); it is not yet an extra bench of the configuration.

Not run
-------

The bad copies ran at LANES = 4 only, and the drop run with one seed. The equivalence check covers LANES = 4 only. No gate-level run and no run at 0.8 ns were made, since the derivative is signed off at 1.0 GHz alone. The mutants were drawn once, with sign-off's default seed.
