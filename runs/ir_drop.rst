Static IR drop
==============

The whole sign-off run of route-lanes2-c (commit b28cff4) measured 3.07% of
static drop on both rails against the limit of 2.5%, 21.5 mV on VDD, with the
worst point on the write buffer regfile ``u_wr_buf.g_half[0]`` at the north
centre. The analysis feeds each rail over its M9 pin shapes and runs at TT,
0.70 V, with the workload's power and the specification's macro powers, which
rest on typical-only views and make the figure an estimate.

Cause
-----

The drop map of that run (the sign-off command's voltage and current files)
showed the cells below 10 mV everywhere, and the three centre macros highest:
21.5 mV at ``u_wr_buf.g_half[0]``, 12.1 mV at ``u_wr_buf.g_half[1]`` and
10.0 mV at ``u_mask_buf``. The regfile draws 6.8 mW, 9.7 mA at 0.70 V, and its
current came in through the two VDD M8 straps over it from the M9 pairs at
x = 210 um and x = 252 um, 41 um apart. The largest currents near it, about
4 mA, ran along those M8 straps over 12 to 14 um between the M9 pair and the
first M5 stacks over the macro. M8 is 1.6 um wide at the same 0.4 ohm a square
as M9 in the sign-off extraction, so each such stretch is about 3 ohm and
accounts for more than half of the drop. The M5 straps over the macro, the
M5-to-M8 stacks and the macro's M4 pins carried the rest.

Fix
---

``flow/vsu/power.tcl`` stands the M9 pairs about 20 um apart (23 pairs in
place of 12), which halves the M8 stretch and the current each stretch
carries. M9 carries nothing but supply, so no signal or clock track changes,
and the stacks between M5 and M8, whose pads sit on free M6 and M7 tracks, are
the same. The M8 strap pitch and the M5 straps were left as they were, since
denser M8 would add stacks and take trunk tracks.

Result
------

The sign-off command's ir check on the final layout of route-lanes2-d (commit
2b2d509), run alone with ``--only ir``:

.. code-block:: text

   drop/VDD  pass  1.9696 % (at most 2.5), 13.8 mV at u_wr_buf.g_half[0].u_sram.u_macro (225.124, 99.984)
   drop/VSS  pass  1.7969 % (at most 2.5), 12.6 mV at u_wr_buf.g_half[0].u_sram.u_macro (225.124, 99.6)

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Rail
     - route-lanes2-c (M9 pairs 41 um apart)
     - route-lanes2-d (M9 pairs 20 um apart)
   * - VDD drop
     - 3.07%, 21.5 mV
     - 1.97%, 13.8 mV
   * - VSS rise
     - 3.07%
     - 1.80%, 12.6 mV
   * - worst point
     - ``u_wr_buf.g_half[0]``
     - ``u_wr_buf.g_half[0]``, then ``u_wr_buf.g_half[1]`` at 11.1 mV
       (VDD)

Both rails now meet the aim of about 2.25%. The drop still peaks at the write
buffer regfile, so a larger macro power there would find the M5 straps over
it next. The same check failed its pending item on this run, since the row
for the drop was still listed; the row was then removed.
