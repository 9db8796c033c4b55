Own checks on bad inputs
========================

The project's own checks were run on copies of their inputs with one fault put
in each. On every fault in the table below the check printed FAIL with its
reason and exited with a non-zero status. The copies were made from the files
of run route-lanes2-d (commit 2b2d509): the final DEF for vt-share and the
rule report, the floorplan DEF for utilization, the placed DEF for
check-layout and the placed netlist for scan-shift. The reset check took a
copy of one RTL file. The checks are those of the working tree at 584dc50.
Each ran through its make target with the input variable set to the copy
(``VT_DEF``, ``STARTING_DEF``, ``RULES_DEF`` with ``RULE_REPORT``,
``SCAN_NETLIST`` with ``SCAN_DIR``, and ``XCHECK_RTL_FILES`` with
``XCHECK_DIR``). check-layout has no such variable, so its script was called
with the arguments of its target and the copy as ``--def``. On the unchanged
files of route-lanes2-d every check passed in the same session.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Check
     - Fault in the copy
     - Verdict
   * - vt-share
     - the 36,195 RVT standard cells west of x = 231 um renamed to SLVT
     - FAIL, 50.1% SLVT
   * - utilization
     - 3,000 unplaced ``SDFHx1`` added to the floorplan
     - FAIL utilization 48.00%, aspect passes
   * - utilization
     - the top 43 rows removed, a core 11.61 um lower
     - FAIL utilization 50.89%, FAIL aspect 4.426:1
   * - rule-report
     - a 1.28 um M5 wire added to the root trunk net ``core_clk``
     - FAIL, trunk wiring 1
   * - rule-report
     - the listed cell ``_069659_`` (``AO32x1``) moved one site east against
       the buffer ``input133``
     - FAIL, unpadded 1
   * - rule-report
     - a 2 um M6 wire of ``ahb_hwdata[0]`` on the reserved track at
       y = 1.104 um
     - FAIL, reserved-track shapes 1
   * - scan-shift
     - the scan input of flop 501 of chain 3 tied low
     - FAIL scan_chains, chain broken
   * - scan-shift
     - the scan enable of the same flop tied low
     - FAIL scan_shift, 200 bits wrong
   * - reset-xcheck
     - the reset of the AW valid flops removed from the write planner
     - FAIL, ``axi_wr_awvalid`` unknown
   * - check-layout
     - the mask buffer SRAM moved 2.16 um south
     - FAIL macros north
   * - check-layout
     - ``ahb_haddr[0]`` moved from the west edge to the east edge
     - FAIL pin sides
   * - check-layout
     - the scan inputs of flops 501 and 503 of chain 3 swapped
     - FAIL scan chains

Threshold voltage share
-----------------------

The final DEF has 3,373 SLVT cells of 78,988 (4.3%). Renaming every RVT
standard cell west of the core's middle gives the same pins and sizes, so the
DEF stays whole and only the masters change::

   SLVT   39568 cells  50.1%
   FAIL slvt_share: 50.1% SLVT of 78988 standard cells (limit 35%), RVT 43.0%, LVT 6.9%

Starting utilization
--------------------

The floorplan of route-lanes2-d gives 45.78% and 3.981:1. Extra flops raise
the cell and padding area (the flop is a listed cell) and leave the core as it
is, so only the utilization verdict fails. Removing the top 43 rows takes the
core from 115.56 um to 103.95 um high, and both verdicts fail::

   FAIL utilization: 48.00% of the core in cells, padding and macros (target 46%, 45.0 to 47.0%)
   PASS aspect: 3.981:1 core width over height (target 4:1, 3.92 to 4.08)

   FAIL utilization: 50.89% of the core in cells, padding and macros (target 46%, 45.0 to 47.0%)
   FAIL aspect: 4.426:1 core width over height (target 4:1, 3.92 to 4.08)

Rule report
-----------

Each of the three counts was made to fail alone, with the other two at 0. The
trunk wire runs under the M7 jog of the root trunk, 0.76 um from the port
shape and 2.1 um from the first repeater, so it lies beyond the 0.5 um of pin
access. The padded cell had
exactly one free site on its east side, and one site further east it abuts the
input buffer ``input133``. The reserved-track wire was added to an ordinary
signal net, so the trunk count does not see it. Each report names the place
it counted::

   FAIL rule_report: trunk wiring 1, unpadded 0, reserved-track shapes 0 (all must be 0)
   trunk core_clk: M5 wire (964 58052) (988 59356) beyond pin access

   FAIL rule_report: trunk wiring 0, unpadded 1, reserved-track shapes 0 (all must be 0)
   padding _069659_ (AO32x1_ASAP7_75t_R): input133 within one site

   FAIL rule_report: trunk wiring 0, unpadded 0, reserved-track shapes 1 (all must be 0)
   reserved track: M6 wires and vias of ahb_hwdata[0] at (19984 1088) (22016 1120)

Scan shift
----------

Both faults are on ``u_stream_buf1.entry_poison[434]``, the 501st flop of
chain 3. With its scan input tied low the chain tracer stops before the
simulation. With its scan enable tied low the flop takes its functional input
while shifting, and chain 3 delivers unknown values at ``scan_out[3]`` for all
200 pattern bits::

   FAIL scan_chains: chain 3: 0 scan steps on _015874_ after 500 flops

   scan_out[3] is x at shift 1086, expected 0 (bit 0 of the pattern)
   FAIL scan_shift: 200 of 3200 bits wrong through 16 chains

Reset check
-----------

A copy of the write planner had ``aw_valid_q`` left out of its reset branch,
and the check ran on the RTL file list with the copy in place of
``rtl/vsu_wr_planner.sv``. The port enable follows ``core_rst_n``, so the
unknown valid flop reaches ``axi_wr_awvalid`` as soon as the reset is
released::

   19000: axi_wr_awvalid is unknown (000000000000000000000000000000000000000000000000000000000000000x)
   FAIL reset_xcheck: 1 outputs unknown after the resets (924 samples), 0 reset faults, 665 core cycles checked

Placed layout
-------------

The SRAM ``u_mask_buf.u_sram.u_macro`` moved south by eight rows (2.16 um),
which is a whole number of M4 tracks, so only the north-edge verdict fails.
The pin kept its layer and height on the east edge, which has no pins. The
swapped scan inputs leave chain 3 two flops short, and the two flops drive
each other in a loop outside every chain. Each case failed one verdict of
fourteen, and the script ended with ``check_layout: 1 checks failed``::

   FAIL macros north     not flush: u_mask_buf.u_sram.u_macro
   FAIL pin sides        1 faults: ahb_haddr[0] on the east edge, not west edge
   FAIL scan chains      2 scan flops in no chain, first u_stream_buf1.entry_poison[289]$_DFFE_PP_

Missing and unreadable inputs
-----------------------------

Each check was also given a path that does not exist, and a folder under the
input's name in place of an unreadable file, since the checks run as root and
read a file whatever its permissions. The DEF checks were further given a copy
cut off inside its ``COMPONENTS`` section.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Check
     - Missing
     - Folder in place of the file
     - Cut short
   * - vt-share
     - FAIL slvt_share, missing, routed layout not built
     - FAIL slvt_share, cannot read (Is a directory)
     - FAIL slvt_share, no COMPONENTS section
   * - utilization
     - FAIL utilization, missing, floorplan not built
     - FAIL utilization, cannot read (Is a directory)
     - FAIL utilization, no COMPONENTS section
   * - rule-report
     - FAIL rule_report, missing, routed layout not built
     - FAIL rule_report, cannot run (Is a directory)
     - FAIL rule_report, cannot run, no COMPONENTS section
   * - scan-shift
     - FAIL scan_shift, missing
     - FAIL scan_chains, cannot read (Is a directory)
     - not run
   * - reset-xcheck
     - FAIL reset_xcheck, the simulation did not finish
     - FAIL reset_xcheck, the simulation did not finish
     - not run
   * - check-layout
     - FAIL inputs, missing
     - exit status 1, Python exception, no FAIL line
     - exit status 1 after FAIL utilization and FAIL macro count, then a
       Python exception

check-layout stops with an exception when its DEF cannot be read or parsed
(``IsADirectoryError``, or ``AttributeError`` on an empty file). The exit
status still fails CI, but the log gives a traceback in place of a verdict.

Misses and cases not run
------------------------

The scan-shift check passed on a netlist with the scan inputs of flops 501 and
503 of chain 3 swapped, the same fault that check-layout caught in the DEF.
The chain tracer follows the chain as wired, so chain 3 was traced at 1,084
flops and shifted correctly, and the two flops outside it were not counted.
check-layout covered it on the placed layout::

   PASS scan_shift: 200 bits through each of 16 chains of up to 1087 flops, 1287 shifts

The tracer now also fails when a scan flop lies on no chain, and the same
netlist then fails it::

   FAIL scan_chains: 2 scan flops in no chain, first \u_stream_buf1.entry_poison[289]$_DFFE_PP_

The own checks now run the scan shift through the routed netlist
(``6_final.v``) in place of the placed one, so hold buffers on the chains are
shifted through too.

The clock report was not run again here. Its failure on a DEF with 140 clock
cells of the trunk's east end swapped to RVT is recorded in
`Clock tree and routing <clock_tree.rst>`_ (section Clock report).
check-layout's failure on a die 0.54 um wider is recorded in the Gila-VSU
design review (item D1). The ``own-checks`` summary target was not run on the
bad inputs.

Checks added for the four-lane derivative
-----------------------------------------

``make release-sums`` holds the rebuilt final DEF and netlist of ``vsu`` to
the sums of run signoff-e in ``runs/vsu_release_1.0.sha256``. It was run with
``LEVEL_DIR`` set to a folder holding a copy of the signoff-e files with one
fault each, and with the unchanged files, at commit 2ad0237:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Verdict
   * - the final DEF and netlist of signoff-e
     - PASS release_sums
   * - the DEF with the die 0.54 um wider (``DIEAREA`` to 462,780)
     - FAIL, ``6_final.def: FAILED``
   * - the same DEF, and the netlist missing
     - FAIL, ``6_final.v: FAILED open or read``

The layout check of ``vsu_x4`` takes its frozen die as ``--outline``. Its
first run on the placed layout of place-x4-a failed the outline, since the
target gave the die rounded to 479.63 um where the layout has 479.628 um::

   FAIL outline          die 479.628 x 122.040 um (frozen 479.63 x 122.04 um)

The target now gives 479.628 x 122.04 um, and the same DEF passes.

The DRC coverage table (``scripts/drc_coverage.py``) fails on a run folder
without a report and on one whose report has no window beside it::

   FAIL drc_coverage: /tmp/drcbad/report.json is missing
   FAIL drc_coverage: /tmp/drcbad2 holds no window

Release sums of vsu_x4
----------------------

``make LEVEL=vsu_x4 release-sums`` holds the rebuilt final DEF and netlist of
``vsu_x4`` to the sums of run signoff-x4-b in
``runs/vsu_x4_release_1.1.sha256``, written from that run's build. At commit
2141b21 it passed on that build and failed on a copy whose DEF had the die
54 nm wider (``DIEAREA`` to 479,682), given as ``BUILD``::

   6_final.v: OK
   sha256sum: WARNING: 1 computed checksum did NOT match
   FAIL release_sums: the rebuilt vsu_x4 differs from release 1.1

Placement check
---------------

``scripts/placement_check.py`` was run at commit 2a47a00 on the views of the
release builds, the LEF and reserved track list of release-1.1-vsu for ``vsu``
and of signoff-x4-b for ``vsu_x4``, under the rule of the integration notes and
under three wrong rules. Each rule took the four origins (0, 0), (1, 1),
(3, 7) and (125, 41) in grid steps, in every orientation given.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Rule
     - ``vsu``
     - ``vsu_x4``
   * - N, 1.728 by 8.64 um
     - PASS, 1,460 pin shapes and 2,258 reserved tracks on track
     - PASS, 1,460 pin shapes and 2,343 reserved tracks on track
   * - N, 64 nm
     - FAIL, 3,395 placements off track, worst 16 nm
     - FAIL, 3,395 off, worst 16 nm
   * - N and FN, 1.728 by 8.64 um
     - FAIL, SYMMETRY permits N only; 5,316 off, worst 24 nm
     - FAIL, SYMMETRY permits N only; 12,796 off, worst 20 nm
   * - N and FN, 64 nm (releases 1.0 and 1.1)
     - FAIL, SYMMETRY permits N only; 8,915 off, worst 24 nm
     - FAIL, SYMMETRY permits N only; 16,395 off, worst 20 nm

The FN placements under the rule of releases 1.0 and 1.1, off-track counts
with the worst distance:

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10

   * - FN origin (um)
     - ``vsu`` M3 pins
     - M4 pins
     - M5 pins
     - reserved M7
     - ``vsu_x4`` M3 pins
     - M4 pins
     - M5 pins
     - reserved M7
   * - (0, 0)
     - 533, 18 nm
     - 0
     - 796, 24 nm
     - 0
     - 533, 18 nm
     - 0
     - 796, 12 nm
     - 1,870, 20 nm
   * - (0.064, 0.064)
     - 533, 10 nm
     - 68, 16 nm
     - 796, 8 nm
     - 0
     - 533, 10 nm
     - 68, 16 nm
     - 796, 4 nm
     - 1,870, 20 nm
   * - (0.192, 0.448)
     - 533, 6 nm
     - 68, 16 nm
     - 796, 24 nm
     - 0
     - 533, 6 nm
     - 68, 16 nm
     - 796, 12 nm
     - 1,870, 20 nm
   * - (8.000, 2.624)
     - 533, 10 nm
     - 68, 16 nm
     - 796, 8 nm
     - 0
     - 533, 10 nm
     - 68, 16 nm
     - 796, 20 nm
     - 1,870, 20 nm

The M6 pins and reserved M6 tracks stay on track in FN, which mirrors x only.
The scan of every x position modulo 576 nm found none that puts all
vertical features of an FN copy on track. The best leaves the 1,329 M3 and
M5 pins off by up to 8 nm on both levels (at 128 nm for ``vsu`` and 20 nm for
``vsu_x4``), with the reserved M7 tracks on track. In N exactly one position
in x (0 modulo 576 nm) and one in y (0 modulo 192 nm) puts every feature on
track. FS and S, given once on ``vsu`` with the 0.576 by 0.192 um grid, failed
as well: FS leaves the 63 M6 pins and 456 reserved M6 tracks 8 nm off, with no
y position modulo 192 nm that aligns them.

The CI form of the check, ``make placement-check-placed``, wrote an abstract of
the placed layout of release-1.1-vsu with the views' abstract script and
passed on it (1,460 pin shapes, 2,258 reserved tracks).
