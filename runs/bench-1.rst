bench-1: testbench, coverage and mutants
========================================

The eleven runs of the testbench pass on the RTL at LANES = 4 (``make bench``) and the four runs of ``make bench-lanes3`` pass on the LANES = 3 build. Sign-off's bench, coverage, mutants and gate-level checks were run on the RTL of commit 51b1fcd and again inside the whole sign-off run of route-4.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core cycles per PRB, ``workload``, LANES = 4 / 3
     - 12.0 / 16.0
   * - largest latency, LANES = 4 / 3
     - 17 / 16 cycles
   * - lines and branches covered
     - 98.4% and 98.1%
   * - mutants caught, all modules / control logic
     - 29 of 30 / 19 of 20
   * - gate-level runs, synthesized and final netlists
     - 22 of 22 passed, from three random starts and from all ones

The first mutant run left six survivors. Three got directed cases: a symbol RE 11 without tlast and a reset that leaves gain and noise behind the other streams in ``malformed``, which exercise both drain rules of the realignment, and APB accesses across the end of a core reset in ``reset_apb``. One, an inverted address bit of an IQ holding register, is set aside by sign-off's rule for RAM pins.

Two survive because nothing at the ports can show them:

- ``u_sinr.log_done`` stuck at 1 loads the SINR register in every cycle instead of once after each new log. The logs change only in the cycle after a new sum, which is always followed by that load, and the decision unit samples the SINR a few cycles after its own PRB's load, at least 12 cycles before the next PRB can change it.
- ``u_packer.out_valid`` inverted while the output stage is not loaded flips it in every such core cycle. Outside the quiesce phase the clk_div2 register samples it only every second core cycle and sees the original value, and its one-cycle copy is read only right after a clk_div2 edge.

The bench's inputs reach the block from the bench module at each falling clk_core edge. Written from the bench class, they did not wake combinational logic in the block under Verilator (the LLR saturation read zero), which is why the bench is built that way.
