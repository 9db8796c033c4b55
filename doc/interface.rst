Gila-VSU interface
==================

Gila-VSU accepts 256-bit descriptors from the scalar unit, reads up to two FP32
source vectors and a control bit vector through two AXI4 read managers, writes
the enabled results through one AXI4 write manager, and returns one completion
per descriptor in descriptor order. An AHB-Lite slave on the fabric clock holds
control, status, error capture and counters. The core domain runs on
``core_clk`` (1.0 GHz) and the AHB-Lite slave on ``fabric_clk`` (400 MHz),
asynchronous to it.

Ports
-----

Directions are seen from the unit. Budgets are the outside input and output
delays of the functional mode, counted from the mean clock arrival at the port
registers. Every port not listed as ``fabric_clk`` belongs to ``core_clk``.

Descriptor and completion (north edge, centre, 400 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 48

   * - Port
     - Direction
     - Width
     - Use
   * - ``desc_valid``
     - in
     - 1
     - descriptor valid
   * - ``desc_ready``
     - out
     - 1
     - descriptor ready
   * - ``desc_data``
     - in
     - 256
     - descriptor
   * - ``cpl_valid``
     - out
     - 1
     - completion valid
   * - ``cpl_ready``
     - in
     - 1
     - completion ready
   * - ``cpl_status``
     - out
     - 3
     - completion status

AXI4 read managers (south edge, 450 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read manager 0 (prefix ``axi_rd0_``) lies under stream buffer 0 at the west,
and read manager 1 (prefix ``axi_rd1_``) under stream buffer 1 at the east.
Both have the same ports.

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 48

   * - Port
     - Direction
     - Width
     - Value or use
   * - ``arvalid``, ``arready``
     - out, in
     - 1, 1
     - AR handshake
   * - ``araddr``
     - out
     - 48
     - burst address, 32-byte aligned
   * - ``arlen``
     - out
     - 8
     - beats - 1, at most 15
   * - ``arsize``
     - out
     - 3
     - 5 (32 bytes)
   * - ``arburst``
     - out
     - 2
     - 1 (INCR)
   * - ``arid``
     - out
     - 4
     - 0, or 1 for control bit vector bursts on manager 1
   * - ``arlock``, ``arcache``, ``arprot``, ``arqos``
     - out
     - 1, 4, 3, 4
     - constant 0, 4'b0011, 3'b000, 0
   * - ``rvalid``, ``rready``
     - in, out
     - 1, 1
     - R handshake
   * - ``rdata``
     - in
     - 256
     - read data
   * - ``rresp``
     - in
     - 2
     - response
   * - ``rlast``
     - in
     - 1
     - last beat
   * - ``rid``
     - in
     - 4
     - 0 or 1 as issued

AXI4 write manager (south edge, centre, 450 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 48

   * - Port
     - Direction
     - Width
     - Value or use
   * - ``axi_wr_awvalid``, ``axi_wr_awready``
     - out, in
     - 1, 1
     - AW handshake
   * - ``axi_wr_awaddr``
     - out
     - 48
     - burst address, 32-byte aligned
   * - ``axi_wr_awlen``
     - out
     - 8
     - beats - 1, at most 15
   * - ``axi_wr_awsize``, ``axi_wr_awburst``, ``axi_wr_awid``
     - out
     - 3, 2, 4
     - constant 5, 1 (INCR), 0
   * - ``axi_wr_awlock``, ``axi_wr_awcache``, ``axi_wr_awprot``,
       ``axi_wr_awqos``
     - out
     - 1, 4, 3, 4
     - constant 0, 4'b0011, 3'b000, 0
   * - ``axi_wr_wvalid``, ``axi_wr_wready``
     - out, in
     - 1, 1
     - W handshake
   * - ``axi_wr_wdata``
     - out
     - 256
     - write data
   * - ``axi_wr_wstrb``
     - out
     - 32
     - byte strobes
   * - ``axi_wr_wlast``
     - out
     - 1
     - last beat
   * - ``axi_wr_bvalid``, ``axi_wr_bready``
     - in, out
     - 1, 1
     - B handshake
   * - ``axi_wr_bresp``
     - in
     - 2
     - response
   * - ``axi_wr_bid``
     - in
     - 4
     - expected 0, not checked

AHB-Lite slave (west edge, ``fabric_clk``, 1.25 ns)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 48

   * - Port
     - Direction
     - Width
     - Use
   * - ``ahb_hsel``
     - in
     - 1
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - transfer size, 2 is the only legal value
   * - ``ahb_hburst``, ``ahb_hprot``
     - in
     - 3, 4
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - bus ready
   * - ``ahb_hreadyout``
     - out
     - 1
     - slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - 1 for ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - read data

Clocks, resets and test (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 48

   * - Port
     - Direction
     - Width
     - Use and timing
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.0 ns (10 ns in shift)
   * - ``fabric_clk``
     - in
     - 1
     - fabric clock, 2.5 ns (10 ns in shift), asynchronous
   * - ``core_rst_n``
     - in
     - 1
     - core reset, asserted asynchronously, released synchronously to
       ``core_clk``, bounded by 1 ns
   * - ``fabric_rst_n``
     - in
     - 1
     - fabric reset, the HRESETn of the AHB-Lite slave, an input of
       ``fabric_clk`` with 1,250 ps outside
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - 0 in functional mode, 1 in shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - chains 0 to 14 on ``core_clk``, chain 15 on ``fabric_clk``, with 40%
       of the clock period outside (4 ns in shift)

Descriptors
-----------

A descriptor is transferred when ``desc_valid`` and ``desc_ready`` are both 1
at a ``core_clk`` edge. Every transferred descriptor is accepted, runs and gets
one completion unless a core reset intervenes, and it receives the next
acceptance number (0 for the first after a core reset). ``desc_ready`` is 0
while CTRL.ENABLE is 0 or the skid register and queue are full.
``desc_valid`` may fall and ``desc_data`` may change before the transfer, and
the descriptor on ``desc_data`` at the transfer edge is taken.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 47:0
     - source 0 base, byte address
   * - 95:48
     - source 1 base, byte address
   * - 143:96
     - destination base, byte address
   * - 191:144
     - control bit vector base, byte address of any alignment. Element ``i`` is
       bit ``i mod 8`` of byte ``i / 8``.
   * - 223:192
     - scalar ``s``, FP32
   * - 247:224
     - element count (0 to 2^24 - 1)
   * - 251:248
     - operation
   * - 252
     - use control bit vector (0 enables every element)
   * - 253
     - fence: no read or write is issued until every earlier descriptor has
       completed
   * - 255:254
     - reserved, must be 0

Operations
~~~~~~~~~~

Every lane computes ``fma(x, y, z) = x * y + z`` with a single rounding, round
to nearest even, subnormal inputs and outputs kept (no flush), and no
exception flags. Any NaN result, including an invalid operation such as
``0 * inf`` or ``inf - inf``, is the canonical quiet NaN ``0x7FC00000``.

.. list-table::
   :header-rows: 1
   :widths: 8 12 20 30 30

   * - Code
     - Name
     - Result
     - x, y, z
     - Streams
   * - 0
     - AXPY
     - ``s*a + b``
     - s, a, b
     - source 0, source 1
   * - 1
     - FMAS
     - ``a*b + s``
     - a, b, s
     - source 0, source 1
   * - 2
     - MUL
     - ``a*b``
     - a, b, ``0x80000000``
     - source 0, source 1
   * - 3
     - ADD
     - ``a + b``
     - a, ``0x3F800000``, b
     - source 0, source 1
   * - 4
     - SCALE
     - ``s*a``
     - s, a, ``0x80000000``
     - source 0
   * - 5
     - COPY
     - ``a``, bit copy
     - none
     - source 0

Adding ``-0.0`` and multiplying by ``1.0`` keep signed zeros as IEEE 754
defines them. COPY moves the 32 bits unchanged, NaN payloads and signalling
NaNs included. Every operation writes the destination, and the control bit
vector is read only when bit 252 is 1. Codes 6 to 15 are rejected.

Rejection
~~~~~~~~~

A descriptor is rejected when any one of these holds:

#. a reserved bit is 1,
#. the operation code is 6 or more,
#. the count is not 0 and a used source or the destination has a base with
   bits 1:0 not 0,
#. the count is not 0 and a used source or the destination has
   ``base + 4 * count > 2^48``,
#. the count is not 0, bit 252 is 1 and
   ``mask_base + ceil(count / 8) > 2^48``.

Bases of streams that the operation does not use are not checked. A rejected
descriptor makes no bus traffic and completes with status 5. A descriptor with
count 0 that is not rejected makes no traffic and completes with status 0.

Completions
-----------

A completion is transferred when ``cpl_valid`` and ``cpl_ready`` are both 1.
Completions leave in acceptance order, one per descriptor, rejected and count-0
descriptors included. ``cpl_valid`` and ``cpl_status`` hold until the
transfer.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Status
     - Meaning
   * - 0
     - OK
   * - 1
     - read SLVERR or EXOKAY
   * - 2
     - read DECERR
   * - 3
     - write SLVERR or EXOKAY
   * - 4
     - write DECERR
   * - 5
     - rejected

A descriptor completes after every R beat and every B of its bursts has
arrived and all its elements have passed the lanes. A descriptor with no write
burst (count 0, rejected, or every element disabled) completes without a
write response. The status is that of the first failing response in time that
belongs to the descriptor. Failing responses in one cycle rank read manager 0,
then read manager 1 (either ID), then the write manager.

Read bursts
-----------

A source stream covers the 32-byte words from ``floor(base / 32) * 32`` to the
word holding byte ``base + 4 * count - 1``. The control bit vector stream
covers the words from ``floor(mask_base / 32) * 32`` to the word holding byte
``mask_base + ceil(count / 8) - 1``. A stream is split into INCR bursts of
32-byte beats:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Stream
     - Boundary
     - Beats at most
     - Manager and ARID
   * - source 0
     - 512 bytes
     - 16
     - read manager 0, ARID 0
   * - source 1
     - 512 bytes
     - 16
     - read manager 1, ARID 0
   * - control bit vector
     - 128 bytes
     - 4
     - read manager 1, ARID 1

Every burst ends at or before the next boundary, and every burst after the
first starts on a boundary, so the first burst of an unaligned stream ends at
the boundary and no burst crosses 4 KB. For example, source 0 at 0x10E4 with
100 elements covers 0x10E0 to 0x127F, and is read as 9 beats at 0x10E0 and 4
beats at 0x1200. Bursts of one stream are issued in address order.

At most 8 bursts are outstanding per ARID: 8 on read manager 0, and 8 for each
ID on read manager 1. The buffers also limit them, because a burst is issued
only when its buffer space is reserved. R beats of one ID return in order, and
the two IDs of read manager 1 may interleave beat by beat. Bytes of a beat that
lie outside the stream are ignored.

``rready`` is driven from a flop. ``rready`` of read manager 0 stays 1 outside
reset. On read manager 1 it can stay low while a control bit vector beat waits
for the staging register, for at most 9 cycles in a row plus one cycle for each
lane read of the control bit vector buffer in that time.

A beat whose ``rresp`` is SLVERR, DECERR or EXOKAY does not stop the
descriptor. The first element held in the failed beat, and every later element
of the same descriptor, is not written, whichever of source 0, source 1 or the
control bit vector failed. Earlier elements are written normally.

Write bursts
------------

The destination covers the 32-byte words from ``floor(dst / 32) * 32`` to the
word holding byte ``dst + 4 * count - 1``, split into bursts of at most 16
beats by the same 512-byte rule as the sources. Each burst writes its words in
address order with AWSIZE 5 and INCR, and ``wlast`` marks its last beat. The
strobe bits of an element are 1 only when the element is enabled, that is
inside the vector, enabled by the control bit vector and not at or after a
failed read beat. A beat can carry all-zero strobes.

A burst whose strobes are all zero is skipped, with no AW and no W. A burst's
AW is issued only when all its beats are buffered. W bursts follow the order of
AW. W carries on average at most one beat every second cycle, and two beats
can leave in consecutive cycles after ``axi_wr_wready`` was low. Whether W
beats of a burst are presented before or after its AW is free within AXI4
rules.
At most 8 write bursts are outstanding without their B. B returns in order, and
``axi_wr_bready`` is 1 from the first cycle after the internal release.

AHB-Lite registers
------------------

The slave has zero wait states and 32-bit registers. Only word accesses
(``ahb_hsize`` = 2) to the listed offsets are legal. Any other access with
``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` all 1 gets the two-cycle
ERROR response and has no effect. IDLE and BUSY transfers get OKAY. Writes to
read-only registers are ignored with OKAY. Bits not listed read 0 and ignore
writes. A write takes effect at the end of its data phase. The ID register
holds ``0x5653_0000 + LANES`` (0x5653_0002 in ``vsu``, 0x5653_0004 in
``vsu_x4``).

.. list-table::
   :header-rows: 1
   :widths: 9 15 9 14 53

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x5653_0000 + LANES
     - [31:16] 0x5653, [7:0] LANES
   * - 0x04
     - CTRL
     - RW
     - 0x0000_0001
     - [0] ENABLE
   * - 0x08
     - STATUS
     - RO
     - 0x0000_0000
     - [0] IDLE, [1] CORE_RESET, [2] SHADOW_VALID, [6:4] QUEUE_LEVEL
   * - 0x0C
     - ERR_INFO
     - RO
     - 0x0000_0000
     - [0] VALID, [3:2] MANAGER, [5:4] RESP, [31:16] DESC_NUMBER
   * - 0x10
     - ERR_ADDR_LO
     - RO
     - 0x0000_0000
     - failing burst address [31:0]
   * - 0x14
     - ERR_ADDR_HI
     - RO
     - 0x0000_0000
     - [15:0] failing burst address [47:32]
   * - 0x18
     - ERR_CLEAR
     - WO, reads 0
     - 0x0000_0000
     - writing 1 to bit 0 clears the captured error
   * - 0x1C
     - DESC_DONE
     - RO
     - 0x0000_0000
     - completions transferred, wraps
   * - 0x20
     - DESC_ERR
     - RO
     - 0x0000_0000
     - completions transferred with a status other than 0, wraps

While ENABLE is 0, ``desc_ready`` is 0, and descriptors already accepted run to
completion. ``desc_ready`` is 0 at most 4 core cycles after the end of the data
phase of a write that clears ENABLE. IDLE is 1 when no descriptor is in the
skid register, in the queue, in flight, or waiting for its completion
handshake. QUEUE_LEVEL is the number of descriptors in the 4-entry queue.
CORE_RESET is the core reset synchronized to ``fabric_clk`` and is read live.

STATUS (other than CORE_RESET and SHADOW_VALID), ERR_INFO, ERR_ADDR_LO,
ERR_ADDR_HI, DESC_DONE and DESC_ERR are shadow copies of core state. A
four-phase handshake refreshes them at least every 16 fabric cycles, and all
copies of one refresh come from one ``core_clk`` edge. They read 0 with
SHADOW_VALID 0 after either reset until the first refresh. A write to CTRL or
ERR_CLEAR also sets them to 0 with SHADOW_VALID 0 until a refresh that the core
sampled after applying that write, so a copy read with SHADOW_VALID 1 always
reflects every earlier CTRL and ERR_CLEAR write.

Errors
------

The first failing bus response (read or write) after a core reset or an error
clear is captured in ERR_INFO and ERR_ADDR. Later failing responses do not
overwrite it while VALID is 1. Rejections are not captured, and they count in
DESC_ERR.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Value
   * - VALID
     - 1 while an error is captured. ERR_CLEAR sets VALID to 0 and leaves the
       other fields and ERR_ADDR as they were.
   * - MANAGER
     - 0 read manager 0, 1 read manager 1 (either ID), 2 write manager
   * - RESP
     - the AXI response code as received (1 EXOKAY, 2 SLVERR, 3 DECERR)
   * - DESC_NUMBER
     - low 16 bits of the acceptance number of the descriptor that owns the
       burst
   * - ERR_ADDR_LO, ERR_ADDR_HI
     - ``araddr`` or ``awaddr`` of the failing burst

Resets
------

Each domain has its own active-low reset. A reset must stay asserted for at
least four ``fabric_clk`` cycles (10 ns) with both clocks running, because the
registers reset synchronously. No port accepts a transfer while the logic
behind it is in reset.

Core reset
~~~~~~~~~~

``core_rst_n`` is the ARESETn of the unit's four AXI interfaces. The
integration resets the fabric's interfaces to this unit, and the scalar unit's
descriptor and completion ports, with it, and they drop this unit's outstanding
transactions. A core reset ends every descriptor without a completion. Each
beat of a write burst in flight may or may not have landed.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Port or register
     - While asserted
     - After release
   * - ``desc_ready``
     - 0 from the assertion, without a clock edge
     - 1 in the first cycle after the internal release when ENABLE is 1
   * - ``cpl_valid``, every ``arvalid``, ``awvalid``, ``wvalid``
     - 0 from the assertion, without a clock edge
     - 0 until there is traffic
   * - every ``rready``, ``bready``
     - 0 from the assertion, without a clock edge
     - 1 from the first cycle after the internal release
   * - STATUS.CORE_RESET
     - 1
     - 0 within three ``fabric_clk`` cycles after the release
   * - shadow copies, SHADOW_VALID
     - 0
     - 0 until the first refresh after the release
   * - error capture, DESC_DONE, DESC_ERR, acceptance number
     - reset to 0
     - start from 0
   * - AHB-Lite slave, CTRL
     - unaffected, accesses served
     - unaffected

CORE_RESET, SHADOW_VALID and the copies follow the core's synchronized reset,
so they change only once ``core_clk`` has run two edges in reset. An ERR_CLEAR
that the core has not applied when a core reset starts is applied just after
the release, before any response of a descriptor accepted after it.

The internal release comes at the second ``core_clk`` rising edge that samples
``core_rst_n`` high, and ``desc_ready`` rises at the third such edge (with
ENABLE set). A descriptor presented in the first cycle after the internal
release is held by ``desc_valid`` for one cycle and accepted at the edge after
``desc_ready`` rises. Software normally clears ENABLE and waits for
STATUS.IDLE before a core reset.

Fabric reset
~~~~~~~~~~~~

A fabric reset resets the AHB-Lite slave and its registers, so ENABLE returns
to 1, and leaves traffic in the core domain running. While ``fabric_rst_n`` is
0, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0, and no access is taken. The
slave serves an access whose address phase is in the first cycle after
``fabric_rst_n`` rises. Shadow copies read 0 with SHADOW_VALID 0 until the
first refresh. CORE_RESET also reads 1 in the first cycle after a fabric reset. A captured error and the counters live in the core domain and
survive a fabric reset, and no error clear is generated by it.

An ERR_CLEAR write is carried to the core by the first refresh that starts at a
``fabric_clk`` edge after the end of its data phase. A fabric reset that lands
before the core has applied the clear either applies it or drops it as a whole.
The outcome depends on the first ``fabric_clk`` edge that samples
``fabric_rst_n`` at 0, counted from the edge that starts that refresh.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - First edge in reset
     - ERR_CLEAR
   * - the start edge or an earlier one
     - dropped, because the refresh does not start and the slave's pending
       clear is reset
   * - any later edge
     - applied. The fabric reset reaches the core from a ``fabric_clk``
       register sampled at that edge, so the core sees the request at least
       two core cycles before the reset

A dropped clear leaves the error captured. After a fabric reset, software reads
ERR_INFO once SHADOW_VALID is 1 and writes ERR_CLEAR again if VALID is still 1.

Colliding requests
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - a source equal to the destination (in place)
     - every element is read before its own result is written, so the result
       is exact
   * - a source overlapping the destination at another element offset
     - each overlapped element reads the old or the new value, order free
   * - a later descriptor reads an earlier one's destination, no fence
     - each such element reads the old or the new value, order free
   * - the same, with the fence bit set on the later descriptor
     - the new value, because no read issues before the earlier descriptor
       completes
   * - two descriptors write one address
     - the later descriptor's data is final, because writes leave in
       descriptor order on one AWID
   * - two failing responses in one cycle
     - ranked read manager 0, read manager 1, write manager, for each
       descriptor's status and for the capture
   * - ERR_CLEAR applied in the same core cycle as a new failing response
     - the clear applies first, and the new error is captured
   * - AHB write then read of one register, back to back
     - the read returns the written value (CTRL), or 0 (ERR_CLEAR)
   * - AHB write of CTRL or ERR_CLEAR, then a read of a shadow copy
     - 0 with SHADOW_VALID 0 until the next valid refresh
   * - CTRL write while a refresh is in flight
     - that refresh is discarded, and SHADOW_VALID returns with the next one
   * - a descriptor transferred in the cycle in which ENABLE takes effect as 0
     - it is accepted and runs
   * - ERR_CLEAR written while an error is not captured
     - no effect
   * - fabric reset between an ERR_CLEAR write and the core applying it
     - the clear is applied or dropped as a whole, as given under Fabric reset
