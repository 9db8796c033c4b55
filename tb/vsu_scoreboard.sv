`timescale 1ns / 1ps

package vsu_scoreboard;
  import vsu_fp32_reference::*;

  localparam int SOURCE0 = 0;
  localparam int SOURCE1 = 1;
  localparam int MASK = 2;
  localparam int WRITE = 3;
  localparam longint ADDRESS_LIMIT = 64'h1_0000_0000_0000;
  localparam int ERROR_LIMIT = 20;

  // bus behaviour, set by each test
  int ready_percent = 100;
  int gap_percent = 0;
  int latency_min = 1;
  int latency_max = 1;
  int completion_ready_percent = 100;
  bit memory_check = 1;

  int cycle;
  int error_count;
  int checked_completions;
  int checked_elements;
  int checked_read_beats;
  int checked_write_beats;

  // reporting
  function automatic void report(input string message);
    error_count++;
    $display("%0t ERROR %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL after %0d errors", error_count);
      $fatal(1, "too many errors");
    end
  endfunction

  // xorshift, so that both simulators draw the same stimulus
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(input int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    repeat (4)
      void'(random64());
  endfunction

  function automatic longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    if (limit == 0)
      return 0;
    return int'(random64() % limit);
  endfunction

  function automatic bit random_percent(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic int latency();
    return latency_min + random_below(latency_max - latency_min + 1);
  endfunction

  // sparse memory with an address-derived background
  logic [7:0] memory[longint];

  function automatic logic [7:0] read_byte(input longint address);
    longint unsigned hash;
    if (memory.exists(address))
      return memory[address];
    hash = longint'(address) * 64'h9E37_79B9_7F4A_7C15;
    return hash[47:40];
  endfunction

  function automatic void write_byte(input longint address, input logic [7:0] value);
    memory[address] = value;
  endfunction

  function automatic logic [31:0] read_word(input longint address);
    return {read_byte(address + 3), read_byte(address + 2), read_byte(address + 1), read_byte(address)};
  endfunction

  function automatic void write_word(input longint address, input logic [31:0] value);
    for (int k = 0; k < 4; k++)
      write_byte(address + k, value[8*k +: 8]);
  endfunction

  function automatic logic [255:0] read_beat(input longint address);
    logic [255:0] beat;
    for (int k = 0; k < 32; k++)
      beat[8*k +: 8] = read_byte(address + k);
    return beat;
  endfunction

  // error injection by address range
  class error_region;
    int target;
    longint low;
    longint high;
    logic [1:0] response;
  endclass

  error_region error_regions[$];

  function automatic void add_error_region(input int target, input longint low, input longint high,
                                           input logic [1:0] response);
    error_region region = new();
    region.target = target;
    region.low = low;
    region.high = high;
    region.response = response;
    error_regions.push_back(region);
  endfunction

  function automatic logic [1:0] injected_response(input int target, input longint address);
    foreach (error_regions[k])
      if (error_regions[k].target == target && address >= error_regions[k].low && address < error_regions[k].high)
        return error_regions[k].response;
    return 2'b00;
  endfunction

  function automatic void clear_error_regions();
    error_regions.delete();
  endfunction

  // one read beat or write response per stream, picked by its address, waits for its release cycle
  longint held_address[4] = '{-1, -1, -1, -1};
  int release_cycle[4];
  bit held_waiting[4];
  bit mask_beats_first = 0;

  // handshake cycle of the latest failing response of each stream
  int failure_cycle[4] = '{-1, -1, -1, -1};

  function automatic void hold(input int target, input longint address);
    held_address[target] = address;
    release_cycle[target] = 32'h7FFF_FFFF;
    held_waiting[target] = 0;
  endfunction

  function automatic void release_at(input int target, input int first_cycle);
    release_cycle[target] = first_cycle;
  endfunction

  function automatic void clear_holds();
    for (int target = 0; target < 4; target++) begin
      held_address[target] = -1;
      held_waiting[target] = 0;
      failure_cycle[target] = -1;
    end
    mask_beats_first = 0;
  endfunction

  // asked by a port model only for the item that is next and due
  function automatic bit held(input int target, input longint address);
    if (address != held_address[target] || cycle >= release_cycle[target])
      return 0;
    held_waiting[target] = 1;
    return 1;
  endfunction

  // updates to queues and associative arrays held as elements of an unpacked array are lost in one
  // of the simulators, so each one sits in an object of its own
  class beat_store;
    logic [255:0] words[longint];
  endclass

  class descriptor_record;
    int number;
    logic [255:0] raw;
    longint base[4];
    int count;
    int op;
    bit use_mask;
    bit fence;
    logic [31:0] scalar;
    bit rejected;
    bit has_traffic;
    bit stream_used[3];
    int poison;
    beat_store beats[3];
    int beats_expected[3];
    int beats_seen[3];
    int responses_outstanding;
    int elements_written;
    bit has_error;
    int error_cycle;
    int error_rank;
    int error_status;
    longint write_error_low[$];
    longint write_error_high[$];
    bit reads_started;

    function new();
      for (int s = 0; s < 3; s++)
        beats[s] = new();
    endfunction

    function automatic logic [255:0] beat(input int stream, input longint word, output bit found);
      beat_store store = beats[stream];
      found = store.words.exists(word);
      return found ? store.words[word] : '0;
    endfunction

    function automatic void store_beat(input int stream, input longint word, input logic [255:0] data);
      beat_store store = beats[stream];
      store.words[word] = data;
    endfunction

    function automatic logic [31:0] element(input int stream, input int index);
      longint address = base[stream] + 4 * index;
      longint word = address & ~longint'(31);
      bit found;
      logic [255:0] data = beat(stream, word, found);
      if (!found) begin
        report($sformatf("descriptor %0d uses element %0d of stream %0d before its beat at %h was read",
                         number, index, stream, word));
        return 32'd0;
      end
      return data[8 * (address & 31) +: 32];
    endfunction

    function automatic bit mask_bit(input int index);
      longint address = base[MASK] + index / 8;
      longint word = address & ~longint'(31);
      bit found;
      logic [255:0] data = beat(MASK, word, found);
      if (!found)
        return 1'b1;
      return data[8 * (address & 31) + index % 8];
    endfunction

    function automatic bit enabled(input int index);
      if (index >= poison)
        return 0;
      if (use_mask)
        return mask_bit(index);
      return 1;
    endfunction

    function automatic logic [31:0] expected(input int index);
      logic [31:0] b;
      b = stream_used[SOURCE1] ? element(SOURCE1, index) : 32'd0;
      return operate(op, scalar, element(SOURCE0, index), b);
    endfunction

    function automatic bit in_write_error(input longint address);
      foreach (write_error_low[k])
        if (address >= write_error_low[k] && address < write_error_high[k])
          return 1;
      return 0;
    endfunction
  endclass

  class burst;
    descriptor_record owner;
    longint address;
    int length;
    int beat;
    logic [1:0] response;
  endclass

  class burst_list;
    burst items[$];
  endclass

  descriptor_record in_order[$];
  burst_list planned_reads[3];
  burst_list issued_reads[3];
  burst planned_writes[$];
  burst issued_writes[$];
  burst awaiting_response[$];
  int accepted_number;
  int done_count;
  int failed_count;

  // first failing response since reset or clear, as ERR_INFO shows it
  bit captured_valid;
  int captured_cycle;
  int captured_manager;
  int captured_response;
  int captured_number;
  longint captured_address;

  function automatic void clear_capture();
    captured_valid = 0;
  endfunction

  // descriptor acceptance
  function automatic void plan_bursts(input descriptor_record owner, input int stream, input longint first_byte,
                                      input longint last_byte, input longint boundary);
    longint address = first_byte & ~longint'(31);
    longint last_word = last_byte & ~longint'(31);
    while (address <= last_word) begin
      burst item = new();
      longint next_boundary = (address / boundary + 1) * boundary;
      longint end_word = next_boundary - 32 < last_word ? next_boundary - 32 : last_word;
      item.owner = owner;
      item.address = address;
      item.length = int'((end_word - address) / 32);
      item.beat = 0;
      if (stream == WRITE)
        planned_writes.push_back(item);
      else begin
        burst_list list = planned_reads[stream];
        list.items.push_back(item);
        owner.beats_expected[stream] += item.length + 1;
      end
      address = end_word + 32;
    end
  endfunction

  function automatic bit rejects(input logic [255:0] raw);
    int op = int'(raw[251:248]);
    int count = int'(raw[247:224]);
    longint bases[4];
    bit used[4];
    bases[SOURCE0] = longint'(raw[47:0]);
    bases[SOURCE1] = longint'(raw[95:48]);
    bases[WRITE] = longint'(raw[143:96]);
    bases[MASK] = longint'(raw[191:144]);
    if (raw[255:254] != 0 || op >= 6)
      return 1;
    if (count == 0)
      return 0;
    used[SOURCE0] = 1;
    used[SOURCE1] = op <= OP_ADD;
    used[WRITE] = 1;
    used[MASK] = raw[252];
    foreach (used[s]) begin
      if (!used[s])
        continue;
      if (s == MASK) begin
        if (bases[s] + (count + 7) / 8 > ADDRESS_LIMIT)
          return 1;
      end else if (bases[s][1:0] != 0 || bases[s] + 4 * longint'(count) > ADDRESS_LIMIT)
        return 1;
    end
    return 0;
  endfunction

  function automatic void accept(input logic [255:0] raw);
    descriptor_record record = new();
    record.number = accepted_number;
    accepted_number++;
    record.raw = raw;
    record.base[SOURCE0] = longint'(raw[47:0]);
    record.base[SOURCE1] = longint'(raw[95:48]);
    record.base[WRITE] = longint'(raw[143:96]);
    record.base[MASK] = longint'(raw[191:144]);
    record.scalar = raw[223:192];
    record.count = int'(raw[247:224]);
    record.op = int'(raw[251:248]);
    record.use_mask = raw[252];
    record.fence = raw[253];
    record.rejected = rejects(raw);
    record.poison = record.count;
    record.has_traffic = !record.rejected && record.count != 0;
    record.stream_used[SOURCE0] = 1;
    record.stream_used[SOURCE1] = record.op <= OP_ADD;
    record.stream_used[MASK] = record.use_mask;
    if (record.has_traffic) begin
      plan_bursts(record, SOURCE0, record.base[SOURCE0], record.base[SOURCE0] + 4 * record.count - 1, 512);
      if (record.stream_used[SOURCE1])
        plan_bursts(record, SOURCE1, record.base[SOURCE1], record.base[SOURCE1] + 4 * record.count - 1, 512);
      if (record.use_mask)
        plan_bursts(record, MASK, record.base[MASK], record.base[MASK] + (record.count + 7) / 8 - 1, 128);
      plan_bursts(record, WRITE, record.base[WRITE], record.base[WRITE] + 4 * record.count - 1, 512);
    end
    in_order.push_back(record);
  endfunction

  // response bookkeeping
  function automatic void note_error(input descriptor_record owner, input int rank, input logic [1:0] response,
                                     input longint address);
    int status;
    if (rank == 2)
      status = response == 2'b11 ? 4 : 3;
    else
      status = response == 2'b11 ? 2 : 1;
    if (!owner.has_error || cycle < owner.error_cycle || (cycle == owner.error_cycle && rank < owner.error_rank)) begin
      owner.has_error = 1;
      owner.error_cycle = cycle;
      owner.error_rank = rank;
      owner.error_status = status;
    end
    if (!captured_valid || (cycle == captured_cycle && rank < captured_manager)) begin
      captured_valid = 1;
      captured_cycle = cycle;
      captured_manager = rank;
      captured_response = int'(response);
      captured_number = owner.number;
      captured_address = address;
    end
  endfunction

  function automatic bit earlier_done(input descriptor_record owner);
    foreach (in_order[k]) begin
      descriptor_record other = in_order[k];
      if (other == owner)
        return 1;
      for (int s = 0; s < 3; s++)
        if (other.beats_seen[s] != other.beats_expected[s])
          return 0;
      if (other.responses_outstanding != 0)
        return 0;
      foreach (planned_writes[w])
        if (planned_writes[w].owner == other && burst_enables(planned_writes[w]) != 0)
          return 0;
    end
    return 1;
  endfunction

  function automatic int burst_enables(input burst item);
    int enables = 0;
    descriptor_record owner = item.owner;
    for (longint address = item.address; address < item.address + 32 * (item.length + 1); address += 4) begin
      longint offset = address - owner.base[WRITE];
      if (offset >= 0 && offset / 4 < owner.count && owner.enabled(int'(offset / 4)))
        enables++;
    end
    return enables;
  endfunction

  function automatic void read_address(input int manager, input int id, input longint address, input int length);
    int stream;
    burst item;
    burst_list planned;
    burst_list issued;
    if (manager == 0 && id == 0)
      stream = SOURCE0;
    else if (manager == 1 && id == 0)
      stream = SOURCE1;
    else if (manager == 1 && id == 1)
      stream = MASK;
    else begin
      report($sformatf("read manager %0d used ARID %0d", manager, id));
      return;
    end
    planned = planned_reads[stream];
    issued = issued_reads[stream];
    if (planned.items.size() == 0) begin
      report($sformatf("read manager %0d ARID %0d: unexpected burst at %h length %0d", manager, id, address,
                       length + 1));
      item = new();
      item.address = address;
      item.length = length;
      item.owner = null;
      issued.items.push_back(item);
      return;
    end
    item = planned.items.pop_front();
    if (item.address != address || item.length != length)
      report($sformatf("read manager %0d ARID %0d: burst at %h with %0d beats, expected %h with %0d beats (descriptor %0d)",
                       manager, id, address, length + 1, item.address, item.length + 1, item.owner.number));
    if (item.owner.fence && !item.owner.reads_started && !earlier_done(item.owner))
      report($sformatf("fenced descriptor %0d read at %h before earlier descriptors completed", item.owner.number,
                       address));
    item.owner.reads_started = 1;
    item.address = address;
    item.length = length;
    issued.items.push_back(item);
  endfunction

  function automatic void read_data(input int stream, input logic [255:0] data, input logic [1:0] response);
    burst item;
    descriptor_record owner;
    longint word;
    int first;
    burst_list issued = issued_reads[stream];
    if (issued.items.size() == 0) begin
      report($sformatf("read data on stream %0d without a burst", stream));
      return;
    end
    item = issued.items[0];
    owner = item.owner;
    word = item.address + 32 * item.beat;
    item.beat++;
    if (item.beat > item.length)
      void'(issued.items.pop_front());
    if (owner == null)
      return;
    owner.store_beat(stream, word, data);
    checked_read_beats++;
    owner.beats_seen[stream]++;
    if (response != 2'b00) begin
      failure_cycle[stream] = cycle;
      if (stream == MASK)
        first = word > owner.base[MASK] ? int'((word - owner.base[MASK]) * 8) : 0;
      else
        first = word > owner.base[stream] ? int'((word - owner.base[stream]) / 4) : 0;
      if (first < owner.poison)
        owner.poison = first;
      note_error(owner, stream == SOURCE0 ? 0 : 1, response, item.address);
    end
  endfunction

  function automatic void write_address(input longint address, input int length, input logic [1:0] response);
    burst item;
    while (planned_writes.size() > 0) begin
      if (planned_writes[0].address == address && planned_writes[0].length == length)
        break;
      if (burst_enables(planned_writes[0]) != 0) begin
        report($sformatf("write burst at %h with %0d beats, expected %h with %0d beats (descriptor %0d)", address,
                         length + 1, planned_writes[0].address, planned_writes[0].length + 1,
                         planned_writes[0].owner.number));
        break;
      end
      void'(planned_writes.pop_front());
    end
    if (planned_writes.size() > 0 && planned_writes[0].address == address && planned_writes[0].length == length) begin
      item = planned_writes.pop_front();
      if (burst_enables(item) == 0)
        report($sformatf("write burst at %h (descriptor %0d) has no enabled element", address, item.owner.number));
    end else begin
      if (planned_writes.size() == 0)
        report($sformatf("unexpected write burst at %h with %0d beats", address, length + 1));
      item = new();
      item.owner = null;
      item.address = address;
      item.length = length;
    end
    item.response = response;
    item.beat = 0;
    if (item.owner != null) begin
      item.owner.responses_outstanding++;
      if (response != 2'b00) begin
        item.owner.write_error_low.push_back(address);
        item.owner.write_error_high.push_back(address + 32 * (length + 1));
      end
    end
    issued_writes.push_back(item);
    awaiting_response.push_back(item);
  endfunction

  function automatic void write_data(input logic [255:0] data, input logic [31:0] strobe, input logic last);
    burst item;
    descriptor_record owner;
    longint word;
    if (issued_writes.size() == 0) begin
      report("write data without a burst");
      return;
    end
    item = issued_writes[0];
    owner = item.owner;
    word = item.address + 32 * item.beat;
    checked_write_beats++;
    if (last != (item.beat == item.length))
      report($sformatf("WLAST %0d on beat %0d of the burst at %h with %0d beats", last, item.beat, item.address,
                       item.length + 1));
    item.beat++;
    if (item.beat > item.length)
      void'(issued_writes.pop_front());
    if (owner == null)
      return;
    for (int slot = 0; slot < 8; slot++) begin
      longint offset = word + 4 * slot - owner.base[WRITE];
      bit in_vector = offset >= 0 && offset / 4 < owner.count;
      int index = int'(offset / 4);
      bit enable = in_vector && owner.enabled(index);
      logic [31:0] value;
      if (strobe[4*slot +: 4] != (enable ? 4'hF : 4'h0)) begin
        report($sformatf("descriptor %0d beat %h slot %0d (element %0d): WSTRB %h, expected %h", owner.number, word,
                         slot, in_vector ? index : -1, strobe[4*slot +: 4], enable ? 4'hF : 4'h0));
        continue;
      end
      if (!enable)
        continue;
      owner.elements_written++;
      checked_elements++;
      value = owner.expected(index);
      if (data[32*slot +: 32] != value)
        report($sformatf("descriptor %0d element %0d at %h: wrote %h, expected %h (op %0d, s %h, a %h, b %h)",
                         owner.number, index, word + 4 * slot, data[32*slot +: 32], value, owner.op, owner.scalar,
                         owner.element(SOURCE0, index),
                         owner.stream_used[SOURCE1] ? owner.element(SOURCE1, index) : 32'd0));
    end
  endfunction

  function automatic void write_response(input logic [1:0] response);
    burst item;
    if (awaiting_response.size() == 0) begin
      report("write response without a burst");
      return;
    end
    item = awaiting_response.pop_front();
    if (response != item.response)
      report($sformatf("internal: write response %0d, injected %0d", response, item.response));
    if (response != 2'b00)
      failure_cycle[WRITE] = cycle;
    if (item.owner == null)
      return;
    item.owner.responses_outstanding--;
    if (response != 2'b00)
      note_error(item.owner, 2, response, item.address);
  endfunction

  // completion
  function automatic void completion(input int status);
    descriptor_record owner;
    int expected_status;
    int enabled_count = 0;
    if (in_order.size() == 0) begin
      report($sformatf("completion with status %0d but no descriptor outstanding", status));
      return;
    end
    owner = in_order.pop_front();
    expected_status = owner.rejected ? 5 : owner.has_error ? owner.error_status : 0;
    if (status != expected_status)
      report($sformatf("descriptor %0d completed with status %0d, expected %0d", owner.number, status,
                       expected_status));
    done_count++;
    checked_completions++;
    if (status != 0)
      failed_count++;
    for (int s = 0; s < 3; s++)
      if (owner.beats_seen[s] != owner.beats_expected[s])
        report($sformatf("descriptor %0d completed after %0d of %0d beats of stream %0d", owner.number,
                         owner.beats_seen[s], owner.beats_expected[s], s));
    while (planned_writes.size() > 0 && planned_writes[0].owner == owner) begin
      if (burst_enables(planned_writes[0]) != 0)
        report($sformatf("descriptor %0d completed before its write burst at %h", owner.number,
                         planned_writes[0].address));
      void'(planned_writes.pop_front());
    end
    if (owner.responses_outstanding != 0)
      report($sformatf("descriptor %0d completed with %0d write responses outstanding", owner.number,
                       owner.responses_outstanding));
    if (!owner.has_traffic)
      return;
    for (int index = 0; index < owner.count; index++) begin
      longint address = owner.base[WRITE] + 4 * index;
      logic [31:0] stored;
      if (!owner.enabled(index))
        continue;
      enabled_count++;
      if (!memory_check || owner.in_write_error(address))
        continue;
      stored = read_word(address);
      if (stored != owner.expected(index))
        report($sformatf("descriptor %0d element %0d at %h holds %h, expected %h", owner.number, index, address, stored,
                         owner.expected(index)));
    end
    if (enabled_count != owner.elements_written)
      report($sformatf("descriptor %0d wrote %0d elements, expected %0d", owner.number, owner.elements_written,
                       enabled_count));
  endfunction

  function automatic int outstanding();
    return in_order.size();
  endfunction

  function automatic int outstanding_bursts(input int stream);
    burst_list issued = issued_reads[stream];
    return issued.items.size();
  endfunction

  function automatic void check_quiet();
    for (int s = 0; s < 3; s++) begin
      burst_list planned = planned_reads[s];
      burst_list issued = issued_reads[s];
      if (planned.items.size() != 0 || issued.items.size() != 0)
        report($sformatf("stream %0d has bursts left at the end", s));
    end
    if (planned_writes.size() != 0 || issued_writes.size() != 0 || awaiting_response.size() != 0)
      report("write bursts left at the end");
  endfunction

  // core reset drops every transaction in flight
  function automatic void core_reset();
    in_order.delete();
    for (int s = 0; s < 3; s++) begin
      planned_reads[s] = new();
      issued_reads[s] = new();
    end
    planned_writes.delete();
    issued_writes.delete();
    awaiting_response.delete();
    accepted_number = 0;
    done_count = 0;
    failed_count = 0;
    captured_valid = 0;
  endfunction

endpackage
