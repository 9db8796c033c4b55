Gila-VSU integration
====================

.. |run| replace:: signoff-i
.. |commit| replace:: e9ebd86

The die carries sixteen Gila-VSU blocks, one beside each vector core. Each is
a 4:1 strip with the memory fabric to its south and its vector core to its
north, and it is delivered as a hard macro with its own clock tree and power
grid. The ports and registers are specified in the Gila-VSU interface
specification, and this document gives what the chip must meet and what it may
rely on where it places, powers, clocks, resets and tests the block.

Figures for ``vsu`` come from the routed layout of release 1.3, built and
signed off by run |run| (``make signoff`` at commit |commit|), and from the
views that ``make views`` wrote from it in the same run, unless they name
another run. The static IR drop, the workload power and the sign-off figures
are those of that run's sign-off, recorded in the run record Sign-off.
Release 1.3 put spare cells into the layout of ``vsu`` and kept its outline,
pins, floorplan, power grid and reserved tracks, so the LEF's pins and the
placement rules below are those of release 1.2, while the timing models, the
netlist and the clock arrivals are new. The figures of ``vsu_x4`` are those of
release 1.1, whose layout release 1.3 keeps. Release 1.4 lays out both levels
again (clock gates, the read error mend and the fabric reset crossing) with
the same outline, pins, grid and reserved tracks, and its views have not been
read into this document: the view figures below are those of the releases
named, while the budgets, rules and boundary conditions hold for release 1.4.
Its sign-off figures are in the run record Sign-off.

Outline and placement
---------------------

The outline is fixed. Every copy is the same block, with one GDS, one LEF and
one set of timing models.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - die (LEF ``SIZE``, GDS outline on layer 235/0)
     - 462.24 x 117.72 um, 54,414.9 um2
   * - core, inset 1.08 um on every side
     - 460.08 x 115.56 um
   * - sixteen copies
     - 0.871 mm2
   * - orientation
     - N only
   * - placement grid
     - origin (the outline's lower-left corner) on a multiple of 1.728 um in
       x and 8.64 um in y from the chip origin
   * - abutment
     - east edge only, and never with another copy

The south, north and west edges carry pins, which the chip's wires reach from
outside the outline, so nothing may abut them. The east edge has no pin. A
copy may abut any other cell or block at its east edge whose own shapes keep
the spacing rules across the outline, but not another copy, since a second
copy there would have to be mirrored. The block's nearest shapes to the east
edge lie 1.05 um inside it (M2, M4 and M5 obstructions), the core ends at
1.08 um, and the M8 and M9 straps end 4.44 um inside.

Placement rules
~~~~~~~~~~~~~~~

The platform's routing tracks start at the chip origin, and the block was
laid out on the same tracks from its own origin.

.. list-table::
   :header-rows: 1
   :widths: 14 18 26 42

   * - Layer
     - Direction
     - Track centres (nm)
     - Block features on the layer
   * - M3
     - vertical
     - 9 + 36 k
     - 533 south pins
   * - M4
     - horizontal
     - 12 + 48 k
     - 68 west pins
   * - M5
     - vertical
     - 12 + 48 k
     - 796 south and north pins
   * - M6
     - horizontal
     - 16 + 64 k
     - 63 west pins, the reserved M6 tracks
   * - M7
     - vertical
     - 16 + 64 k
     - the reserved M7 tracks
   * - M8, M9
     - horizontal, vertical
     - 116 + 80 k
     - straps, and the M9 supply pins

Placed N with its origin at (X, Y), every pin and reserved track stays on a
chip track only when X is a multiple of 36, 48 and 64 nm together, which is
576 nm, and Y a multiple of 48 and 64 nm, which is 192 nm. The origin rule
of releases 1.0 and 1.1, a multiple of 64 nm, leaves the M3, M4 and M5 pins
up to 16 nm off track at most such origins.

The supply pins add no term. Each is an M9 strap 1.6 um wide over the whole
height, and the centres of VSS and VDD lie 0 and 40 nm past a multiple of
80 nm from the block origin, so no position puts both on M9 tracks. The chip's
grid connects to them with straps or vias of its own anywhere across that
width. The notes assume that the chip keeps the block on its own sites and
rows (0.054 by 0.270 um from the chip origin), so that the cells beside the
block stay on the chip's rows. The block's rows start 1.08 um inside its
origin, which is 20 sites and 4 rows. With the track grid, this gives the
1.728 um by 8.64 um grid of the table. A chip whose rows start elsewhere keeps
the 0.576 um by 0.192 um track grid and aligns it with its rows in the same
way.

No mirrored orientation keeps the pins on track. In FN a feature at x from
the block origin lies at R - x, with R the chip x of the block's origin edge,
which is then its east edge. M3 pins are on track only for R = 18 (mod 36)
nm, M5 pins only for R = 24 (mod 48) and the reserved M7 tracks only for
R = 32 (mod 64). The M5 and M7 conditions disagree modulo 16 and the M3 and M5
conditions modulo 4, so no position and no block width puts them all on track
together. The best FN position leaves all 1,329 M3 and M5 pins up to 8 nm off
track, and the others leave more. The offsets are a quarter of each pitch,
which is a property of the platform. FS fails the same way on the horizontal
layers (M4 needs 24 mod 48, M6 32 mod 64), S on both, and the rotations would
turn the pin layers across their routing direction. The LEF has no SYMMETRY
statement, which allows the N orientation only, in agreement with the rule.
The pins and reserved tracks of ``vsu`` are those of release 1.0, and those of
``vsu_x4`` of release 1.1.

``make views-readback`` and ``make signoff`` run the placement check on the
LEF and reserved track list of the views. It places the block at four origins
on the grid above, from (0, 0) to (125, 41) grid steps, in each allowed
orientation, and counts every signal pin shape and reserved track on and off
the platform's tracks, with the worst distance. It also scans every position
modulo the track period for each orientation, and compares the LEF's SYMMETRY
with the allowed orientations. It fails if a feature is off track or the
SYMMETRY disagrees. CI runs the same check on an abstract of the placed layout
of each level, since the pins and reserved tracks are fixed at the floorplan.
It judges track alignment only, not whether the chip's router can reach
each pin.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Rule given to the check (views of the release runs)
     - ``vsu``
     - ``vsu``, features off
     - ``vsu_x4``
     - ``vsu_x4``, features off
   * - N, 1.728 by 8.64 um (this rule)
     - pass
     - 0 of 14,872
     - pass
     - 0 of 15,212
   * - N, 64 nm origins
     - fail
     - 3,395, up to 16 nm
     - fail
     - 3,395, up to 16 nm
   * - N and FN, 64 nm origins (releases 1.0 and 1.1)
     - fail
     - 8,915, up to 24 nm
     - fail
     - 16,395, up to 20 nm

The counts are over the four origins. The runs are recorded in the run record
Own checks, with the FN figures by layer. They were made on the views of
release 1.2; the first row for ``vsu`` was made again on the views of |run|
with the same result.

The memory fabric's ports should be placed below the south pins of the manager
they connect to, and the vector core's descriptor ports above the north centre,
so that no bus runs along the block.

Pins
----

Signal pins are rectangles that reach 0.2 um into the block from its edge, on
the layers below. Positions are pin centres from the block origin in the N
orientation. South pins alternate between M3 and M5 along each bus, and west
pins between M4 and M6.

.. list-table::
   :header-rows: 1
   :widths: 12 40 22 10 16

   * - Edge
     - Ports
     - Position (um)
     - Pins
     - Layers
   * - south
     - read manager 0 (``axi_rd0_*``)
     - x 29.42 to 218.65
     - 344
     - M3, M5
   * - south
     - write manager (``axi_wr_*``)
     - x 219.00 to 270.78
     - 378
     - M3, M5
   * - south
     - read manager 1 (``axi_rd1_*``)
     - x 271.12 to 460.38
     - 344
     - M3, M5
   * - north
     - descriptor (``desc_*``)
     - x 221.05 to 267.90
     - 258
     - M5
   * - north
     - completion (``cpl_*``)
     - x 268.09 to 268.81
     - 5
     - M5
   * - west
     - AHB-Lite (``ahb_*``)
     - y 1.36 to 54.59
     - 93
     - M4, M6
   * - west
     - ``fabric_clk``, ``fabric_rst_n``, ``core_clk``, ``core_rst_n``
     - y 57.37, 58.38, 59.34, 60.35
     - 4
     - M4
   * - west
     - ``scan_en``, ``test_mode``
     - y 63.66, 65.94
     - 2
     - M4, M6
   * - west
     - ``scan_in``
     - y 66.83 to 90.51
     - 16
     - M4, M6
   * - west
     - ``scan_out``
     - y 92.12 to 115.86
     - 16
     - M4, M6
   * - east
     - none
     -
     - 0
     -

The edges carry 1,066 pins on the south (533 on M3, 533 on M5), 263 on the
north (all M5) and 131 on the west (68 on M4, 63 on M6). Pin widths are 18 nm
on M3, 24 nm on M4 and M5 and 32 nm on M6. The west pins on M6 lie between
reserved tracks.

Power
-----

The block has one supply, VDD and VSS, and its supply pins are its M9 straps.
They run the full height of the block, so a chip strap on M9 at the same x
continues through the north and south edges, and the chip may also reach them
from above.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Net
     - Straps
     - Width
     - Left edges (um)
   * - VSS
     - 23
     - 1.60 um
     - 1.28 + 20.56 k, k = 0 to 22 (1.28 to 453.60)
   * - VDD
     - 23
     - 1.60 um
     - 3.88 + 20.56 k, k = 0 to 22 (3.88 to 456.20)

The LEF gives each strap as three M9 pin shapes: the full-height rectangle and a
40 nm piece at each of the north and south edges, 69 shapes a net on run |run|.
The chip's grid must connect to every strap of both nets. Inside the block,
horizontal M8 straps 1.6 um wide, one every 10 um and alternating between the
nets, join the M9 straps, and the LEF shows them as obstructions.

The static IR drop of the block, from its M9 pins to the cells and SRAMs, may
use 2.5% of the supply on each rail at the workload's power. The sign-off
command computes it at the typical corner, where that is 17.5 mV of 0.70 V.
The chip delivers the supply at the M9 pins, and the drop of its own grid down
to those pins is the chip's, counted by the chip on top of the block's share.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Value
   * - workload power at TT (estimate, see below), |run|
     - 124.0 mW, 177 mA per rail at 0.70 V, about 7.7 mA for each of the 23
       straps of a rail
   * - block's static IR drop, |run|
     - 1.97% (13.8 mV) on VDD and 1.80% (12.6 mV) on VSS, both worst at the
       write buffer regfile ``u_wr_buf.g_half[0]``, within the block's 2.5%
   * - leakage at SS, TT and FF, |run|
     - 2.929, 2.514 and 2.491 mW, of which the SRAMs give 2.45 mW

Routing over the block
----------------------

Chip routing may cross the block only on the reserved tracks: one M6 track and
one M7 track in four, kept free of every block shape (wires, vias, pins and
the power grid). Everything else from M1 to M9 is obstructed in the LEF.

.. list-table::
   :header-rows: 1
   :widths: 12 16 40 12 20

   * - Layer
     - Direction
     - Track centres (um from the block origin)
     - Tracks
     - Width, clearance
   * - M6
     - horizontal
     - y = 1.104 + 0.256 k, up to 117.584
     - 456
     - 32 nm, 48 nm
   * - M7
     - vertical
     - x = 1.104 + 0.256 k, up to 462.160
     - 1,802
     - 32 nm, 48 nm

Each reserved track is open in the LEF over the whole block, with no
obstruction or pin within 48 nm (half the width and the spacing) of its
centre, so a chip wire must lie exactly on the centre at the minimum width of
32 nm. The next width that the M6 and M7 rules allow, 160 nm, does not fit.
The centres lie on the platform's M6 and M7 tracks (16 nm + 64 nm k) from the
block origin, so they stay on the chip's tracks on the placement grid above.

The block's grid keeps clear of the reserved tracks: its rails reach M8
through M5 collectors, and its M5 to M8 vias stand only on free M6 and M7
tracks. The rule report of the views counts block shapes on reserved tracks,
and it reads 0 for run |run|.

Clocks and port timing
----------------------

``core_clk`` (1.0 GHz) and ``fabric_clk`` (400 MHz) are asynchronous to each
other, and every path between them inside the block is synchronized. The chip
must declare them asynchronous too. Both run at 100 MHz in scan shift.

Port budgets count from the mean clock arrival at the block's registers, which
is the block's own timing convention. That arrival is the insertion delay of
the block's tree, so the chip must deliver the clock to the ``core_clk`` pin
early by that latency at each corner, to make the block's port registers see
the clock when the neighbours' port registers do. The timing models carry the
latency in their arcs, so top-level timing with them shows any mismatch.

.. list-table::
   :header-rows: 1
   :widths: 16 20 32 32

   * - Corner
     - Clock
     - Mean arrival at the registers (ps)
     - Port registers, earliest to latest (ps)
   * - SS
     - ``core_clk``
     - 273.9
     - 253.8 to 283.7 (1,716 registers)
   * - TT
     - ``core_clk``
     - 222.9
     - 210.4 to 230.0
   * - FF
     - ``core_clk``
     - 197.4
     - 187.7 to 204.0
   * - SS
     - ``fabric_clk``
     - 83.7
     - 81.5 to 84.5 (155 registers)
   * - TT
     - ``fabric_clk``
     - 65.7
     - 64.2 to 66.5
   * - FF
     - ``fabric_clk``
     - 56.5
     - 55.2 to 57.3

The table gives the views of run |run|. The arrivals are taken midway between
early and late with the block's 5% derates, from the pin with no driver, on the
parasitics of the views. The sign-off command reads a later arrival. On run
route-lanes2-c, where the views gave a ``core_clk`` mean of 271.4 ps at SS, it
read 290.0 ps, because its own extraction gives the wires about 6% more
capacitance (8.7 ps of the difference) and its constraints put a BUFx4 driver
on the clock pin (the other 9.9 ps). On run |run| its clocks check read a
mean of 303 ps over the 1,742 port registers of ``core_clk`` at SS and 94.2 ps
over the 155 of ``fabric_clk``. The views of release 1.3 put the means at SS
9.2 ps (``core_clk``) and 14.2 ps (``fabric_clk``) later than those of
release 1.2, since the tree was built again on the placement with the spare
cells, the fabric tree with one level more (run record Spare base).

A neighbour's port registers must be clocked within 30 ps of the block's mean
arrival at every corner. That is the window to which the block's own port
registers are held, and they lie at most 20.1 ps from the mean on run |run|.
An offset inside the window is taken from the outside budget on one side and
added on the other, and top-level timing with the models checks the result.

.. list-table::
   :header-rows: 1
   :widths: 35 15 15 15 20

   * - Ports
     - Clock
     - Outside, max
     - Outside, min
     - Inside
   * - AXI4 (``axi_*``)
     - ``core_clk``
     - 450 ps
     - 0
     - 520 ps
   * - descriptor and completion
     - ``core_clk``
     - 400 ps
     - 0
     - 570 ps
   * - AHB-Lite (``ahb_*``, ``fabric_rst_n``)
     - ``fabric_clk``
     - 1,250 ps
     - 0
     - 1,175 ps
   * - ``scan_in``, ``scan_out`` (functional mode)
     - own chain's
     - 40% of the period
     - 0
     -
   * - ``core_rst_n``
     - none
     - 1 ns from the pin, no hold check
     -
     -

``fabric_rst_n`` is the slave's HRESETn and takes the budget of the other
AHB-Lite inputs. It also forces ``ahb_hreadyout`` to 1 and ``ahb_hresp`` to 0
through one gate, and that path from the pin to the two outputs is a false path
in the constraints. Its rise changes neither output, because the slave's error
response registers are 0 after any ``fabric_clk`` edge in reset. The edge that
ends a cycle in which it falls finds every AHB-Lite master and the interconnect
in reset, since they share HRESETn, so none of them uses the two outputs at
that edge. The fabric reset reaches the core domain from a ``fabric_clk``
register, through a two-flop synchronizer.

``core_rst_n`` is asserted asynchronously. It reaches the reset synchronizer
and the gates that drop the handshake outputs at once, so it is bounded to one
core period without clock latency and has no hold check.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Reset
     - Domain
     - Also resets
   * - ``core_rst_n``
     - every ``core_clk`` register and the descriptor, completion and AXI4
       ports
     - the memory fabric's four AXI4 interfaces to this unit, and the scalar
       unit's descriptor and completion ports
   * - ``fabric_rst_n``
     - the AHB-Lite slave and its registers
     - the AHB-Lite interconnect's port to this unit, as the system's HRESETn

Both resets follow AMBA: asserted asynchronously, released synchronously to
their own clock, and held for at least four ``fabric_clk`` cycles (10 ns) with
both clocks running, because the registers reset synchronously. ``test_mode``
must be 0, since in test mode it holds every internal reset inactive.

No order is required between the two resets, at power-up or later. Every
crossing returns to idle on either reset, because each half of a crossing is
reset by its own domain's reset and by a synchronized copy of the other's.
After ``core_rst_n`` rises, the core leaves reset at the second ``core_clk``
edge that samples it high, and ``desc_ready`` rises at the third (with
CTRL.ENABLE set). STATUS.CORE_RESET clears within three ``fabric_clk`` cycles
of the release. The AHB-Lite slave serves an access in the first cycle after
``fabric_rst_n`` rises.

Either reset can be applied alone while the other domain runs:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - The descriptor, completion and AXI4 handshake outputs drop at once,
       without a clock edge. Descriptors in flight end without a completion,
       and the fabric's interfaces, reset with it, drop this unit's
       outstanding transactions, so each beat of a write burst in flight may
       or may not have landed. The other units on the fabric are not affected.
       The AHB-Lite slave keeps serving, with STATUS.CORE_RESET set and the
       shadow copies at 0 until the first refresh after the release.
   * - ``fabric_rst_n``
     - The AHB-Lite registers reset (CTRL.ENABLE returns to 1) and core
       traffic keeps running. While it is low, ``ahb_hreadyout`` is 1,
       ``ahb_hresp`` is 0 and no access is taken. The captured error and the
       counters live in the core domain and survive it, and no error clear
       comes from it.

Software normally clears CTRL.ENABLE and waits for STATUS.IDLE before it
asserts a core reset.

Scan
----

The block has 16 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``, and
no chain crosses a clock domain or ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Chains
     - Clock
     - Flops
   * - 0 to 14
     - ``core_clk``
     - 1,086 or 1,087 each
   * - 15
     - ``fabric_clk``
     - 155

Shift runs with ``scan_en`` = 1 and ``test_mode`` = 1 and both clocks at
100 MHz, so a load takes 1,087 shift cycles. ``test_mode`` holds every internal
reset inactive, and the clock gates open on ``scan_en``. The scan ports have
40% of the 10 ns shift period outside the block on each side (4 ns), from the
mean arrival of the chain's clock. The scan flops have only an inverted output
(QN), and pattern generation takes each flop's polarity along a chain from the
netlist. In functional mode ``scan_en`` and ``test_mode`` must be 0.

The scan inputs have the least hold margin of the block: +8.7 ps at FF from
``scan_in[9]`` to the scan input of its first flop (run |run|), with the
minimum input delay of 0 from the mean clock arrival. The layout gives each
flop behind a scan input 12 ps of hold in its own timing. Release 1.2 did not,
and left +4.4 ps there. Flat timing at the chip
can read hold inside a block a few picoseconds worse than the block alone, so
the chip must deliver ``scan_in`` no earlier than that, or add its own delay
on the scan inputs.

The block's timing holds ``scan_en`` and ``test_mode`` constant in both modes,
so their own transitions are not timed. The chip's test controller must let
``scan_en`` settle before the capture edge. Capture with ``test_mode`` = 1 and
``scan_en`` = 0 is not a sign-off mode of the block.

Spare cells and metal-only ECOs
-------------------------------

From release 1.3 the base layers of ``vsu`` carry spare cells, so that a later
change to its logic can be made in the metal layers alone, for all sixteen
copies at once. ``vsu_x4`` has none yet.

The spares stand in 51 clusters of the same 31 RVT cells. The mix follows the
functions that the design itself uses most (inverters, buffers, NAND, NOR,
AND, OR and the AOI/OAI22 cells that synthesis takes for its multiplexers),
with the XOR and XNOR, AOI21 and OAI21 cells that a small fix needs, a stronger
buffer for a longer new net or a hold repair, one scan flop of the design's own
type, and the tie cells.

.. list-table::
   :header-rows: 1
   :widths: 16 36 16 16

   * - Kind
     - Cell
     - A cluster
     - The block
   * - inv
     - INVx2_ASAP7_75t_R
     - 4
     - 204
   * - buf
     - BUFx2_ASAP7_75t_R
     - 4
     - 204
   * - buf4
     - BUFx4f_ASAP7_75t_R
     - 1
     - 51
   * - nand2
     - NAND2x1_ASAP7_75t_R
     - 3
     - 153
   * - nor2
     - NOR2x1_ASAP7_75t_R
     - 3
     - 153
   * - and2
     - AND2x2_ASAP7_75t_R
     - 2
     - 102
   * - or2
     - OR2x2_ASAP7_75t_R
     - 2
     - 102
   * - xor2
     - XOR2x1_ASAP7_75t_R
     - 1
     - 51
   * - xnor2
     - XNOR2x1_ASAP7_75t_R
     - 1
     - 51
   * - aoi21
     - AOI21x1_ASAP7_75t_R
     - 2
     - 102
   * - oai21
     - OAI21x1_ASAP7_75t_R
     - 2
     - 102
   * - aoi22
     - AOI22x1_ASAP7_75t_R
     - 1
     - 51
   * - oai22
     - OAI22x1_ASAP7_75t_R
     - 2
     - 102
   * - dff
     - SDFHx1_ASAP7_75t_R
     - 1
     - 51
   * - tielo
     - TIELOx1_ASAP7_75t_R
     - 1
     - 51
   * - tiehi
     - TIEHIx1_ASAP7_75t_R
     - 1
     - 51

Together they take 164.3 um2, 1.35% of the standard-cell area with taps and
fill aside. The clusters lie on three staggered lines under the SRAM row, 11,
35 and 67 um above the core's south edge, with 16, 17 and 16 centres at a pitch
of 28.755 um (the middle line half a pitch over, its end centres 3 um inside
the core), and on two centres in the west zone 10 um from the core's west edge
at 85 and 105 um. The lines keep clear of the trunk band at the core's middle.
Every row site lies within 30 um (Manhattan) of a cluster's centre; the worst
is 28.2 um, in the rows between the write buffer and the mask buffer.

Each cluster's TIELO drives every input of its spares, the flop's D, SI, SE and
CLK included, and no spare output is connected. The TIEHI has no load and gives
an ECO a constant 1. A spare flop is therefore no sink of the clock tree and in
no scan chain. Instances are named ``spare_<cluster>_<kind>_<k>`` with clusters
``r0c00`` to ``r2c15`` on the lines and ``r3c00`` and ``r4c00`` in the west
zone, and each tie net ``spare_<cluster>_low``. AOI22, OAI22 and the scan flop
are padded like every other cell with five or more signal pins. The spares add
leakage only.

A metal-only ECO
~~~~~~~~~~~~~~~~

A change to the logic of ``vsu`` after tape-out is made as follows:

#. The change is written in the RTL and the testbench, kept as patches that
   make applies to copies, and the patched RTL is synthesized.
#. A change list names each new gate by function (a kind of the mix) and its
   connections to nets of the signed-off netlist or to new nets, and each
   existing input pin that moves to a new net.
#. ``make eco-final`` starts from the signed-off final layout, never
   rebuilding it. It takes the nearest free spare of each function, rewires
   it, and routes only the nets whose pins changed while every other net keeps
   its wires. Every cell keeps its master, place and orientation.
#. A new register takes a spare flop. Its reset goes through a spare gate
   ahead of D from the synchronized reset of its own domain, and its clock
   from the nearest leaf of the clock gate that the patched synthesis gives
   the register, or of the ungated tree. The stage refuses any other gate or
   domain. The flop is spliced into the nearest chain of its domain.
#. Touched pins keep 10 ps of hold at FF, with spare buffers where needed.
#. The base's finishing, GDS and view scripts end the stage, and ``make
   eco-signoff`` runs the whole sign-off of the configuration ``vsu_eco``
   (the locked limits of ``vsu`` and no cell added, removed, moved or
   resized, with the used spare flop excepted from the clock tree) and the own
   checks of ``vsu``.

The chip takes the new GDS, LEF and timing views of the block. The base layers,
the pins and the outline are those of the release.

The procedure was proved once on a rehearsal change that is not shipped: a
sticky AHB error flag in bit 3 of STATUS, which took one spare flop and six
spare gates (three NAND2, two NOR2 and an AND2) from four clusters near the
AHB slave. On the base of run |run| it reached SIGNOFF PASS as ``vsu_eco``
with no cell added, removed, moved or resized and 21 nets routed again (run
eco-rehearsal-b). Its GDS differs from the base's on M2 to M7 and V1 to V6
only, and its setup slack fell by 1.1 ps on the fabric reset path, whose
reset net the new flop's gate loads. The shipped views remain those of the
base.

Hand-off views
--------------

``make views`` writes the views from the routed database into the layout
folder's ``views``. None of them is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - ``vsu.gds``
     - the routed block with the standard cells merged; the SRAMs stay as
       their LEF abstracts, because the kit's fakerams have no drawn view
   * - ``vsu.lef``
     - outline, the signal pins on their edges and layers, the M9 supply pins,
       and obstructions over what the block uses on M1 to M9 (and on the
       threshold-voltage implants), with the reserved M6 and M7 tracks cut
       out
   * - ``vsu_SS.lib``, ``vsu_TT.lib``, ``vsu_FF.lib``
     - timing model of the functional mode at SS (0.63 V, 100 C), TT
       (0.70 V, 25 C) and FF (0.77 V, 0 C), each written in a session with
       that corner alone
   * - ``vsu.v``
     - the routed, scan-stitched netlist of ``vsu``, with tap cells and
       without fill and decap cells
   * - ``vsu.spef``
     - parasitics of the routed block, one extraction for every corner
   * - ``vsu_func.sdc``, ``vsu_shift.sdc``
     - the constraints of each mode as signed off, with the port budgets'
       reference pins written out, so they source no other file
   * - ``rule_report.txt``
     - the rule report of the layout, with its three counts and the place of
       each shape counted
   * - ``reserved_tracks.txt``
     - layer, direction, centre, width and spacing of each reserved track
   * - ``vsu_SS.figures`` and the like
     - area, leakage and clock arrivals of each corner, as tabled above

The Liberty models follow these conventions:

- Arcs are referenced to the ``core_clk`` and ``fabric_clk`` pins and include
  the tree's insertion delay. ``max_clock_tree_path`` and
  ``min_clock_tree_path`` give the tree's latest and earliest arrival, SRAM
  clock pins included.
- The models were written from constraints without a driver on the inputs, so
  no driving cell is counted into their arcs, and the chip's own clock driver
  counts once, in the chip's timing.
- The setup and hold arcs include the block's 5% derates. The clock-to-output
  and combinational arcs do not, so the chip must derate the block's cell
  delays like those of any other cell (0.95 early, 1.05 late) and must not
  derate checks.
- The area is the outline, 54,414.9 um2. The standard cells, taps and SRAMs
  inside cover 24,457.0 um2 on run |run| (12,210.2, 98.1 and 12,148.8 um2).
- The leakage is the block's at the corner, with the SRAMs' typical figure at
  every corner.
- The models are of the functional mode. Scan shift has no model and is timed
  with the block's shift constraints.

The SPEF is one for all corners because the kit has one set of RC rules. It is
the router's extraction, which differs from the sign-off command's net by net.
On ``desc_valid`` the router gave 6.52 fF against the sign-off command's
6.91 fF on run route-lanes2-c, 7.01 fF against 6.09 fF on run route-lanes2-e,
and 7.76 fF against 7.45 fF on run |run|.

Read-back of the views
----------------------

``make views-readback`` reads each view as the chip would take it and writes
its results under ``views/readback``. The checks of the sign-off command are
not repeated there. Results for the views of run |run|:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Read back
   * - LEF and GDS
     - Both 462.240 x 117.720 um with top cell ``vsu``. Every one of the
       1,460 signal pins has a GDS pin shape of the same rectangle on the same
       layer and its label inside it. The 46 M9 straps (23 a net) are the
       same in both, and each supply label lies on its own net. All 456
       reserved M6 and 1,802 reserved M7 tracks are open in the LEF.
   * - Liberty at SS and FF
     - Each model loads in OpenSTA inside a wrapper with the block's ports.
       With clocks at the pins, delays of 0 at the ports and the chip's
       derates, setup and hold slack at 18 ports (AXI4 address, data, valid
       and ready ports of the three managers, descriptor and completion,
       AHB-Lite address, data, ready, response and ``fabric_rst_n``) was
       compared with the flat routed netlist and SPEF. The model is at most
       0.1 ps more optimistic than the flat block at both corners, and 30 of
       the 36 figures of each corner agree within 1 ps. The rest are
       pessimistic, by up to 13.8 ps (SS) and 9.3 ps (FF), the most on hold
       of ``desc_data`` and ``ahb_hrdata``.
   * - SPEF
     - Read onto ``vsu.v`` in OpenSTA, it annotates every driver but 16
       adder carry outputs (``CON``) and the 1,530 outputs of free spare
       cells, which drive nothing.
   * - SDC
     - ``vsu_func.sdc`` and ``vsu_shift.sdc`` read in OpenSTA on ``vsu.v``
       with 0 warnings and 0 errors, each with both clocks. Reading the
       netlist itself warns once for the tap cells, which have no timing
       view.
   * - rule report
     - 0 clock trunk wires below M6 beyond pin access (all 104 trunk nets
       routed), 0 of the 42,795 listed cells without padding, 0 block shapes
       on reserved tracks

Each read-back was seen to fail once on a bad input made from the views of run
route-lanes2-e (release 1.0). The LEF with one pin moved by 1 um and the outline made 1.08 um taller
failed on both. The abstract as written, before the reserved tracks are cut
out, failed with 390 of the 456 M6 tracks and 406 of the 1,802 M7 tracks
blocked. The FF model compared with the flat block at SS failed, up to
333.2 ps optimistic. Constraints with an unknown port and an unknown pin failed
with three warnings. A copy of the routed layout with one M6 wire added on a
reserved track gave a rule report count of 1 at that place.

The four-lane derivative vsu_x4
-------------------------------

``vsu_x4`` is the same block with four lanes, for a die whose floorplan gives
each unit the larger outline. Its cell is also named ``vsu``, with the same
ports, clocks, modes, resets, scan chains and registers, so a die carries
one of the two levels, not both. Its figures come from run signoff-x4-a
(layout route-x4-h, commit 8c1e15c) and the views that ``make LEVEL=vsu_x4
views`` wrote from it, unless they name another run. Release 1.1 (commit
cbbb655) rebuilt the same layout from a clean checkout, and its sign-off
(run signoff-x4-b) gave the same figures.

What is the same as ``vsu``: the ports and their budgets, the pin order by
edge and the pin layers, the placement rules (N only, origin on 1.728 by
8.64 um, no copy abutting another), the supply pin pattern (M9 pairs of 1.6 um straps about 20.5 um
apart, VSS west of VDD), the reserved tracks (one M6 and one M7 track in four,
from 1.104 um, 32 nm wide), the 2.5% share of the supply for the block's
static drop, the clock and reset conventions, the 30 ps window at the port
registers, the scan conditions and the conventions of the timing models.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - ``vsu``
     - ``vsu_x4``
   * - die
     - 462.24 x 117.72 um, 54,414.9 um2
     - 479.628 x 122.04 um, 58,533.8 um2
   * - core, inset 1.08 um
     - 460.08 x 115.56 um
     - 477.468 x 119.88 um
   * - sixteen copies
     - 0.871 mm2
     - 0.937 mm2
   * - south pins: read manager 0, write, read manager 1 (x, um)
     - 29.42 to 218.65, 219.00 to 270.78, 271.12 to 460.38
     - 30.32 to 227.05, 227.42 to 281.00, 281.39 to 478.09
   * - north pins: descriptor, completion (x, um)
     - 221.05 to 267.90, 268.09 to 268.81
     - 229.45 to 278.08, 278.27 to 279.04
   * - west pins: AHB-Lite, clocks and resets, scan (y, um)
     - 1.36 to 54.59, 57.37 to 60.35, 63.66 to 115.86
     - 1.40 to 56.70, 59.53 to 62.51, 65.82 to 120.34
   * - M9 supply straps a net, left edges (um)
     - 23; VSS 1.28 + 20.56 k, VDD 3.88 + 20.56 k
     - 24; VSS 1.28 + 20.48 k, VDD 3.88 + 20.48 k (k = 0 to 23)
   * - M8 straps inside (centres, y um)
     - every 10 um, VSS 5.08 + 20 k, VDD 15.08 + 20 k
     - every 10 um, VSS 9.48 + 20 k, VDD 19.48 + 20 k
   * - reserved tracks
     - M6 456, M7 1,802
     - M6 473 (up to y = 121.936), M7 1,870 (up to x = 479.568)
   * - workload power at TT (estimate)
     - 124.0 mW, 177 mA a rail
     - 133.4 mW, 191 mA a rail at 0.70 V, about 7.9 mA for each of the 24 straps
       of a rail
   * - block's static IR drop
     - 1.97% VDD, 1.80% VSS (13.8, 12.6 mV)
     - 2.14% VDD (15.0 mV), 2.18% VSS (15.3 mV), both at
       ``u_wr_buf.g_half[1]``
   * - ``core_clk`` mean arrival at the registers, SS, TT, FF (ps)
     - 273.9, 222.9, 197.4
     - 259.9, 214.2, 191.3
   * - ``fabric_clk`` mean arrival, SS, TT, FF (ps)
     - 83.7, 65.7, 56.5
     - 70.6, 55.5, 47.7
   * - port registers from the ``core_clk`` mean at SS
     - at most 20.1 ps
     - at most 21.8 ps (253.1 to 281.7 ps over 1,716 registers)
   * - cells (synthesized, placed, routed)
     - 66,278, 74,076, 80,878, the 1,581 spare cells included
     - 78,789, 85,700, 92,747
   * - hold at FF, scan inputs
     - +8.7 ps (``scan_in[9]``)
     - worst hold +6.4 ps at FF (regfile data pins), so the scan inputs
       have at least that
   * - timing models
     - ``vsu_SS.lib`` and the like, area 54,414.9 um2
     - the same names in ``build/vsu_x4/views``, area 58,533.8 um2
   * - leakage at SS, TT and FF
     - 2.929, 2.514, 2.491 mW
     - 2.941, 2.514, 2.490 mW

The M8 straps of ``vsu_x4`` start 4.4 um higher than those of ``vsu``, so that
each net has two straps over the write buffer regfiles, which both draw
current in every cycle with four lanes. The LEF shows them as obstructions as
on ``vsu``.

``make LEVEL=vsu_x4 views-readback`` read the views of ``vsu_x4`` as above.
LEF and GDS are both 479.628 x 122.040 um with all 1,460 signal pins matched,
24 M9 straps a net, and all 473 reserved M6 and 1,870 reserved M7 tracks
open. The models are at most 0.1 ps more optimistic than the flat block at SS
and at FF, with 26 (SS) and 27 (FF) of the 36 figures within 1 ps and the rest
pessimistic by up to 20.1 ps (SS, hold of ``desc_data``) and 9.9 ps (FF).
The SPEF leaves 35 drivers unannotated and none partly (the 35 were not
listed by name; on ``vsu`` of release 1.0 they were 18 adder carry outputs
that drive nothing). Both
SDCs read with 0 warnings and 0 errors. The read-backs were not made to fail
again on bad inputs of this level; their failures on bad inputs are those
recorded above for ``vsu``.

The placement check passes on the views of ``vsu_x4`` under the same rule,
with all 1,460 signal pin shapes, 473 reserved M6 and 1,870 reserved M7 tracks
on track. Release 1.1 allowed FN copies of ``vsu_x4`` with chip routing over N
copies only, and named a core of 8,904 sites as the fix for the reserved M7
tracks of an FN copy, which land 20 nm from the nearest chip track. That
outline is not a fix. A width can move only the phase of the mirrored M7
tracks, while the M3 and M5 pins of any mirrored copy stay off track, as shown
above. The outline stays at 8,842 sites, and the routed trial of the wider one
(route-x4-i) is kept in the layout record of ``vsu_x4`` only as a record.

Estimates
---------

The kit's SRAM views are typical only, so these figures rest on them and are
estimates:

- the leakage of the models, of which the SRAMs give 2.45 mW at every corner,
- the workload's power, where each SRAM counts at the specification's figure
  (1.5 mW per 256x64, 1.2 mW per 128x64, 0.8 mW for the 256x32),
- the static IR drop, which follows that power,
- timing through the SRAMs inside the block, which sign-off derates by 10%
  on top of the 5% of the cells. No port path passes through an SRAM, so the
  models' port arcs do not rest on these views.

Open items
----------

- The views' parasitics are the router's extraction, which read the
  ``core_clk`` mean arrival 8.7 ps earlier at SS than the sign-off command's
  extraction on run route-lanes2-c.
- The sign-off command reads the ``core_clk`` mean at the port registers
  later than the views do, 303 ps against 272.9 ps at SS on run |run|; its
  own extraction and the driver that its constraints put on the clock pin
  account for about 19 ps of that on run route-lanes2-c, and the rest was
  not split on |run|.
- Scan shift and capture have no timing model.
