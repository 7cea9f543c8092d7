// Triangle broadcast receiver top

module tbr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axi_aresetn,
  input  logic         axi_phase,
  input  logic         mc_valid,
  input  logic [1:0]   mc_source,
  input  logic [255:0] mc_data,
  output logic [3:0]   mc_credit,
  output logic         mc_ready,
  output logic         rast_valid,
  output logic [255:0] rast_data,
  input  logic         rast_ready,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [7:0]   s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out,
  input  logic         mbist_en,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // Match the lane's TILES default, since the lanes take no override
  localparam int LANE_TILES = 8;
  localparam int RESULT_BITS = 67 + 8 * LANE_TILES;

  // Clocks and resets
  logic                        axi_phase_in_q;
  logic                        axi_phase_delay_q;
  logic                        axi_phase_q;
  logic                        axi_clk;
  logic                        core_rst_n;
  logic                        receiver_rst_n;
  logic [3:0]                  fifo_rst_n;
  logic                        merge_rst_n;
  logic                        filter_rst_n;
  logic                        dispatcher_rst_n;
  logic                        fanout_rst_n;
  logic                        retire_rst_n;
  logic                        counters_rst_n;
  logic                        work_rst_n;
  logic                        work_rst_next_n;
  logic [7:0]                  lane_rst_n;
  logic                        bist_rst_n;
  logic                        bist_active;
  logic                        axi_rst_n;

  // Receiver and FIFOs
  logic [3:0]                  fifo_full;
  logic [3:0]                  fifo_push;
  logic [255:0]                fifo_data;
  logic [3:0]                  fifo_pop;
  logic [3:0]                  head_valid;
  logic [3:0]                  merge_head_valid;
  logic [3:0][255:0]           head_data;
  logic [3:0]                  next_valid;
  logic [3:0][15:0]            next_seq;
  logic                        credit_valid;
  logic [1:0]                  credit_source;

  // Merge to lanes
  logic                        merge_valid;
  logic [255:0]                merge_data;
  logic                        hold;
  logic                        record_valid;
  logic [255:0]                record_data;
  logic                        issue_valid;
  logic [2:0]                  issue_lane;
  logic [255:0]                issue_data;
  logic [7:0]                  lane_accept;
  logic [7:0]                  tri_valid;
  logic [7:0][255:0]           tri_data;
  logic [7:0]                  tri_ready;
  logic [7:0]                  res_valid;
  logic [7:0][RESULT_BITS-1:0] res_data;
  logic [7:0]                  res_ready;

  // Configuration and status
  logic [1:0]                  work_die;
  logic [9:0]                  work_scissor_x0;
  logic [9:0]                  work_scissor_x1;
  logic [9:0]                  work_scissor_y0;
  logic [9:0]                  work_scissor_y1;
  logic [15:0]                 work_timeout;
  logic                        committed;
  logic                        skip_request;
  logic                        clear_request;
  logic [4:0]                  status_clear;
  logic [9:0][31:0]            counters;
  logic [8:0]                  status;
  logic [15:0]                 expected;
  logic [15:0]                 merge_expected;
  logic                        synced;

  // Events
  logic                        event_received;
  logic                        event_dropped;
  logic                        event_overflow;
  logic                        event_merged;
  logic                        event_stale;
  logic                        event_skip;
  logic                        event_stall;
  logic                        event_culled;
  logic                        event_dispatched;
  logic                        event_retired;
  logic                        event_result;

  // Memory BIST
  logic                        sram_select;
  logic                        bist_write_enable;
  logic [5:0]                  bist_write_address;
  logic                        bist_write_value;
  logic                        bist_read_enable;
  logic [5:0]                  bist_read_address;
  logic                        bist_expect_value;
  logic [15:0]                 bist_mismatch;

  logic [7:0]                  unused_scan_in;

  // Gate the AXI clock on the divider phase
  // The phase is captured beside its pin and carried to the gate by two more
  // stages. axi_phase toggles every cycle, so the gate sees the phase that a
  // single register gave it.
  always_ff @(posedge clk) begin
    axi_phase_in_q <= axi_phase;
    axi_phase_delay_q <= axi_phase_in_q;
    axi_phase_q <= axi_phase_delay_q;
  end

  clock_gate u_axi_clock_gate (
    .clk         (clk),
    .enable      (axi_phase_q),
    .test_enable (test_mode),
    .gated_clk   (axi_clk)
  );

  reset_ctrl u_reset (
    .clk              (clk),
    .axi_clk          (axi_clk),
    .rst_n            (rst_n),
    .s_axi_aresetn    (s_axi_aresetn),
    .mbist_en         (mbist_en),
    .core_rst_n       (core_rst_n),
    .receiver_rst_n   (receiver_rst_n),
    .fifo_rst_n       (fifo_rst_n),
    .merge_rst_n      (merge_rst_n),
    .filter_rst_n     (filter_rst_n),
    .dispatcher_rst_n (dispatcher_rst_n),
    .fanout_rst_n     (fanout_rst_n),
    .retire_rst_n     (retire_rst_n),
    .counters_rst_n   (counters_rst_n),
    .work_rst_n       (work_rst_n),
    .work_rst_next_n  (work_rst_next_n),
    .lane_rst_n       (lane_rst_n),
    .bist_rst_n       (bist_rst_n),
    .bist_active      (bist_active),
    .axi_rst_n        (axi_rst_n)
  );

  mc_receiver u_receiver (
    .clk            (clk),
    .rst_n          (receiver_rst_n),
    .test_mode      (test_mode),
    .mc_valid       (mc_valid),
    .mc_source      (mc_source),
    .mc_data        (mc_data),
    .mc_credit      (mc_credit),
    .mc_ready       (mc_ready),
    .fifo_full      (fifo_full),
    .fifo_push      (fifo_push),
    .fifo_data      (fifo_data),
    .credit_valid   (credit_valid),
    .credit_source  (credit_source),
    .event_received (event_received),
    .event_dropped  (event_dropped),
    .event_overflow (event_overflow)
  );

  record_fifo u_fifo_0 (
    .clk                (clk),
    .rst_n              (fifo_rst_n[0]),
    .test_mode          (test_mode),
    .push               (fifo_push[0]),
    .push_data          (fifo_data),
    .full               (fifo_full[0]),
    .pop                (fifo_pop[0]),
    .head_valid         (head_valid[0]),
    .head_data          (head_data[0]),
    .next_valid         (next_valid[0]),
    .next_seq           (next_seq[0]),
    .bist_select        (sram_select),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_value   (bist_write_value),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_expect_value  (bist_expect_value),
    .bist_mismatch      (bist_mismatch[3:0])
  );

  record_fifo u_fifo_1 (
    .clk                (clk),
    .rst_n              (fifo_rst_n[1]),
    .test_mode          (test_mode),
    .push               (fifo_push[1]),
    .push_data          (fifo_data),
    .full               (fifo_full[1]),
    .pop                (fifo_pop[1]),
    .head_valid         (head_valid[1]),
    .head_data          (head_data[1]),
    .next_valid         (next_valid[1]),
    .next_seq           (next_seq[1]),
    .bist_select        (sram_select),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_value   (bist_write_value),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_expect_value  (bist_expect_value),
    .bist_mismatch      (bist_mismatch[7:4])
  );

  record_fifo u_fifo_2 (
    .clk                (clk),
    .rst_n              (fifo_rst_n[2]),
    .test_mode          (test_mode),
    .push               (fifo_push[2]),
    .push_data          (fifo_data),
    .full               (fifo_full[2]),
    .pop                (fifo_pop[2]),
    .head_valid         (head_valid[2]),
    .head_data          (head_data[2]),
    .next_valid         (next_valid[2]),
    .next_seq           (next_seq[2]),
    .bist_select        (sram_select),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_value   (bist_write_value),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_expect_value  (bist_expect_value),
    .bist_mismatch      (bist_mismatch[11:8])
  );

  record_fifo u_fifo_3 (
    .clk                (clk),
    .rst_n              (fifo_rst_n[3]),
    .test_mode          (test_mode),
    .push               (fifo_push[3]),
    .push_data          (fifo_data),
    .full               (fifo_full[3]),
    .pop                (fifo_pop[3]),
    .head_valid         (head_valid[3]),
    .head_data          (head_data[3]),
    .next_valid         (next_valid[3]),
    .next_seq           (next_seq[3]),
    .bist_select        (sram_select),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_value   (bist_write_value),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_expect_value  (bist_expect_value),
    .bist_mismatch      (bist_mismatch[15:12])
  );

  // Hide the heads from the merge until the first commit
  // The merge then rests in resync with no head, so it takes, discards and
  // skips nothing, and its resync timeout starts at the commit. COMMITTED
  // falls only in the core reset, which clears the merge at the same edge.
  assign merge_head_valid = head_valid & {4{committed}};

  seq_merge u_merge (
    .clk           (clk),
    .rst_n         (merge_rst_n),
    .test_mode     (test_mode),
    .head_valid    (merge_head_valid),
    .head_data     (head_data),
    .next_valid    (next_valid),
    .next_seq      (next_seq),
    .pop           (fifo_pop),
    .hold          (hold),
    .timeout       (work_timeout),
    .skip_request  (skip_request),
    .out_valid     (merge_valid),
    .out_data      (merge_data),
    .credit_valid  (credit_valid),
    .credit_source (credit_source),
    .event_merged  (event_merged),
    .event_stale   (event_stale),
    .event_skip    (event_skip),
    .event_stall   (event_stall),
    .synced        (synced),
    .expected      (merge_expected)
  );

  tile_filter u_filter (
    .clk             (clk),
    .rst_n           (filter_rst_n),
    .test_mode       (test_mode),
    .hold            (hold),
    .in_valid        (merge_valid),
    .in_data         (merge_data),
    .work_die        (work_die),
    .work_scissor_x0 (work_scissor_x0),
    .work_scissor_x1 (work_scissor_x1),
    .work_scissor_y0 (work_scissor_y0),
    .work_scissor_y1 (work_scissor_y1),
    .out_valid       (record_valid),
    .out_data        (record_data),
    .event_culled    (event_culled)
  );

  dispatcher u_dispatcher (
    .clk              (clk),
    .rst_n            (dispatcher_rst_n),
    .in_valid         (record_valid),
    .in_data          (record_data),
    .hold             (hold),
    .lane_accept      (lane_accept),
    .issue_valid      (issue_valid),
    .issue_lane       (issue_lane),
    .issue_data       (issue_data),
    .event_dispatched (event_dispatched)
  );

  lane_fanout u_fanout (
    .clk         (clk),
    .rst_n       (fanout_rst_n),
    .test_mode   (test_mode),
    .issue_valid (issue_valid),
    .issue_lane  (issue_lane),
    .issue_data  (issue_data),
    .tri_valid   (tri_valid),
    .tri_data    (tri_data),
    .tri_ready   (tri_ready),
    .lane_accept (lane_accept)
  );

  cull_lane u_lane_0 (
    .clk       (clk),
    .rst_n     (lane_rst_n[0]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8]),
    .tri_valid (tri_valid[0]),
    .tri_data  (tri_data[0]),
    .tri_ready (tri_ready[0]),
    .res_valid (res_valid[0]),
    .res_data  (res_data[0]),
    .res_ready (res_ready[0])
  );

  cull_lane u_lane_1 (
    .clk       (clk),
    .rst_n     (lane_rst_n[1]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12]),
    .tri_valid (tri_valid[1]),
    .tri_data  (tri_data[1]),
    .tri_ready (tri_ready[1]),
    .res_valid (res_valid[1]),
    .res_data  (res_data[1]),
    .res_ready (res_ready[1])
  );

  cull_lane u_lane_2 (
    .clk       (clk),
    .rst_n     (lane_rst_n[2]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[19:16]),
    .scan_out  (scan_out[19:16]),
    .tri_valid (tri_valid[2]),
    .tri_data  (tri_data[2]),
    .tri_ready (tri_ready[2]),
    .res_valid (res_valid[2]),
    .res_data  (res_data[2]),
    .res_ready (res_ready[2])
  );

  cull_lane u_lane_3 (
    .clk       (clk),
    .rst_n     (lane_rst_n[3]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[23:20]),
    .scan_out  (scan_out[23:20]),
    .tri_valid (tri_valid[3]),
    .tri_data  (tri_data[3]),
    .tri_ready (tri_ready[3]),
    .res_valid (res_valid[3]),
    .res_data  (res_data[3]),
    .res_ready (res_ready[3])
  );

  cull_lane u_lane_4 (
    .clk       (clk),
    .rst_n     (lane_rst_n[4]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[27:24]),
    .scan_out  (scan_out[27:24]),
    .tri_valid (tri_valid[4]),
    .tri_data  (tri_data[4]),
    .tri_ready (tri_ready[4]),
    .res_valid (res_valid[4]),
    .res_data  (res_data[4]),
    .res_ready (res_ready[4])
  );

  cull_lane u_lane_5 (
    .clk       (clk),
    .rst_n     (lane_rst_n[5]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[31:28]),
    .scan_out  (scan_out[31:28]),
    .tri_valid (tri_valid[5]),
    .tri_data  (tri_data[5]),
    .tri_ready (tri_ready[5]),
    .res_valid (res_valid[5]),
    .res_data  (res_data[5]),
    .res_ready (res_ready[5])
  );

  cull_lane u_lane_6 (
    .clk       (clk),
    .rst_n     (lane_rst_n[6]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[35:32]),
    .scan_out  (scan_out[35:32]),
    .tri_valid (tri_valid[6]),
    .tri_data  (tri_data[6]),
    .tri_ready (tri_ready[6]),
    .res_valid (res_valid[6]),
    .res_data  (res_data[6]),
    .res_ready (res_ready[6])
  );

  cull_lane u_lane_7 (
    .clk       (clk),
    .rst_n     (lane_rst_n[7]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[39:36]),
    .scan_out  (scan_out[39:36]),
    .tri_valid (tri_valid[7]),
    .tri_data  (tri_data[7]),
    .tri_ready (tri_ready[7]),
    .res_valid (res_valid[7]),
    .res_data  (res_data[7]),
    .res_ready (res_ready[7])
  );

  retire #(
    .RESULT_BITS (RESULT_BITS)
  ) u_retire (
    .clk           (clk),
    .rst_n         (retire_rst_n),
    .test_mode     (test_mode),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .rast_valid    (rast_valid),
    .rast_data     (rast_data),
    .rast_ready    (rast_ready),
    .event_result  (event_result),
    .event_retired (event_retired)
  );

  axi_regs u_axi (
    .axi_clk         (axi_clk),
    .rst_n           (axi_rst_n),
    .clk             (clk),
    .work_rst_n      (work_rst_n),
    .work_rst_next_n (work_rst_next_n),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awprot    (s_axi_awprot),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arprot    (s_axi_arprot),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .work_die        (work_die),
    .work_scissor_x0 (work_scissor_x0),
    .work_scissor_x1 (work_scissor_x1),
    .work_scissor_y0 (work_scissor_y0),
    .work_scissor_y1 (work_scissor_y1),
    .work_timeout    (work_timeout),
    .committed       (committed),
    .skip_request    (skip_request),
    .clear_request   (clear_request),
    .status_clear    (status_clear),
    .counters        (counters),
    .status          (status),
    .expected        (expected)
  );

  status_counters u_counters (
    .clk              (clk),
    .rst_n            (counters_rst_n),
    .event_received   (event_received),
    .event_dropped    (event_dropped),
    .event_overflow   (event_overflow),
    .event_merged     (event_merged),
    .event_stale      (event_stale),
    .event_skip       (event_skip),
    .event_culled     (event_culled),
    .event_dispatched (event_dispatched),
    .event_retired    (event_retired),
    .event_result     (event_result),
    .event_stall      (event_stall),
    .synced           (synced),
    .expected_in      (merge_expected),
    .clear_request    (clear_request),
    .status_clear     (status_clear),
    .counters         (counters),
    .status           (status),
    .expected         (expected)
  );

  mbist u_mbist (
    .clk           (clk),
    .rst_n         (bist_rst_n),
    .active        (bist_active),
    .sram_select   (sram_select),
    .write_enable  (bist_write_enable),
    .write_address (bist_write_address),
    .write_value   (bist_write_value),
    .read_enable   (bist_read_enable),
    .read_address  (bist_read_address),
    .expect_value  (bist_expect_value),
    .mismatch      (bist_mismatch),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // Tie off the top chains until scan insertion stitches them
  assign scan_out[7:0]  = 8'h00;
  assign unused_scan_in = scan_in[7:0];

  // Track the credit owed to each source
  logic [3:0] credit_late;
  logic [3:0] credit_unowed;

  for (genvar source = 0; source < 4; source++) begin : g_credit
    logic [6:0] owed_q;
    logic [3:0] recent_pops_q;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        owed_q        <= '0;
        recent_pops_q <= '0;
      end else begin
        owed_q        <= owed_q + 7'(fifo_pop[source]) - 7'(mc_credit[source]);
        recent_pops_q <= {recent_pops_q[2:0], fifo_pop[source]};
      end
    end

    assign credit_late[source]   = owed_q > (7'(recent_pops_q[0]) + 7'(recent_pops_q[1]) + 7'(recent_pops_q[2]) + 7'(recent_pops_q[3]));
    assign credit_unowed[source] = mc_credit[source] && (owed_q == 7'd0);
  end

  // Check that every credit leaves within four cycles of its pop
  // The reset pin also gates the check, because a simulation that starts
  // from random register values has no defined core reset until the pin's
  // reset has passed the synchronizer.
  always_ff @(posedge clk) begin
    if (core_rst_n && rst_n) begin
      credit_within_four: assert (credit_late == 4'b0000);
      credit_only_owed: assert (credit_unowed == 4'b0000);
    end
  end

endmodule
