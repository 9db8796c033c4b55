module vsu_ahb_regs
  import vsu_pkg::*;
#(
  localparam int SHADOW_W = 1 + 3 + 1 + 2 + 2 + DESC_NUMBER_W + ADDR_W + 32 + 32
) (
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         scan_en,
  input  logic         fabric_port_enable,
  input  logic         core_in_reset,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // control and shadow crossing
  output logic         ctrl_enable,
  output logic         clear_request,
  input  logic         clear_taken,
  input  logic         launch,
  input  logic         update_valid,
  input  logic [SHADOW_W-1:0] update_data
);

  localparam logic [3:0] REG_ID = 4'h0;
  localparam logic [3:0] REG_CTRL = 4'h1;
  localparam logic [3:0] REG_STATUS = 4'h2;
  localparam logic [3:0] REG_ERR_INFO = 4'h3;
  localparam logic [3:0] REG_ERR_ADDR_LO = 4'h4;
  localparam logic [3:0] REG_ERR_ADDR_HI = 4'h5;
  localparam logic [3:0] REG_ERR_CLEAR = 4'h6;
  localparam logic [3:0] REG_DESC_DONE = 4'h7;
  localparam logic [3:0] REG_DESC_ERR = 4'h8;

  localparam logic [31:0] ID_VALUE = 32'h5653_0000 + 32'(LANES);

  // address phase
  logic       transfer;
  logic       legal;
  logic       data_active;
  logic       data_write;
  logic [3:0] data_index;
  logic       error_first;
  logic       error_response;

  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign legal = (ahb_hsize == 3'd2) && (ahb_haddr[11:6] == 6'd0) && (ahb_haddr[1:0] == 2'd0) && (ahb_haddr[5:2] <= REG_DESC_ERR);

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      data_active <= 1'b0;
      data_write <= 1'b0;
      data_index <= REG_ID;
    end else begin
      data_active <= transfer && legal;
      if (transfer) begin
        data_write <= ahb_hwrite;
        data_index <= ahb_haddr[5:2];
      end
    end
  end

  // two-cycle error response
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      error_first <= 1'b0;
      error_response <= 1'b0;
    end else if (error_first) begin
      error_first <= 1'b0;
    end else begin
      error_first <= transfer && !legal;
      error_response <= transfer && !legal;
    end
  end

  assign ahb_hreadyout = !error_first || !fabric_port_enable;
  assign ahb_hresp = error_response && fabric_port_enable;

  // the release of the fabric reset changes neither output, which the
  // constraints rely on to leave the pin's path to them untimed
  assert property (@(posedge fabric_clk) !fabric_rst_n |=> !error_first && !error_response);

  // data phase writes
  logic write_ctrl;
  logic write_clear;
  logic write_stales;

  assign write_ctrl = data_active && data_write && (data_index == REG_CTRL);
  assign write_clear = data_active && data_write && (data_index == REG_ERR_CLEAR);
  assign write_stales = write_ctrl || write_clear;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      ctrl_enable <= 1'b1;
    end else if (write_ctrl) begin
      ctrl_enable <= ahb_hwdata[0];
    end
  end

  // a clear written in the launch cycle waits for the next launch
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      clear_request <= 1'b0;
    end else if (write_clear && ahb_hwdata[0]) begin
      clear_request <= 1'b1;
    end else if (clear_taken) begin
      clear_request <= 1'b0;
    end
  end

  // shadow validity
  logic stale;
  logic shadow_valid;
  logic shadow_load;

  // a refresh counts only when launched after every CTRL or ERR_CLEAR write
  // and after the core left reset. A launch in the cycle of such a write
  // carries the state before it and is discarded too.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      stale <= 1'b1;
    end else if (core_in_reset || write_stales) begin
      stale <= 1'b1;
    end else if (launch) begin
      stale <= 1'b0;
    end
  end

  assign shadow_load = update_valid && !stale && !write_stales && !core_in_reset;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      shadow_valid <= 1'b0;
    end else if (core_in_reset || write_stales) begin
      shadow_valid <= 1'b0;
    end else if (shadow_load) begin
      shadow_valid <= 1'b1;
    end
  end

  // shadow copies
  logic [SHADOW_W-1:0] shadow;
  logic [SHADOW_W-1:0] shadow_visible;

  // The copies take the fabric clock only while the synchronized handshake
  // offers a refresh: update_valid, which also qualifies the capture, opens
  // their gate, and the capture keeps its own condition
  logic                shadow_gate_enable;
  logic                shadow_clk;
  logic [SHADOW_W-1:0] shadow_next;

  assign shadow_gate_enable = update_valid;

  vsu_clock_gate u_shadow_gate (
    .clk(fabric_clk),
    .enable(shadow_gate_enable),
    .scan_en(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (shadow_load) begin
      shadow <= update_data;
    end
  end

  // the gate is open in every cycle in which the copies take a new value
  assign shadow_next = shadow_load ? update_data : shadow;

  assert property (@(posedge fabric_clk) (shadow_next != shadow) |-> shadow_gate_enable);

  // copies read as zero until a valid refresh
  assign shadow_visible = shadow & {SHADOW_W{shadow_valid}};

  logic                     status_idle;
  logic [2:0]               status_queue_level;
  logic                     err_valid;
  logic [1:0]               err_manager;
  logic [1:0]               err_resp;
  logic [DESC_NUMBER_W-1:0] err_number;
  logic [ADDR_W-1:0]        err_address;
  logic [31:0]              desc_done_count;
  logic [31:0]              desc_err_count;

  assign {desc_err_count, desc_done_count, err_address, err_number, err_resp, err_manager, err_valid, status_queue_level, status_idle} = shadow_visible;

  // read multiplexer
  always_comb begin
    case (data_index)
      REG_ID: ahb_hrdata = ID_VALUE;
      REG_CTRL: ahb_hrdata = {31'd0, ctrl_enable};
      REG_STATUS: ahb_hrdata = {25'd0, status_queue_level, 1'b0, shadow_valid, core_in_reset, status_idle};
      REG_ERR_INFO: ahb_hrdata = {err_number, 10'd0, err_resp, err_manager, 1'b0, err_valid};
      REG_ERR_ADDR_LO: ahb_hrdata = err_address[31:0];
      REG_ERR_ADDR_HI: ahb_hrdata = {16'd0, err_address[47:32]};
      REG_DESC_DONE: ahb_hrdata = desc_done_count;
      REG_DESC_ERR: ahb_hrdata = desc_err_count;
      default: ahb_hrdata = 32'd0;
    endcase
  end

endmodule
