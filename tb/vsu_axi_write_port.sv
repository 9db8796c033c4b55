`timescale 1ns / 1ps

module vsu_axi_write_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         awvalid,
  output logic         awready,
  input  logic [47:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awid,
  input  logic         awlock,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic [3:0]   awqos,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp,
  output logic [3:0]   bid
);
  import vsu_scoreboard::*;

  typedef struct packed {
    logic [47:0] address;
    logic [7:0]  length;
    logic [7:0]  beat;
    logic [1:0]  response;
    logic [31:0] due;
  } pending_t;

  pending_t bursts[$];
  pending_t responses[$];
  bit presenting;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bursts.delete();
      responses.delete();
      presenting = 0;
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      bresp <= 2'b00;
      bid <= 4'd0;
    end else begin
      pending_t entry;

      if (awvalid === 1'bx || wvalid === 1'bx)
        report("write manager: AWVALID or WVALID unknown");

      // address channel
      if (awvalid && awready) begin
        if (awsize != 3'd5 || awburst != 2'b01 || awlock != 1'b0 || awcache != 4'b0011 || awprot != 3'b000 ||
            awqos != 4'd0 || awid != 4'd0)
          report($sformatf("write manager: AW fields size %0d burst %0d id %0d lock %0d cache %h prot %0d qos %0d",
                           awsize, awburst, awid, awlock, awcache, awprot, awqos));
        if (awaddr[4:0] != 0)
          report($sformatf("write manager: AWADDR %h not 32-byte aligned", awaddr));
        if (int'(awaddr[11:0]) + 32 * (int'(awlen) + 1) > 4096)
          report($sformatf("write manager: burst at %h with %0d beats crosses 4 KB", awaddr, awlen + 1));
        entry.address = awaddr & ~48'd31;
        entry.length = awlen;
        entry.beat = 0;
        entry.response = injected_response(WRITE, longint'(awaddr));
        entry.due = 0;
        write_address(longint'(awaddr), int'(awlen), entry.response);
        bursts.push_back(entry);
      end

      // data channel, accepted only behind an address
      if (wvalid && wready) begin
        write_data(wdata, wstrb, wlast);
        if (bursts[0].response == 2'b00)
          for (int k = 0; k < 32; k++)
            if (wstrb[k])
              write_byte(longint'(bursts[0].address) + 32 * bursts[0].beat + k, wdata[8*k +: 8]);
        bursts[0].beat++;
        if (bursts[0].beat > bursts[0].length) begin
          entry = bursts.pop_front();
          entry.due = cycle + latency();
          responses.push_back(entry);
        end
      end

      // response channel
      if (presenting && bready) begin
        write_response(responses[0].response);
        void'(responses.pop_front());
        presenting = 0;
      end
      if (!presenting && responses.size() > 0 && int'(responses[0].due) <= cycle && !random_percent(gap_percent) &&
          !held(WRITE, longint'(responses[0].address))) begin
        presenting = 1;
        bresp <= responses[0].response;
      end
      bvalid <= presenting;
      awready <= random_percent(ready_percent);
      wready <= bursts.size() > 0 && random_percent(ready_percent);
    end
  end

endmodule
