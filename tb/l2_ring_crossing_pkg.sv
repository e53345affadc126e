`timescale 1ns / 1ps

package l2_ring_crossing_pkg;

  typedef enum int {
    STATUS_TRANSFER,
    CONFIG_TRANSFER
  } transfer_t;

  typedef enum int {
    NO_ROLE,
    STATUS_LOAD,
    STATUS_SAMPLE,
    CONFIG_LOAD,
    CONFIG_SAMPLE
  } gate_role_t;

  localparam int MESSAGE_LIMIT = 10;

  // kept by l2_ring_crossing_check
  bit      armed = 1'b0;
  bit      core_in_reset = 1'b1;
  realtime ring_period = 0.0;

  // last load and sample of each held bus
  bit      loaded [2] = '{1'b0, 1'b0};
  realtime load_time [2] = '{0.0, 0.0};
  bit      sampled [2] = '{1'b0, 1'b0};
  realtime sample_time [2] = '{0.0, 0.0};
  int      violations [2] = '{0, 0};
  int      gate_edges [5] = '{0, 0, 0, 0, 0};

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A gate is known by its instance name, which the RTL and the flat netlists
  // keep. Layout copies of a gate add a suffix to the cell's own name.
  function automatic gate_role_t role_of(string path);
    if (contains(path, "u_ring.u_core_hold_gate.")) begin
      return STATUS_LOAD;
    end
    if (contains(path, "u_ring.u_ring_status_gate.")) begin
      return STATUS_SAMPLE;
    end
    if (contains(path, "u_ring.u_ring_hold_gate.")) begin
      return CONFIG_LOAD;
    end
    if (contains(path, "u_ring.u_core_config_gate.")) begin
      return CONFIG_SAMPLE;
    end
    return NO_ROLE;
  endfunction

  function automatic string role_name(gate_role_t role);
    case (role)
      STATUS_LOAD: return "status load";
      STATUS_SAMPLE: return "status sample";
      CONFIG_LOAD: return "configuration load";
      CONFIG_SAMPLE: return "configuration sample";
      default: return "unknown";
    endcase
  endfunction

  function automatic string describe(transfer_t transfer);
    if (transfer == STATUS_TRANSFER) begin
      return "ring side sampled the held status bus (u_ring.status_hold)";
    end
    return "core side sampled the held configuration bus (u_ring.config_hold)";
  endfunction

  function automatic string loader(transfer_t transfer);
    return transfer == STATUS_TRANSFER ? "core side" : "ring side";
  endfunction

  function automatic void report(transfer_t transfer, realtime interval, realtime now);
    violations[transfer]++;
    if (violations[transfer] <= MESSAGE_LIMIT) begin
      $error("ring crossing: the %s %0.3f ns after the %s loaded it, less than one ring_clk period (%0.3f ns), at %0.3f ns",
             describe(transfer), interval, loader(transfer), ring_period, now);
    end
  endfunction

  // A load and a sample at one time count as an interval of 0, whichever of
  // the two gates reports first. Copies of one gate report an edge once.
  function automatic void gate_edge(gate_role_t role, realtime now);
    transfer_t transfer;
    gate_edges[role]++;
    if (!armed || role == NO_ROLE) begin
      return;
    end
    transfer = (role == STATUS_LOAD || role == STATUS_SAMPLE) ? STATUS_TRANSFER : CONFIG_TRANSFER;

    // loads
    if (role == STATUS_LOAD || role == CONFIG_LOAD) begin
      if (loaded[transfer] && load_time[transfer] == now) begin
        return;
      end
      if (sampled[transfer] && sample_time[transfer] == now) begin
        report(transfer, 0.0, now);
      end
      loaded[transfer] = 1'b1;
      load_time[transfer] = now;
      return;
    end

    // samples, without the defaults that the core's configuration gate loads in reset
    if (role == CONFIG_SAMPLE && core_in_reset) begin
      return;
    end
    if (sampled[transfer] && sample_time[transfer] == now) begin
      return;
    end
    sampled[transfer] = 1'b1;
    sample_time[transfer] = now;
    if (loaded[transfer] && now - load_time[transfer] < ring_period) begin
      report(transfer, now - load_time[transfer], now);
    end
  endfunction

endpackage
