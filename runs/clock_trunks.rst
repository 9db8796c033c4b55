Clock trunks on M6 and M7
=========================

The rule report of run route-lanes2-c (commit b28cff4) counted 37 pieces of
clock trunk wiring below M6 beyond pin access, 46.04 um in all on 10 of the 96
trunk nets. Unpadded cells and block shapes on reserved tracks were 0.

.. code-block:: text

   clock trunk wiring below M6 beyond pin access       37  46.04 um on 96 trunk nets, 96 of them routed
   trunk clknet_1_0__f_core_clock_trunk_east_west_west4485: M5 wire (249264 13104) (249288 19032) beyond pin access
   trunk core_clock_trunk_east4483: M4 wire (288609 60528) (290184 60552) beyond pin access

Cause
-----

The pieces were of two kinds. Twelve sat on one local tree net in the south
centre, where the router ran M5 for up to 6 um between leaf buffers in place
of M7. The rest were jogs of 13 nm to 1.6 um on M4 and M5 beside buffer pins,
where the router stepped down under a neighbour on the M6 track. Trunk wires
need the next track free on both sides, so only one M6 or M7 track in four can
take them between the reserved tracks, and leaf clock nets, which use M6 and
M7 too, had taken some of those by the time the router repaired the trunks.
M2 to M5 carry no such spacing and were the cheaper way round. One trunk net
(``core_clock_trunk_east4483``, which feeds the two lane clock gates besides
the next trunk stage) also had no trunk rule, since the rule counted a clock
gate as a sink; five of the pieces were on it.

Attempts
--------

Each attempt routed the trunks of route-lanes2-c's global-route database in a
pass of their own with every other net held, and M2 to M5 blocked over the
core except in windows around the trunk pins. The rule report then judged the
trunk wiring alone.

.. list-table::
   :header-rows: 1
   :widths: 14 46 14 26

   * - Attempt
     - Pin windows
     - Pieces below M6
     - Finding
   * - trunk-a
     - bounding box of each pin grown by 0.3 um, windows of all trunk nets
       open at once, gate net without the trunk rule
     - 8 (1.87 um)
     - jogs between the windows of neighbouring pins of two nets
   * - trunk-b
     - each pin shape grown by 0.35 um, all windows open at once, trunk rule
       on the gate net
     - 87 (23.6 um)
     - nets ran through other trunk nets' windows; the held trunks stayed
       unchanged while the rest routed, and a second router call took the
       rest from 205 violations to 0
   * - trunk-c
     - as trunk-b, in four groups of 63, 25, 5 and 3 nets whose windows do
       not touch, one routing pass a group
     - 0
     - adopted

Fix
---

``flow/vsu/trunks.tcl`` routes the trunks first in window groups, as in
trunk-c, and ``flow/vsu/route.tcl`` then routes the other nets around the
held trunks in up to three router calls. The ECO rounds hold every trunk whose
pins did not change. The kit's trunk rule now lets a clock gate's clock pin
pass the clock, so the gate net is a trunk net with the rule.

In run route-lanes2-d (commit 2b2d509) the trunk passes took 4 minutes, the
other nets routed with no violation in one call, and the rule report of the
final layout reads:

.. code-block:: text

   clock trunk wiring below M6 beyond pin access        0  0.00 um on 96 trunk nets, 96 of them routed
   listed cells without padding                        0  of 42601 listed cells
   block shapes on reserved tracks                     0  wires and vias 0, pins 0, grid 0; reserved tracks M6 456, M7 1802

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route-lanes2-c
     - route-lanes2-d
   * - trunk pieces below M6
     - 37 (46.04 um)
     - 0
   * - router violations after routing
     - 0
     - 0
   * - setup and hold WNS, router extraction (SS, FF)
     - not kept
     - +21.4 ps, +6.7 ps

The group reports of the trunk passes list wiring of earlier groups under the
blockages of later ones. Those are held wires seen by the later pass, not
violations of the final layout, which the router's own check after fill finds
clean.
