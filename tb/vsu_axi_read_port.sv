`timescale 1ns / 1ps

module vsu_axi_read_port #(
  parameter int MANAGER = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [47:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arid,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic [3:0]   arqos,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic [3:0]   rid
);
  import vsu_scoreboard::*;

  typedef struct packed {
    logic [47:0] address;
    logic [7:0]  length;
    logic [7:0]  beat;
    logic [31:0] due;
  } pending_t;

  pending_t pending_id0[$];
  pending_t pending_id1[$];
  bit presenting;
  int presented_id;
  logic [255:0] presented_data;
  logic [1:0] presented_response;

  function automatic int stream_of(input int id);
    return MANAGER == 0 ? SOURCE0 : id == 0 ? SOURCE1 : MASK;
  endfunction

  function automatic void check_address();
    string name = $sformatf("read manager %0d", MANAGER);
    if (arsize != 3'd5 || arburst != 2'b01 || arlock != 1'b0 || arcache != 4'b0011 || arprot != 3'b000 ||
        arqos != 4'd0)
      report($sformatf("%s: AR fields size %0d burst %0d lock %0d cache %h prot %0d qos %0d", name, arsize, arburst,
                       arlock, arcache, arprot, arqos));
    if (araddr[4:0] != 0)
      report($sformatf("%s: ARADDR %h not 32-byte aligned", name, araddr));
    if (int'(araddr[11:0]) + 32 * (int'(arlen) + 1) > 4096)
      report($sformatf("%s: burst at %h with %0d beats crosses 4 KB", name, araddr, arlen + 1));
    if ((MANAGER == 0 && arid != 0) || (MANAGER == 1 && arid > 1))
      report($sformatf("%s: ARID %0d", name, arid));
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_id0.delete();
      pending_id1.delete();
      presenting = 0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      rid <= 4'd0;
      rresp <= 2'b00;
      rdata <= '0;
    end else begin
      pending_t entry;
      bit eligible0;
      bit eligible1;

      // address channel
      if (arvalid === 1'bx)
        report($sformatf("read manager %0d: ARVALID unknown", MANAGER));
      if (arvalid && arready) begin
        check_address();
        read_address(MANAGER, int'(arid), longint'(araddr), int'(arlen));
        entry.address = araddr & ~48'd31;
        entry.length = arlen;
        entry.beat = 0;
        entry.due = cycle + latency();
        if (arid == 0)
          pending_id0.push_back(entry);
        else if (arid == 1)
          pending_id1.push_back(entry);
      end

      // data channel handshake
      if (presenting && rready) begin
        read_data(stream_of(presented_id), presented_data, presented_response);
        if (presented_id == 0) begin
          pending_id0[0].beat++;
          if (pending_id0[0].beat > pending_id0[0].length)
            void'(pending_id0.pop_front());
        end else begin
          pending_id1[0].beat++;
          if (pending_id1[0].beat > pending_id1[0].length)
            void'(pending_id1.pop_front());
        end
        presenting = 0;
      end
      if (pending_id0.size() > 8 || pending_id1.size() > 8)
        report($sformatf("read manager %0d: %0d bursts outstanding on ARID 0 and %0d on ARID 1, at most 8 each",
                         MANAGER, pending_id0.size(), pending_id1.size()));

      // next beat, choosing between the two IDs beat by beat
      if (!presenting && !random_percent(gap_percent)) begin
        eligible0 = pending_id0.size() > 0 && int'(pending_id0[0].due) <= cycle &&
                    !held(stream_of(0), longint'(pending_id0[0].address) + 32 * pending_id0[0].beat);
        eligible1 = pending_id1.size() > 0 && int'(pending_id1[0].due) <= cycle &&
                    !held(stream_of(1), longint'(pending_id1[0].address) + 32 * pending_id1[0].beat);
        if (eligible0 && eligible1)
          presented_id = mask_beats_first ? 1 : random_below(2);
        else if (eligible0)
          presented_id = 0;
        else if (eligible1)
          presented_id = 1;
        if (eligible0 || eligible1) begin
          entry = presented_id == 0 ? pending_id0[0] : pending_id1[0];
          presenting = 1;
          presented_data = read_beat(longint'(entry.address) + 32 * entry.beat);
          presented_response = injected_response(stream_of(presented_id), longint'(entry.address) + 32 * entry.beat);
          rdata <= presented_data;
          rresp <= presented_response;
          rlast <= entry.beat == entry.length;
          rid <= 4'(presented_id);
        end
      end
      rvalid <= presenting;
      arready <= random_percent(ready_percent);
    end
  end

endmodule
