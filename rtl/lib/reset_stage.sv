// Reset pipeline stage

module reset_stage (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage_q;

  always_ff @(posedge clk) begin
    stage_q <= rst_in_n;
  end

  assign rst_out_n = stage_q;

endmodule
