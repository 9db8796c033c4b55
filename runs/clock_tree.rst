Clock tree and routing
======================

The tree follows the plan: a root at the west port, repeaters to the centre,
a balanced binary split of the sinks by x along the core's centre line on M6,
eight ribs on M7 and a local tree under each rib. The SRAM clock pins are set
aside while the local trees are built and hang afterwards on the rib over them
through one buffer, so the SRAMs are clocked ahead of their registers. Three
runs on the two-lane RTL led to the present tree. Figures are at SS with the
flow's extracted parasitics; hold is also given at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock gates hang on
     - Latency at SS
     - Setup WNS
     - Hold WNS at FF
     - Router markers
   * - route-lanes2-a
     - a leaf of the rib's tree
     - 208 to 438 ps
     - met
     - met
     - 0
   * - route-lanes2-b
     - the rib net
     - 219 to 350 ps
     - +9.9 ps
     - +9.5 ps
     - 0
   * - route-lanes2-c
     - the trunk two levels above the rib
     - 221 to 328 ps
     - +21.6 ps
     - +6.7 ps
     - 0

In the first run the latest sinks were the lanes' data registers behind their
clock gates (``g_lane[1].u_lane.s4_result_exp[5]`` at 438 ps): a gate sat on a
leaf of the local tree, and its own delay and the tree behind it came on top of
the rib's full depth. Hanging the gate on the rib took the latest arrival to
350 ps, and hanging it two trunk levels higher (the trunk stages invert, so two
levels keep the phase) to 328 ps, where the latest sinks are ordinary window
registers of stream buffer 0.

The latency column comes from the router's clock latency report, which takes
the earliest pin with the early derate and the latest pin with the late one.
For route-lanes2-c that spread is 106 ps, from an SRAM clock pin at 221 ps to
a window register of stream buffer 0 at 328 ps, and it holds the OCV derate as
well as the tree. The same SRAM pin arrives at 266 ps with the late derate.

The second run also showed the cost of placing without setup repair: 83.8 ps
and 31 ns of total negative slack after placement, on the issue decision of the
sequencer, which fans out to the enables of the current group and of the
pending queue. Setup repair after global placement took the placed slack to
+38.5 ps with no failing endpoint. Not run in these records: the full sign-off,
whose verdict is in the sign-off record.

Clock report
------------

The project's clock report (``scripts/clock_report.tcl``, ``make
clock-report``) measures every ``core_clk`` sink with the late derate, on
parasitics extracted from the routed layout. It keeps the SRAM clock pins apart
from the register clock pins and gives three verdicts against the Gila-VSU
specification (sections Clock tree and SRAM clocks): insertion delay, skew over
the register clock pins and the lead of every SRAM clock pin over the mean
register latency. It was run on a copy of the final DEF of route-lanes2-c
taken while that layout was still in the build folder, with the working tree
after 4e7adf2:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-lanes2-c
     - Limit
     - Verdict
   * - insertion delay, latest sink
     - 327.6 ps
     - 350 ps
     - PASS
   * - skew over 16,295 register clock pins
     - 34.9 ps
     - 80 ps
     - PASS
   * - SRAM clock lead over the register mean, 21 pins
     - 14.8 ps mean, -8.8 to +43.6 ps
     - 15 +/- 35 ps
     - PASS
   * - spread over all sinks, SRAMs included
     - 62.0 ps
     - none
     -

The SRAMs are clocked less far ahead than the tree's construction suggests.
Against the registers of their own rib they lead by 35 to 42 ps on two ribs,
which carry five of the SRAMs of stream buffer 1, and by -3 to +12 ps on the
others.
The earlier report gave 62.0 ps as the skew over all sinks, which is the spread
with the SRAMs included, and the registers alone span 34.9 ps.

The check was seen to fail on a bad input. A copy of the same DEF had the 140
clock cells of the east end of the trunk swapped to RVT: the trunk inverters
of that branch and of its two ribs, the local trees under both ribs and the
SRAM clock buffers on the last rib. The pin shapes are the same at every
threshold voltage, so the routing stays whole and is extracted as usual. The
report failed all three verdicts and exited with status 1::

   FAIL clock_insertion: insertion delay 388.2 ps max, 321.2 ps register mean on core_clk at SS (limit 350 ps)
   FAIL clock_skew: skew 95.7 ps over 16295 registers on core_clk at SS (limit 80 ps)
   FAIL clock_sram_lead: SRAM clock lead over the register mean 20.4 ps mean, -31.5 ps at u_stream_buf1.g_bank\[1\].g_part\[3\].u_sram.u_macro/clk to 50.0 ps at u_stream_buf1.g_bank\[0\].g_part\[2\].u_sram.u_macro/clk over 21 pins on core_clk at SS (15 +/- 35 ps)

A copy in which one SRAM clock pin and one register clock pin were moved onto a
trunk net without new wires stopped at extraction, since the nets' metal no
longer reached their pins, and the target reported ``FAIL clock_tree: no
verdict``. Not checked here: the lead at TT and FF, and the hold slack of the
SRAM inputs, which the sign-off timing covers.

