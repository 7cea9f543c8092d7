// Multicast bus receiver

module mc_receiver (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               mc_valid,
  input  logic [1:0]         mc_source,
  input  logic [255:0]       mc_data,
  output logic [3:0]         mc_credit,
  output logic               mc_ready,
  input  logic [3:0]         fifo_full,
  output logic [3:0]         fifo_push,
  output logic [255:0]       fifo_data,
  input  logic               credit_valid,
  input  logic [1:0]         credit_source,
  output logic               event_received,
  output logic               event_dropped,
  output logic               event_overflow
);

  localparam int READY_DELAY = 32;

  logic         flit_valid_q;
  logic         flit_ready_q;
  logic [1:0]   flit_source_q;
  logic [255:0] flit_data_q;
  logic [5:0]   ready_count_q;
  logic         mc_ready_q;
  logic [3:0]   mc_credit_q;
  logic         flit_clk;
  logic [3:0]   source_select;
  logic         source_full;

  // Register the bus at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid_q <= 1'b0;
      flit_ready_q <= 1'b0;
    end else begin
      flit_valid_q <= mc_valid;
      flit_ready_q <= mc_ready_q;
    end
  end

  clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (mc_valid),
    .test_enable (test_mode),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    flit_source_q <= mc_source;
    flit_data_q   <= mc_data;
  end

  // Hold ready low for the adapter round trip after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_count_q <= '0;
      mc_ready_q    <= 1'b0;
    end else if (!mc_ready_q) begin
      ready_count_q <= ready_count_q + 6'd1;
      mc_ready_q    <= (ready_count_q == 6'(READY_DELAY));
    end
  end

  // Write the flit into its source FIFO
  assign source_select = 4'b0001 << flit_source_q;
  assign source_full   = |(fifo_full & source_select);

  assign fifo_push = (flit_valid_q && flit_ready_q && !source_full) ? source_select : 4'b0000;
  assign fifo_data = flit_data_q;

  assign event_received = flit_valid_q & flit_ready_q & ~source_full;
  assign event_dropped  = flit_valid_q & ~flit_ready_q;
  assign event_overflow = flit_valid_q & flit_ready_q & source_full;

  // Return one credit per popped record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_credit_q <= 4'b0000;
    end else begin
      mc_credit_q <= credit_valid ? (4'b0001 << credit_source) : 4'b0000;
    end
  end

  assign mc_ready  = mc_ready_q;
  assign mc_credit = mc_credit_q;

endmodule
