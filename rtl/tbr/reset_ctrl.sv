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
  logic [3:0] column_rst_n_q;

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

  // Pipeline the lane resets column by column
  // A chain east along the spine, rather than one register per lane, keeps
  // the stages distinct so that synthesis cannot merge them into one
  // register that drives all eight lanes across the top.
  always_ff @(posedge clk) begin
    column_rst_n_q[0] <= core_rst_n_q;
    column_rst_n_q[1] <= column_rst_n_q[0];
    column_rst_n_q[2] <= column_rst_n_q[1];
    column_rst_n_q[3] <= column_rst_n_q[2];
  end

  assign core_rst_n  = core_rst_n_q;
  assign lane_rst_n[0] = column_rst_n_q[0];
  assign lane_rst_n[1] = column_rst_n_q[0];
  assign lane_rst_n[2] = column_rst_n_q[1];
  assign lane_rst_n[3] = column_rst_n_q[1];
  assign lane_rst_n[4] = column_rst_n_q[2];
  assign lane_rst_n[5] = column_rst_n_q[2];
  assign lane_rst_n[6] = column_rst_n_q[3];
  assign lane_rst_n[7] = column_rst_n_q[3];
  assign bist_rst_n  = bist_rst_n_q;
  assign bist_active = mbist_q;

endmodule
