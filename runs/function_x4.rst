Function at four lanes
======================

The level ``vsu_x4`` is the RTL of release 1.0 built with ``LANES`` = 4 from
a generated copy of the package (``build/vsu_x4/lanes/vsu_pkg.sv``), so no
source file differs from the two-lane unit. Before any layout of it, the
locked testbench, coverage and mutants were run at four lanes with the
sign-off command, the unit benches whose behaviour depends on the lane count
were run at two and at four lanes, and the pipe latency probe was run at four
lanes. Every run passed. The workload sustained 3.788 results per cycle
against the 3.6 that the Gila-VSU specification, section Sizing parameter,
requires of four lanes.

Run function-x4-a was started on the working tree after commit 611687a,
whose level files were committed during the run as 2ad0237. Every input that
its report lists has the same sha256 as in commit 4901d76.

.. code-block:: text

   make LEVEL=vsu_x4 build/vsu_x4/lanes/vsu_pkg.sv
   signoff run signoff/vsu_x4.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/vsu_x4-function

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 25 s
   PASS  bench        16 of 16 items passed, 200 s
   PASS  coverage     3 of 3 items passed, 201 s
   PASS  mutants      2 of 2 items passed, 647 s
   figures: bench_results_per_cycle=3.788 bench_lanes=4 bench_cycles=5754
   SIGNOFF PARTIAL vsu_x4 (not signed off): 5 passed

Bench runs
----------

Each run read ``FIGURE lanes 4`` from the ID register where it prints it
(workload) and checked every completion, element and beat against the
bench's own reference (run function-x4-a, ``build/signoff/vsu_x4-function``).

.. list-table::
   :header-rows: 1
   :widths: 26 12 14 16 16 16

   * - Run
     - Verdict
     - Completions
     - Elements written
     - Read beats
     - Write beats
   * - random, seed 1
     - pass
     - 166
     - 13,557
     - 3,709
     - 1,980
   * - random, seed 2
     - pass
     - 166
     - 15,670
     - 4,275
     - 2,287
   * - random, seed 3
     - pass
     - 166
     - 14,452
     - 4,435
     - 2,256
   * - random, seed 4, errors
     - pass
     - 166
     - 16,877
     - 4,558
     - 2,460
   * - offsets
     - pass
     - 96
     - 1,288
     - 439
     - 244
   * - errors
     - pass
     - 76
     - 9,432
     - 4,979
     - 1,358
   * - rejects
     - pass
     - 33
     - 6,780
     - 1,413
     - 864
   * - ahb
     - pass
     - 8
     - 382
     - 76
     - 52
   * - enable
     - pass
     - 17
     - 6,143
     - 1,524
     - 784
   * - core_reset
     - pass
     - 46
     - 4,999
     - 1,426
     - 761
   * - fabric_reset
     - pass
     - 20
     - 1,102
     - 569
     - 217
   * - workload
     - pass
     - 16
     - 19,874
     - 6,967
     - 3,570

Throughput
----------

The workload's first eight descriptors hold 21,795 elements. The bench
divides them by the cycles from the first acceptance to the last completion.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 16 16 16

   * - ``LANES``
     - Run
     - Cycles
     - Results per cycle
     - Lane efficiency
     - Required
   * - 2
     - signoff-e
     - 11,149
     - 1.955
     - 0.978
     - 1.8
   * - 4
     - function-x4-a
     - 5,754
     - 3.788
     - 0.947
     - 3.6

Lane efficiency falls at four lanes because the unit loses about the same
number of cycles at both counts, at the start and end of descriptors, and
these weigh twice as much in a run half as long. The bench prints only the
figures above and its totals, and has no counters of read credits, the write
buffer, the write planner or burst issue. The loss was therefore split in a
separate diagnostic build (run workload-probe-a, ``build/unit/workload_probe``)
of the same bench and RTL with a probe bound into ``vsu_sequencer`` and the
top level. The probe classes every cycle of the bench's window by the
sequencer's issue decision, in the order of its terms. Its window is one cycle
longer than the bench's, and its figures in the workload equal the bench's
(3.788 and 1.955).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Cycles of the workload window (run workload-probe-a)
     - 2 lanes
     - 4 lanes
   * - a group issued
     - 10,902
     - 5,455
   * - of these, needed at full groups
     - 10,898
     - 5,449
   * - waiting for source 0
     - 48
     - 48
   * - waiting for source 1
     - 96
     - 136
   * - waiting for the control bit vector
     - 19
     - 20
   * - waiting for a free write buffer block
     - 0
     - 0
   * - no group at the issue position
     - 84
     - 95
   * - of the waits, at a descriptor's first group
     - 67
     - 69
   * - of the waits, 8 to 63 groups into a descriptor
     - 67
     - 135
   * - of the waits, 64 or more groups into a descriptor
     - 29
     - 0
   * - first issue after the first acceptance
     - 54
     - 54
   * - last issue to the end of the window
     - 80
     - 91

At four lanes the unit issued a full group in every cycle once a descriptor
was 64 groups in. Of the 305 cycles lost against 5,449, 6 came from partial
groups at descriptor ends and 95 from cycles with no group, nearly all after
the last issue (the pipe, the last write bursts and their responses, and the
completion handshake). 69 were waits at a descriptor's first group, which
include most of the 54 cycles before the first issue of the run, behind a
read latency of 40 cycles. The other 135 were waits 8 to 63 groups into a descriptor,
mostly for source 1, which shares read manager 1 with the control bit vector.
Write buffer blocks never held an issue, although all
four were in use in 135 issue decisions at four lanes against 7 at two lanes.
The write manager carried 2,731 W beats in the 5,755 cycles, 95% of its limit
of one beat every second cycle, so the write side has little margin at four
lanes. The workload's memory is always ready and added no W back-pressure.

The workload still passes with 300 cycles in hand (21,795 elements at 3.6 per
cycle take 6,054). No RTL change is proposed.

Coverage
--------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Measure
     - 2 lanes (verif/coverage)
     - 4 lanes (function-x4-a)
   * - lines
     - 100%
     - 100%, 966 of 966
   * - branches
     - 99.771%, 435 of 436
     - 99.770%, 433 of 434

The branches differ by the code that the lane count switches off. The branch
not reached is the same at both counts: in ``vsu_wr_buf`` the strobe clear of
an allocated block that meets a group write to the same entry in the same
cycle (``strobe[e] <= write_valid && e == int'(write_entry) ? ...``, then
arm).

Mutants
-------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Draw
     - 2 lanes (signoff-e)
     - 4 lanes (function-x4-a)
   * - all modules, caught
     - 29 of 30 (96.7%), 2 equivalent
     - 29 of 30 (96.7%), 2 equivalent
   * - all modules, survivors
     - 7
     - 8
   * - control logic, caught
     - 18 of 20 (90%), 1 equivalent
     - 18 of 20 (90%), 1 equivalent
   * - control logic, survivors
     - 91, 103
     - 91, 102

The survivors at four lanes are the three of two lanes under other numbers.

.. code-block:: text

   survivor 8 (all): rtl/vsu_sequencer.sv:538: u_sequencer.src1_rot_held[3] inverted (Yosys's $dff, pin Q, bit 3 of 4)
   survivor 91 (control): rtl/vsu_stream_buf.sv:105: u_stream_buf0.next_read_parity stuck at 0
   survivor 102 (control): rtl/vsu_stream_buf.sv:207: 'read_valid_2 || rot_changed_2' stuck at 1 as the condition of 'for (int j = 0; j < LANES; j++) begin', in the logic of u_stream_buf0.operand

Each was run with the twelve runs on the sign-off command's own mutation
netlist of run function-x4-a, compiled with the bench and a probe bound into
the top level that counts cycles with RVALID high and RREADY low on read
manager 0 after reset (run mutant-probe-x4-a, ``build/unit/mutant_probe``).
That build is not cycle-identical to the RTL (the workload takes 5,768 cycles
there).

- Survivor 8 (held rotation of source 1) changes no output. The reasoning in
  the run record Mutant survivors, section Held rotation of source 1, holds at
  any lane count: every lane's selection is ``rot_base_1 + j``, so
  ``rot_changed_2`` marks a change of all of them at once, and operands are
  used only in the cycle that its group issued. All twelve runs passed and
  printed the same lines as the unmutated netlist.
- Survivor 102 (operand registers of stream buffer 0 loaded in every cycle)
  changes no output, by the same reasoning. All twelve runs passed and printed
  the same lines as the unmutated netlist.
- Survivor 91 (stream buffer 0 read parity held at 0) changes an output. It
  refuses R beats that the RTL takes and holds off R of read manager 0, which
  the Gila-VSU specification, section Read streams and burst planning, rules
  out. All twelve runs passed on it, because the bench does not check RREADY
  of read manager 0 after reset. It held R off in random seeds 1 to 4 (4, 5, 6
  and 5 cycles), rejects (1) and workload (3). The unmutated netlist and
  survivors 8 and 102 never did. This is the listed miss of the bench
  recorded at two lanes, and the check that catches it is still to be added
  to the bench.

Unit benches
------------

Every RTL module that uses ``LANES`` was checked for a unit bench.
``vsu_sequencer``, ``vsu_mask_buf`` and ``vsu_mask_pipe`` are covered by the
sequencer bench, ``vsu_stream_buf`` by its own bench and the sequencer's,
``vsu_wr_gather`` by the write buffer bench and the sequencer's,
``vsu_ahb_regs`` (the ID register) by the AHB-Lite bench, and ``vsu`` by the
testbench and the pipe latency build. The sequencer, stream buffer and write
buffer benches were built for the package's lane count and for two lanes, so
both builds had two lanes, and the AHB-Lite bench was built only for the
package. Each of these four now builds from a copy of the package per lane
count (2 and 4) in its own build folder, runs every variant, and fails if any
variant fails. A three-lane sequencer variant, tried once, failed with 490
errors while the four-lane variant after it still ran and passed, and the
target failed. The other unit benches do not depend on the lane count.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Target (run units-a, ``make units``)
     - 2 lanes
     - 4 lanes
   * - unit-sequencer, seed 1
     - 727,271 checks pass, 1.999 per cycle unmasked, 1.994 masked
     - 731,380 checks pass, 3.998 per cycle unmasked, 3.962 masked
   * - unit-sequencer, seed 2
     - 733,375 checks pass, 2.000 and 1.992
     - 743,627 checks pass, 3.998 and 3.974
   * - unit-vsu_stream_buf
     - 423,783 checks pass
     - 593,279 checks pass
   * - unit-vsu_wr_buf
     - 770,690 checks pass
     - 797,104 checks pass
   * - unit-ahb
     - 1,410 checks pass
     - 1,410 checks pass
   * - unit-lane
     - 429,256 vectors pass, independent of the lane count
     -
   * - unit-rd-port
     - 588,405 checks pass, independent of the lane count
     -
   * - unit-wr-planner
     - 280,740 checks pass, W at 2,000 beats in 4,000 cycles
     -
   * - unit-cpl
     - 107,777 checks pass
     -
   * - unit-desc-queue
     - 17,923 checks pass
     -

Reference model and pipe latency
--------------------------------

The Python reference model computes each element on its own, plans bursts from
addresses and counts, and has no lane parameter, so its results do not depend
on the lane count. ``make model-selftest`` passed 32 of 32.

``make LEVEL=vsu_x4 unit-pipe-latency`` (run pipe-latency-x4-a,
``build/unit/pipe_latency-vsu_x4``) passed all twelve runs, with every write
buffer write 10 cycles after its group issued. The workload timed 7,125 writes,
5,069 of them with a stream buffer read in the issue cycle, against 14,235 at
two lanes in the same session (run units-a, ``build/unit/pipe_latency``).

What was not run
----------------

Gate-level simulation, the faults check (including the ``pipe_stage`` fault
at four lanes), synthesis, layout and every other check of the sign-off
command were not run for ``vsu_x4``. The Murphi models were not run. The R
check of read manager 0 is not in the bench, so survivor 91 still survives
the sign-off command's mutant check at both lane counts.

R check of read manager 0
-------------------------

The bench now reports RVALID high with RREADY low on read manager 0 after
reset in every run, and the offsets run ends with three masked AXPY
descriptors of 4096 elements against memory with no R gaps. The run record
Mutant survivors, section Stream buffer read parity, gives the details at
both lane counts. At four lanes run verif/bench-x4-r91
(``build/signoff/vsu_x4-bench``) passed all twelve runs, and the workload still
sustained 3.788 results per cycle in 5,754 cycles. Run verif/mutants-x4-r91
(``build/signoff/vsu_x4-mutants``) caught 29 of 30 mutants over all modules,
with 2 proved equivalent and survivor 8 left, and 19 of 20 of control logic,
with 1 proved equivalent and survivor 102 left. Survivor 91 is caught, first
by the rejects run in the command's order. Coverage stayed at 100% of lines
(966 of 966) and 99.77% of branches (433 of 434). A copy of the RTL with
``next_read_parity`` of ``u_stream_buf0`` held at 0 by hand failed the offsets
run at four lanes with its first error at 2687.80 ns, in Verilator and in the
four-state simulator.
