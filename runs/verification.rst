Testbench and mutant runs
=========================

All nine runs of the testbench pass on the RTL through ``signoff run --only
lock,design,bench``, and the workload gives ``bench_fir_cycles_per_sample`` of
64.000 (829,440 cycles over 12,960 samples).

Mutant baseline
---------------

The first mutants run stopped before any mutant:

.. code-block:: text

   with no mutant on, run test=workload of asrc_tb does not pass on the RTL as
   Yosys reads it: BENCH FAIL read of COEF_DATA7 gave 0x00000000, 0x6aab6a8a expected

The staging register was written at a variable lane index. Yosys turned the
write into a shift by ``-32*lane`` and wrote it out as a part-select with a
negative start, which Verilator evaluates as if the start were 0, so lanes 1 to
7 were written with 0. Each lane is now written at its own fixed position.

Mutant results
--------------

.. list-table::
   :header-rows: 1

   * - change
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
   * - first run after the baseline fix
     - 21
     - 16
   * - refused-read and PERF_CYCLES checks in the bench
     - 23
     - 16
   * - fill_late and tracker_errors reworked
     - 28
     - 18

The four survivors of the last run are listed in the verification plan with the
reason why no test reaches them.

Coverage
--------

With the fork/join of the preamble replaced by its own process, which
Verilator's function splitting had broken, coverage reaches 99.63% of lines
(1,080 of 1,084) and 99.19% of branches (491 of 495), with the comb's clip
excluded because its positive taps can never reach it.
