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
   :widths: 40 30 30

   * - Draw
     - verif/mutants_before
     - verif/mutants
   * - all modules, caught
     - 27 of 30 (90 %)
     - 29 of 30 (96.7 %)
   * - all modules, survivors
     - 6, 7, 16
     - 7
   * - control logic, caught
     - 18 of 20 (90 %)
     - 18 of 20 (90 %)
   * - control logic, survivors
     - 91, 103
     - 91, 103

In verif/mutants, mutant 6 was caught by core_reset and mutant 16 by
fabric_reset. Mutant 7 and control mutant 103 change no output, as shown
above. Control mutant 91 changes when stream buffer 0 is ready for R beats.
It was not analysed here and no run catches it. Both draws pass their bars.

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

Not run: the other ten runs on netlists, the final netlist, and the whole
sign-off. The probes do not run on a netlist, which has none of the probed
modules.
