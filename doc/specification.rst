Gila-VSU specification
======================

Gila-VSU is the memory-to-memory vector stream unit of the vector processor.
For each descriptor it reads up to two FP32 source vectors and a control bit
vector over AXI4, computes ``d[i] = f(a[i], b[i], s)`` in fused multiply-add
lanes, and writes the enabled results back over AXI4. The block is one flat
level, ``vsu``, with top module ``vsu``. It is implemented on ASAP7 at 1.0 GHz
and signed off at SS (0.63 V, 100 C) with 5% OCV, with hold also checked at FF
(0.77 V, 0 C).

The unit was planned at about 50,000 placed cells with 19 macros, and at the
larger count measured (see Area and outline) it still fits one flat placement
and sign-off run. A hardened lane would only add boundary budgets on a 1 ns
clock, so there are no partitions and flat timing is the sign-off timing.

What is seen at the ports and registers is specified in the Gila-VSU interface
specification. This document gives the micro-architecture, the floorplan and
the clocking, and derives their sizes and margins.

Sizing parameter
----------------

``vsu_pkg::LANES`` sets the number of FMA lanes. It takes the values 2 and 4
only. Peak throughput is ``LANES`` results per cycle, and the sustained
workload must reach 0.9 x ``LANES``.

The value was set after trial synthesis and placement of the whole unit with
scan flops, to the one whose placed cell count lies nearest the planned 50,000.
Both rows come from the complete units of the frozen RTL, synthesized alike and
placed with setup repair after global placement.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - ``LANES``
     - Run
     - Cells after synthesis
     - Flops
     - Cells as placed
     - Worst setup slack placed
   * - 4
     - place-lanes4-b
     - 78,789
     - 17,801
     - 85,766
     - +40.4 ps
   * - 2
     - route-lanes2-c
     - 66,278
     - 16,450
     - 72,495
     - +38.5 ps
   * - 4, ``vsu_x4``
     - place-x4-a
     - 78,789
     - 17,801
     - 85,700
     - +32.3 ps

The unit is built with 2 lanes, so its peak is 2 results per cycle and the
workload must sustain 1.8. A lane costs about 6,300 cells after synthesis and
6,600 as placed, of which about 5,100 lie in the lane itself and the rest in
the stream buffers' windows and rotators, the control bit vector path and the
top level. Most of the unit lies in the read ports, buffers and queues that do
not scale with the lanes (see Area and outline). The 4-lane unit also places
in the frozen outline of the 2-lane one, at 49.3% starting utilization.

The derivative level ``vsu_x4`` is the same RTL with ``LANES`` = 4, built from
a copy of the package that the build writes, so that no source differs
between the levels. Its peak is 4 results per cycle and its workload must
sustain 3.6. It has an outline of its own (see Outline of vsu_x4), because
four lanes start at 49.3% in the outline of ``vsu``, above the 46% that the
outline is set for.

An element group is the set of elements that issue together, and every group
writes exactly one write buffer location in one cycle. With 4 lanes a group is
cut at the destination's 16-byte write buffer entry, and lane ``j`` always
serves element slot ``j`` of the entry (slot ``(dst/4 + i) mod 4`` for element
``i``). With 2 lanes a group is cut at the destination's 8-byte boundaries and
writes one 64-bit half of an entry, which is one of the two write buffer SRAMs,
and lane ``j`` serves slot ``2h + j`` of half ``h``. Three lanes are not
allowed: a 16-byte entry then takes two groups (three elements and one), or a
group spans two entries, which one write per cycle cannot take. Either way three
lanes deliver two results per cycle on long vectors, no more than two lanes.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - ``vsu_desc_queue``
     - descriptor skid register at the pins, rejection checks, 4-entry queue
   * - ``vsu_sequencer``
     - takes descriptors from the queue, applies the fence, keeps up to 4 in
       flight, forms element groups and issues them
   * - ``vsu_rd_streamer`` (2)
     - burst planner of one source vector, stream buffer credits, AR channel
   * - ``vsu_mask_streamer``
     - burst planner of the control bit vector on read manager 1
   * - ``vsu_axi_rd_port`` (2)
     - AR and R boundary registers, R holding register, RID demultiplexer on
       manager 1
   * - ``vsu_stream_buf`` (2)
     - 512 x 256-bit stream buffer of eight 256x64 SRAMs, poison flags, window
       register and rotator
   * - ``vsu_mask_buf``
     - 256-bit staging register, one 256x32 SRAM, mask window and rotator
   * - ``vsu_lane`` (``LANES``)
     - FP32 fused multiply-add pipeline
   * - ``vsu_mask_pipe``
     - fixed delay line of element enables beside the lanes
   * - ``vsu_wr_gather``
     - places results in their write buffer entry and forms byte strobes
   * - ``vsu_wr_buf``
     - 128 x 128-bit write buffer of two 128x64 1R1W SRAMs, strobe flops
   * - ``vsu_wr_planner``
     - write burst planner, AW, W and B channels
   * - ``vsu_cpl``
     - completion order, write response counts, status, error capture,
       counters
   * - ``vsu_ahb_regs``
     - AHB-Lite slave and registers on ``fabric_clk``
   * - ``vsu_cdc_*``, ``vsu_sync``, ``vsu_reset_sync``, ``vsu_clock_gate``,
       ``vsu_sram_*``
     - wrappers of crossings, synchronizers, reset synchronizers, clock gates
       and SRAM macros

Data flow
---------

Descriptors and sequencing
~~~~~~~~~~~~~~~~~~~~~~~~~~

A descriptor is captured in the skid register at the pins, checked, and written
into the 4-entry queue with its acceptance number and its rejection result. The
sequencer takes descriptors from the queue in order. A descriptor is in flight
from then until it completes, and at most 4 are in flight, each named by a
2-bit tag that travels with its bursts and groups. The streamers of later
descriptors run ahead of the lanes, so reads of a descriptor can overtake the
writes of an earlier one.

A descriptor with the fence bit issues no read and no write until every earlier
descriptor has completed internally. It does not wait for the completion
handshake. Rejected and count-0 descriptors pass through the sequencer without
traffic and complete in their turn.

Read streams and burst planning
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Burst planning follows the odma_s2mm verification report, sections 2 and 3: the
first burst of an unaligned vector ends at a burst boundary and every later
burst is aligned, a write burst issues only once its data is buffered, and the
first failing response decides a descriptor's error. Here the burst boundary is
512 bytes for source and write bursts (16 beats of 32 bytes) and 128 bytes for
control bit vector bursts (4 beats). Both divide 4 KB, so no burst crosses a
4 KB boundary. The exact plan is given in the interface specification.

Each streamer holds a credit count of free entries in its buffer. A burst is
issued only after its beats' entries are reserved, and an entry returns to the
count when the lanes read it. Read data therefore always has room, and R of
read manager 0 is never held off. At most 8 bursts are outstanding per ARID,
which is the depth of the address and tag FIFO that error capture reads.

Stream buffers
~~~~~~~~~~~~~~

Each stream buffer holds 512 entries of 256 bits in two banks selected by entry
bit 0. A bank is four 256x64 1RW SRAMs side by side, addressed by entry bits
8:1. The lanes read each entry exactly once, at most one entry per source per
cycle, and a lane read takes its bank for that cycle.

The fill side keeps the two oldest R beats in a holding register. Consecutive
beats go to different banks, so in every cycle one of the two can be written to
the bank that the lane read leaves free, and the fill side writes that one.
Fills therefore keep one beat per cycle in every phase of the lane reads, and
the buffer can run ahead of the lanes. One poison flop per entry records an
error response on its beat.

Control bit vector
~~~~~~~~~~~~~~~~~~

The control bit vector is fetched over read manager 1 with ARID 1 (source 1
uses ARID 0). Its buffer is one 256x32 SRAM, 8,192 bits in 32 beat slots of
eight words, and a burst reserves its beat slots at issue. Each beat waits in a
256-bit staging register and drains as eight 32-bit writes, one per cycle when
the lanes do not read the SRAM. A slot is released after its last word is read.

While the staging register is full, a further mask beat waits at the head of
read manager 1's R skid buffer, and RREADY falls for both IDs once the skid
fills. The staging register takes the next beat in the cycle after it writes
its eighth word, and each word waits one cycle for every lane read of the SRAM,
so RREADY stays low for at most 9 cycles in a row plus the lane reads in that
time. Source 1 needs half of that channel at peak and the mask one beat in 64
cycles, so the stream buffer absorbs the hold-off. The staging register drains
whether or not the lanes run, because its slots were reserved at issue, so the
two IDs cannot deadlock.

Element groups and the pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer issues a group when both source windows and the mask hold its
elements and its write buffer block is allocated. After issue nothing stalls,
so the path from stream buffer read to write buffer write is a fixed delay line
and ``vsu_mask_pipe`` carries the element enables beside it.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 0
     - issue: stream buffer reads (at most one entry per source), mask SRAM read
   * - 1
     - SRAM word captured in the window register slot chosen by entry bit 0
       (two 256-bit slots per source)
   * - 2
     - rotate: lane ``j`` operand is window element ``(rot_base + j) mod 16``,
       captured in the lane operand registers
   * - 3 to 7
     - FMA, five register stages
   * - 8
     - result register (canonical NaN, COPY bypass)
   * - 9
     - ``vsu_wr_gather`` registers data and strobes for the entry
   * - 10
     - write buffer write

A stream buffer read in cycle 0 is written to the write buffer in cycle 10,
which is 10 cycles against the specification's limit of 12, leaving 2 spare
stages. The rotate, from registered SRAM word to lane operand register, is the
single cycle 2. It also carries the longest data wires, the 128-bit operand
buses from each stream buffer to the lanes at the centre, about 200 um.

Write buffer and write bursts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write buffer holds 128 entries of 128 bits in two 128x64 1R1W SRAMs (low
SRAM bytes 0 to 7, high SRAM bytes 8 to 15). Entry pairs ``2k`` and ``2k+1``
form one 32-byte W beat. The buffer is used as 4 blocks of 32 entries, and one
block holds one write burst, which lies in one 512-byte aligned region of the
destination. The entry index within the block is destination address bits 8:4.

A descriptor takes a new block at its first group and whenever its destination
crosses a 512-byte boundary. The block's strobe flops (4 element-enable bits per
entry) are cleared at allocation, so entries that no group writes keep strobe
0. A block is complete when its last entry is written or its descriptor ends.
The write planner then issues its AW, or skips the burst when no enable bit in
the block is set, and frees the block after its last W beat.

The write buffer reads 128 bits per cycle, so W carries on average at most one
beat every second cycle, which is 16 bytes per cycle and equals the peak of four lanes.
With four lanes one block fills in 32 cycles and drains in 32 cycles, and four
blocks cover one filling, one draining and two waiting for AW. With the two
lanes built, W needs half that rate.

Errors and poison
~~~~~~~~~~~~~~~~~

A read error does not stop its descriptor. The failing beat is stored with its
poison flag. The first poisoned element of source 0, source 1 or the mask,
meaning the first element held in the failed beat, disables that element and
every later element of the descriptor. Each stream arrives in order, so this is
known before the element issues. Later bursts whose strobes are then all zero
are skipped. The first failing response in time sets the descriptor's status,
and ``vsu_cpl`` captures the first failing response after a core reset or an
error clear.

Every failing response reaches ``vsu_cpl`` one cycle after its handshake, from
the R or B pin register, so ``vsu_cpl`` ranks responses in handshake order. A
beat can wait in the R skid buffer behind earlier beats, so each read port
finds the beat's burst by a pointer per ID into its outstanding FIFO, which the
beat with RLAST advances at the pin register. The tag and burst address of that
entry go with the error, and the poison flag stays with the beat.

Completion
~~~~~~~~~~

The single AWID keeps B in order, so ``vsu_cpl`` counts issued write bursts and
write responses per descriptor. A descriptor completes internally when all its
groups have passed the pipe and the B of its last issued write burst has
arrived. Completions leave in descriptor order through a two-entry output
stage.

Shared resources
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Resource and requests
     - Outcome
   * - stream buffer bank, lane read and fill write
     - the lane read is served, the fill writes its other beat to the other
       bank
   * - mask SRAM, lane read and staging drain
     - the lane read is served, the drain waits one cycle
   * - write buffer, group write and W read
     - no conflict (1R1W)
   * - R of read manager 1, source 1 beat while the staging register is full
     - RREADY is low for both IDs until the staging register has room
   * - error capture, two failing responses in one cycle
     - the higher rank is captured: read manager 0, read manager 1, write
       manager
   * - error capture, clear and new error in one cycle
     - the clear applies first and the new error is captured

Registers and clock domain crossings
------------------------------------

The AHB-Lite slave and its registers run on ``fabric_clk`` with zero wait
states. Error capture and the counters live in the core domain. The fabric side
reads shadow copies, so no AHB access ever waits on the core domain.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Crossing
     - Direction
     - Scheme
   * - shadow copies of STATUS (but CORE_RESET and SHADOW_VALID), ERR_INFO,
       ERR_ADDR_LO, ERR_ADDR_HI, DESC_DONE, DESC_ERR
     - core to fabric
     - four-phase request and acknowledge, data held by the core half from
       sampling until the request falls
   * - ENABLE
     - fabric to core
     - level through a two-flop synchronizer
   * - ERR_CLEAR
     - fabric to core
     - flag held beside the refresh request
   * - CORE_RESET
     - core to fabric
     - core reset synchronized into the fabric domain, read live

The fabric half starts a refresh as soon as the previous one has returned to
idle. The worst case of one refresh is:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Time
   * - fabric raises the request
     - 2.5 ns
   * - core synchronizes the request
     - 3 ns
   * - core applies a carried clear, waits, samples the shadow data
     - 3 ns
   * - core raises the acknowledge
     - 1 ns
   * - fabric synchronizes it, captures the copies, lowers the request
     - 7.5 ns
   * - core sees the request low and lowers the acknowledge
     - 4 ns
   * - fabric sees the acknowledge low
     - 7.5 ns

This totals 28.5 ns, under 12 fabric cycles, inside the 16 fabric cycles that
the interface specification allows. The core samples the shadow data 3 core
cycles after it sees the request, which is after a new ENABLE has passed its
synchronizer and reached ``desc_ready``, so a refresh requested after a CTRL
write reports the state that follows it. All copies of one refresh come from
one core_clk edge.

A write to CTRL or ERR_CLEAR clears SHADOW_VALID and zeroes the shadow copies.
A refresh in flight at that write is discarded, and the copies return with the
first refresh whose request was raised after the write. This keeps STATUS from
reporting idle, or ERR_INFO a cleared error, from a sample older than the write.

Each half of every crossing is reset by its own domain's reset and by a
synchronized copy of the other domain's reset, and every handshake is
four-phase, so a reset of either side returns the crossing to idle without a
false event such as an error clear. The ENABLE synchronizer has no reset. It
follows the ENABLE register within two core cycles, which every core reset
outlasts, so the core leaves reset with the current ENABLE.

Paths between the clocks are bounded by a maximum delay of 1.0 ns, one core
period, which the two-flop synchronizers of the handshake allow with margin.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 17 17 48

   * - Clock
     - func
     - shift
     - Contents
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - everything but the AHB-Lite register file
   * - ``fabric_clk``
     - 2.5 ns
     - 10 ns
     - AHB-Lite slave, registers, fabric half of each crossing

The clocks are asynchronous. The core clock is one eighth of the memory's
8.0 Gb/s HBM3E pin rate. Setup uncertainty is 3% of the period (30 ps, 75 ps,
300 ps in shift) and hold uncertainty 8 ps.

``core_rst_n`` is asserted asynchronously and released through
``vsu_reset_sync``, a two-stage synchronizer. Registers use a synchronous reset
from its output or none, because no ASAP7 scan flop has an asynchronous reset.
The handshake outputs are the exception: they are ANDed with the raw reset pin
(ORed with ``test_mode``), so they take their reset value as soon as the reset
is asserted, with or without a running clock. ``fabric_rst_n`` is released
synchronously by the system and used directly as the synchronous reset of the
fabric domain, so the slave serves an access in the first cycle after release,
and ``ahb_hreadyout`` and ``ahb_hresp`` are forced to 1 and 0 while it is low.
The behaviour of each reset alone is specified in the interface specification.

The sign-off modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and
``shift`` (``scan_en`` = 1, ``test_mode`` = 1, both clocks at 10 ns, 100 MHz).
In test mode every internal reset is held inactive so that scan controls the
registers.

Clock gating
~~~~~~~~~~~~

Register groups that load together are clocked through ``vsu_clock_gate``,
an ICG cell whose test enable is ``scan_en``, so every gate is open in scan
shift. The gates are instances of the RTL with fixed paths, and synthesis
infers none. A group keeps its own load condition under the gated clock, so
a gate removes only edges on which its group holds, and the function is that
of the ungated registers. A gate's enable is the OR of every condition that
changes its group. None of the gated groups has a reset or a clear, so the
enable is the load itself, or a superset of it taken from registers where the
load is late. An assertion beside each gate requires the enable to be high in
every cycle in which the group's next value differs from its present one.

.. list-table::
   :header-rows: 1
   :widths: 36 10 54

   * - Gate instances
     - Registers
     - Enable
   * - ``g_lane[*].u_lane.u_clock_gate``
     - 570 a lane
     - the lane's input valid or any stage valid
   * - ``u_stream_buf*.g_window[b].g_part[p].u_clock_gate``, 8 a buffer
     - 64 or 65
     - the window load of bank b (read valid of the pipeline, entry bit 0),
       one gate for each quarter of the slot, beside its SRAM
   * - ``u_mask_buf.g_window[b].u_clock_gate``, 2
     - 33
     - the window load of parity b
   * - ``u_mask_buf.u_staged_gate``
     - 257
     - the fill handshake (valid and ready)
   * - ``u_desc_queue.g_skid[p].u_clock_gate``, 4
     - 64
     - the descriptor port handshake (``desc_valid`` and ``desc_ready``)
   * - ``u_desc_queue.g_entry[i].g_part[p].u_clock_gate``, 16
     - 61 or 64
     - skid valid, skid checked and the write pointer at entry i, a
       superset of the push, which also needs room
   * - ``u_wr_gather.g_slot[k].u_clock_gate``, 4
     - 32
     - gather valid and the slot's element enable
   * - ``u_wr_gather.g_mask[h].u_clock_gate``, 2
     - 64
     - gather valid
   * - ``u_cdc_shadow.u_hold_gate``
     - 137
     - the status sampling cycle of the core half
   * - ``u_ahb_regs.u_shadow_gate`` (``fabric_clk``)
     - 137
     - ``update_valid``, the synchronized handshake that qualifies the
       capture
   * - ``u_rd_port*.u_skid.g_entry[i].g_part[p].u_clock_gate``, 16 a port
     - 65
     - the skid push and the write pointer at entry i
   * - ``u_rd_port*.g_outstanding[*].u_outstanding.g_entry[i]...``, 8 a FIFO
     - 50
     - the read request handshake and the write pointer at entry i
   * - ``u_rd_streamer*.u_queue.g_entry[i]...``, ``u_mask_streamer.u_queue...``,
       4 a queue
     - 72 or 74
     - the command push and the write pointer at entry i

That is 117 gates in ``vsu`` and 119 in ``vsu_x4`` (two more lanes). Groups
that spread over the floor are cut into parts by bit, each with its own gate,
so that a gate serves about one rib of the clock tree. The shadow copies keep
the crossing scheme of release 1.3: the fabric copy is captured only behind
``update_valid``, and its gate opens on that same signal.

The other groups of 16 registers or more stay ungated. Their load rates in the
workload are those of the netlist run of release 1.3 (run record Clock gating
of the register groups).

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Ungated group
     - Load rate
     - Reason
   * - ``u_stream_buf*.operand``, ``u_mask_pipe.front``,
       ``u_rd_port*.pin_beat``, ``u_wr_gather`` entry and enables
     - 0.95 to 1.0
     - loads nearly every cycle
   * - ``u_sequencer.current``
     - 0.39
     - its load is the late issue decision, and its rate is near the bar
   * - ``u_stream_buf*.entry_poison``, ``u_wr_buf.strobe``,
       ``u_mask_buf.beat_poison``
     - each flag alone
     - every register loads under a condition of its own, so there is no
       group under one condition
   * - ``u_stream_buf*.held_data``
     - 0.10
     - the exact store is late (through the port's skid head), and the
       nearest superset from registers (fill ready) loads about half the
       cycles; left for a later release
   * - ``u_wr_planner.w_data_q``, ``w_strobe_q``, ``block_address``,
       ``b_fifo_address``, ``aw_address_q``
     - 0.12 and below
     - low rate, not gated in this release, since every gate added a branch
       to the gates' trunk while the insertion delay was at its limit
   * - ``u_sequencer.pending``, ``staged``, ``u_rd_port*.entry_address``,
       ``u_cpl`` fields and counters
     - 0.01 and below
     - as above; the completion counters also clear on reset and ERR_CLEAR,
       which their enable would have to include

SRAM clocks
~~~~~~~~~~~

The SRAM clock pins hang on the ``core_clk`` rib above them through one buffer
under each macro, and not on the local trees that clock the registers, so they
are clocked ahead of the registers by up to the delay of a local tree. The lead
of an SRAM clock pin is the mean latency of the register clock pins less the
latency of that pin, both at SS with the late derate. It must lie within
15 +/- 35 ps on each of the 21 SRAM clock pins (one on each fakeram, a read and
a write clock on each write buffer SRAM), so no SRAM is clocked more than 50 ps
before or 20 ps after the mean register. The lead differs from rib to rib with
the depth of the local tree under each rib. In route-lanes2-e it is 10.3 ps on
average and ranges from -12.0 to +41.5 ps (14.8 ps and -8.8 to +43.6 ps in
route-lanes2-c).

The skew target applies to the register clock pins alone, where route-lanes2-e
measures 39.3 ps, and the SRAM lead is judged against its own window. The
router's clock latency report gives a larger spread over all ``core_clk``
sinks, 106 ps in route-lanes2-c, because it takes the earliest pin (an SRAM
clock pin at 221 ps) with the early derate and the latest register with the
late one. With the late derate on both, that SRAM pin arrives at 266 ps and
the spread over all sinks of route-lanes2-c is 62 ps.

The lead moves time between the two kinds of SRAM path:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Path
     - Setup
     - Hold
   * - SRAM read data to register
     - gains the lead
     - loses the lead, against a clock to output delay of 218 ps
   * - register to SRAM address, data and enable inputs
     - loses the lead, on top of the SRAM's 50 ps setup time
     - gains the lead, against the SRAM's 50 ps hold time

The gain in hold on the 1,514 SRAM input pins is the reason for the lead, since
hold cells would otherwise have to cover it at every corner. The upper bound
keeps the setup lost on the input paths within one SRAM setup time. The lower
bound lets an SRAM on a late rib fall behind the register mean by no more than
the registers' own spread about it (up to 18 ps in route-lanes2-c), because an
SRAM clocked after its registers costs both kinds of path.

Scan
~~~~

Scan flops replace plain ones after the floorplan and are stitched by location
after global placement into 16 chains. Chains 0 to 14 hold the ``core_clk``
registers and are balanced to within one flop of each other. Chain 15 holds
every ``fabric_clk`` register and is shorter. No chain crosses a domain. No
chain ends on a synchronizer's first stage, so that flop drives only its second
stage and keeps its full resolution time. The RTL ties ``scan_out`` to 0.

Port timing budgets
-------------------

Outputs are driven from flops, or through one 2:1 multiplexer whose select is a
flop, and data inputs are captured in flops placed by their pins. Each ready
input (``arready``, ``awready``, ``wready``, ``cpl_ready``) drives only the read
pointer and valid flops of its channel's two-entry output stage, whose
registered read pointer selects the output. The inside of each port budget is
the period less the outside delay and the setup uncertainty:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Period
     - Outside delay
     - Inside, each direction
   * - AXI4
     - 1000 ps
     - 450 ps
     - 1000 - 450 - 30 = 520 ps
   * - descriptor, completion
     - 1000 ps
     - 400 ps
     - 1000 - 400 - 30 = 570 ps
   * - AHB-Lite
     - 2500 ps
     - 1250 ps
     - 2500 - 1250 - 75 = 1175 ps

The AHB-Lite read data leaves through the read multiplexer from the registered
address phase, and it fits the 1175 ps with room. Minimum port delays are 0.

Port delays count from the mean clock arrival at the port registers, which is
the sign-off timing's own convention. The outside clock must therefore arrive
with the insertion delay of the block's tree, about 350 ps for ``core_clk``.
The integration has to deliver the clock with that latency and check it in
top-level timing. The port registers are spread along 460 um, so the skew
among them, within the 80 ps target, comes out of the inside budget.

Floorplan
---------

Area and outline
~~~~~~~~~~~~~~~~

The plan sized the core from about 50,000 standard cells as placed at about
0.13 um2 each. The unit as built holds more cells, so the measured figures
replace that estimate, and the planned ones stand beside them.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Planned
     - Measured, route-lanes2-c at placement
   * - stream buffers, 16 x ``fakeram_256x64``
     - 16 x 16.72 x 42 = 11,235.8 um2
     - 11,235.8 um2
   * - control bit vector, ``fakeram7_256x32``
     - 8.36 x 42 = 351.1 um2
     - 351.1 um2
   * - write buffer, 2 x ``fakeregfile_128x64``
     - 2 x 8.36 x 33.6 = 561.8 um2
     - 561.8 um2
   * - macros
     - 12,148.8 um2
     - 12,148.8 um2
   * - standard cells
     - about 50,000, about 6,500 um2
     - 72,495, 11,398.9 um2
   * - tap and end cap cells
     - not counted
     - 3,364, 98.1 um2
   * - cells and macros
     - 18,648.8 um2
     - 23,645.8 um2

The plan put 46% starting utilization on a 4:1 core, 18,648.8 / 0.46 =
40,541 um2, which is 405 x 101.25 um in whole rows and sites (0.27 um rows,
0.054 um sites). The outline that was frozen at RTL freeze comes from the same
rule applied to the scan-mapped 2-lane netlist. Its core is 8,520 sites by 428
rows, 460.08 x 115.56 um (53,167 um2), inside a die of 462.24 x 117.72 um
(54,415 um2). The netlist there holds 12,191 um2 of cells with scan flops and
padding, which with the macros fill 45.8% of the core. Scan flops are 5 sites
(0.073 um2) wider than plain ones, which adds 1,199 um2 over the 16,450 flops,
and every listed master is padded by a site on each side. As placed, cells,
taps and macros cover 44.5% of the core without padding. The measured cells
average 0.157 um2, against 0.13 um2 in the plan.

Synthesis gives 66,278 cells (route-lanes2-c), and placement adds 6,217, nearly
all of them inverters and buffers of the timing repairs. The clock tree, hold
repair and routing bring the final layout of the same run to 78,988 cells. The
synthesized cells lie in the units as follows (run units-lanes2, which groups
the same cells by the module they came from):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Unit
     - Cells
     - Flops
     - Share of cells
   * - read ports (2)
     - 12,223
     - 4,080
     - 18.4%
   * - stream buffers (2)
     - 12,642
     - 3,308
     - 19.1%
   * - lanes (2)
     - 10,197
     - 1,140
     - 15.4%
   * - sequencer
     - 6,418
     - 1,570
     - 9.7%
   * - descriptor queue
     - 4,321
     - 1,301
     - 6.5%
   * - control bit vector streamer, buffer and pipe
     - 3,879
     - 1,213
     - 5.9%
   * - read streamers (2)
     - 3,768
     - 1,104
     - 5.7%
   * - write planner
     - 3,734
     - 1,384
     - 5.6%
   * - write buffer and gather
     - 2,471
     - 788
     - 3.7%
   * - completion
     - 1,825
     - 257
     - 2.8%
   * - AHB-Lite registers, crossings and synchronizers
     - 801
     - 305
     - 1.2%
   * - top level
     - 3,999
     - 0
     - 6.0%
   * - total
     - 66,278
     - 16,450
     - 100%

The read ports and stream buffers alone take over a third of the cells, in
the R holding registers, skid buffers and address FIFOs of the ports and in the
window, operand, poison and holding registers of the buffers. The lanes take
15%, so the count is set by the memory side of the unit far more than by
``LANES``.

Outline of vsu_x4
~~~~~~~~~~~~~~~~~

The outline of ``vsu_x4`` comes from the same rule, applied to its
scan-mapped netlist: 14,069 um2 of cells with scan flops and padding and the
12,148.8 um2 of macros at 46% of a 4:1 core, with the rows moved to the count
that puts the macro pins on the M4 tracks. Its core is 8,842 sites by 444
rows, 477.47 x 119.88 um, inside a die of 479.628 x 122.04 um (58,533.8 um2,
7.6% more than ``vsu``), and the floorplan fills 45.8% of it. The outline is
frozen for this level as that of ``vsu`` is.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Cells synthesized
     - Cells placed
     - Cells routed
   * - ``vsu`` (route-lanes2-e)
     - 66,278
     - 72,495
     - 78,988
   * - ``vsu_x4`` (route-x4-h)
     - 78,789
     - 85,700
     - 92,747

Both lie under the ceiling of 100,000 cells. The synthesized cells of
``vsu_x4`` by unit (run units-x4, grouped as for ``vsu`` above):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Unit
     - Cells
     - Flops
     - Share of cells
   * - lanes (4)
     - 20,346
     - 2,280
     - 25.8%
   * - stream buffers (2)
     - 14,349
     - 3,456
     - 18.2%
   * - read ports (2)
     - 12,179
     - 4,080
     - 15.5%
   * - sequencer
     - 6,341
     - 1,572
     - 8.0%
   * - descriptor queue
     - 4,275
     - 1,301
     - 5.4%
   * - control bit vector streamer, buffer and pipe
     - 4,205
     - 1,274
     - 5.3%
   * - read streamers (2)
     - 3,816
     - 1,104
     - 4.8%
   * - write planner
     - 3,742
     - 1,384
     - 4.7%
   * - write buffer and gather
     - 2,476
     - 788
     - 3.1%
   * - completion
     - 1,868
     - 257
     - 2.4%
   * - AHB-Lite registers, crossings and synchronizers
     - 810
     - 305
     - 1.0%
   * - top level
     - 4,382
     - 0
     - 5.6%
   * - total
     - 78,789
     - 17,801
     - 100%

Two more lanes add 10,149 cells in the lanes and 1,707 in the stream
buffers' windows and operand registers, and the lanes then take a quarter of
the unit.

Placement
~~~~~~~~~

The macros stand in one row along the north edge, 42 um deep (33.6 um for the
write buffer SRAMs), which leaves a logic band of about 59 um on the south side.
The row holds 16 x 16.72 + 3 x 8.36 = 292.6 um of macros, and the remaining
167.5 um of the 460.1 um core is channels, halos and the west end. From west to
east:

#. the AHB-Lite slave, clock entry and reset synchronizers,
#. stream buffer 0 as four mirrored pairs whose pin edges face a shared channel,
#. the centre: the write buffer and control bit vector SRAMs, the lanes below
   them, and the descriptor and completion pins on the north edge,
#. stream buffer 1 as four mirrored pairs.

The window registers and rotators sit in the macro pin channels. The 512 window
flops of a stream buffer take 27 sites each with padding (0.39 um2), about
200 um2 per buffer, spread over its four channels.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 58 15 15

   * - Edge
     - Interfaces
     - Pins
     - Layers
   * - south
     - read manager 0 (344), write manager (378), read manager 1 (344)
     - 1,066
     - M3, M5
   * - north
     - descriptor (258), completion (5)
     - 263
     - M5
   * - west
     - AHB-Lite (93), clocks and resets (4), test (34)
     - 131
     - M4, M6
   * - east
     - none
     - 0
     -

The 1,066 south pins on the 460 um core edge average 0.43 um per pin. Alternating
between M3 (36 nm pitch) and M5 (48 nm pitch), each layer carries a pin every
0.86 um, 24 M3 or 18 M5 tracks. Each AXI manager's pins lie under the unit it
serves. A read manager under its stream buffer (about 134 um of macros) needs
0.39 um per pin. The write manager under the centre (about 100 um) is the
densest at 0.26 um per pin, 0.53 um on each layer, which is still 14 M3 or 11 M5
tracks. The edge is therefore not short of pin sites, and the limit is the
routing of 256-bit buses from the pins to their flops. The north pins lie on M5 over the centre, above the macros' obstructions. The
west pins alternate between M4 and M6, the clocks and resets on M4, and the M6
pins stand on free tracks between the reserved ones. No pin is placed on M7.

Power grid and IR drop
----------------------

M1 and M2 carry the rails, M8 horizontal and M9 vertical straps carry power,
and the M9 straps are the block's supply pins. Rails of one net repeat every
0.54 um and reserved M6 tracks every 0.256 um, so a straight stack from every
rail would land about half its M6 pads on or beside a reserved track. Vertical
M5 straps therefore collect the rails (stacks from M2 to M5 touch no M6 or M7),
and join M8 only where an M8 strap crosses, at positions chosen on free M6 and
M7 tracks. Over each SRAM, M5 straps take its M4 supply pins up to the grid.

The static IR limit is 2.5% of 0.63 V, 15.75 mV on each rail (VDD drop and VSS
rise). The macros draw 16 x 1.5 + 2 x 1.2 + 0.8 = 27.2 mW, 43.2 mA at 0.63 V,
and the cells add the power of the workload's activity. Where the block sits in
a hierarchy, its drop from the M9 pins adds to the drop of the chip's grid down
to those pins, so the 15.75 mV is shared between this block and the chip's
grid, and the block's own measured drop sets what the chip's grid may use.

``vsu_x4`` keeps this grid and its rules. With four lanes both write buffer
regfiles draw current in every cycle, so its M8 straps start where each net
gets two straps over the regfiles (the first VSS strap 2.1 um above their
south edge); on the alternation of ``vsu`` one VSS strap fell over them, and
the VSS drop of the first four-lane layout was 4.26%.

Clock tree
----------

``core_clk`` enters at the middle of the west edge. Its trunk runs east along
the core's centre line on M6 with repeaters, and ribs on M7 feed local trees,
so every trunk net from the root to the last buffer level is on M6 and M7 apart
from pin access. SRAM clock pins join the register tree. The fakeram inputs
need about 50 ps of hold at every corner, which the tree must respect at the
SRAM pins or hold cells must cover. Targets at SS are 350 ps insertion and
80 ps skew over the register clock pins, gated or not, and the SRAM clock lead
given in SRAM clocks. The clock gates themselves hang higher in the tree on
purpose and are not sinks. In release 1.4 they take a trunk of their own,
which leaves the clock trunk its load: a buffer from the net into the trunk's
centre, a buffer for each span beside the span's driver (in ``vsu_x4`` the
west one beside the repeater), and a buffer for each group of at most eight
gates under one rib. Each gated tree is balanced to the mean of the rib
registers by delay cells in front of its gate. The lane gates of ``vsu_x4``
keep their own inverter from the trunk. This structure has not yet met the
insertion limit as routed (run record Clock gating of the register groups). ``fabric_clk`` serves only the west end with a small
tree of its own.

The M6 and M7 width table allows 32 nm, or 160 nm and more. A 160 nm wire with
its spacing needs 304 nm, more than the 224 nm between reserved tracks, so
trunk wires stay 32 nm wide. A spacing-only rule keeps 96 nm to each neighbour,
which the middle of three free tracks provides. An RVT trunk over 400 um with
BUFx16f every 120 um estimates 354 ps before the root and gate, about 415 ps
after, which misses 350 ps. Trunk and rib repeaters are therefore LVT or SLVT.
They are few cells, well inside the limit of 35% SLVT cells.

In ``vsu_x4`` the four lane clock gates hang on an inverter of their own from
the trunk net above their span, which keeps their phase and clocks them a
trunk stage earlier than the span would; as loads of the span net they
stretched it across the lanes. The rib balance of ``vsu_x4`` puts its delay
cells between a rib and its local tree, so the SRAM buffers on the rib are not
delayed with the rib's registers, and it adds a cell only to a rib more than
one cell (30 ps) behind the latest.

Yield rules
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Rule
     - Implementation
     - Count in the rule report
   * - clock trunks on M6 and M7
     - layer range and the spacing-only rule on trunk nets
     - trunk wiring below M6 beyond pin access
   * - padding
     - masters with five or more signal pins, scan flops included, listed from
       the LEF and padded one site on each side before every legalization
     - listed cells without padding
   * - reserved tracks
     - every fourth M6 and M7 track, at a fixed offset from the core origin,
       blocked for the block's own wires, vias, pins and grid
     - block shapes on reserved tracks

Padding costs two sites of 0.054 x 0.27 um, 0.029 um2, per listed cell. Among
the ASAP7 masters these are every scan flop and the wide gates (AND4, AO22,
AOI22, full adders and larger). The 16,450 scan flops alone take 477 um2, 0.9%
of the core, and the count of padded gates comes from the scan-mapped netlist.

The die has 1,839 M6 tracks (64 nm pitch over 117.72 um), of which 456 are
reserved, and 7,223 M7 tracks over 462.24 um, of which 1,802 are reserved.
Signals route on M2 to M5. M6 and M7 carry the clock trunks and the leaf clock
nets, less the reserved tracks, and M8 and M9 carry power only.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - Use
     - Macro
     - Count
   * - stream buffers
     - ``fakeram_256x64`` (1RW, 16.72 x 42 um)
     - 16
   * - control bit vector buffer
     - ``fakeram7_256x32`` (1RW, 8.36 x 42 um)
     - 1
   * - write buffer
     - ``fakeregfile_128x64`` (1R1W, 8.36 x 33.6 um)
     - 2

The kit has no correct model of ``fakeregfile_128x64``, so the project provides
one. The fakeram views are typical only, so sign-off derates them by 10%, and
figures that rest on them are estimates.

Protocol model results
----------------------

The read ordering, credit, write, completion and error rules were checked in
two Murphi models before the protocol units were written. ``vsu_messages``
holds the messages between the streamers, read manager 1 with its two IDs,
memory, the issue stage, the write planner and the completion unit, and treats
any message that a state does not expect as an error. ``vsu_pipe`` holds the
issue stage and the fixed pipe cycle by cycle, with the buffer tables that the
pipe reads in cycle 0 and writes later. ``make model`` runs both, and
``model/murphi/README.rst`` gives their sizes.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Model
     - States
     - Check time
     - Result
   * - ``vsu_messages``
     - 5,568,583
     - 46 s
     - no error, no stuck state
   * - ``vsu_pipe``
     - 99,573
     - 39 s
     - no error, every group can leave from every state

Neither model found a fault of the protocol. Five counterexamples came up while
they were written, two from faults of the model and three from faults seeded to
see each check fail once, and each is kept as a directed test case. The models
fixed these rules, which the units follow:

- A response counts for the descriptor's status in the cycle of its handshake,
  so a control bit vector beat held on R counts when it is accepted.
- Buffer credits are reserved at AR issue and return at the end of cycle 1,
  one cycle after the lanes read the entry.
- The fill side writes one of its two oldest beats into the bank that the lane
  read leaves free, and the staging register writes the mask SRAM only in
  cycles without a lane read.
- A write buffer block is taken by the group that opens it, completes when its
  closing group is written in cycle 10, and is freed after its last W beat or
  when the planner skips it.
- A descriptor completes after its last group has passed the pipe and its
  last issued write burst has its B.

The models leave out source 0 (its rules equal those of source 1 without the
shared channel), rejected and zero-count descriptors, the ranking of responses
in one cycle, groups that straddle two entries, and the B channel in the pipe
model. The message model answers errors only on one descriptor. The units
depart from the models where the models are coarser, and the bench covers each
of these points:

- Read manager 1 has a 4-beat R skid buffer, so ``rready`` falls when the skid
  fills behind a held control bit vector beat rather than at once.
- The issue stage reads at most one entry or mask word ahead of the group at
  the issue position, where the pipe model reads only in issue cycles. The
  read-ahead is bounded, so the staging register still drains.
- B responses are matched to descriptors through an 8-entry FIFO of tags and
  burst addresses, which also gives the failing address to the error capture.
- W beats of a burst can be presented and transferred before its AW is
  presented, as AXI4 allows.
- A descriptor leaves the in-flight count when its completion enters the
  two-entry completion output stage.
