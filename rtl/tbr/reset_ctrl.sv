// Reset distribution

module reset_ctrl (
  input  logic       clk,
  input  logic       axi_clk,
  input  logic       rst_n,
  input  logic       s_axi_aresetn,
  input  logic       mbist_en,
  output logic       core_rst_n,
  output logic [7:0] lane_rst_n,
  output logic       bist_rst_n,
  output logic       bist_active,
  output logic       axi_rst_n
);

  logic core_sync_n;
  logic mbist_q;
  logic core_rst_n_q;
  logic bist_rst_n_q;
  logic [7:0] lane_rst_n_q;

  sync_2ff u_core_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_sync_n)
  );

  sync_2ff u_axi_sync (
    .clk      (axi_clk),
    .data_in  (s_axi_aresetn),
    .data_out (axi_rst_n)
  );

  // Pipeline the core resets
  always_ff @(posedge clk) begin
    mbist_q      <= mbist_en;
    core_rst_n_q <= core_sync_n & ~mbist_q;
    bist_rst_n_q <= core_sync_n;
  end

  // Give every lane its own reset register
  always_ff @(posedge clk) begin
    lane_rst_n_q <= {8{core_rst_n_q}};
  end

  assign core_rst_n  = core_rst_n_q;
  assign lane_rst_n  = lane_rst_n_q;
  assign bist_rst_n  = bist_rst_n_q;
  assign bist_active = mbist_q;

endmodule
