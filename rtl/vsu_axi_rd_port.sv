module vsu_axi_rd_port
  import vsu_pkg::*;
#(
  parameter int IDS = 1
) (
  input  logic                         core_clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         port_enable,

  // requests, one per ARID
  input  logic [IDS-1:0]               request_valid,
  output logic [IDS-1:0]               request_ready,
  input  logic [IDS-1:0][ADDR_W-1:0]   request_address,
  input  logic [IDS-1:0][7:0]          request_length,
  input  logic [IDS-1:0][TAG_W-1:0]    request_tag,

  // read address channel
  output logic                         axi_arvalid,
  input  logic                         axi_arready,
  output logic [ADDR_W-1:0]            axi_araddr,
  output logic [7:0]                   axi_arlen,
  output logic [2:0]                   axi_arsize,
  output logic [1:0]                   axi_arburst,
  output logic [3:0]                   axi_arid,
  output logic                         axi_arlock,
  output logic [3:0]                   axi_arcache,
  output logic [2:0]                   axi_arprot,
  output logic [3:0]                   axi_arqos,

  // read data channel
  input  logic                         axi_rvalid,
  output logic                         axi_rready,
  input  logic [255:0]                 axi_rdata,
  input  logic [1:0]                   axi_rresp,
  input  logic                         axi_rlast,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]                   axi_rid,
  // verilator lint_on UNUSEDSIGNAL

  // beats to the buffers
  output logic [IDS-1:0]               beat_valid,
  input  logic [IDS-1:0]               beat_ready,
  output logic [255:0]                 beat_data,
  output logic                         beat_poison,

  // read errors
  output logic                         error_valid,
  output logic [1:0]                   error_resp,
  output logic [TAG_W-1:0]             error_tag,
  output logic [ADDR_W-1:0]            error_address
);

  localparam int OUTSTANDING_W = ADDR_W + TAG_W;
  localparam int POINTER_W = $clog2(READS_OUTSTANDING);
  localparam int SKID_DEPTH = 4;
  localparam int BEAT_W = 256 + 2 + 1 + 1;

  // outstanding bursts per ID
  logic [IDS-1:0]                    outstanding_push;
  logic [IDS-1:0]                    outstanding_pop;
  logic [IDS-1:0]                    outstanding_full;
  logic [IDS-1:0][OUTSTANDING_W-1:0] outstanding_head;
  logic [IDS-1:0][POINTER_W-1:0]     pin_pointer;
  logic [IDS-1:0][OUTSTANDING_W-1:0] pin_burst;

  // verilator lint_off PINCONNECTEMPTY
  for (genvar i = 0; i < IDS; i++) begin : g_outstanding
    vsu_fifo #(.WIDTH(OUTSTANDING_W), .DEPTH(READS_OUTSTANDING)) u_outstanding (
      .core_clk(core_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(outstanding_push[i]),
      .push_data({request_address[i], request_tag[i]}),
      .pop(outstanding_pop[i]),
      .valid(),
      .full(outstanding_full[i]),
      .level(),
      .head(outstanding_head[i]),
      .peek_pointer(pin_pointer[i]),
      .peek(pin_burst[i])
    );
  end
  // verilator lint_on PINCONNECTEMPTY

  // arbitration
  logic [IDS-1:0] eligible;
  logic [IDS-1:0] grant;
  logic           selected;
  logic           room;

  assign eligible = request_valid & ~outstanding_full;

  if (IDS == 1) begin : g_single
    assign grant = eligible;
    assign selected = 1'b0;
  end else begin : g_round_robin
    logic prefer_second;

    assign grant[0] = eligible[0] && (!eligible[1] || !prefer_second);
    assign grant[1] = eligible[1] && (!eligible[0] || prefer_second);
    assign selected = grant[1];

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        prefer_second <= 1'b0;
      end else if (room && (eligible != '0)) begin
        prefer_second <= grant[0];
      end
    end
  end

  assign request_ready = grant & {IDS{room}};
  assign outstanding_push = request_valid & request_ready;

  // two-entry output stage; arready moves only the read pointer and the valid flops
  logic [1:0]              entry_valid;
  logic [1:0][ADDR_W-1:0]  entry_address;
  logic [1:0][7:0]         entry_length;
  logic [1:0]              entry_id;
  logic                    write_pointer;
  logic                    read_pointer;
  logic                    accept;
  logic                    sent;

  assign room = !entry_valid[write_pointer];
  assign accept = outstanding_push != '0;
  assign sent = axi_arvalid && axi_arready;

  // the payload resets too, so no AR output is unknown while arvalid is low
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      entry_address <= '0;
      entry_length <= '0;
      entry_id <= '0;
    end else if (accept) begin
      entry_address[write_pointer] <= request_address[selected];
      entry_length[write_pointer] <= request_length[selected];
      entry_id[write_pointer] <= selected;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (accept) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer <= !write_pointer;
      end
      if (sent) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer <= !read_pointer;
      end
    end
  end

  assign axi_arvalid = entry_valid[read_pointer] && port_enable;
  assign axi_araddr = entry_address[read_pointer];
  assign axi_arlen = entry_length[read_pointer];
  assign axi_arid = {3'd0, entry_id[read_pointer]};
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;
  assign axi_arlock = 1'b0;
  assign axi_arcache = 4'b0011;
  assign axi_arprot = 3'b000;
  assign axi_arqos = 4'd0;

  // R pin registers, loaded on rready alone to keep rvalid off the wide enable
  logic              rready;
  logic              pin_valid;
  logic [BEAT_W-1:0] pin_beat;

  assign axi_rready = rready && port_enable;

  always_ff @(posedge core_clk) begin
    if (rready) begin
      pin_beat <= {axi_rid[0], axi_rlast, axi_rresp, axi_rdata};
    end
  end

  // skid buffer
  logic                          skid_valid;
  logic [$clog2(SKID_DEPTH):0]   skid_level;
  logic [$clog2(SKID_DEPTH):0]   skid_level_next;
  logic [BEAT_W-1:0]             skid_head;
  // verilator lint_off UNUSEDSIGNAL
  logic                          head_id;
  // verilator lint_on UNUSEDSIGNAL
  logic                          head_last;
  logic [1:0]                    head_resp;
  logic                          taken;

  // verilator lint_off PINCONNECTEMPTY
  // a beat spreads over the floor with its data bits, so each entry has a
  // clock gate for each quarter of the beat
  vsu_fifo #(.WIDTH(BEAT_W), .DEPTH(SKID_DEPTH), .PARTS(4)) u_skid (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(pin_valid),
    .push_data(pin_beat),
    .pop(taken),
    .valid(skid_valid),
    .full(),
    .level(skid_level),
    .head(skid_head),
    .peek_pointer('0),
    .peek()
  );
  // verilator lint_on PINCONNECTEMPTY

  assign {head_id, head_last, head_resp, beat_data} = skid_head;
  assign skid_level_next = skid_level + 3'(pin_valid) - 3'(taken);

  // rready while the skid has room for the pin beat and one more
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      rready <= 1'b0;
    end else begin
      pin_valid <= axi_rvalid && axi_rready;
      rready <= (skid_level_next + 3'(rready)) < 3'(SKID_DEPTH);
    end
  end

  // RID demultiplexer
  logic [IDS-1:0] head_select;

  if (IDS == 1) begin : g_single_beat
    assign head_select = 1'b1;
  end else begin : g_id_beat
    assign head_select = {head_id, !head_id};
  end

  assign beat_valid = head_select & {IDS{skid_valid}};
  assign taken = (beat_valid & beat_ready) != '0;
  assign outstanding_pop = head_select & {IDS{taken && head_last}};
  assign beat_poison = head_resp != 2'b00;

  // burst at the pin register, per ID
  // A failing beat is reported from the pin register, one cycle after its
  // handshake like a B response, because the skid can hold it for many
  // cycles. The outstanding entry of its burst is found by a pointer of its
  // own that the beat with RLAST advances there.
  logic       pin_id;
  logic       pin_last;
  logic [1:0] pin_resp;
  logic       pin_select;

  assign {pin_id, pin_last, pin_resp} = pin_beat[BEAT_W-1:256];
  assign pin_select = IDS == 1 ? 1'b0 : pin_id;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pin_pointer <= '0;
    end else if (pin_valid && pin_last) begin
      pin_pointer[pin_select] <= pin_pointer[pin_select] + 1'b1;
    end
  end

  // the response goes out as received; the completion unit ranks EXOKAY as SLVERR
  assign error_valid = pin_valid && pin_resp != 2'b00;
  assign error_resp = pin_resp;
  assign error_tag = pin_burst[pin_select][TAG_W-1:0];
  assign error_address = pin_burst[pin_select][OUTSTANDING_W-1:TAG_W];

endmodule
