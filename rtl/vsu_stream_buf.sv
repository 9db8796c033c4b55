module vsu_stream_buf
  import vsu_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // fill
  input  logic                   fill_valid,
  output logic                   fill_ready,
  input  logic [255:0]           fill_data,
  input  logic                   fill_poison,
  output logic [SB_ENTRY_W:0]    written,

  // lane read
  input  logic                   read_valid,
  input  logic [SB_ENTRY_W-1:0]  read_entry,
  input  logic [3:0]             rot_base,
  output logic [LANES-1:0][31:0] operand,
  output logic [LANES-1:0]       operand_poison
);

  localparam int BANK_ADDRESS_W = SB_ENTRY_W - 1;

  // fill state
  logic [SB_ENTRY_W:0]   arrival;
  logic [1:0]            held;
  logic [1:0][255:0]     held_data;
  logic [1:0]            held_poison;
  logic                  next_read_parity;
  logic [SB_ENTRY_W-1:0] oldest;
  logic                  accept;
  logic [1:0]            read_bank;
  logic [1:0]            arriving;
  logic [1:0]            writable;
  logic [1:0]            fill_write;
  logic [1:0]            unwritten;
  logic [1:0]            held_next;
  logic [1:0]            store;
  logic [SB_ENTRY_W:0]   arrival_next;
  logic [SB_ENTRY_W:0]   written_next;
  logic                  next_read_parity_next;

  // bank ports
  logic [1:0][BANK_ADDRESS_W-1:0] write_address;
  logic [1:0][255:0]              write_data;
  logic [1:0]                     write_poison;
  logic [1:0]                     bank_enable;
  logic [1:0][BANK_ADDRESS_W-1:0] bank_address;
  logic [1:0][255:0]              bank_read_data;

  // one poison flag per entry
  logic [SB_ENTRIES-1:0] entry_poison;

  assign oldest = written[SB_ENTRY_W-1:0];
  assign accept = fill_valid & fill_ready;

  // slot oldest[0] holds entry oldest, the other slot oldest + 1, so oldest first means bank oldest[0] first
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_bank[b] = read_valid & (read_entry[0] == b[0]);
      arriving[b] = accept & (arrival[0] == b[0]);
      writable[b] = (held[b] | arriving[b]) & ~read_bank[b];
    end
    for (int b = 0; b < 2; b++) begin
      fill_write[b] = writable[b] & ((oldest[0] == b[0]) | ~writable[oldest[0]]);
    end
  end

  // a beat may arrive for a slot whose held beat is written in the same cycle
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      unwritten[b] = (held[b] | arriving[b]) & ~fill_write[b];
      store[b] = arriving[b] & (held[b] | ~fill_write[b]);
      held_next[b] = unwritten[b] | store[b];
      write_data[b] = held[b] ? held_data[b] : fill_data;
      write_poison[b] = held[b] ? held_poison[b] : fill_poison;
    end
  end

  // entries of the two banks among oldest and oldest + 1
  assign write_address[1] = oldest[SB_ENTRY_W-1:1];
  assign write_address[0] = oldest[SB_ENTRY_W-1:1] + {{(BANK_ADDRESS_W-1){1'b0}}, oldest[0]};

  // in-order written count
  always_comb begin
    arrival_next = arrival + {{SB_ENTRY_W{1'b0}}, accept};
    if (unwritten[oldest[0]]) begin
      written_next = written;
    end else if (unwritten[~oldest[0]]) begin
      written_next = written + 1'b1;
    end else if (held_next != 2'b00) begin
      written_next = written + (SB_ENTRY_W + 1)'(2);
    end else begin
      written_next = arrival_next;
    end
  end

  // lanes read entries in order, so a beat held for the bank that the next lane read cannot use leaves in the next
  // cycle and its slot can take a new beat then
  assign next_read_parity_next = next_read_parity ^ read_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      arrival <= '0;
      written <= '0;
      held <= '0;
      next_read_parity <= 1'b0;
      fill_ready <= 1'b1;
    end else begin
      arrival <= arrival_next;
      written <= written_next;
      held <= held_next;
      next_read_parity <= next_read_parity_next;
      fill_ready <= ~held_next[arrival_next[0]] | (arrival_next[0] != next_read_parity_next);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (store[b]) begin
        held_data[b] <= fill_data;
        held_poison[b] <= fill_poison;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (fill_write[b]) begin
        entry_poison[{write_address[b], b[0]}] <= write_poison[b];
      end
    end
  end

  // banks by entry bit 0, lane read first
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_enable[b] = read_bank[b] | fill_write[b];
    assign bank_address[b] = read_bank[b] ? read_entry[SB_ENTRY_W-1:1] : write_address[b];

    for (genvar part = 0; part < 4; part++) begin : g_part
      vsu_sram_256x64 u_sram (
        .clk(core_clk),
        .enable(bank_enable[b]),
        .write(fill_write[b]),
        .address(bank_address[b]),
        .write_data(write_data[b][64*part +: 64]),
        .read_data(bank_read_data[b][64*part +: 64])
      );
    end
  end

  // read pipeline
  logic                  read_valid_1;
  logic                  read_valid_2;
  logic [SB_ENTRY_W-1:0] read_entry_1;
  logic [3:0]            rot_base_1;
  logic                  rot_changed_2;
  logic [LANES-1:0][3:0] lane_select_2;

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
      read_entry_1 <= read_entry;
    end
  end

  always_ff @(posedge core_clk) begin
    rot_base_1 <= rot_base;
    rot_changed_2 <= rot_base_1 != lane_select_2[0];
    for (int j = 0; j < LANES; j++) begin
      lane_select_2[j] <= rot_base_1 + j[3:0];
    end
  end

  // window, one slot per bank. Each quarter of a slot lies under the SRAM
  // that fills it, so it has a clock gate of its own, open only in the cycle
  // in which the slot loads; the poison flag goes with the first quarter
  logic [1:0][255:0] window;
  logic [1:0]        window_poison;

  for (genvar b = 0; b < 2; b++) begin : g_window
    logic gate_enable;
    logic [256:0] slot_next;

    assign gate_enable = read_valid_1 & (read_entry_1[0] == b[0]);

    for (genvar part = 0; part < 4; part++) begin : g_part
      logic window_clk;

      vsu_clock_gate u_clock_gate (
        .clk(core_clk),
        .enable(gate_enable),
        .scan_en(scan_en),
        .gated_clk(window_clk)
      );

      always_ff @(posedge window_clk) begin
        if (read_valid_1 && read_entry_1[0] == b[0]) begin
          window[b][64*part +: 64] <= bank_read_data[b][64*part +: 64];
          if (part == 0) begin
            window_poison[b] <= entry_poison[read_entry_1];
          end
        end
      end
    end

    // the gates are open in every cycle in which the slot takes a new value
    assign slot_next = (read_valid_1 && read_entry_1[0] == b[0]) ? {entry_poison[read_entry_1], bank_read_data[b]}
                                                                  : {window_poison[b], window[b]};

    assert property (@(posedge core_clk) (slot_next != {window_poison[b], window[b]}) |-> gate_enable);
  end

  // rotate into the operands when the window or the rotation changed
  logic [15:0][31:0] element;

  assign element = window;

  always_ff @(posedge core_clk) begin
    if (read_valid_2 || rot_changed_2) begin
      for (int j = 0; j < LANES; j++) begin
        operand[j] <= element[lane_select_2[j]];
        operand_poison[j] <= window_poison[lane_select_2[j][3]];
      end
    end
  end

endmodule
