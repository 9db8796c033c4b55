module vsu_desc_queue
  import vsu_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     port_enable,
  input  logic                     enable,

  // descriptor port
  input  logic                     desc_valid,
  output logic                     desc_ready,
  input  logic [255:0]             desc_data,

  // queue head
  output logic                     queue_valid,
  output desc_t                    queue_desc,
  output logic [DESC_NUMBER_W-1:0] queue_number,
  input  logic                     queue_pop,
  output logic [2:0]               queue_level,
  output logic                     busy
);

  localparam int DEPTH = 4;
  localparam logic [48:0] ADDRESS_LIMIT = 49'h1_0000_0000_0000;

  // skid register at the pins
  logic         ready;
  logic         accept;
  logic         skid_valid;
  logic         skid_checked;
  logic [255:0] skid;
  logic         push;

  assign desc_ready = ready && port_enable;
  assign accept = desc_valid && desc_ready;

  // The skid register takes the clock only in the cycle of the port
  // handshake, which drives its gates directly. A descriptor spreads over the
  // floor with its fields, so each quarter of it has a gate of its own
  localparam int DESC_W = $bits(desc_t);
  localparam int PARTS = 4;

  logic         skid_gate_enable;
  logic [255:0] skid_next;

  assign skid_gate_enable = desc_valid & desc_ready;

  for (genvar part = 0; part < PARTS; part++) begin : g_skid
    logic skid_clk;

    vsu_clock_gate u_clock_gate (
      .clk(core_clk),
      .enable(skid_gate_enable),
      .scan_en(scan_en),
      .gated_clk(skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      if (accept) begin
        skid[64*part +: 64] <= desc_data[64*part +: 64];
      end
    end
  end

  // the gates are open in every cycle in which the register takes a new value
  assign skid_next = accept ? desc_data : skid;

  assert property (@(posedge core_clk) (skid_next != skid) |-> skid_gate_enable);

  // descriptor fields
  logic [ADDR_W-1:0]  src0_base;
  logic [ADDR_W-1:0]  src1_base;
  logic [ADDR_W-1:0]  dst_base;
  logic [ADDR_W-1:0]  mask_base;
  logic [31:0]        scalar;
  logic [COUNT_W-1:0] count;
  logic [3:0]         op;
  logic               use_mask;
  logic               fence;
  logic [1:0]         reserved;
  logic               use_src1;

  assign {reserved, fence, use_mask, op, count, scalar, mask_base, dst_base, src1_base, src0_base} = skid;
  assign use_src1 = (op == 4'(OP_AXPY)) || (op == 4'(OP_FMAS)) || (op == 4'(OP_MUL)) || (op == 4'(OP_ADD));

  // stream end addresses, exclusive
  logic [ADDR_W:0]    src0_end;
  logic [ADDR_W:0]    src1_end;
  logic [ADDR_W:0]    dst_end;
  logic [ADDR_W:0]    mask_end;
  logic [COUNT_W-3:0] mask_bytes;

  assign mask_bytes = (COUNT_W-2)'(({1'b0, count} + 25'd7) >> 3);
  assign src0_end = {1'b0, src0_base} + {23'd0, count, 2'b00};
  assign src1_end = {1'b0, src1_base} + {23'd0, count, 2'b00};
  assign dst_end = {1'b0, dst_base} + {23'd0, count, 2'b00};
  assign mask_end = {1'b0, mask_base} + {27'd0, mask_bytes};

  // check stage, while the skid register holds the descriptor
  logic check_reserved;
  logic check_op;
  logic check_count_zero;
  logic check_src0;
  logic check_src1;
  logic check_dst;
  logic check_mask;
  logic reject;

  always_ff @(posedge core_clk) begin
    if (skid_valid && !skid_checked) begin
      check_reserved <= reserved != 2'd0;
      check_op <= op >= 4'd6;
      check_count_zero <= count == '0;
      check_src0 <= (src0_base[1:0] != 2'd0) || (src0_end > ADDRESS_LIMIT);
      check_src1 <= (src1_base[1:0] != 2'd0) || (src1_end > ADDRESS_LIMIT);
      check_dst <= (dst_base[1:0] != 2'd0) || (dst_end > ADDRESS_LIMIT);
      check_mask <= mask_end > ADDRESS_LIMIT;
    end
  end

  assign reject = check_reserved || check_op || (!check_count_zero && (check_src0 || (use_src1 && check_src1) || check_dst || (use_mask && check_mask)));

  // queue storage
  // entry parts are registers of their own, so that no part is taken for a
  // memory with a write port for each clock gate
  wire desc_t       entry [DEPTH];
  desc_t            decoded;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       level;
  logic [2:0]       level_next;
  logic             pop;
  logic             room;

  assign decoded.src0 = src0_base;
  assign decoded.src1 = src1_base;
  assign decoded.dst = dst_base;
  assign decoded.mask = mask_base;
  assign decoded.scalar = scalar;
  assign decoded.count = count;
  assign decoded.op = op_t'(op[2:0]);
  assign decoded.use_src1 = use_src1;
  assign decoded.use_mask = use_mask;
  assign decoded.fence = fence;
  assign decoded.reject = reject;

  assign room = level != 3'(DEPTH);
  assign push = skid_valid && skid_checked && room;
  assign pop = queue_pop && queue_valid;
  assign level_next = level + 3'(push) - 3'(pop);

  // An entry takes the clock only while a checked descriptor waits for it:
  // its gate opens on the skid state and the write pointer, a superset of the
  // push, which also needs room, and the push stays the load condition
  localparam int PART_W = (DESC_W + PARTS - 1) / PARTS;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic  gate_enable;
    desc_t entry_next;

    assign gate_enable = skid_valid & skid_checked & (write_pointer == 2'(i));

    for (genvar part = 0; part < PARTS; part++) begin : g_part
      localparam int LOW = part * PART_W;
      localparam int HIGH = (part + 1) * PART_W < DESC_W ? (part + 1) * PART_W : DESC_W;
      logic entry_clk;
      logic [HIGH-LOW-1:0] bits;

      vsu_clock_gate u_clock_gate (
        .clk(core_clk),
        .enable(gate_enable),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (push && write_pointer == 2'(i)) begin
          bits <= decoded[HIGH-1:LOW];
        end
      end

      assign entry[i][HIGH-1:LOW] = bits;
    end

    // the gates are open in every cycle in which the entry takes a new value
    assign entry_next = (push && write_pointer == 2'(i)) ? decoded : entry[i];

    assert property (@(posedge core_clk) (entry_next != entry[i]) |-> gate_enable);
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      level <= 3'd0;
      queue_number <= '0;
    end else begin
      level <= level_next;
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
        queue_number <= queue_number + 1'b1;
      end
    end
  end

  assign queue_valid = level != 3'd0;
  assign queue_desc = entry[read_pointer];
  assign queue_level = level;

  // skid control
  logic skid_valid_next;
  logic skid_checked_next;

  assign skid_valid_next = accept || (skid_valid && !push);
  assign skid_checked_next = skid_valid && !push;

  // ready also rises while the check stage runs when the push at the end of
  // the next cycle is certain, so a new descriptor can land as the old one leaves
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_checked <= 1'b0;
      ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      skid_checked <= skid_checked_next;
      ready <= enable && (!skid_valid_next || (skid_checked_next && level_next != 3'(DEPTH)));
    end
  end

  assign busy = skid_valid;

endmodule
