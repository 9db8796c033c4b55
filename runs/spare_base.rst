Spare base of vsu
=================

Release 1.3 puts 51 clusters of spare cells into the base layers of ``vsu``
(``flow/vsu/spares.tcl``, mix in ``flow/vsu/spare_mix.txt``) and closes the
layout again in the outline, floorplan, pins, grid and tree plan of release
1.0. The spares are created in the placement stage after scan stitching and
legalized with the design. Every later stage marks the spare gates and their
tie nets dont_touch again, since the DEF does not carry the mark. The spare
flops are left free.

Six working layouts led to the base. Each was built from the synthesis of
release 1.0 (the netlist is unchanged), and each later one started from the
stage that its fix changed.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Layout
     - Built
     - Found
   * - spare-a
     - whole flow, working tree of 2337991
     - Routed with 0 violations, setup and hold TNS 0 in the flow. Rule report
       10 pieces of trunk wiring below M6 (2.67 um); SRAM clock lead up to
       50.4 ps against 15 +/- 35 ps; sign-off hold at FF -2.6 ps from
       ``scan_in[1]`` to ``u_rd_port0.entry_address[65]`` (the sign-off
       command's timing and logic checks on this layout)
   * - spare-b
     - from routing, trunk groups of ``vsu_x4``
     - trunk wiring 2 pieces (1.21 um) on two nets; the ECO stage of spare-b's
       base failed on a bracket in the new SRAM trim and was rerun
   * - spare-c
     - from routing, with the nets that leave their windows routed again
       alone
     - rule report 0, 0, 0; SRAM lead -5.4 to 39.0 ps after two trims
   * - spare-d
     - from the ECO stage, with the scan input margin
     - 10 hold cells on SI pins behind the scan inputs, least hold slack there
       12.4 ps in the flow; the sign-off command's slack check passed all 36
       items. A clean ``make signoff`` of its commit (signoff-h) rebuilt it
       to the same sums and failed the clocks check on one leaf net (Clock
       leaf slew, below)
   * - spare-e
     - from the ECO stage, the chained leaf split by a buffer
     - the two new leaf nets were routed as chains too; insertion 376.2 ps
       and skew 87.2 ps, over the limits of 350 and 80 ps. Not adopted
   * - spare-f
     - from the ECO stage, chained clock leaves routed again
     - the leaf's far sink at 0.41 kohm; insertion 323.1 ps, skew 34.1 ps,
       SRAM lead -5.4 to 39.0 ps, rule report 0, 0, 0, spare check passing.
       Its final DEF and netlist give the sums of release 1.3

Placement
---------

Placement with the spares kept the slack of release 1.2 (+38.5 ps at the end
of placement, TNS 0). The 1,581 spare cells came on top of the 72,495 placed
cells of release 1.0, and legalization moved the cells under the clusters by
0.2 um on average, as before. The cluster lines at 11, 35 and 67 um above the
core's south edge stay out of the trunk band (57 to 63 um). The SRAM clock
buffers, 5 um under the macros, stand at 69.7 um, a row above the cells of the
north line's clusters, and kept their planned rows.

Trunk wiring
------------

On spare-a the rule report found the trunk net of the lane clock gates
(``core_clock_trunk_east``) on M5 beside the pin window of a leaf buffer of
another trunk net in its routing group. The groups of release 1.0 keep the
windows of one group apart, but a trunk may still run through another
member's open window. ``vsu_x4`` met the same fault in release 1.1 and fixed
it with groups in which no member's windows lie within the reach of another's
pins, so ``flow/vsu/route.tcl`` now reads the trunk script of ``vsu_x4``.

That left two nets whose own pins lie 0.6 um apart, the output of the lane 1
clock gate with its first buffer, and a tree buffer with the leaf buffer
beside it: their windows overlap, and the router joined the pins on M5 and M3.
``flow/vsu/trunk_retry.tcl`` reads the rule report on a DEF of the routed
trunks and routes each such net again alone, with windows of 0.2 um, so that
the pins are joined over M6 or M7. Both nets then routed with no wiring below
M6, at 0.86 and 18.5 um against 0.81 and 18.3 um before.

SRAM clock lead
---------------

On spare-a the register mean latency rose from 302.0 ps (signoff-g) to 312.1
ps while the SRAM clock pins kept theirs, so the earliest SRAM,
``u_stream_buf1.g_bank[0].g_part[2]``, led by 50.4 ps. The rib balance adds
whole delay cells of about 19 ps to every rib more than 10 ps early, and on
this placement it added a second cell to two ribs that had come out 10.4 and
12.6 ps early. The ECO stage of the base now reads the SRAM clock arrivals on
the extracted routes and gives an SRAM clock buffer that leads by more than
40 ps the RVT flavour of its cell, which keeps the footprint and the wires.
On spare-c two buffers changed (leads of 49.5 and 51.2 ps in the flow), and
the own check read -5.4 to 39.0 ps.

Scan input hold
---------------

The scan inputs carried the least hold margin of release 1.2 (+4.4 ps at FF).
On spare-a the sign-off command read -2.6 ps from ``scan_in[1]`` to the SI of
``u_rd_port0.entry_address[65]`` where the flow read +0.6 ps, so the flow's
hold repair (5 ps margin in the ECO rounds) left nothing. The ECO stage of the
base now takes the SI pins behind every scan input, through the port and hold
buffers, and puts a hold cell ahead of each one with less than 12 ps in the
flow, in the same round as the other hold repair. On spare-d ten pins took a
cell, and the least slack behind the scan inputs was 12.4 ps in the flow.

Clock figures
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Own clock check at SS
     - signoff-g
     - spare-a
     - spare-c
     - spare-d
   * - insertion, latest sink
     - 322.8 ps
     - 322.6 ps
     - 335.5 ps
     - 335.5 ps
   * - register mean
     - 302.0 ps
     - 312.1 ps
     - 312.0 ps
     - 312.0 ps
   * - skew over the registers
     - 39.3 ps
     - 32.6 ps
     - 46.6 ps
     - 46.6 ps
   * - SRAM lead
     - -12.0 to +41.5 ps
     - -3.5 to +50.4 ps
     - -5.4 to +39.0 ps
     - -5.4 to +39.0 ps

The insertion delay grew by 12.9 ps on spare-c. The latest sink,
``u_stream_buf1.window[218]``, sees 18.7 ps of wire delay from its leaf buffer
where spare-a had 2.9 ps: its leaf net (45 sinks, 69 um of M2 to M5) was
routed with that flop at the end of a long run, though its length barely
changed. This is the router's choice on the new trunk routes and was left as
it is; insertion and skew stay within 350 and 80 ps.

Clock leaf slew
---------------

Run signoff-h, a clean ``make signoff`` at commit 690a1d3, rebuilt spare-d to
its sums and failed one check of the sign-off command: clock slew 75.0 ps at
TT against a limit of 60 ps at ``u_stream_buf1.window[218]/CLK`` and 18 more
sinks of the leaf net ``clknet_leaf_12_core_clock_trunk_east_east_west``. The
router had run 35 of the net's 45 sinks in one chain through their pin vias,
51 resistors and 1.66 kohm deep, where spare-a gave the same net 0.49 kohm.
This is the same net whose far sink set the insertion delay of spare-c and
spare-d (above). Every other check of signoff-h passed.

Splitting the leaf with a buffer (spare-e) left both new nets chained as well
and raised the insertion delay to 376.2 ps. The ECO stage of the base now
reads, after extraction, every clock leaf net that drives register clock pins
(not a clock gate's, and without the trunks' rule) and has a sink more than
12 ps of wire delay from its driver, destroys its wires and routes it again in
the same round as the other repairs. On spare-f this took the one net, whose
far sink then stood at 0.41 kohm, and the insertion delay fell to 323.1 ps
with 34.1 ps of skew.

Setup margin
------------

The worst setup path of both releases is the 1 ns max delay from
``fabric_rst_n`` to the first flop of the fabric reset's synchronizer into the
core domain. Its input budget counts from the fabric clock's arrival at the
block's fabric registers, so a later fabric tree leaves the path less time.
Release 1.2 was built again from a clean checkout of its commit 5e02bad (to
the sums of release 1.0) and its slack read by the sign-off command's slack
check alone, beside run signoff-i:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - At SS
     - release 1.2
     - release 1.3 (signoff-i)
   * - fabric clock at the reference register
     - 86.5 ps, ``shadow[17]``
     - 102.2 ps, ``shadow[44]``
   * - tree buffers to it
     - root, a level of two, leaf of 21 sinks
     - root, ``clkbuf_0``, a level of four, leaf of 11 sinks
   * - data path, setup time
     - 56.7 ps, 34.4 ps
     - 56.9 ps, 32.8 ps
   * - slack
     - +22.5 ps
     - +8.1 ps

The tree builder made the fabric tree one level deeper on the placement with
the spare cells. The 149 fabric scan flops of the AHB slave lie 13 to 32 um
above the core's south edge, between the cluster lines at 11 and 35 um, with
clusters r0c00 to r1c01 along their edges; why the builder chose the deeper
tree on that placement was not traced further. The deeper tree costs the
path 15.7 ps, of which 1.6 ps come back in setup time. The views of release 1.3 carry the later fabric clock (83.7 ps mean at
SS against 69.5 ps), so a chip that times the block with them sees it. The
same rebuild (run release-1.2-slack) gave a LEF whose text up to the
obstructions, every pin included, is byte for byte that of release 1.3, and
the same list of reserved tracks. The
path still meets its budget, and no further work was spent on it.

Sign-off of the base
--------------------

Run signoff-i, ``make signoff`` from a clean checkout of commit e9ebd86 with an
empty build folder, rebuilt spare-f to its sums and passed:

.. code-block:: text

   PASS release_sums: 6_final.def and 6_final.v of vsu equal those of release 1.3
   PASS  slack        36 of 36 items passed, 590 s
   PASS  clocks       16 of 16 items passed, 2603 s
   PASS  drc          3 of 3 items passed, 2996 s
   SIGNOFF PASS vsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   spare-check      PASS     spare_cover        worst row site at (230.931, 81.675) is 28.22 um from cluster r2c08 at (245.23, 67.76), 2,356,970 sites in 459 rows (limit 30 um)

The clock slew that failed signoff-h read 31.1 ps at TT, at
``u_stream_buf1.held_data[126]``, against the limit of 60 ps. The table
compares the release base with signoff-g, the sign-off of release 1.2 on the
layout of release 1.0. Timing, power, IR drop and DRC are the sign-off
command's figures, insertion, skew, SRAM lead, SLVT share and utilization
those of the own checks, and leakage that of the timing views at each corner
(``make views``; for release 1.2 the views of route-lanes2-e, whose layout
signoff-g rebuilt).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - signoff-g (release 1.2)
     - signoff-i (release 1.3)
   * - cells placed, routed (taps aside)
     - 72,495, 78,988
     - 74,076, 80,878
   * - standard-cell area
     - 12,018.3 um2
     - 12,210.2 um2, of which 164.3 um2 spares
   * - utilization at the floorplan
     - 45.78%
     - 45.78%
   * - wire length
     - 644,170 um
     - 649,829 um
   * - setup slack, SS
     - +22.5 ps, ``fabric_rst_n`` to the fabric reset synchronizer
     - +8.1 ps, the same path
   * - hold slack, FF
     - +4.4 ps at ``scan_in[2]``
     - +8.7 ps at ``scan_in[9]``
   * - insertion, register mean at SS
     - 322.8 ps, 302.0 ps
     - 323.1 ps, 312.0 ps
   * - skew over the registers
     - 39.3 ps
     - 34.1 ps
   * - SRAM lead
     - 10.3 ps mean, -12.0 to +41.5 ps
     - 10.0 ps mean, -5.4 to +39.0 ps
   * - SLVT share
     - 4.3% of 78,988 cells
     - 5.3% of 80,878 cells
   * - static IR drop, VDD and VSS
     - 1.97% (13.8 mV), 1.80% (12.6 mV)
     - 1.97% (13.8 mV), 1.80% (12.6 mV)
   * - workload power at TT
     - 123.88 mW
     - 124.04 mW (2.52 mW leakage in the power check)
   * - leakage at SS, TT, FF (views)
     - 2.875, 2.506, 2.486 mW
     - 2.929, 2.514, 2.491 mW
   * - DRC draw of the sign-off run
     - 113 of 564 windows, 0 judged markers
     - 113 of 564 windows, 0 judged markers, 46,335 stock markers
   * - DRC with six more seeds
     - 302 of 564 windows, 0 judged markers (release 1.0 GDS)
     - 300 of 564 windows, 0 judged markers

The cells grew by the 1,581 spares and 309 other cells, among them the ten
hold cells that the ECO round puts behind the scan inputs (``eco: round 1, 1
clock leaves routed again, 10 hold cells by hand``). The SLVT share rose by
one point and stays far under 35%. The IR drop is the same to the tenth of a
millivolt, with its worst point at the write buffer regfile in both. Leakage
rose by 0.054 mW at SS and 0.008 mW at TT, and the workload power by
0.16 mW.
