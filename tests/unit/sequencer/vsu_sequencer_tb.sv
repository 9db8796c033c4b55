module vsu_sequencer_tb;
  import vsu_pkg::*;

  localparam int STREAMS = 3;
  localparam int MASK_STREAM = 2;
  localparam int RANDOM_DESCRIPTORS = 4000;
  localparam int LONG_COUNT = 3000;
  localparam int LONG_DESCRIPTORS = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // descriptor queue and completion
  logic                     queue_valid = 1'b0;
  desc_t                    queue_desc;
  logic [DESC_NUMBER_W-1:0] queue_number;
  logic                     queue_pop;
  logic                     alloc_valid;
  logic [TAG_W-1:0]         alloc_tag;
  logic [DESC_NUMBER_W-1:0] alloc_number;
  logic                     alloc_no_data;
  logic                     alloc_reject;
  logic [2:0]               inflight_count = '0;

  // streamer commands and buffer fill, by stream (src0, src1, mask)
  logic               cmd_valid [STREAMS];
  logic               cmd_ready [STREAMS] = '{1'b0, 1'b0, 1'b0};
  logic [ADDR_W-1:0]  cmd_base [STREAMS];
  logic [COUNT_W-1:0] cmd_count [STREAMS];
  logic [TAG_W-1:0]   cmd_tag [STREAMS];
  logic               fill_valid [STREAMS] = '{1'b0, 1'b0, 1'b0};
  logic               fill_ready [STREAMS];
  logic [255:0]       fill_data [STREAMS];
  logic               fill_poison [STREAMS];
  logic               read_valid [STREAMS];

  logic [SB_ENTRY_W:0]   sb0_written;
  logic [SB_ENTRY_W:0]   sb1_written;
  logic [MB_WORD_W:0]    mb_written;
  logic [SB_ENTRY_W-1:0] sb0_read_entry;
  logic [3:0]            sb0_rot_base;
  logic [SB_ENTRY_W-1:0] sb1_read_entry;
  logic [3:0]            sb1_rot_base;
  logic [MB_WORD_W-1:0]  mb_read_word;
  logic [5:0]            mb_rot_base;

  // group and blocks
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
  logic                  block_alloc_valid;
  logic [1:0]            block_alloc_index;
  logic [ADDR_W-1:0]     block_alloc_address;
  logic [4:0]            block_alloc_first_entry;
  logic [TAG_W-1:0]      block_alloc_tag;
  logic                  block_release = 1'b0;

  vsu_sequencer dut (
    .core_clk(clk),
    .rst_n(rst_n),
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
    .src0_cmd_valid(cmd_valid[0]),
    .src0_cmd_ready(cmd_ready[0]),
    .src0_cmd_base(cmd_base[0]),
    .src0_cmd_count(cmd_count[0]),
    .src0_cmd_tag(cmd_tag[0]),
    .src1_cmd_valid(cmd_valid[1]),
    .src1_cmd_ready(cmd_ready[1]),
    .src1_cmd_base(cmd_base[1]),
    .src1_cmd_count(cmd_count[1]),
    .src1_cmd_tag(cmd_tag[1]),
    .mask_cmd_valid(cmd_valid[2]),
    .mask_cmd_ready(cmd_ready[2]),
    .mask_cmd_base(cmd_base[2]),
    .mask_cmd_count(cmd_count[2]),
    .mask_cmd_tag(cmd_tag[2]),
    .sb0_written(sb0_written),
    .sb1_written(sb1_written),
    .mb_written(mb_written),
    .sb0_read_valid(read_valid[0]),
    .sb0_read_entry(sb0_read_entry),
    .sb0_rot_base(sb0_rot_base),
    .sb1_read_valid(read_valid[1]),
    .sb1_read_entry(sb1_read_entry),
    .sb1_rot_base(sb1_rot_base),
    .mb_read_valid(read_valid[2]),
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

  // buffers
  logic [LANES-1:0][31:0] src0_operand;
  logic [LANES-1:0]       src0_poison;
  logic [LANES-1:0][31:0] src1_operand;
  logic [LANES-1:0]       src1_poison;
  logic [LANES-1:0]       mask_bit;
  logic [LANES-1:0]       mask_poison;

  vsu_stream_buf u_stream_buf0 (
    .core_clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .fill_valid(fill_valid[0]),
    .fill_ready(fill_ready[0]),
    .fill_data(fill_data[0]),
    .fill_poison(fill_poison[0]),
    .written(sb0_written),
    .read_valid(read_valid[0]),
    .read_entry(sb0_read_entry),
    .rot_base(sb0_rot_base),
    .operand(src0_operand),
    .operand_poison(src0_poison)
  );

  vsu_stream_buf u_stream_buf1 (
    .core_clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .fill_valid(fill_valid[1]),
    .fill_ready(fill_ready[1]),
    .fill_data(fill_data[1]),
    .fill_poison(fill_poison[1]),
    .written(sb1_written),
    .read_valid(read_valid[1]),
    .read_entry(sb1_read_entry),
    .rot_base(sb1_rot_base),
    .operand(src1_operand),
    .operand_poison(src1_poison)
  );

  vsu_mask_buf u_mask_buf (
    .core_clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .fill_valid(fill_valid[2]),
    .fill_ready(fill_ready[2]),
    .fill_data(fill_data[2]),
    .fill_poison(fill_poison[2]),
    .written(mb_written),
    .read_valid(read_valid[2]),
    .read_word(mb_read_word),
    .rot_base(mb_rot_base),
    .mask_bit(mask_bit),
    .mask_poison(mask_poison)
  );

  // enables beside the lanes
  op_t                   lane_op;
  logic [31:0]           lane_scalar;
  logic                  gather_valid;
  logic [LANES-1:0]      gather_enable;
  logic [WB_ENTRY_W-1:0] gather_entry;
  logic                  gather_half;
  logic                  gather_block_last;
  logic                  gather_desc_last;

  vsu_mask_pipe u_mask_pipe (
    .core_clk(clk),
    .rst_n(rst_n),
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
    .lane_valid(),
    .lane_op(lane_op),
    .lane_select(),
    .lane_scalar(lane_scalar),
    .gather_valid(gather_valid),
    .gather_enable(gather_enable),
    .gather_entry(gather_entry),
    .gather_half(gather_half),
    .gather_block_last(gather_block_last),
    .gather_desc_last(gather_desc_last)
  );

  // lanes: six register stages from cycle 3 to cycle 9 around a function that shows both operands and the scalar
  function automatic logic [31:0] lane_function(input op_t op, input logic [31:0] a, input logic [31:0] b,
                                                input logic [31:0] s);
    logic [31:0] value;
    value = a ^ {s[15:0], s[31:16]} ^ {29'd0, op};
    if (op == OP_AXPY || op == OP_FMAS || op == OP_MUL || op == OP_ADD) begin
      value = value ^ {b[20:0], b[31:21]};
    end
    return value;
  endfunction

  logic [LANES-1:0][31:0] lane_stage [6];
  logic [LANES-1:0][31:0] lane_result;

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      lane_stage[0][j] <= lane_function(lane_op, src0_operand[j], src1_operand[j], lane_scalar);
    end
    for (int k = 1; k < 6; k++) begin
      lane_stage[k] <= lane_stage[k-1];
    end
  end

  assign lane_result = lane_stage[5];

  // gather and write buffer
  logic                  wb_write_valid;
  logic [WB_ENTRY_W-1:0] wb_write_entry;
  logic [127:0]          wb_write_data;
  logic [127:0]          wb_write_mask;
  logic [3:0]            wb_write_enables;
  logic                  block_done_valid;
  logic                  block_done_any;
  logic [4:0]            block_done_last_entry;
  logic                  block_done_desc_last;
  logic                  wb_read_valid = 1'b0;
  logic [WB_ENTRY_W-1:0] wb_read_entry;
  logic [127:0]          wb_read_data;
  logic [15:0]           wb_read_strobe;

  vsu_wr_gather u_wr_gather (
    .scan_en(1'b0),
    .core_clk(clk),
    .rst_n(rst_n),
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
    .core_clk(clk),
    .rst_n(rst_n),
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

  // results
  int cycle = 0;
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s at cycle %0d", what, cycle);
      end
    end
  endtask

  // memory contents
  function automatic logic [31:0] source_word(input int stream, input logic [ADDR_W-1:0] address);
    logic [63:0] mixed;
    mixed = (64'(address) + 64'(stream) * 64'h9E37_79B9_7F4A_7C15) * 64'hBF58_476D_1CE4_E5B9;
    return mixed[63:32] ^ mixed[31:0];
  endfunction

  function automatic logic [7:0] mask_byte(input logic [ADDR_W-1:0] address);
    logic [63:0] mixed;
    mixed = (64'(address) ^ 64'h5851_F42D_4C95_7F2D) * 64'h94D0_49BB_1331_11EB;
    return mixed[47:40];
  endfunction

  // descriptors under test
  typedef struct {
    desc_t desc;
    bit    has_data;
    int    poison_beat [STREAMS];
    int    first_poisoned;
  } item_t;

  typedef struct {
    logic [ADDR_W-1:0]  base;
    logic [COUNT_W-1:0] count;
    logic [TAG_W-1:0]   tag;
    int                 poison_beat;
  } command_t;

  typedef struct {
    logic [ADDR_W-1:0] address;
    int                first_entry;
    int                last_entry;
    bit                any;
    bit                desc_last;
    int                item;
  } block_t;

  item_t    items [$];
  int       waiting [$];
  command_t src0_commands [$];
  command_t src1_commands [$];
  command_t mask_commands [$];
  block_t   block_expect [$];

  // expected commands by stream
  task automatic command_push(input int stream, input command_t command);
    case (stream)
      0: src0_commands.push_back(command);
      1: src1_commands.push_back(command);
      default: mask_commands.push_back(command);
    endcase
  endtask

  function automatic int command_level(input int stream);
    case (stream)
      0: return src0_commands.size();
      1: return src1_commands.size();
      default: return mask_commands.size();
    endcase
  endfunction

  task automatic command_pop(input int stream, output command_t command);
    case (stream)
      0: command = src0_commands.pop_front();
      1: command = src1_commands.pop_front();
      default: command = mask_commands.pop_front();
    endcase
  endtask

  function automatic bit uses_src1(input op_t op);
    return op == OP_AXPY || op == OP_FMAS || op == OP_MUL || op == OP_ADD;
  endfunction

  function automatic bit stream_used(input item_t item, input int stream);
    if (!item.has_data) begin
      return 1'b0;
    end
    case (stream)
      0: return 1'b1;
      1: return item.desc.use_src1;
      default: return item.desc.use_mask;
    endcase
  endfunction

  function automatic logic [ADDR_W-1:0] stream_base(input desc_t desc, input int stream);
    case (stream)
      0: return desc.src0;
      1: return desc.src1;
      default: return desc.mask;
    endcase
  endfunction

  // beats of a stream
  function automatic int beats_of(input logic [ADDR_W-1:0] base, input logic [COUNT_W-1:0] count,
                                  input int stream);
    longint bytes;
    bytes = stream == MASK_STREAM ? (longint'(count) + 7) / 8 : 4 * longint'(count);
    return int'(((base + ADDR_W'(bytes) - 1) >> 5) - (base >> 5)) + 1;
  endfunction

  function automatic int stream_beats(input desc_t desc, input int stream);
    return beats_of(stream_base(desc, stream), desc.count, stream);
  endfunction

  function automatic int element_beat(input desc_t desc, input int stream, input int i);
    logic [ADDR_W-1:0] base;
    base = stream_base(desc, stream);
    if (stream == MASK_STREAM) begin
      return int'(((base + ADDR_W'(i / 8)) >> 5) - (base >> 5));
    end
    return int'(((base + ADDR_W'(4 * i)) >> 5) - (base >> 5));
  endfunction

  function automatic bit element_mask(input item_t item, input int i);
    logic [7:0] bits;
    bits = mask_byte(item.desc.mask + ADDR_W'(i / 8));
    return bits[i % 8];
  endfunction

  function automatic bit element_enabled(input item_t item, input int i);
    return i < item.first_poisoned && (!item.desc.use_mask || element_mask(item, i));
  endfunction

  function automatic logic [31:0] element_result(input item_t item, input int i);
    return lane_function(item.desc.op, source_word(0, item.desc.src0 + ADDR_W'(4 * i)),
                         source_word(1, item.desc.src1 + ADDR_W'(4 * i)), item.desc.scalar);
  endfunction

  // add a descriptor with its commands and write blocks
  task automatic add_item(input desc_t desc, input int poison_stream, input int poison_fraction);
    item_t item;
    int number;
    int beats;
    logic [ADDR_W-1:0] address;
    block_t block;
    command_t command;

    number = items.size();
    item.desc = desc;
    item.has_data = !desc.reject && desc.count != 0;
    for (int s = 0; s < STREAMS; s++) begin
      item.poison_beat[s] = -1;
    end
    if (poison_stream >= 0 && stream_used(item, poison_stream)) begin
      beats = stream_beats(desc, poison_stream);
      item.poison_beat[poison_stream] = beats * poison_fraction / 100;
    end

    item.first_poisoned = int'(desc.count);
    fenced_items += int'(desc.fence);
    for (int i = int'(desc.count) - 1; i >= 0; i--) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (stream_used(item, s) && element_beat(desc, s, i) == item.poison_beat[s]) begin
          item.first_poisoned = i;
        end
      end
    end

    poisoned_items += int'(item.has_data && item.first_poisoned < int'(desc.count));
    if (item.has_data) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (stream_used(item, s)) begin
          command.base = stream_base(desc, s);
          command.count = desc.count;
          command.tag = TAG_W'(number);
          command.poison_beat = item.poison_beat[s];
          command_push(s, command);
        end
      end

      // one block per 512-byte destination region
      for (int i = 0; i < int'(desc.count); i++) begin
        address = desc.dst + ADDR_W'(4 * i);
        if (i == 0 || address[8:0] == 9'd0) begin
          block.address = {address[ADDR_W-1:5], 5'd0};
          block.first_entry = int'(address[8:4]);
          block.any = 1'b0;
          block.item = number;
          split_blocks += int'(i > 0);
        end
        block.any |= element_enabled(item, i);
        if (i == int'(desc.count) - 1 || address[8:0] == 9'h1FC) begin
          block.last_entry = int'(address[8:4]);
          block.desc_last = i == int'(desc.count) - 1;
          block_expect.push_back(block);
        end
      end
    end

    items.push_back(item);
    waiting.push_back(number);
  endtask

  function automatic logic [ADDR_W-1:0] random_address(input int alignment);
    logic [ADDR_W-1:0] address;
    address = {16'($urandom), 32'($urandom)};
    address[ADDR_W-1] = 1'b0;
    if (alignment == 4) begin
      address[1:0] = 2'b00;
    end
    return address;
  endfunction

  task automatic add_random_item();
    desc_t desc;
    int kind;
    int poison_stream;

    desc = '0;
    desc.op = op_t'($urandom % 6);
    desc.use_src1 = uses_src1(desc.op);
    desc.use_mask = 1'($urandom % 2);
    desc.fence = ($urandom % 20) == 0;
    desc.scalar = $urandom;
    desc.src0 = random_address(4);
    desc.src1 = random_address(4);
    desc.mask = random_address(1);
    desc.dst = random_address(4);

    // destinations near a 512-byte boundary cross it
    if ($urandom % 3 == 0) begin
      desc.dst[8:0] = 9'h200 - 9'(4 * (1 + $urandom % 40));
    end

    kind = $urandom % 100;
    if (kind < 3) begin
      desc.count = '0;
    end else if (kind < 6) begin
      desc.reject = 1'b1;
      desc.count = COUNT_W'(1 + $urandom % 100);
    end else if (kind < 10) begin
      desc.count = COUNT_W'(100 + $urandom % 300);
    end else begin
      desc.count = COUNT_W'(1 + $urandom % 100);
    end

    poison_stream = ($urandom % 8 == 0) ? int'($urandom % 3) : -1;
    add_item(desc, poison_stream, int'($urandom % 100));
  endtask

  // stand-in knobs
  int  queue_gate = 100;
  int  command_gate = 100;
  int  fill_gate = 100;
  int  latency = 20;
  int  latency_spread = 0;
  int  release_delay = 0;

  // descriptor queue, allocation and completion
  typedef struct {
    int number;
    bit no_data;
    bit done;
  } flight_t;

  flight_t flight [$];
  int      allocated = 0;

  task automatic step_queue();
    flight_t entry;
    item_t item;

    if (alloc_valid) begin
      check(allocated < items.size(), "allocation without a descriptor");
      item = items[allocated];
      check(queue_pop && int'(alloc_number) == allocated && alloc_tag == TAG_W'(allocated),
            "allocation number and tag");
      check(alloc_reject == item.desc.reject && alloc_no_data == !item.has_data, "allocation flags");
      check(flight.size() < 4, "more than four descriptors in flight");
      check(!item.desc.fence || flight.size() == 0, "fence");
      entry.number = allocated;
      entry.no_data = !item.has_data;
      entry.done = 1'b0;
      flight.push_back(entry);
      allocated++;
      void'(waiting.pop_front());
    end

    // completion in order
    if (flight.size() > 0 && (flight[0].no_data || flight[0].done)) begin
      void'(flight.pop_front());
    end
    inflight_count <= 3'(flight.size());

    if (queue_valid && !queue_pop) begin
      queue_valid <= 1'b1;
    end else if (waiting.size() > 0 && int'($urandom % 100) < queue_gate) begin
      queue_valid <= 1'b1;
      queue_desc <= items[waiting[0]].desc;
      queue_number <= DESC_NUMBER_W'(waiting[0]);
    end else begin
      queue_valid <= 1'b0;
    end
  endtask

  // streamers: beats in stream order, a credit per buffer entry (per mask word) returned by each lane read
  typedef struct {
    logic [ADDR_W-1:0] address;
    bit                poison;
    int                due;
  } beat_t;

  beat_t  src0_beats [$];
  beat_t  src1_beats [$];
  beat_t  mask_beats [$];

  task automatic beat_push(input int stream, input beat_t beat);
    case (stream)
      0: src0_beats.push_back(beat);
      1: src1_beats.push_back(beat);
      default: mask_beats.push_back(beat);
    endcase
  endtask

  function automatic int beat_level(input int stream);
    case (stream)
      0: return src0_beats.size();
      1: return src1_beats.size();
      default: return mask_beats.size();
    endcase
  endfunction

  function automatic beat_t beat_head(input int stream);
    case (stream)
      0: return src0_beats[0];
      1: return src1_beats[0];
      default: return mask_beats[0];
    endcase
  endfunction

  task automatic beat_pop(input int stream);
    case (stream)
      0: void'(src0_beats.pop_front());
      1: void'(src1_beats.pop_front());
      default: void'(mask_beats.pop_front());
    endcase
  endtask
  longint filled [STREAMS] = '{0, 0, 0};
  longint released [STREAMS] = '{0, 0, 0};
  longint read_count [STREAMS] = '{0, 0, 0};

  task automatic step_streamer(input int s);
    command_t expected;
    int count;
    bit room;
    logic [ADDR_W-1:0] first;
    beat_t beat;
    logic [10:0] written_count;

    if (cmd_valid[s] && cmd_ready[s]) begin
      check(command_level(s) > 0, $sformatf("stream %0d command without a descriptor", s));
      if (command_level(s) > 0) begin
        command_pop(s, expected);
        check(cmd_base[s] == expected.base && cmd_count[s] == expected.count && cmd_tag[s] == expected.tag,
              $sformatf("stream %0d command %h %0d %0d, expected %h %0d %0d", s, cmd_base[s], cmd_count[s],
                        cmd_tag[s], expected.base, expected.count, expected.tag));
        count = beats_of(expected.base, expected.count, s);
        first = expected.base >> 5;
        for (int b = 0; b < count; b++) begin
          beat.address = (first + ADDR_W'(b)) << 5;
          beat.poison = b == expected.poison_beat;
          beat.due = cycle + latency + int'($urandom % (latency_spread + 1));
          beat_push(s, beat);
        end
      end
    end
    cmd_ready[s] <= int'($urandom % 100) < command_gate;

    // lane reads, in order, of written entries only
    if (read_valid[s]) begin
      case (s)
        0: written_count = 11'(sb0_written);
        1: written_count = 11'(sb1_written);
        default: written_count = 11'(mb_written);
      endcase
      if (s == MASK_STREAM) begin
        check(mb_read_word == MB_WORD_W'(read_count[s]), "mask read order");
        check((read_count[s] % 512) != longint'(written_count[MB_WORD_W:0]), "mask word read before it was written");
      end else begin
        check((s == 0 ? sb0_read_entry : sb1_read_entry) == SB_ENTRY_W'(read_count[s]),
              $sformatf("stream %0d read order", s));
        check((read_count[s] % 1024) != longint'(written_count[SB_ENTRY_W:0]),
              $sformatf("stream %0d entry read before it was written", s));
      end
      read_count[s]++;
      released[s]++;
    end

    if (fill_valid[s] && fill_ready[s]) begin
      beat_pop(s);
      filled[s]++;
    end

    if (s == MASK_STREAM) begin
      room = filled[s] * 8 - released[s] + 8 <= 256;
    end else begin
      room = filled[s] - released[s] < 512;
    end

    if (fill_valid[s] && !fill_ready[s]) begin
      fill_valid[s] <= 1'b1;
    end else if (beat_level(s) > 0 && beat_head(s).due <= cycle && room && int'($urandom % 100) < fill_gate) begin
      beat = beat_head(s);
      fill_valid[s] <= 1'b1;
      fill_poison[s] <= beat.poison;
      for (int k = 0; k < 8; k++) begin
        if (s == MASK_STREAM) begin
          for (int b = 0; b < 4; b++) begin
            fill_data[s][32*k + 8*b +: 8] <= mask_byte(beat.address + ADDR_W'(4 * k + b));
          end
        end else begin
          fill_data[s][32*k +: 32] <= source_word(s, beat.address + ADDR_W'(4 * k));
        end
      end
    end else begin
      fill_valid[s] <= 1'b0;
    end
  endtask

  // planner: reads each done block back to back with the next, checks it, then releases it
  int alloc_seen = 0;
  int done_seen = 0;
  int blocks_in_use = 0;
  int read_block = 0;
  int planned = 0;
  int plan_entry = -1;
  int release_due [$];
  bit check_pending = 1'b0;
  int check_block;
  int check_entry;
  int read_block_issued = 0;

  task automatic check_wb_entry(input int block_number, input int entry);
    block_t block;
    item_t item;
    logic [ADDR_W-1:0] address;
    logic [ADDR_W-1:0] offset;
    bit enabled;
    int i;

    block = block_expect[block_number];
    item = items[block.item];
    for (int k = 0; k < 4; k++) begin
      address = {block.address[ADDR_W-1:9], 9'd0} + ADDR_W'(16 * entry + 4 * k);
      offset = address - item.desc.dst;
      enabled = 1'b0;
      i = 0;
      if (address >= item.desc.dst && offset < ADDR_W'(4 * longint'(item.desc.count))) begin
        i = int'(offset >> 2);
        enabled = element_enabled(item, i);
      end
      check(wb_read_strobe[4*k +: 4] == {4{enabled}},
            $sformatf("strobe of descriptor %0d entry %0d slot %0d", block.item, entry, k));
      if (enabled) begin
        check(wb_read_data[32*k +: 32] == element_result(item, i),
              $sformatf("data of descriptor %0d element %0d", block.item, i));
      end
    end
  endtask

  task automatic step_planner();
    block_t block;

    if (block_alloc_valid) begin
      check(alloc_seen < block_expect.size(), "block allocation without a region");
      if (alloc_seen < block_expect.size()) begin
        block = block_expect[alloc_seen];
        check(block_alloc_address == block.address && int'(block_alloc_first_entry) == block.first_entry &&
              block_alloc_tag == TAG_W'(block.item) && int'(block_alloc_index) == alloc_seen % 4,
              $sformatf("block allocation %0d", alloc_seen));
      end
      check(blocks_in_use < 4, "block allocated with none free");
      blocks_in_use++;
      alloc_seen++;
    end

    if (block_done_valid) begin
      check(done_seen < alloc_seen, "block done before allocation");
      if (done_seen < block_expect.size()) begin
        block = block_expect[done_seen];
        check(block_done_any == block.any && int'(block_done_last_entry) == block.last_entry &&
              block_done_desc_last == block.desc_last, $sformatf("block done %0d", done_seen));
      end
      done_seen++;
    end

    if (check_pending) begin
      check_wb_entry(check_block, check_entry);
    end
    check_pending = wb_read_valid;
    check_block = read_block_issued;
    check_entry = int'(wb_read_entry[4:0]);

    // read the beats from the first to the last written one
    wb_read_valid <= 1'b0;
    if (read_block < done_seen) begin
      block = block_expect[read_block];
      if (plan_entry < 0) begin
        plan_entry = block.first_entry & ~1;
      end
      wb_read_valid <= 1'b1;
      wb_read_entry <= WB_ENTRY_W'(32 * (read_block % 4) + plan_entry);
      read_block_issued = read_block;
      if (plan_entry == (block.last_entry | 1)) begin
        release_due.push_back(cycle + 2 + release_delay);
        plan_entry = -1;
        read_block++;
      end else begin
        plan_entry++;
      end
    end

    // release after the last entry is checked
    block_release <= 1'b0;
    if (release_due.size() > 0 && release_due[0] <= cycle) begin
      void'(release_due.pop_front());
      block = block_expect[planned];
      block_release <= 1'b1;
      if (block.desc_last) begin
        foreach (flight[k]) begin
          if (!flight[k].no_data && !flight[k].done) begin
            check(flight[k].number == block.item, "write done order");
            flight[k].done = 1'b1;
            break;
          end
        end
      end
      blocks_in_use--;
      planned++;
    end
  endtask

  // issue monitor
  longint     issued_elements = 0;
  longint     issued_groups = 0;
  int         first_issue = -1;
  int         last_issue = -1;
  logic [3:0] rot_last [2];
  logic [5:0] mask_rot_last;
  int         idle_rotations = 0;

  // cases the random part must reach
  int straddled_groups = 0;
  int block_full_cycles = 0;
  int poisoned_items = 0;
  int fenced_items = 0;
  int split_blocks = 0;

  task automatic step_monitor();
    if (group_valid) begin
      issued_groups++;
      issued_elements += $countones(group_in_range);
      if (first_issue < 0) begin
        first_issue = cycle;
      end
      last_issue = cycle;
      straddled_groups += int'(dut.current.src0.low[12:3] != dut.current.src0.high[12:3]);
    end else if (cycle > 0) begin
      idle_rotations += int'(sb0_rot_base != rot_last[0] || sb1_rot_base != rot_last[1] ||
                             mb_rot_base != mask_rot_last);
    end
    rot_last[0] = sb0_rot_base;
    rot_last[1] = sb1_rot_base;
    mask_rot_last = mb_rot_base;
    block_full_cycles += int'(dut.current_valid && dut.current.block_start && dut.blocks_free == 3'd0);
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      step_monitor();
      step_queue();
      for (int s = 0; s < STREAMS; s++) begin
        step_streamer(s);
      end
      step_planner();
      cycle++;
    end
  end

  function automatic bit drained();
    return waiting.size() == 0 && flight.size() == 0 && allocated == items.size() && planned == block_expect.size()
           && !queue_valid;
  endfunction

  int drained_cycle;

  task automatic run_until_drained(input int limit, input string what);
    int start;
    start = cycle;
    while (!drained() && cycle - start < limit) begin
      @(posedge clk);
    end
    check(drained(), $sformatf("%s drained", what));
    drained_cycle = cycle;
    repeat (20) @(posedge clk);
  endtask

  // long descriptors with the data there, elements issued per cycle from the first group to the last, and from
  // the first descriptor taken to the last block released
  task automatic measure(input bit masked, input string what);
    desc_t desc;
    real rate;
    real overall;
    longint elements_before;
    int start;

    queue_gate = 100;
    command_gate = 100;
    fill_gate = 100;
    release_delay = 0;
    latency = 20;
    latency_spread = 0;
    first_issue = -1;
    elements_before = issued_elements;
    for (int n = 0; n < LONG_DESCRIPTORS; n++) begin
      desc = '0;
      desc.op = n % 2 == 0 ? OP_AXPY : OP_COPY;
      desc.use_src1 = uses_src1(desc.op);
      desc.use_mask = masked;
      desc.scalar = $urandom;
      desc.src0 = random_address(4);
      desc.src1 = random_address(4);
      desc.mask = random_address(1);
      desc.dst = random_address(4);
      desc.count = COUNT_W'(LONG_COUNT);
      add_item(desc, -1, 0);
    end
    start = cycle;
    run_until_drained(100000, what);
    rate = real'(issued_elements - elements_before) / real'(last_issue - first_issue + 1);
    overall = real'(issued_elements - elements_before) / real'(drained_cycle - start);
    $display("%s: %0d elements issued in %0d cycles, %.3f per cycle, %.3f per cycle with start and drain", what,
             issued_elements - elements_before, last_issue - first_issue + 1, rate, overall);
    check(rate >= 0.95 * LANES, $sformatf("%s issue rate", what));
  endtask

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("lanes %0d, seed %0d", LANES, seed);

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    // back-to-back descriptors over every destination offset
    for (int offset = 0; offset < 8; offset++) begin
      for (int extra = 0; extra < 4; extra++) begin
        desc_t desc;
        desc = '0;
        desc.op = OP_COPY;
        desc.src0 = random_address(4);
        desc.dst = {random_address(4)} & ~ADDR_W'(31) | ADDR_W'(4 * offset);
        desc.count = COUNT_W'(8 + extra);
        add_item(desc, -1, 0);
      end
    end
    run_until_drained(20000, "destination offsets");

    // carries into the upper halves of the element count and of the destination region
    for (int n = 0; n < 6; n++) begin
      desc_t desc;
      desc = '0;
      desc.op = n % 2 == 0 ? OP_ADD : OP_COPY;
      desc.use_src1 = uses_src1(desc.op);
      desc.use_mask = n >= 3;
      desc.src0 = random_address(4);
      desc.src1 = random_address(4);
      desc.mask = random_address(1);
      desc.dst = random_address(4);
      desc.dst[27:9] = '1;
      case (n % 3)
        0: begin
          desc.dst[8:0] = 9'h1F4;
          desc.count = COUNT_W'(20);
        end
        1: begin
          desc.dst[8:0] = 9'h1C4;
          desc.count = COUNT_W'(4500);
        end
        default: begin
          desc.dst[8:0] = 9'h008;
          desc.count = COUNT_W'(4097);
        end
      endcase
      add_item(desc, -1, 0);
    end
    run_until_drained(100000, "carries");

    // random descriptors, streams and planner throttled
    queue_gate = 70;
    command_gate = 60;
    fill_gate = 70;
    release_delay = 3;
    latency = 1;
    latency_spread = 40;
    for (int n = 0; n < RANDOM_DESCRIPTORS; n++) begin
      add_random_item();
    end
    run_until_drained(2000000, "random descriptors");
    $display("covered: %0d straddling groups, %0d cycles with no free block, %0d region crossings,",
             straddled_groups, block_full_cycles, split_blocks);
    $display("  %0d poisoned and %0d fenced descriptors", poisoned_items, fenced_items);
    check(straddled_groups > 0 && block_full_cycles > 0 && poisoned_items > 0 && fenced_items > 0 && split_blocks > 0,
          "random cases reached");

    // every entry read once, and mask words up to the last descriptor's trailing words
    check(read_count[0] == filled[0] && read_count[1] == filled[1], "every source entry read");
    check(read_count[2] <= filled[2] * 8 && read_count[2] + 8 > filled[2] * 8, "mask words read");

    measure(1'b0, "unmasked");
    measure(1'b1, "masked");

    check(idle_rotations == 0, "rotations held while no group issues");
    $display("%0d groups, %0d elements issued", issued_groups, issued_elements);
    if (failed > 0) begin
      $display("%0d passed, %0d failed", passed, failed);
      $fatal(1, "sequencer bench failed");
    end
    $finish;
  end

  // the summary comes last, after the simulator's own line for the finish
  final begin
    if (failed == 0) begin
      $display("%0d passed, %0d failed", passed, failed);
    end
  end

endmodule
