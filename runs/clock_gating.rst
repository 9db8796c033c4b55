Clock gating of the register groups
===================================

Release 1.4 puts RTL clock gates on register groups that load under one
condition, to cut the power of the workload. In release 1.3 the only clock
gates are the two of the lanes, ``g_lane[*].u_lane.u_clock_gate.u_icg``, and
every other register that holds its value does so through a multiplexer on
its D pin. This
record keeps the baseline of release 1.3 that the gated release is measured
against.

Baseline: release 1.3
---------------------

Two runs, each a clean ``make signoff`` of commit 2d2674d in a checkout of
its own:

- release-1.3-base-vsu: ``vsu``, in a clean checkout with an empty build
  folder. The rebuilt layout had the release sums
  (``PASS release_sums: 6_final.def and 6_final.v of vsu equal those of
  release 1.3``), and the sign-off command gave ``SIGNOFF PASS vsu: 29
  passed``; the own checks passed.
- release-1.3-base-x4: ``vsu_x4``, in a clean checkout with an empty build
  folder. The rebuilt layout had the release sums
  (``PASS release_sums: 6_final.def and 6_final.v of vsu_x4 equal those of
  release 1.1``), and the sign-off command gave ``SIGNOFF PASS vsu_x4: 29
  passed``. Its own checks of 2d2674d passed too, but ``make signoff`` ended
  in an error: by the time it reached them, other work had added a target
  ``sram-input-lead`` to the checkout's ``signoff/checks.mk`` (not part of
  2d2674d), and that check failed (worst lead 54.1 ps at an address pin of
  ``u_stream_buf1``).

Power and energy
~~~~~~~~~~~~~~~~

The sign-off command's power check of each run: the final netlist with its
parasitics at TT in the functional mode, on the activity of the netlist run
of the bench's ``test=workload`` (no cell delays, so no glitch power). The
clock, sequential, combinational and macro parts add up to the total, and
leakage is part of them. The macro part holds the ``power.macro_mw`` of
``signoff/*.limits.toml`` (1.5, 1.2 and 0.8 mW for each copy of the three
SRAMs) on top of their Liberty power. Cycles and results come from the
netlist run's ``activity/run.log``: ``FIGURE cycles`` is the span from the
first descriptor taken to the last completion, and the results are the
elements written that the bench checked. The energy covers the whole run
(``workload_ns``, with the time before the first descriptor and after the
last completion), and the energy per result is that energy over the elements
written.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - vsu, release-1.3-base-vsu
     - vsu_x4, release-1.3-base-x4
   * - total power (mW)
     - 124.04
     - 133.38
   * - clock (mW)
     - 9.51
     - 10.34
   * - sequential (mW)
     - 20.64
     - 23.33
   * - combinational (mW)
     - 7.35
     - 12.87
   * - macro (mW)
     - 86.53
     - 86.84
   * - leakage (mW)
     - 2.52
     - 2.51
   * - workload (ns)
     - 14,997
     - 7,975
   * - workload energy (nJ)
     - 1,860.2
     - 1,063.6
   * - workload cycles (FIGURE cycles)
     - 11,113
     - 5,734
   * - results (elements written)
     - 19,847
     - 19,912
   * - energy per result (pJ)
     - 93.7
     - 53.4

Power by unit
~~~~~~~~~~~~~

``vsu``, run release-1.3-base-vsu, from ``power/instances.tsv`` of the
sign-off folder, made by ``scripts/group_rates.py --table units`` (command
below). A unit is the first part of an instance name. The routed netlist
keeps unit names only on the flops, the two lane clock gates and the macros;
the synthesized logic, the repair buffers and the hold cells have flat names
(``_087381_``, ``rebuffer6711``, ``hold5066``). So the first power column is
in effect the unit's flops, and the logic column gives each unnamed cell to
the unit whose flops, clock gates or macros its output reaches through logic
alone; cells that reach several units, only ports or nothing (the spare
gates) have rows of their own. The clock tree is the 652 buffers and
inverters reached from ``core_clk`` and ``fabric_clk`` through buffers,
inverters and the lane clock gates: root, repeater, trunk and rib delay cells,
``clkbuf`` cells of the local trees (also behind the lane gates) and the 21
SRAM clock buffers. The two lane clock gates stay in their lanes, at 1.6 and
1.5 uW. The macros are apart, at their Liberty power; the sign-off command
adds 27.20 mW to them, which makes its total of 124.04 mW: 34.68 and 34.67
mW for the 8 SRAMs of stream buffers 0 and 1, 13.57 mW for the 2 of
``u_wr_buf`` and 3.62 mW for the one of ``u_mask_buf``.

.. list-table::
   :header-rows: 1
   :widths: 32 8 12 12 10 10

   * - Unit
     - Flops
     - Named in it (mW)
     - Logic by fan-out (mW)
     - Power (mW)
     - Flops' share
   * - u_stream_buf0
     - 1654
     - 2.098
     - 1.314
     - 3.413
     - 61 %
   * - u_rd_port1
     - 2248
     - 2.672
     - 0.310
     - 2.981
     - 90 %
   * - u_stream_buf1
     - 1654
     - 2.080
     - 0.754
     - 2.834
     - 73 %
   * - g_lane[1]
     - 570
     - 1.058
     - 1.531
     - 2.589
     - 41 %
   * - g_lane[0]
     - 570
     - 1.059
     - 1.518
     - 2.577
     - 41 %
   * - u_rd_port0
     - 1832
     - 2.183
     - 0.300
     - 2.483
     - 88 %
   * - u_sequencer
     - 1570
     - 1.865
     - 0.075
     - 1.940
     - 96 %
   * - u_wr_planner
     - 1384
     - 1.651
     - 0.090
     - 1.741
     - 95 %
   * - u_desc_queue
     - 1301
     - 1.548
     - 0.002
     - 1.550
     - 100 %
   * - u_wr_buf
     - 516
     - 0.576
     - 0.374
     - 0.950
     - 61 %
   * - u_wr_gather
     - 272
     - 0.533
     - 0.145
     - 0.678
     - 79 %
   * - u_mask_streamer
     - 557
     - 0.659
     - 0.002
     - 0.661
     - 100 %
   * - u_rd_streamer1
     - 552
     - 0.651
     - 0.008
     - 0.659
     - 99 %
   * - u_rd_streamer0
     - 552
     - 0.652
     - 0.005
     - 0.657
     - 99 %
   * - u_mask_buf
     - 397
     - 0.461
     - 0.036
     - 0.497
     - 93 %
   * - u_mask_pipe
     - 259
     - 0.331
     - 0.024
     - 0.356
     - 93 %
   * - u_cpl
     - 257
     - 0.308
     - 0.007
     - 0.316
     - 98 %
   * - u_cdc_shadow
     - 148
     - 0.177
     - 0.007
     - 0.184
     - 96 %
   * - u_ahb_regs
     - 149
     - 0.073
     - 0.006
     - 0.079
     - 93 %
   * - u_fabric_reset_to_core
     - 2
     - 0.002
     - 0.000
     - 0.002
     - 100 %
   * - u_enable_sync
     - 2
     - 0.002
     - 0.000
     - 0.002
     - 100 %
   * - u_core_reset_sync
     - 2
     - 0.002
     - 0.000
     - 0.002
     - 100 %
   * - u_core_reset_to_fabric
     - 2
     - 0.001
     - 0.000
     - 0.001
     - 100 %
   * - flops without a unit
     - 51
     - 0.000
     - -
     - 0.000
     - 100 %
   * - logic reaching several units (3621 cells)
     - -
     - -
     - 0.619
     - 0.619
     - -
   * - logic reaching only ports (2213 cells)
     - -
     - -
     - 0.224
     - 0.224
     - -
   * - logic reaching nothing (1530 cells)
     - -
     - -
     - 0.000
     - 0.000
     - -
   * - clock tree (652 cells)
     - -
     - 9.505
     - -
     - 9.505
     - -
   * - macros
     - -
     - 59.333
     - -
     - 59.333
     - -
   * - total
     - 16501
     - 89.484
     - 7.353
     - 96.837
     - 21 %

The flops take 20.64 mW, 21 % of the standard cells' and macros' Liberty
power; in most units they are nearly all of the unit's power. The clock tree
takes 9.51 mW and the logic 7.35 mW.

Register groups
~~~~~~~~~~~~~~~

``vsu``, run release-1.3-base-vsu. A group is the set of flops of one
register name without its last bit index (``u_stream_buf0.window[5]`` belongs
to ``u_stream_buf0.window``, ``u_desc_queue.entry[2][3]`` to
``u_desc_queue.entry[2]``); the table has every group of 16 flops or more
whose flops all load under an enable (Yosys's ``$_DFFE_``), 138 groups. Left
out, since they load on every cycle: ``u_wr_buf.strobe`` (512 flops),
``u_desc_queue.skid`` (256, 253 of them without enable) and
``u_sequencer.region_next`` (39). The power is that of the group's flops
alone, at TT.

The load rate is read from the netlist run's activity: for each flop the
script finds, in ``6_final.v``, the cell that drives its D pin (through
buffers and inverters) and takes the flop's own output (directly or through
buffers and inverters) with an even number of inversions from Q to D, so that
it holds and does not toggle. In an AND term (AO, AOI, AND, NAND cells) the
flop holds while the term's other input is high, in an OR term (OA, OAI, OR,
NOR) while it is low, so the load rate is 1 - duty or the duty of that input
pin in ``activity/activity.tcl``: the share of the run's cycles in which the
group loads, of ``fabric_clk`` cycles for ``u_ahb_regs.shadow``. A range
follows the mean where the flops differ. "N enable nets" counts the distinct
nets behind buffers and inverters that feed the selects, and "rates" the
distinct activities among them; duplicated enable logic gives several nets
with one rate. Where the flop's output enters two terms of its D cell, a term
has two selects, or the output reaches the D cell only through other logic, no
single enable was found: the row says so and gives those flops' mean output
toggle rate (transition density / 1e9, per ns, that is per core cycle), which
is a lower bound of their load rate. Both ``entry_poison`` groups of the
stream buffers have no single enable for any flop.

The table is generated by ``scripts/group_rates.py``, from the main
checkout, on the build of the run:

.. code-block:: text

   B=<build folder of the run>
   python3 scripts/group_rates.py --netlist $B/vsu/6_final.v \
     --activity $B/signoff/vsu/activity/activity.tcl \
     --power $B/signoff/vsu/power/instances.tsv
   (and with --table units for the table of the units)

.. list-table::
   :header-rows: 1
   :widths: 34 8 10 18 30

   * - Register group
     - Flops
     - Power (mW)
     - Load rate
     - Notes
   * - u_stream_buf1.window
     - 512
     - 0.640
     - 0.111
     - 2 enable nets (1 rate)
   * - u_stream_buf0.window
     - 512
     - 0.639
     - 0.119
     - 2 enable nets (1 rate)
   * - u_stream_buf0.entry_poison
     - 512
     - 0.620
     - toggle rate 0.000
     - no hold mux for 512 of 512 flops (output in 2 terms of AO332x1): their output toggles 0.000 per ns
   * - u_stream_buf0.held_data
     - 512
     - 0.620
     - 0.097 (0.096 to 0.098)
     - 2 enable nets (2 rates)
   * - u_stream_buf1.entry_poison
     - 512
     - 0.619
     - toggle rate 0.000
     - no hold mux for 512 of 512 flops (output in 2 terms of AO332x1; output not at the D cell AO21x1): their output toggles 0.000 per ns
   * - u_wr_planner.w_data_q
     - 512
     - 0.614
     - 0.119
     - 4 enable nets (1 rate); no hold mux for 1 of 512 flops (output not at the D cell AO21x1): their output toggles 0.058 per ns
   * - u_stream_buf1.held_data
     - 512
     - 0.611
     - 0.083 (0.080 to 0.086)
     - 5 enable nets (2 rates)
   * - u_wr_planner.b_fifo_address
     - 384
     - 0.456
     - 0.002 (0.0019 to 0.002)
     - 8 enable nets (2 rates); no hold mux for 1 of 384 flops (2 selects in the term of AO32x1): their output toggles 0.000 per ns
   * - u_rd_port0.pin_beat
     - 259
     - 0.341
     - 0.999
     - no hold mux for 6 of 259 flops (2 selects in the term of AO32x1): their output toggles 0.104 per ns
   * - u_rd_port1.pin_beat
     - 260
     - 0.340
     - 0.967
     - no hold mux for 6 of 260 flops (2 selects in the term of AO32x1): their output toggles 0.111 per ns
   * - u_wr_gather.write_mask
     - 128
     - 0.331
     - 0.949
     - 
   * - u_rd_port1.u_skid.entry[0]
     - 260
     - 0.302
     - 0.057
     - 
   * - u_rd_port1.u_skid.entry[1]
     - 260
     - 0.302
     - 0.057
     - 
   * - u_sequencer.current
     - 237
     - 0.302
     - 0.394 (0.0011 to 0.949)
     - 7 enable nets (5 rates); no hold mux for 16 of 237 flops (2 selects in the term of AO32x1, OA332x1; output not at the D cell AO21x1, AO331x1, OA331x1, OAI21x1): their output toggles 0.103 per ns
   * - u_desc_queue.entry[0]
     - 253
     - 0.301
     - 0.00027
     - 2 enable nets (1 rate)
   * - u_desc_queue.entry[1]
     - 253
     - 0.301
     - 0.00027
     - 2 enable nets (1 rate)
   * - u_desc_queue.entry[2]
     - 253
     - 0.301
     - 0.00027
     - 2 enable nets (1 rate); no hold mux for 1 of 253 flops (output not at the D cell AO21x1): their output toggles 0.000 per ns
   * - u_desc_queue.entry[3]
     - 253
     - 0.301
     - 0.00027
     - 
   * - u_rd_port0.u_skid.entry[0]
     - 259
     - 0.301
     - 0.060
     - 
   * - u_rd_port0.u_skid.entry[1]
     - 259
     - 0.301
     - 0.060
     - 
   * - u_rd_port0.u_skid.entry[2]
     - 259
     - 0.301
     - 0.059
     - no hold mux for 5 of 259 flops (output not at the D cell AO21x1): their output toggles 0.030 per ns
   * - u_rd_port0.u_skid.entry[3]
     - 259
     - 0.301
     - 0.059
     - 
   * - u_rd_port1.u_skid.entry[2]
     - 260
     - 0.301
     - 0.057
     - 
   * - u_rd_port1.u_skid.entry[3]
     - 260
     - 0.301
     - 0.057
     - 
   * - u_mask_buf.staged_data
     - 256
     - 0.289
     - 0.0051
     - 2 enable nets (1 rate)
   * - u_sequencer.staged
     - 237
     - 0.269
     - 0.0011
     - no hold mux for 15 of 237 flops (output not at the D cell AO21x1, AO331x1, OA331x1): their output toggles 0.00032 per ns
   * - u_wr_planner.block_address
     - 192
     - 0.228
     - 0.0039
     - 8 enable nets (2 rates); no hold mux for 6 of 192 flops (output not at the D cell AO21x1): their output toggles 0.000 per ns
   * - u_sequencer.pending[2]
     - 164
     - 0.198
     - 0.000
     - 2 enable nets (1 rate)
   * - u_sequencer.pending[3]
     - 164
     - 0.198
     - 0.000
     - 
   * - u_sequencer.pending[0]
     - 164
     - 0.188
     - 0.0011
     - no hold mux for 1 of 164 flops (2 selects in the term of AO332x1): their output toggles 0.00013 per ns
   * - u_sequencer.pending[1]
     - 164
     - 0.188
     - 0.00053
     - 
   * - u_wr_gather.write_data
     - 128
     - 0.177
     - 0.331 (0.330 to 0.332)
     - 4 enable nets (4 rates)
   * - u_cdc_shadow.core_hold
     - 137
     - 0.165
     - 0.050
     - 
   * - g_lane[1].u_lane.s3_magnitude
     - 77
     - 0.153
     - 0.949
     - no hold mux for 6 of 77 flops (2 selects in the term of AO32x1; output not at the D cell AO21x1, AO331x1): their output toggles 0.308 per ns; behind g_lane[1].u_lane.u_clock_gate.u_icg
   * - g_lane[1].u_lane.s4_magnitude
     - 77
     - 0.151
     - 0.949
     - behind g_lane[1].u_lane.u_clock_gate.u_icg
   * - g_lane[0].u_lane.s3_magnitude
     - 77
     - 0.150
     - 0.949
     - no hold mux for 1 of 77 flops (output not at the D cell AO331x1): their output toggles 0.197 per ns; behind g_lane[0].u_lane.u_clock_gate.u_icg
   * - g_lane[0].u_lane.s4_magnitude
     - 77
     - 0.148
     - 0.949
     - behind g_lane[0].u_lane.u_clock_gate.u_icg
   * - u_stream_buf0.operand
     - 64
     - 0.136
     - 0.950
     - 
   * - u_stream_buf1.operand
     - 64
     - 0.129
     - 0.884
     - 
   * - u_rd_port0.entry_address
     - 96
     - 0.114
     - 0.0091
     - 2 enable nets (1 rate)
   * - u_rd_port1.entry_address
     - 96
     - 0.114
     - 0.0097
     - 2 enable nets (1 rate)
   * - u_wr_planner.aw_address_q
     - 96
     - 0.114
     - 0.0089
     - 2 enable nets (1 rate)
   * - g_lane[0].u_lane.s2_addend
     - 76
     - 0.108
     - 0.949
     - no hold mux for 3 of 76 flops (output not at the D cell AO331x1): their output toggles 0.081 per ns; behind g_lane[0].u_lane.u_clock_gate.u_icg
   * - g_lane[1].u_lane.s2_addend
     - 76
     - 0.108
     - 0.949
     - no hold mux for 12 of 76 flops (output not at the D cell AO21x1, AO331x1): their output toggles 0.122 per ns; behind g_lane[1].u_lane.u_clock_gate.u_icg
   * - g_lane[1].u_lane.s2_product
     - 48
     - 0.105
     - 0.949
     - no hold mux for 1 of 48 flops (output not at the D cell AO331x1): their output toggles 0.473 per ns; behind g_lane[1].u_lane.u_clock_gate.u_icg
   * - g_lane[0].u_lane.s2_product
     - 48
     - 0.104
     - 0.949
     - no hold mux for 1 of 48 flops (output not at the D cell AO331x1): their output toggles 0.467 per ns; behind g_lane[0].u_lane.u_clock_gate.u_icg
   * - u_mask_streamer.u_queue.entry[0]
     - 74
     - 0.088
     - 0.0002
     - 
   * - u_mask_streamer.u_queue.entry[1]
     - 74
     - 0.088
     - 0.0002
     - 
   * - u_mask_streamer.u_queue.entry[2]
     - 74
     - 0.088
     - 0.0002
     - 
   * - u_mask_streamer.u_queue.entry[3]
     - 74
     - 0.087
     - 0.0002
     - 
   * - u_rd_streamer0.u_queue.entry[0]
     - 72
     - 0.086
     - 0.00027
     - 
   * - u_rd_streamer0.u_queue.entry[1]
     - 72
     - 0.085
     - 0.00027
     - 
   * - u_rd_streamer0.u_queue.entry[2]
     - 72
     - 0.085
     - 0.00027
     - 
   * - u_rd_streamer0.u_queue.entry[3]
     - 72
     - 0.085
     - 0.00027
     - 
   * - u_rd_streamer1.u_queue.entry[0]
     - 72
     - 0.085
     - 0.00027
     - 
   * - u_rd_streamer1.u_queue.entry[1]
     - 72
     - 0.085
     - 0.0002
     - 
   * - u_rd_streamer1.u_queue.entry[2]
     - 72
     - 0.085
     - 0.0002
     - 
   * - u_rd_streamer1.u_queue.entry[3]
     - 72
     - 0.085
     - 0.0002
     - 
   * - u_cpl.tag_number
     - 64
     - 0.077
     - 0.00027
     - 4 enable nets (1 rate)
   * - u_wr_planner.w_strobe_q
     - 64
     - 0.075
     - 0.120
     - 4 enable nets (1 rate)
   * - u_mask_buf.window
     - 64
     - 0.072
     - 0.020
     - 2 enable nets (2 rates)
   * - g_lane[1].u_lane.s1_slice_mid
     - 32
     - 0.070
     - 0.949
     - no hold mux for 11 of 32 flops (output not at the D cell AO21x1, AO32x1, AO331x1): their output toggles 0.442 per ns; behind g_lane[1].u_lane.u_clock_gate.u_icg
   * - g_lane[0].u_lane.s1_slice_low
     - 32
     - 0.069
     - 0.949
     - no hold mux for 12 of 32 flops (output not at the D cell AO21x1, AO331x1): their output toggles 0.450 per ns; behind g_lane[0].u_lane.u_clock_gate.u_icg
   * - g_lane[0].u_lane.s1_slice_high
     - 32
     - 0.068
     - 0.949
     - no hold mux for 17 of 32 flops (output not at the D cell AO21x1, AO32x1, AO331x1): their output toggles 0.453 per ns; behind g_lane[0].u_lane.u_clock_gate.u_icg
   * - g_lane[0].u_lane.s1_slice_mid
     - 32
     - 0.068
     - 0.949
     - no hold mux for 19 of 32 flops (output not at the D cell AO21x1, AO331x1, OA332x1): their output toggles 0.453 per ns; behind g_lane[0].u_lane.u_clock_gate.u_icg
   * - g_lane[1].u_lane.s1_slice_high
     - 32
     - 0.067
     - 0.949
     - no hold mux for 14 of 32 flops (output not at the D cell AO21x1, AO331x1): their output toggles 0.461 per ns; behind g_lane[1].u_lane.u_clock_gate.u_icg
   * - u_ahb_regs.shadow
     - 137
     - 0.067
     - 0.125
     - fabric_clk
   * - g_lane[1].u_lane.s1_slice_low
     - 32
     - 0.066
     - 0.949
     - no hold mux for 13 of 32 flops (output not at the D cell AO21x1, AO331x1, OAI21x1): their output toggles 0.452 per ns; behind g_lane[1].u_lane.u_clock_gate.u_icg
   * - g_lane[0].u_lane.result
     - 32
     - 0.064
     - 0.949
     - behind g_lane[0].u_lane.u_clock_gate.u_icg
   * - g_lane[0].u_lane.s5_truncated
     - 31
     - 0.061
     - 0.949
     - behind g_lane[0].u_lane.u_clock_gate.u_icg
   * - g_lane[1].u_lane.s5_truncated
     - 31
     - 0.061
     - 0.949
     - behind g_lane[1].u_lane.u_clock_gate.u_icg
   * - g_lane[1].u_lane.result
     - 32
     - 0.060
     - 0.949
     - behind g_lane[1].u_lane.u_clock_gate.u_icg
   * - u_rd_port1.g_outstanding[1].u_outstanding.entry[1]
     - 50
     - 0.060
     - 0.00033
     - 
   * - u_rd_port1.g_outstanding[1].u_outstanding.entry[2]
     - 50
     - 0.060
     - 0.00033
     - 
   * - u_rd_port0.g_outstanding[0].u_outstanding.entry[0]
     - 50
     - 0.059
     - 0.002
     - 
   * - u_rd_port0.g_outstanding[0].u_outstanding.entry[1]
     - 50
     - 0.059
     - 0.002
     - 
   * - u_rd_port0.g_outstanding[0].u_outstanding.entry[2]
     - 50
     - 0.059
     - 0.002
     - 
   * - u_rd_port0.g_outstanding[0].u_outstanding.entry[3]
     - 50
     - 0.059
     - 0.002
     - 
   * - u_rd_port0.g_outstanding[0].u_outstanding.entry[4]
     - 50
     - 0.059
     - 0.002
     - 
   * - u_rd_port0.g_outstanding[0].u_outstanding.entry[5]
     - 50
     - 0.059
     - 0.002
     - 
   * - u_rd_port0.g_outstanding[0].u_outstanding.entry[6]
     - 50
     - 0.059
     - 0.0019
     - 
   * - u_rd_port0.g_outstanding[0].u_outstanding.entry[7]
     - 50
     - 0.059
     - 0.0019
     - 
   * - u_rd_port1.g_outstanding[0].u_outstanding.entry[0]
     - 50
     - 0.059
     - 0.0019
     - 
   * - u_rd_port1.g_outstanding[0].u_outstanding.entry[1]
     - 50
     - 0.059
     - 0.0019
     - 
   * - u_rd_port1.g_outstanding[0].u_outstanding.entry[2]
     - 50
     - 0.059
     - 0.0019
     - 
   * - u_rd_port1.g_outstanding[0].u_outstanding.entry[3]
     - 50
     - 0.059
     - 0.0019
     - 
   * - u_rd_port1.g_outstanding[0].u_outstanding.entry[4]
     - 50
     - 0.059
     - 0.0019
     - 
   * - u_rd_port1.g_outstanding[0].u_outstanding.entry[5]
     - 50
     - 0.059
     - 0.0018
     - 
   * - u_rd_port1.g_outstanding[0].u_outstanding.entry[6]
     - 50
     - 0.059
     - 0.0018
     - 
   * - u_rd_port1.g_outstanding[0].u_outstanding.entry[7]
     - 50
     - 0.059
     - 0.0018
     - 
   * - u_rd_port1.g_outstanding[1].u_outstanding.entry[0]
     - 50
     - 0.059
     - 0.00033
     - 
   * - u_rd_port1.g_outstanding[1].u_outstanding.entry[3]
     - 50
     - 0.059
     - 0.00027
     - 
   * - u_rd_port1.g_outstanding[1].u_outstanding.entry[4]
     - 50
     - 0.059
     - 0.00027
     - 
   * - u_rd_port1.g_outstanding[1].u_outstanding.entry[5]
     - 50
     - 0.059
     - 0.00027
     - 
   * - u_rd_port1.g_outstanding[1].u_outstanding.entry[6]
     - 50
     - 0.059
     - 0.00027
     - 
   * - u_rd_port1.g_outstanding[1].u_outstanding.entry[7]
     - 50
     - 0.059
     - 0.00027
     - 
   * - u_cpl.err_address
     - 48
     - 0.058
     - 0.0011
     - 
   * - u_mask_streamer.u_burst.ar_address
     - 48
     - 0.057
     - 0.0023
     - 
   * - u_rd_streamer0.u_burst.ar_address
     - 48
     - 0.057
     - 0.016
     - 
   * - u_rd_streamer1.u_burst.ar_address
     - 48
     - 0.057
     - 0.015
     - 
   * - u_sequencer.mask_cmd_base
     - 48
     - 0.056
     - 0.0008
     - 
   * - u_mask_pipe.front[1]
     - 49
     - 0.055
     - 0.949
     - 
   * - u_mask_pipe.front[2]
     - 49
     - 0.055
     - 0.949
     - 
   * - u_mask_pipe.front[3]
     - 49
     - 0.055
     - 0.949
     - no hold mux for 5 of 49 flops (2 selects in the term of AO32x1): their output toggles 0.00047 per ns
   * - u_sequencer.src0_cmd_base
     - 46
     - 0.054
     - 0.0011
     - 
   * - u_sequencer.src1_cmd_base
     - 46
     - 0.054
     - 0.00087
     - 
   * - u_mask_streamer.setup_beat
     - 43
     - 0.051
     - 0.0008
     - 
   * - u_mask_streamer.u_burst.plan_beat
     - 43
     - 0.051
     - 0.0023
     - 
   * - u_mask_streamer.u_burst.walk_beat
     - 43
     - 0.051
     - 0.0029
     - no hold mux for 3 of 43 flops (output not at the D cell AO21x1): their output toggles 0.000 per ns
   * - u_rd_streamer0.setup_beat
     - 43
     - 0.051
     - 0.0011
     - 
   * - u_rd_streamer0.u_burst.plan_beat
     - 43
     - 0.051
     - 0.016
     - 
   * - u_rd_streamer0.u_burst.walk_beat
     - 43
     - 0.051
     - 0.016
     - no hold mux for 2 of 43 flops (2 selects in the term of AO32x1; output not at the D cell AO32x1): their output toggles 0.00033 per ns
   * - u_rd_streamer1.setup_beat
     - 43
     - 0.051
     - 0.00087
     - 
   * - u_rd_streamer1.u_burst.plan_beat
     - 43
     - 0.051
     - 0.015
     - 
   * - u_rd_streamer1.u_burst.walk_beat
     - 43
     - 0.051
     - 0.015
     - no hold mux for 2 of 43 flops (2 selects in the term of AO32x1): their output toggles 0.00087 per ns
   * - u_sequencer.staged_region_next
     - 39
     - 0.046
     - 0.0011
     - 
   * - g_lane[0].u_lane.s1_addend
     - 24
     - 0.041
     - 0.949
     - behind g_lane[0].u_lane.u_clock_gate.u_icg
   * - g_lane[1].u_lane.s1_addend
     - 24
     - 0.041
     - 0.949
     - behind g_lane[1].u_lane.u_clock_gate.u_icg
   * - u_cpl.desc_err_count
     - 32
     - 0.039
     - 0.0011
     - no hold mux for 1 of 32 flops (output in 2 terms of AO32x1): their output toggles 0.000 per ns
   * - u_mask_buf.beat_poison
     - 32
     - 0.039
     - 0.00017 (0.00013 to 0.0002)
     - 4 enable nets (2 rates); no hold mux for 28 of 32 flops (output not at the D cell AO21x1): their output toggles 0.000 per ns
   * - u_cpl.desc_done_count
     - 32
     - 0.038
     - 0.0022
     - no hold mux for 6 of 32 flops (output in 2 terms of AO32x1, OA332x1; output not at the D cell AND2x2): their output toggles 0.00027 per ns
   * - u_sequencer.mask_cmd_count
     - 24
     - 0.028
     - 0.0008
     - 
   * - u_sequencer.src0_cmd_count
     - 24
     - 0.028
     - 0.0011
     - 
   * - u_sequencer.src1_cmd_count
     - 24
     - 0.028
     - 0.00087
     - 
   * - u_mask_streamer.u_burst.walk_left
     - 22
     - 0.027
     - 0.0029
     - 
   * - u_mask_streamer.setup_beats
     - 22
     - 0.026
     - 0.0008
     - 
   * - u_rd_streamer0.setup_beats
     - 22
     - 0.026
     - 0.0011
     - 
   * - u_rd_streamer1.setup_beats
     - 22
     - 0.026
     - 0.00087
     - 
   * - u_rd_streamer0.u_burst.walk_left
     - 22
     - 0.025
     - 0.016
     - no hold mux for 1 of 22 flops (output not at the D cell OA331x1): their output toggles 0.015 per ns
   * - u_rd_streamer1.u_burst.walk_left
     - 22
     - 0.025
     - 0.015
     - no hold mux for 1 of 22 flops (output not at the D cell OA331x1): their output toggles 0.00047 per ns
   * - u_cpl.err_number
     - 16
     - 0.019
     - 0.0011
     - 
   * - u_cpl.tag_outstanding
     - 16
     - 0.019
     - 0.008 (0.0067 to 0.0089)
     - 4 enable nets (4 rates); no hold mux for 4 of 16 flops (output in 2 terms of AO32x1): their output toggles 0.0078 per ns
   * - u_desc_queue.queue_number
     - 16
     - 0.019
     - 0.0022
     - no hold mux for 7 of 16 flops (output in 2 terms of AO32x1; output not at the D cell AND2x2): their output toggles 0.00023 per ns
   * - u_rd_port0.entry_length
     - 16
     - 0.019
     - 0.0091
     - 2 enable nets (1 rate)
   * - u_rd_port1.entry_length
     - 16
     - 0.019
     - 0.0097
     - 2 enable nets (1 rate)
   * - u_wr_planner.block_first_beat
     - 16
     - 0.019
     - 0.0039
     - 6 enable nets (2 rates)
   * - u_wr_planner.block_last_beat
     - 16
     - 0.019
     - 0.0039
     - 4 enable nets (2 rates)
   * - u_wr_planner.b_fifo_tag
     - 16
     - 0.018
     - 0.002 (0.0019 to 0.002)
     - 8 enable nets (2 rates)

The 138 groups hold 18.33 mW of the 20.64 mW of the flops. A flop costs
about 1.2 uW at TT whatever its load rate (``u_desc_queue.entry[0]`` at a
load rate of 0.00027 and ``u_rd_port0.u_skid.entry[0]`` at 0.060 both take
0.301 mW for 253 and 259 flops), since its clock pin switches on every cycle.
81 groups (6,035 flops, 7.12 mW) load in less than 1 % of the cycles and 25
(5,350 flops, 6.28 mW) in 1 to 20 %; the two ``entry_poison`` groups (1,024
flops, 1.24 mW) barely toggle. 28 groups (1,844 flops, 3.21 mW), 20 of them
in the lanes, load in half the cycles or more.

Already behind a clock gate in release 1.3 are the 20 lane groups of the
table, ``result``, ``s1_addend``, ``s1_slice_high``, ``s1_slice_low``,
``s1_slice_mid``, ``s2_addend``, ``s2_product``, ``s3_magnitude``,
``s4_magnitude`` and ``s5_truncated`` of ``g_lane[0]`` and ``g_lane[1]``
(922 flops, 1.76 mW), together with the lanes' smaller registers of the
stages: 565 flops behind each gate, 1,130 in all. Each lane's 5 ``valid``
flops hang on the ungated tree. No other clock gate exists. The gates'
enables are high for 95.5 % of the run (duty 0.955 at ``ENA``, and ``GCLK``
pulses 0.955 times per ns), so they stop 4.5 % of the lanes' clock edges, and
the hold multiplexers behind them load in 94.9 % of the cycles.

Latency of the gated registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/gated_latency.tcl`` (``make gated-latency``, not an own check)
loads the layout as the clock report does: the final DEF at SS with the
constraints' late derate, the tree's real delays and parasitics extracted
from the routed layout. It walks the tree from ``core_clk``, takes the
register clock pins behind the lane clock gates and the ungated register
clock pins whose cells' centres lie within 20 um of a gated register's, and
gives the latency from the rising edge at the port. It was run from the main
checkout with ``BUILD`` set to a scratch folder that held a copy of the run's
kit and a link to its final DEF, so that the log and the extracted SPEF
stayed out of the base builds (for ``vsu_x4`` likewise, with
``LEVEL=vsu_x4`` and the build of release-1.3-base-x4):

.. code-block:: text

   X=<scratch folder>; B=<build folder of the run>
   mkdir -p $X/vsu && cp -a $B/kit $X/ && ln -s $B/vsu/6_final.def $X/vsu/6_final.def
   make gated-latency BUILD=$X

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at SS, late derate
     - vsu, release-1.3-base-vsu
     - vsu_x4, release-1.3-base-x4
   * - registers behind the lane clock gates
     - 1,130 behind 2 gates
     - 2,260 behind 4 gates
   * - gated registers, mean (ps)
     - 304.0
     - 279.5
   * - gated registers, min (ps)
     - 297.1
     - 257.8
   * - gated registers, max (ps)
     - 310.8
     - 294.4
   * - ungated registers within 20 um
     - 2,594
     - 4,025
   * - ungated registers within 20 um, mean (ps)
     - 306.0
     - 306.8
   * - ungated registers within 20 um, min (ps)
     - 289.0
     - 282.7
   * - ungated registers within 20 um, max (ps)
     - 322.1
     - 319.0
   * - difference gated - ungated, means (ps)
     - -2.0
     - -27.2
   * - difference gated - ungated, minima (ps)
     - +8.1
     - -25.0
   * - difference gated - ungated, maxima (ps)
     - -11.3
     - -24.6
   * - lane clock gates' CLK pins, mean, min to max (ps)
     - 169.1, 168.8 to 169.3
     - 146.2, 133.4 to 152.3
   * - difference of the means without the OCV derate (ps)
     - -1.9
     - -25.9

In ``vsu`` the gated registers arrive 2.0 ps earlier on average than the
ungated ones around them, and their spread (297.1 to 310.8 ps) lies inside
the neighbours' (289.0 to 322.1 ps). In ``vsu_x4`` the gated registers
arrive 27.2 ps earlier than their neighbours, and even the latest gated pin
(294.4 ps) is earlier than the neighbours' mean; the lane gates' own clock
pins there span 133.4 to 152.3 ps against 168.8 to 169.3 ps in ``vsu``. The
figures without the OCV derate give the same differences (-1.9 ps and -25.9
ps).

Not measured here: the load rate of flops without a single hold enable
(the ``entry_poison`` groups and the flops named in the notes, given by their
toggle rate), the power at other corners and of other workloads, glitch
power, the power of the hold multiplexers apart (unnamed logic, in the logic
column of their unit), the groups and the units of ``vsu_x4``, and the slack
around the lane gates.

Release 1.4: the gates in the RTL
---------------------------------

The RTL of commit f6c994d adds 115 gates to the two of the lanes (117 in
``vsu``, 119 in ``vsu_x4``), listed with their enables and the groups left
ungated in the specification's Clock gating section. Synthesis keeps all of
them and infers none (counts of the synthesized netlist: 16,450 flops,
117 clock gates). The twelve bench runs pass on the RTL, and so do the unit
benches, the pipe latency probe (12 runs, every write 10 cycles after its
group), coverage and mutants (sign-off command, ``--only
lock,design,bench,coverage,mutants``). The workload of the bench on the RTL
now takes 11,121 cycles where release 1.3 took 11,149: the stimulus follows
the simulator's process order, which the added processes changed, and the
scoreboard checks every result.

Each gate has an assertion that its enable is high whenever its group takes a
new value. The fault ``narrow_gate`` of the sign-off configuration narrows
the enable of the window gates of the stream buffers to entries whose bit 1
is clear, and the pipe latency build of the bench (``make unit-pipe-latency
PIPE_LATENCY_ONLY=test=offsets``) then stops at 48 ns::

   %Error: vsu_stream_buf.sv:222: Assertion failed in vsu_tb.dut.u_stream_buf0.g_window[0]: 'assert' failed.
   fail test=offsets: exit 1, writes timed not printed, Aborting...

Clock tree trials on vsu
------------------------

Each trial ran the whole layout flow of ``vsu`` on the gated netlist. The
clock report figures are at SS with the late derate; estimates at the clock
tree stage are on placement parasitics, where release 1.3 read a register
latency of 395.1 ps mean and 405.1 ps at most (410.9 ps with the SRAM clock
pins), against 312.0 and 323.1 ps as routed.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Trial
     - Gate structure
     - Result
   * - tree stage only
     - one buffer for the gates of each half span on the span net
     - ribs as in release 1.3, but branches of 35 to 44 gates gave 90 ps
       slews and gated trees 40 to 85 ps late
   * - tree stage only
     - one buffer for the gates of each rib on the span net
     - the span nets carried eight more loads and the ribs came 25 ps later
   * - tree stage only
     - inverters on the net above the spans, at the gates' centres
     - every rib 80 to 100 ps later
   * - tree stage only
     - a gate driving up to 80 registers without a tree
     - 160 ps edges and 80 ps of wire at the far registers
   * - route-gates-a
     - a small inverter from the net above each span, then buffers, with the
       lane gates on the span nets
     - short to VSS on a rib's tree net, 2 trunk nets below M6
   * - route-gates-b
     - the gates' own trunk from the net into the trunk's centre, lane gates
       on it too, middle ribs on its first buffer
     - the same short, trunk wiring 21 pieces
   * - route-gates-c
     - as b, with tree cells moved clear of the M5 straps and the bottom
       rows
     - no router marker; insertion 367.7 ps (limit 350), register mean
       314.2 ps, skew 78.6 ps, SRAM lead -0.2 to 48.5 ps; trunk wiring 21
       pieces on two nets; sram-input-lead fails at 98.3 ps (write gather)
   * - route-gates-d
     - as c, gated trees balanced 30 ps early to allow for the routed delay
       of the gates' trunk
     - no router marker; insertion 342.2 ps, register mean 310.6 ps, skew
       53.1 ps, SRAM lead -3.8 to 42.7 ps (all three pass); trunk wiring 21
       pieces on the same two nets; sram-input-lead fails, 516 of 5,173
       pairs with the register up to 58.7 ps after the SRAM clock (write
       gather into the first write buffer regfile, 480 of the 484 registers
       gated); the router's own timing read -32.3 ps of setup TNS and 13.2 ps
       of hold behind the scan inputs

At the tree stage route-gates-c read 389.7 ps mean and 414.1 ps at most, so
the estimate promised insertion within 3 ps of release 1.3. As routed, the
gated trees came 25 to 50 ps later than that estimate against the ribs: the
gates' trunk runs longer wires between its buffers than the clock trunk
does, on the narrow trunk rule. The latest registers are the write gather
slots and the descriptor queue entries. With the 30 ps allowance of
route-gates-d the insertion delay is within its limit again (342.2 ps), and
the latest register is a lane stage.

The two trunk nets that stray below M6 in routes c and d are the fabric
root's net, which now reaches the fabric gate of the status copies at
(45.6, 23.0) um from the root at the west edge and was routed round the die's
south-west corner on M4 and M5, and the net of the first branch buffer of
the gates' trunk, whose read port FIFO gates sit in the south-west. Neither
has been mended yet.

Proof against the RTL of release 1.3
------------------------------------

The synthesized netlist of the gated RTL (f6c994d, 117 clock gates, before
scan) was proved against the RTL of release 1.3 (2d2674d) with the
equivalence target of the project, the old RTL given as ``RTL_FILES``:

.. code-block:: text

   make equivalence EQUIV_NETLIST=<gated netlist> RTL_FILES="<RTL files of 2d2674d>" \
     RTL_INCLUDE=<rtl folder of 2d2674d> SYNTH_DIR=<synthesis folder of the gated RTL> \
     EQUIV_DIR=build/vsu/equivalence-vs-1.3 THREADS=4 \
     -o <synthesis folder of the gated RTL>/inputs.md5 -o <gated netlist>

The two ``-o`` options keep make from synthesizing the old RTL in their place.

The verdict was equivalent (exit 0), with a checked certificate. The
registers were free and not paired one to one, the old design's registers
may start in any state, and the 19 macros were compared at their pins.

The proof leaves the glitches of the gated clocks to the gate cells and to
the timing checks, holds no input constant since the netlist has no scan
yet, and takes the old design's registers as free at power-up.

Trial route of vsu_x4
---------------------

``vsu_x4`` was routed once with the clock scripts of 8fc50bb
(route-gates-x4-a, working tree after 934d031). Its west gates hang on a span
buffer beside the repeater, since behind the first buffer of the gates'
trunk they came up to 65 ps late at the tree stage. As routed: no router
marker, but insertion 396.1 ps at ``u_rd_port0.u_skid.entry[1]`` (limit
350 ps), register mean 318.0 ps, skew 115.9 ps (limit 80 ps), SRAM lead 23.1
to 45.0 ps (passes), 65 pieces of trunk wiring below M6 on 14 nets (mostly
the short nets between delay cells in front of gates, and the fabric root's
net again), and 35.8 ps of setup TNS in the router's estimate. The gate
balance of ``vsu_x4`` stacked up to five delay cells in front of a gate, whose
placement estimate then differed from the routed tree by up to 60 ps. The
run stopped at the GDS step; its final DEF was judged.

Workload power of route-gates-d
-------------------------------

The sign-off command's power check alone (``--only power``) ran on the final
netlist and parasitics of route-gates-d (run power-gates-d). The layout is
not signed off, so the figure shows what the gates save and does not close
the target.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (TT, functional mode)
     - release-1.3-base-vsu
     - power-gates-d
     - Change
   * - power (mW)
     - 124.04
     - 114.43
     - -7.7%
   * - clock (mW)
     - 9.51
     - 7.42
     - -22%
   * - sequential (mW)
     - 20.64
     - 12.90
     - -37%
   * - combinational (mW)
     - 7.35
     - 7.58
     - +3%
   * - macro (mW)
     - 86.53
     - 86.53
     - 0
   * - leakage (mW)
     - 2.52
     - 2.59
     - +3%
   * - workload energy (nJ)
     - 1,860.2
     - 1,716.1
     - -7.7%
   * - workload cycles, results
     - 11,113, 19,847
     - 11,113, 19,847
     -
   * - energy per result (pJ)
     - 93.7
     - 86.5
     - -7.7%

The flops' own power falls from 20.64 to 12.90 mW and the clock tree's from
9.51 to 7.42 mW; the 117 gates take 0.07 mW. The 117.8 mW target of ``vsu``
would be met by this layout, with 3.4 mW to spare.

Sign-off checks on route-gates-d
--------------------------------

.. image:: pictures/vsu_gates_d.png
   :alt: routed layout of route-gates-d, vsu with the clock gates, not signed off

The picture is the routed layout of route-gates-d, reduced by
``scripts/shrink_png.py``.

The whole sign-off command ran on the layout of route-gates-d (run
signoff-gates-d, RTL of f6c994d). Passed: lock, placement, size, structure,
grid, design, crossings, lvs, parasitics, corners, coverage, bench, power,
macros, equiv, ir, routing and gatesim. Failed:

- slack: setup at SS misses by 32.0 ps at one endpoint, ``fabric_rst_n`` into
  ``u_fabric_reset_to_core.stage1``, the 1 ns budget that counts from the
  fabric clock's arrival. The delay cells that bring the fabric tree to its
  gated status copy put that arrival about 50 ps later (+8.1 ps in release
  1.3).
- electrical: 19 pins over the 0.32 ns slew limit at SS in both modes, worst
  0.465 ns at ``rebuffer51/A``.
- rtl: could not run (below).
- faults: the planted fault ``pipe_stage`` no longer applied, since the
  gather's instance gained its ``scan_en`` connection; the patch is mended,
  and in a copy of the project it fails the pipe latency probe as before
  ("has no write buffer write"). The new fault ``narrow_gate`` passed.
- record: cell area (12,787 um2), excepted endpoints (1,156), power
  (114.43 mW) and setup slack are outside 2% of the figures of release 1.3,
  as a new release must be until it is recorded.

Clocks (port windows, gated registers included), drc, mutants, exceptions,
constrained, sdc and goals pass; the verdict was SIGNOFF FAIL with 25 checks
passed.

Its crossings check passes (9 of 9), so the
gated capture of the fabric's status copy is still recognised as a
synchronized handshake, and the copy stays gated. Its rtl check could not
run: reading the RTL of f6c994d, it collected each gated FIFO and descriptor
entry array into a memory with one write clock for each gate, which it could
not map into registers. Commit 662cb9a keeps each entry part as a register
of its own behind a net array; the same reading of that RTL leaves no memory
(9 before, 0 after), and synthesis gives the same 66,339 cells and 117 gates.
The layout of route-gates-d still holds the netlist of f6c994d, so its rtl
check waits for the next layout.

Trial routes with the RTL of the read error mend
------------------------------------------------

Both levels were laid out again with the RTL of commits ea4701d and 161c0ab
(failing R beats reported from the pin register, the fabric reset crossing
from a register) and the clock scripts of 8fc50bb, then with the changes of
734636c one or two at a time, in a working copy at 6 threads. The figures are
the project's own checks on the routed DEF at SS (5_route), or on the ECO
stage's DEF where named.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Run
     - Change
     - Result
   * - route-err-a
     - scripts of 8fc50bb
     - ``vsu``: one router marker (a leaf buffer's via stack shorted to an
       M5 strap), 13 pieces of trunk wiring on two nets (the fabric root
       and a gate branch, routed round the core's edge on M4).
       ``vsu_x4``: insertion 393.9 ps, skew 112.6 ps, SRAM input lead
       107.8 ps, trunk wiring 92 pieces
   * - route-err-b
     - gate balance counts 12 ps per delay cell already placed
     - ``vsu``: the same marker and trunk nets. ``vsu_x4``: insertion
       361.3 ps, skew 80.5 ps, SRAM input lead 78.8 ps, trunk wiring 71
   * - route-err-c
     - trunks blocked over the die; tree cells moved clear of the M5 straps
       after the last legalization; ``vsu_x4`` counts 18 ps per delay
     - ``vsu``: no marker, rule report 0, 0, 0, insertion 352.8 ps (a lane),
       skew 55.5 ps, SRAM input lead 77.3 ps (read port 0 skid into stream
       buffer 0). ``vsu_x4``: insertion 352.5 ps, skew 67.3 ps, SRAM input
       lead 69.8 ps, trunk wiring 31
   * - route-err-d
     - group gates at the centre of their registers; ``vsu_x4`` takes the
       stray trunk retry of ``vsu``
     - ``vsu``: no marker, 0, 0, 0, insertion 353.6 ps (lane 0), skew
       55.7 ps, SRAM input lead 66.1 ps, and 52.2 ps after the ECO stage's
       SRAM clock slowing (write gather into the first write buffer
       regfile's write clock, whose buffer that version missed).
       ``vsu_x4``: no marker, 0, 0, 0, insertion 348.1 ps, skew 64.9 ps,
       SRAM input lead 66.6 ps; after the ECO stage (20 SRAM clock buffer
       changes) insertion 348.2 ps, skew 64.9 ps, SRAM lead -3.3 to
       29.7 ps and SRAM input lead 44.5 ps worst, all passing
   * - route-err-e
     - ``vsu`` lane gates on the net above their branch; the ECO stage reads
       every macro clock pin
     - stopped in detailed routing, for lack of time; at the
       tree stage lane 0 came 15.9 ps after its target, against 26.3 ps in
       route-err-d
   * - route-err-f
     - the scripts of route-err-e (commit 734636c), routed from its tree
       stage to the end
     - ``vsu``: no marker, 0, 0, 0, insertion 344.9 ps, skew 48.3 ps, SRAM
       lead 7.2 to 48.3 ps, SRAM input lead 72.1 ps on the routed DEF (read
       port 0 skid into stream buffer 0's fourth part of bank 1); after the
       ECO stage (6 SRAM clock buffer changes) insertion 345.0 ps, skew
       48.4 ps, SRAM lead 7.2 to 35.4 ps, SRAM input lead 44.4 ps, all
       passing. The sign-off command then failed its electrical check: 323.1
       ps of slew at the scan enable pin of a stream buffer 0 operand
       register, limit 320 ps, in both modes
   * - route-err-g
     - the ECO stage of ``vsu`` releases ``scan_en`` and ``test_mode`` from
       their constants for its repair, with 10% slew and capacitance margin,
       and its first round always runs, as on ``vsu_x4`` (commit 559cc46)
     - ``vsu``: the route of route-err-f; the electrical and slack checks of
       the sign-off command pass (setup +22.4 ps, hold +8.1 ps), and the
       clock figures and rule report equal those of route-err-f's ECO stage

The delay cells' excess was read from the gates' routed means against the
rib register mean, by the number of delay cells in front of each gate: on
route-err-a 4 ps with none, 27 ps with one, 42 ps with three and 102 ps with
eight; on route-err-b, with 12 ps counted per cell, still 107 ps with six
against the 72 ps counted. The gates that set the SRAM input lead were the
four parts of read port 0's skid entries, whose 64 registers spread over 65
um with the gate at one end (part 3: registers from x 116 to 181 um, gate at
124 um).

The final stage of ``vsu_x4`` on route-err-d ran to GDS, and the project's
checks on its final DEF read insertion 348.2 ps, register mean 312.3 ps, skew
64.9 ps, SRAM lead -3.3 to 29.7 ps, SRAM input lead 44.5 ps worst over 4,432
pairs and the rule report 0, 0, 0, all passing. Release 1.4 is route-err-g
for ``vsu`` and route-err-d for ``vsu_x4``; their sign-off runs are recorded
in ``runs/signoff.rst``.

.. image:: pictures/vsu_x4_err_d.png
   :alt: routed layout of vsu_x4 on route-err-d

.. image:: pictures/vsu_err_g.png
   :alt: routed layout of vsu on route-err-g
