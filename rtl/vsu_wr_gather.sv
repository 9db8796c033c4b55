module vsu_wr_gather
  import vsu_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // group at the lane outputs
  input  logic                   valid,
  input  logic [LANES-1:0]       enable,
  input  logic [LANES-1:0][31:0] result,
  input  logic [WB_ENTRY_W-1:0]  entry,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                   half,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                   block_last,
  input  logic                   desc_last,

  // write buffer entry
  output logic                   write_valid,
  output logic [WB_ENTRY_W-1:0]  write_entry,
  output logic [127:0]           write_data,
  output logic [127:0]           write_mask,
  output logic [3:0]             write_enables,

  // block completion
  output logic                   block_done_valid,
  output logic                   block_done_any,
  output logic [4:0]             block_done_last_entry,
  output logic                   block_done_desc_last
);

  // element slots of the entry
  logic [3:0] slot_enable;
  logic [3:0] slot_load;

  if (LANES == 4) begin : g_four
    assign slot_enable = enable;
  end else begin : g_two
    assign slot_enable = half ? {enable, 2'b00} : {2'b00, enable};
  end

  assign slot_load = {4{valid}} & slot_enable;

  // Each element slot takes the clock only in the cycle in which a result
  // lands in it. Slots 0 and 1 feed the first write buffer regfile and
  // slots 2 and 3 the second, so every slot gate serves one regfile
  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic        gate_enable;
    logic        slot_clk;
    logic [31:0] slot_next;

    assign gate_enable = valid & slot_enable[k];

    vsu_clock_gate u_clock_gate (
      .clk(core_clk),
      .enable(gate_enable),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (slot_load[k]) begin
        write_data[32*k +: 32] <= result[k % LANES];
      end
    end

    // the gate is open in every cycle in which the slot takes a new value
    assign slot_next = slot_load[k] ? result[k % LANES] : write_data[32*k +: 32];

    assert property (@(posedge core_clk) (slot_next != write_data[32*k +: 32]) |-> gate_enable);
  end

  always_ff @(posedge core_clk) begin
    if (valid) begin
      write_entry <= entry;
      write_enables <= slot_enable;
    end
  end

  // the element masks of each regfile half take the clock with every group
  for (genvar h = 0; h < 2; h++) begin : g_mask
    logic        gate_enable;
    logic        mask_clk;
    logic [63:0] mask_next;

    assign gate_enable = valid;

    vsu_clock_gate u_clock_gate (
      .clk(core_clk),
      .enable(gate_enable),
      .scan_en(scan_en),
      .gated_clk(mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      if (valid) begin
        for (int k = 2 * h; k < 2 * h + 2; k++) begin
          write_mask[32*k +: 32] <= {32{slot_enable[k]}};
        end
      end
    end

    // the gate is open in every cycle in which the mask takes a new value
    assign mask_next = valid ? {{32{slot_enable[2*h+1]}}, {32{slot_enable[2*h]}}} : write_mask[64*h +: 64];

    assert property (@(posedge core_clk) (mask_next != write_mask[64*h +: 64]) |-> gate_enable);
  end

  // enables seen in the open block
  logic any_open;
  logic any_now;

  assign any_now = any_open | (|enable);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      block_done_valid <= 1'b0;
      any_open <= 1'b0;
    end else begin
      write_valid <= valid;
      block_done_valid <= valid & block_last;
      if (valid) begin
        any_open <= any_now & ~block_last;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (valid && block_last) begin
      block_done_any <= any_now;
      block_done_desc_last <= desc_last;
    end
  end

  assign block_done_last_entry = write_entry[4:0];

endmodule
