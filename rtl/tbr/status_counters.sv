// Status bits and event counters

module status_counters (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             event_received,
  input  logic             event_dropped,
  input  logic             event_overflow,
  input  logic             event_merged,
  input  logic             event_stale,
  input  logic             event_skip,
  input  logic             event_culled,
  input  logic             event_dispatched,
  input  logic             event_retired,
  input  logic             event_result,
  input  logic             event_stall,
  input  logic             synced,
  input  logic [15:0]      expected_in,
  input  logic             clear_request,
  input  logic [4:0]       status_clear,
  output logic [9:0][31:0] counters,
  output logic [8:0]       status,
  output logic [15:0]      expected
);

  logic [9:0]       events_q;
  logic [4:0]       status_set_q;
  logic [9:0][31:0] counters_q;
  logic [4:0]       sticky_q;
  logic             clear_request_q;
  logic [4:0]       status_clear_q;
  logic             clear_pulse_q;
  logic [4:0]       status_clear_pulse_q;

  // Register the events near their counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q     <= '0;
      status_set_q <= '0;
    end else begin
      events_q     <= {event_result, event_retired, event_dispatched, event_culled, event_skip,
                       event_stale, event_merged, event_overflow, event_dropped, event_received};
      status_set_q <= {event_overflow, event_dropped, event_stall, event_stale, event_skip};
    end
  end

  // Turn AXI request levels into one clk pulse
  always_ff @(posedge clk) begin
    clear_request_q <= clear_request;
    status_clear_q  <= status_clear;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pulse_q        <= 1'b0;
      status_clear_pulse_q <= '0;
    end else begin
      clear_pulse_q        <= clear_request & ~clear_request_q;
      status_clear_pulse_q <= status_clear & ~status_clear_q;
    end
  end

  // Count events, the clear cycle losing its own
  always_ff @(posedge clk) begin
    for (int index = 0; index < 10; index++) begin
      if (!rst_n || clear_pulse_q) begin
        counters_q[index] <= '0;
      end else if (events_q[index]) begin
        counters_q[index] <= counters_q[index] + 32'd1;
      end
    end
  end

  // Keep sticky bits, a set winning over a clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky_q <= '0;
    end else begin
      sticky_q <= status_set_q | (sticky_q & ~status_clear_pulse_q);
    end
  end

  assign counters = counters_q;
  assign status   = {synced, 3'b000, sticky_q};
  assign expected = expected_in;

endmodule
