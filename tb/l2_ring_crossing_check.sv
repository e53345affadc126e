`timescale 1ns / 1ps

module l2_ring_crossing_check (
  input logic clk,
  input logic rst_n,
  input logic ring_clk,
  input logic ring_rst_n,
  input logic scan_en,
  input logic scan_mode
);

  import l2_ring_crossing_pkg::*;

  // copies of the top's reset synchronizers, inactive until a reset is seen
  logic    core_reset_first = 1'b1;
  logic    core_reset_sync = 1'b1;
  logic    ring_reset_first = 1'b1;
  logic    ring_reset_sync = 1'b1;
  bit      core_reset_seen = 1'b0;
  bit      ring_reset_seen = 1'b0;
  bit      ring_edge_seen = 1'b0;
  realtime ring_edge_time = 0.0;

  // The gate probes run before these nonblocking updates, so at each edge
  // they see the reset state that the ring's flops see. The check starts once
  // both resets have acted, since before that the gates follow no handshake.
  always @(posedge clk) begin
    core_reset_first <= rst_n;
    core_reset_sync <= core_reset_first;
    core_in_reset <= !(core_reset_first | scan_mode);
    if (!(core_reset_sync | scan_mode)) begin
      core_reset_seen <= 1'b1;
    end
    armed <= core_reset_seen & ring_reset_seen & !scan_en & !scan_mode;
  end

  always @(posedge ring_clk) begin
    ring_reset_first <= ring_rst_n;
    ring_reset_sync <= ring_reset_first;
    if (!(ring_reset_sync | scan_mode)) begin
      ring_reset_seen <= 1'b1;
    end
    if (ring_edge_seen) begin
      ring_period = $realtime - ring_edge_time;
    end
    ring_edge_seen = 1'b1;
    ring_edge_time = $realtime;
  end

  // a gate that was never seen leaves its half of the check unrun
  final begin
    for (int role = STATUS_LOAD; role <= CONFIG_SAMPLE; role++) begin
      if (gate_edges[role] == 0) begin
        $error("ring crossing: no edge of the %s gate was seen, so the held-bus check did not run",
               role_name(gate_role_t'(role)));
      end
    end
    for (int transfer = 0; transfer < 2; transfer++) begin
      if (violations[transfer] > 0) begin
        $error("ring crossing: the %s within one ring_clk period of its load %0d times in this run",
               describe(transfer_t'(transfer)), violations[transfer]);
      end
    end
  end

endmodule

bind gavle_l2 l2_ring_crossing_check u_ring_crossing_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .ring_clk   (ring_clk),
  .ring_rst_n (ring_rst_n),
  .scan_en    (scan_en),
  .scan_mode  (scan_mode)
);
