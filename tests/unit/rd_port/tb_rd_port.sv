module tb_rd_port;

  import vsu_pkg::*;

  localparam int STREAMS = 3;
  localparam int MASK = 2;
  localparam longint unsigned TOP = 64'h1_0000_0000_0000;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 30) begin
        $display("FAIL at %0t: %s", $time, message);
      end
    end
  endtask

  logic core_clk = 1'b0;

  always begin
    #500;
    core_clk = ~core_clk;
  end

  logic rst_n = 1'b0;
  logic port_enable;

  assign port_enable = rst_n;

  // streamers: 0 source 0, 1 source 1, 2 mask
  logic [STREAMS-1:0]              cmd_valid = '0;
  logic [STREAMS-1:0]              cmd_ready;
  logic [STREAMS-1:0][ADDR_W-1:0]  cmd_base = '0;
  logic [STREAMS-1:0][COUNT_W-1:0] cmd_count = '0;
  logic [STREAMS-1:0][TAG_W-1:0]   cmd_tag = '0;
  logic [STREAMS-1:0]              release_credit = '0;
  logic [STREAMS-1:0]              ar_valid;
  logic [STREAMS-1:0]              ar_ready;
  logic [STREAMS-1:0][ADDR_W-1:0]  ar_address;
  logic [STREAMS-1:0][7:0]         ar_length;
  logic [STREAMS-1:0][TAG_W-1:0]   ar_tag;

  for (genvar s = 0; s < 2; s++) begin : g_source
    vsu_rd_streamer u_streamer (
      .scan_en(1'b0),
      .core_clk(core_clk),
      .rst_n(rst_n),
      .cmd_valid(cmd_valid[s]),
      .cmd_ready(cmd_ready[s]),
      .cmd_base(cmd_base[s]),
      .cmd_count(cmd_count[s]),
      .cmd_tag(cmd_tag[s]),
      .release_entry(release_credit[s]),
      .ar_valid(ar_valid[s]),
      .ar_ready(ar_ready[s]),
      .ar_address(ar_address[s]),
      .ar_length(ar_length[s]),
      .ar_tag(ar_tag[s])
    );
  end

  vsu_mask_streamer u_mask_streamer (
    .scan_en(1'b0),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid[MASK]),
    .cmd_ready(cmd_ready[MASK]),
    .cmd_base(cmd_base[MASK]),
    .cmd_count(cmd_count[MASK]),
    .cmd_tag(cmd_tag[MASK]),
    .release_word(release_credit[MASK]),
    .ar_valid(ar_valid[MASK]),
    .ar_ready(ar_ready[MASK]),
    .ar_address(ar_address[MASK]),
    .ar_length(ar_length[MASK]),
    .ar_tag(ar_tag[MASK])
  );

  // AXI pins of the two read managers
  logic [1:0]              arvalid;
  logic [1:0]              arready = '0;
  logic [1:0][ADDR_W-1:0]  araddr;
  logic [1:0][7:0]         arlen;
  logic [1:0][2:0]         arsize;
  logic [1:0][1:0]         arburst;
  logic [1:0][3:0]         arid;
  logic [1:0]              arlock;
  logic [1:0][3:0]         arcache;
  logic [1:0][2:0]         arprot;
  logic [1:0][3:0]         arqos;
  logic [1:0]              rvalid = '0;
  logic [1:0]              rready;
  logic [1:0][255:0]       rdata = '0;
  logic [1:0][1:0]         rresp = '0;
  logic [1:0]              rlast = '0;
  logic [1:0][3:0]         rid = '0;

  logic                    port0_beat_valid;
  logic                    port0_beat_ready = 1'b0;
  logic [255:0]            port0_beat_data;
  logic                    port0_beat_poison;
  logic [1:0]              port1_beat_valid;
  logic [1:0]              port1_beat_ready = '0;
  logic [255:0]            port1_beat_data;
  logic                    port1_beat_poison;
  logic [1:0]              error_valid;
  logic [1:0][1:0]         error_resp;
  logic [1:0][TAG_W-1:0]   error_tag;
  logic [1:0][ADDR_W-1:0]  error_address;

  vsu_axi_rd_port #(.IDS(1)) u_port0 (
    .scan_en(1'b0),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .port_enable(port_enable),
    .request_valid(ar_valid[0]),
    .request_ready(ar_ready[0]),
    .request_address(ar_address[0]),
    .request_length(ar_length[0]),
    .request_tag(ar_tag[0]),
    .axi_arvalid(arvalid[0]),
    .axi_arready(arready[0]),
    .axi_araddr(araddr[0]),
    .axi_arlen(arlen[0]),
    .axi_arsize(arsize[0]),
    .axi_arburst(arburst[0]),
    .axi_arid(arid[0]),
    .axi_arlock(arlock[0]),
    .axi_arcache(arcache[0]),
    .axi_arprot(arprot[0]),
    .axi_arqos(arqos[0]),
    .axi_rvalid(rvalid[0]),
    .axi_rready(rready[0]),
    .axi_rdata(rdata[0]),
    .axi_rresp(rresp[0]),
    .axi_rlast(rlast[0]),
    .axi_rid(rid[0]),
    .beat_valid(port0_beat_valid),
    .beat_ready(port0_beat_ready),
    .beat_data(port0_beat_data),
    .beat_poison(port0_beat_poison),
    .error_valid(error_valid[0]),
    .error_resp(error_resp[0]),
    .error_tag(error_tag[0]),
    .error_address(error_address[0])
  );

  vsu_axi_rd_port #(.IDS(2)) u_port1 (
    .scan_en(1'b0),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .port_enable(port_enable),
    .request_valid({ar_valid[MASK], ar_valid[1]}),
    .request_ready({ar_ready[MASK], ar_ready[1]}),
    .request_address({ar_address[MASK], ar_address[1]}),
    .request_length({ar_length[MASK], ar_length[1]}),
    .request_tag({ar_tag[MASK], ar_tag[1]}),
    .axi_arvalid(arvalid[1]),
    .axi_arready(arready[1]),
    .axi_araddr(araddr[1]),
    .axi_arlen(arlen[1]),
    .axi_arsize(arsize[1]),
    .axi_arburst(arburst[1]),
    .axi_arid(arid[1]),
    .axi_arlock(arlock[1]),
    .axi_arcache(arcache[1]),
    .axi_arprot(arprot[1]),
    .axi_arqos(arqos[1]),
    .axi_rvalid(rvalid[1]),
    .axi_rready(rready[1]),
    .axi_rdata(rdata[1]),
    .axi_rresp(rresp[1]),
    .axi_rlast(rlast[1]),
    .axi_rid(rid[1]),
    .beat_valid(port1_beat_valid),
    .beat_ready(port1_beat_ready),
    .beat_data(port1_beat_data),
    .beat_poison(port1_beat_poison),
    .error_valid(error_valid[1]),
    .error_resp(error_resp[1]),
    .error_tag(error_tag[1]),
    .error_address(error_address[1])
  );

  // reference model of the stream plans
  typedef struct {
    longint unsigned base;
    int unsigned     count;
    logic [1:0]      tag;
  } command_t;

  typedef struct {
    longint unsigned address;
    int              beats;
    logic [1:0]      tag;
  } burst_t;

  typedef struct {
    longint unsigned address;
    longint unsigned burst_address;
    logic [1:0]      tag;
  } beat_t;

  typedef struct {
    longint unsigned address;
    int              beats;
    int              id;
    logic [1:0]      tag;
  } memory_burst_t;

  // one queue per stream: commands to send, bursts planned, bursts requested, beats expected, bursts in the memory
  command_t      todo_source0 [$];
  command_t      todo_source1 [$];
  command_t      todo_mask [$];
  burst_t        planned_source0 [$];
  burst_t        planned_source1 [$];
  burst_t        planned_mask [$];
  burst_t        on_bus_source0 [$];
  burst_t        on_bus_source1 [$];
  burst_t        on_bus_mask [$];
  beat_t         expected_source0 [$];
  beat_t         expected_source1 [$];
  beat_t         expected_mask [$];
  memory_burst_t memory_source0 [$];
  memory_burst_t memory_source1 [$];
  memory_burst_t memory_mask [$];
  int            memory_done [STREAMS] = '{0, 0, 0};

  function automatic int todo_size(int s);
    case (s)
      0: return todo_source0.size();
      1: return todo_source1.size();
      default: return todo_mask.size();
    endcase
  endfunction

  function automatic command_t todo_head(int s);
    case (s)
      0: return todo_source0[0];
      1: return todo_source1[0];
      default: return todo_mask[0];
    endcase
  endfunction

  function automatic void todo_push(int s, command_t c);
    case (s)
      0: todo_source0.push_back(c);
      1: todo_source1.push_back(c);
      default: todo_mask.push_back(c);
    endcase
  endfunction

  function automatic command_t todo_pop(int s);
    case (s)
      0: return todo_source0.pop_front();
      1: return todo_source1.pop_front();
      default: return todo_mask.pop_front();
    endcase
  endfunction

  function automatic int planned_size(int s);
    case (s)
      0: return planned_source0.size();
      1: return planned_source1.size();
      default: return planned_mask.size();
    endcase
  endfunction

  function automatic void planned_push(int s, burst_t b);
    case (s)
      0: planned_source0.push_back(b);
      1: planned_source1.push_back(b);
      default: planned_mask.push_back(b);
    endcase
  endfunction

  function automatic burst_t planned_pop(int s);
    case (s)
      0: return planned_source0.pop_front();
      1: return planned_source1.pop_front();
      default: return planned_mask.pop_front();
    endcase
  endfunction

  function automatic int on_bus_size(int s);
    case (s)
      0: return on_bus_source0.size();
      1: return on_bus_source1.size();
      default: return on_bus_mask.size();
    endcase
  endfunction

  function automatic void on_bus_push(int s, burst_t b);
    case (s)
      0: on_bus_source0.push_back(b);
      1: on_bus_source1.push_back(b);
      default: on_bus_mask.push_back(b);
    endcase
  endfunction

  function automatic burst_t on_bus_pop(int s);
    case (s)
      0: return on_bus_source0.pop_front();
      1: return on_bus_source1.pop_front();
      default: return on_bus_mask.pop_front();
    endcase
  endfunction

  function automatic int expected_size(int s);
    case (s)
      0: return expected_source0.size();
      1: return expected_source1.size();
      default: return expected_mask.size();
    endcase
  endfunction

  function automatic void expected_push(int s, beat_t e);
    case (s)
      0: expected_source0.push_back(e);
      1: expected_source1.push_back(e);
      default: expected_mask.push_back(e);
    endcase
  endfunction

  function automatic beat_t expected_pop(int s);
    case (s)
      0: return expected_source0.pop_front();
      1: return expected_source1.pop_front();
      default: return expected_mask.pop_front();
    endcase
  endfunction

  function automatic int memory_size(int s);
    case (s)
      0: return memory_source0.size();
      1: return memory_source1.size();
      default: return memory_mask.size();
    endcase
  endfunction

  function automatic memory_burst_t memory_head(int s);
    case (s)
      0: return memory_source0[0];
      1: return memory_source1[0];
      default: return memory_mask[0];
    endcase
  endfunction

  function automatic void memory_push(int s, memory_burst_t m);
    case (s)
      0: memory_source0.push_back(m);
      1: memory_source1.push_back(m);
      default: memory_mask.push_back(m);
    endcase
  endfunction

  function automatic void memory_pop(int s);
    case (s)
      0: void'(memory_source0.pop_front());
      1: void'(memory_source1.pop_front());
      default: void'(memory_mask.pop_front());
    endcase
  endfunction

  int capacity [STREAMS] = '{512, 512, 256};
  int reserved [STREAMS] = '{0, 0, 0};
  int held [STREAMS] = '{0, 0, 0};
  int most_reserved [STREAMS] = '{0, 0, 0};
  int delivered [STREAMS] = '{0, 0, 0};

  function automatic int stream_of(int port, int id);
    return port == 0 ? 0 : 1 + id;
  endfunction

  function automatic void plan(int s, command_t c);
    longint unsigned bytes = s == MASK ? longint'((c.count + 7) / 8) : 4 * longint'(c.count);
    longint unsigned beat = c.base / 32;
    longint unsigned last = (c.base + bytes - 1) / 32;
    int limit = s == MASK ? 4 : 16;
    burst_t b;
    beat_t e;
    while (beat <= last) begin
      b.address = beat * 32;
      b.beats = 0;
      b.tag = c.tag;
      do begin
        e.address = beat * 32;
        e.burst_address = b.address;
        e.tag = c.tag;
        expected_push(s, e);
        b.beats++;
        beat++;
      end while (beat <= last && beat % longint'(limit) != 0);
      planned_push(s, b);
    end
  endfunction

  // memory contents and injected errors, both functions of the address
  int error_rate = 0;
  longint unsigned salt = 64'h1234_5678;

  function automatic logic [31:0] mix(longint unsigned x);
    x = x ^ (x >> 33);
    x = x * 64'hff51_afd7_ed55_8ccd;
    x = x ^ (x >> 33);
    x = x * 64'hc4ce_b9fe_1a85_ec53;
    x = x ^ (x >> 33);
    return x[31:0];
  endfunction

  function automatic logic [255:0] memory_data(longint unsigned address);
    logic [255:0] d;
    for (int k = 0; k < 8; k++) begin
      d[32*k +: 32] = mix((address * 8 + longint'(k)) ^ salt);
    end
    return d;
  endfunction

  function automatic logic [1:0] memory_resp(longint unsigned address);
    logic [31:0] r = mix(address ^ 64'h5bd1_e995 ^ salt);
    if (error_rate == 0 || (r % error_rate) != 0) begin
      return 2'b00;
    end
    return r[9:8] == 2'b00 ? 2'b01 : r[9:8];
  endfunction

  // knobs, in percent
  int ar_rate = 100;
  int r_rate = 100;
  int ready_rate = 100;
  int release_rate = 100;
  int command_rate = 100;
  int drain_rate = 100;

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // mask staging model: a beat drains as eight words
  logic mask_staged = 1'b0;
  int   mask_drained = 0;

  // coverage
  int held_by_mask = 0;
  int rready_low = 0;
  int interleaved = 0;
  int last_rid = 0;
  int most_outstanding = 0;
  int credit_stalls [STREAMS] = '{0, 0, 0};

  // burst of the beat on R, and the error event that its handshake makes due
  logic [1:0][1:0]       beat_tag = '0;
  longint unsigned       beat_burst [2] = '{0, 0};
  logic [1:0]            error_due = '0;
  logic [1:0][1:0]       due_resp = '0;
  logic [1:0][1:0]       due_tag = '0;
  longint unsigned       due_burst [2] = '{0, 0};

  // AR stability
  logic [1:0]             ar_stalled = '0;
  logic [1:0][ADDR_W-1:0] stalled_address;
  logic [1:0][7:0]        stalled_length;
  logic [1:0][3:0]        stalled_id;

  task automatic check_beat(int s, logic [255:0] data, logic poison, int port);
    beat_t e;
    logic [1:0] resp;
    if (expected_size(s) == 0) begin
      check(1'b0, $sformatf("stream %0d: beat with none expected", s));
      return;
    end
    e = expected_pop(s);
    resp = memory_resp(e.address);
    check(data == memory_data(e.address), $sformatf("stream %0d: data of beat %h", s, e.address));
    check(poison == (resp != 2'b00), $sformatf("stream %0d: poison of beat %h", s, e.address));
    delivered[s]++;
  endtask

  task automatic check_request(int s);
    burst_t b;
    if (planned_size(s) == 0) begin
      check(1'b0, $sformatf("stream %0d: request with none planned", s));
      return;
    end
    b = planned_pop(s);
    check(ar_address[s] == ADDR_W'(b.address) && int'(ar_length[s]) == b.beats - 1 && ar_tag[s] == b.tag,
          $sformatf("stream %0d: request %h/%0d/%0d, expected %h/%0d/%0d", s, ar_address[s], ar_length[s],
                    ar_tag[s], b.address, b.beats - 1, b.tag));
    reserved[s] += s == MASK ? 8 * b.beats : b.beats;
    check(reserved[s] <= capacity[s], $sformatf("stream %0d: burst issued without credits", s));
    if (reserved[s] > most_reserved[s]) begin
      most_reserved[s] = reserved[s];
    end
    on_bus_push(s, b);
  endtask

  task automatic check_address(int port);
    int s = stream_of(port, int'(arid[port][0]));
    longint unsigned address = 64'(araddr[port]);
    longint unsigned end_address = address + 32 * (longint'(arlen[port]) + 1) - 1;
    int limit = s == MASK ? 128 : 512;
    memory_burst_t m;
    burst_t b;
    check(arsize[port] == 3'd5 && arburst[port] == 2'b01 && arlock[port] == 1'b0 && arcache[port] == 4'b0011
          && arprot[port] == 3'd0 && arqos[port] == 4'd0, $sformatf("port %0d: constant AR fields", port));
    check(arid[port] <= (port == 0 ? 4'd0 : 4'd1), $sformatf("port %0d: ARID %0d", port, arid[port]));
    check(address % 32 == 0, $sformatf("port %0d: ARADDR %h not aligned", port, address));
    check(address / limit == end_address / limit, $sformatf("port %0d: burst %h crosses %0d bytes", port, address, limit));
    check(address / 4096 == end_address / 4096, $sformatf("port %0d: burst %h crosses 4 KB", port, address));
    check(end_address < TOP, $sformatf("port %0d: burst %h past the address space", port, address));
    if (on_bus_size(s) == 0) begin
      check(1'b0, $sformatf("port %0d: AR %h never requested", port, address));
      return;
    end
    b = on_bus_pop(s);
    check(address == b.address && int'(arlen[port]) == b.beats - 1,
          $sformatf("port %0d: AR %h/%0d out of order, expected %h/%0d", port, address, arlen[port], b.address, b.beats - 1));
    m.address = address;
    m.beats = int'(arlen[port]) + 1;
    m.id = int'(arid[port][0]);
    m.tag = b.tag;
    memory_push(s, m);
    check(memory_size(s) <= READS_OUTSTANDING, $sformatf("port %0d: more than %0d bursts outstanding on ARID %0d",
                                                         port, READS_OUTSTANDING, m.id));
    if (memory_size(s) > most_outstanding) begin
      most_outstanding = memory_size(s);
    end
  endtask

  // memory sends the next beat, choosing an ID at random on manager 1
  task automatic next_beat(int port);
    int streams [$];
    int s;
    memory_burst_t m;
    longint unsigned address;
    for (int i = 0; i <= port; i++) begin
      if (memory_size(stream_of(port, i)) != 0) begin
        streams.push_back(stream_of(port, i));
      end
    end
    if (streams.size() == 0 || !chance(r_rate)) begin
      rvalid[port] <= 1'b0;
      return;
    end
    s = streams[$urandom_range(streams.size() - 1)];
    m = memory_head(s);
    if (port == 1 && m.id != last_rid) begin
      interleaved++;
    end
    if (port == 1) begin
      last_rid = m.id;
    end
    address = m.address + 32 * longint'(memory_done[s]);
    rvalid[port] <= 1'b1;
    rid[port] <= 4'(m.id);
    rdata[port] <= memory_data(address);
    rresp[port] <= memory_resp(address);
    beat_tag[port] <= m.tag;
    beat_burst[port] <= m.address;
    rlast[port] <= memory_done[s] + 1 == m.beats;
    memory_done[s]++;
    if (memory_done[s] == m.beats) begin
      memory_pop(s);
      memory_done[s] = 0;
    end
  endtask

  // one cycle of the bench: sample what the edge completes, then drive the next cycle
  always @(posedge core_clk) begin
    if (rst_n) begin
      // commands
      for (int s = 0; s < STREAMS; s++) begin
        if (cmd_valid[s] && cmd_ready[s]) begin
          plan(s, todo_pop(s));
        end
      end

      // requests and credits
      for (int s = 0; s < STREAMS; s++) begin
        if (ar_valid[s] && ar_ready[s]) begin
          check_request(s);
        end
        if (release_credit[s]) begin
          reserved[s]--;
        end
      end
      if (u_streamer_plan_waiting(0)) credit_stalls[0]++;
      if (u_streamer_plan_waiting(1)) credit_stalls[1]++;
      if (u_streamer_plan_waiting(2)) credit_stalls[2]++;

      // AR channel
      for (int p = 0; p < 2; p++) begin
        if (ar_stalled[p]) begin
          check(arvalid[p] && araddr[p] == stalled_address[p] && arlen[p] == stalled_length[p] && arid[p] == stalled_id[p],
                $sformatf("port %0d: AR changed while not ready", p));
        end
        ar_stalled[p] <= arvalid[p] && !arready[p];
        stalled_address[p] <= araddr[p];
        stalled_length[p] <= arlen[p];
        stalled_id[p] <= arid[p];
        if (arvalid[p] && arready[p]) begin
          check_address(p);
        end
        arready[p] <= chance(ar_rate);
      end

      // beats to the buffers
      if (port0_beat_valid && port0_beat_ready) begin
        check_beat(0, port0_beat_data, port0_beat_poison, 0);
        held[0]++;
      end
      if (port1_beat_valid[0] && port1_beat_ready[0]) begin
        check(!port1_beat_valid[1], "port 1: both IDs valid");
        check_beat(1, port1_beat_data, port1_beat_poison, 1);
        held[1]++;
      end else if (port1_beat_valid[1] && port1_beat_ready[1]) begin
        check_beat(MASK, port1_beat_data, port1_beat_poison, 1);
        mask_staged <= 1'b1;
        mask_drained <= 0;
      end
      if (port1_beat_valid[1] && !port1_beat_ready[1] && (rvalid[1] || u_port1.skid_level > 1)) begin
        held_by_mask++;
      end
      if (!rready[0] || !rready[1]) begin
        rready_low++;
      end

      // read errors, one cycle after the R handshake, with the tag and address of the beat's burst
      for (int p = 0; p < 2; p++) begin
        check(error_valid[p] == error_due[p], $sformatf("port %0d: error event %0b, expected %0b", p, error_valid[p], error_due[p]));
        if (error_valid[p] && error_due[p]) begin
          check(error_resp[p] == due_resp[p], $sformatf("port %0d: error resp", p));
          check(error_tag[p] == due_tag[p], $sformatf("port %0d: error tag", p));
          check(error_address[p] == ADDR_W'(due_burst[p]),
                $sformatf("port %0d: error address %h, expected %h", p, error_address[p], due_burst[p]));
        end
        error_due[p] <= rvalid[p] && rready[p] && rresp[p] != 2'b00;
        due_resp[p] <= rresp[p];
        due_tag[p] <= beat_tag[p];
        due_burst[p] <= beat_burst[p];
      end

      // R channel
      for (int p = 0; p < 2; p++) begin
        if (!rvalid[p] || rready[p]) begin
          next_beat(p);
        end
      end

      // consumers
      port0_beat_ready <= chance(ready_rate);
      port1_beat_ready[0] <= chance(ready_rate);
      if (mask_staged && !(port1_beat_valid[1] && port1_beat_ready[1])) begin
        if (chance(drain_rate)) begin
          mask_drained <= mask_drained + 1;
          if (mask_drained == 7) begin
            mask_staged <= 1'b0;
            held[MASK] += 8;
          end
        end
      end
      port1_beat_ready[1] <= !mask_staged && !(port1_beat_valid[1] && port1_beat_ready[1]) ? 1'b1 : 1'b0;
      for (int s = 0; s < STREAMS; s++) begin
        if (held[s] > 0 && chance(release_rate)) begin
          held[s]--;
          release_credit[s] <= 1'b1;
        end else begin
          release_credit[s] <= 1'b0;
        end
      end

      // command drivers hold a command until it is taken
      for (int s = 0; s < STREAMS; s++) begin
        if (cmd_valid[s] && !cmd_ready[s]) begin
          continue;
        end
        if (todo_size(s) > 0 && chance(command_rate)) begin
          cmd_valid[s] <= 1'b1;
          cmd_base[s] <= ADDR_W'(todo_head(s).base);
          cmd_count[s] <= COUNT_W'(todo_head(s).count);
          cmd_tag[s] <= todo_head(s).tag;
        end else begin
          cmd_valid[s] <= 1'b0;
        end
      end
    end
  end

  // a planned burst waits for credits
  function automatic bit u_streamer_plan_waiting(int s);
    case (s)
      0: return g_source[0].u_streamer.u_burst.plan_valid && !g_source[0].u_streamer.u_burst.credit_ok;
      1: return g_source[1].u_streamer.u_burst.plan_valid && !g_source[1].u_streamer.u_burst.credit_ok;
      default: return u_mask_streamer.u_burst.plan_valid && !u_mask_streamer.u_burst.credit_ok;
    endcase
  endfunction

  function automatic bit idle();
    bit result = 1'b1;
    for (int s = 0; s < STREAMS; s++) begin
      result &= todo_size(s) == 0 && !cmd_valid[s] && expected_size(s) == 0 && held[s] == 0 && reserved[s] == 0
                && memory_size(s) == 0;
    end
    for (int p = 0; p < 2; p++) begin
      result &= !rvalid[p];
    end
    return result && !mask_staged;
  endfunction

  task automatic run_until_idle(string name, int limit);
    int cycles = 0;
    do begin
      @(posedge core_clk);
      cycles++;
    end while (!idle() && cycles < limit);
    repeat (4) @(posedge core_clk);
    check(idle(), $sformatf("%s: finished within %0d cycles", name, limit));
    for (int s = 0; s < STREAMS; s++) begin
      check(planned_size(s) == 0 && on_bus_size(s) == 0, $sformatf("%s: stream %0d bursts left over", name, s));
    end
    check(g_source[0].u_streamer.u_burst.credits == 10'd512 && g_source[1].u_streamer.u_burst.credits == 10'd512
          && u_mask_streamer.u_burst.credits == 9'd256, $sformatf("%s: credits returned", name));
    $display("%s: %0d cycles, beats %0d/%0d/%0d", name, cycles, delivered[0], delivered[1], delivered[MASK]);
  endtask

  function automatic command_t random_command(int s, int largest);
    command_t c;
    longint unsigned bytes;
    int shape = $urandom_range(9);
    c.tag = 2'($urandom);
    c.count = shape < 5 ? $urandom_range(1, 64) : (shape < 9 ? $urandom_range(1, largest / 8) : $urandom_range(1, largest));
    bytes = s == MASK ? longint'((c.count + 7) / 8) : 4 * longint'(c.count);
    case ($urandom_range(3))
      0: c.base = {$urandom, $urandom};
      1: c.base = 64'(($urandom_range(1, 4095) * 64'h1000)) - 64'($urandom_range(0, 600));
      2: c.base = 64'($urandom_range(0, 8191));
      default: c.base = TOP - bytes - 64'($urandom_range(0, 40));
    endcase
    c.base = c.base % TOP;
    if (s != MASK) begin
      c.base = c.base & ~64'h3;
    end
    if (c.base + bytes > TOP) begin
      c.base = TOP - bytes;
      if (s != MASK) begin
        c.base = c.base & ~64'h3;
      end
    end
    return c;
  endfunction

  task automatic set_knobs(int ar, int r, int ready, int release_percent, int command, int drain, int errors);
    ar_rate = ar;
    r_rate = r;
    ready_rate = ready;
    release_rate = release_percent;
    command_rate = command;
    drain_rate = drain;
    error_rate = errors;
  endtask

  localparam int DIRECTED_COUNTS = 15;
  localparam int directed_counts [DIRECTED_COUNTS] = '{1, 2, 7, 8, 9, 15, 16, 17, 120, 127, 128, 129, 1000, 1031, 4095};

  int start_cycle;
  int stream_cycles;
  command_t c;

  initial begin
    if ($value$plusargs("salt=%d", salt)) begin
      $display("salt %0d", salt);
    end
    void'($urandom(32'(salt)));
    repeat (4) @(posedge core_clk);
    rst_n <= 1'b1;

    // directed alignments and lengths
    set_knobs(100, 100, 100, 100, 100, 100, 0);
    for (int s = 0; s < STREAMS; s++) begin
      for (int offset = 0; offset < 32; offset += (s == MASK ? 1 : 4)) begin
        for (int k = 0; k < DIRECTED_COUNTS; k++) begin
          c.base = 64'h0000_1000 * longint'(offset + 1) + longint'(offset) + longint'(k % 3) * 64'h1e0;
          c.count = directed_counts[k];
          c.tag = 2'(k);
          todo_push(s, c);
        end
      end
      c.base = TOP - 4 * 300;
      c.count = 300;
      todo_push(s, c);
      c.base = TOP - 4;
      c.count = 1;
      todo_push(s, c);
      c.base = 64'h0000_0fe0;
      c.count = 16;
      todo_push(s, c);
    end
    run_until_idle("directed", 400000);

    // a long stream runs at a beat a cycle
    c.base = 64'h0000_0040_0104;
    c.count = 32768;
    c.tag = 2'd1;
    todo_push(0, c);
    start_cycle = int'($time / 1000);
    run_until_idle("full rate", 20000);
    stream_cycles = int'($time / 1000) - start_cycle;
    check(stream_cycles < 4097 + 64, $sformatf("full rate: 4097 beats took %0d cycles", stream_cycles));

    // random traffic under back-pressure
    for (int phase = 0; phase < 4; phase++) begin
      case (phase)
        0: set_knobs(70, 80, 80, 60, 60, 90, 13);
        1: set_knobs(30, 50, 50, 90, 90, 50, 7);
        2: set_knobs(90, 95, 95, 8, 100, 100, 31);
        default: set_knobs(60, 100, 100, 100, 100, 30, 5);
      endcase
      for (int s = 0; s < STREAMS; s++) begin
        for (int n = 0; n < 150; n++) begin
          todo_push(s, random_command(s, s == MASK ? 20000 : 3000));
        end
      end
      run_until_idle($sformatf("random %0d", phase), 2000000);
    end

    // coverage of the cases the checks rely on
    check(held_by_mask > 0, $sformatf("a mask beat held source 1 beats (%0d cycles)", held_by_mask));
    check(rready_low > 0, $sformatf("rready fell for a full skid buffer (%0d cycles)", rready_low));
    check(interleaved > 100, $sformatf("RIDs interleaved (%0d switches)", interleaved));
    check(most_outstanding == READS_OUTSTANDING, $sformatf("bursts outstanding on one ID (at most %0d)", most_outstanding));
    for (int s = 0; s < STREAMS; s++) begin
      check(most_reserved[s] > capacity[s] - (s == MASK ? 32 : 16),
            $sformatf("stream %0d: credits ran out (most reserved %0d)", s, most_reserved[s]));
      check(credit_stalls[s] > 0, $sformatf("stream %0d: bursts waited for credits (%0d cycles)", s, credit_stalls[s]));
    end

    $display("held by mask %0d, rready low %0d, interleaved %0d, most outstanding %0d, credit waits %0d/%0d/%0d",
             held_by_mask, rready_low, interleaved, most_outstanding, credit_stalls[0], credit_stalls[1],
             credit_stalls[MASK]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "rd_port unit test failed");
    end
    $finish;
  end

endmodule
