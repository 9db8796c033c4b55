Layout of vsu_x4
================

``vsu_x4`` is the RTL of release 1.0 with ``LANES`` = 4. Its layout runs the
flow of ``vsu`` from files of its own level in ``flow/vsu_x4``: its own
floorplan and grid, clock tree, routing and trunk scripts, with the placement,
ECO, finish, views and the other scripts of ``vsu`` unchanged. This record
covers the outline, where the lanes landed, the grid, and the routed trials
up to the layout that was signed off.

Outline
-------

The floorplan runs the method of the ``vsu`` freeze on the four-lane
scan-mapped netlist: cells with scan flops and padding plus macros at 46% of
a 4:1 core, and the row count moved to the nearest one that puts the macros'
M4 pins on the M4 tracks. It prints the result on every run and keeps the
frozen figures.

.. code-block:: text

   floorplan: the freeze method gives 8842 sites by 444 rows
   floorplan: cells 14069 um2 with scan and padding, macros 12149 um2, core 477.47 x 119.88 um, 45.8% used

The core is 8,842 sites by 444 rows and the die 479.628 x 122.04 um
(58,533.8 um2), within the goal of 58,000 to 59,000 um2 and 7.6% larger than
``vsu``. The layout check and the utilization check hold ``vsu_x4`` to it
(45.80%, 3.983:1). The macro row and the pin order are those of ``vsu``: the
floorplan script places them from the core width, so the pin channels
between the macro pairs grew from the wider core (14.39 um for the stream
buffers, 17.99 um for the write buffer) and the pins spread over the
stretched spans.

Where the lanes landed
----------------------

Synthesis is flat, so only the flops keep their lane's name. On the placed
layout of place-x4-a (commit 2ad0237, 85,700 cells, worst setup slack
+32.3 ps) their medians lie as follows, with the write buffer halves at
x = 229.3 to 264.0 um and the mask buffer at 270.8 um:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Lane
     - Flops (x, um)
     - Flops (y, um)
     - Operand registers to lane (um)
   * - 0
     - 240 to 272, median 256
     - median 65
     - 22 (source 0), 101 (source 1)
   * - 1
     - 297 to 331, median 312
     - median 59
     - 72, 37
   * - 2
     - 297 to 325, median 309
     - median 19
     - 93, 88
   * - 3
     - 349 to 381, median 363
     - median 45
     - 121, 119

The operand registers of both stream buffers stand between x = 241 and
347 um, and the farthest stream buffer macro is 211 to 225 um from them, so
the operand path from a macro through its register to the lane is at most
about 350 um. On ``vsu`` the same path is about 325 um (289 um from the far
macros of stream buffer 0 to the operand registers at x = 318 um, then 35 um).
Lane 0 lies under the write buffer, lanes 1 and 2 one above the other just
east of the mask buffer, and lane 3 a further 50 um east, under the west
macros of stream buffer 1. The lanes of ``vsu`` lie the same way, 30 to 60 um
east of the write buffer: the mask pipe and the write gather, which every lane
reads or feeds, sit east of the centre, and the lanes follow them.

Holding the lane flops under the write buffer and the mask buffer was tried
once (run place-x4-region, not committed): an inclusive region from 25 um
west of the write buffer to 25 um east of the mask buffer, with the 2,284 lane
flops in it. The combinational lane cells carry no lane name and stayed free,
the flops packed into a column 30 um wide at x = 272 to 301 um, and the
operand registers moved 80 um further east. Worst setup slack at placement
fell from +32.3 ps to -128.8 ps (lane 0's exponent stage), and the placement
took 2,342 more cells. The lanes are left where the placer puts them.

Grid
----

The grid script of ``vsu`` sets the M9 pairs from the core width, 24 pairs
20.48 um apart here. On the first routed layout (route-x4-a) the sign-off
command's ir check gave, with the workload's power of four lanes
(run ir-x4-a, ``--only ir``):

.. code-block:: text

   drop/VDD  pass  2.1149 % (at most 2.5), 14.8 mV at u_wr_buf.g_half[1].u_sram.u_macro (259.812, 104.304)
   drop/VSS  fail  4.2589 % (at most 2.5), 29.8 mV at u_wr_buf.g_half[1].u_sram.u_macro (259.812, 103.92)

The write buffer's halves are both written in every cycle with four lanes.
The M8 straps alternate between the nets every 10 um, and on this outline
they fell at y = 85.08, 95.08, 105.08 and 115.08 um against the regfiles'
87.36 to 120.96 um: two VDD straps over the regfiles and one VSS strap, which
left each half 48 M5-to-M8 stacks on VDD and 24 to 38 on VSS. The grid of
``vsu_x4`` moves the M8 straps so that the first VSS strap lies 2.1 um above
the regfiles' south edge (y = 89.48, 99.48, 109.48 and 119.48 um), which gives
each net two straps and 48 stacks on each half. The M9 pattern, its pitch and
the M6 and M7 tracks that the stacks use are the same rule as on ``vsu``, and
the grid still puts no shape on a reserved track.

Routed trials
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Run
     - Change
     - Result
   * - route-x4-a
     - the scripts of ``vsu`` on the new outline
     - routed with 0 violations; setup +11.8 ps, hold +3.8 ps at FF (flow's
       figures after the ECO); insertion 352.3 ps (limit 350), SRAM lead up
       to 54.1 ps (window 15 +/- 35 ps), trunk wiring below M6 16 pieces;
       VSS drop 4.26%
   * - route-x4-b
     - clock gates on the trunk and rib delays leave the M8 strap windows;
       a rib gets a delay only when 25 ps behind
     - insertion 350.7 ps, SRAM lead up to 42.0 ps, trunk wiring still 16
       pieces
   * - route-x4-c
     - grid with two M8 straps of each net over the regfiles; trunk groups
       that no trunk can cross; tolerance 30 ps
     - stopped after the trunks routed: trunk wiring 2 pieces, both between
       rib delays placed side by side; the estimate read the centre rib 70 ps
       late, so most ribs would again have taken three delays
   * - route-x4-d
     - the four lane gates on a buffer of their own; each further rib delay
       3 um from the one it drives
     - routed with 0 violations after three router calls; trunk wiring 0;
       insertion 347.3 ps (302.2 ps register mean), skew 65.1 ps, SRAM lead
       -39.0 to +39.9 ps (fails the window); VDD 2.14%, VSS 2.18% (run
       ir-x4-d)
   * - route-x4-e
     - the lane gates on an inverter from the net above their span; rib
       delays (BUFx12f) between the rib and its local tree, so the SRAM
       buffers stay on the rib
     - every own check passes: insertion 319.6 ps (296.6 ps register mean),
       skew 61.5 ps, SRAM lead +4.6 to +34.3 ps, rule report 0, 0, 0; setup
       +21.0 ps and hold +3.2 ps in the flow's figures after the ECO; the
       sign-off command's timing checks (run timing-x4-e) failed, see below
   * - route-x4-f
     - the gate driver named apart from its net; repair after the tree and
       on the global routes keeps 10% of the slew and capacitance limits
     - every own check passes: insertion 319.9 ps (296.4 ps register mean),
       skew 62.1 ps, SRAM lead +5.7 to +32.6 ps, SLVT 4.6%, rule report 0, 0,
       0; setup +4.4 ps (core_clk) and hold +1.6 ps at FF in the flow's
       figures after the ECO; the sign-off timing (run timing-x4-f) missed
       hold by 0.4 ps and slew by 2.6 ps, see below
   * - route-x4-g
     - an ECO stage of its own: a first round always runs, hold repaired to
       5 ps, slews and capacitances 10% inside their limits
     - hold +11.0 ps at FF, setup +4.7 ps in the flow's figures; 257 hold
       buffers; the scan enable tree unchanged
   * - route-x4-h
     - the ECO lifts the constants on ``scan_en`` and ``test_mode`` while it
       repairs slews
     - 4 slew misses of the scan enable tree resized; hold +11.0 ps, setup
       +4.6 ps in the flow's figures; the layout of run signoff-x4-a

The trunk wiring of route-x4-a and route-x4-b lay on the net that feeds the
four lane clock gates, at three places where it passed through the open pin
windows of rib nets routed in the same group. The groups of ``vsu`` only keep
windows of one group apart, and a trunk net spanning the lanes could still
cross a window; the groups of ``vsu_x4`` also keep every net's windows out of
the other members' pin boxes. That left two pieces on M4 between rib delays
that stood next to each other, whose windows touched.

The clock insertion came from the rib balance. It compares the ribs on
placement estimates and gives a late rib's input a delay cell until it is
within the tolerance of the latest. With the four lane gates on the east span
net, that net stretched across the lanes, and its estimate read the east ribs
30 to 45 ps later than routing did (per-rib figures of route-x4-a from the
global routes of the tree against the extracted final layout). The west ribs
then took three delay cells of 17 to 27 ps each, where routing needed two.
With the gates on a buffer of their own, the estimate of the east ribs fell
by 40 to 45 ps (521.9 to 478.0 ps for the centre rib at round 0 of the
balance) and most ribs took none or one delay.

On route-x4-d the buffer put the gated lane registers one trunk stage late
(347.3 ps at a lane 0 register), and the SRAMs of the shallowest rib, which
hung on that rib behind its two delays, came 39 ps after the registers' mean.
route-x4-e hangs the gates on an inverter from the net above their span,
which keeps their phase and clocks them a stage earlier, and puts the rib
delays between a rib and its local tree, so an SRAM buffer on the rib is not
delayed with its rib's registers. The delay cell is a BUFx12f there, since
the BUFx4f of ``vsu`` driving the local roots read 56 to 78 ps in the
estimate. The per-rib means on route-x4-e lie between 288 and 312 ps.

The grid of route-x4-d and route-x4-e is the same, so the drop of run
ir-x4-d (the sign-off command's ir check on the final layout of route-x4-d,
with its own workload power) holds for it:

.. code-block:: text

   drop/VDD  pass  2.1401 % (at most 2.5), 15 mV at u_wr_buf.g_half[1].u_sram.u_macro (259.812, 104.304)
   drop/VSS  pass  2.183 % (at most 2.5), 15.3 mV at u_wr_buf.g_half[1].u_sram.u_macro (259.812, 103.92)

Both rails meet the aim of about 2.25%. The drop still peaks at the write
buffer half without an M9 pair over it; a pattern that puts a pair over each
half does not fit a uniform pitch of about 20 um across this core, which the
supply pin pattern keeps.

The sign-off command's timing group on route-x4-e (run timing-x4-e) found
the net from the gate inverter to the four lane gates without parasitics:

.. code-block:: text

   fail SS: 1 of 96205 loaded nets have no or partial parasitics (unrouted or open?): core_clock_gates_core_clock_trunk_east5459
   fail hold/func/FF: -0.024982 ns (at least 0), g_lane[2].u_lane.s4_magnitude[73]$_DFFE_PP_/QN to u_stream_buf1.entry_poison[221]$_DFFE_PP_/SI; 199 of 37118 endpoints miss
   fail setup/func/SS: -0.009807 ns (at least 0), u_mask_pipe.front[3][56]$_DFFE_PP_/QN to g_lane[3].u_lane.s1_slice_mid[27]$_DFFE_PP_/D; 3 of 37120 endpoints miss
   fail slew/func/SS: 10 pins over; worst rebuffer1316/A 0.3325 ns (at most 0.32)

The net was routed. The script had given the inverter the net's own name, and
the timing tool read the extraction's internal nodes of the net
(``core_clock_gates_core_clock_trunk_east5459:87``) as pins of the instance,
which it could not find, so the four gated lane clocks went unextracted and
the lane registers launched early. route-x4-f names the driver
``core_clock_gate_driver_...``. The ten slew misses lay on the fanout of one
INVx1 repair buffer that drives nine inverters, 4% over the limit in the
sign-off extraction and under it in the router's; repair after the tree and
on the global routes now keeps 10% of the slew and capacitance limits in hand.

On route-x4-f the gated lane clocks arrive a trunk stage earlier than the
span's, and the worst setup path of the flow runs from a stream buffer
operand register into lane 2's multiplier (+4.4 ps), against +25.7 ps on
route-x4-e where the lanes were clocked later; hold at FF is +1.6 ps in the
flow's figures.

The sign-off timing of route-x4-f (run timing-x4-f, ``--only
parasitics,slack,electrical``) passed the parasitics and setup (+4.5 ps) and
failed two items:

.. code-block:: text

   fail hold/func/FF: -0.000413 ns (at least 0), scan_in[7] to u_cpl.tag_number[28]$_DFFE_PP_/SI; 2 of 37118 endpoints miss, by 0.00049 ns in all
   fail slew/func/SS: 10 pins over; worst rebuffer1316/A 0.3226 ns (at most 0.32), rebuffer1313/A 0.3225 ns (at most 0.32)

The flow had read hold there at +1.6 ps, and the ECO of ``vsu`` runs only on a
miss, so the ECO of ``vsu_x4`` always runs a first round and repairs hold to
5 ps (route-x4-g). The slew misses lie on the tree that repair built for
``scan_en`` (an INVx1 driving nine inverters). Both modes' constraints hold
``scan_en`` and ``test_mode`` constant, so the flow's timing gave those nets no
slew at all (20.6 ps at ``rebuffer1316/A``, 0 at its driver's output) and no
repair saw them, while sign-off checks them. The ECO of route-x4-h lifts the
two constants while it repairs slews, which resized four cells of the tree:
the flow then reads 242 ps at ``rebuffer1316/A``. The same tree exists in
``vsu``, where sign-off found its slews within the limit.

Builds are repeatable: every stage of route-x4-e had the same sha256 as the
same stage of a clean build of its commit (78a87ec), and every stage of
route-x4-h, from the floorplan to the final DEF and netlist, the same as a
clean checkout of commit 8c1e15c built with an empty build folder (final DEF
3cb954fd318cf423..., netlist e53fae48ab1444b8...). The GDS files of the two
builds differ only in their date records (1,596 bytes, same length).

Trial of the wider outline (route-x4-i)
---------------------------------------

Design review X4 found that the reserved M7 tracks of an FN copy miss the
chip's track grid, and release 1.1 claimed that a core of 8,904 sites would
restore the property (the block width less twice 1.104 um is then 480.768 um,
1,878 periods of 0.256 um). That claim is withdrawn. The wider outline brings
only the mirrored M7 tracks back in phase, while the M3 and M5 pins of any
mirrored copy stay off the chip's tracks at every position and width, so
release 1.2 places both levels N only and keeps 8,842 sites (Integration notes,
Placement rules; design review X4 and Y3). The trial stays here as a record of
what was built. Route-x4-i is that outline, built to the final layout as a
trial and not adopted: a clean checkout of commit cbbb655 with
``runs/patches/route-x4-i.patch`` applied (the frozen site count 8,842 ->
8,904 and the layout check's outline 479.628 -> 482.976 um, nothing else),
then ``make LEVEL=vsu_x4 THREADS=8 final`` (19 minutes), the project's own
checks, and ``signoff run signoff/vsu_x4.toml --only
parasitics,slack,electrical,corners,ir,grid,goals,placement,routing -j 8``
(run timing-x4-i). The property itself was taken from the arithmetic above;
the views of the trial were not built.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-x4-h (release 1.1)
     - route-x4-i (8,904 sites)
   * - die, utilization at the start
     - 479.628 x 122.04 um (58,534 um2), 45.80%
     - 482.976 x 122.04 um (58,942 um2), 45.49%
   * - sign-off setup at SS
     - +4.4 ps (stream buffer 0 operand into lane 2)
     - +18.4 ps (the fabric reset into its synchronizer, a max-delay path)
   * - sign-off hold at FF
     - +6.4 ps (write gather into the regfile data pins)
     - +5.3 ps (a lane 3 register into a stream buffer 1 scan input)
   * - static drop, VDD / VSS
     - 2.14% / 2.18%
     - 2.21% (15.5 mV) / 2.07% (14.5 mV), at ``u_wr_buf.g_half[1]``
   * - insertion, register mean, skew
     - 319.9, 296.5, 62.1 ps
     - 313.0, 293.5, 60.7 ps
   * - SRAM lead
     - +5.8 to +32.7 ps, mean 21.0
     - +3.4 to +32.0 ps, mean 16.2
   * - SLVT share, cells
     - 4.6% of 92,747
     - 6.5% of 92,622
   * - rule report
     - 0, 0, 0 on 94 trunk nets
     - 1, 0, 0 on 82 trunk nets
   * - flow after the ECO: setup, hold at FF
     - +4.6, +11.0 ps
     - +27.3 (core_clk), +18.6 (max-delay paths), +11.4 ps

The sign-off checks run passed (placement, grid, parasitics, electrical,
slack, corners, routing, ir); goals passed the die area and failed only
because the run measured no bench figures, whose check was not run. The own
checks passed but for the rule report, which found one piece of trunk wiring
below M6: 0.63 um of M3 on ``clknet_1_0__f_core_clock_trunk_east_east_west5181``.
The rib balance gave delay cells to two ribs here against three on
route-x4-h, which accounts for the 82 trunk nets against 94; the cause of the
M3 piece was not looked into. The wider core gives the operand paths more
room, so setup improved by 14 ps, while the worst hold moved to a scan
input. The trunk piece was not fixed, since the outline is no longer
planned.
