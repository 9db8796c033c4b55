Mutant survivors
================

The sign-off command's mutant check on the frozen RTL, with the bench as it
stood before this record (run verif/mutants_before), left three survivors in
the draw over all modules and two in the draw of control logic:

.. code-block:: text

   pass all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   survivor 6 (all): rtl/vsu_mask_streamer.sv:61: bit 11 of the value after 'if (queue_pop) begin' stuck at 0, in the logic of u_mask_streamer.setup_beats
   survivor 7 (all): rtl/vsu_sequencer.sv:538: u_sequencer.src1_rot_held[3] inverted (Yosys's $dff, pin Q, bit 3 of 4)
   survivor 16 (all): rtl/vsu_sync.sv:14: u_fabric_reset_to_core.stage1 stuck at 1
   survivor 91 (control): rtl/vsu_stream_buf.sv:105: u_stream_buf0.next_read_parity stuck at 0
   survivor 103 (control): rtl/vsu_stream_buf.sv:207: 'read_valid_2 || rot_changed_2' stuck at 1 as the condition of 'for (int j = 0; j < LANES; j++) begin', in the logic of u_stream_buf0.operand

The numbers are those of this draw. Earlier runs on the RTL before its freeze
drew the same mutants under other numbers.

Two of the three drawn over all modules had no test that reached them, and the
third cannot be caught by any test.

Control bit vector of 2048 beats
--------------------------------

``vsu_mask_streamer`` computes the beats of a control bit vector stream as
``ceil((8 * base[4:0] + count) / 256)``, 22 bits wide. The mutant holds bit 11
of that value at 0, which only matters for streams of 2048 beats or more,
that is descriptors of at least 523,785 elements. The bench's longest
descriptor had 4096, so no run came near.

Such a descriptor takes over 260,000 core cycles to complete at two results per
cycle, far beyond the bench's budget. The mutant shows in the first burst,
though: with exactly 2048 beats it plans a stream of 0 beats and issues a burst
with ARLEN 255. The core_reset run therefore ends with a SCALE descriptor of
2^19 elements whose control bit vector starts on a 128-byte boundary, checks
the bursts issued in its first 400 cycles against the plan, and ends it with a
core reset. The run grew from 3.72 to 4.26 us of simulated time in the
four-state simulator. On the mutant the first burst fails the plan:

.. code-block:: text

   ERROR read manager 1 ARID 1: burst at 0000000000577300 with 256 beats, expected 0000000000577300 with 4 beats (descriptor 7)

Fabric reset during an error clear
----------------------------------

The mutant holds the first stage of ``u_fabric_reset_to_core`` at 1, so a
fabric reset no longer resets the core half of the shadow crossing. The
fabric_reset run reset the fabric at ten successive edges after an ERR_CLEAR
write and accepted ERR_INFO either cleared or unchanged after each, because the
interface specification left open what a fabric reset does to a clear on its
way to the core. The mutant changes exactly that outcome and nothing else that
the bench could see.

The outcome is now given in the Gila-VSU interface specification, section
Fabric reset, from what the RTL does. An ERR_CLEAR write rides the first refresh that starts
after its data phase. A reset sampled at or before the edge that would start
that refresh drops the clear with the slave's pending flag. A reset sampled one
edge after the start races the refresh request through a separate synchronizer
into the core, and the clear is applied only if the request wins. A reset
sampled later finds the clear applied. In the bench, whose reset changes
0.1 ns after a ``fabric_clk`` edge, both synchronizers capture at the same
``core_clk`` edge, the core half is reset first, and the clear is dropped. The
mutant applies it.

The edge that starts the refresh cannot be seen at the ports, so the run finds
it first. After a fabric reset released at an even edge, a CTRL write is made
with its data phase ending at successive edges, and STATUS is read every cycle
until SHADOW_VALID returns. It returns a whole refresh later once the data
phase reaches the start edge, because a refresh started at or before a CTRL or
ERR_CLEAR write is discarded. With the bench's clocks the refresh that carries
a write made in the first cycle after a release starts at edge 3. The run then
resets the fabric at each edge from 2 to 9, and requires ERR_INFO unchanged up
to edge 4 and cleared from edge 5. On the mutant:

.. code-block:: text

   fabric_reset: an ERR_CLEAR written right after a release is carried by the refresh started at edge 3
   2192.06 ns ERROR ERR_CLEAR applied by a fabric reset sampled first at edge 4, the refresh started at edge 3

The run went from 6.19 to 5.74 us of simulated time in the four-state
simulator. Neither the Python reference model nor the Murphi models cover the
AHB-Lite slave, the refresh or the fabric reset, so they needed no change.

Fabric reset into the shadow's core half, release 1.4
------------------------------------------------------

The sign-off runs of release 1.4 (signoff-x4-f and the runs after it in the
run record Sign-off) draw the same mutant again, ``u_fabric_reset_to_core``
stage 1 held at 1, and it survives. Release 1.4 launches the fabric reset
into the core from a ``fabric_clk`` register (the crossing of
``fabric_reset_launch_n``), so the core half of the shadow crossing is reset
one fabric cycle later than before. A fabric reset first sampled one edge
after the start of the refresh that carries an ERR_CLEAR now always finds the
clear applied (interface specification, Fabric reset), on the design and on
the mutant alike, and the case that caught the mutant in release 1.2 no longer
tells them apart.

What follows is reasoning over the RTL, not a proof or a run. With the core
half not reset, the bench's fabric resets (four or five ``fabric_clk``
cycles) hold the refresh request low for longer than the core's request
synchronizer and acknowledge take, so the core half ends its handshake on its
own and the next refresh after the release runs as on the design. The
differences left are the time from the release to the first valid refresh,
which the mutant shortens by a few core cycles and which the documents do not
bound, and a fabric reset of one or two ``fabric_clk`` cycles while the core
half holds its acknowledge, where the design's own outcome depends on the
phase of the two clocks. No test of specified behaviour that sees the mutant
was found in this release, and no test was added; the survivor is listed as
open in the README.

Held rotation of source 1
-------------------------

The mutant inverts bit 3 at the output of ``u_sequencer.src1_rot_held``. It
cannot change any output under any inputs, so no test can catch it. The
reasoning follows.

The sequencer drives ``sb1_rot_base`` with the issuing group's rotation when a
group that uses source 1 issues, and with ``src1_rot_held`` in every other
cycle. The register only loads ``sb1_rot_base``, so on the mutant the
rotation of those other cycles alternates between two values eight elements
apart instead of holding. In issue cycles of a group that uses source 1 both
designs drive the group's own rotation. ``sb1_rot_base`` goes nowhere but to
stream buffer 1, where it is registered as ``rot_base_1`` and then as the lane
selection ``lane_select_2``, and decides through ``rot_changed_2`` whether the
operand registers load.

In stream buffer 1 the operand registers load ``window[lane_select_2]`` when
``read_valid_2`` or ``rot_changed_2`` is 1. ``read_valid_2`` is 1 in the cycle
after the window was written, and ``rot_changed_2`` is 1 exactly when
``lane_select_2`` differs from its value in the cycle before. In a cycle with
neither, the window and the selection equal those of the cycle before. So once
the registers have loaded, in every later cycle the operands (and their poison
flags) equal the window element that the selection of the cycle before picks,
whatever sequence of rotations came in. They are a function of the window and
the selection, and the rotation history does not enter.

A group that uses source 1 issues in cycle 0 on both designs with the same
rotation. In cycle 2 ``lane_select_2`` holds that rotation, and the window holds
what the reads have written. Reads, their entries and their timing do not
depend on the rotation. In cycle 3, where the lanes and the mask pipe take
them, the operands and poison flags are therefore equal on both designs. The
first load after reset has happened by then, because the group's own entries
were read at or before its issue. Operands of any other cycle are not used: the
lane stages load only with ``in_valid``, a lane takes ``b`` only for AXPY,
FMAS, MUL and ADD (the operations that use source 1), and the mask pipe masks
``src1_poison`` with ``use_src1``. Nothing else reads the rotation, the
selection or the operands, so every output is the same in every cycle.

The sign-off command's proof of this did not finish in its time, so it counts
the mutant as a survivor. A copy of the RTL with the mutation made by hand
passed all twelve runs with the same write buffer writes as the RTL. The same
reasoning covers the control survivor that holds ``read_valid_2 ||
rot_changed_2`` of stream buffer 0 at 1: loading the operands in every cycle
keeps the same relation.

Stream buffer read parity (control survivor 91)
-----------------------------------------------

The mutant holds ``next_read_parity`` of ``u_stream_buf0`` at 0. The register
follows bit 0 of the next entry the lanes will read, because the lanes read
every entry once and in order from entry 0 after a core reset. The fill side
registers ``fill_ready`` as ``~held_next[a] | (a != p)``, where ``a`` is bit 0
of the next beat's entry and ``p`` that of the next lane read, so that no beat
arrives for a holding slot whose beat cannot leave in that cycle. The mutant
takes ``read_valid`` alone as ``p``, which is wrong whenever the next entry to
read is odd. It changes no data, but it refuses R beats that the RTL takes, and
it can hold off R of read manager 0, which the Gila-VSU specification, section
Read streams and burst planning, rules out. The mutant is therefore observable.

The fill control was enumerated from reset in a small model of its equations:
the arrival and written counts, the two holding slots, the next read and the
ready flop. In every cycle a beat may be offered or not, and the lanes may read
the next entry or not once it is written. The model allows up to 10 entries
between the next read and the newest beat. The fill control sees the reads only
through bit 0 of the next read and whether that entry is written, so a longer
distance adds no behaviour, and limits of 4, 6 and 10 gave the same results.
In the RTL ``fill_ready`` is 1 in every reachable state, and no beat is
overwritten or written to a wrong entry even with ``fill_ready`` forced to 1.
The mutant lowers ``fill_ready`` in one kind of cycle only. The lanes read an
odd entry while the oldest unwritten beat, also odd, waits in the holding
register, and the next even beat arrives and is written past it. The mutant
then takes the next read to be odd and refuses the next beat for one cycle,
where the RTL knows that the read is even and lets the odd beat leave. In the
model the shortest case has beats of entries 0 to 4 in cycles 0 to 4 and lane
reads of entries 0 and 1 in cycles 2 and 4, and beat 5 is refused in cycle 5.

A refusal leaves one more beat in the 4-beat R skid buffer of ``u_rd_port0``,
which drains only in a cycle without an R beat, and RREADY falls once 3 beats
wait there. Two refusals in one unbroken run of R beats therefore hold off R.
While the lanes read one entry every 4 cycles, a run has at most one refusal,
because the refusal shifts the later beats by a cycle into the phase where odd
reads meet odd beats. A second refusal needs the read pace to slip by an odd
number of cycles within the run. That happens when groups wait for source 1.
While the mask staging register is full, mask beats hold off R of read
manager 1 for both IDs, so source 1 arrives unevenly while source 0 still
streams at one beat per cycle.

The bench missed it because it checks RREADY of read manager 0 only at the
reset release and compares no cycle timing. The refusals did shift timing in
its runs: the workload took 11,145 cycles in place of 11,149, and the random
runs drew other stimulus in their later phases. With probes bound into the
stream buffers and read ports for diagnosis, the RTL refused no beat and held
at most 1 beat in the skid in all twelve runs. The mutant refused beats in 11
of them (93 in the workload) and filled the skid to 3 beats in random seed=1,
random seed=2 and workload.

A copy of the bench (``tb/`` is unchanged) adds a check and a run. At every
``core_clk`` edge with ``core_rst_n`` high, RVALID high with RREADY low on read
manager 0 is an error. The read memory resets with the core and presents no
beat before an AR, so the reset release needs no exception. The run
``+test=source_stream`` submits three masked AXPY descriptors of 4096 elements
one at a time, against memory that is always ready with no R gaps. Their
latencies are 2, 10 and 40 cycles and source 0 starts 0, 3 and 6 words into a
32-byte word. It takes 7 us of simulated time. On the mutant:

.. code-block:: text

   2396.80 ns ERROR read manager 0 holds off R
   4608.80 ns ERROR read manager 0 holds off R
   BENCH FAIL with 2 errors

The descriptors were chosen from single-descriptor trials at latencies 2, 10
and 40 and source offsets 0, 3 and 5 words. COPY, SCALE and unmasked AXPY, and
masked COPY and SCALE, of 4096 elements never held off R on the mutant, and
masked AXPY did in all nine trials. Masked AXPY of 512 to 2048 elements did so
only at some offsets and latencies, and of 300 elements never. With bench seeds
1 to 10 the run failed on the mutant and passed on the RTL every time.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Runs of the bench copy
     - RTL
     - mutation by hand
     - sign-off build, mutant 91
   * - source_stream, Verilator
     - pass
     - fail, first error 2396.80 ns
     - fail, first error 103.80 ns
   * - other twelve, Verilator
     - pass
     - random seed=1 and workload fail
     - random seed=1, 2 and 3 fail
   * - all thirteen, four-state simulator
     - pass
     - random seed=1 to 4, workload and source_stream fail
     - not run

The sign-off build is the sign-off command's own mutation netlist, from a
sign-off run of the frozen RTL in a clean checkout that drew the same mutants
under the same numbers as signoff-e. It was compiled with the bench copy, and
``+signoff_mutant`` chooses the mutant. Its runs are not cycle-identical to the
RTL (the workload takes 11,177 cycles there), so its first error falls at
another time. In that build the unmutated design and survivors 7 and 103
passed all thirteen runs.

The check and the stimulus are now in ``tb/``. At every ``core_clk`` edge
with ``core_rst_n`` high, RVALID high with RREADY low on read manager 0 is an
error, counted like the bench's other errors, in every run. Read manager 1 is
left out, because mask staging may hold off R there. The bench already holds
twelve runs, the most that the sign-off command takes, so the three masked
AXPY descriptors of source_stream became the last phase of the offsets run,
after its destination offsets have completed. They have the same lengths,
latencies and source 0 offsets as in the bench copy, and each completes before
the next is submitted. The phase starts at 1,424.56 ns at two lanes and
1,339.56 ns at four, and the offsets run now ends at 8 us and 5 us of
simulated time. In the sign-off runs it took 0.6 s and 0.5 s against the limit
of 40 s. The workload run is unchanged and still takes 11,149 cycles
(1.955 results per cycle) at two lanes and 5,754 (3.788) at four, in runs
verif/bench-r91 and verif/bench-x4-r91.

The hand mutation of ``u_stream_buf0`` (stream buffer 1 unchanged) was made
again in a copy of the RTL outside the repository, and run at two and at four
lanes with all twelve runs. The offsets run fails at both lane counts, in
Verilator and in the four-state simulator at the same times. At two lanes
each of the three descriptors holds off R:

.. code-block:: text

   1424.56 ns offsets: masked AXPY of 4096 elements, latency 2, source 0 at word 0
   1513.80 ns ERROR read manager 0 holds off R
   1568.80 ns ERROR read manager 0 holds off R
   3627.80 ns offsets: masked AXPY of 4096 elements, latency 10, source 0 at word 3
   3746.80 ns ERROR read manager 0 holds off R
   3779.80 ns ERROR read manager 0 holds off R
   5846.80 ns offsets: masked AXPY of 4096 elements, latency 40, source 0 at word 6
   6062.80 ns ERROR read manager 0 holds off R
   BENCH FAIL with 5 errors

At four lanes the first descriptor passes and the other two hold off R:

.. code-block:: text

   2560.80 ns offsets: masked AXPY of 4096 elements, latency 10, source 0 at word 3
   2687.80 ns ERROR read manager 0 holds off R
   2742.80 ns ERROR read manager 0 holds off R
   3789.80 ns offsets: masked AXPY of 4096 elements, latency 40, source 0 at word 6
   3971.80 ns ERROR read manager 0 holds off R
   BENCH FAIL with 3 errors

The check also fails other runs on the mutation, as the table shows. The
random runs on the mutation fail at other times in the two simulators.

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 22 20

   * - Runs of ``tb/``
     - RTL
     - mutation by hand, Verilator
     - mutation by hand, four-state simulator
     - sign-off build, mutant 91
   * - offsets, two lanes
     - pass
     - fail, first error 1513.80 ns
     - fail, first error 1513.80 ns
     - fail, first error 1502.80 ns
   * - other eleven, two lanes
     - pass
     - random seed=1 and workload fail
     - random seed=1 to 4 and workload fail
     - random seed=1 to 3 fail
   * - offsets, four lanes
     - pass
     - fail, first error 2687.80 ns
     - fail, first error 2687.80 ns
     - fail, first error 1495.80 ns
   * - other eleven, four lanes
     - pass
     - random seed=1 to 4 and workload fail
     - random seed=1 to 4 and workload fail
     - random seed=1 to 4, rejects and workload fail

The RTL passed all twelve runs at both lane counts in Verilator and in the
four-state simulator. The sign-off builds are those of verif/mutants-r91 and
verif/mutants-x4-r91, run with ``+signoff_mutant=91`` as the sign-off command
runs them.

The sign-off command's mutant check now catches control mutant 91 at both
levels, in the offsets run at two lanes and in the rejects run at four, the
first run to fail in its order. No survivor is left that the bench could
catch. The earlier figures are in the Results table below (signoff-e) and in
the run record Function at four lanes (function-x4-a).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Draw
     - verif/mutants-r91 (vsu)
     - verif/mutants-x4-r91 (vsu_x4)
   * - all modules, caught
     - 29 of 30 (96.7 %), 2 equivalent
     - 29 of 30 (96.7 %), 2 equivalent
   * - all modules, survivors
     - 7
     - 8
   * - control logic, caught
     - 19 of 20 (95 %), 1 equivalent
     - 19 of 20 (95 %), 1 equivalent
   * - control logic, survivors
     - 103
     - 102
   * - control mutant 91, caught by
     - offsets
     - rejects
   * - lines covered
     - 967 of 967 (100 %)
     - 966 of 966 (100 %)
   * - branches covered
     - 435 of 436 (99.771 %)
     - 433 of 434 (99.77 %)

The lines below are from verif/mutants-r91, its report and its
``mutants.csv``.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 622 s
           note: survivor 7 (all): rtl/vsu_sequencer.sv:538: u_sequencer.src1_rot_held[3] inverted (Yosys's $dff, pin Q, bit 3 of 4)
           note: survivor 103 (control): rtl/vsu_stream_buf.sv:207: 'read_valid_2 || rot_changed_2' stuck at 1 as the condition of 'for (int j = 0; j < LANES; j++) begin', in the logic of u_stream_buf0.operand
   control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   91,control,caught,test=offsets,rtl/vsu_stream_buf.sv:105: u_stream_buf0.next_read_parity stuck at 0

The two survivors left at each level change no output, as section Held
rotation of source 1 shows. The one branch not covered at either level is
``rtl/vsu_wr_buf.sv:53`` (cond_then), as before.

Pipe latency check
------------------

The Gila-VSU specification, section Element groups and the pipeline, fixes the
path from a group's issue, the cycle of the stream buffer read that completes
its window, to its write buffer write at 10 cycles against a limit of 12. Probes bound into ``vsu_sequencer`` and ``vsu_wr_buf``
now require every write buffer write to land exactly 10 core cycles after its
group issued, with the group's entry, and every issued group to be written
then. The sign-off command rejects a bench that reaches inside the design
(design check item bench/inside), so the probes stay out of the bench that
``design.json`` names, and ``make unit-pipe-latency`` builds the same bench
with them and runs every line of ``tb/runs.txt``. It passed all twelve runs,
with 14,235 writes timed in the workload run.

The check was planted against one deliberately shifted pipe stage, a register
stage between the lanes and the write gather, as the fault ``pipe_stage`` of
the sign-off configuration. With the stage in, every port still sees correct
data. Without the probes, the offsets, workload, core_reset and first random
runs passed on it in the four-state simulator, so only the probes catch it. The faults check (run verif/faults) planted it in a copy:

.. code-block:: text

   fail test=offsets: exit 1, writes timed not printed, 54.80 ns ERROR group of entry 0 issued in cycle 43 has no write buffer write in cycle 53
   FAIL pipe_latency: 1 of 1 runs failed, 1 gave a verdict
   pass pipe_stage: the command exited with 2 and printed 'has no write buffer write'

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Draw
     - verif/mutants_before
     - verif/mutants
     - signoff-e
   * - all modules, caught
     - 27 of 30 (90 %)
     - 29 of 30 (96.7 %)
     - 29 of 30 (96.7 %)
   * - all modules, survivors
     - 6, 7, 16
     - 7
     - 7
   * - control logic, caught
     - 18 of 20 (90 %)
     - 18 of 20 (90 %)
     - 18 of 20 (90 %)
   * - control logic, survivors
     - 91, 103
     - 91, 103
     - 91, 103

In verif/mutants, mutant 6 was caught by core_reset and mutant 16 by
fabric_reset. Mutant 7 and control mutant 103 change no output, as shown
above. Control mutant 91 holds off R of read manager 0, as shown above, and
survives in signoff-e because the bench in ``tb/`` has neither the R check nor
the source_stream run yet. Both draws pass their bars in every run. With both
in ``tb/`` it is caught in verif/mutants-r91 and verif/mutants-x4-r91, as
section Stream buffer read parity shows.

What was run
------------

- verif/mutants_before: ``signoff run signoff/vsu.toml --only mutants`` on a
  copy of the last commit, with the frozen RTL and the bench before these
  changes, 12.9 minutes on two jobs.
- verif/mutants: ``signoff run signoff/vsu.toml --only lock,design,mutants`` on
  the changed bench, 12.4 minutes on two jobs.
- verif/bench: ``signoff run signoff/vsu.toml --only lock,design,bench``, all
  twelve runs passed, with 8.4 s of simulation in all.
- ``make unit-pipe-latency``: all twelve runs passed, in 1.5 minutes with the
  build.
- verif/faults: ``signoff run signoff/vsu.toml --only faults``, the pipe_stage
  fault caught as above.
- verif/coverage: ``signoff run signoff/vsu.toml --only lock,design,coverage``
  on the changed bench, 100 % of lines and 99.771 % of branches (435 of 436).
- The twelve runs with the probes in the four-state simulator: all passed.
- Copies of the RTL with each of the three mutations made by hand, in
  Verilator: the fabric reset mutant failed fabric_reset, the control bit
  vector mutant failed core_reset, and the held rotation mutant passed every
  run.
- The changed core_reset and fabric_reset runs on the synthesized netlist of
  the frozen RTL, in Verilator, from three random starts and from all ones: all
  passed, and each fabric_reset run found the refresh start at edge 3.
- The model of the stream buffer fill control, for the RTL and for mutant 91,
  from reset with 2 to 10 entries between the next read and the newest beat.
- A copy of the RTL with ``next_read_parity`` of ``u_stream_buf0`` held at 0
  by hand (stream buffer 1 unchanged), in Verilator with unique X values,
  with initial values zero and random: all twelve runs of ``tb/`` passed, and
  with the diagnostic probes gave the refusal counts above.
- The bench copy with the R check and the source_stream run: all thirteen runs
  on the RTL and on the hand mutation, in Verilator (initial values zero and
  random, with the same verdicts) and in the four-state simulator, with the
  results in the table above. Also source_stream with bench seeds 1 to 10 in
  Verilator.
- The bench copy on the sign-off command's mutation build, in Verilator with
  random initial values: all thirteen runs with no mutant and with mutants 7,
  91 and 103.
- verif/bench-r91: ``signoff run signoff/vsu.toml --only lock,design,bench -j 2
  --out build/signoff/vsu-bench`` with the R check and the new offsets phase,
  all twelve runs passed, with 8.1 s of simulation in all and the workload
  at 11,149 cycles.
- verif/bench-x4-r91: ``make LEVEL=vsu_x4 build/vsu_x4/lanes/vsu_pkg.sv``, then
  ``signoff run signoff/vsu_x4.toml --only lock,design,bench -j 2 --out
  build/signoff/vsu_x4-bench``, all twelve runs passed, with 9.0 s of
  simulation in all and the workload at 5,754 cycles.
- verif/mutants-r91: ``signoff run signoff/vsu.toml --only
  lock,design,coverage,mutants -j 2 --out build/signoff/vsu-mutants``, coverage
  in 190 s and mutants in 622 s.
- verif/mutants-x4-r91: the same for ``signoff/vsu_x4.toml`` with ``--out
  build/signoff/vsu_x4-mutants``, side by side with verif/mutants-r91,
  coverage in 97 s and mutants in 684 s.
- The twelve runs of ``tb/`` on the RTL in the four-state simulator at two and
  at four lanes: all passed, with the workload at 11,149 and 5,754 cycles.
- The hand mutation of ``next_read_parity`` in ``u_stream_buf0`` at two and at
  four lanes, all twelve runs in Verilator (unique X values, initial values
  zero) and in the four-state simulator, and the sign-off builds of both
  mutant runs with ``+signoff_mutant=91``, with the results in the table of
  section Stream buffer read parity.
- ``make unit-pipe-latency`` at two lanes with the changed bench: all twelve
  runs passed, with 6,874 writes timed in the offsets run and 14,235 in the
  workload run.

Not run: the other ten runs on netlists, the final netlist, and the whole
sign-off. The probes do not run on a netlist, which has none of the probed
modules. The R check and the new offsets phase were not run on a netlist, in
the pipe latency build at four lanes, with bench seeds other than 1, or in the
faults check.
