// Four-state reset testbench

`timescale 1ns / 100fs

module tbr_reset_x_tb;

  localparam real HALF_PERIOD = 0.44445;
  localparam int  RESET_CYCLES = 8;
  localparam int  CHECK_FROM = 7;
  localparam int  RUN_CYCLES = 400;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic         axi_phase = 1'b0;
  logic         mc_valid = 1'b0;
  logic [1:0]   mc_source = 2'd0;
  logic [255:0] mc_data = '0;
  logic [3:0]   mc_credit;
  logic         mc_ready;
  logic         rast_valid;
  logic [255:0] rast_data;
  logic         rast_ready = 1'b1;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [7:0]   s_axi_awaddr = 8'h00;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [7:0]   s_axi_araddr = 8'h00;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [39:0]  scan_out;
  logic         mbist_done;
  logic         mbist_fail;

  tbr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .axi_phase     (axi_phase),
    .mc_valid      (mc_valid),
    .mc_source     (mc_source),
    .mc_data       (mc_data),
    .mc_credit     (mc_credit),
    .mc_ready      (mc_ready),
    .rast_valid    (rast_valid),
    .rast_data     (rast_data),
    .rast_ready    (rast_ready),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (3'b000),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (4'hF),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'b000),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (40'd0),
    .scan_out      (scan_out),
    .mbist_en      (1'b0),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // Count clk edges and mark the AXI edges (even edges)
  int  cycle = 0;
  logic axi_edge;

  assign axi_edge = cycle % 2 == 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    axi_phase <= !axi_phase;
  end

  // Release both resets after their minimum length
  logic skip_reset;

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset) begin
      $display("reset_x: resets skipped on request");
      rst_n = 1'b1;
      s_axi_aresetn = 1'b1;
    end
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    s_axi_aresetn <= 1'b1;
    $display("reset_x: resets released after %0d clk edges", RESET_CYCLES);
  end

  // Read and write registers on the AXI edges
  logic [7:0] read_addresses [6] = '{8'h00, 8'h1C, 8'h40, 8'h30, 8'h2C, 8'h64};
  int         reads_done = 0;
  int         writes_done = 0;
  int         read_index = 0;
  int         writes_issued = 0;

  always @(posedge clk) begin
    if (axi_edge && cycle > RESET_CYCLES + 8) begin
      if (s_axi_arvalid && s_axi_arready) begin
        s_axi_arvalid <= 1'b0;
      end else if (!s_axi_arvalid && cycle % 16 == 0) begin
        s_axi_arvalid <= 1'b1;
        s_axi_araddr <= read_addresses[read_index % 6];
        read_index <= read_index + 1;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        s_axi_awvalid <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        s_axi_wvalid <= 1'b0;
      end
      // Commit the working set first, so that the merge starts and results
      // reach rast_data, then write TIMEOUT's shadow
      if (!s_axi_awvalid && !s_axi_wvalid && cycle % 64 == 32) begin
        s_axi_awvalid <= 1'b1;
        s_axi_awaddr <= writes_issued == 0 ? 8'h14 : 8'h10;
        s_axi_wvalid <= 1'b1;
        s_axi_wdata <= writes_issued == 0 ? 32'd1 : 32'(16 + cycle % 64);
        writes_issued <= writes_issued + 1;
      end
      if (s_axi_rvalid) begin
        reads_done <= reads_done + 1;
      end
      if (s_axi_bvalid) begin
        writes_done <= writes_done + 1;
      end
    end
  end

  // Offer flits from all four sources while mc_ready is high
  int          flits_sent = 0;
  int          results_seen = 0;
  logic [15:0] next_seq = 16'd0;

  function automatic logic [255:0] make_flit(logic [15:0] seq);
    logic [255:0] flit;
    flit = '0;
    flit[15:0] = seq;
    flit[25:16] = 10'(100 + 2 * seq);
    flit[35:26] = 10'd200;
    flit[45:36] = 10'(107 + 2 * seq);
    flit[55:46] = 10'd209;
    for (int e = 0; e < 3; e++) begin
      flit[56+66*e +: 18] = 18'(e - 1);
      flit[74+66*e +: 18] = 18'(1 - e);
      flit[92+66*e +: 30] = 30'(64 * e);
    end
    return flit;
  endfunction

  always @(posedge clk) begin
    if (mc_ready === 1'b1 && flits_sent < 40) begin
      mc_valid <= 1'b1;
      mc_source <= 2'(next_seq);
      mc_data <= make_flit(next_seq);
      next_seq <= next_seq + 16'd1;
      flits_sent <= flits_sent + 1;
    end else begin
      mc_valid <= 1'b0;
    end
    if (rast_valid === 1'b1) begin
      results_seen <= results_seen + 1;
    end
  end

  // Check the outputs each cycle once the resets have acted
  int errors = 0;

  function automatic bit unknown(logic [255:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic check(string name, logic [255:0] value);
    if (unknown(value)) begin
      if (errors < 20) begin
        $display("reset_x: ERROR cycle %0d: %s is unknown (%b)", cycle, name, value[7:0]);
      end
      errors++;
    end
  endtask

  always @(negedge clk) begin
    if (cycle >= CHECK_FROM) begin
      check("mc_ready", 256'(mc_ready));
      check("mc_credit", 256'(mc_credit));
      check("rast_valid", 256'(rast_valid));
      check("s_axi_awready", 256'(s_axi_awready));
      check("s_axi_wready", 256'(s_axi_wready));
      check("s_axi_bvalid", 256'(s_axi_bvalid));
      check("s_axi_arready", 256'(s_axi_arready));
      check("s_axi_rvalid", 256'(s_axi_rvalid));
      check("mbist_done", 256'(mbist_done));
      check("mbist_fail", 256'(mbist_fail));
      check("scan_out", 256'(scan_out));
      if (s_axi_bvalid === 1'b1) begin
        check("s_axi_bresp", 256'(s_axi_bresp));
      end
      if (s_axi_rvalid === 1'b1) begin
        check("s_axi_rdata", 256'(s_axi_rdata));
        check("s_axi_rresp", 256'(s_axi_rresp));
      end
      if (rast_valid === 1'b1) begin
        check("rast_data", rast_data);
      end
    end
  end

  // Check the gated AXI clock while clk is high
  always @(posedge clk) begin
    #(HALF_PERIOD / 2);
    if (cycle >= CHECK_FROM) begin
      check("axi_clk", 256'(dut.axi_clk));
    end
  end

  // Report progress and the verdict
  initial begin
    $display("reset_x: clk %0.4f ns, resets held %0d cycles, checks from cycle %0d", 2 * HALF_PERIOD, RESET_CYCLES, CHECK_FROM);
    repeat (100) @(posedge clk);
    $display("reset_x: cycle %0d, %0d flits sent, %0d errors", cycle, flits_sent, errors);
    repeat (RUN_CYCLES - 100) @(posedge clk);
    $display("reset_x: cycle %0d, %0d flits sent, %0d results, %0d reads, %0d writes, %0d errors",
             cycle, flits_sent, results_seen, reads_done, writes_done, errors);
    if (reads_done == 0 || writes_done == 0 || flits_sent == 0 || results_seen == 0) begin
      $display("reset_x: ERROR no AXI transfer, flit or result completed");
      errors++;
    end
    if (errors == 0) begin
      $display("RESET_X PASS");
    end else begin
      $display("RESET_X FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
