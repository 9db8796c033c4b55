module tb_desc_queue;

  import vsu_pkg::*;

  localparam longint unsigned LIMIT = 64'h1_0000_0000_0000;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  logic core_clk = 1'b0;

  always begin
    #500;
    core_clk = ~core_clk;
  end

  logic core_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n;
  logic port_enable;

  vsu_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n)
  );

  assign port_enable = core_rst_n | test_mode;

  logic                     enable = 1'b1;
  logic                     desc_valid = 1'b0;
  logic                     desc_ready;
  logic [255:0]             desc_data = '0;
  logic                     queue_valid;
  desc_t                    queue_desc;
  logic [DESC_NUMBER_W-1:0] queue_number;
  logic                     queue_pop = 1'b0;
  logic [2:0]               queue_level;
  logic                     busy;

  vsu_desc_queue u_desc_queue (
    .scan_en(1'b0),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .port_enable(port_enable),
    .enable(enable),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .queue_valid(queue_valid),
    .queue_desc(queue_desc),
    .queue_number(queue_number),
    .queue_pop(queue_pop),
    .queue_level(queue_level),
    .busy(busy)
  );

  // reference checks, in 64-bit arithmetic
  function automatic bit model_reject(logic [255:0] d);
    longint unsigned src0 = 64'(d[47:0]);
    longint unsigned src1 = 64'(d[95:48]);
    longint unsigned dst = 64'(d[143:96]);
    longint unsigned mask = 64'(d[191:144]);
    longint unsigned count = 64'(d[247:224]);
    int op = int'(d[251:248]);
    bit use_mask = d[252];
    bit use_src1 = op <= 3;
    bit reject = 1'b0;
    if (d[255:254] != 2'b00 || op >= 6) begin
      reject = 1'b1;
    end
    if (count != 0) begin
      if (src0 % 4 != 0 || src0 + 4 * count > LIMIT) begin
        reject = 1'b1;
      end
      if (use_src1 && (src1 % 4 != 0 || src1 + 4 * count > LIMIT)) begin
        reject = 1'b1;
      end
      if (dst % 4 != 0 || dst + 4 * count > LIMIT) begin
        reject = 1'b1;
      end
      if (use_mask && mask + (count + 7) / 8 > LIMIT) begin
        reject = 1'b1;
      end
    end
    return reject;
  endfunction

  function automatic logic [255:0] make_desc(logic [47:0] src0, logic [47:0] src1, logic [47:0] dst, logic [47:0] mask,
                                             logic [23:0] count, logic [3:0] op, bit use_mask = 1'b0, bit fence = 1'b0,
                                             logic [1:0] reserved = 2'b00, logic [31:0] scalar = 32'h3F80_0000);
    return {reserved, fence, use_mask, op, count, scalar, mask, dst, src1, src0};
  endfunction

  // scoreboard of accepted descriptors
  typedef struct {
    logic [255:0]             data;
    logic [DESC_NUMBER_W-1:0] number;
  } accepted_t;

  accepted_t expected[$];
  int accepted_count = 0;
  int popped_count = 0;
  logic [DESC_NUMBER_W-1:0] next_number = '0;
  bit expect_reject_known = 1'b0;
  bit expect_reject = 1'b0;

  // descriptor source and queue sink, driven at the falling edge; a
  // transfer is recorded there when it will happen at the next rising edge
  logic [255:0] send_queue[$];
  int valid_percent = 100;
  int pop_percent = 100;
  bit holding = 1'b0;

  always @(negedge core_clk) begin
    if (send_queue.size() != 0 && (holding || $urandom_range(1, 100) <= valid_percent)) begin
      desc_valid = 1'b1;
      desc_data = send_queue[0];
    end else begin
      desc_valid = 1'b0;
      desc_data = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    end
    holding = desc_valid && !desc_ready;
    if (desc_valid && desc_ready) begin
      accepted_t a;
      a.data = desc_data;
      a.number = next_number;
      next_number++;
      expected.push_back(a);
      accepted_count++;
      void'(send_queue.pop_front());
    end
  end

  always @(negedge core_clk) begin
    queue_pop = queue_valid && ($urandom_range(1, 100) <= pop_percent);
    if (queue_pop) begin
      accepted_t a;
      logic [255:0] d;
      bit reject;
      if (expected.size() == 0) begin
        check(1'b0, "pop with nothing accepted");
      end else begin
        a = expected.pop_front();
        d = a.data;
        reject = model_reject(d);
        popped_count++;
        check(queue_number == a.number, $sformatf("number %0d, expected %0d", queue_number, a.number));
        check(queue_desc.reject == reject, $sformatf("descriptor %0d reject %0d, expected %0d", a.number, queue_desc.reject, reject));
        if (expect_reject_known) begin
          check(reject == expect_reject, $sformatf("descriptor %0d reference reject %0d, directed %0d", a.number, reject, expect_reject));
        end
        check(queue_desc.src0 == d[47:0] && queue_desc.src1 == d[95:48] && queue_desc.dst == d[143:96] && queue_desc.mask == d[191:144],
              $sformatf("descriptor %0d bases", a.number));
        check(queue_desc.scalar == d[223:192] && queue_desc.count == d[247:224], $sformatf("descriptor %0d scalar and count", a.number));
        check(queue_desc.use_mask == d[252] && queue_desc.fence == d[253], $sformatf("descriptor %0d flags", a.number));
        if (!reject) begin
          check(queue_desc.op == op_t'(d[250:248]), $sformatf("descriptor %0d op", a.number));
          check(queue_desc.use_src1 == (d[251:248] <= 4'd3), $sformatf("descriptor %0d use_src1", a.number));
        end
      end
    end
  end

  task automatic drain(input int limit = 2000);
    int n = 0;
    while ((send_queue.size() != 0 || expected.size() != 0 || busy) && n < limit) begin
      @(posedge core_clk);
      n++;
    end
    #1;
    check(n < limit, "queue drained");
  endtask

  task automatic send_directed(input logic [255:0] d, input bit reject, input string name);
    check(model_reject(d) == reject, $sformatf("reference agrees on %s", name));
    expect_reject_known = 1'b1;
    expect_reject = reject;
    send_queue.push_back(d);
    drain();
    expect_reject_known = 1'b0;
  endtask

  task automatic core_reset_release();
    int edges;
    @(negedge core_clk);
    #($urandom_range(1, 400));
    core_rst_n = 1'b1;
    edges = 0;
    while (edges < 2) begin
      @(posedge core_clk);
      edges++;
      #1;
      check(!desc_ready, $sformatf("desc_ready low after edge %0d of the reset release", edges));
    end
    @(posedge core_clk);
    #1;
    check(desc_ready, "desc_ready high after the third edge of the reset release");
    check(queue_level == 3'd0 && !queue_valid && !busy && queue_number == '0, "queue empty after reset");
  endtask

  logic [47:0] top;
  int          accepted_before;
  int          lost;
  int          cycles;

  initial begin
    // reset, and desc_ready timing when the reset is released
    repeat (4) @(posedge core_clk);
    check(!desc_ready, "desc_ready low in reset");
    core_reset_release();

    // accepted descriptors
    send_directed(make_desc(48'h1000, 48'h2000, 48'h3000, 48'h4001, 24'd100, 4'd0), 1'b0, "AXPY");
    send_directed(make_desc(48'h1000, 48'h2000, 48'h3000, 48'h4003, 24'd100, 4'd1, 1'b1, 1'b1), 1'b0, "FMAS with mask and fence");

    // every rejection reason
    send_directed(make_desc(48'h1000, 48'h2000, 48'h3000, 48'h4000, 24'd1, 4'd0, 1'b0, 1'b0, 2'b01), 1'b1, "reserved bit 254");
    send_directed(make_desc(48'h1000, 48'h2000, 48'h3000, 48'h4000, 24'd1, 4'd0, 1'b0, 1'b0, 2'b10), 1'b1, "reserved bit 255");
    send_directed(make_desc(48'h1000, 48'h2000, 48'h3000, 48'h4000, 24'd0, 4'd0, 1'b0, 1'b0, 2'b10), 1'b1, "reserved bit with count 0");
    for (int op = 6; op < 16; op++) begin
      send_directed(make_desc(48'h1000, 48'h2000, 48'h3000, 48'h4000, 24'd8, 4'(op)), 1'b1, $sformatf("op %0d", op));
    end
    send_directed(make_desc(48'h1000, 48'h2000, 48'h3000, 48'h4000, 24'd0, 4'd6), 1'b1, "op 6 with count 0");
    for (int offset = 1; offset < 4; offset++) begin
      send_directed(make_desc(48'h1000 + 48'(offset), 48'h2000, 48'h3000, 48'h4000, 24'd8, 4'd5), 1'b1, "misaligned src0");
      send_directed(make_desc(48'h1000, 48'h2000 + 48'(offset), 48'h3000, 48'h4000, 24'd8, 4'd3), 1'b1, "misaligned src1 used");
      send_directed(make_desc(48'h1000, 48'h2000, 48'h3000 + 48'(offset), 48'h4000, 24'd8, 4'd4), 1'b1, "misaligned dst");
    end
    send_directed(make_desc(48'h1000, 48'h2002, 48'h3000, 48'h4000, 24'd8, 4'd5), 1'b0, "misaligned src1 unused by COPY");
    send_directed(make_desc(48'h1000, 48'h2001, 48'h3000, 48'h4000, 24'd8, 4'd4), 1'b0, "misaligned src1 unused by SCALE");
    send_directed(make_desc(48'h1001, 48'h2001, 48'h3003, 48'h4000, 24'd0, 4'd0), 1'b0, "count 0 with misaligned bases");
    send_directed(make_desc(48'h1000, 48'h2001, 48'h3000, 48'h4000, 24'd0, 4'd5), 1'b0, "count 0 with misaligned unused base");

    // end of the address space: base + 4 * count may equal 2^48 but not pass it
    top = 48'hFFFF_FFFF_FFFF;
    send_directed(make_desc(top - 48'd399, 48'h2000, 48'h3000, 48'h4000, 24'd100, 4'd5), 1'b0, "src0 ends at 2^48");
    send_directed(make_desc(top - 48'd395, 48'h2000, 48'h3000, 48'h4000, 24'd100, 4'd5), 1'b1, "src0 past 2^48");
    send_directed(make_desc(48'h1000, top - 48'd399, 48'h3000, 48'h4000, 24'd100, 4'd2), 1'b0, "src1 ends at 2^48");
    send_directed(make_desc(48'h1000, top - 48'd395, 48'h3000, 48'h4000, 24'd100, 4'd2), 1'b1, "src1 past 2^48");
    send_directed(make_desc(48'h1000, top - 48'd395, 48'h3000, 48'h4000, 24'd100, 4'd5), 1'b0, "src1 past 2^48 unused");
    send_directed(make_desc(48'h1000, 48'h2000, top - 48'd399, 48'h4000, 24'd100, 4'd0), 1'b0, "dst ends at 2^48");
    send_directed(make_desc(48'h1000, 48'h2000, top - 48'd395, 48'h4000, 24'd100, 4'd0), 1'b1, "dst past 2^48");
    send_directed(make_desc(48'h1000, 48'h2000, 48'h3000, top - 48'd12, 24'd100, 4'd0, 1'b1), 1'b0, "mask of 13 bytes ends at 2^48");
    send_directed(make_desc(48'h1000, 48'h2000, 48'h3000, top - 48'd11, 24'd100, 4'd0, 1'b1), 1'b1, "mask of 13 bytes past 2^48");
    send_directed(make_desc(48'h1000, 48'h2000, 48'h3000, top - 48'd11, 24'd96, 4'd0, 1'b1), 1'b0, "mask of 12 bytes ends at 2^48");
    send_directed(make_desc(48'h1000, 48'h2000, 48'h3000, top, 24'd1, 4'd0, 1'b1), 1'b0, "mask of 1 byte in the last byte");
    send_directed(make_desc(48'h1000, 48'h2000, 48'h3000, top, 24'd9, 4'd0, 1'b1), 1'b1, "mask of 2 bytes from the last byte");
    send_directed(make_desc(48'h1000, 48'h2000, 48'h3000, top, 24'd9, 4'd0, 1'b0), 1'b0, "mask past 2^48 unused");
    send_directed(make_desc(top - 48'd3, 48'h2000, 48'h3000, 48'h4000, 24'hFF_FFFF, 4'd5), 1'b1, "largest count at the top");
    send_directed(make_desc(48'h0, 48'h0, 48'h0, 48'h0, 24'hFF_FFFF, 4'd0, 1'b1), 1'b0, "largest count at 0");
    send_directed(make_desc(48'h1000, 48'h2000, top - 48'd3, 48'h4000, 24'd0, 4'd0), 1'b0, "count 0 at the top");

    // queue full: the skid holds a fifth and desc_ready stays low
    pop_percent = 0;
    accepted_before = accepted_count;
    for (int i = 0; i < 6; i++) begin
      send_queue.push_back(make_desc(48'h1000 * 48'(i), 48'h2000, 48'h3000, 48'h4000, 24'(i + 1), 4'd0));
    end
    repeat (20) @(posedge core_clk);
    #1;
    check(queue_level == 3'd4 && queue_valid, $sformatf("queue full at level %0d", queue_level));
    check(busy && !desc_ready, "skid holds the fifth descriptor and desc_ready is low");
    check(accepted_count == accepted_before + 5, $sformatf("five accepted while full (%0d)", accepted_count - accepted_before));
    pop_percent = 100;
    drain();
    check(queue_level == 3'd0 && !busy, "queue empty after draining");

    // enable low holds desc_ready low; an accepted descriptor still leaves
    send_queue.push_back(make_desc(48'h1000, 48'h2000, 48'h3000, 48'h4000, 24'd4, 4'd0));
    @(negedge core_clk);
    enable = 1'b0;
    repeat (2) @(posedge core_clk);
    #1;
    check(!desc_ready, "desc_ready low with ENABLE low");
    repeat (10) @(posedge core_clk);
    #1;
    check(!desc_ready && !busy && queue_level == 3'd0, "nothing held with ENABLE low");
    check(send_queue.size() == 1 || expected.size() == 0, "no descriptor taken with ENABLE low after it settled");
    @(negedge core_clk);
    enable = 1'b1;
    drain();

    // rate with no back-pressure: one descriptor every two cycles
    for (int i = 0; i < 40; i++) begin
      send_queue.push_back(make_desc(48'h1000, 48'h2000, 48'h3000, 48'h4000, 24'd64, 4'd3));
    end
    cycles = 0;
    while (send_queue.size() != 0) begin
      @(posedge core_clk);
      cycles++;
    end
    drain();
    check(cycles <= 81, $sformatf("40 descriptors accepted in %0d cycles", cycles));
    $display("accept rate: 40 descriptors in %0d cycles", cycles);

    // random traffic with back-pressure on both sides
    valid_percent = 60;
    pop_percent = 40;
    for (int i = 0; i < 3000; i++) begin
      logic [255:0] d;
      logic [47:0] near;
      d = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      d[255:254] = ($urandom_range(0, 9) == 0) ? 2'($urandom()) : 2'b00;
      d[251:248] = ($urandom_range(0, 4) == 0) ? 4'($urandom()) : 4'($urandom_range(0, 5));
      d[247:224] = ($urandom_range(0, 5) == 0) ? 24'd0 : (($urandom_range(0, 1) == 0) ? 24'($urandom_range(1, 5000)) : 24'($urandom()));
      for (int s = 0; s < 4; s++) begin
        near = top - 48'($urandom_range(0, 70000));
        if ($urandom_range(0, 2) == 0) begin
          d[48*s +: 48] = near;
        end
        if (s < 3 && $urandom_range(0, 3) != 0) begin
          d[48*s +: 2] = 2'b00;
        end
      end
      send_queue.push_back(d);
      if (i % 500 == 250) begin
        drain(100000);
      end
    end
    drain(100000);
    valid_percent = 100;
    pop_percent = 100;

    // core reset in mid-traffic: numbering restarts and the port drops at once
    for (int i = 0; i < 8; i++) begin
      send_queue.push_back(make_desc(48'h1000, 48'h2000, 48'h3000, 48'h4000, 24'd64, 4'd3));
    end
    pop_percent = 0;
    repeat (12) @(posedge core_clk);
    #300;
    core_rst_n = 1'b0;
    lost = accepted_count - popped_count;
    #1;
    check(!desc_ready, "desc_ready drops as soon as core_rst_n falls");
    repeat (4) @(posedge core_clk);
    #1;
    check(!desc_ready && !queue_valid && queue_level == 3'd0 && !busy, "queue empty in reset");
    expected.delete();
    next_number = '0;
    core_reset_release();
    pop_percent = 100;
    drain();
    check(lost == 5 && popped_count == accepted_count - lost, $sformatf("every accepted descriptor left the queue or was reset (%0d of %0d)", popped_count, accepted_count));

    $display("%0d descriptors checked", popped_count);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "desc_queue unit bench failed");
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "desc_queue unit bench timed out");
  end

endmodule
