// Reset distribution

module reset_ctrl (
  input  logic       clk,
  input  logic       axi_clk,
  input  logic       rst_n,
  input  logic       s_axi_aresetn,
  input  logic       mbist_en,
  output logic       core_rst_n,
  output logic       receiver_rst_n,
  output logic [3:0] fifo_rst_n,
  output logic       merge_rst_n,
  output logic       filter_rst_n,
  output logic       dispatcher_rst_n,
  output logic       fanout_rst_n,
  output logic       retire_rst_n,
  output logic       counters_rst_n,
  output logic       work_rst_n,
  output logic       work_rst_next_n,
  output logic [7:0] lane_rst_n,
  output logic       bist_rst_n,
  output logic       bist_active,
  output logic       axi_rst_n
);

  logic core_sync_n;
  logic core_request_n;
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
  assign core_request_n = core_sync_n & ~mbist_q;

  always_ff @(posedge clk) begin
    mbist_q      <= mbist_en;
    core_rst_n_q <= core_request_n;
    bist_rst_n_q <= core_sync_n;
  end

  // Give each spine unit its own reset register
  // Each copy is an instance of reset_stage, which synthesis keeps as its own
  // level. Plain registers with equal inputs are merged into one that drives
  // every unit across the top, even with keep attributes. The copies sit in
  // parallel with core_rst_n_q, so every unit still sees one stage after the
  // synchronizer.
  reset_stage u_receiver_stage (
    .clk       (clk),
    .rst_in_n  (core_request_n),
    .rst_out_n (receiver_rst_n)
  );

  reset_stage u_fifo_0_stage (
    .clk       (clk),
    .rst_in_n  (core_request_n),
    .rst_out_n (fifo_rst_n[0])
  );

  reset_stage u_fifo_1_stage (
    .clk       (clk),
    .rst_in_n  (core_request_n),
    .rst_out_n (fifo_rst_n[1])
  );

  reset_stage u_fifo_2_stage (
    .clk       (clk),
    .rst_in_n  (core_request_n),
    .rst_out_n (fifo_rst_n[2])
  );

  reset_stage u_fifo_3_stage (
    .clk       (clk),
    .rst_in_n  (core_request_n),
    .rst_out_n (fifo_rst_n[3])
  );

  reset_stage u_merge_stage (
    .clk       (clk),
    .rst_in_n  (core_request_n),
    .rst_out_n (merge_rst_n)
  );

  reset_stage u_filter_stage (
    .clk       (clk),
    .rst_in_n  (core_request_n),
    .rst_out_n (filter_rst_n)
  );

  reset_stage u_dispatcher_stage (
    .clk       (clk),
    .rst_in_n  (core_request_n),
    .rst_out_n (dispatcher_rst_n)
  );

  reset_stage u_fanout_stage (
    .clk       (clk),
    .rst_in_n  (core_request_n),
    .rst_out_n (fanout_rst_n)
  );

  reset_stage u_retire_stage (
    .clk       (clk),
    .rst_in_n  (core_request_n),
    .rst_out_n (retire_rst_n)
  );

  reset_stage u_counters_stage (
    .clk       (clk),
    .rst_in_n  (core_request_n),
    .rst_out_n (counters_rst_n)
  );

  reset_stage u_work_stage (
    .clk       (clk),
    .rst_in_n  (core_request_n),
    .rst_out_n (work_rst_n)
  );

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
  assign work_rst_next_n = core_request_n;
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
