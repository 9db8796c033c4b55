`timescale 1ns / 1ps

module vsu_tb;
  import vsu_fp32_reference::*;
  import vsu_scoreboard::*;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ERR_INFO = 12'h00C;
  localparam logic [11:0] ERR_ADDR_LO = 12'h010;
  localparam logic [11:0] ERR_ADDR_HI = 12'h014;
  localparam logic [11:0] ERR_CLEAR = 12'h018;
  localparam logic [11:0] DESC_DONE = 12'h01C;
  localparam logic [11:0] DESC_ERR = 12'h020;

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_CORE_RESET = 1;
  localparam int STATUS_SHADOW_VALID = 2;

  localparam logic [1:0] EXOKAY = 2'b01;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  real core_period = 1.0;

  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [255:0] desc_data = '0;
  logic         cpl_valid;
  logic         cpl_ready = 1'b0;
  logic [2:0]   cpl_status;
  logic [15:0]  scan_out;

  logic         axi_rd0_arvalid;
  logic         axi_rd0_arready;
  logic [47:0]  axi_rd0_araddr;
  logic [7:0]   axi_rd0_arlen;
  logic [2:0]   axi_rd0_arsize;
  logic [1:0]   axi_rd0_arburst;
  logic [3:0]   axi_rd0_arid;
  logic         axi_rd0_arlock;
  logic [3:0]   axi_rd0_arcache;
  logic [2:0]   axi_rd0_arprot;
  logic [3:0]   axi_rd0_arqos;
  logic         axi_rd0_rvalid;
  logic         axi_rd0_rready;
  logic [255:0] axi_rd0_rdata;
  logic [1:0]   axi_rd0_rresp;
  logic         axi_rd0_rlast;
  logic [3:0]   axi_rd0_rid;

  logic         axi_rd1_arvalid;
  logic         axi_rd1_arready;
  logic [47:0]  axi_rd1_araddr;
  logic [7:0]   axi_rd1_arlen;
  logic [2:0]   axi_rd1_arsize;
  logic [1:0]   axi_rd1_arburst;
  logic [3:0]   axi_rd1_arid;
  logic         axi_rd1_arlock;
  logic [3:0]   axi_rd1_arcache;
  logic [2:0]   axi_rd1_arprot;
  logic [3:0]   axi_rd1_arqos;
  logic         axi_rd1_rvalid;
  logic         axi_rd1_rready;
  logic [255:0] axi_rd1_rdata;
  logic [1:0]   axi_rd1_rresp;
  logic         axi_rd1_rlast;
  logic [3:0]   axi_rd1_rid;

  logic         axi_wr_awvalid;
  logic         axi_wr_awready;
  logic [47:0]  axi_wr_awaddr;
  logic [7:0]   axi_wr_awlen;
  logic [2:0]   axi_wr_awsize;
  logic [1:0]   axi_wr_awburst;
  logic [3:0]   axi_wr_awid;
  logic         axi_wr_awlock;
  logic [3:0]   axi_wr_awcache;
  logic [2:0]   axi_wr_awprot;
  logic [3:0]   axi_wr_awqos;
  logic         axi_wr_wvalid;
  logic         axi_wr_wready;
  logic [255:0] axi_wr_wdata;
  logic [31:0]  axi_wr_wstrb;
  logic         axi_wr_wlast;
  logic         axi_wr_bvalid;
  logic         axi_wr_bready;
  logic [1:0]   axi_wr_bresp;
  logic [3:0]   axi_wr_bid;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = 3'd0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // single slave, so the bus HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  vsu dut (
    .core_clk        (core_clk),
    .fabric_clk      (fabric_clk),
    .core_rst_n      (core_rst_n),
    .fabric_rst_n    (fabric_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_status      (cpl_status),
    .axi_rd0_arvalid (axi_rd0_arvalid),
    .axi_rd0_arready (axi_rd0_arready),
    .axi_rd0_araddr  (axi_rd0_araddr),
    .axi_rd0_arlen   (axi_rd0_arlen),
    .axi_rd0_arsize  (axi_rd0_arsize),
    .axi_rd0_arburst (axi_rd0_arburst),
    .axi_rd0_arid    (axi_rd0_arid),
    .axi_rd0_arlock  (axi_rd0_arlock),
    .axi_rd0_arcache (axi_rd0_arcache),
    .axi_rd0_arprot  (axi_rd0_arprot),
    .axi_rd0_arqos   (axi_rd0_arqos),
    .axi_rd0_rvalid  (axi_rd0_rvalid),
    .axi_rd0_rready  (axi_rd0_rready),
    .axi_rd0_rdata   (axi_rd0_rdata),
    .axi_rd0_rresp   (axi_rd0_rresp),
    .axi_rd0_rlast   (axi_rd0_rlast),
    .axi_rd0_rid     (axi_rd0_rid),
    .axi_rd1_arvalid (axi_rd1_arvalid),
    .axi_rd1_arready (axi_rd1_arready),
    .axi_rd1_araddr  (axi_rd1_araddr),
    .axi_rd1_arlen   (axi_rd1_arlen),
    .axi_rd1_arsize  (axi_rd1_arsize),
    .axi_rd1_arburst (axi_rd1_arburst),
    .axi_rd1_arid    (axi_rd1_arid),
    .axi_rd1_arlock  (axi_rd1_arlock),
    .axi_rd1_arcache (axi_rd1_arcache),
    .axi_rd1_arprot  (axi_rd1_arprot),
    .axi_rd1_arqos   (axi_rd1_arqos),
    .axi_rd1_rvalid  (axi_rd1_rvalid),
    .axi_rd1_rready  (axi_rd1_rready),
    .axi_rd1_rdata   (axi_rd1_rdata),
    .axi_rd1_rresp   (axi_rd1_rresp),
    .axi_rd1_rlast   (axi_rd1_rlast),
    .axi_rd1_rid     (axi_rd1_rid),
    .axi_wr_awvalid  (axi_wr_awvalid),
    .axi_wr_awready  (axi_wr_awready),
    .axi_wr_awaddr   (axi_wr_awaddr),
    .axi_wr_awlen    (axi_wr_awlen),
    .axi_wr_awsize   (axi_wr_awsize),
    .axi_wr_awburst  (axi_wr_awburst),
    .axi_wr_awid     (axi_wr_awid),
    .axi_wr_awlock   (axi_wr_awlock),
    .axi_wr_awcache  (axi_wr_awcache),
    .axi_wr_awprot   (axi_wr_awprot),
    .axi_wr_awqos    (axi_wr_awqos),
    .axi_wr_wvalid   (axi_wr_wvalid),
    .axi_wr_wready   (axi_wr_wready),
    .axi_wr_wdata    (axi_wr_wdata),
    .axi_wr_wstrb    (axi_wr_wstrb),
    .axi_wr_wlast    (axi_wr_wlast),
    .axi_wr_bvalid   (axi_wr_bvalid),
    .axi_wr_bready   (axi_wr_bready),
    .axi_wr_bresp    (axi_wr_bresp),
    .axi_wr_bid      (axi_wr_bid),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata)
  );

  // memory behind the three managers
  vsu_axi_read_port #(.MANAGER(0)) read_port0 (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .arvalid (axi_rd0_arvalid),
    .arready (axi_rd0_arready),
    .araddr  (axi_rd0_araddr),
    .arlen   (axi_rd0_arlen),
    .arsize  (axi_rd0_arsize),
    .arburst (axi_rd0_arburst),
    .arid    (axi_rd0_arid),
    .arlock  (axi_rd0_arlock),
    .arcache (axi_rd0_arcache),
    .arprot  (axi_rd0_arprot),
    .arqos   (axi_rd0_arqos),
    .rvalid  (axi_rd0_rvalid),
    .rready  (axi_rd0_rready),
    .rdata   (axi_rd0_rdata),
    .rresp   (axi_rd0_rresp),
    .rlast   (axi_rd0_rlast),
    .rid     (axi_rd0_rid)
  );

  vsu_axi_read_port #(.MANAGER(1)) read_port1 (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .arvalid (axi_rd1_arvalid),
    .arready (axi_rd1_arready),
    .araddr  (axi_rd1_araddr),
    .arlen   (axi_rd1_arlen),
    .arsize  (axi_rd1_arsize),
    .arburst (axi_rd1_arburst),
    .arid    (axi_rd1_arid),
    .arlock  (axi_rd1_arlock),
    .arcache (axi_rd1_arcache),
    .arprot  (axi_rd1_arprot),
    .arqos   (axi_rd1_arqos),
    .rvalid  (axi_rd1_rvalid),
    .rready  (axi_rd1_rready),
    .rdata   (axi_rd1_rdata),
    .rresp   (axi_rd1_rresp),
    .rlast   (axi_rd1_rlast),
    .rid     (axi_rd1_rid)
  );

  vsu_axi_write_port write_port (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .awvalid (axi_wr_awvalid),
    .awready (axi_wr_awready),
    .awaddr  (axi_wr_awaddr),
    .awlen   (axi_wr_awlen),
    .awsize  (axi_wr_awsize),
    .awburst (axi_wr_awburst),
    .awid    (axi_wr_awid),
    .awlock  (axi_wr_awlock),
    .awcache (axi_wr_awcache),
    .awprot  (axi_wr_awprot),
    .awqos   (axi_wr_awqos),
    .wvalid  (axi_wr_wvalid),
    .wready  (axi_wr_wready),
    .wdata   (axi_wr_wdata),
    .wstrb   (axi_wr_wstrb),
    .wlast   (axi_wr_wlast),
    .bvalid  (axi_wr_bvalid),
    .bready  (axi_wr_bready),
    .bresp   (axi_wr_bresp),
    .bid     (axi_wr_bid)
  );

  // handshake rules on every channel the unit drives
  vsu_protocol_checker #(.WIDTH(48 + 8 + 3 + 2 + 4 + 1 + 4 + 3 + 4), .NAME("rd0 AR")) ar0_checker (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .valid   (axi_rd0_arvalid),
    .ready   (axi_rd0_arready),
    .payload ({axi_rd0_araddr, axi_rd0_arlen, axi_rd0_arsize, axi_rd0_arburst, axi_rd0_arid, axi_rd0_arlock,
               axi_rd0_arcache, axi_rd0_arprot, axi_rd0_arqos})
  );

  vsu_protocol_checker #(.WIDTH(48 + 8 + 3 + 2 + 4 + 1 + 4 + 3 + 4), .NAME("rd1 AR")) ar1_checker (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .valid   (axi_rd1_arvalid),
    .ready   (axi_rd1_arready),
    .payload ({axi_rd1_araddr, axi_rd1_arlen, axi_rd1_arsize, axi_rd1_arburst, axi_rd1_arid, axi_rd1_arlock,
               axi_rd1_arcache, axi_rd1_arprot, axi_rd1_arqos})
  );

  vsu_protocol_checker #(.WIDTH(48 + 8 + 3 + 2 + 4 + 1 + 4 + 3 + 4), .NAME("wr AW")) aw_checker (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .valid   (axi_wr_awvalid),
    .ready   (axi_wr_awready),
    .payload ({axi_wr_awaddr, axi_wr_awlen, axi_wr_awsize, axi_wr_awburst, axi_wr_awid, axi_wr_awlock,
               axi_wr_awcache, axi_wr_awprot, axi_wr_awqos})
  );

  vsu_protocol_checker #(.WIDTH(256 + 32 + 1), .NAME("wr W")) w_checker (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .valid   (axi_wr_wvalid),
    .ready   (axi_wr_wready),
    .payload ({axi_wr_wdata, axi_wr_wstrb, axi_wr_wlast})
  );

  vsu_protocol_checker #(.WIDTH(3), .NAME("completion")) completion_checker (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .valid   (cpl_valid),
    .ready   (cpl_ready),
    .payload (cpl_status)
  );

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    #0.3;
    forever
      #(core_period / 2.0) core_clk = ~core_clk;
  end

  localparam real FABRIC_PERIOD = 2.5;

  initial begin
    #0.7071;
    forever
      #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // cycle count advances between rising edges, so every sampler sees one value
  always @(negedge core_clk)
    cycle++;

  int fabric_cycle;
  real fabric_edge_time;

  always @(posedge fabric_clk) begin
    fabric_cycle++;
    fabric_edge_time = $realtime;
  end

  // descriptor port
  logic [255:0] descriptor_queue[$];
  int descriptor_gap_percent = 0;
  bit presenting_descriptor = 0;
  int first_accept_cycle = -1;
  int last_accept_cycle;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      desc_valid <= 1'b0;
      presenting_descriptor = 0;
    end else begin
      if (desc_valid && desc_ready) begin
        accept(desc_data);
        presenting_descriptor = 0;
        last_accept_cycle = cycle;
        if (first_accept_cycle < 0)
          first_accept_cycle = cycle;
      end
      if (!presenting_descriptor && descriptor_queue.size() > 0 && !random_percent(descriptor_gap_percent)) begin
        desc_data <= descriptor_queue.pop_front();
        presenting_descriptor = 1;
      end
      desc_valid <= presenting_descriptor;
    end
  end

  // completion port
  int last_completion_cycle;
  int last_completion_status;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cpl_ready <= 1'b0;
    end else begin
      if (cpl_valid && cpl_ready) begin
        completion(int'(cpl_status));
        last_completion_cycle = cycle;
        last_completion_status = int'(cpl_status);
      end
      cpl_ready <= random_percent(completion_ready_percent);
    end
  end

  // ready outputs follow the reset at once
  always @(posedge core_clk)
    if (!core_rst_n && (desc_ready !== 1'b0 || axi_rd0_rready !== 1'b0 || axi_rd1_rready !== 1'b0 ||
                        axi_wr_bready !== 1'b0))
      report("a ready output of the core is not low in reset");

  // read manager 0 takes every R beat as it comes, while read manager 1 may hold R off for mask staging
  always @(posedge core_clk)
    if (core_rst_n && axi_rd0_rvalid === 1'b1 && axi_rd0_rready !== 1'b1)
      report("read manager 0 holds off R");

  always @(posedge fabric_clk)
    if (!fabric_rst_n && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      report($sformatf("HREADYOUT %b HRESP %b during the fabric reset", ahb_hreadyout, ahb_hresp));

  // ahb-lite master
  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
  } ahb_request_t;

  ahb_request_t ahb_requests[$];
  logic [31:0] ahb_read_data[$];
  bit ahb_error[$];

  // inputs change, and outputs are sampled, a little after each rising edge, so that neither races the edge
  task automatic fabric_step();
    @(posedge fabric_clk);
    #0.1;
  endtask

  task automatic ahb_drive_address(input ahb_request_t request);
    ahb_hsel = 1'b1;
    ahb_haddr = request.address;
    ahb_htrans = 2'b10;
    ahb_hwrite = request.write;
    ahb_hsize = request.size;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
  endtask

  task automatic ahb_drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  function automatic void ahb_add(input bit write, input logic [11:0] address, input logic [31:0] data = 0,
                                  input logic [2:0] size = 3'd2);
    ahb_request_t request;
    request.write = write;
    request.address = address;
    request.size = size;
    request.data = data;
    ahb_requests.push_back(request);
  endfunction

  // runs the queued requests back to back; with started set the first address phase is already on the bus
  task automatic ahb_execute(input bit started = 0);
    int total = ahb_requests.size();
    ahb_read_data.delete();
    ahb_error.delete();
    if (!started) begin
      fabric_step();
      ahb_drive_address(ahb_requests[0]);
    end
    if (ahb_hreadyout !== 1'b1)
      report("HREADYOUT low outside a data phase");
    for (int k = 0; k < total; k++) begin
      fabric_step();
      ahb_hwdata = ahb_requests[k].write ? ahb_requests[k].data : 32'(random64());
      if (k + 1 < total)
        ahb_drive_address(ahb_requests[k + 1]);
      else
        ahb_drive_idle();
      if (ahb_hresp === 1'b1) begin
        if (ahb_hreadyout !== 1'b0)
          report($sformatf("AHB %h: ERROR response without its first cycle", ahb_requests[k].address));
        ahb_drive_idle();
        fabric_step();
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1)
          report($sformatf("AHB %h: second ERROR cycle has HREADYOUT %b HRESP %b", ahb_requests[k].address,
                           ahb_hreadyout, ahb_hresp));
        ahb_error.push_back(1);
        ahb_read_data.push_back(32'd0);
        if (k + 1 < total)
          ahb_drive_address(ahb_requests[k + 1]);
      end else begin
        if (ahb_hreadyout !== 1'b1) begin
          report($sformatf("AHB %h: wait state on a zero-wait slave", ahb_requests[k].address));
          while (ahb_hreadyout !== 1'b1)
            fabric_step();
        end
        ahb_error.push_back(0);
        ahb_read_data.push_back(ahb_hrdata);
      end
    end
    ahb_requests.delete();
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_add(1, address, data);
    ahb_execute();
    if (ahb_error[0])
      report($sformatf("AHB write to %h answered ERROR", address));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_add(0, address);
    ahb_execute();
    if (ahb_error[0])
      report($sformatf("AHB read of %h answered ERROR", address));
    data = ahb_read_data[0];
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask))
      report($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic ahb_expect_error(input bit write, input logic [11:0] address, input logic [2:0] size);
    ahb_add(write, address, 32'h0, size);
    ahb_add(0, ID);
    ahb_execute();
    if (!ahb_error[0])
      report($sformatf("AHB %s of %h size %0d answered OKAY, expected ERROR", write ? "write" : "read", address,
                       size));
    if (ahb_error[1] || ahb_read_data[1][31:16] != 16'h5653)
      report("AHB read after an ERROR response failed");
  endtask

  // waits for a shadow refresh that follows every earlier event
  task automatic wait_shadow();
    logic [31:0] status;
    repeat (40)
      @(posedge fabric_clk);
    for (int k = 0; k < 100; k++) begin
      ahb_read(STATUS, status);
      if (status[STATUS_SHADOW_VALID])
        return;
    end
    report("STATUS.SHADOW_VALID does not come back");
  endtask

  task automatic check_counters();
    wait_shadow();
    ahb_expect(DESC_DONE, 32'(done_count));
    ahb_expect(DESC_ERR, 32'(failed_count));
    ahb_expect(STATUS, 32'h0000_0005, 32'h0000_0077);
  endtask

  task automatic check_capture();
    logic [31:0] info;
    wait_shadow();
    if (captured_valid) begin
      ahb_read(ERR_INFO, info);
      if (info[0] !== 1'b1 || info[3:2] != 2'(captured_manager) || info[31:16] != 16'(captured_number) ||
          info[5:4] != 2'(captured_response))
        report($sformatf("ERR_INFO reads %h, expected descriptor %0d manager %0d response %0d", info,
                         captured_number, captured_manager, captured_response));
      ahb_expect(ERR_ADDR_LO, captured_address[31:0]);
      ahb_expect(ERR_ADDR_HI, {16'd0, captured_address[47:32]});
    end else
      ahb_expect(ERR_INFO, 32'd0, 32'h0000_0001);
  endtask

  task automatic error_clear();
    ahb_write(ERR_CLEAR, 32'd1);
    clear_capture();
  endtask

  // descriptors and data
  function automatic logic [255:0] descriptor(input int op, input longint source0, input longint source1,
                                              input longint destination, input longint mask, input int count,
                                              input bit use_mask = 0, input bit fence = 0,
                                              input logic [31:0] scalar = 32'h3FC0_0000);
    logic [255:0] raw = '0;
    raw[47:0] = source0[47:0];
    raw[95:48] = source1[47:0];
    raw[143:96] = destination[47:0];
    raw[191:144] = mask[47:0];
    raw[223:192] = scalar;
    raw[247:224] = 24'(count);
    raw[251:248] = 4'(op);
    raw[252] = use_mask;
    raw[253] = fence;
    return raw;
  endfunction

  function automatic logic [31:0] random_float();
    logic [31:0] value = 32'(random64());
    case (random_below(20))
      0: value[30:23] = 8'd0;
      1: value[30:0] = 31'd0;
      2: value[30:0] = 31'h7F80_0000;
      3: value[30:23] = 8'hFF;
      4: value[30:23] = 8'(1 + random_below(6));
      5: value[30:23] = 8'(249 + random_below(6));
      6, 7: value[30:23] = 8'(1 + random_below(254));
      default: value[30:23] = 8'(112 + random_below(32));
    endcase
    return value;
  endfunction

  function automatic void fill_sources(input longint source0, input longint source1, input int count);
    for (int index = 0; index < count; index++) begin
      logic [31:0] a = random_float();
      logic [31:0] b = random_float();
      // near cancellation against the first source
      if (random_percent(15))
        b = {~a[31], a[30:2], 2'(random64())};
      write_word(source0 + 4 * index, a);
      write_word(source1 + 4 * index, b);
    end
  endfunction

  function automatic void fill_mask(input longint mask, input int count);
    int bytes = (count + 7) / 8;
    int style = random_below(6);
    int run = 0;
    bit level = 0;
    for (int k = 0; k < bytes; k++) begin
      logic [7:0] value;
      case (style)
        0: value = 8'hFF;
        1: value = 8'h00;
        2: value = random_percent(10) ? 8'(1 << random_below(8)) : 8'h00;
        3: begin
          if (run == 0) begin
            run = 1 + random_below(40);
            level = !level;
          end
          run--;
          value = level ? 8'hFF : 8'h00;
        end
        default: value = 8'(random64());
      endcase
      write_byte(mask + k, value);
    end
  endfunction

  function automatic void fill_destination(input longint destination, input int count);
    for (int index = 0; index < count + 8; index++)
      write_word(destination + 4 * (index - 4), 32'(random64()));
  endfunction

  // fresh, disjoint regions; each starts anywhere in a 4 KB page
  longint next_address = 64'h0000_0010_0000;
  longint top_address = 64'h1_0000_0000_0000;

  function automatic longint allocate(input int bytes, input int align = 4);
    longint address = next_address + random_below(4096);
    address = address - address % align;
    next_address = address + bytes + 64;
    return address;
  endfunction

  function automatic longint allocate_top(input int bytes);
    longint address = top_address - bytes;
    address = address - address % 4;
    top_address = address - 64 - random_below(1024);
    return address;
  endfunction

  function automatic logic [255:0] random_descriptor(input int maximum_count);
    int op;
    int count;
    int pick = random_below(100);
    longint source0;
    longint source1;
    longint destination;
    longint mask;
    bit use_mask = random_percent(40);
    bit fence = random_percent(6);
    logic [255:0] raw;

    op = pick < 25 ? OP_AXPY : pick < 40 ? OP_FMAS : pick < 52 ? OP_MUL : pick < 67 ? OP_ADD :
         pick < 77 ? OP_SCALE : OP_COPY;
    pick = random_below(100);
    count = pick < 6 ? 0 : pick < 25 ? 1 + random_below(16) : 17 + random_below(maximum_count - 16);
    source0 = random_percent(5) ? allocate_top(4 * count) : allocate(4 * count);
    source1 = allocate(4 * count);
    destination = random_percent(5) ? allocate_top(4 * count) : allocate(4 * count);
    mask = random_percent(5) ? allocate_top((count + 7) / 8) : allocate((count + 7) / 8 + 1, 1);
    fill_sources(source0, source1, count);
    fill_mask(mask, count);
    fill_destination(destination, count);
    raw = descriptor(op, source0, source1, destination, mask, count, use_mask, fence, random_float());
    pick = random_below(100);
    if (pick < 2)
      raw[254 + random_below(2)] = 1'b1;
    else if (pick < 4)
      raw[251:248] = 4'(6 + random_below(10));
    return raw;
  endfunction

  function automatic void submit(input logic [255:0] raw);
    descriptor_queue.push_back(raw);
  endfunction

  task automatic wait_done(input int limit = 200000);
    int start = cycle;
    while (descriptor_queue.size() != 0 || presenting_descriptor || outstanding() != 0) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        report($sformatf("%0d descriptors still outstanding after %0d cycles", outstanding(), limit));
        $display("BENCH FAIL");
        $fatal(1, "descriptors do not complete");
      end
    end
    repeat (4)
      @(posedge core_clk);
  endtask

  function automatic void set_bus(input int ready, input int gap, input int low, input int high,
                                  input int completion_ready);
    ready_percent = ready;
    gap_percent = gap;
    latency_min = low;
    latency_max = high;
    completion_ready_percent = completion_ready;
  endfunction

  // resets
  task automatic check_handshake_outputs_low();
    if (axi_rd0_arvalid !== 1'b0 || axi_rd1_arvalid !== 1'b0 || axi_wr_awvalid !== 1'b0 || axi_wr_wvalid !== 1'b0 ||
        axi_rd0_rready !== 1'b0 || axi_rd1_rready !== 1'b0 || axi_wr_bready !== 1'b0 || desc_ready !== 1'b0 ||
        cpl_valid !== 1'b0)
      report($sformatf("outputs after core_rst_n fell, arvalid %b %b awvalid %b wvalid %b rready %b %b bready %b desc_ready %b cpl_valid %b",
                       axi_rd0_arvalid, axi_rd1_arvalid, axi_wr_awvalid, axi_wr_wvalid, axi_rd0_rready,
                       axi_rd1_rready, axi_wr_bready, desc_ready, cpl_valid));
  endtask

  task automatic assert_core_reset(input real fraction);
    @(posedge core_clk);
    #(core_period * fraction);
    core_rst_n = 1'b0;
    core_reset();
    descriptor_queue.delete();
    #(core_period * 0.05);
    check_handshake_outputs_low();
  endtask

  // releases between edges and checks acceptance at the fourth edge after the rise
  task automatic release_core_reset(input bit check_first_descriptor);
    int accepted_before;
    @(posedge core_clk);
    #(core_period * 0.45);
    core_rst_n = 1'b1;
    accepted_before = accepted_number;
    repeat (3)
      @(posedge core_clk);
    if (check_first_descriptor) begin
      #(core_period * 0.5);
      if (desc_ready !== 1'b1 && accepted_number == accepted_before)
        report($sformatf("desc_ready %b after the third edge since core_rst_n rose", desc_ready));
      if (axi_rd0_rready !== 1'b1 || axi_rd1_rready !== 1'b1 || axi_wr_bready !== 1'b1)
        report($sformatf("rready %b %b bready %b after the internal reset release", axi_rd0_rready, axi_rd1_rready,
                         axi_wr_bready));
      @(posedge core_clk);
      #(core_period * 0.1);
      if (accepted_number != accepted_before + 1)
        report("descriptor presented at reset release was not accepted at the first ready cycle");
    end
  endtask

  // core reset between tests, numbering descriptors from 0 again
  task automatic restart_core();
    assert_core_reset(0.5);
    repeat (11)
      @(posedge core_clk);
    release_core_reset(0);
  endtask

  task automatic start_resets();
    #0.2;
    check_handshake_outputs_low();
    repeat (4)
      fabric_step();
    fabric_rst_n = 1'b1;
    repeat (6)
      @(posedge core_clk);
    #(core_period * 0.37);
    core_rst_n = 1'b1;
    repeat (8)
      @(posedge core_clk);
  endtask

  // random traffic in phases of different back-pressure
  task automatic test_random(input int seed, input bit with_errors);
    for (int phase = 0; phase < 6; phase++) begin
      case (phase % 3)
        0: set_bus(40 + random_below(61), random_below(40), 1, 1 + random_below(60), 30 + random_below(71));
        1: set_bus(100, 0, 1, 1 + random_below(4), 100);
        default: set_bus(15 + random_below(20), 30 + random_below(40), 1, 1 + random_below(100),
                         10 + random_below(40));
      endcase
      descriptor_gap_percent = phase % 3 == 1 ? 0 : random_below(50);
      $display("random seed %0d phase %0d: ready %0d%% gap %0d%% latency %0d..%0d completion ready %0d%%", seed,
               phase, ready_percent, gap_percent, latency_min, latency_max, completion_ready_percent);
      for (int k = 0; k < 25; k++) begin
        logic [255:0] raw = random_descriptor(300);
        if (with_errors && random_percent(20))
          inject_random_error(raw);
        submit(raw);
        if (random_percent(5))
          wait_done();
        else if (descriptor_queue.size() > 6)
          while (descriptor_queue.size() > 2)
            @(posedge core_clk);
      end
    end
    wait_done();
    $display("random seed %0d phase 6: deep cancellation", seed);
    submit_cancellation();
    wait_done();
    check_counters();
    check_capture();
  endtask

  // one leading bit and a few low fraction bits, the deepest most often
  function automatic logic [31:0] sparse_float(input int exponent, input int low_bits);
    logic [31:0] value = {1'(random64()), 8'(exponent), 23'd0};
    for (int k = 0; k < low_bits; k++)
      value[random_percent(60) ? random_below(6) : random_below(23)] = 1'b1;
    return value;
  endfunction

  // s*a + b with b the negated rounded product leaves the product's rounding error, down to the subnormal range
  task automatic submit_cancellation();
    set_bus(100, 0, 1, 4, 100);
    descriptor_gap_percent = 0;
    for (int k = 0; k < 16; k++) begin
      int count = 32 + random_below(97);
      longint source0 = allocate(4 * count);
      longint source1 = allocate(4 * count);
      longint destination = allocate(4 * count);
      int scale_exponent = 64 + random_below(127);
      logic [31:0] scalar = sparse_float(scale_exponent, 1 + k % 2);
      for (int index = 0; index < count; index++) begin
        int product_exponent = random_percent(30) ? 1 + random_below(50) : 50 + random_below(150);
        int exponent = product_exponent - scale_exponent + 127;
        logic [31:0] a;
        logic [31:0] rounded;
        if (exponent < 1)
          exponent = 1;
        if (exponent > 254)
          exponent = 254;
        a = sparse_float(exponent, 1 + random_below(2));
        rounded = fma(scalar, a, NEGATIVE_ZERO);
        write_word(source0 + 4 * index, a);
        write_word(source1 + 4 * index, {~rounded[31], rounded[30:0]});
      end
      fill_destination(destination, count);
      submit(descriptor(OP_AXPY, source0, source1, destination, 0, count, 0, 0, scalar));
    end
  endtask

  // every destination element offset, lengths n to n+3, back to back
  task automatic test_offsets();
    int lengths[3] = '{1, 8, 29};
    set_bus(100, 0, 2, 6, 100);
    descriptor_gap_percent = 0;
    foreach (lengths[n])
      for (int offset = 0; offset < 8; offset++)
        for (int count = lengths[n]; count < lengths[n] + 4; count++) begin
          longint destination;
          longint source0 = allocate(4 * count);
          longint source1 = allocate(4 * count);
          longint mask = allocate(count, 1);
          int op = (offset + count) % 3 == 0 ? OP_COPY : (offset + count) % 3 == 1 ? OP_AXPY : OP_MUL;
          // the longest vectors straddle a 512-byte boundary
          destination = allocate(4 * count + 1024, 512) + (n == 2 ? 512 - 64 : 0) + 4 * offset;
          fill_sources(source0, source1, count);
          fill_mask(mask, count);
          fill_destination(destination, count);
          submit(descriptor(op, source0, source1, destination, mask, count, n == 1 && offset % 2 == 1));
        end
    wait_done();
    check_counters();
    stream_source0();
  endtask

  // Masked AXPY makes source 1 arrive unevenly while source 0 streams at one beat per cycle, which shifts the
  // stream buffer's reads against its fills. Each descriptor runs alone, so that its R beats come without gaps.
  task automatic stream_source0();
    int latencies[3] = '{2, 10, 40};
    int count = 4096;
    foreach (latencies[k]) begin
      longint source0 = allocate(4 * count + 32, 32) + 12 * k;
      longint source1 = allocate(4 * count);
      longint destination = allocate(4 * count);
      longint mask = allocate(count / 8 + 1, 1);
      set_bus(100, 0, latencies[k], latencies[k], 100);
      $display("%0t offsets: masked AXPY of %0d elements, latency %0d, source 0 at word %0d", $realtime, count,
               latencies[k], source0[4:2]);
      fill_sources(source0, source1, count);
      fill_destination(destination, count);
      for (int b = 0; b < count / 8; b++)
        write_byte(mask + b, 8'(random64()));
      submit(descriptor(OP_AXPY, source0, source1, destination, mask, count, 1, 0, random_float()));
      wait_done();
    end
    check_counters();
  endtask

  // read and write errors at chosen beats
  function automatic longint beat_address(input longint first_byte, input longint last_byte, input int position);
    longint first_word = first_byte & ~longint'(31);
    longint last_word = last_byte & ~longint'(31);
    if (position == 0)
      return first_word;
    if (position == 2)
      return last_word;
    return first_word + 32 * ((last_word - first_word) / 64);
  endfunction

  function automatic longint write_burst_address(input longint destination, input int count, input int position);
    longint first_word = destination & ~longint'(31);
    longint last_word = (destination + 4 * count - 1) & ~longint'(31);
    longint middle = first_word + ((last_word - first_word) / 2 & ~longint'(31));
    if (position == 0)
      return first_word;
    if (position == 2)
      return last_word & ~longint'(511) > first_word ? last_word & ~longint'(511) : first_word;
    return middle & ~longint'(511) > first_word ? middle & ~longint'(511) : first_word;
  endfunction

  function automatic logic [255:0] error_descriptor(input int target, input logic [1:0] response, input int position,
                                                    input int count);
    longint source0 = allocate(4 * count);
    longint source1 = allocate(4 * count);
    longint destination = allocate(4 * count);
    longint mask = allocate((count + 7) / 8 + 1, 1);
    longint address;
    fill_sources(source0, source1, count);
    fill_destination(destination, count);
    for (int k = 0; k < (count + 7) / 8; k++)
      write_byte(mask + k, random_percent(80) ? 8'hFF : 8'(random64()));
    case (target)
      SOURCE0: address = beat_address(source0, source0 + 4 * count - 1, position);
      SOURCE1: address = beat_address(source1, source1 + 4 * count - 1, position);
      MASK: address = beat_address(mask, mask + (count + 7) / 8 - 1, position);
      default: address = write_burst_address(destination, count, position);
    endcase
    add_error_region(target, address, address + 32, response);
    return descriptor(OP_AXPY, source0, source1, destination, mask, count, target == MASK, 0, random_float());
  endfunction

  function automatic void inject_random_error(input logic [255:0] raw);
    logic [1:0] responses[3] = '{SLVERR, DECERR, EXOKAY};
    int count = int'(raw[247:224]);
    int target = random_below(4);
    longint base;
    longint address;
    if (count == 0)
      return;
    case (target)
      SOURCE0: base = longint'(raw[47:0]);
      SOURCE1: base = longint'(raw[95:48]);
      MASK: base = longint'(raw[191:144]);
      default: base = longint'(raw[143:96]);
    endcase
    if (target == MASK)
      address = beat_address(base, base + (count + 7) / 8 - 1, random_below(3));
    else if (target == WRITE)
      address = write_burst_address(base, count, random_below(3));
    else
      address = beat_address(base, base + 4 * count - 1, random_below(3));
    add_error_region(target, address, address + 32, responses[random_below(3)]);
  endfunction

  task automatic test_errors();
    logic [1:0] responses[3] = '{SLVERR, DECERR, EXOKAY};
    logic [31:0] info;
    set_bus(80, 10, 2, 10, 100);

    // one at a time, with capture and clear
    for (int target = 0; target < 4; target++)
      foreach (responses[r])
        for (int position = 0; position < 3; position++) begin
          submit(error_descriptor(target, responses[r], position, 150 + random_below(400)));
          wait_done();
          check_capture();
          ahb_add(1, ERR_CLEAR, 32'd1);
          repeat (12)
            ahb_add(0, ERR_INFO);
          ahb_execute();
          clear_capture();
          foreach (ahb_read_data[k])
            if (k > 0 && ahb_read_data[k][0])
              report($sformatf("ERR_INFO %h read %0d cycles after ERR_CLEAR still shows an error", ahb_read_data[k],
                               k));
          wait_shadow();
          ahb_expect(ERR_INFO, 32'd0, 32'h0000_0001);
        end

    // several at once, two errors in some descriptors
    set_bus(60, 30, 1, 30, 70);
    for (int k = 0; k < 40; k++) begin
      logic [255:0] raw = error_descriptor(random_below(4), responses[random_below(3)], random_below(3),
                                           20 + random_below(300));
      if (random_percent(50)) begin
        longint base = longint'(raw[47:0]);
        longint address = beat_address(base, base + 4 * int'(raw[247:224]) - 1, random_below(3));
        add_error_region(SOURCE0, address, address + 32, responses[random_below(3)]);
      end
      submit(raw);
    end
    wait_done();
    check_capture();
    check_counters();
    ahb_read(ERR_CLEAR, info);
    if (info != 0)
      report($sformatf("ERR_CLEAR reads %h", info));
  endtask

  // rejection, count 0, fence and overlap
  task automatic test_rejects();
    longint base[4];
    longint top = 64'h1_0000_0000_0000;
    logic [255:0] raw;
    longint first_destination;
    longint fenced_destination;
    longint overlap_destination;
    longint reader_destination;
    logic [31:0] old_values[$];
    int count = 40;
    set_bus(70, 10, 1, 12, 80);

    for (int s = 0; s < 4; s++)
      base[s] = allocate(4 * count);
    fill_sources(base[0], base[1], count);
    fill_mask(base[3], count);

    // each reason alone
    submit(descriptor(OP_AXPY, base[0], base[1], base[2], base[3], count) | (256'd1 << 254));
    submit(descriptor(OP_AXPY, base[0], base[1], base[2], base[3], count) | (256'd1 << 255));
    submit(descriptor(6, base[0], base[1], base[2], base[3], count));
    submit(descriptor(9, base[0], base[1], base[2], base[3], count));
    submit(descriptor(15, base[0], base[1], base[2], base[3], count));
    submit(descriptor(OP_COPY, base[0] + 1, base[1], base[2], base[3], count));
    submit(descriptor(OP_AXPY, base[0], base[1] + 2, base[2], base[3], count));
    submit(descriptor(OP_SCALE, base[0], base[1], base[2] + 3, base[3], count));
    submit(descriptor(OP_COPY, top - 4 * count + 4, base[1], base[2], base[3], count));
    submit(descriptor(OP_ADD, base[0], top - 4 * count + 4, base[2], base[3], count));
    submit(descriptor(OP_MUL, base[0], base[1], top - 4 * count + 8, base[3], count));
    submit(descriptor(OP_MUL, base[0], base[1], base[2], top - (count + 7) / 8 + 1, count, 1));
    submit(descriptor(OP_COPY, base[0], base[1], base[2], base[3], 0) | (256'd1 << 254));
    submit(descriptor(7, base[0], base[1], base[2], base[3], 0));

    // accepted despite odd fields the operation does not use
    submit(descriptor(OP_AXPY, base[0] + 1, base[1] + 2, top - 8, top + 5, 0, 1));
    submit(descriptor(OP_COPY, base[0], base[1] + 1, allocate(4 * count), base[3], count));
    submit(descriptor(OP_SCALE, base[0], top - 4, allocate(4 * count), top - 1, count));
    submit(descriptor(OP_MUL, base[0], base[1], allocate(4 * count), top - 1, count, 0));
    fill_sources(top - 4 * count, top - 8 * count, count);
    submit(descriptor(OP_COPY, top - 4 * count, base[1], allocate(4 * count), base[3], count));
    submit(descriptor(OP_ADD, base[0], base[1], allocate(4 * count), top - (count + 7) / 8, count, 1));
    wait_done();
    if (done_count != 20 || failed_count != 14)
      report($sformatf("%0d completions with %0d failures, expected 20 with 14", done_count, failed_count));

    // fence: the reader must see every write of the earlier descriptor
    count = 600;
    first_destination = allocate(4 * count);
    base[0] = allocate(4 * count);
    base[1] = allocate(4 * count);
    fill_sources(base[0], base[1], count);
    fill_destination(first_destination, count);
    fenced_destination = allocate(4 * count);
    submit(descriptor(OP_AXPY, base[0], base[1], first_destination, base[3], count));
    submit(descriptor(OP_COPY, first_destination, base[1], fenced_destination, base[3], count, 0, 1));
    wait_done();
    for (int index = 0; index < count; index++)
      if (read_word(fenced_destination + 4 * index) != read_word(first_destination + 4 * index))
        report($sformatf("fenced copy element %0d is %h, the earlier result is %h", index,
                         read_word(fenced_destination + 4 * index), read_word(first_destination + 4 * index)));

    // overlap without the fence: old or new per element
    overlap_destination = allocate(4 * count);
    reader_destination = allocate(4 * count);
    fill_destination(overlap_destination, count);
    for (int index = 0; index < count; index++)
      old_values.push_back(read_word(overlap_destination + 4 * index));
    submit(descriptor(OP_ADD, base[0], base[1], overlap_destination, base[3], count));
    submit(descriptor(OP_COPY, overlap_destination, base[1], reader_destination, base[3], count));
    wait_done();
    for (int index = 0; index < count; index++) begin
      logic [31:0] seen = read_word(reader_destination + 4 * index);
      if (seen != old_values[index] && seen != read_word(overlap_destination + 4 * index))
        report($sformatf("overlapping read of element %0d gave %h, neither old %h nor new %h", index, seen,
                         old_values[index], read_word(overlap_destination + 4 * index)));
    end

    // destination over its own source, at and beside the same element
    for (int shift = -2; shift <= 2; shift++) begin
      longint source = allocate(4 * count + 64) + 16;
      fill_sources(source, base[1], count + 4);
      old_values.delete();
      for (int index = 0; index < count; index++)
        old_values.push_back(read_word(source + 4 * index));
      submit(descriptor(shift == 0 ? OP_ADD : OP_COPY, source, base[1], source + 4 * shift, base[3], count));
      wait_done();
      if (shift == 0)
        for (int index = 0; index < count; index++)
          if (read_word(source + 4 * index) != operate(OP_ADD, 32'h0, old_values[index], read_word(base[1] + 4 * index)))
            report($sformatf("in-place element %0d is %h, expected the result of the old value", index,
                             read_word(source + 4 * index)));
    end

    // two writers of one destination, the later one wins
    overlap_destination = allocate(4 * count);
    memory_check = 0;
    submit(descriptor(OP_ADD, base[0], base[1], overlap_destination, base[3], count));
    submit(descriptor(OP_MUL, base[0], base[1], overlap_destination + 8, base[3], count));
    wait_done();
    memory_check = 1;
    for (int index = 0; index < count; index++) begin
      logic [31:0] expected = index < 2 ? operate(OP_ADD, 32'h0, read_word(base[0] + 4 * index),
                                                  read_word(base[1] + 4 * index)) :
                              operate(OP_MUL, 32'h0, read_word(base[0] + 4 * (index - 2)),
                                      read_word(base[1] + 4 * (index - 2)));
      if (read_word(overlap_destination + 4 * index) != expected)
        report($sformatf("doubly written element %0d is %h, expected %h from the later descriptor", index,
                         read_word(overlap_destination + 4 * index), expected));
    end

    // count 0 and fully masked complete without writes
    fill_mask(base[3], count);
    for (int k = 0; k < (count + 7) / 8; k++)
      write_byte(base[3] + k, 8'h00);
    submit(descriptor(OP_AXPY, base[0], base[1], allocate(4 * count), base[3], count, 1));
    submit(descriptor(OP_AXPY, base[0], base[1], allocate(4 * count), base[3], 0, 1));
    wait_done();
    check_counters();
    check_capture();
  endtask

  // register file
  task automatic test_ahb();
    logic [31:0] data;
    int lanes;

    // reset values, with the core still in reset
    assert_core_reset(0.3);
    repeat (10)
      @(posedge fabric_clk);
    ahb_add(0, ID);
    ahb_add(0, CTRL);
    ahb_add(0, STATUS);
    ahb_add(0, ERR_INFO);
    ahb_add(0, ERR_ADDR_LO);
    ahb_add(0, ERR_ADDR_HI);
    ahb_add(0, ERR_CLEAR);
    ahb_add(0, DESC_DONE);
    ahb_add(0, DESC_ERR);
    ahb_execute();
    lanes = int'(ahb_read_data[0][7:0]);
    if (ahb_read_data[0][31:16] != 16'h5653 || ahb_read_data[0][15:8] != 0 || (lanes != 2 && lanes != 4))
      report($sformatf("ID reads %h", ahb_read_data[0]));
    if (ahb_read_data[1] != 32'h1)
      report($sformatf("CTRL reads %h after reset", ahb_read_data[1]));
    if (ahb_read_data[2] != 32'h2)
      report($sformatf("STATUS reads %h with the core in reset", ahb_read_data[2]));
    for (int k = 3; k < 9; k++)
      if (ahb_read_data[k] != 0)
        report($sformatf("register %h reads %h after reset", 4 * k, ahb_read_data[k]));
    release_core_reset(0);
    wait_shadow();
    ahb_expect(STATUS, 32'h5);

    // back to back write then read of one register
    ahb_add(1, CTRL, 32'h0);
    ahb_add(0, CTRL);
    ahb_add(1, CTRL, 32'h1);
    ahb_add(0, CTRL);
    ahb_add(0, CTRL);
    ahb_execute();
    if (ahb_read_data[1] != 0 || ahb_read_data[3] != 1 || ahb_read_data[4] != 1)
      report($sformatf("CTRL write then read gave %h and %h", ahb_read_data[1], ahb_read_data[3]));
    ahb_add(1, CTRL, 32'hFFFF_FFFE);
    ahb_add(0, CTRL);
    ahb_add(1, CTRL, 32'h1);
    ahb_execute();
    if (ahb_read_data[1][0] != 0)
      report($sformatf("CTRL reads %h after writing ENABLE 0", ahb_read_data[1]));

    // read-only registers ignore writes
    ahb_write(ID, 32'h0);
    ahb_write(DESC_DONE, 32'h1234);
    ahb_write(ERR_INFO, 32'hFFFF_FFFF);
    ahb_expect(ID, {16'h5653, 8'd0, 8'(lanes)});
    wait_shadow();
    ahb_expect(DESC_DONE, 32'd0);
    ahb_expect(ERR_INFO, 32'd0);
    ahb_expect(ERR_CLEAR, 32'd0);

    // unmapped and non-word accesses
    ahb_expect_error(0, 12'h024, 3'd2);
    ahb_expect_error(1, 12'h100, 3'd2);
    ahb_expect_error(0, 12'hFFC, 3'd2);
    ahb_expect_error(0, 12'h005, 3'd2);
    ahb_expect_error(0, CTRL, 3'd0);
    ahb_expect_error(0, STATUS, 3'd1);
    ahb_expect_error(1, CTRL, 3'd0);
    ahb_expect_error(1, CTRL, 3'd3);
    ahb_expect(CTRL, 32'h1);

    // traffic with registers read alongside
    set_bus(90, 5, 2, 8, 100);
    for (int k = 0; k < 8; k++)
      submit(random_descriptor(200));
    for (int k = 0; k < 20; k++) begin
      ahb_read(STATUS, data);
      if (data[6:4] > 4)
        report($sformatf("STATUS.QUEUE_LEVEL %0d", data[6:4]));
    end
    wait_done();
    check_counters();
  endtask

  // enable, idle and shadow staleness
  task automatic test_enable();
    logic [31:0] data;
    bit seen_valid;
    int accepted;
    int waited;

    // accepted and queued descriptors finish after ENABLE falls
    set_bus(50, 30, 10, 40, 100);
    for (int k = 0; k < 14; k++)
      submit(random_descriptor(300));
    wait (accepted_number >= 3);
    ahb_write(CTRL, 32'h0);
    repeat (4)
      @(posedge core_clk);
    #(core_period * 0.5);
    accepted = accepted_number;
    waited = 0;
    while (outstanding() != 0 && waited < 100000) begin
      @(posedge core_clk);
      waited++;
      if (desc_ready !== 1'b0)
        report("desc_ready high while ENABLE is 0");
    end
    if (accepted_number != accepted)
      report("a descriptor was accepted while ENABLE is 0");
    if (descriptor_queue.size() == 0 && !presenting_descriptor)
      report("test setup: no descriptor left waiting at the port");
    seen_valid = 0;
    for (int k = 0; k < 200 && !seen_valid; k++) begin
      ahb_read(STATUS, data);
      if (data[STATUS_SHADOW_VALID] && data[STATUS_IDLE]) begin
        seen_valid = 1;
        if (data[6:4] != 0)
          report($sformatf("STATUS %h: idle with a queue level", data));
      end
    end
    if (!seen_valid)
      report("STATUS.IDLE does not rise after the accepted descriptors completed with ENABLE 0");
    repeat (50)
      @(posedge core_clk);
    if (desc_ready !== 1'b0 || accepted_number != accepted)
      report("descriptor port moved while ENABLE is 0");
    ahb_write(CTRL, 32'h1);
    wait_done();
    check_counters();

    // a refresh sampled before a CTRL write must not report idle after it
    set_bus(70, 10, 5, 20, 0);
    submit(descriptor(OP_AXPY, allocate(8000), allocate(8000), allocate(8000), 0, 2000));
    accepted = accepted_number;
    wait (accepted_number == accepted + 1);
    ahb_add(1, CTRL, 32'h0);
    repeat (60)
      ahb_add(0, STATUS);
    ahb_execute();
    if (ahb_read_data[1][STATUS_SHADOW_VALID])
      report($sformatf("STATUS %h right after the CTRL write claims a valid shadow", ahb_read_data[1]));
    seen_valid = 0;
    foreach (ahb_read_data[k])
      if (k > 0 && ahb_read_data[k][STATUS_SHADOW_VALID]) begin
        seen_valid = 1;
        if (ahb_read_data[k][STATUS_IDLE] && outstanding() != 0)
          report($sformatf("STATUS %h read %0d after clearing ENABLE shows idle with a descriptor running",
                           ahb_read_data[k], k));
      end
    if (!seen_valid)
      report("STATUS.SHADOW_VALID does not return within 60 reads after a CTRL write");

    // a completion waiting for its handshake keeps IDLE low
    wait (cpl_valid === 1'b1);
    repeat (20)
      @(posedge core_clk);
    wait_shadow();
    ahb_read(STATUS, data);
    if (!data[STATUS_SHADOW_VALID] || data[STATUS_IDLE] || data[6:4] != 0)
      report($sformatf("STATUS %h with only a completion waiting for its handshake, expected IDLE 0 and a valid shadow",
                       data));
    if (cpl_valid !== 1'b1 || outstanding() != 1)
      report("test setup: the completion was taken before STATUS was read");
    completion_ready_percent = 100;
    wait_done();
    wait_shadow();
    ahb_expect(STATUS, 32'h5, 32'h77);
    ahb_write(CTRL, 32'h1);

    // an error after ERR_CLEAR is captured, and a stale one is never shown
    set_bus(80, 10, 2, 10, 100);
    submit(error_descriptor(SOURCE1, SLVERR, 0, 100));
    wait_done();
    check_capture();
    submit(error_descriptor(SOURCE0, DECERR, 2, 3000));
    accepted = accepted_number;
    wait (accepted_number == accepted + 1);
    ahb_add(1, ERR_CLEAR, 32'd1);
    repeat (40)
      ahb_add(0, ERR_INFO);
    ahb_execute();
    clear_capture();
    foreach (ahb_read_data[k])
      if (k > 0 && ahb_read_data[k][0])
        report($sformatf("ERR_INFO %h read %0d after ERR_CLEAR shows the cleared error", ahb_read_data[k], k));
    wait_done();
    if (!captured_valid)
      report("test setup: the second error arrived before the clear");
    check_capture();
    check_counters();
  endtask

  // core reset alone in mid-traffic
  task automatic test_core_reset();
    logic [31:0] data;
    set_bus(70, 20, 2, 20, 80);
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 10; k++)
        submit(random_descriptor(300));
      repeat (300 + random_below(600))
        @(posedge core_clk);
      assert_core_reset(0.2 + 0.6 * real'(random_below(100)) / 100.0);
      submit(random_descriptor(100));
      // the shortest reset the unit accepts is four fabric cycles
      if (round == 1) begin
        repeat (11)
          @(posedge core_clk);
      end else begin
        repeat (30)
          @(posedge fabric_clk);
        ahb_read(STATUS, data);
        if (data != 32'h2)
          report($sformatf("STATUS reads %h during the core reset", data));
        ahb_expect(ERR_INFO, 32'd0);
      end
      release_core_reset(1);
      for (int k = 0; k < 6; k++)
        submit(random_descriptor(300));
      wait_done();
      check_counters();
    end

    // a control bit vector of exactly 2048 beats, whose first bursts are checked before a core reset ends it
    begin
      int count = 2048 * 256;
      longint source0 = allocate(4 * count);
      longint destination = allocate(4 * count);
      longint mask = allocate(count / 8 + 256, 128);
      burst_list mask_plan;
      set_bus(100, 0, 2, 20, 100);
      submit(descriptor(OP_SCALE, source0, 0, destination, mask, count, 1));
      repeat (400)
        @(posedge core_clk);
      mask_plan = planned_reads[MASK];
      if (mask_plan.items.size() >= count / 1024)
        report("test setup: no control bit vector burst issued before the core reset");
      assert_core_reset(0.5);
      repeat (11)
        @(posedge core_clk);
      release_core_reset(0);
      check_counters();
    end
  endtask

  // Four cycles of fabric reset, released after an even fabric edge. The clocks meet in the same phase at
  // every such edge, so the refresh handshake after each release runs alike.
  task automatic pulse_fabric_reset();
    fabric_step();
    fabric_rst_n = 1'b0;
    repeat (4)
      fabric_step();
    if (fabric_cycle % 2 != 0)
      fabric_step();
    fabric_rst_n = 1'b1;
  endtask

  // the write's own entry comes first
  function automatic int first_valid_status(input int reads);
    for (int k = 1; k <= reads; k++)
      if (ahb_read_data[k][STATUS_SHADOW_VALID])
        return k;
    return reads + 1;
  endfunction

  // A refresh started after the end of a write's data phase is valid and carries an ERR_CLEAR written there,
  // one started at that edge or before is not. SHADOW_VALID therefore returns a whole refresh later once the
  // data phase of a CTRL write reaches the start edge, which is returned, counted from the release, for a
  // write whose address phase is in the first cycle after it.
  task automatic clear_refresh_start(output int start);
    int first;
    start = 0;
    for (int data_end = 2; data_end < 30 && start == 0; data_end++) begin
      int seen;
      pulse_fabric_reset();
      repeat (data_end - 2)
        fabric_step();
      ahb_add(1, CTRL, 32'h1);
      repeat (60)
        ahb_add(0, STATUS);
      ahb_drive_address(ahb_requests[0]);
      ahb_execute(1);
      seen = data_end + first_valid_status(60);
      if (data_end == 2)
        first = seen;
      else if (seen != first)
        start = data_end;
    end
    if (start == 0)
      report("no refresh start found within 30 edges of a fabric reset release");
  endtask

  // fabric reset alone in mid-traffic
  task automatic test_fabric_reset();
    logic [31:0] info;
    logic [31:0] address;
    int start;
    set_bus(70, 20, 2, 20, 90);
    submit(error_descriptor(SOURCE0, SLVERR, 1, 200));
    for (int k = 0; k < 6; k++)
      submit(random_descriptor(300));
    wait (done_count >= 1);
    check_capture();
    ahb_read(ERR_INFO, info);
    ahb_read(ERR_ADDR_LO, address);
    ahb_write(CTRL, 32'h0);
    for (int k = 0; k < 8; k++)
      submit(random_descriptor(300));

    // first reset: a read in the first cycle after release
    @(posedge fabric_clk);
    #0.9;
    fabric_rst_n = 1'b0;
    #0.2;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      report("AHB outputs not at reset values right after fabric_rst_n fell");
    repeat (5)
      fabric_step();
    fabric_rst_n = 1'b1;
    ahb_add(0, CTRL);
    ahb_add(0, STATUS);
    ahb_drive_address(ahb_requests[0]);
    ahb_execute(1);
    if (ahb_read_data[0] != 32'h1)
      report($sformatf("CTRL reads %h in the first cycle after the fabric reset", ahb_read_data[0]));
    if (ahb_read_data[1][STATUS_SHADOW_VALID])
      report($sformatf("STATUS %h claims a valid shadow just after the fabric reset", ahb_read_data[1]));
    repeat (100)
      @(posedge core_clk);

    // second reset: a write then a read in the first cycles after release
    @(posedge fabric_clk);
    #0.3;
    fabric_rst_n = 1'b0;
    repeat (5)
      fabric_step();
    fabric_rst_n = 1'b1;
    ahb_add(1, CTRL, 32'h0);
    ahb_add(0, CTRL);
    ahb_add(1, CTRL, 32'h1);
    ahb_add(0, CTRL);
    ahb_drive_address(ahb_requests[0]);
    ahb_execute(1);
    if (ahb_read_data[1] != 32'h0 || ahb_read_data[3] != 32'h1)
      report($sformatf("CTRL write and read after the fabric reset gave %h, %h", ahb_read_data[1],
                       ahb_read_data[3]));

    // the captured error survives, and traffic went on
    wait_done();
    check_capture();
    ahb_expect(ERR_INFO, info);
    ahb_expect(ERR_ADDR_LO, address);
    check_counters();

    // a reset at each edge around the start of the refresh that carries an ERR_CLEAR, which is found first
    clear_refresh_start(start);
    $display("fabric_reset: an ERR_CLEAR written right after a release is carried by the refresh started at edge %0d",
             start);
    for (int edge_number = 2; edge_number <= start + 6; edge_number++) begin
      bit applied = edge_number >= start + 1;
      if (!captured_valid) begin
        submit(error_descriptor(edge_number % 2 == 0 ? MASK : SOURCE1, DECERR, 1, 120));
        wait_done();
        check_capture();
      end
      pulse_fabric_reset();
      ahb_add(1, ERR_CLEAR, 32'd1);
      ahb_drive_address(ahb_requests[0]);
      ahb_execute(1);
      repeat (edge_number - 2)
        fabric_step();
      fabric_rst_n = 1'b0;
      repeat (4)
        fabric_step();
      fabric_rst_n = 1'b1;
      ahb_expect(CTRL, 32'h1);
      wait_shadow();
      ahb_read(ERR_INFO, info);
      if (info[0] == applied)
        report($sformatf("ERR_CLEAR %s by a fabric reset sampled first at edge %0d, the refresh started at edge %0d",
                         applied ? "dropped" : "applied", edge_number, start));
      if (applied)
        clear_capture();
      check_capture();
      check_counters();
    end
    submit(error_descriptor(WRITE, SLVERR, 0, 200));
    wait_done();
    check_capture();
    check_counters();
  endtask

  // sustained workload against always-ready memory
  task automatic test_workload();
    logic [31:0] id;
    int lanes;
    longint total = 0;
    real rate;
    int span;
    ahb_read(ID, id);
    lanes = int'(id[7:0]);
    set_bus(100, 0, 40, 40, 100);
    descriptor_gap_percent = 0;
    first_accept_cycle = -1;
    for (int k = 0; k < 8; k++) begin
      int count = 2048 + random_below(2049);
      longint source0 = allocate(4 * count);
      longint source1 = allocate(4 * count);
      longint destination = allocate(4 * count);
      longint mask = allocate(count / 8 + 1, 1);
      fill_sources(source0, source1, count);
      for (int b = 0; b < (count + 7) / 8; b++)
        write_byte(mask + b, 8'(random64()));
      submit(descriptor(k % 3 == 2 ? OP_FMAS : OP_AXPY, source0, source1, destination, mask, count, k % 2 == 1, 0,
                        random_float()));
      total += count;
    end
    wait_done();
    span = last_completion_cycle - first_accept_cycle;
    rate = real'(total) / real'(span);
    $display("FIGURE results_per_cycle %0.3f", rate);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE cycles %0d", span);
    if (rate < 0.9 * lanes)
      report($sformatf("workload gives %0.3f results per cycle, below 0.9 of %0d lanes", rate, lanes));

    // control bit vectors from one word before a 128-byte boundary make short bursts, so against slow memory
    // more than 8 of them could be outstanding on ARID 1
    set_bus(100, 0, 150, 150, 100);
    for (int k = 0; k < 8; k++) begin
      int count = k % 2 == 0 ? 320 : 1344;
      longint source0 = allocate(4 * count);
      longint source1 = allocate(4 * count);
      longint destination = allocate(4 * count);
      longint mask = allocate(count / 8 + 256, 128) + 96;
      fill_sources(source0, source1, count);
      fill_destination(destination, count);
      for (int b = 0; b < count / 8; b++)
        write_byte(mask + b, 8'(random64()));
      submit(descriptor(k % 3 == 0 ? OP_SCALE : OP_AXPY, source0, source1, destination, mask, count, 1, 0,
                        random_float()));
    end
    wait_done();
    check_counters();
  endtask

  // directed error timing
  task automatic core_step();
    @(posedge core_clk);
    #(core_period * 0.1);
  endtask

  // the first mismatch stops a Verilator run, and the error count fails a run in the four-state simulator
  function automatic void expect_exact(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      error_count++;
      $error("%s: %h, expected %h", what, seen, expected);
    end
  endfunction

  task automatic release_together(input int first, input int second, input int mask_bursts = 0);
    int waited = 0;
    while (!held_waiting[first] || !held_waiting[second] || outstanding_bursts(MASK) < mask_bursts) begin
      if (waited == 20000) begin
        report($sformatf("test setup: the held responses of streams %0d and %0d do not wait together", first,
                         second));
        break;
      end
      core_step();
      waited++;
    end
    release_at(first, cycle + 1);
    release_at(second, cycle + 1);
  endtask

  task automatic wait_failure(input int stream, output int handshake);
    for (int waited = 0; failure_cycle[stream] < 0 && waited < 20000; waited++)
      core_step();
    if (failure_cycle[stream] < 0)
      report($sformatf("test setup: no failing response on stream %0d", stream));
    handshake = failure_cycle[stream];
  endtask

  task automatic wait_acceptance(output int accept_cycle, output real accept_time);
    int number = accepted_number;
    while (accepted_number == number)
      core_step();
    accept_cycle = cycle;
    accept_time = $realtime - core_period * 0.1;
  endtask

  // a failing read beat and a failing write response accepted at one edge
  task automatic test_error_order();
    logic [31:0] info;
    set_bus(100, 0, 2, 2, 100);
    descriptor_gap_percent = 0;

    // the write of descriptor 0 against the first source 0 beat of descriptor 1
    clear_holds();
    clear_error_regions();
    add_error_region(WRITE, 64'h2_0000, 64'h2_0020, SLVERR);
    add_error_region(SOURCE0, 64'h3_0000, 64'h3_0020, DECERR);
    hold(WRITE, 64'h2_0000);
    hold(SOURCE0, 64'h3_0000);
    submit(descriptor(OP_COPY, 64'h1_0000, 0, 64'h2_0000, 0, 8));
    submit(descriptor(OP_SCALE, 64'h3_0000, 0, 64'h4_0000, 0, 64));
    release_together(SOURCE0, WRITE);
    wait_done();
    if (failure_cycle[SOURCE0] != failure_cycle[WRITE])
      report($sformatf("test setup: R failed at cycle %0d and B at cycle %0d", failure_cycle[SOURCE0],
                       failure_cycle[WRITE]));
    wait_shadow();
    ahb_read(ERR_INFO, info);
    expect_exact("ERR_INFO after a B of descriptor 0 and an R of descriptor 1 failing at one edge", info,
                 32'h0001_0031);
    check_capture();
    error_clear();

    // the first write burst of one descriptor against the first beat of its 11th source 0 burst
    clear_holds();
    clear_error_regions();
    add_error_region(WRITE, 64'h5_0000, 64'h5_0020, SLVERR);
    add_error_region(SOURCE0, 64'h3_1400, 64'h3_1420, SLVERR);
    hold(WRITE, 64'h5_0000);
    hold(SOURCE0, 64'h3_1400);
    submit(descriptor(OP_SCALE, 64'h3_0000, 0, 64'h5_0000, 0, 2048, 0, 0, 32'h4000_0000));
    release_together(SOURCE0, WRITE);
    wait_done();
    if (failure_cycle[SOURCE0] != failure_cycle[WRITE])
      report($sformatf("test setup: R failed at cycle %0d and B at cycle %0d", failure_cycle[SOURCE0],
                       failure_cycle[WRITE]));
    expect_exact("completion status after its own R and B failing at one edge", last_completion_status, 1);
    check_capture();
    check_counters();
    clear_holds();
  endtask

  // Manager 1 answers once both control bit vector bursts are outstanding, control bit vector beats first, so
  // that its R waits for the staging register. Its failing beat is the sixth control bit vector beat, or the
  // first source 1 beat, which follows all eight.
  task automatic skid_case(input bit on_source1, input int distance);
    longint mask = 64'h40_0000;
    longint source1 = 64'h20_0000;
    int stream = on_source1 ? SOURCE1 : MASK;
    longint failing = on_source1 ? source1 : mask + 32 * 5;
    int number = accepted_number;
    string name = $sformatf("%s failing %0d cycles before source 0", on_source1 ? "source 1" : "control bit vector",
                            distance);
    int handshake;
    logic [31:0] info;
    clear_holds();
    clear_error_regions();
    add_error_region(stream, failing, failing + 32, SLVERR);
    add_error_region(SOURCE0, 64'h10_0060, 64'h10_0080, DECERR);
    hold(MASK, mask);
    if (on_source1)
      hold(SOURCE1, source1);
    hold(SOURCE0, 64'h10_0060);
    mask_beats_first = 1;
    submit(descriptor(on_source1 ? OP_ADD : OP_SCALE, 64'h10_0000, on_source1 ? source1 : 0, 64'h30_0000, mask, 2048,
                      1, 0, 32'h3F80_0000));
    release_together(MASK, stream, 2);
    wait_failure(stream, handshake);
    release_at(SOURCE0, handshake + distance - 1);
    wait_done();
    if (failure_cycle[SOURCE0] != handshake + distance)
      report($sformatf("test setup: %s, but source 0 failed %0d cycles after read manager 1", name,
                       failure_cycle[SOURCE0] - handshake));
    expect_exact($sformatf("completion status, %s", name), last_completion_status, 1);
    wait_shadow();
    ahb_read(ERR_INFO, info);
    expect_exact($sformatf("ERR_INFO, %s", name), info, {16'(number), 16'h0025});
    check_capture();
    error_clear();
  endtask

  task automatic start_skid_clear(output int accept_cycle, output real accept_time);
    longint mask = 64'h40_0000;
    clear_holds();
    clear_error_regions();
    add_error_region(MASK, mask + 32 * 5, mask + 32 * 6, SLVERR);
    hold(MASK, mask);
    mask_beats_first = 1;
    submit(descriptor(OP_SCALE, 64'h10_0000, 0, 64'h30_0000, mask, 2048, 1, 0, 32'h3F80_0000));
    wait_acceptance(accept_cycle, accept_time);
  endtask

  // The control bit vector is released 100 cycles after acceptance, when the unit waits for it with source 0
  // buffered, so that a release some cycles later leaves the rest of the run unchanged. A first run gives the
  // cycles from that release to the failing handshake at edge k. The second picks its release so that a fabric
  // edge ends the data phase of the ERR_CLEAR in the cycle before edge k + 6.
  task automatic skid_clear_case();
    int accept_cycle;
    real accept_time;
    int handshake;
    int delay;
    int offset;
    real edge_time;
    real data_end;
    logic [31:0] info;

    start_skid_clear(accept_cycle, accept_time);
    release_at(MASK, accept_cycle + 100);
    wait_failure(MASK, handshake);
    delay = handshake - accept_cycle - 100;
    wait_done();
    expect_exact("completion status, control bit vector failing alone", last_completion_status, 1);
    check_capture();
    error_clear();

    start_skid_clear(accept_cycle, accept_time);
    for (offset = 0; offset < 10; offset++) begin
      edge_time = accept_time + (100 + offset + delay) * core_period;
      data_end = fabric_edge_time;
      while (data_end <= edge_time + 5 * core_period)
        data_end += FABRIC_PERIOD;
      if (data_end < edge_time + 6 * core_period)
        break;
    end
    if (offset == 10)
      report("test setup: no release puts a fabric edge in the cycle before edge k + 6");
    release_at(MASK, accept_cycle + 100 + offset);
    wait_failure(MASK, handshake);
    if (handshake != accept_cycle + 100 + offset + delay)
      report($sformatf("test setup: the failing control bit vector beat was accepted at cycle %0d, expected %0d",
                       handshake, accept_cycle + 100 + offset + delay));
    while ($realtime < data_end - 2 * FABRIC_PERIOD)
      fabric_step();
    if ($realtime - 0.1 > data_end - 2 * FABRIC_PERIOD + 0.01)
      report("test setup: the ERR_CLEAR address phase starts after its planned fabric edge");
    ahb_add(1, ERR_CLEAR, 32'd1);
    ahb_drive_address(ahb_requests[0]);
    ahb_execute(1);
    clear_capture();
    $display("%0t error_skid: control bit vector failed at cycle %0d, the ERR_CLEAR data phase ended at %0.3f ns",
             $realtime, handshake, data_end);
    wait_done();
    wait_shadow();
    ahb_read(ERR_INFO, info);
    expect_exact($sformatf("ERR_INFO.VALID (ERR_INFO %h) after an ERR_CLEAR ending 5 to 6 cycles after the error",
                           info), 32'(info[0]), 32'd0);
    check_capture();
    clear_holds();
  endtask

  task automatic test_error_skid();
    set_bus(100, 0, 2, 2, 100);
    descriptor_gap_percent = 0;
    for (int b = 0; b < 256; b++)
      write_byte(64'h40_0000 + b, 8'hFF);
    for (int on_source1 = 0; on_source1 < 2; on_source1++)
      for (int distance = 2; distance <= 14; distance++)
        skid_case(on_source1, distance);
    skid_clear_case();
    check_counters();
  endtask

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed);
    core_reset();
    $timeformat(-9, 2, " ns", 0);
    start_resets();
    case (test)
      "random": test_random(seed, $test$plusargs("errors"));
      "offsets": test_offsets();
      "errors": begin
        test_errors();
        restart_core();
        test_error_order();
        error_clear();
        test_error_skid();
      end
      "rejects": test_rejects();
      "ahb": test_ahb();
      "enable": test_enable();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "workload": test_workload();
      default: report($sformatf("unknown test %s", test));
    endcase
    check_quiet();
    $display("checked %0d completions, %0d elements written, %0d read beats, %0d write beats", checked_completions,
             checked_elements, checked_read_beats, checked_write_beats);
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL with %0d errors", error_count);
      $fatal(1, "test failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #400000;
    $display("watchdog: %0d accepted, %0d outstanding", accepted_number, outstanding());
    $display("desc_valid %b desc_ready %b cpl_valid %b arvalid %b %b arready %b %b", desc_valid, desc_ready,
             cpl_valid, axi_rd0_arvalid, axi_rd1_arvalid, axi_rd0_arready, axi_rd1_arready);
    $display("awvalid %b wvalid %b rready %b %b bready %b", axi_wr_awvalid, axi_wr_wvalid, axi_rd0_rready,
             axi_rd1_rready, axi_wr_bready);
    $display("BENCH FAIL watchdog at %0t", $realtime);
    $fatal(1, "watchdog");
  end

endmodule
