`timescale 1ns / 1ps

// Bound into the unit's own modules, so this file is kept out of the bench that the sign-off
// command runs, and a netlist, which has none of these modules, gets no probe.
package vsu_pipe_latency;
  localparam int WRITE_CYCLE = 10;

  typedef struct {
    int cycle;
    int entry;
    bit read;
  } group_record;

  group_record issued[$];
  int timed_writes;
  int timed_reads;
endpackage

// group issue, and whether a stream buffer read went with it
module vsu_issue_probe #(
  parameter int ENTRY_W = 7
) (
  input logic               core_clk,
  input logic               rst_n,
  input logic               group_valid,
  input logic [ENTRY_W-1:0] group_entry,
  input logic               sb0_read_valid,
  input logic               sb1_read_valid
);
  import vsu_scoreboard::*;
  import vsu_pipe_latency::*;

  group_record group;

  always @(posedge core_clk) begin
    if (rst_n === 1'b1 && group_valid === 1'b1) begin
      group.cycle = cycle;
      group.entry = int'(group_entry);
      group.read = sb0_read_valid === 1'b1 || sb1_read_valid === 1'b1;
      issued.push_back(group);
    end
  end
endmodule

// every write buffer write lands exactly WRITE_CYCLE cycles after its group's issue
module vsu_write_probe #(
  parameter int ENTRY_W = 7
) (
  input logic               core_clk,
  input logic               rst_n,
  input logic               write_valid,
  input logic [ENTRY_W-1:0] write_entry
);
  import vsu_scoreboard::*;
  import vsu_pipe_latency::*;

  always @(posedge core_clk) begin
    while (issued.size() > 0 && issued[0].cycle < cycle - WRITE_CYCLE) begin
      report($sformatf("group of entry %0d issued in cycle %0d has no write buffer write in cycle %0d",
                       issued[0].entry, issued[0].cycle, issued[0].cycle + WRITE_CYCLE));
      void'(issued.pop_front());
    end
    if (write_valid === 1'b1) begin
      if (issued.size() == 0 || issued[0].cycle != cycle - WRITE_CYCLE) begin
        report($sformatf("write buffer write of entry %0d in cycle %0d without a group issued %0d cycles before",
                         write_entry, cycle, WRITE_CYCLE));
      end else begin
        if (issued[0].entry != int'(write_entry))
          report($sformatf("write buffer write of entry %0d in cycle %0d, the group issued in cycle %0d has entry %0d",
                           write_entry, cycle, issued[0].cycle, issued[0].entry));
        timed_writes++;
        if (issued[0].read)
          timed_reads++;
        void'(issued.pop_front());
      end
    end

    // a core reset drops the groups in the pipe, after the write of this edge has landed
    if (rst_n !== 1'b1)
      issued.delete();
  end

  final
    $display("timed %0d write buffer writes from their group's issue, %0d with a stream buffer read in that cycle",
             timed_writes, timed_reads);
endmodule

bind vsu_sequencer vsu_issue_probe #(.ENTRY_W($bits(group_entry))) u_issue_probe (
  .core_clk       (core_clk),
  .rst_n          (rst_n),
  .group_valid    (group_valid),
  .group_entry    (group_entry),
  .sb0_read_valid (sb0_read_valid),
  .sb1_read_valid (sb1_read_valid)
);

bind vsu_wr_buf vsu_write_probe #(.ENTRY_W($bits(write_entry))) u_write_probe (
  .core_clk    (core_clk),
  .rst_n       (rst_n),
  .write_valid (write_valid),
  .write_entry (write_entry)
);
