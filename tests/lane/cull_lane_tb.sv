// Cull lane unit testbench

module cull_lane_tb;

  parameter int TILES = 8;

  localparam int RESULT_BITS = 67 + 8 * TILES;
  localparam int CHUNK_TILES = 8 * TILES;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   tri_valid = 1'b0;
  logic [255:0]           tri_data = '0;
  logic                   tri_ready;
  logic                   res_valid;
  logic [RESULT_BITS-1:0] res_data;
  logic                   res_ready = 1'b0;
  logic [3:0]             scan_out;

  cull_lane #(
    .TILES (TILES)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (4'b0000),
    .scan_out  (scan_out),
    .tri_valid (tri_valid),
    .tri_data  (tri_data),
    .tri_ready (tri_ready),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_ready (res_ready)
  );

  always #5 clk = ~clk;

  // Random source
  longint unsigned random_state;

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % longint'(high - low + 1));
  endfunction

  // Reference model
  logic [RESULT_BITS-1:0] expected [$];
  int                     errors = 0;
  int                     results_seen = 0;
  int                     triangles_sent = 0;
  longint                 tiles_touched = 0;
  longint                 tiles_checked = 0;

  function automatic longint edge_value(logic [255:0] record, int e, int u, int v);
    longint a;
    longint b;
    longint c;
    longint x;
    longint y;
    a = longint'($signed(record[56+66*e +: 18]));
    b = longint'($signed(record[74+66*e +: 18]));
    c = longint'($signed(record[92+66*e +: 30]));
    x = 2 * u + int'(record[54]) + (a >= 0 ? 1 : 0);
    y = 2 * v + int'(record[55]) + (b >= 0 ? 1 : 0);
    return a * x + b * y + c;
  endfunction

  function automatic void expect_record(logic [255:0] record);
    int u0;
    int v0;
    int w;
    int h;
    int count;
    int chunks;
    logic [RESULT_BITS-1:0] result;
    u0 = int'(record[24:16]);
    v0 = int'(record[33:25]);
    w = int'(record[43:34]);
    h = int'(record[53:44]);
    count = w * h;
    chunks = (count + CHUNK_TILES - 1) / CHUNK_TILES;
    for (int k = 0; k < chunks; k++) begin
      result = '0;
      result[53:0] = record[53:0];
      result[65:54] = 12'(k);
      result[66] = k == chunks - 1;
      for (int i = 0; i < CHUNK_TILES; i++) begin
        int n;
        int u;
        int v;
        n = k * CHUNK_TILES + i;
        if (n < count) begin
          u = u0 + n % w;
          v = v0 + n / w;
          result[67+i] = edge_value(record, 0, u, v) >= 0 && edge_value(record, 1, u, v) >= 0 && edge_value(record, 2, u, v) >= 0;
          tiles_touched += longint'(result[67+i]);
          tiles_checked++;
        end
      end
      expected.push_back(result);
    end
  endfunction

  // Record builder
  logic [15:0] next_seq = 16'd0;

  function automatic logic [255:0] make_record(int w, int h);
    logic [255:0] record;
    int u0;
    int v0;
    int cx;
    int cy;
    longint a;
    longint b;
    longint c;
    record = '0;
    u0 = pick(0, 512 - w);
    v0 = pick(0, 512 - h);
    record[15:0] = next_seq;
    record[24:16] = 9'(u0);
    record[33:25] = 9'(v0);
    record[43:34] = 10'(w);
    record[53:44] = 10'(h);
    record[55:54] = 2'(pick(0, 3));
    next_seq = next_seq + 16'd1;
    for (int e = 0; e < 3; e++) begin
      case (pick(0, 5))
        0: a = longint'(pick(-131072, 131071));
        1: a = longint'(pick(-64, 64));
        2: a = 0;
        3: a = -131072;
        default: a = longint'(pick(-4096, 4096));
      endcase
      case (pick(0, 5))
        0: b = longint'(pick(-131072, 131071));
        1: b = longint'(pick(-64, 64));
        2: b = 0;
        3: b = 131071;
        default: b = longint'(pick(-4096, 4096));
      endcase
      // Put most edges through the box so that masks are mixed
      if (pick(0, 3) == 0) begin
        c = longint'(pick(-536870912, 536870911));
      end else begin
        cx = 2 * pick(u0, u0 + w - 1) + pick(0, 1);
        cy = 2 * pick(v0, v0 + h - 1) + pick(0, 1);
        c = -(a * cx + b * cy) + longint'(pick(-8192, 8192));
      end
      record[56+66*e +: 18] = 18'(a);
      record[74+66*e +: 18] = 18'(b);
      record[92+66*e +: 30] = 30'(c);
    end
    return record;
  endfunction

  function automatic logic [255:0] random_record();
    int w;
    int h;
    case (pick(0, 7))
      0: begin
        w = pick(1, CHUNK_TILES);
        h = pick(1, CHUNK_TILES / w);
      end
      1: begin
        w = 1;
        h = pick(1, 300);
      end
      2: begin
        w = pick(1, 512);
        h = 1;
      end
      3: begin
        w = pick(1, TILES - 1);
        h = pick(1, 64);
      end
      4: begin
        w = pick(TILES + 1, 512);
        h = pick(1, 6);
      end
      5: begin
        w = pick(1, 80);
        h = pick(1, 80);
      end
      6: begin
        w = TILES;
        h = pick(1, 40);
      end
      default: begin
        w = pick(1, 2 * TILES);
        h = pick(1, 2 * TILES);
      end
    endcase
    return make_record(w, h);
  endfunction

  function automatic logic [255:0] full_chunk_record(int index);
    int w;
    int h;
    case (index % 8)
      0: begin
        w = TILES;
        h = 8;
      end
      1: begin
        w = 1;
        h = CHUNK_TILES;
      end
      2: begin
        w = CHUNK_TILES;
        h = 1;
      end
      3: begin
        w = 11;
        h = CHUNK_TILES / 11;
      end
      4: begin
        w = 9;
        h = CHUNK_TILES / 9 < 9 ? CHUNK_TILES / 9 : 9;
      end
      5: begin
        w = 3;
        h = CHUNK_TILES / 3;
      end
      6: begin
        w = pick(1, CHUNK_TILES);
        h = CHUNK_TILES / w;
      end
      default: begin
        w = pick(1, CHUNK_TILES);
        h = pick(1, CHUNK_TILES / w);
      end
    endcase
    return make_record(w, h);
  endfunction

  function automatic logic [255:0] exact_chunk_record();
    int w;
    do begin
      w = pick(1, CHUNK_TILES);
    end while (CHUNK_TILES % w != 0 || CHUNK_TILES / w > 512);
    return make_record(w, CHUNK_TILES / w);
  endfunction

  // Cycle counter and output checks
  longint cycle = 0;
  logic   hold_valid = 1'b0;
  logic [RESULT_BITS-1:0] hold_data;
  logic   reset_applied = 1'b0;
  logic   valid_seen = 1'b0;
  longint accept_edge;
  longint rise_edge;
  longint first_result_cycle;
  longint last_result_cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // Record the accepting edge and the edge that raised res_valid
    if (rst_n && tri_valid && tri_ready) begin
      accept_edge <= cycle;
    end
    if (res_valid && !valid_seen) begin
      rise_edge <= cycle - 1;
    end
    valid_seen <= res_valid;

    if (rst_n && hold_valid && (!res_valid || res_data != hold_data)) begin
      $display("ERROR cycle %0d: result withdrawn or changed under back-pressure", cycle);
      errors++;
    end
    hold_valid <= res_valid && !res_ready;
    hold_data <= res_data;

    if (rst_n && res_valid && res_ready) begin
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: unexpected result seq %0d chunk %0d", cycle, res_data[15:0], res_data[65:54]);
        errors++;
      end else begin
        if (res_data !== expected[0]) begin
          if (errors < 10) begin
            $display("ERROR cycle %0d: seq %0d chunk %0d last %0d", cycle, res_data[15:0], res_data[65:54], res_data[66]);
            $display("  got      %h", res_data);
            $display("  expected %h", expected[0]);
          end
          errors++;
        end
        void'(expected.pop_front());
      end
      if (results_seen == 0) begin
        first_result_cycle = cycle;
      end
      last_result_cycle = cycle;
      results_seen++;
    end

    // Synchronous reset acts at the edge after rst_n falls
    reset_applied <= !rst_n;
    if (reset_applied && !rst_n && res_valid) begin
      $display("ERROR cycle %0d: res_valid high in reset", cycle);
      errors++;
    end
  end

  // Ready patterns
  int ready_mode = 0;

  always @(posedge clk) begin
    case (ready_mode)
      0: res_ready <= 1'b1;
      1: res_ready <= pick(0, 1) == 1;
      2: res_ready <= pick(0, 9) == 0;
      3: begin
        if (pick(0, 40) == 0) begin
          res_ready <= !res_ready;
        end
      end
      default: res_ready <= 1'b0;
    endcase
  end

  // Send one record and wait for the handshake
  int stall_cycles = 0;

  task automatic send(logic [255:0] record);
    tri_valid <= 1'b1;
    tri_data <= record;
    @(posedge clk);
    while (!tri_ready) begin
      stall_cycles++;
      @(posedge clk);
    end
    expect_record(record);
    triangles_sent++;
    tri_valid <= 1'b0;
    tri_data <= 256'(next_random());
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (expected.size() != 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (expected.size() != 0) begin
      $display("ERROR: %0d results missing after %0d cycles", expected.size(), limit);
      errors++;
      expected.delete();
    end
  endtask

  task automatic reset_lane(int length);
    rst_n <= 1'b0;
    tri_valid <= 1'b0;
    @(posedge clk);
    repeat (length) begin
      @(posedge clk);
      if (tri_ready) begin
        $display("ERROR cycle %0d: tri_ready high in reset", cycle);
        errors++;
      end
    end
    expected.delete();
    rst_n <= 1'b1;
    @(posedge clk);
  endtask

  // Test sequence
  int          seed;
  int          random_count;
  int          stream_count;
  longint      stream_start;
  longint      stream_cycles;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("count=%d", random_count)) begin
      random_count = 3000;
    end
    stream_count = 200;
    random_state = 64'h9E3779B97F4A7C15 ^ longint'(seed) * 64'hD1B54A32D192ED03;
    void'(next_random());
    $display("cull_lane_tb: TILES %0d, seed %0d", TILES, seed);

    reset_lane(4);

    // Random triangles under random back-pressure
    $display("random: %0d triangles", random_count);
    for (int t = 0; t < random_count; t++) begin
      if (t % 100 == 0) begin
        ready_mode = pick(0, 3);
      end
      send(random_record());
      repeat (pick(0, 12)) @(posedge clk);
    end
    ready_mode = 1;
    drain(400000);
    $display("random: %0d results checked, %0d errors", results_seen, errors);

    // Corner boxes
    $display("corners: full-width rows and the largest box");
    ready_mode = 3;
    send(make_record(512, 3));
    send(make_record(TILES, 1));
    send(make_record(1, 1));
    send(make_record(TILES + 1, 2));
    send(make_record(512, 512));
    send(make_record(2, 1));
    ready_mode = 1;
    drain(200000);
    $display("corners: %0d results checked, %0d errors", results_seen, errors);

    // Latency of an idle lane
    ready_mode = 0;
    repeat (40) @(posedge clk);
    send(make_record(1, 1));
    drain(100);
    $display("latency: res_valid rises %0d edges after the accepting edge for a one-tile box", rise_edge - accept_edge);
    send(make_record(TILES, 8));
    drain(100);
    $display("latency: res_valid rises %0d edges after the accepting edge for %0d tiles", rise_edge - accept_edge, CHUNK_TILES);

    // Reset in mid-traffic
    $display("reset: lane reset with triangles in flight");
    ready_mode = 1;
    for (int t = 0; t < 5; t++) begin
      send(random_record());
    end
    reset_lane(3);
    ready_mode = 0;
    for (int t = 0; t < 20; t++) begin
      send(full_chunk_record(t));
    end
    drain(10000);
    $display("reset: %0d results checked, %0d errors", results_seen, errors);

    // Sustained stream of full boxes
    $display("stream: %0d boxes of exactly %0d tiles, one every 8 cycles", stream_count, CHUNK_TILES);
    ready_mode = 0;
    repeat (4) @(posedge clk);
    results_seen = 0;
    stall_cycles = 0;
    stream_start = cycle;
    for (int t = 0; t < stream_count; t++) begin
      send(exact_chunk_record());
      repeat (7) @(posedge clk);
    end
    drain(10000);
    stream_cycles = last_result_cycle - first_result_cycle + 1;
    $display("stream: %0d input stall cycles in %0d cycles offered", stall_cycles, cycle - stream_start);
    $display("stream: %0d results in %0d cycles from first to last", results_seen, stream_cycles);
    if (results_seen != stream_count || stream_cycles != longint'(8 * stream_count - 7) || stall_cycles != 0) begin
      $display("ERROR: stream did not sustain one triangle per 8 cycles");
      errors++;
    end

    // Sustained stream of mixed boxes
    $display("stream: %0d boxes of at most %0d tiles, one every 8 cycles", stream_count, CHUNK_TILES);
    results_seen = 0;
    stall_cycles = 0;
    stream_start = cycle;
    for (int t = 0; t < stream_count; t++) begin
      send(full_chunk_record(t));
      repeat (7) @(posedge clk);
    end
    drain(10000);
    $display("stream: %0d input stall cycles in %0d cycles offered", stall_cycles, cycle - stream_start);
    if (results_seen != stream_count || stall_cycles != 0) begin
      $display("ERROR: stream did not sustain one triangle per 8 cycles");
      errors++;
    end

    $display("sent %0d triangles, %0d of %0d tiles touched, %0d errors", triangles_sent, tiles_touched, tiles_checked, errors);
    if (tiles_touched == 0 || tiles_touched == tiles_checked) begin
      $display("ERROR: masks were not mixed");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50000000;
    $display("ERROR: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
