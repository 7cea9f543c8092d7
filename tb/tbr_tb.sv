// Top-level testbench of tbr
module tbr_tb;
  import tbr_ref_model::*;
  import tbr_stimulus::*;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_PULSE = 2;
  localparam int READY_LOW = 3;

  typedef struct packed {
    logic [1:0] source;
    flit_t flit;
  } send_item_t;

  class axi_request;
    bit write;
    logic [7:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [2:0] prot;
    int address_delay;
    int data_delay;
    int response_delay;
    bit check_data;
    bit working_read;
    logic [31:0] expected_data;
    logic [1:0] expected_response;
    bit done;
    bit abandoned;
    logic [1:0] response;
    logic [31:0] read_data;
    int address_edge;
    int data_edge;
    int held_edge;
    int edge_cycle;
    bit must_refuse;
    bit refused;
  endclass

  // Design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic axi_phase = 1'b0;
  logic mc_valid = 1'b0;
  logic [1:0] mc_source = 2'd0;
  logic [255:0] mc_data = '0;
  logic [3:0] mc_credit;
  logic mc_ready;
  logic rast_valid;
  logic [255:0] rast_data;
  logic rast_ready = 1'b0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [7:0] s_axi_awaddr = 8'd0;
  logic [2:0] s_axi_awprot = 3'd0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = 32'd0;
  logic [3:0] s_axi_wstrb = 4'd0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [7:0] s_axi_araddr = 8'd0;
  logic [2:0] s_axi_arprot = 3'd0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;
  logic mbist_en = 1'b0;
  logic mbist_done;
  logic mbist_fail;

  tbr dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .axi_phase(axi_phase),
    .mc_valid(mc_valid),
    .mc_source(mc_source),
    .mc_data(mc_data),
    .mc_credit(mc_credit),
    .mc_ready(mc_ready),
    .rast_valid(rast_valid),
    .rast_data(rast_data),
    .rast_ready(rast_ready),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_en(mbist_en),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // Run settings
  real period_ns = 0.8889;
  string test_name = "traffic";
  int seed = 1;
  int watchdog_cycles = 40000;
  bit stopping = 1'b0;
  tbr_model model;
  event cycle_done;

  // Clocks
  int cycle = 0;
  int axi_phase_select = 0;
  logic axi_master_clk = 1'b0;

  // Reset tracking
  int hold_cycles = 0;
  int release_cycles = 0;
  int mbist_cycles = 0;
  int mbist_off_cycles = 0;
  int mbist_done_cycle = -1;
  bit mbist_fault = 1'b0;
  bit mbist_fail_seen = 1'b0;
  bit outputs_judged = 1'b0;
  bit master_history[4];
  bit axi_reset_input = 1'b1;
  bit axi_reset_counted = 1'b0;
  bit axi_reset_reached = 1'b0;
  int edges_since_fall = 0;
  int edges_since_rise = 0;
  int hold_start = -1000;
  int release_start = -1000;
  bit hold_ring[64] = '{default: 1'b1};

  // Commits on their way to the core
  int commit_edge[$];
  working_set_t commit_set[$];
  int commits_lost = 0;
  int commits_applied = 0;

  // Rasterizer side
  int ready_mode = READY_HIGH;
  int ready_percent = 100;
  int pulse_countdown = 0;
  bit previous_valid = 1'b0;
  bit previous_taken = 1'b0;
  logic [255:0] previous_data = '0;

  // Sender
  send_item_t send_queue[$];
  send_item_t force_queue[$];
  send_item_t pipe_item[$];
  bit pipe_valid[$];
  bit sender_enable = 1'b0;
  int send_rate = 100;
  int sender_latency = 0;
  int sender_credits[SOURCES];
  bit sender_view_ready = 1'b0;
  bit ready_history[64];
  logic [3:0] credit_history[64];
  logic [15:0] next_seq = 16'd0;
  int flits_dropped = 0;
  int flits_overflowed = 0;
  int retire_edge[$];
  realtime retire_time[$];
  int retire_lane[$];
  lane_record_t retire_record[$];
  int distinct_order[4];
  int distinct_left = 0;
  int credit_run[SOURCES];
  int longest_credit_run[SOURCES];
  int ready_low_run = 0;
  int last_ready_low_run = 0;
  int last_ready_rise = 0;
  int results_sent = 0;

  // AXI master
  axi_request write_queue[$];
  axi_request read_queue[$];
  axi_request active_write = null;
  axi_request active_read = null;
  bit aw_done = 1'b0;
  bit w_done = 1'b0;
  bit write_applied = 1'b0;
  bit write_owed = 1'b0;
  axi_request effect_write = null;
  bit read_owed = 1'b0;
  bit b_hold = 1'b0;
  bit r_hold = 1'b0;
  logic [1:0] b_hold_response = 2'd0;
  logic [1:0] r_hold_response = 2'd0;
  logic [31:0] r_hold_data = 32'd0;
  int aw_wait = 0;
  int w_wait = 0;
  int b_wait = 0;
  int ar_wait = 0;
  int r_wait = 0;
  int last_clear_edge = 0;
  int last_write_edge = 0;

  function automatic void fail(string text);
    if (!stopping)
      model.fail($sformatf("%s: %s", test_name, text));
  endfunction

  // Generate the core clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // Count edges and divide by two
  always @(posedge clk) begin
    cycle = cycle + 1;
    axi_master_clk = ((cycle + axi_phase_select) % 2) == 0;
    master_history[cycle % 4] = axi_master_clk;
  end

  // Sample and drive on the falling edge
  always @(negedge clk) begin
    monitor_cycle();
    -> cycle_done;
  end

  // Step the AXI master after its edge
  always @(posedge axi_master_clk) begin
    #(period_ns / 4.0);
    axi_tick();
  end

  function automatic bit next_ready();
    case (ready_mode)
      READY_HIGH: return 1'b1;
      READY_LOW: return 1'b0;
      READY_RANDOM: return ($urandom % 100) < ready_percent;
      default: begin
        if (pulse_countdown == 0) begin
          pulse_countdown = random_range(1, 20);
          return 1'b0;
        end
        pulse_countdown--;
        return 1'b1;
      end
    endcase
  endfunction

  function automatic void monitor_cycle();
    bit hold;
    if (stopping)
      return;
    hold = !rst_n || mbist_en;
    hold_ring[cycle % 64] = hold;
    if (hold) begin
      hold_cycles++;
      release_cycles = 0;
      if (hold_cycles == 1)
        hold_start = cycle;
    end else begin
      release_cycles++;
      hold_cycles = 0;
      if (release_cycles == 1)
        release_start = cycle;
    end
    if (mbist_en) begin
      mbist_cycles++;
      mbist_off_cycles = 0;
    end else begin
      mbist_off_cycles++;
      mbist_cycles = 0;
    end
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog at cycle %0d", cycle));
      finish_now();
    end
    if (model.error_count >= 20) begin
      $display("BENCH FAIL stopping after %0d errors", model.error_count);
      finish_now();
    end

    track_axi_reset();
    load_commits(hold);
    axi_phase = axi_master_clk;
    rast_ready = next_ready();

    // Flush the model once reset acts
    if (hold && hold_cycles == 4) begin
      model.core_reset();
      outputs_judged = 1'b1;
      previous_valid = 1'b0;
    end

    if (outputs_judged)
      check_outputs(hold);
    drive_bus(hold);
  endfunction

  // Load each COMMIT at its core edge, unless the core domain is in reset there
  // The reset ends one to three cycles after the core first samples rst_n
  // high, so a COMMIT in those cycles has no defined outcome and fails the test.
  function automatic void load_commits(bit hold);
    int edge_cycle;
    working_set_t set;
    while (commit_edge.size() != 0 && commit_edge[0] <= cycle) begin
      edge_cycle = commit_edge.pop_front();
      set = commit_set.pop_front();
      if (hold || edge_cycle <= release_start) begin
        commits_lost++;
        $display("%s: COMMIT at cycle %0d lost in the core reset", test_name, edge_cycle);
      end else if (edge_cycle - release_start <= 3)
        fail($sformatf("COMMIT at cycle %0d, %0d cycles after the core reset input rose, where its outcome is open", edge_cycle,
                       edge_cycle - release_start));
      else begin
        commits_applied++;
        model.commit(set, edge_cycle);
      end
    end
  endfunction

  function automatic void check_outputs(bit hold);
    bit taken;
    int unsigned retired;
    if (mbist_fail && !mbist_fault)
      fail($sformatf("cycle %0d: mbist_fail high with no memory fault", cycle));
    if (!mbist_en && mbist_off_cycles >= 4 && mbist_fail)
      fail($sformatf("cycle %0d: mbist_fail high with mbist_en low", cycle));
    if (mbist_en && mbist_fail_seen && !mbist_fail)
      fail($sformatf("cycle %0d: mbist_fail fell while mbist_en is high", cycle));
    if (mbist_en && mbist_done && mbist_done_cycle < 0 && mbist_fault && !mbist_fail)
      fail($sformatf("cycle %0d: mbist_done rose without mbist_fail on a faulty macro", cycle));
    mbist_fail_seen = mbist_en && mbist_fail;
    if (!mbist_en && mbist_off_cycles >= 4 && mbist_done)
      fail($sformatf("cycle %0d: mbist_done high with mbist_en low", cycle));
    if (mbist_en && mbist_done && mbist_done_cycle < 0)
      mbist_done_cycle = cycle;
    if (mbist_en && !mbist_done && mbist_done_cycle >= 0)
      fail($sformatf("cycle %0d: mbist_done fell while mbist_en is high", cycle));
    if (!mbist_en)
      mbist_done_cycle = -1;

    // Track credit pulses and mc_ready gaps
    for (int s = 0; s < SOURCES; s++) begin
      credit_run[s] = mc_credit[s] ? credit_run[s] + 1 : 0;
      if (credit_run[s] > longest_credit_run[s])
        longest_credit_run[s] = credit_run[s];
    end
    if (!mc_ready)
      ready_low_run++;
    else if (ready_low_run != 0) begin
      last_ready_low_run = ready_low_run;
      last_ready_rise = cycle;
      ready_low_run = 0;
    end

    if (hold && hold_cycles >= 4) begin
      if (mc_ready)
        fail($sformatf("cycle %0d: mc_ready high %0d cycles into reset", cycle, hold_cycles));
      if (mc_credit != 4'd0)
        fail($sformatf("cycle %0d: mc_credit %b during reset", cycle, mc_credit));
      if (rast_valid)
        fail($sformatf("cycle %0d: rast_valid high during reset", cycle));
      previous_valid = 1'b0;
      return;
    end

    if (!hold && release_cycles <= 33 && mc_ready)
      fail($sformatf("cycle %0d: mc_ready high %0d cycles after the reset input rose", cycle, release_cycles));
    if (!hold && release_cycles >= 36 && !mc_ready)
      fail($sformatf("cycle %0d: mc_ready low %0d cycles after the reset input rose", cycle, release_cycles));
    model.credit_seen(mc_credit, cycle);

    if (previous_valid && !previous_taken && !hold && (!rast_valid || rast_data != previous_data))
      fail($sformatf("cycle %0d: result withdrawn or changed before rast_ready (valid %b, was %h, now %h)", cycle, rast_valid, previous_data, rast_data));
    taken = rast_valid && rast_ready;
    if (taken)
      results_sent++;
    if (rast_valid) begin
      retired = model.counter[CNT_RETIRED];
      model.result_seen(rast_data, taken, cycle);
      if (model.counter[CNT_RETIRED] != retired) begin
        retire_edge.push_back(cycle + 1);
        retire_time.push_back($realtime);
        retire_lane.push_back(model.retired_lane);
        retire_record.push_back(model.retired_record);
      end
    end
    previous_valid = rast_valid;
    previous_taken = taken;
    previous_data = rast_data;
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++)
      word[32 * i +: 32] = $urandom;
    return word;
  endfunction

  function automatic void drive_bus(bit hold);
    send_item_t item;
    bit have;
    bit view_ready;
    logic [3:0] view_credit;
    int outcome;
    int slot;

    // Delay the sender's view
    ready_history[cycle % 64] = mc_ready;
    credit_history[cycle % 64] = mc_credit;
    slot = (cycle - sender_latency + 64) % 64;
    view_ready = ready_history[slot] && outputs_judged;
    view_credit = credit_history[slot];
    if (view_ready && !sender_view_ready)
      for (int s = 0; s < SOURCES; s++)
        sender_credits[s] = CREDITS;
    sender_view_ready = view_ready;
    if (view_ready)
      for (int s = 0; s < SOURCES; s++) begin
        sender_credits[s] += int'(view_credit[s]);
        if (sender_credits[s] > CREDITS)
          fail($sformatf("cycle %0d: source %0d holds %0d credits, more than its %0d", cycle, s, sender_credits[s], CREDITS));
      end

    // Pick this cycle's flit
    have = 1'b0;
    item = '0;
    if (force_queue.size() != 0) begin
      item = force_queue.pop_front();
      have = 1'b1;
      sender_credits[item.source]--;
    end else if (sender_enable && view_ready && send_queue.size() != 0 && ($urandom % 100) < send_rate
                 && sender_credits[send_queue[0].source] > 0) begin
      item = send_queue.pop_front();
      have = 1'b1;
      sender_credits[item.source]--;
    end
    pipe_valid.push_back(have);
    pipe_item.push_back(item);
    have = pipe_valid.pop_front();
    item = pipe_item.pop_front();
    while (pipe_valid.size() < sender_latency) begin
      pipe_valid.push_back(1'b0);
      pipe_item.push_back('0);
    end

    // Drive noise on idle cycles so that a receiver that ignores mc_valid is caught.
    if (have) begin
      mc_valid = 1'b1;
      mc_source = item.source;
      mc_data = item.flit;
      outcome = model.flit_arrival(int'(item.source), item.flit, cycle + 1, mc_ready, !hold && release_cycles >= 4,
                                   !(hold && hold_cycles >= 3));
      if (outcome == FLIT_DROPPED)
        flits_dropped++;
      if (outcome == FLIT_OVERFLOW)
        flits_overflowed++;
    end else begin
      mc_valid = 1'b0;
      mc_source = 2'($urandom);
      mc_data = random_word();
    end
  endfunction

  // Step the AXI master
  // Judge core-domain accesses against the core reset
  // No port accepts a transfer while the logic behind it is in reset, so the
  // slave refuses (SLVERR, no effect, read data 0) an access whose logic is in
  // the core domain while that domain is in reset. The reset input passes a
  // synchronizer first, so the response that the slave decides at an edge must
  // be SLVERR when the input was held over cycles edge - 6 to edge - 3, OKAY when
  // it was free over the eight cycles before the edge, and may be either between.
  function automatic bit core_write(axi_request request);
    logic [7:0] word;
    word = {request.address[7:2], 2'b00};
    return request.write && (word == ADDR_COMMIT || word == ADDR_COMMAND || word == ADDR_STATUS);
  endfunction

  function automatic bit core_access(axi_request request);
    if (request.write)
      return core_write(request);
    return register_core_domain(request.address) || register_working(request.address);
  endfunction

  function automatic bit core_held_before(int edge_cycle);
    for (int k = edge_cycle - 6; k <= edge_cycle - 3; k++)
      if (!hold_ring[k % 64])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit core_free_before(int edge_cycle);
    for (int k = edge_cycle - 8; k <= edge_cycle - 1; k++)
      if (hold_ring[k % 64])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit response_allowed(axi_request request, logic [1:0] response);
    if (!core_access(request))
      return response == request.expected_response;
    if (request.must_refuse)
      return response == RESP_SLVERR;
    if (!core_free_before(request.edge_cycle))
      return response == RESP_OKAY || response == RESP_SLVERR;
    return response == RESP_OKAY;
  endfunction

  function automatic void axi_tick();
    int next_edge;

    // Apply a held write at the edge where bvalid rises, ahead of the reads accepted there
    next_edge = cycle + 2;
    if (effect_write != null && effect_write.edge_cycle <= next_edge) begin
      if (core_write(effect_write) && core_held_before(effect_write.edge_cycle))
        effect_write.must_refuse = 1'b1;
      else
        apply_write(effect_write);
      effect_write = null;
    end

    // Abandon everything in AXI reset
    if (!s_axi_aresetn) begin
      if (active_write != null) begin
        active_write.abandoned = 1'b1;
        active_write.done = 1'b1;
        active_write = null;
      end
      if (active_read != null) begin
        active_read.abandoned = 1'b1;
        active_read.done = 1'b1;
        active_read = null;
      end
      foreach (write_queue[i]) begin
        write_queue[i].abandoned = 1'b1;
        write_queue[i].done = 1'b1;
      end
      foreach (read_queue[i]) begin
        read_queue[i].abandoned = 1'b1;
        read_queue[i].done = 1'b1;
      end
      write_queue.delete();
      read_queue.delete();
      write_owed = 1'b0;
      read_owed = 1'b0;
      b_hold = 1'b0;
      r_hold = 1'b0;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      return;
    end
    if (!axi_reset_reached)
      return;

    // Check responses
    if (s_axi_bvalid) begin
      if (!write_owed)
        fail($sformatf("cycle %0d: bvalid with no write outstanding", cycle));
      else if (!b_hold && cycle < active_write.edge_cycle)
        fail($sformatf("cycle %0d: bvalid before edge %0d, one edge after AW and W of 0x%h were held at edge %0d", cycle,
                       active_write.edge_cycle, active_write.address, active_write.held_edge));
      else if (!b_hold && !response_allowed(active_write, s_axi_bresp))
        fail($sformatf("cycle %0d: bresp %b for write of %h to 0x%h, expected %b%s", cycle, s_axi_bresp, active_write.data,
                       active_write.address, active_write.must_refuse ? RESP_SLVERR : active_write.expected_response,
                       active_write.must_refuse ? ", since the core domain was in reset" : ""));
      else if (!b_hold)
        active_write.refused = core_access(active_write) && s_axi_bresp == RESP_SLVERR;
      if (b_hold && s_axi_bresp != b_hold_response)
        fail($sformatf("cycle %0d: bresp changed while bready was low", cycle));
    end else if (b_hold)
      fail($sformatf("cycle %0d: bvalid fell before bready", cycle));
    else if (write_owed && cycle >= active_write.edge_cycle)
      fail($sformatf("cycle %0d: bvalid low at edge %0d, one edge after AW and W of 0x%h were held at edge %0d", cycle,
                     active_write.edge_cycle, active_write.address, active_write.held_edge));
    if (s_axi_rvalid) begin
      if (!read_owed)
        fail($sformatf("cycle %0d: rvalid with no read outstanding", cycle));
      else if (!r_hold) begin
        if (active_read.working_read)
          active_read.expected_data = model.axi_value(active_read.address);
        active_read.must_refuse = core_access(active_read) && core_held_before(active_read.edge_cycle);
        active_read.refused = core_access(active_read) && s_axi_rresp == RESP_SLVERR;
        if (!response_allowed(active_read, s_axi_rresp))
          fail($sformatf("cycle %0d: rresp %b for read of 0x%h, expected %b%s", cycle, s_axi_rresp, active_read.address,
                         active_read.must_refuse ? RESP_SLVERR : active_read.expected_response,
                         active_read.must_refuse ? ", since the core domain was in reset" : ""));
        if (active_read.refused && s_axi_rdata != 32'd0)
          fail($sformatf("cycle %0d: read of 0x%h refused with data %h, expected 0", cycle, active_read.address, s_axi_rdata));
        else if (!active_read.refused && active_read.check_data && s_axi_rdata != active_read.expected_data)
          fail($sformatf("cycle %0d: read of 0x%h accepted at edge %0d returned %h, expected %h (last write took effect at edge %0d)",
                         cycle, active_read.address, active_read.edge_cycle, s_axi_rdata, active_read.expected_data, last_write_edge));
      end
      if (r_hold && (s_axi_rresp != r_hold_response || s_axi_rdata != r_hold_data))
        fail($sformatf("cycle %0d: read response changed while rready was low", cycle));
    end else if (r_hold)
      fail($sformatf("cycle %0d: rvalid fell before rready", cycle));

    // Start queued requests
    if (active_write == null && write_queue.size() != 0) begin
      active_write = write_queue.pop_front();
      aw_wait = active_write.address_delay;
      w_wait = active_write.data_delay;
      b_wait = active_write.response_delay;
      aw_done = 1'b0;
      w_done = 1'b0;
      write_applied = 1'b0;
    end
    if (active_read == null && read_queue.size() != 0) begin
      active_read = read_queue.pop_front();
      ar_wait = active_read.address_delay;
      r_wait = active_read.response_delay;
    end

    // Drive request channels
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_awaddr = 8'($urandom);
    s_axi_wdata = $urandom;
    s_axi_araddr = 8'($urandom);
    if (active_write != null && !aw_done) begin
      if (aw_wait > 0)
        aw_wait--;
      else begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = active_write.address;
        s_axi_awprot = active_write.prot;
      end
    end
    if (active_write != null && !w_done) begin
      if (w_wait > 0)
        w_wait--;
      else begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = active_write.data;
        s_axi_wstrb = active_write.strobe;
      end
    end
    if (active_read != null && !read_owed) begin
      if (ar_wait > 0)
        ar_wait--;
      else begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = active_read.address;
        s_axi_arprot = active_read.prot;
      end
    end

    // Drive response readies
    if (write_owed && b_wait > 0) begin
      b_wait--;
      s_axi_bready = 1'b0;
    end else
      s_axi_bready = write_owed ? 1'b1 : 1'($urandom);
    if (read_owed && r_wait > 0) begin
      r_wait--;
      s_axi_rready = 1'b0;
    end else
      s_axi_rready = read_owed ? 1'b1 : 1'($urandom);

    // Complete responses
    b_hold = s_axi_bvalid && !s_axi_bready;
    b_hold_response = s_axi_bresp;
    if (s_axi_bvalid && s_axi_bready && write_owed) begin
      active_write.response = s_axi_bresp;
      active_write.done = 1'b1;
      active_write = null;
      write_owed = 1'b0;
    end
    r_hold = s_axi_rvalid && !s_axi_rready;
    r_hold_response = s_axi_rresp;
    r_hold_data = s_axi_rdata;
    if (s_axi_rvalid && s_axi_rready && read_owed) begin
      active_read.response = s_axi_rresp;
      active_read.read_data = s_axi_rdata;
      active_read.done = 1'b1;
      active_read = null;
      read_owed = 1'b0;
    end

    // Evaluate reads before the writes held at the same edge, since those take effect one edge later.
    if (s_axi_arvalid && s_axi_arready) begin
      active_read.edge_cycle = next_edge;
      active_read.address_edge = next_edge;
      active_read.check_data = !register_core_domain(active_read.address);
      active_read.working_read = register_working(active_read.address);
      active_read.expected_data = register_mapped(active_read.address) ? model.axi_value(active_read.address) : 32'd0;
      if (!register_mapped(active_read.address))
        active_read.check_data = 1'b1;
      read_owed = 1'b1;
    end

    // Hold the write once AW and W arrive
    if (s_axi_awvalid && s_axi_awready) begin
      aw_done = 1'b1;
      active_write.address_edge = next_edge;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      w_done = 1'b1;
      active_write.data_edge = next_edge;
    end
    if (active_write != null && aw_done && w_done && !write_applied) begin
      write_applied = 1'b1;
      write_owed = 1'b1;
      active_write.held_edge = next_edge;
      active_write.edge_cycle = next_edge + 2;
      effect_write = active_write;
    end
  endfunction

  // Apply a write to the model at its edge
  function automatic void apply_write(axi_request request);
    bit skip;
    bit clear;
    bit load;
    logic [4:0] status_clear;
    last_write_edge = request.edge_cycle;
    if (!register_mapped(request.address))
      return;
    model.axi_write(request.address, request.data, request.strobe, request.edge_cycle, skip, clear, status_clear, load);

    // Take the shadows now, since a later write can take effect before the core edge
    if (load) begin
      commit_edge.push_back(request.edge_cycle + 1);
      commit_set.push_back(model.shadow_set());
    end
    if (skip)
      model.skip_command();
    if (clear) begin
      model.clear_counters();
      last_clear_edge = request.edge_cycle;
    end
    if (status_clear != 5'd0)
      model.clear_status(status_clear);
  endfunction

  // Follow the AXI reset through its synchronizer
  function automatic void track_axi_reset();
    bit axi_edge;
    bit window;
    axi_edge = master_history[(cycle + 2) % 4];
    if (!s_axi_aresetn && axi_reset_input) begin
      edges_since_fall = 0;
      axi_reset_counted = 1'b0;
    end
    if (s_axi_aresetn && !axi_reset_input)
      edges_since_rise = 0;
    axi_reset_input = s_axi_aresetn;
    if (axi_edge) begin
      edges_since_fall++;
      edges_since_rise++;
    end

    // Reset the shadow registers and working set at the third AXI edge
    if (edges_since_fall >= 3 && !axi_reset_counted) begin
      axi_reset_counted = 1'b1;
      axi_reset_reached = 1'b1;
      model.axi_reset(cycle);
    end

    // Hold every ready and valid low from that edge to the third AXI edge after the rise
    window = edges_since_fall >= 3 && (!s_axi_aresetn || edges_since_rise < 3);
    if (window && !stopping && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
      fail($sformatf("cycle %0d: AXI outputs not low %0d AXI edges after s_axi_aresetn fell, %0s (awready %b wready %b arready %b bvalid %b rvalid %b)",
                     cycle, edges_since_fall, s_axi_aresetn ? $sformatf("%0d after it rose", edges_since_rise) : "still low",
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
  endfunction

  function automatic void finish_now();
    stopping = 1'b1;
    model.quiet = 1'b1;
    $display("tbr_tb: cycle %0d, %0d flits dropped and %0d overflowed at the port", cycle, flits_dropped, flits_overflowed);
    if (model.error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", model.error_count);
    $finish;
  endfunction

  // Keep the sequences in a class so that Verilator compiles each method on its own instead of inlining every task into one process
  class bench_sequences;

  // Wait for cycles
  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  function automatic bit bus_busy();
    foreach (pipe_valid[i])
      if (pipe_valid[i])
        return 1'b1;
    return send_queue.size() != 0 || force_queue.size() != 0;
  endfunction

  // Wait until the design is idle
  task automatic wait_idle(string where, int limit = 20000);
    int quiet;
    quiet = 0;
    for (int waited = 0; waited < limit; waited++) begin
      @(cycle_done);
      if (!bus_busy() && !rast_valid && !model.outstanding_results(cycle) && model.credits_settled())
        quiet++;
      else
        quiet = 0;
      if (quiet >= 40) begin
        model.settle(cycle);
        return;
      end
    end
    fail($sformatf("%s: not idle after %0d cycles, %0d flits unsent, %0d triangles outstanding", where, limit, send_queue.size(),
                   model.pending.size()));
    model.settle(cycle);
  endtask

  task automatic wait_bus_ready();
    int waited;
    waited = 0;
    while (!sender_view_ready) begin
      @(cycle_done);
      waited++;
      if (waited > 80) begin
        fail("mc_ready did not rise");
        return;
      end
    end
  endtask

  // Drive resets
  // Pulse the core reset and, as at bring-up, commit the shadows again
  task automatic pulse_core_reset(int length, bit load = 1'b1);
    $display("%s: rst_n low for %0d cycles from cycle %0d", test_name, length, cycle);
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
    if (load)
      commit_shadows("after core reset");
  endtask

  task automatic assert_axi_reset();
    s_axi_aresetn = 1'b0;
  endtask

  task automatic release_axi_reset();
    s_axi_aresetn = 1'b1;
  endtask

  task automatic pulse_axi_reset(int length);
    assert_axi_reset();
    wait_cycles(length);
    release_axi_reset();
  endtask

  // Build AXI requests
  function automatic axi_request new_request(bit write, logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    axi_request request;
    request = new();
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.prot = 3'($urandom);
    request.address_delay = $urandom % 3;
    request.data_delay = $urandom % 3;
    request.response_delay = $urandom % 3;
    request.expected_response = register_mapped(address) ? RESP_OKAY : RESP_SLVERR;
    return request;
  endfunction

  function automatic void axi_submit(axi_request request);
    if (request.write)
      write_queue.push_back(request);
    else
      read_queue.push_back(request);
  endfunction

  task automatic axi_wait(axi_request request);
    int waited;
    waited = 0;
    while (!request.done) begin
      @(cycle_done);
      waited++;
      if (waited == 400) begin
        fail($sformatf("AXI %s of 0x%h did not complete", request.write ? "write" : "read", request.address));
        return;
      end
    end
  endtask

  task automatic axi_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    axi_request request;
    request = new_request(1'b1, address, data, strobe);
    axi_submit(request);
    axi_wait(request);

    // Let a core-domain clear land before the next read can see it
    if ({address[7:2], 2'b00} == ADDR_COMMAND || {address[7:2], 2'b00} == ADDR_STATUS)
      while (!request.abandoned && cycle < request.edge_cycle + 5)
        wait_cycles(1);
  endtask

  task automatic axi_read(logic [7:0] address, output logic [31:0] data);
    axi_request request;
    request = new_request(1'b0, address, 32'd0, 4'd0);
    axi_submit(request);
    axi_wait(request);
    data = request.read_data;
  endtask

  task automatic expect_read(logic [7:0] address, logic [31:0] expected, string where);
    axi_request request;
    request = new_request(1'b0, address, 32'd0, 4'd0);
    axi_submit(request);
    axi_wait(request);

    // A read that the core domain refused in its reset returns 0
    if (request.refused)
      expected = 32'd0;
    if (request.read_data != expected)
      fail($sformatf("%s: register 0x%h reads %h, expected %h", where, address, request.read_data, expected));
  endtask

  task automatic expect_counter(int index, int unsigned value, string where);
    expect_read(ADDR_COUNTERS + 8'(4 * index), value, $sformatf("%s, %s", where, counter_name(index)));
  endtask

  // Configure
  task automatic configure(logic [1:0] die, int x0, int x1, int y0, int y1, int timeout);
    axi_write(ADDR_DIE, {30'd0, die});
    axi_write(ADDR_SCISSOR_X, scissor_value(10'(x0), 10'(x1)));
    axi_write(ADDR_SCISSOR_Y, scissor_value(10'(y0), 10'(y1)));
    axi_write(ADDR_TIMEOUT, 32'(timeout));
    commit_shadows("configure");
  endtask

  // Write COMMIT and read back STATUS.COMMITTED and the working set
  task automatic commit_shadows(string where);
    int applied;
    logic [31:0] value;
    while (release_cycles < 4)
      wait_cycles(1);
    applied = commits_applied;
    axi_write(ADDR_COMMIT, 32'd1, 4'($urandom));
    wait_cycles(4);
    if (commits_applied == applied)
      fail($sformatf("%s: COMMIT was not loaded", where));
    axi_read(ADDR_STATUS, value);
    if (!value[STATUS_COMMITTED])
      fail($sformatf("%s: STATUS reads %h after COMMIT, without COMMITTED", where, value));
    check_working_set(where);
  endtask

  task automatic check_working_set(string where);
    logic [7:0] address;
    for (int i = 0; i < 4; i++) begin
      address = ADDR_WORK_DIE + 8'(4 * i);
      expect_read(address, model.axi_value(address), where);
    end
  endtask

  task automatic check_shadows(string where);
    logic [7:0] address;
    for (int i = 0; i < 4; i++) begin
      address = ADDR_DIE + 8'(4 * i);
      expect_read(address, model.axi_value(address), where);
    end
  endtask

  task automatic set_timeout(int timeout);
    axi_write(ADDR_TIMEOUT, 32'(timeout));
    axi_write(ADDR_COMMIT, 32'd1, 4'($urandom));
  endtask

  // Compare core registers
  task automatic check_counters(string where);
    logic [31:0] value;
    for (int i = 0; i < COUNTERS; i++) begin
      axi_read(ADDR_COUNTERS + 8'(4 * i), value);
      if (i == CNT_DROPPED) begin
        if (value < model.counter[i] || value > model.counter[i] + model.dropped_possible)
          fail($sformatf("%s: CNT_DROPPED reads %0d, expected %0d to %0d", where, value, model.counter[i],
                         model.counter[i] + model.dropped_possible));
        model.counter[i] = value;
        model.dropped_possible = 0;
      end else if (value != model.counter[i])
        fail($sformatf("%s: %s reads %0d, expected %0d", where, counter_name(i), value, model.counter[i]));
    end
  endtask

  task automatic check_status(string where);
    logic [31:0] value;
    logic [31:0] must;
    logic [31:0] may;
    axi_read(ADDR_STATUS, value);
    must = {22'd0, model.committed && cycle > model.commit_cycle + 8, model.synced, 3'd0, model.status_must};
    may = {22'd0, model.committed || commit_edge.size() != 0, model.synced, 3'd0, model.status_may};
    if ((value & must) != must || (value & ~may) != 0)
      fail($sformatf("%s: STATUS reads %h, expected %h (bits %h may be set)", where, value, must, may ^ must));
    model.status_must = value[4:0];
    model.status_may = value[4:0];
  endtask

  task automatic check_expected(string where);
    if (model.synced)
      expect_read(ADDR_EXPECTED, {16'd0, model.expected}, where);
  endtask

  task automatic check_credits(string where);
    for (int s = 0; s < SOURCES; s++)
      if (model.credits_returned[s] != model.popped[s] || model.popped[s] != model.accepted[s] - model.fifo_flit[s].size())
        fail($sformatf("%s: source %0d accepted %0d, popped %0d, credits returned %0d", where, s, model.accepted[s], model.popped[s],
                       model.credits_returned[s]));
  endtask

  task automatic check_all(string where);
    check_credits(where);
    check_counters(where);
    check_status(where);
    check_expected(where);
  endtask

  // Queue traffic
  function automatic void queue_flit(int source, flit_t flit);
    send_item_t item;
    item.source = 2'(source);
    item.flit = flit;
    send_queue.push_back(item);
  endfunction

  function automatic void force_flit(int source, flit_t flit);
    send_item_t item;
    item.source = 2'(source);
    item.flit = flit;
    force_queue.push_back(item);
  endfunction

  // Spread the first four sources
  function automatic void fresh_sources();
    distinct_order = '{0, 1, 2, 3};
    distinct_order.shuffle();
    distinct_left = 4;
  endfunction

  function automatic int pick_source();
    if (distinct_left > 0) begin
      distinct_left--;
      return distinct_order[distinct_left];
    end
    return random_range(0, 3);
  endfunction

  function automatic void queue_traffic(int count, int swap_percent);
    int first;
    send_item_t item;
    first = send_queue.size();
    for (int i = 0; i < count; i++) begin
      queue_flit(pick_source(), random_flit(next_seq));
      next_seq++;
    end
    for (int i = first + 8; i + 1 < send_queue.size(); i += 2)
      if (random_range(0, 99) < swap_percent && send_queue[i].source != send_queue[i + 1].source) begin
        item = send_queue[i];
        send_queue[i] = send_queue[i + 1];
        send_queue[i + 1] = item;
      end
  endfunction

  function automatic void queue_shapes(int count, logic [1:0] die, int style, int widths[], int heights[]);
    int pick;
    for (int i = 0; i < count; i++) begin
      pick = random_range(0, widths.size() - 1);
      queue_flit(pick_source(), placed_box_flit(next_seq, die, widths[pick], heights[pick], style));
      next_seq++;
    end
  endfunction

  // Run random traffic
  task automatic run_traffic();
    logic [1:0] die;
    die = 2'($urandom);
    configure(die, 37, 1000, 11, 990, 256);
    next_seq = 16'(65536 - 150 - $urandom % 100);
    $display("traffic: die %0d, first seq %h, one-cycle back-pressure", die, next_seq);
    ready_mode = READY_PULSE;
    queue_traffic(800, 10);
    wait_idle("pulsed rast_ready");
    check_all("after pulsed rast_ready");

    $display("traffic: random back-pressure and send gaps");
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    send_rate = 80;
    queue_traffic(800, 10);
    wait_idle("random rast_ready");
    check_all("after random rast_ready");
  endtask

  // Run back-pressure
  task automatic run_backpressure();
    int unsigned credits_before;
    int unsigned credits_after;
    configure(2'($urandom), 0, 1023, 0, 1023, 256);
    next_seq = 16'($urandom);
    $display("backpressure: one-cycle lows");
    ready_mode = READY_PULSE;
    queue_traffic(300, 0);
    wait_idle("one-cycle back-pressure");

    $display("backpressure: rast_ready high 30%% of cycles");
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    queue_traffic(300, 0);
    wait_idle("random back-pressure");
    check_all("after random back-pressure");

    // Fill lanes, dispatcher and FIFOs
    $display("backpressure: rast_ready low for about 400 cycles");
    ready_mode = READY_LOW;
    queue_traffic(600, 0);
    wait_cycles(300);
    credits_before = 0;
    for (int s = 0; s < SOURCES; s++)
      credits_before += model.credits_returned[s];

    // Skip while the expected head waits behind the hold. The bus is in sequence order, so that head is present.
    axi_write(ADDR_COMMAND, 32'd1, 4'($urandom));
    wait_cycles(100);
    credits_after = 0;
    for (int s = 0; s < SOURCES; s++)
      credits_after += model.credits_returned[s];
    if (credits_after != credits_before)
      fail($sformatf("%0d credits returned after 300 cycles of back-pressure", credits_after - credits_before));
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    wait_idle("release after long hold");
    check_all("after long hold");

    $display("backpressure: alternating holds");
    queue_traffic(400, 0);
    repeat (6) begin
      ready_mode = READY_LOW;
      wait_cycles(random_range(20, 150));
      ready_mode = READY_RANDOM;
      ready_percent = 50;
      wait_cycles(random_range(20, 100));
    end
    ready_mode = READY_HIGH;
    wait_idle("alternating holds");
    check_all("after alternating holds");
  endtask

  // Measure retired triangles per 1,000 cycles
  function automatic real retire_rate(string where, int total, int first, int last);
    if (retire_edge.size() < total) begin
      fail($sformatf("%s: %0d of %0d triangles retired", where, retire_edge.size(), total));
      return 0.0;
    end
    return real'(last - first) * 1000.0 / real'(retire_edge[last] - retire_edge[first]);
  endfunction

  function automatic void forget_retires();
    retire_edge.delete();
    retire_time.delete();
    retire_lane.delete();
    retire_record.delete();
  endfunction

  function automatic int walk_cycles(lane_record_t record);
    return (tile_count(record) + TILES - 1) / TILES;
  endfunction

  // Measure each lane's busy share between its first and last retire of the window
  // A lane retires one triangle per walk, so the walk cycles of every later
  // triangle fill the gap between those two retires when the lane never idles.
  function automatic real lane_occupancy(int lane, int first, int last);
    int first_edge;
    int last_edge;
    int busy;
    first_edge = -1;
    last_edge = -1;
    busy = 0;
    for (int i = first; i <= last; i++)
      if (retire_lane[i] == lane) begin
        if (first_edge >= 0)
          busy += walk_cycles(retire_record[i]);
        else
          first_edge = retire_edge[i];
        last_edge = retire_edge[i];
      end
    if (last_edge <= first_edge)
      return 0.0;
    return 100.0 * real'(busy) / real'(last_edge - first_edge);
  endfunction

  // Evaluate one edge of one slot as the lane's 32-bit running value
  function automatic logic [31:0] slot_edge_value(lane_record_t record, int tile, int e);
    longint a;
    longint b;
    longint c;
    int x;
    int y;
    x = 2 * (int'(record.u0) + tile % int'(record.w)) + int'(record.die[0]);
    y = 2 * (int'(record.v0) + tile / int'(record.w)) + int'(record.die[1]);
    a = longint'($signed(record.edges[e].a));
    b = longint'($signed(record.edges[e].b));
    c = longint'($signed(record.edges[e].c));
    return 32'(a * (x + (a >= 0 ? 1 : 0)) + b * (y + (b >= 0 ? 1 : 0)) + c);
  endfunction

  // Count edge-value toggles of every slot from one walk cycle to the next, over the lanes' walks in the window
  function automatic real lane_edge_toggle_pct(int first, int last);
    logic [31:0] previous[8][TILES][3];
    logic [31:0] value;
    bit started[8];
    longint toggles;
    longint bits;
    int lane;
    toggles = 0;
    bits = 0;
    for (int k = 0; k < 8; k++)
      started[k] = 1'b0;
    for (int i = first; i <= last; i++) begin
      lane = retire_lane[i];
      for (int step = 0; step < walk_cycles(retire_record[i]); step++) begin
        for (int slot = 0; slot < TILES; slot++)
          for (int e = 0; e < 3; e++) begin
            value = slot_edge_value(retire_record[i], step * TILES + slot, e);
            if (started[lane]) begin
              toggles += $countones(value ^ previous[lane][slot][e]);
              bits += 32;
            end
            previous[lane][slot][e] = value;
          end
        started[lane] = 1'b1;
      end
    end
    return bits == 0 ? 0.0 : 100.0 * real'(toggles) / real'(bits);
  endfunction

  // Count result bits that change between consecutive results on rast_data
  function automatic real result_toggle_pct(int first, int last);
    result_t previous;
    result_t current;
    longint toggles;
    longint bits;
    toggles = 0;
    bits = 0;
    for (int i = first; i <= last; i++) begin
      current = make_result(retire_record[i], 0);
      if (i > first) begin
        toggles += $countones(current ^ previous);
        bits += RESULT_BITS;
      end
      previous = current;
    end
    return bits == 0 ? 0.0 : 100.0 * real'(toggles) / real'(bits);
  endfunction

  // Run the power-virus workload
  // Every box holds 60 to 64 owned tiles, so each lane walks 8 cycles per
  // triangle and, at one triangle per cycle, never idles. The edges take
  // random signs over the full coefficient range.
  task automatic run_workload();
    int widths[] = '{CHUNK_TILES / TILES, 5, 7, 1};
    int heights[] = '{TILES, 12, 9, CHUNK_TILES};
    logic [1:0] die;
    int total;
    int first;
    int last;
    real rate;
    real occupancy;
    real toggle;
    die = 2'($urandom);
    total = 3000;
    first = 200;
    last = total - 100;
    configure(die, 0, 1023, 0, 1023, 256);
    ready_mode = READY_HIGH;
    send_rate = 100;
    next_seq = 16'($urandom);
    forget_retires();
    $display("workload: die %0d, %0d triangles of 8x8, 5x12, 7x9 and 1x64 owned tiles", die, total);
    queue_shapes(total, die, 2, widths, heights);
    wait_idle("workload");

    // Measure the sustained window
    rate = retire_rate("workload", total, first, last);
    $display("FIGURE triangles_per_kilocycle %0.1f", rate);
    if (rate < 990.0)
      fail($sformatf("workload retires %0.1f triangles per 1,000 cycles, below the goal of 990", rate));
    if (retire_edge.size() >= total) begin
      $display("FIGURE sustain_start_ns %0.3f", retire_time[first]);
      $display("FIGURE sustain_end_ns %0.3f", retire_time[last]);

      // Report every lane's occupancy and the datapath activity
      for (int lane = 0; lane < 8; lane++) begin
        occupancy = lane_occupancy(lane, first, last);
        $display("FIGURE lane_%0d_occupancy_pct %0.2f", lane, occupancy);
        if (occupancy < 99.0)
          fail($sformatf("lane %0d busy %0.2f%% of the sustained window, below 99%%", lane, occupancy));
      end
      toggle = lane_edge_toggle_pct(first, last);
      $display("FIGURE lane_edge_toggle_pct %0.1f", toggle);
      if (toggle < 30.0)
        fail($sformatf("lane edge values toggle %0.1f%% of their bits per walk cycle, too few for a power virus", toggle));
      $display("FIGURE lane_result_toggle_pct %0.1f", result_toggle_pct(first, last));
    end
    check_all("after workload");
  endtask

  // Run box shapes
  task automatic run_boxes();
    int widths[] = '{1, 1, 17, 15, 16, 17, 15, 16, 17, 31, 33, 9, 11, 8, 1, 128, 1, 129, 20, 1, 512, 512, 5, 3, 2, 7};
    int heights[] = '{1, 17, 1, 1, 1, 8, 9, 8, 8, 4, 4, 9, 11, 16, 128, 1, 129, 1, 20, 512, 1, 2, 26, 43, 64, 19};
    int x0;
    int x1;
    int y0;
    int y1;
    logic [1:0] die;
    real rate;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    next_seq = 16'($urandom);
    for (int d = 0; d < 4; d++) begin
      $display("boxes: die %0d, %0d shapes", d, widths.size());
      configure(2'(d), 0, 1023, 0, 1023, 256);
      for (int i = 0; i < widths.size(); i++)
        for (int style = 1; style >= 0; style--) begin
          queue_flit(pick_source(), placed_box_flit(next_seq, 2'(d), widths[i], heights[i], style));
          next_seq++;
        end
      wait_idle("box shapes");
    end
    check_all("after box shapes");

    // Cross every scissor edge
    die = 2'($urandom);
    x0 = 101;
    x1 = 900;
    y0 = 50;
    y1 = 777;
    $display("boxes: scissor edges, die %0d", die);
    configure(die, x0, x1, y0, y1, 256);
    for (int style = 1; style >= 0; style--)
      for (int offset = -3; offset <= 3; offset++) begin
        queue_flit(pick_source(), make_flit(next_seq, x0 + offset - 6, 400, x0 + offset, 409, box_edges(x0 + offset - 6, 400, x0 + offset, 409, style)));
        queue_flit(pick_source(), make_flit(next_seq + 1, x1 + offset, 300, x1 + offset + 6, 307, box_edges(x1 + offset, 300, x1 + offset + 6, 307, style)));
        queue_flit(pick_source(), make_flit(next_seq + 2, 500, y0 + offset - 5, 509, y0 + offset, box_edges(500, y0 + offset - 5, 509, y0 + offset, style)));
        queue_flit(pick_source(), make_flit(next_seq + 3, 600, y1 + offset, 611, y1 + offset + 5, box_edges(600, y1 + offset, 611, y1 + offset + 5, style)));
        queue_flit(pick_source(), make_flit(next_seq + 4, x0 + offset, y0 + offset, x0 + offset + 1, y0 + offset + 1, box_edges(x0, y0, x0 + 1, y0 + 1, style)));
        queue_flit(pick_source(), make_flit(next_seq + 5, x1 + offset - 1, y1 + offset - 1, x1 + offset, y1 + offset, box_edges(x1 - 1, y1 - 1, x1, y1, style)));
        next_seq += 6;
      end
    wait_idle("scissor edges");

    // Clip the whole screen
    $display("boxes: whole-screen boxes clipped");
    configure(die, 300, 341, 500, 531, 256);
    for (int i = 0; i < 6; i++) begin
      queue_flit(pick_source(), make_flit(next_seq, 0, 0, 1023, 1023, box_edges(300, 500, 341, 531, i % 2)));
      next_seq++;
    end
    wait_idle("clipped screen");

    // Keep column 0 alone, where X1 is -1 for odd dies.
    for (int d = 0; d < 4; d++) begin
      configure(2'(d), 0, 0, 0, 1023, 256);
      for (int i = 0; i < 4; i++) begin
        queue_flit(pick_source(), make_flit(next_seq, 0, 10 * i, 0, 10 * i + 9, box_edges(0, 0, 0, 1023, 1)));
        next_seq++;
      end
      wait_idle("column 0");
    end

    // Send empty boxes
    configure(die, 600, 599, 0, 1023, 256);
    for (int i = 0; i < 4; i++) begin
      queue_flit(pick_source(), make_flit(next_seq, 500, 500, 700, 520, box_edges(500, 500, 700, 520, 1)));
      next_seq++;
    end
    configure(die, 0, 1023, 0, 1023, 256);
    queue_flit(pick_source(), make_flit(next_seq, 11, 10, 10, 20, box_edges(10, 10, 11, 20, 1)));
    queue_flit(pick_source(), make_flit(next_seq + 1, 10, 21, 20, 20, box_edges(10, 20, 20, 21, 1)));
    next_seq += 2;
    wait_idle("empty boxes");
    check_all("after scissor edges");

    // Draw widths across the slot count with edges that cross the box
    $display("boxes: random widths and heights with crossing edges");
    die = 2'($urandom);
    configure(die, 0, 1023, 0, 1023, 256);
    for (int i = 0; i < 400; i++) begin
      queue_flit(pick_source(), placed_box_flit(next_seq, die, random_range(1, 5 * TILES), random_range(1, 12), 0));
      next_seq++;
    end
    wait_idle("random shapes");
    check_all("after random shapes");

    // Take rows that wrap inside a cycle over many cycles, and rows wider than 127 tiles
    $display("boxes: tall narrow boxes and wide two-row boxes");
    for (int i = 0; i < 600; i++) begin
      queue_flit(pick_source(), placed_box_flit(next_seq, die, i % 3 ? 3 : random_range(4, TILES - 1), random_range(16, 60), 0));
      next_seq++;
    end
    for (int i = 0; i < 16; i++) begin
      queue_flit(pick_source(), placed_box_flit(next_seq, die, i % 2 ? random_range(128, 255) : random_range(384, 511), random_range(2, 3), 0));
      next_seq++;
    end
    wait_idle("narrow and wide boxes");
    check_all("after narrow and wide boxes");

    // Walk slivers one tile wide, where every slot starts a new row each cycle
    $display("boxes: slivers one tile wide");
    configure(2'd0, 0, 1023, 0, 1023, 256);
    queue_shapes(120, 2'd0, 0, '{1, 1, 1, 1}, '{65, 103, 130, 197});
    wait_idle("slivers");
    check_all("after slivers");

    // Mix the planned shapes, which take two results each at eight tiles per cycle
    $display("boxes: 16x8, 9x9, 11x11 and 1x128 under random back-pressure");
    configure(die, 0, 1023, 0, 1023, 256);
    queue_shapes(200, die, 2, '{16, 9, 11, 1}, '{8, 9, 11, 128});
    wait_idle("planned shapes");
    check_all("after planned shapes");

    // Hold a stream of two-result boxes to one result per 8 cycles in each lane
    $display("boxes: sustained boxes of %0d owned tiles", 2 * CHUNK_TILES);
    ready_mode = READY_HIGH;
    forget_retires();
    queue_shapes(600, die, 2, '{16, 8, 1, 128, 4, 64}, '{8, 16, 128, 1, 32, 2});
    wait_idle("large boxes");
    rate = retire_rate("large boxes", 600, 100, 500);
    $display("FIGURE large_box_triangles_per_kilocycle %0.1f", rate);
    if (rate < 450.0)
      fail($sformatf("boxes of %0d owned tiles retire %0.1f triangles per 1,000 cycles, below 450 (one result per 8 cycles per lane gives 500)",
                     2 * CHUNK_TILES, rate));
    check_all("after large boxes");
  endtask

  // Spread queued sources after a reset
  function automatic void spread_sources();
    int order[4];
    order = '{0, 1, 2, 3};
    order.shuffle();
    for (int i = 0; i < 4 && i < send_queue.size(); i++)
      send_queue[i].source = 2'(order[i]);
  endfunction

  // Read STATUS without SYNCED, which can lag the model's resync.
  task automatic expect_status_low(logic [4:0] expected, string where);
    logic [31:0] value;
    axi_read(ADDR_STATUS, value);
    if (value[4:0] != expected)
      fail($sformatf("%s: STATUS reads %h, expected bits 4:0 %b", where, value, expected));
  endtask

  // Read core registers at zero
  task automatic expect_core_zero(string where);
    expect_read(ADDR_STATUS, 32'd0, where);
    expect_read(ADDR_COUNTERS + 8'(4 * CNT_RECEIVED), 32'd0, where);
    expect_read(ADDR_EXPECTED, 32'd0, where);
  endtask

  // Run core resets
  task automatic run_core_reset();
    axi_request request;
    logic [1:0] die;
    int length;
    die = 2'($urandom);
    configure(die, 5, 1010, 3, 1000, 256);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    next_seq = 16'($urandom);
    queue_traffic(1800, 0);
    for (int round = 0; round < 5; round++) begin
      wait_cycles(random_range(60, 200));
      length = round < 2 ? 8 : 24;
      $display("core_reset: rst_n low for %0d cycles at cycle %0d", length, cycle);

      // Start a read across the fall
      request = new_request(1'b0, ADDR_SCISSOR_X, 32'd0, 4'd0);
      request.address_delay = round % 2;
      axi_submit(request);
      rst_n = 1'b0;
      if (length > 8) begin
        wait_cycles(4);
        expect_core_zero("during core reset");
        check_working_set("working set during core reset");
      end
      while (hold_cycles < length)
        wait_cycles(1);
      rst_n = 1'b1;
      spread_sources();

      // Send a flit before mc_ready, alongside the first accesses
      fork
        begin
          while (release_cycles < 10)
            wait_cycles(1);
          force_flit(pick_source(), random_flit(next_seq + 16'd20000));
        end
      join_none

      // Access after the reset
      expect_core_zero("first access after core reset");
      axi_wait(request);
      if (request.abandoned || request.response != RESP_OKAY)
        fail("shadow read under a core reset did not complete");
      while (release_cycles < 12)
        wait_cycles(1);
      wait_bus_ready();
      expect_read(ADDR_COUNTERS + 8'(4 * CNT_DROPPED), 32'd1, "flit dropped after core reset");
      expect_status_low(5'b01000, "after core reset");

      // Hold the merge until COMMIT, with the shadows kept and the working set at reset
      check_working_set("working set after core reset");
      check_shadows("shadows after core reset");
      wait_cycles(40);
      expect_counter(CNT_MERGED, 0, "before COMMIT");
      commit_shadows("after core reset");
    end
    wait_idle("after core resets");
    check_all("after core resets");
  endtask

  // Run AXI resets
  task automatic run_axi_reset();
    axi_request request;
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    next_seq = 16'($urandom);
    configure(2'd3, 20, 1000, 30, 999, 300);
    queue_traffic(1400, 0);
    for (int round = 0; round < 8; round++) begin
      wait_cycles(random_range(40, 120));
      $display("axi_reset: s_axi_aresetn low %0d cycles into a write, cycle %0d", round % 4, cycle);

      // Abandon a write
      request = new_request(1'b1, round % 2 ? ADDR_SCISSOR_Y : ADDR_DIE, $urandom, 4'hF);
      request.address_delay = 0;
      request.data_delay = round / 4;
      axi_submit(request);
      wait_cycles(round % 4);
      pulse_axi_reset(8);

      // Access after the reset, which leaves the committed set in force
      expect_read(ADDR_WORK_DIE, model.axi_value(ADDR_WORK_DIE), "first access after AXI reset");
      axi_wait(request);
      check_shadows("shadows after AXI reset");
      expect_read(ADDR_DIE, 32'd0, "DIE after AXI reset");
      check_working_set("working set after AXI reset");
      expect_status_committed(1'b1, "after AXI reset");
      expect_read(ADDR_ID, ID_VALUE, "ID after AXI reset");

      // Configure during traffic
      if (round % 2 == 0)
        configure(2'($urandom), random_range(0, 300), random_range(600, 1023), random_range(0, 300), random_range(600, 1023), 256);
    end
    wait_idle("after AXI resets");
    check_all("after AXI resets");
  endtask

  task automatic expect_status_committed(bit committed, string where);
    logic [31:0] value;
    axi_read(ADDR_STATUS, value);
    if (value[STATUS_COMMITTED] != committed)
      fail($sformatf("%s: STATUS reads %h, expected COMMITTED %b", where, value, committed));
  endtask

  // Keep the sender busy through the reset cases
  function automatic void top_up_traffic();
    if (send_queue.size() < 600)
      queue_traffic(600, 0);
  endfunction

  // Wait with records in the FIFOs and check that the merge takes none
  task automatic expect_merge_held(string where);
    wait_bus_ready();
    wait_cycles(320);
    expect_counter(CNT_MERGED, 0, where);
    expect_range(ADDR_COUNTERS + 8'(4 * CNT_RECEIVED), 1, 32'hFFFF_FFFF, where);
    expect_read(ADDR_STATUS, 32'd0, where);
    expect_read(ADDR_EXPECTED, 32'd0, where);
  endtask

  // Run each reset alone and both together at the minimum length, in traffic
  task automatic run_domain_resets();
    axi_request request;
    int kind;
    int lost;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    next_seq = 16'($urandom);

    $display("domain_resets: AXI reset alone after a commit of die 2 and a narrow scissor");
    configure(2'd2, 40, 980, 24, 1001, 64);
    queue_traffic(600, 0);
    wait_cycles(150);
    pulse_axi_reset(8);
    request = new_request(1'b0, ADDR_WORK_SCISSOR_X, 32'd0, 4'd0);
    request.address_delay = 0;
    axi_submit(request);
    axi_wait(request);
    if (request.abandoned || request.response != RESP_OKAY || request.read_data != scissor_value(10'd40, 10'd980))
      fail($sformatf("first access after AXI reset: WORK_SCISSOR_X reads %h, response %b", request.read_data, request.response));
    check_shadows("shadows after AXI reset");
    check_working_set("working set after AXI reset");
    expect_status_committed(1'b1, "after AXI reset");
    wait_cycles(300);

    // Commit the reset shadows
    commit_shadows("COMMIT after AXI reset without shadow writes");
    expect_read(ADDR_WORK_SCISSOR_Y, scissor_value(10'd0, 10'd1023), "COMMIT after AXI reset");
    wait_cycles(200);

    $display("domain_resets: core reset alone, shadows of die 1 written before it");
    top_up_traffic();
    axi_write(ADDR_DIE, 32'd1);
    axi_write(ADDR_SCISSOR_X, scissor_value(10'd100, 10'd900));
    axi_write(ADDR_SCISSOR_Y, scissor_value(10'd64, 10'd700));
    axi_write(ADDR_TIMEOUT, 32'd48);
    pulse_core_reset(8, 1'b0);
    spread_sources();
    expect_read(ADDR_STATUS, 32'd0, "first access after core reset");
    check_working_set("working set after core reset");
    check_shadows("shadows after core reset");
    expect_merge_held("no COMMIT after core reset");
    commit_shadows("COMMIT after core reset");
    wait_cycles(300);

    $display("domain_resets: COMMIT inside a core reset, shadows of die 3");
    top_up_traffic();
    axi_write(ADDR_DIE, 32'd3);
    axi_write(ADDR_SCISSOR_X, scissor_value(10'd7, 10'd1016));
    axi_write(ADDR_SCISSOR_Y, scissor_value(10'd9, 10'd1014));
    lost = commits_lost;
    request = new_request(1'b1, ADDR_COMMIT, 32'd1, 4'hF);
    request.address_delay = 0;
    request.data_delay = 0;
    axi_submit(request);
    pulse_core_reset(8, 1'b0);
    spread_sources();
    expect_read(ADDR_STATUS, 32'd0, "first access after a core reset with a COMMIT inside");
    axi_wait(request);
    if (request.abandoned || (request.response != RESP_OKAY && !request.refused))
      fail("COMMIT under a core reset did not complete");
    if (!request.refused && commits_lost != lost + 1)
      fail($sformatf("COMMIT took effect at cycle %0d, outside the core reset from cycle %0d", request.edge_cycle + 1, hold_start));
    check_working_set("working set after a lost COMMIT");
    expect_merge_held("lost COMMIT");
    commit_shadows("COMMIT after a lost COMMIT");
    wait_cycles(300);

    $display("domain_resets: COMMIT, COMMAND and STATUS writes and core reads well inside a core reset, refused");
    top_up_traffic();
    lost = commits_lost;
    kind = commits_applied;
    rst_n = 1'b0;
    wait_cycles(8);
    for (int i = 0; i < 3; i++) begin
      request = new_request(1'b1, i == 0 ? ADDR_COMMIT : i == 1 ? ADDR_COMMAND : ADDR_STATUS, i == 0 ? 32'd1 : i == 1 ? 32'd2 : 32'h1F, 4'hF);
      axi_submit(request);
      axi_wait(request);
      if (!request.must_refuse || request.response != RESP_SLVERR)
        fail($sformatf("write of 0x%h inside the core reset from cycle %0d: response %b, expected SLVERR%s", request.address, hold_start,
                       request.response, request.must_refuse ? "" : " (the bench did not place it inside the reset)"));
    end
    request = new_request(1'b0, ADDR_WORK_DIE, 32'd0, 4'd0);
    axi_submit(request);
    axi_wait(request);
    if (!request.must_refuse || request.response != RESP_SLVERR || request.read_data != 32'd0)
      fail($sformatf("read of WORK_DIE inside the core reset from cycle %0d: response %b, data %h, expected SLVERR and 0", hold_start,
                     request.response, request.read_data));
    rst_n = 1'b1;
    spread_sources();
    wait_bus_ready();
    if (commits_lost != lost || commits_applied != kind)
      fail("a refused COMMIT reached the working set");
    expect_status_committed(1'b0, "after a refused COMMIT");
    check_working_set("working set after a refused COMMIT");
    expect_merge_held("refused COMMIT");
    commit_shadows("COMMIT after a refused COMMIT");
    wait_cycles(300);

    $display("domain_resets: both resets together");
    top_up_traffic();
    rst_n = 1'b0;
    assert_axi_reset();
    wait_cycles(8);
    rst_n = 1'b1;
    release_axi_reset();
    spread_sources();
    expect_read(ADDR_STATUS, 32'd0, "first access after both resets");
    check_working_set("working set after both resets");
    check_shadows("shadows after both resets");
    expect_merge_held("no COMMIT after both resets");
    commit_shadows("COMMIT after both resets");
    wait_idle("after the directed resets");
    check_all("after the directed resets");

    // Meet transfers at each offset and AXI phase
    configure(2'd1, 0, 1023, 0, 1023, 256);
    queue_traffic(1200, 0);
    for (int phase = 0; phase < 2; phase++)
      for (int offset = 0; offset < 4; offset++)
        for (kind = 0; kind < 3; kind++) begin
          wait_cycles(random_range(20, 60));
          request = new_request(kind == 1 ? 1'b0 : 1'b1, kind == 1 ? ADDR_TIMEOUT : ADDR_SCISSOR_X, $urandom, 4'hF);
          request.address_delay = 0;
          request.data_delay = 0;
          axi_submit(request);
          wait_cycles(offset);
          $display("domain_resets: %s reset, AXI phase %0d, %0d cycles into a transfer, cycle %0d",
                   kind == 0 ? "both" : kind == 1 ? "core" : "AXI", phase, offset, cycle);
          if (kind != 2)
            rst_n = 1'b0;
          if (kind != 1)
            assert_axi_reset();

          // Move the AXI phase
          if (kind == 0)
            axi_phase_select = phase;
          wait_cycles(8);
          rst_n = 1'b1;
          if (kind != 1)
            release_axi_reset();
          if (kind != 2)
            spread_sources();

          // Access after the reset
          if (kind == 2)
            expect_read(ADDR_WORK_SCISSOR_Y, model.axi_value(ADDR_WORK_SCISSOR_Y), "first access after AXI reset");
          else
            expect_core_zero("first access after core reset");
          axi_wait(request);
          if (kind == 1 && (request.abandoned || request.response != RESP_OKAY))
            fail("AXI read under a core reset did not complete");
          if (kind != 2) begin
            wait_bus_ready();
            commit_shadows("after core reset");
          end
        end
    wait_idle("after both resets");
    check_all("after both resets");
  endtask

  // Make a surviving triangle
  function automatic flit_t visible_flit(logic [15:0] seq);
    return placed_box_flit(seq, model.working_set().die, random_range(1, 8), random_range(1, 8), random_range(0, 1));
  endfunction

  function automatic int unsigned receives_upto(int edge_cycle);
    return model.receive_cycle.size() - model.receives_after(edge_cycle);
  endfunction

  function automatic int unsigned results_upto(int edge_cycle);
    return model.result_cycle.size() - model.results_after(edge_cycle);
  endfunction

  task automatic expect_range(logic [7:0] address, int unsigned low, int unsigned high, string where);
    logic [31:0] value;
    axi_read(address, value);
    if (value < low || value > high)
      fail($sformatf("%s: register 0x%h reads %0d, expected %0d to %0d", where, address, value, low, high));
  endtask

  // Run register checks
  task automatic run_registers();
    logic [7:0] read_write[] = '{ADDR_DIE, ADDR_SCISSOR_X, ADDR_SCISSOR_Y, ADDR_TIMEOUT};
    logic [7:0] read_only[] = '{ADDR_ID, ADDR_WORK_DIE, ADDR_WORK_SCISSOR_X, ADDR_WORK_SCISSOR_Y, ADDR_WORK_TIMEOUT, ADDR_EXPECTED,
                                ADDR_COUNTERS, ADDR_COUNTERS + 8'h24};
    logic [7:0] unmapped[] = '{8'h34, 8'h38, 8'h3C, 8'h68, 8'h6C, 8'h70, 8'h80, 8'hA4, 8'hFC};
    logic [31:0] value;
    axi_request write_request;
    axi_request read_request;
    int same_edge;
    int effect_edge;
    int edge_cycle;
    logic [15:0] expected;

    $display("registers: reset value of every address");
    for (int address = 0; address < 256; address += 4)
      if (register_core_domain(8'(address)))
        expect_read(8'(address), 32'd0, "reset value");
      else
        axi_read(8'(address), value);

    $display("registers: byte strobes and unused bits");
    foreach (read_write[i]) begin
      repeat (6) begin
        axi_write(read_write[i], $urandom, 4'($urandom));
        axi_read(read_write[i], value);
      end
      axi_write(read_write[i], 32'hFFFF_FFFF);
      axi_read(read_write[i], value);
    end

    // Ignore low address bits
    axi_write(ADDR_DIE | 8'h1, 32'd2);
    expect_read(ADDR_DIE | 8'h3, 32'd2, "DIE through unaligned addresses");

    $display("registers: read-only and unmapped addresses");
    foreach (read_only[i]) begin
      axi_write(read_only[i], $urandom);
      axi_read(read_only[i], value);
      if (register_core_domain(read_only[i]) && value != 32'd0)
        fail($sformatf("write to read-only 0x%h changed it to %h", read_only[i], value));
    end
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], $urandom);
      axi_read(unmapped[i], value);
    end
    foreach (read_write[i])
      axi_read(read_write[i], value);

    $display("registers: AW and W in either order");
    for (int lead = -4; lead <= 4; lead += 2) begin
      write_request = new_request(1'b1, ADDR_SCISSOR_X, $urandom, 4'hF);
      write_request.address_delay = lead < 0 ? -lead : 0;
      write_request.data_delay = lead > 0 ? lead : 0;
      axi_submit(write_request);
      axi_wait(write_request);
      axi_read(ADDR_SCISSOR_X, value);
    end

    // Commit nothing
    axi_write(ADDR_DIE, 32'd1);
    axi_write(ADDR_COMMIT, 32'hFFFF_FFFE, 4'($urandom));
    axi_read(ADDR_WORK_DIE, value);

    $display("registers: read at the edge that holds a write and at the edge where it takes effect");
    same_edge = 0;
    effect_edge = 0;
    for (int i = 0; i < 12; i++) begin
      if (i % 3 == 0)
        axi_write(ADDR_DIE, $urandom);
      write_request = new_request(1'b1, i % 3 == 0 ? ADDR_COMMIT : ADDR_DIE, i % 3 == 0 ? 32'd1 : $urandom, i % 3 == 0 ? 4'($urandom) : 4'hF);
      read_request = new_request(1'b0, i % 3 == 0 ? ADDR_WORK_DIE : ADDR_DIE, 32'd0, 4'd0);
      write_request.address_delay = 0;
      write_request.data_delay = 0;
      read_request.address_delay = i % 2;
      axi_submit(write_request);
      axi_submit(read_request);
      axi_wait(write_request);
      axi_wait(read_request);
      if (read_request.edge_cycle == write_request.held_edge)
        same_edge++;
      if (read_request.edge_cycle == write_request.edge_cycle)
        effect_edge++;
    end
    $display("registers: %0d of 12 reads at the holding edge, %0d at the effect edge", same_edge, effect_edge);
    if (same_edge == 0 || effect_edge == 0)
      fail("registers: a read did not meet a write at the holding edge and at the effect edge");

    $display("registers: counters at full rate");
    configure(2'($urandom), 0, 1023, 0, 1023, 256);
    ready_mode = READY_HIGH;
    send_rate = 100;
    next_seq = 16'($urandom);
    queue_traffic(600, 0);

    // Read counters while counting. A read may miss the events of the two cycles before its edge, so each read is held to that window.
    for (int i = 0; i < 6; i++) begin
      wait_cycles(random_range(10, 40));
      read_request = new_request(1'b0, i % 2 ? ADDR_COUNTERS + 8'(4 * CNT_RESULTS) : ADDR_COUNTERS + 8'(4 * CNT_RECEIVED), 32'd0, 4'd0);
      axi_submit(read_request);
      axi_wait(read_request);
      edge_cycle = read_request.edge_cycle;
      if (i % 2 == 1 && (read_request.read_data < results_upto(edge_cycle - 2) || read_request.read_data > results_upto(edge_cycle)))
        fail($sformatf("CNT_RESULTS read at cycle %0d is %0d, expected %0d to %0d", edge_cycle, read_request.read_data,
                       results_upto(edge_cycle - 2), results_upto(edge_cycle)));
      if (i % 2 == 0 && (read_request.read_data < receives_upto(edge_cycle - 2) || read_request.read_data > receives_upto(edge_cycle)))
        fail($sformatf("CNT_RECEIVED read at cycle %0d is %0d, expected %0d to %0d", edge_cycle, read_request.read_data,
                       receives_upto(edge_cycle - 2), receives_upto(edge_cycle)));
    end
    wait_idle("counters at full rate");
    check_all("after full-rate traffic");

    // Clear while counting. The clear lands up to four cycles after the edge where the write takes effect, so each count is held to that window.
    $display("registers: counter clear while counting");
    queue_traffic(600, 0);
    wait_cycles(150);
    axi_write(ADDR_COMMAND, 32'd2, 4'($urandom));
    edge_cycle = last_clear_edge;
    wait_idle("clear while counting");
    expect_range(ADDR_COUNTERS + 8'(4 * CNT_RECEIVED), model.receives_after(edge_cycle + 4), model.receives_after(edge_cycle - 1),
                 "CNT_RECEIVED after a clear in traffic");
    expect_range(ADDR_COUNTERS + 8'(4 * CNT_RESULTS), model.results_after(edge_cycle + 4), model.results_after(edge_cycle - 1),
                 "CNT_RESULTS after a clear in traffic");
    expect_range(ADDR_COUNTERS + 8'(4 * CNT_RETIRED), model.retires_after(edge_cycle + 4), model.retires_after(edge_cycle - 1),
                 "CNT_RETIRED after a clear in traffic");
    axi_write(ADDR_COMMAND, 32'd2, 4'($urandom));
    check_counters("after a clear at rest");

    // Clear sticky bits
    $display("registers: STATUS write-one-to-clear");
    expected = model.expected;
    queue_flit(0, visible_flit(expected - 16'd1));
    for (int s = 0; s < SOURCES; s++)
      queue_flit(s, visible_flit(expected + 16'(s + 1)));
    wait_idle("stale and skip");
    check_all("after stale and skip");
    axi_write(ADDR_STATUS, 32'h1 << STATUS_STALE, 4'($urandom));
    check_status("after clearing STALE");
    axi_write(ADDR_STATUS, 32'h0, 4'($urandom));
    check_status("after writing zero to STATUS");
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'($urandom));
    check_status("after clearing every bit");
  endtask

  // Run commits during traffic
  task automatic run_config_commit();
    int x0;
    int y0;
    logic [31:0] value;
    configure(2'd0, 0, 1023, 0, 1023, 256);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    send_rate = 90;
    next_seq = 16'($urandom);
    queue_traffic(2000, 0);
    wait_cycles(100);

    $display("config_commit: shadow writes without COMMIT");
    axi_write(ADDR_DIE, 32'd3);
    axi_write(ADDR_SCISSOR_X, scissor_value(10'd200, 10'd400));
    axi_write(ADDR_SCISSOR_Y, scissor_value(10'd100, 10'd300));
    axi_write(ADDR_TIMEOUT, 32'd77);
    expect_read(ADDR_SCISSOR_X, scissor_value(10'd200, 10'd400), "shadow read back");
    expect_read(ADDR_WORK_SCISSOR_X, scissor_value(10'd0, 10'd1023), "working set without COMMIT");
    wait_cycles(150);

    for (int i = 0; i < 12; i++) begin
      x0 = random_range(0, 400);
      y0 = random_range(0, 400);
      $display("config_commit: commit %0d at cycle %0d", i, cycle);
      axi_write(ADDR_DIE, $urandom);
      axi_write(ADDR_SCISSOR_X, scissor_value(10'(x0), 10'(random_range(x0, 1023))));
      axi_write(ADDR_SCISSOR_Y, scissor_value(10'(y0), 10'(random_range(y0, 1023))));
      axi_write(ADDR_COMMIT, 32'd1, 4'($urandom));
      axi_read(ADDR_WORK_SCISSOR_X, value);
      wait_cycles(random_range(10, 120));
    end
    wait_idle("commits in traffic");
    check_all("after commits in traffic");
  endtask

  // Run merge cases
  task automatic run_merge_gaps();
    logic [15:0] expected;
    int start;
    // Follow the resync rule exactly, since these cases send out of sequence order
    model.eager_resync = 1'b0;
    configure(2'($urandom), 0, 1023, 0, 1023, 256);
    ready_mode = READY_HIGH;

    $display("merge_gaps: resync across the wrap from four heads");
    queue_flit(1, visible_flit(16'd65534));
    queue_flit(0, visible_flit(16'd1));
    queue_flit(2, visible_flit(16'd65535));
    queue_flit(3, visible_flit(16'd3));
    queue_flit(0, visible_flit(16'd2));
    queue_flit(2, visible_flit(16'd0));
    queue_flit(3, visible_flit(16'd4));
    wait_idle("resync across the wrap");
    check_all("after resync across the wrap");

    $display("merge_gaps: gap skipped by four later heads");
    for (int i = 0; i < 6; i++)
      queue_flit(i % 4, visible_flit(16'(6 + i)));
    wait_idle("gap");

    $display("merge_gaps: repeated and late numbers are stale");
    queue_flit(1, visible_flit(16'd11));
    queue_flit(0, visible_flit(16'd12));
    queue_flit(1, visible_flit(16'd13));
    queue_flit(2, visible_flit(16'd5));
    queue_flit(2, visible_flit(16'd14));
    wait_idle("repeats");

    // Send both copies of 16 before 15 so that both are heads when 16 becomes expected.
    queue_flit(2, visible_flit(16'd16));
    queue_flit(1, visible_flit(16'd16));
    wait_cycles(20);
    queue_flit(0, visible_flit(16'd15));
    wait_idle("equal heads");
    check_all("after gaps and repeats");

    // Let both heads settle before the command so that the skip target does not depend on its timing.
    $display("merge_gaps: COMMAND.SKIP");
    queue_flit(2, visible_flit(16'd19));
    queue_flit(3, visible_flit(16'd20));
    wait_cycles(40);
    axi_write(ADDR_COMMAND, 32'd1, 4'($urandom));
    wait_idle("skip command");
    queue_flit(0, visible_flit(16'd17));
    queue_flit(1, visible_flit(16'd18));
    wait_idle("stale after skip command");
    axi_write(ADDR_COMMAND, 32'd1, 4'($urandom));
    wait_cycles(10);
    check_all("after skip commands");

    $display("merge_gaps: running timeout never skips");
    set_timeout(16);
    axi_write(ADDR_STATUS, 32'h1F, 4'($urandom));
    expected = model.expected;
    queue_flit(1, visible_flit(expected + 16'd1));
    wait_cycles(200);
    model.set_status(STATUS_STALL);
    check_all("stalled on a missing number");
    queue_flit(0, visible_flit(expected));
    wait_idle("missing number arrives");
    check_all("after the missing number");

    // Hold the heads for longer than TIMEOUT before the COMMIT, so that the timeout counts from the commit alone.
    $display("merge_gaps: resync by timeout after a core reset and a late COMMIT");
    pulse_core_reset(8, 1'b0);
    wait_bus_ready();
    queue_flit(2, visible_flit(16'd5000));
    queue_flit(2, visible_flit(16'd5001));
    queue_flit(0, visible_flit(16'd5003));
    while (bus_busy())
      wait_cycles(1);
    wait_cycles(60);
    expect_counter(CNT_MERGED, 0, "heads held before COMMIT");
    axi_write(ADDR_COMMIT, 32'd1, 4'($urandom));
    while (!model.committed)
      wait_cycles(1);
    start = model.commit_cycle;
    model.resync_timeout();
    while (!rast_valid && cycle - start < 200)
      wait_cycles(1);
    if (cycle - start < 16)
      fail($sformatf("resync %0d cycles after COMMIT, before the timeout of 16", cycle - start));
    wait_cycles(60);
    model.set_status(STATUS_STALL);
    queue_flit(1, visible_flit(16'd5002));
    wait_idle("resync by timeout");
    check_all("after resync by timeout");

    $display("merge_gaps: TIMEOUT of zero waits for four heads");
    set_timeout(0);
    pulse_core_reset(8);
    wait_bus_ready();
    queue_flit(0, visible_flit(16'd7000));
    queue_flit(1, visible_flit(16'd7001));
    queue_flit(2, visible_flit(16'd7002));

    // Wait past 65,535 cycles so that a wait counter that wraps would fire a late resync
    watchdog_cycles = cycle + 80000;
    wait_cycles(66000);
    expect_read(ADDR_STATUS, 32'h1 << STATUS_COMMITTED, "three heads with TIMEOUT of zero");
    queue_flit(3, visible_flit(16'd7003));
    wait_idle("four heads with TIMEOUT of zero");
    check_all("after TIMEOUT of zero");
    run_idle_startup();
    replay_protocol_cases();
  endtask

  // Send 1 before 0 after the bus has been idle for longer than TIMEOUT
  // The timeout counts only cycles with a head present, so both numbers are
  // heads when it expires and the merge resyncs to 0, the older one. The
  // merge waits a cycle for its heads to settle, which a gap of one cycle
  // alone would hide, so the gap also takes 5 and 12 cycles.
  task automatic run_idle_startup();
    int gaps[] = '{1, 5, 12};
    set_timeout(16);
    foreach (gaps[i])
      idle_startup(gaps[i]);
  endtask

  task automatic idle_startup(int gap);
    int start;
    $display("merge_gaps: start-up timeout on an idle bus, record 1 %0d cycles before record 0", gap);
    pulse_core_reset(8);
    wait_bus_ready();
    wait_cycles(100);
    expect_read(ADDR_STATUS, 32'h1 << STATUS_COMMITTED, "idle bus after COMMIT");
    force_flit(1, visible_flit(16'd1));
    start = cycle;
    wait_cycles(gap);
    force_flit(3, visible_flit(16'd0));
    while (bus_busy())
      wait_cycles(1);
    model.resync_timeout();
    while (!rast_valid && cycle - start < 200)
      wait_cycles(1);
    $display("merge_gaps: first result %0d cycles after record 1 was sent", cycle - start);
    if (cycle - start < 16)
      fail($sformatf("idle bus: resync %0d cycles after record 1 arrived, before the timeout of 16", cycle - start));
    wait_idle("start-up timeout on an idle bus");
    expect_counter(CNT_MERGED, 2, "idle bus");
    expect_counter(CNT_STALE, 0, "idle bus");
    expect_counter(CNT_SKIPS, 0, "idle bus");
    expect_read(ADDR_EXPECTED, 32'd2, "idle bus");
    expect_read(ADDR_STATUS, (32'h1 << STATUS_SYNCED) | (32'h1 << STATUS_COMMITTED), "idle bus");
    check_all("after the start-up timeout on an idle bus");
  endtask

  // Restart the merge with EXPECTED at a chosen number and every FIFO empty
  task automatic restart_at(logic [15:0] expected_seq);
    pulse_core_reset(8);
    wait_bus_ready();
    for (int s = 0; s < SOURCES; s++)
      queue_flit(s, visible_flit(expected_seq - 16'(SOURCES - s)));
    wait_idle("restart");
    expect_read(ADDR_EXPECTED, {16'd0, expected_seq}, "restart");
  endtask

  // Replay the counterexamples of the protocol models
  task automatic replay_protocol_cases();
    int sent;
    int credits_before[SOURCES];
    logic [31:0] value;

    $display("merge_gaps: protocol_timeout_no_skip");
    set_timeout(16);
    restart_at(16'd100);
    sent = results_sent;
    queue_flit(1, visible_flit(16'd101));
    wait_cycles(160);
    if (results_sent != sent)
      fail("protocol_timeout_no_skip: a result left while 100 was missing");
    model.set_status(STATUS_STALL);
    check_all("protocol_timeout_no_skip, stalled");
    queue_flit(0, visible_flit(16'd100));
    wait_idle("protocol_timeout_no_skip");
    expect_counter(CNT_SKIPS, 0, "protocol_timeout_no_skip");
    expect_counter(CNT_STALE, 0, "protocol_timeout_no_skip");
    check_all("protocol_timeout_no_skip");

    $display("merge_gaps: protocol_lost_number_stall");
    pulse_core_reset(8);
    wait_bus_ready();
    queue_flit(1, visible_flit(16'd29));
    queue_flit(0, visible_flit(16'd31));
    while (bus_busy())
      wait_cycles(1);
    model.resync_timeout();
    wait_cycles(160);
    model.set_status(STATUS_STALL);
    expect_counter(CNT_SKIPS, 0, "protocol_lost_number_stall, stalled");
    check_all("protocol_lost_number_stall, stalled");
    axi_write(ADDR_COMMAND, 32'd1, 4'($urandom));
    wait_idle("protocol_lost_number_stall");
    expect_counter(CNT_SKIPS, 1, "protocol_lost_number_stall");
    axi_read(ADDR_STATUS, value);
    if (!value[STATUS_SKIPPED] || !value[STATUS_STALL])
      fail($sformatf("protocol_lost_number_stall: STATUS reads %h, expected SKIPPED and STALL", value));
    check_all("protocol_lost_number_stall");

    $display("merge_gaps: protocol_order_across_reset");
    pulse_core_reset(8);
    wait_bus_ready();
    queue_flit(1, visible_flit(16'd101));
    while (bus_busy())
      wait_cycles(1);
    model.resync_timeout();
    wait_idle("protocol_order_across_reset, 101");
    pulse_core_reset(8);
    wait_bus_ready();
    queue_flit(0, visible_flit(16'd100));
    while (bus_busy())
      wait_cycles(1);
    model.resync_timeout();
    wait_idle("protocol_order_across_reset, 100");
    expect_counter(CNT_STALE, 0, "protocol_order_across_reset");
    expect_read(ADDR_STATUS, (32'h1 << STATUS_SYNCED) | (32'h1 << STATUS_COMMITTED), "protocol_order_across_reset");
    check_all("protocol_order_across_reset");

    $display("merge_gaps: protocol_stale_credit");
    set_timeout(0);
    restart_at(16'd10);
    for (int s = 0; s < SOURCES; s++)
      credits_before[s] = model.credits_returned[s];
    queue_flit(1, visible_flit(16'd12));
    wait_cycles(10);
    axi_write(ADDR_COMMAND, 32'd1, 4'($urandom));
    wait_idle("protocol_stale_credit, skip");
    if (model.credits_returned[1] != credits_before[1] + 1)
      fail($sformatf("protocol_stale_credit: %0d credits to source 1 for one record", model.credits_returned[1] - credits_before[1]));
    sent = results_sent;
    queue_flit(0, visible_flit(16'd10));
    wait_cycles(20);
    if (results_sent != sent)
      fail("protocol_stale_credit: the stale record 10 left on rast_data");
    if (model.credits_returned[0] != credits_before[0] + 1)
      fail($sformatf("protocol_stale_credit: %0d credits to source 0 for one stale record", model.credits_returned[0] - credits_before[0]));
    expect_counter(CNT_STALE, 1, "protocol_stale_credit");
    expect_counter(CNT_SKIPS, 1, "protocol_stale_credit");
    expect_status_low(5'b00011, "protocol_stale_credit");
    check_all("protocol_stale_credit");
  endtask

  // Break the sender rule, which the bench must report
  // Two skips of 30,000 move the expected number 60,001 past source 1's
  // last record, whose next number then reads as 5,534 ahead. This run is
  // not in the bench list, since it must fail.
  task automatic run_sequence_alias();
    configure(2'($urandom), 0, 1023, 0, 1023, 256);
    ready_mode = READY_HIGH;
    for (int s = 0; s < SOURCES; s++)
      queue_flit(s, visible_flit(16'(100 + s)));
    wait_idle("sequence_alias, first records");
    for (int jump = 1; jump <= 2; jump++) begin
      queue_flit(0, visible_flit(16'(104 + 30000 * jump + jump - 1)));
      wait_cycles(30);
      axi_write(ADDR_COMMAND, 32'd1, 4'($urandom));
      wait_idle("sequence_alias, skip");
    end
    $display("sequence_alias: source 1 sends 104 with 60106 expected");
    queue_flit(1, visible_flit(16'd104));
    wait_cycles(100);
  endtask

  // Run credit cases
  task automatic run_credits();
    int first;
    int last;
    logic [15:0] expected;
    logic [1:0] die;
    die = 2'($urandom);
    configure(die, 0, 1023, 0, 1023, 256);
    ready_mode = READY_HIGH;
    send_rate = 100;
    next_seq = 16'($urandom);

    $display("credits: one source alone at full rate");
    for (int s = 0; s < SOURCES; s++) begin
      queue_flit(s, visible_flit(next_seq));
      next_seq++;
    end
    for (int i = 0; i < 400; i++) begin
      queue_flit(2, placed_box_flit(next_seq, die, random_range(1, 8), random_range(1, 8), 0));
      next_seq++;
    end
    forget_retires();
    wait_idle("single source");
    first = 50;
    last = 350;
    if (retire_edge.size() < 404)
      fail($sformatf("single source: %0d of 404 triangles retired", retire_edge.size()));
    else if (retire_edge[last] - retire_edge[first] > (last - first) * 105 / 100)
      fail($sformatf("one source alone took %0d cycles for %0d triangles", retire_edge[last] - retire_edge[first], last - first));
    check_all("after single source");

    $display("credits: random sources under back-pressure");
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    queue_traffic(400, 0);
    wait_idle("random sources");
    check_all("after random sources");

    $display("credits: protocol_mc_ready_hold, 16 cycles each way and a core reset of 8");
    pipe_valid.delete();
    pipe_item.delete();
    sender_latency = 16;
    ready_percent = 80;
    queue_traffic(900, 0);
    wait_cycles(200);
    pulse_core_reset(8);
    wait_idle("adapter latency");
    if (last_ready_low_run < 40)
      fail($sformatf("protocol_mc_ready_hold: mc_ready low for %0d cycles up to edge %0d, expected at least 40", last_ready_low_run,
                     last_ready_rise));
    for (int s = 0; s < SOURCES; s++)
      if (sender_credits[s] != CREDITS)
        fail($sformatf("protocol_mc_ready_hold: source %0d holds %0d credits after the drain", s, sender_credits[s]));
    expect_counter(CNT_OVERFLOW, 0, "protocol_mc_ready_hold");
    check_all("after adapter latency");
    pipe_valid.delete();
    pipe_item.delete();
    sender_latency = 0;

    $display("credits: protocol_single_source_rate");
    set_timeout(100);
    pulse_core_reset(8);
    wait_bus_ready();
    ready_mode = READY_HIGH;
    for (int s = 0; s < SOURCES; s++)
      longest_credit_run[s] = 0;
    for (int i = 0; i < FIFO_DEPTH; i++)
      queue_flit(0, placed_box_flit(16'(i), die, 1, 1, 0));
    wait_idle("protocol_single_source_rate");
    if (longest_credit_run[0] < FIFO_DEPTH)
      fail($sformatf("protocol_single_source_rate: longest mc_credit[0] pulse %0d cycles, expected %0d", longest_credit_run[0], FIFO_DEPTH));
    check_all("after protocol_single_source_rate");
    ready_mode = READY_RANDOM;

    // Fill one FIFO with numbers after the expected one. With the other sources empty the merge neither takes nor skips.
    $display("credits: a flit for a full FIFO");
    set_timeout(1000);
    expected = model.expected;
    for (int i = 1; i <= FIFO_DEPTH; i++)
      force_flit(3, visible_flit(expected + 16'(i)));
    while (bus_busy())
      wait_cycles(1);
    wait_cycles(4);
    expect_read(ADDR_COUNTERS + 8'(4 * CNT_OVERFLOW), 32'd0, "full FIFO");
    force_flit(3, visible_flit(expected + 16'd65));
    wait_cycles(4);
    check_counters("after one overflow");

    // Clear OVERFLOW while it is set again
    for (int i = 0; i < 40; i++)
      force_flit(3, visible_flit(expected + 16'(66 + i)));
    wait_cycles(10);
    axi_write(ADDR_STATUS, 32'h1 << STATUS_OVERFLOW, 4'($urandom));
    model.set_status(STATUS_OVERFLOW);
    while (bus_busy())
      wait_cycles(1);
    check_status("OVERFLOW cleared while set again");
    axi_write(ADDR_STATUS, 32'h1 << STATUS_OVERFLOW, 4'($urandom));
    check_status("OVERFLOW cleared");
    queue_flit(0, visible_flit(expected));
    wait_idle("drain after overflow");
    check_all("after overflow");

    $display("credits: flit while mc_ready is low");
    pulse_core_reset(8, 1'b0);
    while (release_cycles < 12)
      wait_cycles(1);
    force_flit(1, visible_flit(expected + 16'd2000));
    wait_bus_ready();
    check_counters("after a dropped flit");
    expect_status_low(5'b01000, "after a dropped flit");
    commit_shadows("after a dropped flit");
    fresh_sources();
    queue_traffic(100, 0);
    wait_idle("after a dropped flit");
    check_all("after a dropped flit");
  endtask

  // Run memory BIST
  task automatic run_mbist();
    int start;
    configure(2'($urandom), 0, 1023, 0, 1023, 256);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    next_seq = 16'($urandom);
    queue_traffic(300, 0);
    wait_cycles(150);

    $display("mbist: mbist_en rises at cycle %0d during traffic", cycle);
    mbist_en = 1'b1;
    start = cycle;
    wait_cycles(6);
    expect_core_zero("during BIST");
    check_working_set("working set during BIST");
    while (!mbist_done && cycle - start < 20000) begin
      if (cycle % 3 == 0)
        force_flit(random_range(0, 3), random_flit(16'($urandom)));
      wait_cycles(1);
    end
    if (!mbist_done)
      fail("mbist_done did not rise in 20000 cycles");
    else if (cycle - start < 6 * FIFO_DEPTH)
      fail($sformatf("mbist_done after %0d cycles, too few for March C- on 64 words", cycle - start));
    $display("mbist: done after %0d cycles", cycle - start);
    wait_cycles(50);
    mbist_en = 1'b0;
    spread_sources();
    wait_cycles(6);
    wait_bus_ready();
    expect_status_committed(1'b0, "after BIST");
    commit_shadows("after BIST");
    queue_traffic(200, 0);
    wait_idle("after BIST");
    check_all("after BIST");

    // Repeat the test on faulty macros
    if (fakeregfile_fault::macros != 16)
      fail($sformatf("%0d SRAM macros in the design, expected 16", fakeregfile_fault::macros));
    run_faulty_mbist(fakeregfile_fault::FAULT_STUCK_0);
    run_faulty_mbist(fakeregfile_fault::FAULT_STUCK_1);
    run_faulty_mbist(fakeregfile_fault::FAULT_COUPLING);

    wait_bus_ready();
    commit_shadows("after faulty BIST");
    queue_traffic(200, 0);
    wait_idle("after faulty BIST");
    check_all("after faulty BIST");
  endtask

  // Run memory BIST with one faulty bit
  task automatic run_faulty_mbist(fakeregfile_fault::kind_t kind);
    int start;
    int fail_cycle;

    // Pick the macro, bit and words
    fakeregfile_fault::macro = random_range(0, 15);
    fakeregfile_fault::bit_index = random_range(0, 63);
    // Keep the aggressor below the faulty word. March C- then finds the
    // coupling only in its last element, read 0 down.
    if (kind == fakeregfile_fault::FAULT_COUPLING) begin
      fakeregfile_fault::aggressor = random_range(0, 62);
      fakeregfile_fault::word = random_range(fakeregfile_fault::aggressor + 1, 63);
    end else begin
      fakeregfile_fault::word = random_range(0, 63);
    end
    fakeregfile_fault::kind = kind;
    mbist_fault = 1'b1;
    $display("mbist: %s in macro %0d, word %0d bit %0d, aggressor %0d", kind.name(), fakeregfile_fault::macro,
             fakeregfile_fault::word, fakeregfile_fault::bit_index, fakeregfile_fault::aggressor);

    // Run the test and wait for the miscompare
    mbist_en = 1'b1;
    start = cycle;
    fail_cycle = -1;
    while (!mbist_done && cycle - start < 20000) begin
      if (cycle % 5 == 0)
        force_flit(random_range(0, 3), random_flit(16'($urandom)));
      wait_cycles(1);
      if (mbist_fail && fail_cycle < 0)
        fail_cycle = cycle;
    end
    if (!mbist_done)
      fail($sformatf("%s: mbist_done did not rise in 20000 cycles", kind.name()));
    if (fail_cycle < 0)
      fail($sformatf("%s: mbist_fail low at mbist_done", kind.name()));
    else
      $display("mbist: mbist_fail after %0d cycles, done after %0d", fail_cycle - start, cycle - start);
    wait_cycles(20);

    // Check that both results clear
    mbist_en = 1'b0;
    wait_cycles(6);
    fakeregfile_fault::kind = fakeregfile_fault::FAULT_NONE;
    mbist_fault = 1'b0;
    if (mbist_done || mbist_fail)
      fail($sformatf("%s: mbist_done %b, mbist_fail %b after mbist_en fell", kind.name(), mbist_done, mbist_fail));
  endtask

  endclass

  initial begin
    int reset_length;
    bench_sequences sequences;
    model = new();
    sequences = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    axi_phase_select = $urandom % 2;
    for (int s = 0; s < SOURCES; s++) begin
      sender_credits[s] = 0;
      credit_run[s] = 0;
      longest_credit_run[s] = 0;
    end
    for (int i = 0; i < 4; i++)
      master_history[i] = 1'b0;
    for (int i = 0; i < 64; i++) begin
      ready_history[i] = 1'b0;
      credit_history[i] = 4'd0;
    end
    $display("tbr_tb: test %s, seed %0d, clk %0.4f ns, AXI phase %0d", test_name, seed, period_ns, axi_phase_select);

    // Reset both domains
    reset_length = test_name == "domain_resets" ? 8 : 12;
    sequences.wait_cycles(reset_length);
    rst_n = 1'b1;
    sequences.release_axi_reset();
    sequences.fresh_sources();
    sequences.wait_bus_ready();
    sender_enable = 1'b1;

    case (test_name)
      "traffic": sequences.run_traffic();
      "backpressure": sequences.run_backpressure();
      "workload": sequences.run_workload();
      "boxes": sequences.run_boxes();
      "core_reset": sequences.run_core_reset();
      "axi_reset": sequences.run_axi_reset();
      "domain_resets": sequences.run_domain_resets();
      "registers": sequences.run_registers();
      "config_commit": sequences.run_config_commit();
      "merge_gaps": sequences.run_merge_gaps();
      "credits": sequences.run_credits();
      "mbist": sequences.run_mbist();
      "sequence_alias": sequences.run_sequence_alias();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    sequences.wait_idle("end of run");
    finish_now();
  end

endmodule
