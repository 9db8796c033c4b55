module vsu_mask_buf
  import vsu_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // fill
  input  logic                 fill_valid,
  output logic                 fill_ready,
  input  logic [255:0]         fill_data,
  input  logic                 fill_poison,
  output logic [MB_WORD_W:0]   written,

  // lane read
  input  logic                 read_valid,
  input  logic [MB_WORD_W-1:0] read_word,
  input  logic [5:0]           rot_base,
  output logic [LANES-1:0]     mask_bit,
  output logic [LANES-1:0]     mask_poison
);

  localparam int BEAT_SLOTS = MB_WORDS / 8;

  // staging register
  logic             staged;
  logic [7:0][31:0] staged_data;
  logic             staged_poison;
  logic             accept;
  logic             drain;
  logic             drain_last;
  logic             staged_next;

  // one poison flag per beat slot
  logic [BEAT_SLOTS-1:0] beat_poison;

  assign accept = fill_valid & fill_ready;
  assign drain = staged & ~read_valid;
  assign drain_last = drain & (written[2:0] == 3'd7);
  assign staged_next = (staged & ~drain_last) | accept;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
      fill_ready <= 1'b1;
      written <= '0;
    end else begin
      staged <= staged_next;
      fill_ready <= ~staged_next;
      written <= written + {{MB_WORD_W{1'b0}}, drain};
    end
  end

  // the staging register takes the clock only in the cycle of the fill
  // handshake, which drives its gate directly
  logic         staged_gate_enable;
  logic         staged_clk;
  logic [256:0] staged_value_next;

  assign staged_gate_enable = fill_valid & fill_ready;

  vsu_clock_gate u_staged_gate (
    .clk(core_clk),
    .enable(staged_gate_enable),
    .scan_en(scan_en),
    .gated_clk(staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    if (accept) begin
      staged_data <= fill_data;
      staged_poison <= fill_poison;
    end
  end

  // the gate is open in every cycle in which the register takes a new value
  assign staged_value_next = accept ? {fill_poison, fill_data} : {staged_poison, staged_data};

  assert property (@(posedge core_clk) (staged_value_next != {staged_poison, staged_data}) |-> staged_gate_enable);

  // beats start on a multiple of eight words, so the poison goes in with word 0
  always_ff @(posedge core_clk) begin
    if (drain && written[2:0] == 3'd0) begin
      beat_poison[written[MB_WORD_W-1:3]] <= staged_poison;
    end
  end

  // lane read first, drain when the port is free
  logic [31:0] sram_read_data;

  vsu_sram_256x32 u_sram (
    .clk(core_clk),
    .enable(read_valid | drain),
    .write(drain),
    .address(read_valid ? read_word : written[MB_WORD_W-1:0]),
    .write_data(staged_data[written[2:0]]),
    .read_data(sram_read_data)
  );

  // read pipeline
  logic                  read_valid_1;
  logic                  read_valid_2;
  logic [MB_WORD_W-4:0]  read_slot_1;
  logic                  read_parity_1;
  logic [5:0]            rot_base_1;
  logic                  rot_changed_2;
  logic [LANES-1:0][5:0] lane_select_2;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
    end else begin
      read_valid_1 <= read_valid;
      read_valid_2 <= read_valid_1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_valid) begin
      read_slot_1 <= read_word[MB_WORD_W-1:3];
      read_parity_1 <= read_word[0];
    end
  end

  always_ff @(posedge core_clk) begin
    rot_base_1 <= rot_base;
    rot_changed_2 <= rot_base_1 != lane_select_2[0];
    for (int j = 0; j < LANES; j++) begin
      lane_select_2[j] <= rot_base_1 + j[5:0];
    end
  end

  // window, one word per parity, each with a clock gate open only in the
  // cycle in which the word loads
  logic [1:0][31:0] window;
  logic [1:0]       window_poison;

  for (genvar b = 0; b < 2; b++) begin : g_window
    logic        gate_enable;
    logic        window_clk;
    logic [32:0] word_next;

    assign gate_enable = read_valid_1 & (read_parity_1 == b[0]);

    vsu_clock_gate u_clock_gate (
      .clk(core_clk),
      .enable(gate_enable),
      .scan_en(scan_en),
      .gated_clk(window_clk)
    );

    always_ff @(posedge window_clk) begin
      if (read_valid_1 && read_parity_1 == b[0]) begin
        window[b] <= sram_read_data;
        window_poison[b] <= beat_poison[read_slot_1];
      end
    end

    // the gate is open in every cycle in which the word takes a new value
    assign word_next = (read_valid_1 && read_parity_1 == b[0]) ? {beat_poison[read_slot_1], sram_read_data}
                                                                : {window_poison[b], window[b]};

    assert property (@(posedge core_clk) (word_next != {window_poison[b], window[b]}) |-> gate_enable);
  end

  // rotate into the lane bits when the window or the rotation changed
  logic [63:0] window_bits;

  assign window_bits = window;

  always_ff @(posedge core_clk) begin
    if (read_valid_2 || rot_changed_2) begin
      for (int j = 0; j < LANES; j++) begin
        mask_bit[j] <= window_bits[lane_select_2[j]];
        mask_poison[j] <= window_poison[lane_select_2[j][5]];
      end
    end
  end

endmodule
