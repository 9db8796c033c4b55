Lane count
==========

The plan sizes the unit at about 50,000 placed cells with four lanes and lets
the lane count fall to two after trial synthesis. The whole unit was
synthesized from the frozen RTL with scan-ready flops and placed at both
counts. The 4-lane netlist is built from a copy of the package with ``LANES``
set to 4 (``make LANES=4 BUILD=build/lanes4 synth place``), so the RTL itself
is not changed.

.. list-table::
   :header-rows: 1

   * - Run
     - ``LANES``
     - Cells after synthesis
     - Flops
     - Cells placed
     - Cell area placed
     - WNS placed
     - TNS placed
   * - place-lanes4-b
     - 4
     - 78,789
     - 17,801
     - 85,766
     - 25,398 um2
     - +40.4 ps
     - 0
   * - route-lanes2-c, placement
     - 2
     - 66,278
     - 16,450
     - 72,495
     - 23,646 um2
     - +38.5 ps
     - 0

Cells after synthesis do not count the 19 macros. Cell area is the placed area
of cells, taps and macros as the placer reports it. Slack is taken at SS with
ideal clocks and placement parasitics, and both runs repair setup after global
placement. place-lanes4-b ran on the working tree after commit 4e7adf2, whose
uncommitted files added the ``LANES`` and ``BUILD`` make variables and the unit
counts. It was placed in the frozen outline of the 2-lane unit (core 460.08 x
115.56 um), where it starts at 49.3% utilization against 45.8% for two lanes,
and the placement met timing without a failing endpoint.

A second 4-lane placement, place-lanes4-c, sized its own outline from the
netlist at 46% starting utilization with the floorplan script of commit
4ca9c5a. Its core came out at 477.5 x 119.3 um inside a die of 479.63 x
122.04 um, 7.6% more die area than the frozen one, and it placed 85,700 cells
at +32.3 ps. Four lanes therefore also fit the frozen outline.

Cells by unit
-------------

The synthesis netlist is flat, so the cells were counted by unit in a second
synthesis of the same sources that keeps every module but optimizes across
their borders (``make unit-counts``, runs units-lanes2 and units-lanes4). Its
totals equal those of the flat netlists above, cell for cell and flop for flop.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, 2 lanes
     - Flops, 2 lanes
     - Cells, 4 lanes
     - Flops, 4 lanes
   * - read ports (2)
     - 12,223
     - 4,080
     - 12,179
     - 4,080
   * - stream buffers (2)
     - 12,642
     - 3,308
     - 14,349
     - 3,456
   * - lanes
     - 10,197
     - 1,140
     - 20,346
     - 2,280
   * - sequencer
     - 6,418
     - 1,570
     - 6,341
     - 1,572
   * - descriptor queue
     - 4,321
     - 1,301
     - 4,275
     - 1,301
   * - control bit vector streamer, buffer and pipe
     - 3,879
     - 1,213
     - 4,205
     - 1,274
   * - read streamers (2)
     - 3,768
     - 1,104
     - 3,816
     - 1,104
   * - write planner
     - 3,734
     - 1,384
     - 3,742
     - 1,384
   * - write buffer and gather
     - 2,471
     - 788
     - 2,476
     - 788
   * - completion
     - 1,825
     - 257
     - 1,868
     - 257
   * - AHB-Lite registers, crossings and synchronizers
     - 801
     - 305
     - 810
     - 305
   * - top level
     - 3,999
     - 0
     - 4,382
     - 0
   * - total
     - 66,278
     - 16,450
     - 78,789
     - 17,801

Four lanes add 12,511 cells after synthesis and 13,271 as placed, about 6,300
and 6,600 per lane. A lane holds about 5,100 cells and 570 flops. The rest of
the growth lies in the stream buffers' windows and rotators (1,707 cells), the
control bit vector path (326) and the top level's own logic (383).
The read ports, the sequencer, the queues and the write side do not change
beyond the noise of optimization.

Two lanes lie nearer 50,000, so ``LANES`` is 2 and the throughput goal follows
(1.8 results per cycle). Four lanes would add about 13,000 placed cells for
twice the peak. The unit stays far over the planned count with either value,
because most of it lies in the read ports, stream buffers, sequencer and
queues, which do not scale with the lanes.

These rows replace two earlier ones. place-lanes4 (84,883 cells placed,
-40.6 ps) came from a netlist synthesized before the read side and the
sequencer were committed and was placed without slew repair. place-lanes2-a
(72,568 cells placed, -60.7 ps) was placed without setup repair. The run index
keeps both.

After the change the workload run of the bench measured 1.96 results per
cycle (lane efficiency 0.98) and every bench run passed. Not run for four
lanes: clock tree, routing, equivalence of the netlist with the RTL and the
bench. The synthesis run's own proof from the read design to the netlist
passed.
