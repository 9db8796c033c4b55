module tb_ahb;

  import vsu_pkg::*;

  localparam int SHADOW_W = 137;
  localparam int REFRESH_LIMIT = 16;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERR_INFO = 12'h00C;
  localparam logic [11:0] ADDR_ERR_ADDR_LO = 12'h010;
  localparam logic [11:0] ADDR_ERR_ADDR_HI = 12'h014;
  localparam logic [11:0] ADDR_ERR_CLEAR = 12'h018;
  localparam logic [11:0] ADDR_DESC_DONE = 12'h01C;
  localparam logic [11:0] ADDR_DESC_ERR = 12'h020;

  localparam logic [47:0] MODEL_ERR_ADDRESS = 48'hA5C3_1234_5678;
  localparam logic [15:0] MODEL_ERR_NUMBER = 16'hBEEF;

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

  // clocks, asynchronous and drifting so that every phase is seen
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  always begin
    #500;
    core_clk = ~core_clk;
  end

  always begin
    #1251;
    fabric_clk = 1'b1;
    #1252;
    fabric_clk = 1'b0;
  end

  // resets and the crossing, wired as in the top level
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic core_reset_n;
  logic fabric_reset_n;
  logic fabric_reset_in_core_n;
  logic core_reset_in_fabric_n;

  vsu_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  assign fabric_reset_n = fabric_rst_n | test_mode;

  logic fabric_reset_launch_n;

  always_ff @(posedge fabric_clk) begin
    fabric_reset_launch_n <= fabric_reset_n;
  end

  vsu_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_fabric_reset_to_core (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .d(fabric_reset_launch_n),
    .q(fabric_reset_in_core_n)
  );

  vsu_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_core_reset_to_fabric (
    .clk(fabric_clk),
    .rst_n(fabric_reset_n),
    .d(core_reset_n),
    .q(core_reset_in_fabric_n)
  );

  logic                ctrl_enable;
  logic                core_enable;
  logic                clear_request;
  logic                clear_taken;
  logic                launch;
  logic                update_valid;
  logic [SHADOW_W-1:0] update_data;
  logic                core_error_clear;
  logic [SHADOW_W-1:0] core_status;

  vsu_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_enable_sync (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .d(ctrl_enable),
    .q(core_enable)
  );

  vsu_cdc_shadow #(.WIDTH(SHADOW_W)) u_cdc_shadow (
    .scan_en(1'b0),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_reset_n & core_reset_in_fabric_n),
    .fabric_clear_request(clear_request),
    .fabric_clear_taken(clear_taken),
    .fabric_launch(launch),
    .fabric_update_valid(update_valid),
    .fabric_update_data(update_data),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n & fabric_reset_in_core_n),
    .core_error_clear(core_error_clear),
    .core_status(core_status)
  );

  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready_other = 1'b1;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  // a single slave: the bus ready is its own, unless the test holds it low
  assign hready = hreadyout & hready_other;

  vsu_ahb_regs u_ahb_regs (
    .scan_en(1'b0),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_reset_n),
    .fabric_port_enable(fabric_rst_n | test_mode),
    .core_in_reset(~core_reset_in_fabric_n),
    .ahb_hsel(hsel),
    .ahb_haddr(haddr),
    .ahb_htrans(htrans),
    .ahb_hwrite(hwrite),
    .ahb_hsize(hsize),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd3),
    .ahb_hwdata(hwdata),
    .ahb_hready(hready),
    .ahb_hreadyout(hreadyout),
    .ahb_hresp(hresp),
    .ahb_hrdata(hrdata),
    .ctrl_enable(ctrl_enable),
    .clear_request(clear_request),
    .clear_taken(clear_taken),
    .launch(launch),
    .update_valid(update_valid),
    .update_data(update_data)
  );

  // core status model: desc_ready follows ENABLE one cycle after its
  // synchronizer, DESC_DONE counts core cycles, one error can be injected
  logic        model_ready;
  logic [31:0] model_cycles;
  logic        model_err_valid;
  logic        inject_error = 1'b0;
  int          clear_pulses = 0;

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      model_ready <= 1'b0;
      model_cycles <= '0;
      model_err_valid <= 1'b0;
    end else begin
      model_ready <= core_enable;
      model_cycles <= model_cycles + 32'd1;
      if (core_error_clear) begin
        model_err_valid <= 1'b0;
      end else if (inject_error) begin
        model_err_valid <= 1'b1;
      end
    end
  end

  always @(posedge core_clk) begin
    if (core_error_clear) begin
      clear_pulses++;
    end
  end

  assign core_status = {31'd0, model_ready, model_cycles, MODEL_ERR_ADDRESS, MODEL_ERR_NUMBER, 2'd2, 2'd1, model_err_valid, 3'd3, 1'b1};

  // refresh period, in fabric cycles between two updates of the copies
  int refresh_gap = 0;
  int refresh_worst = 0;
  int refresh_count = 0;
  bit refresh_watch = 1'b0;

  always @(posedge fabric_clk) begin
    if (!(fabric_reset_n && core_reset_in_fabric_n) || !refresh_watch) begin
      refresh_gap <= 0;
    end else if (update_valid) begin
      if (refresh_gap > 0) begin
        refresh_count <= refresh_count + 1;
        if (refresh_gap > refresh_worst) begin
          refresh_worst <= refresh_gap;
        end
      end
      refresh_gap <= 1;
    end else if (refresh_gap > 0) begin
      refresh_gap <= refresh_gap + 1;
    end
  end

  // AHB-Lite master: transfers are pipelined back to back; inputs are driven
  // and outputs sampled at the falling edge, the slave samples at the rising edge
  typedef struct {
    bit          idle;
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          error;
    bit          error_shape_ok;
  } transfer_t;

  transfer_t transfers[$];

  function automatic transfer_t make_transfer(bit write, logic [11:0] address, logic [31:0] wdata = '0, logic [2:0] size = 3'd2);
    transfer_t t;
    t.idle = 1'b0;
    t.write = write;
    t.address = address;
    t.size = size;
    t.wdata = wdata;
    t.rdata = 'x;
    t.error = 1'b0;
    t.error_shape_ok = 1'b1;
    return t;
  endfunction

  function automatic transfer_t make_idle();
    transfer_t t;
    t = make_transfer(1'b0, '0);
    t.idle = 1'b1;
    return t;
  endfunction

  task automatic run_transfers();
    int address_index = 0;
    int data_index = -1;
    int error_cycles = 0;
    int count = transfers.size();
    while (address_index < count || data_index >= 0) begin
      @(negedge fabric_clk);
      if (data_index >= 0) begin
        if (!hreadyout) begin
          error_cycles++;
          if (!hresp || error_cycles > 1) begin
            transfers[data_index].error_shape_ok = 1'b0;
          end
        end else begin
          transfers[data_index].rdata = hrdata;
          transfers[data_index].error = hresp;
          if (hresp && error_cycles != 1) begin
            transfers[data_index].error_shape_ok = 1'b0;
          end
          if (!hresp && error_cycles != 0) begin
            transfers[data_index].error_shape_ok = 1'b0;
          end
        end
      end
      if (data_index >= 0 && !hreadyout) begin
        continue;
      end
      data_index = -1;
      error_cycles = 0;
      if (address_index < count) begin
        transfer_t t = transfers[address_index];
        hsel = !t.idle;
        htrans = t.idle ? 2'b00 : 2'b10;
        haddr = t.address;
        hwrite = t.write;
        hsize = t.size;
        if (!t.idle) begin
          data_index = address_index;
        end
        address_index++;
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
      end
      @(posedge fabric_clk);
      #1;
      if (data_index >= 0 && transfers[data_index].write) begin
        hwdata = transfers[data_index].wdata;
      end else begin
        hwdata = $urandom();
      end
    end
    hsel = 1'b0;
    htrans = 2'b00;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    transfers.delete();
    transfers.push_back(make_transfer(1'b0, address));
    run_transfers();
    data = transfers[0].rdata;
    error = transfers[0].error;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    transfers.delete();
    transfers.push_back(make_transfer(1'b1, address, data));
    run_transfers();
    check(!transfers[0].error, $sformatf("write to 0x%03h answered OKAY", address));
  endtask

  task automatic wait_shadow_valid(output int cycles);
    logic [31:0] data;
    bit error;
    cycles = 0;
    do begin
      ahb_read(ADDR_STATUS, data, error);
      cycles++;
    end while (!data[2] && cycles < 100);
  endtask

  task automatic fabric_cycles(input int n);
    repeat (n) @(posedge fabric_clk);
  endtask

  task automatic core_cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  // expected register contents once the copies are valid
  function automatic logic [31:0] expected_err_info(bit valid);
    return {MODEL_ERR_NUMBER, 10'd0, 2'd2, 2'd1, 1'b0, valid};
  endfunction

  logic [31:0] data;
  bit          error;
  int          cycles;
  int          pulses_before;
  logic [31:0] done_before;

  initial begin
    // power-on: the slave serves from its first cycle, with the core still in reset
    fabric_cycles(3);
    @(posedge fabric_clk);
    #1;
    fabric_rst_n = 1'b1;

    transfers.delete();
    transfers.push_back(make_transfer(1'b0, ADDR_ID));
    transfers.push_back(make_transfer(1'b0, ADDR_CTRL));
    transfers.push_back(make_transfer(1'b0, ADDR_STATUS));
    transfers.push_back(make_transfer(1'b0, ADDR_ERR_INFO));
    transfers.push_back(make_transfer(1'b0, ADDR_ERR_ADDR_LO));
    transfers.push_back(make_transfer(1'b0, ADDR_ERR_ADDR_HI));
    transfers.push_back(make_transfer(1'b0, ADDR_ERR_CLEAR));
    transfers.push_back(make_transfer(1'b0, ADDR_DESC_DONE));
    transfers.push_back(make_transfer(1'b0, ADDR_DESC_ERR));
    run_transfers();
    check(transfers[0].rdata == 32'h5653_0000 + 32'(LANES), $sformatf("ID reset value %08h", transfers[0].rdata));
    check(transfers[1].rdata == 32'h1, $sformatf("CTRL reset value %08h", transfers[1].rdata));
    check(transfers[2].rdata == 32'h2, $sformatf("STATUS with the core in reset %08h", transfers[2].rdata));
    for (int i = 3; i < 9; i++) begin
      check(transfers[i].rdata == 32'h0, $sformatf("reset value of 0x%03h is %08h", transfers[i].address, transfers[i].rdata));
    end
    foreach (transfers[i]) begin
      check(!transfers[i].error, "reset value reads answered OKAY");
    end

    // STATUS is 0 once the core is out of reset and before the first refresh
    #($urandom_range(1, 1000));
    core_rst_n = 1'b1;
    cycles = 0;
    do begin
      ahb_read(ADDR_STATUS, data, error);
      cycles++;
    end while (data[1] && cycles < 20);
    check(data == 32'h0, $sformatf("STATUS reset value %08h", data));

    // first refresh fills every copy
    refresh_watch = 1'b1;
    wait_shadow_valid(cycles);
    check(cycles < 100, "SHADOW_VALID set by the first refresh");
    transfers.delete();
    transfers.push_back(make_transfer(1'b0, ADDR_STATUS));
    transfers.push_back(make_transfer(1'b0, ADDR_ERR_INFO));
    transfers.push_back(make_transfer(1'b0, ADDR_ERR_ADDR_LO));
    transfers.push_back(make_transfer(1'b0, ADDR_ERR_ADDR_HI));
    transfers.push_back(make_transfer(1'b0, ADDR_DESC_DONE));
    transfers.push_back(make_transfer(1'b0, ADDR_DESC_ERR));
    run_transfers();
    check(transfers[0].rdata == 32'h0000_0035, $sformatf("STATUS after refresh %08h", transfers[0].rdata));
    check(transfers[1].rdata == expected_err_info(1'b0), $sformatf("ERR_INFO after refresh %08h", transfers[1].rdata));
    check(transfers[2].rdata == MODEL_ERR_ADDRESS[31:0], $sformatf("ERR_ADDR_LO after refresh %08h", transfers[2].rdata));
    check(transfers[3].rdata == {16'd0, MODEL_ERR_ADDRESS[47:32]}, $sformatf("ERR_ADDR_HI after refresh %08h", transfers[3].rdata));
    check(transfers[4].rdata != 32'h0, "DESC_DONE after refresh follows the core");
    check(transfers[5].rdata == 32'h1, $sformatf("DESC_ERR after refresh %08h", transfers[5].rdata));

    // back to back: a read in the cycle after a write returns the new value
    transfers.delete();
    transfers.push_back(make_transfer(1'b1, ADDR_CTRL, 32'h0));
    transfers.push_back(make_transfer(1'b0, ADDR_CTRL));
    transfers.push_back(make_transfer(1'b0, ADDR_STATUS));
    transfers.push_back(make_transfer(1'b0, ADDR_ERR_INFO));
    transfers.push_back(make_transfer(1'b0, ADDR_ERR_ADDR_LO));
    transfers.push_back(make_transfer(1'b0, ADDR_DESC_DONE));
    transfers.push_back(make_transfer(1'b1, ADDR_CTRL, 32'hFFFF_FFFF));
    transfers.push_back(make_transfer(1'b0, ADDR_CTRL));
    transfers.push_back(make_transfer(1'b1, ADDR_ERR_CLEAR, 32'h0));
    transfers.push_back(make_transfer(1'b0, ADDR_ERR_CLEAR));
    run_transfers();
    check(transfers[1].rdata == 32'h0, $sformatf("CTRL read right after writing 0: %08h", transfers[1].rdata));
    check(transfers[2].rdata == 32'h0, $sformatf("STATUS right after a CTRL write is invalid and zero: %08h", transfers[2].rdata));
    check(transfers[3].rdata == 32'h0, "ERR_INFO right after a CTRL write reads 0");
    check(transfers[4].rdata == 32'h0, "ERR_ADDR_LO right after a CTRL write reads 0");
    check(transfers[5].rdata == 32'h0, "DESC_DONE right after a CTRL write reads 0");
    check(transfers[7].rdata == 32'h1, $sformatf("CTRL read right after writing 1: %08h", transfers[7].rdata));
    check(transfers[9].rdata == 32'h0, "ERR_CLEAR reads 0");
    foreach (transfers[i]) begin
      check(!transfers[i].error, "back-to-back transfers answered OKAY");
    end

    // stale copies: after every CTRL write the first valid STATUS shows the
    // state that follows the write, at every phase of the two clocks
    for (int n = 0; n < 200; n++) begin
      logic value = n[0];
      fabric_cycles($urandom_range(0, 13));
      ahb_write(ADDR_CTRL, {31'd0, value});
      ahb_read(ADDR_STATUS, data, error);
      check(!data[2] && data[0] == 1'b0, "STATUS invalid after a CTRL write");
      wait_shadow_valid(cycles);
      transfers.delete();
      transfers.push_back(make_transfer(1'b0, ADDR_DESC_ERR));
      transfers.push_back(make_transfer(1'b0, ADDR_STATUS));
      run_transfers();
      check(transfers[0].rdata == {31'd0, value}, $sformatf("refresh after CTRL write %0d sampled ENABLE %0d", n, transfers[0].rdata));
      check(transfers[1].rdata[2], "SHADOW_VALID stays set");
    end
    ahb_write(ADDR_CTRL, 32'h1);

    // writes to read-only registers are ignored with OKAY
    wait_shadow_valid(cycles);
    transfers.delete();
    transfers.push_back(make_transfer(1'b1, ADDR_ID, 32'h1234_5678));
    transfers.push_back(make_transfer(1'b1, ADDR_STATUS, 32'h0));
    transfers.push_back(make_transfer(1'b1, ADDR_DESC_ERR, 32'h0));
    transfers.push_back(make_transfer(1'b0, ADDR_ID));
    transfers.push_back(make_transfer(1'b0, ADDR_STATUS));
    transfers.push_back(make_transfer(1'b0, ADDR_DESC_ERR));
    run_transfers();
    check(!transfers[0].error && !transfers[1].error && !transfers[2].error, "read-only writes answered OKAY");
    check(transfers[3].rdata == 32'h5653_0000 + 32'(LANES), "ID unchanged by a write");
    check(transfers[4].rdata[2], "a STATUS write leaves the copies valid");
    check(transfers[5].rdata == 32'h1, "DESC_ERR unchanged by a write");

    // illegal accesses: two-cycle ERROR, no effect, next transfer served
    transfers.delete();
    transfers.push_back(make_transfer(1'b0, 12'h024));
    transfers.push_back(make_transfer(1'b0, ADDR_ID));
    transfers.push_back(make_transfer(1'b1, 12'h040, 32'h0));
    transfers.push_back(make_transfer(1'b0, 12'hFFC));
    transfers.push_back(make_transfer(1'b1, 12'h006, 32'h0));
    transfers.push_back(make_transfer(1'b1, ADDR_CTRL, 32'h0, 3'd0));
    transfers.push_back(make_transfer(1'b1, ADDR_CTRL, 32'h0, 3'd1));
    transfers.push_back(make_transfer(1'b0, ADDR_CTRL, 32'h0, 3'd3));
    transfers.push_back(make_idle());
    transfers.push_back(make_transfer(1'b0, ADDR_CTRL, 32'h0, 3'd0));
    transfers.push_back(make_transfer(1'b0, ADDR_CTRL));
    run_transfers();
    foreach (transfers[i]) begin
      bit legal;
      legal = (i == 1) || (i == 10);
      if (transfers[i].idle) begin
        continue;
      end
      check(transfers[i].error == !legal, $sformatf("transfer %0d to 0x%03h size %0d: ERROR %0d", i, transfers[i].address, transfers[i].size, transfers[i].error));
      check(transfers[i].error_shape_ok, $sformatf("transfer %0d response shape", i));
    end
    check(transfers[1].rdata == 32'h5653_0000 + 32'(LANES), "read after an ERROR served");
    check(transfers[10].rdata == 32'h1, "non-word writes left CTRL unchanged");

    // an address phase with the bus ready low belongs to another slave's wait
    @(negedge fabric_clk);
    hready_other = 1'b0;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = ADDR_CTRL;
    hwrite = 1'b1;
    @(negedge fabric_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h0;
    hready_other = 1'b1;
    ahb_read(ADDR_CTRL, data, error);
    check(data == 32'h1, "no transfer taken while HREADY is low");

    // error clear travels with the next refresh, exactly once
    inject_error = 1'b1;
    core_cycles(2);
    inject_error = 1'b0;
    wait_shadow_valid(cycles);
    fabric_cycles(20);
    ahb_read(ADDR_ERR_INFO, data, error);
    check(data == expected_err_info(1'b1), $sformatf("captured error visible: %08h", data));
    pulses_before = clear_pulses;
    ahb_write(ADDR_ERR_CLEAR, 32'h0);
    wait_shadow_valid(cycles);
    ahb_read(ADDR_ERR_INFO, data, error);
    check(data == expected_err_info(1'b1) && clear_pulses == pulses_before, "ERR_CLEAR with bit 0 clear changes nothing");
    for (int n = 0; n < 60; n++) begin
      if (n != 0) begin
        inject_error = 1'b1;
        core_cycles(2);
        inject_error = 1'b0;
        do begin
          wait_shadow_valid(cycles);
          ahb_read(ADDR_ERR_INFO, data, error);
        end while (!data[0]);
        pulses_before = clear_pulses;
      end
      fabric_cycles($urandom_range(0, 13));
      ahb_write(ADDR_ERR_CLEAR, 32'h1);
      ahb_read(ADDR_ERR_INFO, data, error);
      check(data == 32'h0, "ERR_INFO reads 0 right after ERR_CLEAR");
      wait_shadow_valid(cycles);
      ahb_read(ADDR_ERR_INFO, data, error);
      check(data == expected_err_info(1'b0), $sformatf("first valid ERR_INFO after ERR_CLEAR %0d is clear: %08h", n, data));
      fabric_cycles(40);
      check(clear_pulses == pulses_before + 1, $sformatf("one error clear for one ERR_CLEAR write (%0d)", clear_pulses - pulses_before));
    end

    // fabric reset in the first cycle of an ERROR response
    @(negedge fabric_clk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 12'h100;
    hwrite = 1'b0;
    @(negedge fabric_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    check(!hreadyout && hresp, "first ERROR cycle before the fabric reset");
    #($urandom_range(1, 1000));
    fabric_rst_n = 1'b0;
    #1;
    check(hreadyout && !hresp, "fabric reset ends an ERROR response at once");
    fabric_cycles(3);
    @(posedge fabric_clk);
    #1;
    fabric_rst_n = 1'b1;
    ahb_read(ADDR_CTRL, data, error);
    check(data == 32'h1 && !error, "CTRL back to 1 after the fabric reset");

    // fabric reset alone, in mid-refresh, with an error captured in the core
    inject_error = 1'b1;
    core_cycles(2);
    inject_error = 1'b0;
    wait_shadow_valid(cycles);
    for (int n = 0; n < 20; n++) begin
      pulses_before = clear_pulses;
      ahb_write(ADDR_CTRL, 32'h0);
      wait_shadow_valid(cycles);
      fabric_cycles($urandom_range(0, 12));
      done_before = model_cycles;
      @(negedge fabric_clk);
      #($urandom_range(1, 1000));
      fabric_rst_n = 1'b0;
      #1;
      check(hreadyout && !hresp, "HREADYOUT high and HRESP low as soon as the fabric reset falls");
      fabric_cycles($urandom_range(1, 4));
      check(hreadyout && !hresp, "HREADYOUT high and HRESP low in fabric reset");
      @(posedge fabric_clk);
      #1;
      fabric_rst_n = 1'b1;
      transfers.delete();
      transfers.push_back(make_transfer(1'b0, ADDR_CTRL));
      transfers.push_back(make_transfer(1'b1, ADDR_CTRL, 32'h0));
      transfers.push_back(make_transfer(1'b0, ADDR_CTRL));
      transfers.push_back(make_transfer(1'b0, ADDR_ERR_INFO));
      transfers.push_back(make_transfer(1'b0, ADDR_DESC_DONE));
      run_transfers();
      check(transfers[0].rdata == 32'h1, "first access after a fabric reset served, ENABLE back to 1");
      check(transfers[2].rdata == 32'h0, "write in the second cycle after a fabric reset taken");
      check(transfers[3].rdata == 32'h0 && transfers[4].rdata == 32'h0, "copies zero after a fabric reset");
      check(model_cycles > done_before, "core keeps running through a fabric reset");
      wait_shadow_valid(cycles);
      ahb_read(ADDR_ERR_INFO, data, error);
      check(data == expected_err_info(1'b1), $sformatf("captured error survives a fabric reset: %08h", data));
      check(clear_pulses == pulses_before, "no error clear from a fabric reset");
    end
    ahb_write(ADDR_CTRL, 32'h1);

    // core reset alone: the slave keeps serving, copies stay zero until refresh
    for (int n = 0; n < 10; n++) begin
      wait_shadow_valid(cycles);
      fabric_cycles($urandom_range(0, 12));
      pulses_before = clear_pulses;
      #($urandom_range(1, 1000));
      core_rst_n = 1'b0;
      fabric_cycles(4);
      transfers.delete();
      transfers.push_back(make_transfer(1'b0, ADDR_STATUS));
      transfers.push_back(make_transfer(1'b1, ADDR_CTRL, 32'h0));
      transfers.push_back(make_transfer(1'b0, ADDR_CTRL));
      transfers.push_back(make_transfer(1'b1, ADDR_CTRL, 32'h1));
      transfers.push_back(make_transfer(1'b0, ADDR_CTRL));
      transfers.push_back(make_transfer(1'b0, ADDR_DESC_ERR));
      transfers.push_back(make_transfer(1'b0, ADDR_ERR_ADDR_HI));
      run_transfers();
      check(transfers[0].rdata == 32'h2, $sformatf("STATUS in core reset shows CORE_RESET only: %08h", transfers[0].rdata));
      check(transfers[2].rdata == 32'h0 && transfers[4].rdata == 32'h1, "CTRL writes served in core reset");
      check(transfers[5].rdata == 32'h0 && transfers[6].rdata == 32'h0, "copies zero in core reset");
      fabric_cycles(30);
      ahb_read(ADDR_STATUS, data, error);
      check(data == 32'h2, "no refresh while the core is in reset");
      check(clear_pulses == pulses_before, "no error clear from a core reset");
      #($urandom_range(1, 1000));
      core_rst_n = 1'b1;
      wait_shadow_valid(cycles);
      check(cycles < 100, "copies valid again after the core reset");
      transfers.delete();
      transfers.push_back(make_transfer(1'b0, ADDR_STATUS));
      transfers.push_back(make_transfer(1'b0, ADDR_ERR_INFO));
      transfers.push_back(make_transfer(1'b0, ADDR_DESC_DONE));
      transfers.push_back(make_transfer(1'b0, ADDR_DESC_ERR));
      run_transfers();
      check(transfers[0].rdata == 32'h35, $sformatf("STATUS after core reset %08h", transfers[0].rdata));
      check(transfers[1].rdata == expected_err_info(1'b0), "error capture reset by the core reset");
      check(transfers[2].rdata < 32'd200, $sformatf("DESC_DONE restarted after the core reset: %0d", transfers[2].rdata));
      check(transfers[3].rdata == 32'h1, "ENABLE reaches the core after its reset");
      check(clear_pulses == pulses_before, "no error clear after a core reset");
    end

    // refresh period over the whole run
    check(refresh_count > 100, $sformatf("refreshes observed: %0d", refresh_count));
    check(refresh_worst <= REFRESH_LIMIT, $sformatf("refresh period %0d fabric cycles", refresh_worst));
    $display("refresh period: worst %0d fabric cycles over %0d refreshes", refresh_worst, refresh_count);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "ahb unit bench failed");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "ahb unit bench timed out");
  end

endmodule
