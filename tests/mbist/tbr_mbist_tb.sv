// BIST latency testbench at the top's ports
//
// The interface states that mbist_done rises 396 clk cycles after mbist_en,
// counted from the first cycle in which mbist_en is high to the first in
// which mbist_done is high, that mbist_done and mbist_fail hold until
// mbist_en falls and then return to 0. This bench raises mbist_en several
// times, after different idle lengths and once after an aborted run, and
// checks each of these at the ports, with fault-free SRAM models, so
// mbist_fail must stay low throughout.

`timescale 1ns / 100fs

module tbr_mbist_tb;

  localparam real HALF_PERIOD = 0.44445;
  localparam int  RESET_CYCLES = 8;
  localparam int  DONE_LATENCY = 396;
  // Cycles after mbist_en falls by which both results must be low again
  localparam int  CLEAR_CYCLES = 8;
  localparam int  TIMEOUT_CYCLES = 2000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic         axi_phase = 1'b0;
  logic         mbist_en = 1'b0;
  logic [3:0]   mc_credit;
  logic         mc_ready;
  logic         rast_valid;
  logic [255:0] rast_data;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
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
    .mc_valid      (1'b0),
    .mc_source     (2'd0),
    .mc_data       (256'd0),
    .mc_credit     (mc_credit),
    .mc_ready      (mc_ready),
    .rast_valid    (rast_valid),
    .rast_data     (rast_data),
    .rast_ready    (1'b1),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (8'h00),
    .s_axi_awprot  (3'b000),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'hF),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (8'h00),
    .s_axi_arprot  (3'b000),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (40'd0),
    .scan_out      (scan_out),
    .mbist_en      (mbist_en),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // Cycle n lies between rising edges n and n + 1. Inputs change just after
  // a rising edge, and the monitor reads every port at the falling edge, so
  // what it reads is the port's value in that cycle.
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    axi_phase <= !axi_phase;
  end

  int errors = 0;
  // The cycle from which mbist_en (or rst_n, at first) has been low
  int low_since = 0;

  task automatic error(string text);
    if (errors < 20)
      $display("mbist_latency: ERROR cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // Wait for n rising edges, then change inputs just after the last one
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
    #0.05;
  endtask

  // Sample the two results in the current cycle
  task automatic sample(output logic done, output logic fail);
    @(negedge clk);
    done = mbist_done;
    fail = mbist_fail;
  endtask

  // Check the results while mbist_en is low
  task automatic idle(int n, string where);
    logic done, fail;
    for (int i = 0; i < n; i++) begin
      sample(done, fail);
      if (done !== 1'b0 || fail !== 1'b0)
        error($sformatf("%s: mbist_done %b, mbist_fail %b while mbist_en is low", where, done, fail));
    end
    wait_cycles(1);
  endtask

  // Raise mbist_en in this cycle and either run to mbist_done or abort
  // after abort_after cycles; then lower it and check that both results
  // clear within CLEAR_CYCLES
  task automatic run(string name, int abort_after, int hold_after_done);
    int start, latency, cleared;
    logic done, fail;
    mbist_en = 1'b1;
    start = cycle;
    $display("mbist_latency: %s: mbist_en rises after %0d cycles low", name, cycle - low_since);
    latency = -1;
    for (int n = 0; n < TIMEOUT_CYCLES; n++) begin
      sample(done, fail);
      if (fail !== 1'b0)
        error($sformatf("%s: mbist_fail %b with fault-free SRAMs, %0d cycles after mbist_en", name, fail, cycle - start));
      if (done === 1'b1) begin
        latency = cycle - start;
        break;
      end
      if (done !== 1'b0)
        error($sformatf("%s: mbist_done %b, %0d cycles after mbist_en", name, done, cycle - start));
      if (abort_after > 0 && cycle - start + 1 >= abort_after)
        break;
    end
    if (abort_after > 0) begin
      if (latency >= 0)
        error($sformatf("%s: mbist_done after %0d cycles, before the abort at %0d", name, latency, abort_after));
      else
        $display("mbist_latency: %s: mbist_en low again after %0d cycles", name, cycle - start + 1);
    end else if (latency < 0) begin
      error($sformatf("%s: mbist_done did not rise in %0d cycles", name, TIMEOUT_CYCLES));
    end else if (latency != DONE_LATENCY) begin
      error($sformatf("%s: mbist_done after %0d cycles, expected %0d", name, latency, DONE_LATENCY));
    end else begin
      $display("mbist_latency: %s: mbist_done after %0d cycles", name, latency);
    end

    // Both results hold while mbist_en stays high
    if (latency >= 0) begin
      for (int n = 0; n < hold_after_done; n++) begin
        sample(done, fail);
        if (done !== 1'b1 || fail !== 1'b0)
          error($sformatf("%s: mbist_done %b, mbist_fail %b, %0d cycles after mbist_done", name, done, fail, n + 1));
      end
    end

    // Lower mbist_en in the next cycle; both results return to 0 and stay
    // there
    wait_cycles(1);
    mbist_en = 1'b0;
    start = cycle;
    low_since = cycle;
    cleared = -1;
    for (int n = 0; n < CLEAR_CYCLES; n++) begin
      sample(done, fail);
      if (fail !== 1'b0)
        error($sformatf("%s: mbist_fail %b, %0d cycles after mbist_en fell", name, fail, cycle - start));
      if (done === 1'b0 && cleared < 0)
        cleared = cycle - start;
      else if (done !== 1'b0 && cleared >= 0)
        error($sformatf("%s: mbist_done %b again, %0d cycles after mbist_en fell", name, done, cycle - start));
    end
    if (cleared < 0)
      error($sformatf("%s: mbist_done still high %0d cycles after mbist_en fell", name, CLEAR_CYCLES));
    wait_cycles(1);
  endtask

  initial begin
    $display("mbist_latency: clk %0.4f ns, mbist_done expected %0d cycles after mbist_en", 2 * HALF_PERIOD, DONE_LATENCY);
    repeat (RESET_CYCLES) @(posedge clk);
    #0.05;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    low_since = cycle;

    idle(20, "after reset");
    run("first run", 0, 40);
    idle(3, "after the first run");
    run("run after a short gap", 0, 5);
    idle(151, "after the second run");
    run("aborted run", 100, 0);
    idle(10, "after the aborted run");
    run("run after an abort", 0, 1);
    idle(30, "at the end");

    if (errors == 0)
      $display("MBIST_LATENCY PASS");
    else
      $display("MBIST_LATENCY FAIL %0d errors", errors);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(2 * HALF_PERIOD * 10 * TIMEOUT_CYCLES);
    $display("MBIST_LATENCY FAIL time-out at cycle %0d", cycle);
    $finish;
  end

endmodule
