`timescale 1ns / 1ps

// Bound to the clock-gate cell rather than to l2_ring, so that it also runs on
// flat netlists, in which only the cells keep their instance names.
module l2_ring_gate_probe (
  input logic gated_clk
);

  import l2_ring_crossing_pkg::*;

  gate_role_t role;

  initial begin
    role = role_of($sformatf("%m"));
    if (role != NO_ROLE) begin
      forever begin
        @(posedge gated_clk);
        gate_edge(role, $realtime);
      end
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R l2_ring_gate_probe u_ring_gate_probe (
  .gated_clk (GCLK)
);
