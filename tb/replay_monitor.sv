// Replay latency from frame-table read to TX FIFO write, per port_replay.
`timescale 1ns/1ps

package replay_monitor_pkg;

  int instances   = 0;
  int reported    = 0;
  int measured    = 0;
  int ended       = 0;
  int latency_min = 0;
  int latency_max = 0;

endpackage

module replay_monitor #(
  parameter int PORT = 0
) (
  input logic clk,
  input logic rst_n,
  input logic start_read,
  input logic tx_write,
  input logic active,
  input logic link_init
);

  longint cycle = 0;
  longint starts[$];                    // cycles of the table reads not yet served
  bit     link_restarted = 0;           // link init seen since the oldest pending read

  int measured       = 0;
  int latency_min    = 0;
  int latency_max    = 0;
  int ended_by_ack   = 0;
  int ended_by_link  = 0;
  int ended_by_reset = 0;

  initial
    replay_monitor_pkg::instances++;

  // SAMPLING
  // Each read is timed on its own, as the replay_latency property does, so a
  // second read of a restarted replay ahead of the first write is also counted.
  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      ended_by_reset += starts.size();
      starts.delete();
      link_restarted = 0;
    end else begin
      if (starts.size() != 0 && link_init)
        link_restarted = 1;

      if (starts.size() != 0 && tx_write) begin
        foreach (starts[i]) begin
          int latency;
          latency = int'(cycle - starts[i]);
          if (measured == 0 || latency < latency_min)
            latency_min = latency;
          if (latency > latency_max)
            latency_max = latency;
          measured++;
        end
        starts.delete();
        link_restarted = 0;
      end else if (starts.size() != 0 && !active) begin
        if (link_restarted)
          ended_by_link += starts.size();
        else
          ended_by_ack += starts.size();
        starts.delete();
        link_restarted = 0;
      end

      if (start_read)
        starts.push_back(cycle);
    end
  end

  // FIGURES
  // Every instance folds its counts into the package at the end, and the last
  // one to do so prints the figures for the whole run.
  final begin
    $display("REPLAY LATENCY port %0d: %0d measured, %0d to %0d core cycles, %0d ended by an ACK, %0d by a link restart, %0d by a core reset, %0d still open",
             PORT, measured, latency_min, latency_max, ended_by_ack, ended_by_link, ended_by_reset, starts.size());

    if (measured != 0) begin
      if (replay_monitor_pkg::measured == 0 || latency_min < replay_monitor_pkg::latency_min)
        replay_monitor_pkg::latency_min = latency_min;
      if (latency_max > replay_monitor_pkg::latency_max)
        replay_monitor_pkg::latency_max = latency_max;
    end
    replay_monitor_pkg::measured += measured;
    replay_monitor_pkg::ended    += ended_by_ack + ended_by_link;
    replay_monitor_pkg::reported++;

    if (replay_monitor_pkg::reported == replay_monitor_pkg::instances) begin
      if (replay_monitor_pkg::measured != 0) begin
        $display("FIGURE replay_latency_max %0d", replay_monitor_pkg::latency_max);
        $display("FIGURE replay_latency_min %0d", replay_monitor_pkg::latency_min);
      end
      $display("FIGURE replay_count %0d", replay_monitor_pkg::measured);
      $display("FIGURE replay_ended_early %0d", replay_monitor_pkg::ended);
    end
  end

endmodule

// BINDING
// Only the figure run compiles this file. The sign-off design check fails a
// bench that reaches inside the design, and a bind counts as doing so.
bind port_replay replay_monitor #(
  .PORT (PORT)
) u_latency_monitor (
  .clk        (clk),
  .rst_n      (rst_n),
  .start_read (start_read),
  .tx_write   (tx_write),
  .active     (active),
  .link_init  (link_init)
);
