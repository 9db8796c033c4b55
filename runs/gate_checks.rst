SRAM input lead
===============

The SRAM clock pins hang on the ``core_clk`` ribs through one buffer under
each macro, and are clocked ahead of the registers so that the 50 ps of hold
at the fakeram inputs is met. The clock report judges the lead of each SRAM
clock pin over the mean of all register clock pins. The registers that launch
into an SRAM input can sit away from that mean, and the clock gates of release
1.4 move whole groups of them (buffer windows, mask staging, write gather
slots, skid and FIFO entries), so ``make sram-input-lead`` judges every such
register on its own.

For each macro input other than clock and supply pins,
``scripts/sram_input_lead.tcl`` walks the netlist back through combinational
cells to the registers that launch into it, and finds the macro clock pin that
checks the input from the Liberty view (``wclk`` or ``rclk`` for the
regfiles). The lead of each pair is the register clock latency minus that
SRAM clock pin latency, both taken as the clock report takes them: at SS, with
the late derate, on parasitics extracted from the routed layout or estimated
from placement before routing. Every pair of a register and a pin that it
reaches through at most three logic cells (buffers not counted) must lie in
15 +/- 35 ps, the window of the clock report. A register behind more logic
has its hold from the path itself (the sequencer's read pointers reach the
SRAM addresses through about 340 ps of logic, with 238 ps of hold slack at
SS) and is left to the timing checks; the check counts those pairs. Registers, SRAM clock pins and clock gates come from the
same walk of the tree as in the clock report, which also marks the registers
behind a clock gate. A missing DEF, a layout without a tree, no SRAM, no
launching register or a pin without an arrival gives FAIL.
``SRAM_LEAD_TOLERANCE_PS`` narrows the tolerance and can't widen it.

On a random sample of 214 of the 1,514 input pins of release 1.3, the
launching registers found by the walk were exactly the startpoints of the
timer's hold paths to each pin.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Layout
     - Clock report, lead over the mean
     - sram_input_lead, worst lead
     - Pairs outside the window
   * - release 1.3 ``vsu`` (release-1.3-base-vsu)
     - -5.4 to 39.0 ps, PASS
     - -20.7 ps, FAIL
     - 3 of 4,480, none gated
   * - release 1.3 ``vsu_x4`` (release-1.3-base-x4)
     - 5.8 to 32.7 ps, PASS
     - 48.6 ps, PASS
     - 0 of 4,644
   * - release 1.3 ``vsu``, one register delayed
     - -5.4 to 39.0 ps, PASS
     - 57.6 ps, FAIL
     - 4 of 4,480
   * - gated ``vsu``, route-gates-c
     - -0.2 to 48.5 ps, PASS
     - 98.3 ps, FAIL
     - 293 of 5,186, 256 of them from gated registers

Release 1.3 of ``vsu`` misses by 0.7 ps at three pairs, from
``u_sequencer.u_src1.next_read`` into address pins of ``u_stream_buf1``,
whose SRAM clock pins stand 44 ps apart. Those paths hold with large margin
in the sign-off timing, so the miss is of the window and not of hold. On the
gated layout route-gates-c the write gather slots reach the write data pins
of the write buffer regfile 98 ps after its write clock, since their gated
trees came out late (run record Clock gating of the register groups).

The check was seen to fail on a planted fault. In a copy of the final DEF of
release 1.3, the clock pin of ``u_stream_buf1.held_data[157]`` was routed
through one spare buffer (router markers 0). Its latency went from 292.1 ps
to 330.6 ps and its lead from 19.1 ps to 57.6 ps. The clock report still
passes all three verdicts, since the mean moved by less than 0.1 ps, and the
new check names the register::

   PASS clock_sram_lead: SRAM clock lead over the register mean 10.0 ps mean, -5.4 ps at u_stream_buf0.g_bank\[1\].g_part\[0\].u_sram.u_macro/clk to 39.0 ps at u_stream_buf1.g_bank\[0\].g_part\[2\].u_sram.u_macro/clk over 21 pins on core_clk at SS (15 +/- 35 ps)
   FAIL sram_input_lead: worst lead 57.6 ps at u_stream_buf1.g_bank\[0\].g_part\[2\].u_sram.u_macro/wd_in[29] from u_stream_buf1.held_data\[157\]$_DFFE_PP_/CLK, 4 of 4480 pairs outside 15 +/- 35 ps (3 of 1514 SRAM input pins, 3 of 3120 launching registers, 0 of them gated) on core_clk at SS

The change was made by the script below, run by the router with the
environment of the clock report and ``DELAY_REGISTER``, ``DELAY_CELLS=1`` and
``DELAYED_DEF`` set. The copy was then judged with::

   make clock-report sram-input-lead THREADS=4 CLOCK_DEF=<copy of the final DEF with the delayed clock>

.. code-block:: tcl

   source $::env(FLOW_DIR)/lib/flow.tcl
   set design_input $::env(CLOCK_DEF)
   source $::env(FLOW_DIR)/vsu/setup.tcl
   set block [ord::get_db_block]
   set register [$block findInst $::env(DELAY_REGISTER)]
   set clock_pin [$register findITerm CLK]
   set leaf [$clock_pin getNet]
   lassign [$register getLocation] x y

   # nearest spare buffers
   set spares {}
   foreach inst [$block getInsts] {
     if {![regexp {^spare_r\d+c\d+_buf_\d$} [$inst getName]]} continue
     lassign [$inst getLocation] spare_x spare_y
     lappend spares [list [expr {abs($spare_x - $x) + abs($spare_y - $y)}] $inst]
   }
   set spares [lsort -integer -index 0 $spares]

   # the register's clock through them, and new wires for the touched nets
   global_route -start_incremental
   set touched [list $leaf]
   set net $leaf
   $clock_pin disconnect
   for {set i 0} {$i < $::env(DELAY_CELLS)} {incr i} {
     set inst [lindex $spares $i 1]
     set input [$inst findITerm A]
     lappend touched [$input getNet]
     $input disconnect
     $input connect $net
     set net [odb::dbNet_create $block clock_delay_$i]
     $net setSigType CLOCK
     [$inst findITerm Y] connect $net
     lappend touched $net
   }
   $clock_pin connect $net
   foreach net [lsort -unique $touched] {
     if {[$net getWire] ne "NULL"} {
       odb::dbWire_destroy [$net getWire]
     }
   }
   global_route -end_incremental
   detailed_route -bottom_routing_layer M2 -top_routing_layer M7
   write_def $::env(DELAYED_DEF)

``make sram-input-lead`` also failed with its reason on a DEF path that does
not exist, on the floorplan DEF (no tree) and with
``SRAM_LEAD_TOLERANCE_PS=abc``.

Not checked
-----------

The check passes on release 1.3 of ``vsu_x4`` and fails on every ``vsu``
layout so far, that of release 1.3 included. The lead is judged at SS only, and the walk back from each pin
does not apply the case analysis of ``scan_en`` and ``test_mode``.

Port window
-----------

No own check of the port window was written. The sign-off command's clocks
check already judges every register on a port path, gated or not, against
the mean arrival of its clock at each corner, and the project does not repeat
a check that the sign-off command makes. Its bar on this kit is the larger of
5% of the period and 30 ps (50 ps for ``core_clk``, 125 ps for
``fabric_clk``), looser than the 30 ps that the integration notes give, and
the limits file has no key to tighten it. On release 1.3 that check read at
most 19.0 ps (SS), 11.8 ps (TT) and 10.3 ps (FF) for the 1,742 port registers
of ``core_clk`` and 2.0 ps for the 155 of ``fabric_clk``. The 30 ps of the
integration notes is therefore read from the sign-off figures, and not
enforced by a check of the project.
