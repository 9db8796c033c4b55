module vsu_wr_buf_tb;
  import vsu_pkg::*;

  localparam int RANDOM_CYCLES = 40000;

  logic                   clk = 1'b0;
  logic                   rst_n;

  // gather inputs
  logic                   valid;
  logic [LANES-1:0]       enable;
  logic [LANES-1:0][31:0] result;
  logic [WB_ENTRY_W-1:0]  entry;
  logic                   half;
  logic                   block_last;
  logic                   desc_last;

  // gather to buffer
  logic                   write_valid;
  logic [WB_ENTRY_W-1:0]  write_entry;
  logic [127:0]           write_data;
  logic [127:0]           write_mask;
  logic [3:0]             write_enables;
  logic                   block_done_valid;
  logic                   block_done_any;
  logic [4:0]             block_done_last_entry;
  logic                   block_done_desc_last;

  // buffer clear and read
  logic                   clear_valid;
  logic [1:0]             clear_block;
  logic                   read_valid;
  logic [WB_ENTRY_W-1:0]  read_entry;
  logic [127:0]           read_data;
  logic [15:0]            read_strobe;

  always #1 clk = ~clk;

  vsu_wr_gather u_gather (
    .scan_en(1'b0),
    .core_clk(clk),
    .rst_n(rst_n),
    .valid(valid),
    .enable(enable),
    .result(result),
    .entry(entry),
    .half(half),
    .block_last(block_last),
    .desc_last(desc_last),
    .write_valid(write_valid),
    .write_entry(write_entry),
    .write_data(write_data),
    .write_mask(write_mask),
    .write_enables(write_enables),
    .block_done_valid(block_done_valid),
    .block_done_any(block_done_any),
    .block_done_last_entry(block_done_last_entry),
    .block_done_desc_last(block_done_desc_last)
  );

  vsu_wr_buf u_buf (
    .core_clk(clk),
    .rst_n(rst_n),
    .clear_valid(clear_valid),
    .clear_block(clear_block),
    .write_valid(write_valid),
    .write_entry(write_entry),
    .write_data(write_data),
    .write_mask(write_mask),
    .write_enables(write_enables),
    .read_valid(read_valid),
    .read_entry(read_entry),
    .read_data(read_data),
    .read_strobe(read_strobe)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s at %0t", what, $time);
      end
    end
  endtask

  // buffer model: data bytes, whether a byte was ever written, element enables, whether the block was ever cleared
  logic [127:0] model_data [WB_ENTRIES];
  bit   [15:0]  model_known [WB_ENTRIES];
  bit   [3:0]   model_strobe [WB_ENTRIES];
  bit   [3:0]   model_cleared = '0;

  // gather expectation for the next cycle
  bit           expect_write;
  bit [6:0]     expect_entry;
  bit [3:0]     expect_enables;
  logic [127:0] expect_data;
  bit           expect_done;
  bit           expect_any;
  bit           expect_desc_last;
  bit           any_open = 1'b0;

  // read expectation for the next cycle
  bit           expect_read = 1'b0;
  logic [127:0] expect_read_data;
  bit   [15:0]  expect_read_known;
  bit   [3:0]   expect_read_strobe;
  bit           expect_strobe_known;

  int entry_range;
  int block_last_percent;

  task automatic cycle(input bit want_group, input bit want_clear, input bit want_read);
    bit [3:0] slots;
    @(negedge clk);

    // gather outputs of this cycle
    check(write_valid == expect_write, "write_valid");
    check(block_done_valid == (expect_write && expect_done), "block_done_valid");
    if (expect_write) begin
      check(write_entry == expect_entry, "write_entry");
      check(write_enables == expect_enables, "write_enables");
      for (int k = 0; k < 4; k++) begin
        check(write_mask[32*k +: 32] == {32{expect_enables[k]}}, "write_mask");
        if (expect_enables[k]) begin
          check(write_data[32*k +: 32] == expect_data[32*k +: 32], "write_data");
        end
      end
      if (expect_done) begin
        check(block_done_any == expect_any, "block_done_any");
        check(block_done_last_entry == expect_entry[4:0], "block_done_last_entry");
        check(block_done_desc_last == expect_desc_last, "block_done_desc_last");
      end
    end

    // read outputs of this cycle
    if (expect_read) begin
      for (int b = 0; b < 16; b++) begin
        if (expect_read_known[b]) begin
          check(read_data[8*b +: 8] == expect_read_data[8*b +: 8], "read_data");
        end
      end
      if (expect_strobe_known) begin
        for (int k = 0; k < 4; k++) begin
          check(read_strobe[4*k +: 4] == {4{expect_read_strobe[k]}}, "read_strobe");
        end
      end
    end

    // a read of this cycle sees the buffer before this cycle's clear and write
    read_valid = want_read;
    read_entry = 7'($urandom);
    if ($urandom % 2 == 0) begin
      read_entry = expect_entry;
    end
    expect_read = read_valid;
    expect_read_data = model_data[read_entry];
    expect_read_known = model_known[read_entry];
    expect_read_strobe = model_strobe[read_entry];
    expect_strobe_known = model_cleared[read_entry / 32];

    // clear, then the gather's write of this cycle
    clear_valid = want_clear;
    clear_block = 2'($urandom);
    if (clear_valid) begin
      for (int e = 32 * clear_block; e < 32 * clear_block + 32; e++) begin
        model_strobe[e] = '0;
      end
      model_cleared[clear_block] = 1'b1;
    end
    if (expect_write) begin
      for (int k = 0; k < 4; k++) begin
        if (expect_enables[k]) begin
          model_data[expect_entry][32*k +: 32] = expect_data[32*k +: 32];
          model_known[expect_entry][4*k +: 4] = 4'hF;
        end
      end
      model_strobe[expect_entry] |= expect_enables;
    end

    // next group into the gather
    valid = want_group;
    enable = LANES'($urandom);
    for (int j = 0; j < LANES; j++) begin
      result[j] = $urandom;
    end
    entry = 7'($urandom % entry_range);
    half = LANES == 2 ? 1'($urandom) : 1'b0;
    block_last = ($urandom % 100) < block_last_percent;
    desc_last = 1'($urandom);

    slots = LANES == 4 ? 4'(enable) : (half ? {2'(enable), 2'b00} : {2'b00, 2'(enable)});
    expect_write = valid;
    if (valid) begin
      expect_entry = entry;
      expect_enables = slots;
      for (int k = 0; k < 4; k++) begin
        expect_data[32*k +: 32] = result[k % LANES];
      end
      expect_done = block_last;
      expect_any = any_open || enable != '0;
      expect_desc_last = desc_last;
      any_open = expect_any && !block_last;
    end else begin
      expect_done = 1'b0;
    end
  endtask

  // both SRAM halves are written only where the mask has bits
  always @(posedge clk) begin
    if (rst_n) begin
      check(u_buf.g_half[0].u_sram.write == (write_valid && write_mask[63:0] != '0), "low half write enable");
      check(u_buf.g_half[1].u_sram.write == (write_valid && write_mask[127:64] != '0), "high half write enable");
    end
  end

  initial begin
    rst_n = 1'b0;
    valid = 1'b0;
    enable = '0;
    result = '0;
    entry = '0;
    half = 1'b0;
    block_last = 1'b0;
    desc_last = 1'b0;
    clear_valid = 1'b0;
    clear_block = '0;
    read_valid = 1'b0;
    read_entry = '0;
    expect_write = 1'b0;
    expect_entry = '0;
    entry_range = WB_ENTRIES;
    block_last_percent = 10;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // every block cleared once, then random traffic over the whole buffer
    while (model_cleared != '1) begin
      cycle(1'b0, 1'b1, 1'b0);
    end
    for (int t = 0; t < RANDOM_CYCLES; t++) begin
      if (t % 1000 == 0) begin
        entry_range = t % 2000 == 0 ? WB_ENTRIES : 4;
        block_last_percent = $urandom % 50;
      end
      cycle(($urandom % 100) < 70, ($urandom % 100) < 3, ($urandom % 100) < 50);
    end
    repeat (3) cycle(1'b0, 1'b0, 1'b0);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "write buffer unit bench failed");
    end
    $finish;
  end

endmodule
