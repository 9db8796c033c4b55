module vsu
  import vsu_pkg::*;
(
  // clocks, resets and test
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // descriptor and completion
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [255:0] desc_data,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [2:0]   cpl_status,

  // read manager 0
  output logic         axi_rd0_arvalid,
  input  logic         axi_rd0_arready,
  output logic [47:0]  axi_rd0_araddr,
  output logic [7:0]   axi_rd0_arlen,
  output logic [2:0]   axi_rd0_arsize,
  output logic [1:0]   axi_rd0_arburst,
  output logic [3:0]   axi_rd0_arid,
  output logic         axi_rd0_arlock,
  output logic [3:0]   axi_rd0_arcache,
  output logic [2:0]   axi_rd0_arprot,
  output logic [3:0]   axi_rd0_arqos,
  input  logic         axi_rd0_rvalid,
  output logic         axi_rd0_rready,
  input  logic [255:0] axi_rd0_rdata,
  input  logic [1:0]   axi_rd0_rresp,
  input  logic         axi_rd0_rlast,
  input  logic [3:0]   axi_rd0_rid,

  // read manager 1
  output logic         axi_rd1_arvalid,
  input  logic         axi_rd1_arready,
  output logic [47:0]  axi_rd1_araddr,
  output logic [7:0]   axi_rd1_arlen,
  output logic [2:0]   axi_rd1_arsize,
  output logic [1:0]   axi_rd1_arburst,
  output logic [3:0]   axi_rd1_arid,
  output logic         axi_rd1_arlock,
  output logic [3:0]   axi_rd1_arcache,
  output logic [2:0]   axi_rd1_arprot,
  output logic [3:0]   axi_rd1_arqos,
  input  logic         axi_rd1_rvalid,
  output logic         axi_rd1_rready,
  input  logic [255:0] axi_rd1_rdata,
  input  logic [1:0]   axi_rd1_rresp,
  input  logic         axi_rd1_rlast,
  input  logic [3:0]   axi_rd1_rid,

  // write manager
  output logic         axi_wr_awvalid,
  input  logic         axi_wr_awready,
  output logic [47:0]  axi_wr_awaddr,
  output logic [7:0]   axi_wr_awlen,
  output logic [2:0]   axi_wr_awsize,
  output logic [1:0]   axi_wr_awburst,
  output logic [3:0]   axi_wr_awid,
  output logic         axi_wr_awlock,
  output logic [3:0]   axi_wr_awcache,
  output logic [2:0]   axi_wr_awprot,
  output logic [3:0]   axi_wr_awqos,
  output logic         axi_wr_wvalid,
  input  logic         axi_wr_wready,
  output logic [255:0] axi_wr_wdata,
  output logic [31:0]  axi_wr_wstrb,
  output logic         axi_wr_wlast,
  input  logic         axi_wr_bvalid,
  output logic         axi_wr_bready,
  input  logic [1:0]   axi_wr_bresp,
  input  logic [3:0]   axi_wr_bid,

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
  output logic [31:0]  ahb_hrdata
);

  localparam int SHADOW_W = 137;

  // chains are stitched in the layout
  assign scan_out = '0;

  // core reset
  logic core_reset_n;
  logic core_port_enable;

  vsu_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  // handshake outputs drop as soon as the reset pin falls, clock or not
  assign core_port_enable = core_rst_n | test_mode;

  // fabric reset seen in the core and the core reset seen in the fabric
  logic fabric_reset_in_core_n;
  logic core_reset_in_fabric_n;
  logic fabric_reset_n;

  assign fabric_reset_n = fabric_rst_n | test_mode;

  // The fabric reset crosses from a register of its own domain, not from the
  // pin and its test gate, so that the crossing starts at a flop and the pin
  // keeps the fabric period of the AHB-Lite inputs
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

  // control and status crossing
  logic                ctrl_enable;
  logic                core_enable;
  logic                fabric_clear_request;
  logic                fabric_clear_taken;
  logic                fabric_launch;
  logic                fabric_update_valid;
  logic [SHADOW_W-1:0] fabric_update_data;
  logic                core_error_clear;
  logic [SHADOW_W-1:0] core_status;

  // the enable synchronizer runs through a core reset, so the core leaves
  // reset with the current ENABLE instead of a reset value
  vsu_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_enable_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(ctrl_enable),
    .q(core_enable)
  );

  vsu_cdc_shadow #(.WIDTH(SHADOW_W)) u_cdc_shadow (
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_reset_n & core_reset_in_fabric_n),
    .fabric_clear_request(fabric_clear_request),
    .fabric_clear_taken(fabric_clear_taken),
    .fabric_launch(fabric_launch),
    .fabric_update_valid(fabric_update_valid),
    .fabric_update_data(fabric_update_data),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n & fabric_reset_in_core_n),
    .scan_en(scan_en),
    .core_error_clear(core_error_clear),
    .core_status(core_status)
  );

  vsu_ahb_regs u_ahb_regs (
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_reset_n),
    .scan_en(scan_en),
    .fabric_port_enable(fabric_rst_n | test_mode),
    .core_in_reset(~core_reset_in_fabric_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ctrl_enable(ctrl_enable),
    .clear_request(fabric_clear_request),
    .clear_taken(fabric_clear_taken),
    .launch(fabric_launch),
    .update_valid(fabric_update_valid),
    .update_data(fabric_update_data)
  );

  // descriptor queue
  logic                     queue_valid;
  desc_t                    queue_desc;
  logic [DESC_NUMBER_W-1:0] queue_number;
  logic                     queue_pop;
  logic [2:0]               queue_level;
  logic                     queue_busy;

  vsu_desc_queue u_desc_queue (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .port_enable(core_port_enable),
    .enable(core_enable),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .queue_valid(queue_valid),
    .queue_desc(queue_desc),
    .queue_number(queue_number),
    .queue_pop(queue_pop),
    .queue_level(queue_level),
    .busy(queue_busy)
  );

  // sequencer to completion
  logic                     alloc_valid;
  logic [TAG_W-1:0]         alloc_tag;
  logic [DESC_NUMBER_W-1:0] alloc_number;
  logic                     alloc_no_data;
  logic                     alloc_reject;
  logic [2:0]               inflight_count;

  // streamer commands
  logic                 src0_cmd_valid;
  logic                 src0_cmd_ready;
  logic [ADDR_W-1:0]    src0_cmd_base;
  logic [COUNT_W-1:0]   src0_cmd_count;
  logic [TAG_W-1:0]     src0_cmd_tag;
  logic                 src1_cmd_valid;
  logic                 src1_cmd_ready;
  logic [ADDR_W-1:0]    src1_cmd_base;
  logic [COUNT_W-1:0]   src1_cmd_count;
  logic [TAG_W-1:0]     src1_cmd_tag;
  logic                 mask_cmd_valid;
  logic                 mask_cmd_ready;
  logic [ADDR_W-1:0]    mask_cmd_base;
  logic [COUNT_W-1:0]   mask_cmd_count;
  logic [TAG_W-1:0]     mask_cmd_tag;

  // buffer fill state and lane reads
  logic [SB_ENTRY_W:0]   sb0_written;
  logic [SB_ENTRY_W:0]   sb1_written;
  logic [MB_WORD_W:0]    mb_written;
  logic                  sb0_read_valid;
  logic [SB_ENTRY_W-1:0] sb0_read_entry;
  logic [3:0]            sb0_rot_base;
  logic                  sb1_read_valid;
  logic [SB_ENTRY_W-1:0] sb1_read_entry;
  logic [3:0]            sb1_rot_base;
  logic                  mb_read_valid;
  logic [MB_WORD_W-1:0]  mb_read_word;
  logic [5:0]            mb_rot_base;

  // element group at issue
  logic                  group_valid;
  logic [LANES-1:0]      group_in_range;
  op_t                   group_op;
  logic [31:0]           group_scalar;
  logic                  group_use_src1;
  logic                  group_use_mask;
  logic                  group_first;
  logic [WB_ENTRY_W-1:0] group_entry;
  logic                  group_half;
  logic                  group_block_last;
  logic                  group_desc_last;

  // write buffer blocks
  logic                  block_alloc_valid;
  logic [1:0]            block_alloc_index;
  logic [ADDR_W-1:0]     block_alloc_address;
  logic [4:0]            block_alloc_first_entry;
  logic [TAG_W-1:0]      block_alloc_tag;
  logic                  block_release;

  vsu_sequencer u_sequencer (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .queue_valid(queue_valid),
    .queue_desc(queue_desc),
    .queue_number(queue_number),
    .queue_pop(queue_pop),
    .alloc_valid(alloc_valid),
    .alloc_tag(alloc_tag),
    .alloc_number(alloc_number),
    .alloc_no_data(alloc_no_data),
    .alloc_reject(alloc_reject),
    .inflight_count(inflight_count),
    .src0_cmd_valid(src0_cmd_valid),
    .src0_cmd_ready(src0_cmd_ready),
    .src0_cmd_base(src0_cmd_base),
    .src0_cmd_count(src0_cmd_count),
    .src0_cmd_tag(src0_cmd_tag),
    .src1_cmd_valid(src1_cmd_valid),
    .src1_cmd_ready(src1_cmd_ready),
    .src1_cmd_base(src1_cmd_base),
    .src1_cmd_count(src1_cmd_count),
    .src1_cmd_tag(src1_cmd_tag),
    .mask_cmd_valid(mask_cmd_valid),
    .mask_cmd_ready(mask_cmd_ready),
    .mask_cmd_base(mask_cmd_base),
    .mask_cmd_count(mask_cmd_count),
    .mask_cmd_tag(mask_cmd_tag),
    .sb0_written(sb0_written),
    .sb1_written(sb1_written),
    .mb_written(mb_written),
    .sb0_read_valid(sb0_read_valid),
    .sb0_read_entry(sb0_read_entry),
    .sb0_rot_base(sb0_rot_base),
    .sb1_read_valid(sb1_read_valid),
    .sb1_read_entry(sb1_read_entry),
    .sb1_rot_base(sb1_rot_base),
    .mb_read_valid(mb_read_valid),
    .mb_read_word(mb_read_word),
    .mb_rot_base(mb_rot_base),
    .group_valid(group_valid),
    .group_in_range(group_in_range),
    .group_op(group_op),
    .group_scalar(group_scalar),
    .group_use_src1(group_use_src1),
    .group_use_mask(group_use_mask),
    .group_first(group_first),
    .group_entry(group_entry),
    .group_half(group_half),
    .group_block_last(group_block_last),
    .group_desc_last(group_desc_last),
    .block_alloc_valid(block_alloc_valid),
    .block_alloc_index(block_alloc_index),
    .block_alloc_address(block_alloc_address),
    .block_alloc_first_entry(block_alloc_first_entry),
    .block_alloc_tag(block_alloc_tag),
    .block_release(block_release)
  );

  // read requests
  logic                src0_ar_valid;
  logic                src0_ar_ready;
  logic [ADDR_W-1:0]   src0_ar_address;
  logic [7:0]          src0_ar_length;
  logic [TAG_W-1:0]    src0_ar_tag;
  logic                src1_ar_valid;
  logic                src1_ar_ready;
  logic [ADDR_W-1:0]   src1_ar_address;
  logic [7:0]          src1_ar_length;
  logic [TAG_W-1:0]    src1_ar_tag;
  logic                mask_ar_valid;
  logic                mask_ar_ready;
  logic [ADDR_W-1:0]   mask_ar_address;
  logic [7:0]          mask_ar_length;
  logic [TAG_W-1:0]    mask_ar_tag;

  vsu_rd_streamer u_rd_streamer0 (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .cmd_valid(src0_cmd_valid),
    .cmd_ready(src0_cmd_ready),
    .cmd_base(src0_cmd_base),
    .cmd_count(src0_cmd_count),
    .cmd_tag(src0_cmd_tag),
    .release_entry(sb0_read_valid),
    .ar_valid(src0_ar_valid),
    .ar_ready(src0_ar_ready),
    .ar_address(src0_ar_address),
    .ar_length(src0_ar_length),
    .ar_tag(src0_ar_tag)
  );

  vsu_rd_streamer u_rd_streamer1 (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .cmd_valid(src1_cmd_valid),
    .cmd_ready(src1_cmd_ready),
    .cmd_base(src1_cmd_base),
    .cmd_count(src1_cmd_count),
    .cmd_tag(src1_cmd_tag),
    .release_entry(sb1_read_valid),
    .ar_valid(src1_ar_valid),
    .ar_ready(src1_ar_ready),
    .ar_address(src1_ar_address),
    .ar_length(src1_ar_length),
    .ar_tag(src1_ar_tag)
  );

  vsu_mask_streamer u_mask_streamer (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .cmd_valid(mask_cmd_valid),
    .cmd_ready(mask_cmd_ready),
    .cmd_base(mask_cmd_base),
    .cmd_count(mask_cmd_count),
    .cmd_tag(mask_cmd_tag),
    .release_word(mb_read_valid),
    .ar_valid(mask_ar_valid),
    .ar_ready(mask_ar_ready),
    .ar_address(mask_ar_address),
    .ar_length(mask_ar_length),
    .ar_tag(mask_ar_tag)
  );

  // read ports
  logic              sb0_fill_valid;
  logic              sb0_fill_ready;
  logic [255:0]      sb0_fill_data;
  logic              sb0_fill_poison;
  logic              rd0_error_valid;
  logic [1:0]        rd0_error_resp;
  logic [TAG_W-1:0]  rd0_error_tag;
  logic [ADDR_W-1:0] rd0_error_address;

  vsu_axi_rd_port #(.IDS(1)) u_rd_port0 (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .port_enable(core_port_enable),
    .request_valid(src0_ar_valid),
    .request_ready(src0_ar_ready),
    .request_address(src0_ar_address),
    .request_length(src0_ar_length),
    .request_tag(src0_ar_tag),
    .axi_arvalid(axi_rd0_arvalid),
    .axi_arready(axi_rd0_arready),
    .axi_araddr(axi_rd0_araddr),
    .axi_arlen(axi_rd0_arlen),
    .axi_arsize(axi_rd0_arsize),
    .axi_arburst(axi_rd0_arburst),
    .axi_arid(axi_rd0_arid),
    .axi_arlock(axi_rd0_arlock),
    .axi_arcache(axi_rd0_arcache),
    .axi_arprot(axi_rd0_arprot),
    .axi_arqos(axi_rd0_arqos),
    .axi_rvalid(axi_rd0_rvalid),
    .axi_rready(axi_rd0_rready),
    .axi_rdata(axi_rd0_rdata),
    .axi_rresp(axi_rd0_rresp),
    .axi_rlast(axi_rd0_rlast),
    .axi_rid(axi_rd0_rid),
    .beat_valid(sb0_fill_valid),
    .beat_ready(sb0_fill_ready),
    .beat_data(sb0_fill_data),
    .beat_poison(sb0_fill_poison),
    .error_valid(rd0_error_valid),
    .error_resp(rd0_error_resp),
    .error_tag(rd0_error_tag),
    .error_address(rd0_error_address)
  );

  logic [1:0]        rd1_beat_valid;
  logic [1:0]        rd1_beat_ready;
  logic [255:0]      rd1_beat_data;
  logic              rd1_beat_poison;
  logic              rd1_error_valid;
  logic [1:0]        rd1_error_resp;
  logic [TAG_W-1:0]  rd1_error_tag;
  logic [ADDR_W-1:0] rd1_error_address;
  logic              sb1_fill_ready;
  logic              mb_fill_ready;

  assign rd1_beat_ready = {mb_fill_ready, sb1_fill_ready};

  vsu_axi_rd_port #(.IDS(2)) u_rd_port1 (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .port_enable(core_port_enable),
    .request_valid({mask_ar_valid, src1_ar_valid}),
    .request_ready({mask_ar_ready, src1_ar_ready}),
    .request_address({mask_ar_address, src1_ar_address}),
    .request_length({mask_ar_length, src1_ar_length}),
    .request_tag({mask_ar_tag, src1_ar_tag}),
    .axi_arvalid(axi_rd1_arvalid),
    .axi_arready(axi_rd1_arready),
    .axi_araddr(axi_rd1_araddr),
    .axi_arlen(axi_rd1_arlen),
    .axi_arsize(axi_rd1_arsize),
    .axi_arburst(axi_rd1_arburst),
    .axi_arid(axi_rd1_arid),
    .axi_arlock(axi_rd1_arlock),
    .axi_arcache(axi_rd1_arcache),
    .axi_arprot(axi_rd1_arprot),
    .axi_arqos(axi_rd1_arqos),
    .axi_rvalid(axi_rd1_rvalid),
    .axi_rready(axi_rd1_rready),
    .axi_rdata(axi_rd1_rdata),
    .axi_rresp(axi_rd1_rresp),
    .axi_rlast(axi_rd1_rlast),
    .axi_rid(axi_rd1_rid),
    .beat_valid(rd1_beat_valid),
    .beat_ready(rd1_beat_ready),
    .beat_data(rd1_beat_data),
    .beat_poison(rd1_beat_poison),
    .error_valid(rd1_error_valid),
    .error_resp(rd1_error_resp),
    .error_tag(rd1_error_tag),
    .error_address(rd1_error_address)
  );

  // stream buffers, mask buffer
  logic [LANES-1:0][31:0] src0_operand;
  logic [LANES-1:0]       src0_poison;
  logic [LANES-1:0][31:0] src1_operand;
  logic [LANES-1:0]       src1_poison;
  logic [LANES-1:0]       mask_bit;
  logic [LANES-1:0]       mask_poison;

  vsu_stream_buf u_stream_buf0 (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .fill_valid(sb0_fill_valid),
    .fill_ready(sb0_fill_ready),
    .fill_data(sb0_fill_data),
    .fill_poison(sb0_fill_poison),
    .written(sb0_written),
    .read_valid(sb0_read_valid),
    .read_entry(sb0_read_entry),
    .rot_base(sb0_rot_base),
    .operand(src0_operand),
    .operand_poison(src0_poison)
  );

  vsu_stream_buf u_stream_buf1 (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .fill_valid(rd1_beat_valid[0]),
    .fill_ready(sb1_fill_ready),
    .fill_data(rd1_beat_data),
    .fill_poison(rd1_beat_poison),
    .written(sb1_written),
    .read_valid(sb1_read_valid),
    .read_entry(sb1_read_entry),
    .rot_base(sb1_rot_base),
    .operand(src1_operand),
    .operand_poison(src1_poison)
  );

  vsu_mask_buf u_mask_buf (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .fill_valid(rd1_beat_valid[1]),
    .fill_ready(mb_fill_ready),
    .fill_data(rd1_beat_data),
    .fill_poison(rd1_beat_poison),
    .written(mb_written),
    .read_valid(mb_read_valid),
    .read_word(mb_read_word),
    .rot_base(mb_rot_base),
    .mask_bit(mask_bit),
    .mask_poison(mask_poison)
  );

  // element enables beside the lanes
  logic                  lane_valid;
  op_t                   lane_op;
  operand_select_t [LANES-1:0] lane_select;
  logic [31:0]           lane_scalar;
  logic                  gather_valid;
  logic [LANES-1:0]      gather_enable;
  logic [WB_ENTRY_W-1:0] gather_entry;
  logic                  gather_half;
  logic                  gather_block_last;
  logic                  gather_desc_last;

  vsu_mask_pipe u_mask_pipe (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .group_valid(group_valid),
    .group_in_range(group_in_range),
    .group_op(group_op),
    .group_scalar(group_scalar),
    .group_use_src1(group_use_src1),
    .group_use_mask(group_use_mask),
    .group_first(group_first),
    .group_entry(group_entry),
    .group_half(group_half),
    .group_block_last(group_block_last),
    .group_desc_last(group_desc_last),
    .src0_poison(src0_poison),
    .src1_poison(src1_poison),
    .mask_bit(mask_bit),
    .mask_poison(mask_poison),
    .lane_valid(lane_valid),
    .lane_op(lane_op),
    .lane_select(lane_select),
    .lane_scalar(lane_scalar),
    .gather_valid(gather_valid),
    .gather_enable(gather_enable),
    .gather_entry(gather_entry),
    .gather_half(gather_half),
    .gather_block_last(gather_block_last),
    .gather_desc_last(gather_desc_last)
  );

  // lanes
  logic [LANES-1:0][31:0] lane_result;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vsu_lane u_lane (
      .core_clk(core_clk),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .in_valid(lane_valid),
      .select(lane_select[lane]),
      .a(src0_operand[lane]),
      .b(src1_operand[lane]),
      .s(lane_scalar),
      .result(lane_result[lane]),
      .result_valid()
    );
  end

  // write gather and buffer
  logic                  wb_write_valid;
  logic [WB_ENTRY_W-1:0] wb_write_entry;
  logic [127:0]          wb_write_data;
  logic [127:0]          wb_write_mask;
  logic [3:0]            wb_write_enables;
  logic                  block_done_valid;
  logic                  block_done_any;
  logic [4:0]            block_done_last_entry;
  logic                  block_done_desc_last;
  logic                  wb_read_valid;
  logic [WB_ENTRY_W-1:0] wb_read_entry;
  logic [127:0]          wb_read_data;
  logic [15:0]           wb_read_strobe;

  vsu_wr_gather u_wr_gather (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .valid(gather_valid),
    .enable(gather_enable),
    .result(lane_result),
    .entry(gather_entry),
    .half(gather_half),
    .block_last(gather_block_last),
    .desc_last(gather_desc_last),
    .write_valid(wb_write_valid),
    .write_entry(wb_write_entry),
    .write_data(wb_write_data),
    .write_mask(wb_write_mask),
    .write_enables(wb_write_enables),
    .block_done_valid(block_done_valid),
    .block_done_any(block_done_any),
    .block_done_last_entry(block_done_last_entry),
    .block_done_desc_last(block_done_desc_last)
  );

  vsu_wr_buf u_wr_buf (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .clear_valid(block_alloc_valid),
    .clear_block(block_alloc_index),
    .write_valid(wb_write_valid),
    .write_entry(wb_write_entry),
    .write_data(wb_write_data),
    .write_mask(wb_write_mask),
    .write_enables(wb_write_enables),
    .read_valid(wb_read_valid),
    .read_entry(wb_read_entry),
    .read_data(wb_read_data),
    .read_strobe(wb_read_strobe)
  );

  // write manager
  logic              aw_issued_valid;
  logic [TAG_W-1:0]  aw_issued_tag;
  logic              write_done_valid;
  logic [TAG_W-1:0]  write_done_tag;
  logic              b_valid;
  logic [TAG_W-1:0]  b_tag;
  logic [1:0]        b_resp;
  logic [ADDR_W-1:0] b_address;

  vsu_wr_planner u_wr_planner (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .port_enable(core_port_enable),
    .block_alloc_valid(block_alloc_valid),
    .block_alloc_index(block_alloc_index),
    .block_alloc_address(block_alloc_address),
    .block_alloc_first_entry(block_alloc_first_entry),
    .block_alloc_tag(block_alloc_tag),
    .block_done_valid(block_done_valid),
    .block_done_any(block_done_any),
    .block_done_last_entry(block_done_last_entry),
    .block_done_desc_last(block_done_desc_last),
    .block_release(block_release),
    .read_valid(wb_read_valid),
    .read_entry(wb_read_entry),
    .read_data(wb_read_data),
    .read_strobe(wb_read_strobe),
    .axi_awvalid(axi_wr_awvalid),
    .axi_awready(axi_wr_awready),
    .axi_awaddr(axi_wr_awaddr),
    .axi_awlen(axi_wr_awlen),
    .axi_awsize(axi_wr_awsize),
    .axi_awburst(axi_wr_awburst),
    .axi_awid(axi_wr_awid),
    .axi_awlock(axi_wr_awlock),
    .axi_awcache(axi_wr_awcache),
    .axi_awprot(axi_wr_awprot),
    .axi_awqos(axi_wr_awqos),
    .axi_wvalid(axi_wr_wvalid),
    .axi_wready(axi_wr_wready),
    .axi_wdata(axi_wr_wdata),
    .axi_wstrb(axi_wr_wstrb),
    .axi_wlast(axi_wr_wlast),
    .axi_bvalid(axi_wr_bvalid),
    .axi_bready(axi_wr_bready),
    .axi_bresp(axi_wr_bresp),
    .axi_bid(axi_wr_bid),
    .aw_issued_valid(aw_issued_valid),
    .aw_issued_tag(aw_issued_tag),
    .write_done_valid(write_done_valid),
    .write_done_tag(write_done_tag),
    .b_valid(b_valid),
    .b_tag(b_tag),
    .b_resp(b_resp),
    .b_address(b_address)
  );

  // completion
  logic                     cpl_output_busy;
  logic                     err_valid;
  logic [1:0]               err_manager;
  logic [1:0]               err_resp;
  logic [DESC_NUMBER_W-1:0] err_number;
  logic [ADDR_W-1:0]        err_address;
  logic [31:0]              desc_done_count;
  logic [31:0]              desc_err_count;

  vsu_cpl u_cpl (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .port_enable(core_port_enable),
    .alloc_valid(alloc_valid),
    .alloc_tag(alloc_tag),
    .alloc_number(alloc_number),
    .alloc_no_data(alloc_no_data),
    .alloc_reject(alloc_reject),
    .inflight_count(inflight_count),
    .rd0_error_valid(rd0_error_valid),
    .rd0_error_resp(rd0_error_resp),
    .rd0_error_tag(rd0_error_tag),
    .rd0_error_address(rd0_error_address),
    .rd1_error_valid(rd1_error_valid),
    .rd1_error_resp(rd1_error_resp),
    .rd1_error_tag(rd1_error_tag),
    .rd1_error_address(rd1_error_address),
    .aw_issued_valid(aw_issued_valid),
    .aw_issued_tag(aw_issued_tag),
    .b_valid(b_valid),
    .b_tag(b_tag),
    .b_resp(b_resp),
    .b_address(b_address),
    .write_done_valid(write_done_valid),
    .write_done_tag(write_done_tag),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_status(cpl_status),
    .error_clear(core_error_clear),
    .output_busy(cpl_output_busy),
    .err_valid(err_valid),
    .err_manager(err_manager),
    .err_resp(err_resp),
    .err_number(err_number),
    .err_address(err_address),
    .desc_done_count(desc_done_count),
    .desc_err_count(desc_err_count)
  );

  // status for the shadow copies
  logic core_idle;

  assign core_idle = !queue_busy && (queue_level == 3'd0) && (inflight_count == 3'd0) && !cpl_output_busy;

  assign core_status = {
    desc_err_count,
    desc_done_count,
    err_address,
    err_number,
    err_resp,
    err_manager,
    err_valid,
    queue_level,
    core_idle
  };

endmodule
