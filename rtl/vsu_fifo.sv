module vsu_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  // clock gates per entry, each over one slice of the entry's bits, so that a
  // wide entry gets a gate for each part of the floor it spreads over
  parameter int PARTS = 1
) (
  input  logic                     core_clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic                     valid,
  output logic                     full,
  output logic [$clog2(DEPTH):0]   level,
  output logic [WIDTH-1:0]         head,
  input  logic [$clog2(DEPTH)-1:0] peek_pointer,
  output logic [WIDTH-1:0]         peek
);

  localparam int POINTER_W = $clog2(DEPTH);

  // storage parts are registers of their own, so that no part is taken for a
  // memory with a write port for each clock gate
  wire  [WIDTH-1:0]     entry [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;

  // pointers and level
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      level <= level + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(pop);
    end
  end

  // storage: an entry takes the clock only in the cycle of a push to it. The
  // load condition stays under the gated clock, so the gate removes only edges
  // on which the entry holds
  localparam int PART_W = (WIDTH + PARTS - 1) / PARTS;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic gate_enable;
    logic [WIDTH-1:0] entry_next;

    assign gate_enable = push & (write_pointer == POINTER_W'(i));

    for (genvar p = 0; p < PARTS; p++) begin : g_part
      localparam int LOW = p * PART_W;
      localparam int HIGH = (p + 1) * PART_W < WIDTH ? (p + 1) * PART_W : WIDTH;
      logic part_clk;
      logic [HIGH-LOW-1:0] bits;

      vsu_clock_gate u_clock_gate (
        .clk(core_clk),
        .enable(gate_enable),
        .scan_en(scan_en),
        .gated_clk(part_clk)
      );

      always_ff @(posedge part_clk) begin
        if (push && write_pointer == POINTER_W'(i)) begin
          bits <= push_data[HIGH-1:LOW];
        end
      end

      assign entry[i][HIGH-1:LOW] = bits;
    end

    // the gate is open in every cycle in which the entry takes a new value
    assign entry_next = (push && write_pointer == POINTER_W'(i)) ? push_data : entry[i];

    assert property (@(posedge core_clk) (entry_next != entry[i]) |-> gate_enable);
  end

  assign valid = level != '0;
  assign full = level == (POINTER_W + 1)'(DEPTH);
  assign head = entry[read_pointer];
  assign peek = entry[peek_pointer];

endmodule
