module vsu_cdc_shadow #(
  parameter int WIDTH = 1
) (
  // fabric half
  input  logic             fabric_clk,
  input  logic             fabric_rst_n,
  input  logic             fabric_clear_request,
  output logic             fabric_clear_taken,
  output logic             fabric_launch,
  output logic             fabric_update_valid,
  output logic [WIDTH-1:0] fabric_update_data,

  // core half
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  output logic             core_error_clear,
  input  logic [WIDTH-1:0] core_status
);

  localparam logic [1:0] SAMPLE_WAIT = 2'd2;

  logic             fabric_request;
  logic             fabric_clear;
  logic             fabric_ack;
  logic             core_request;
  logic             core_busy;
  logic [1:0]       core_wait;
  logic             core_ack;
  logic [WIDTH-1:0] core_hold;

  // fabric half
  vsu_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_ack_sync (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .d(core_ack),
    .q(fabric_ack)
  );

  assign fabric_launch = fabric_rst_n && !fabric_request && !fabric_ack;
  assign fabric_update_valid = fabric_rst_n && fabric_request && fabric_ack;
  assign fabric_clear_taken = fabric_launch && fabric_clear_request;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_request <= 1'b0;
    end else if (fabric_launch) begin
      fabric_request <= 1'b1;
    end else if (fabric_update_valid) begin
      fabric_request <= 1'b0;
    end
  end

  // the clear flag is sampled by the core only while the request is high
  always_ff @(posedge fabric_clk) begin
    if (fabric_launch) begin
      fabric_clear <= fabric_clear_request;
    end
  end

  // the held word is stable from the core's ack until the request falls
  assign fabric_update_data = core_hold;

  // core half
  vsu_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(fabric_request),
    .q(core_request)
  );

  // sample three cycles after the request is seen, so that a new ENABLE
  // has passed its own synchronizer and reached desc_ready
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_busy <= 1'b0;
      core_wait <= 2'd0;
      core_ack <= 1'b0;
      core_error_clear <= 1'b0;
    end else begin
      core_error_clear <= 1'b0;
      if (!core_busy) begin
        if (core_request) begin
          core_busy <= 1'b1;
          core_wait <= 2'd0;
          core_error_clear <= fabric_clear;
        end
      end else if (!core_ack) begin
        core_wait <= core_wait + 2'd1;
        if (core_wait == SAMPLE_WAIT) begin
          core_ack <= 1'b1;
        end
      end else if (!core_request) begin
        core_ack <= 1'b0;
        core_busy <= 1'b0;
      end
    end
  end

  // status hold
  // the status hold takes the core clock only in its sampling cycle
  logic             hold_gate_enable;
  logic             hold_clk;
  logic [WIDTH-1:0] hold_next;

  assign hold_gate_enable = core_busy & ~core_ack & (core_wait == SAMPLE_WAIT);

  vsu_clock_gate u_hold_gate (
    .clk(core_clk),
    .enable(hold_gate_enable),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (core_busy && !core_ack && core_wait == SAMPLE_WAIT) begin
      core_hold <= core_status;
    end
  end

  // the gate is open in every cycle in which the hold takes a new value
  assign hold_next = (core_busy && !core_ack && core_wait == SAMPLE_WAIT) ? core_status : core_hold;

  assert property (@(posedge core_clk) (hold_next != core_hold) |-> hold_gate_enable);

endmodule
