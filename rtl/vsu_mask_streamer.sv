module vsu_mask_streamer
  import vsu_pkg::*;
(
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // command
  input  logic               cmd_valid,
  output logic               cmd_ready,
  input  logic [ADDR_W-1:0]  cmd_base,
  input  logic [COUNT_W-1:0] cmd_count,
  input  logic [TAG_W-1:0]   cmd_tag,

  // mask buffer credit return, one per word
  input  logic               release_word,

  // read request
  output logic               ar_valid,
  input  logic               ar_ready,
  output logic [ADDR_W-1:0]  ar_address,
  output logic [7:0]         ar_length,
  output logic [TAG_W-1:0]   ar_tag
);

  localparam int COMMAND_W = ADDR_W + COUNT_W + TAG_W;

  // command queue
  logic                 queue_valid;
  logic                 queue_full;
  logic                 queue_pop;
  logic [ADDR_W-1:0]    queue_base;
  logic [COUNT_W-1:0]   queue_count;
  logic [TAG_W-1:0]     queue_tag;

  assign cmd_ready = !queue_full;

  // verilator lint_off PINCONNECTEMPTY
  vsu_fifo #(.WIDTH(COMMAND_W), .DEPTH(4)) u_queue (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(cmd_valid && cmd_ready),
    .push_data({cmd_base, cmd_count, cmd_tag}),
    .pop(queue_pop),
    .valid(queue_valid),
    .full(queue_full),
    .level(),
    .head({queue_base, queue_count, queue_tag}),
    .peek_pointer('0),
    .peek()
  );
  // verilator lint_on PINCONNECTEMPTY

  // ceil(count/8) bytes from base, so the beats are ceil((8*base[4:0]+count)/256)
  logic                 setup_valid;
  logic                 setup_ready;
  logic [ADDR_W-6:0]    setup_beat;
  logic [COUNT_W-3:0]   setup_beats;
  logic [TAG_W-1:0]     setup_tag;

  assign queue_pop = queue_valid && (!setup_valid || setup_ready);

  always_ff @(posedge core_clk) begin
    if (queue_pop) begin
      setup_beat <= queue_base[ADDR_W-1:5];
      setup_beats <= (COUNT_W - 2)'(({1'b0, queue_count} + (COUNT_W + 1)'({queue_base[4:0], 3'd0}) + (COUNT_W + 1)'(255)) >> 8);
      setup_tag <= queue_tag;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      setup_valid <= 1'b0;
    end else begin
      setup_valid <= queue_pop || (setup_valid && !setup_ready);
    end
  end

  vsu_rd_streamer_burst #(.BOUNDARY_W(2), .CREDIT_W(MB_WORD_W + 1), .CREDIT_SHIFT(3)) u_burst (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .stream_valid(setup_valid),
    .stream_ready(setup_ready),
    .stream_beat(setup_beat),
    .stream_beats(setup_beats),
    .stream_tag(setup_tag),
    .release_credit(release_word),
    .ar_valid(ar_valid),
    .ar_ready(ar_ready),
    .ar_address(ar_address),
    .ar_length(ar_length),
    .ar_tag(ar_tag)
  );

endmodule
