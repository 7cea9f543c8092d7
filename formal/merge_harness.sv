// Sequence merge harness

module merge_harness #(
  parameter bit SKIP_COMMAND = 1'b0,
  parameter bit EXTRA_POP    = 1'b0,
  parameter bit SECOND_OWNER = 1'b0
) (
  input logic         send,
  input logic [1:0]   send_source,
  input logic [15:0]  send_seq,
  input logic         hold,
  input logic         skip_request
);

  // Drive the core clock from the solver step
  (* gclk *) logic formal_clock;
  logic clk;

  always @(posedge formal_clock) begin
    clk <= !clk;
  end

  // Reset the FIFOs and the merge in the first cycle only
  logic started_q = 1'b0;
  logic core_rst_n;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  assign core_rst_n = started_q;

  // Pick the stream base, the tracked number, its source and the timeout
  // Each register keeps its free initial value, so every choice is covered.
  logic [15:0] base_q;
  logic [15:0] number_q;
  logic [1:0]  owner_q;
  logic [15:0] timeout_q;

  always_ff @(posedge clk) begin
    base_q    <= base_q;
    number_q  <= number_q;
    owner_q   <= owner_q;
    timeout_q <= timeout_q;
  end

  logic               mc_valid;
  logic [3:0]         mc_credit;
  logic               mc_ready;
  logic [3:0]         fifo_full;
  logic [3:0]         fifo_push;
  logic [255:0]       fifo_data;
  logic [3:0]         fifo_pop;
  logic [3:0]         merge_pop;
  logic [3:0]         head_valid;
  logic [3:0][255:0]  head_data;
  logic [3:0]         next_valid;
  logic [3:0][15:0]   next_seq;
  logic               credit_valid;
  logic [1:0]         credit_source;
  logic               out_valid;
  logic [255:0]       out_data;
  logic               event_merged;
  logic               event_stale;
  logic               synced;
  logic [15:0]        expected;

  // Send only with a credit and while mc_ready is high
  logic [3:0]      live_q = 4'b0000;
  logic [3:0][6:0] credits_q;
  logic [3:0][6:0] available;

  for (genvar s = 0; s < 4; s++) begin : g_sender
    assign available[s] = live_q[s] ? credits_q[s] : 7'd64;

    always_ff @(posedge clk) begin
      live_q[s] <= mc_ready;
      if (mc_ready) begin
        credits_q[s] <= available[s] - 7'(mc_valid && (send_source == 2'(s))) + 7'(mc_credit[s]);
      end
    end
  end

  assign mc_valid = send && mc_ready && (available[send_source] != 7'd0);

  // Keep each source's numbers rising inside one window
  // The window is 32,767 numbers from base_q, so every record lies within
  // the distance that the merge reads as ahead.
  logic [15:0]      offset;
  logic [15:0]      number_offset;
  logic [3:0]       sent_q = 4'b0000;
  logic [3:0][15:0] last_offset_q;
  logic             number_sent_q = 1'b0;

  assign offset        = send_seq - base_q;
  assign number_offset = number_q - base_q;

  always_ff @(posedge clk) begin
    if (mc_valid) begin
      sent_q[send_source]        <= 1'b1;
      last_offset_q[send_source] <= offset;
      if (send_seq == number_q) begin
        number_sent_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mc_valid) begin
      in_window: assume (offset <= 16'd32766);
      rising: assume (!sent_q[send_source] || (offset > last_offset_q[send_source]));
      number_from_owner: assume (SECOND_OWNER || (send_seq != number_q) || (send_source == owner_q));
      owner_sends_number: assume (number_sent_q || (send_source != owner_q) || (offset <= number_offset));
    end
    if (!SKIP_COMMAND) begin
      no_skip: assume (!skip_request);
    end
  end

  // Start the receiver at the end of its mc_ready hold
  // The receiver is not reset and starts in the state that the 33-cycle
  // hold leaves, with mc_ready high, no flit registered and no credit in the
  // pipeline. This keeps the bounded runs short. The hold itself is covered
  // by the credit proofs.
  always_ff @(posedge clk) begin
    if (!started_q) begin
      ready_state: assume (u_receiver.mc_ready_q && (u_receiver.ready_count_q == 6'd33) && u_receiver.flit_ready_q
                           && !u_receiver.flit_valid_q && (u_receiver.mc_credit_q == 4'b0000)
                           && !u_merge.credit_valid_q && (live_q == 4'b0000) && (sent_q == 4'b0000) && !number_sent_q);
    end
  end

  mc_receiver u_receiver (
    .clk            (clk),
    .rst_n          (1'b1),
    .test_mode      (1'b0),
    .mc_valid       (mc_valid),
    .mc_source      (send_source),
    .mc_data        ({240'd0, send_seq}),
    .mc_credit      (mc_credit),
    .mc_ready       (mc_ready),
    .fifo_full      (fifo_full),
    .fifo_push      (fifo_push),
    .fifo_data      (fifo_data),
    .credit_valid   (credit_valid),
    .credit_source  (credit_source),
    .event_received (),
    .event_dropped  (),
    .event_overflow ()
  );

  for (genvar s = 0; s < 4; s++) begin : g_fifo
    record_fifo u_fifo (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .test_mode          (1'b0),
      .push               (fifo_push[s]),
      .push_data          (fifo_data),
      .full               (fifo_full[s]),
      .pop                (fifo_pop[s]),
      .head_valid         (head_valid[s]),
      .head_data          (head_data[s]),
      .next_valid         (next_valid[s]),
      .next_seq           (next_seq[s]),
      .bist_select        (1'b0),
      .bist_write_enable  (1'b0),
      .bist_write_address (6'd0),
      .bist_write_value   (1'b0),
      .bist_read_enable   (1'b0),
      .bist_read_address  (6'd0),
      .bist_expect_value  (1'b0),
      .bist_mismatch      ()
    );
  end

  seq_merge u_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (1'b0),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .next_valid    (next_valid),
    .next_seq      (next_seq),
    .pop           (merge_pop),
    .hold          (hold),
    .timeout       (timeout_q),
    .skip_request  (skip_request),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .credit_valid  (credit_valid),
    .credit_source (credit_source),
    .event_merged  (event_merged),
    .event_stale   (event_stale),
    .event_skip    (),
    .event_stall   (),
    .synced        (synced),
    .expected      (expected)
  );

  // Pop a second record after each pop in the broken copy
  logic [3:0] popped_q;

  always_ff @(posedge clk) begin
    popped_q <= merge_pop;
  end

  assign fifo_pop = merge_pop | (EXTRA_POP ? (popped_q & head_valid & ~merge_pop) : 4'b0000);


  // Follow the tracked number
  // A record leaves the merge when out_valid is high and hold is low. A
  // resync by timeout may pass the number legally, which sets passed.
  logic        leave;
  logic [15:0] leave_offset;
  logic [15:0] stale_seq;
  logic        number_left_q;
  logic        number_passed_q;
  logic        synced_q;

  assign leave        = out_valid && !hold;
  assign leave_offset = out_data[15:0] - base_q;

  always_comb begin
    stale_seq = '0;
    for (int s = 0; s < 4; s++) begin
      stale_seq = stale_seq | (head_data[s][15:0] & {16{merge_pop[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      number_left_q   <= 1'b0;
      number_passed_q <= 1'b0;
      synced_q        <= 1'b0;
    end else begin
      synced_q <= synced;
      if (leave && (out_data[15:0] == number_q)) begin
        number_left_q <= 1'b1;
      end
      if (synced && !synced_q && ((expected - base_q) > number_offset)) begin
        number_passed_q <= 1'b1;
      end
    end
  end

  // Check order, loss and discards around the tracked number
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
`ifdef CHECK_ORDER
      left_in_order: assert (!(leave && number_left_q) || (leave_offset > number_offset));
`endif
`ifdef CHECK_LOSS
      none_lost: assert (!(leave && (leave_offset > number_offset)) || number_left_q || number_passed_q);
`endif
`ifdef CHECK_STALE
      never_stale: assert (!(event_stale && (stale_seq == number_q)) || number_passed_q);
`endif
    end
  end

`ifdef FREE_WORDS
  // Follow the tracked number through its owner's FIFO
  // number_place_q counts the owner's records ahead of the number.
  logic            number_queued_q;
  logic            number_gone_q;
  logic            number_taken_q;
  logic [6:0]      number_place_q;
  logic [3:0][6:0] fifo_count;

  for (genvar s = 0; s < 4; s++) begin : g_count
    assign fifo_count[s] = g_fifo[s].u_fifo.count_q;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      number_queued_q <= 1'b0;
      number_gone_q   <= 1'b0;
      number_taken_q  <= 1'b0;
      number_place_q  <= '0;
    end else if (fifo_push[owner_q] && (fifo_data[15:0] == number_q)) begin
      number_queued_q <= 1'b1;
      number_place_q  <= fifo_count[owner_q] - 7'(fifo_pop[owner_q]);
    end else if (number_queued_q && fifo_pop[owner_q]) begin
      if (number_place_q == 7'd0) begin
        number_queued_q <= 1'b0;
        number_gone_q   <= 1'b1;
        number_taken_q  <= event_merged;
      end else begin
        number_place_q <= number_place_q - 7'd1;
      end
    end
  end

  // Sort the sequence numbers into classes around the tracked number
  localparam logic [2:0] ANY_VALUE = 3'd0;
  localparam logic [2:0] BEFORE    = 3'd1;
  localparam logic [2:0] NUMBER    = 3'd2;
  localparam logic [2:0] AFTER     = 3'd3;
  localparam logic [2:0] OTHER     = 3'd4;

  function automatic logic [2:0] classify(input logic [15:0] value);
    logic [15:0] value_offset;
    value_offset = value - base_q;
    if (value == number_q) begin
      return NUMBER;
    end else if (value_offset > 16'd32766) begin
      return ANY_VALUE;
    end else if (value_offset < number_offset) begin
      return BEFORE;
    end
    return AFTER;
  endfunction

  function automatic logic fits(input logic [15:0] value, input logic [2:0] value_class);
    logic [15:0] value_offset;
    logic        in_range;
    value_offset = value - base_q;
    in_range     = value_offset <= 16'd32766;
    case (value_class)
      BEFORE:  return in_range && (value_offset < number_offset);
      NUMBER:  return value == number_q;
      AFTER:   return in_range && (value_offset > number_offset);
      OTHER:   return in_range && (value != number_q);
      default: return 1'b1;
    endcase
  endfunction

  function automatic logic class_holds(input logic [2:0] word_class, input logic [2:0] place_class);
    case (place_class)
      ANY_VALUE: return 1'b1;
      OTHER:     return (word_class == BEFORE) || (word_class == AFTER);
      default:   return word_class == place_class;
    endcase
  endfunction

  // Give the class that a queue place must hold in each FIFO
  function automatic logic [2:0] place_class(input logic [1:0] source, input logic [6:0] place);
    if (source != owner_q) begin
      return OTHER;
    end else if (number_queued_q) begin
      return (place < number_place_q) ? BEFORE : ((place == number_place_q) ? NUMBER : AFTER);
    end
    return number_gone_q ? AFTER : BEFORE;
  endfunction

  // Model each SRAM word by its class, reading any value of that class
  // The macros keep no data (macro_free.sv). A read at the watched address,
  // which is free, returns a value of the class last written there. A read
  // elsewhere returns a value of the class that the word's place in the queue
  // implies, and watched_word_kept checks that class at the watched address,
  // so it holds at every address.
  for (genvar s = 0; s < 4; s++) begin : g_word
    logic [5:0] watch_address_q;
    logic [2:0] watch_class_q = ANY_VALUE;
    logic [5:0] read_pointer;
    logic [6:0] stored;
    logic [6:0] slots;
    logic [5:0] read_address;
    logic [5:0] read_distance;
    logic [5:0] watch_distance;
    logic [2:0] read_class;
    logic [2:0] read_class_q;
    logic [2:0] watch_place_class;

    assign read_pointer   = g_fifo[s].u_fifo.read_pointer_q;
    assign stored         = g_fifo[s].u_fifo.stored_q;
    assign slots          = 7'(g_fifo[s].u_fifo.slot0_valid_q) + 7'(g_fifo[s].u_fifo.slot1_valid_q)
                          + 7'(g_fifo[s].u_fifo.pending_q);
    assign read_address   = g_fifo[s].u_fifo.u_sram_0.u_macro.raddr_in;
    assign read_distance  = read_address - read_pointer;
    assign watch_distance = watch_address_q - read_pointer;

    assign watch_place_class = (7'(watch_distance) < stored) ? place_class(2'(s), slots + 7'(watch_distance)) : ANY_VALUE;

    always_comb begin
      if (read_address == watch_address_q) begin
        read_class = watch_class_q;
      end else if (7'(read_distance) < stored) begin
        read_class = place_class(2'(s), slots + 7'(read_distance));
      end else begin
        read_class = ANY_VALUE;
      end
    end

    always_ff @(posedge clk) begin
      watch_address_q <= watch_address_q;
      if (g_fifo[s].u_fifo.u_sram_0.u_macro.wen_in && (g_fifo[s].u_fifo.u_sram_0.u_macro.waddr_in == watch_address_q)) begin
        watch_class_q <= classify(g_fifo[s].u_fifo.u_sram_0.u_macro.wdata_in[15:0]);
      end
    end

    // Hold the class of the last read beside the macro's read register
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        read_class_q <= ANY_VALUE;
      end else if (g_fifo[s].u_fifo.u_sram_0.u_macro.ren_in) begin
        read_class_q <= read_class;
      end
    end

    always_ff @(posedge clk) begin
      if (core_rst_n) begin
        word_in_class: assume (fits(g_fifo[s].u_fifo.u_sram_0.u_macro.rdata_out[15:0], read_class_q));
        watched_word_kept: assert (class_holds(watch_class_q, watch_place_class));
      end
    end
  end
`endif

`ifdef HELPERS
  // Tie the queues, the credits and the merge to the tracked number
  // Each of these is proven in its own task of merge.sby.
  logic        passed;
  logic        number_flying;
  logic [15:0] expected_offset;

  assign expected_offset = expected - base_q;
  assign passed          = number_passed_q || (synced && !synced_q && (expected_offset > number_offset));
  assign number_flying   = number_sent_q && !number_queued_q && !number_gone_q;

  for (genvar s = 0; s < 4; s++) begin : g_helper
    logic        flight;
    logic [2:0]  flight_class;
    logic [7:0]  pipe_credits;
    logic [6:0]  fifo_parts;
    logic [5:0]  fifo_span;
    logic [6:0]  read_place;
    logic [15:0] head_distance;

    assign flight        = u_receiver.flit_valid_q && (u_receiver.flit_source_q == 2'(s));
    assign flight_class  = (owner_q != 2'(s)) ? OTHER : (!number_sent_q ? BEFORE : (number_flying ? NUMBER : AFTER));
    assign pipe_credits  = 8'(u_merge.credit_valid_q && (u_merge.credit_source_q == 2'(s))) + 8'(mc_credit[s]);
    assign fifo_parts    = g_fifo[s].u_fifo.stored_q + 7'(g_fifo[s].u_fifo.pending_q)
                         + 7'(g_fifo[s].u_fifo.slot0_valid_q) + 7'(g_fifo[s].u_fifo.slot1_valid_q);
    assign fifo_span     = g_fifo[s].u_fifo.write_pointer_q - g_fifo[s].u_fifo.read_pointer_q;
    assign read_place    = 7'(g_fifo[s].u_fifo.slot0_valid_q) + 7'(g_fifo[s].u_fifo.slot1_valid_q);
    assign head_distance = expected - head_data[s][15:0];

    always_ff @(posedge clk) begin
      if (core_rst_n) begin
        count_splits: assert ((fifo_count[s] == fifo_parts) && (fifo_count[s] <= 7'd64));
        stored_in_span: assert ((g_fifo[s].u_fifo.stored_q <= 7'd64) && (fifo_span == g_fifo[s].u_fifo.stored_q[5:0]));
        head_before_next: assert (!g_fifo[s].u_fifo.slot1_valid_q || g_fifo[s].u_fifo.slot0_valid_q);
        credits_conserved: assert ((8'(credits_q[s]) + 8'(flight) + 8'(fifo_count[s]) + pipe_credits) == 8'd64);
        sent_in_window: assert (!sent_q[s] || (last_offset_q[s] <= 16'd32766));
        flight_in_class: assert (!flight || fits(u_receiver.flit_data_q[15:0], flight_class));
        head_in_class: assert (!g_fifo[s].u_fifo.slot0_valid_q || fits(g_fifo[s].u_fifo.slot0_q[15:0], place_class(2'(s), 7'd0)));
        next_in_class: assert (!g_fifo[s].u_fifo.slot1_valid_q || fits(g_fifo[s].u_fifo.slot1_q[15:0], place_class(2'(s), 7'd1)));
        read_in_class: assert (!g_fifo[s].u_fifo.pending_q || fits(g_fifo[s].u_fifo.read_data[15:0], place_class(2'(s), read_place)));
        compare_has_head: assert (!u_merge.compare_valid_q[s] || head_valid[s]);
        compare_matches: assert (!u_merge.compare_valid_q[s] || (u_merge.match_q[s] == (head_data[s][15:0] == expected)));
        settled_behind: assert (!u_merge.settled || !head_valid[s]
                                || (u_merge.behind_q[s] == ((head_distance != 16'd0) && !head_distance[15])));
        settled_key: assert (!u_merge.settled || !synced || !head_valid[s]
                             || (u_merge.key_q[s] == 16'(head_data[s][15:0] - expected)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      ready_kept: assert (u_receiver.mc_ready_q && u_receiver.flit_ready_q && (u_receiver.ready_count_q == 6'd33)
                          && (live_q == 4'b1111));
      skip_idle: assert (SKIP_COMMAND || !u_merge.skip_pending_q);
      settled_compared: assert (!u_merge.settled || (u_merge.compare_valid_q == head_valid));
      successor_kept: assert ((u_merge.compare_valid_q == 4'b0000) || (u_merge.expected_plus_q == expected + 16'd1));
      expected_in_window: assert (!synced || (expected_offset <= 16'd32767));
      synced_follows: assert ((!synced_q || synced) && (!number_passed_q || synced_q));
      number_sent_kept: assert (number_sent_q == (sent_q[owner_q] && (last_offset_q[owner_q] >= number_offset)));
      number_in_window: assert (!number_sent_q || (number_offset <= 16'd32766));
      number_in_flight: assert (!number_flying || (u_receiver.flit_valid_q && (u_receiver.flit_source_q == owner_q)
                                                   && (u_receiver.flit_data_q[15:0] == number_q)));
      number_queued: assert (!number_queued_q || (number_sent_q && !number_gone_q && (number_place_q < fifo_count[owner_q])));
      gone_after_send: assert (!number_gone_q || number_sent_q);
      taken_gone: assert (!number_taken_q || number_gone_q);
      gone_by_take: assert (!number_gone_q || number_taken_q || passed);
      expected_before_number: assert (!synced || number_taken_q || passed || (expected_offset <= number_offset));
      expected_after_number: assert (!number_taken_q || (synced && (expected_offset > number_offset)));
      passed_kept: assert (!passed || (expected_offset > number_offset));
      output_behind: assert (!out_valid || (synced && (leave_offset < expected_offset)));
      output_holds_number: assert (!number_taken_q || number_left_q || (out_valid && (out_data[15:0] == number_q)));
      output_is_taken: assert (!out_valid || (out_data[15:0] != number_q) || number_taken_q);
      left_after_take: assert (!number_left_q || number_taken_q);
      output_after_number: assert (!number_left_q || !out_valid || (leave_offset > number_offset));
    end
  end

  // Split the arithmetic of a take and a skip into small steps
  // A lemma is proven from the invariants above in the same cycle, and the
  // invariants use the lemmas one cycle late. One query over the whole chain
  // of 16-bit comparisons does not finish in yices.
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      take_in_window: assert (!u_merge.take || (expected_offset <= 16'd32766));
      take_of_number: assert (!u_merge.take || (expected_offset != number_offset)
                              || (number_queued_q && (number_place_q == 7'd0) && merge_pop[owner_q]));
      oldest_least: assert (!u_merge.skip || ((u_merge.key_q[u_merge.oldest] <= u_merge.key_q[0])
                                              && (u_merge.key_q[u_merge.oldest] <= u_merge.key_q[1])
                                              && (u_merge.key_q[u_merge.oldest] <= u_merge.key_q[2])
                                              && (u_merge.key_q[u_merge.oldest] <= u_merge.key_q[3])));
      oldest_before_owner: assert (!u_merge.skip
                                   || (16'(u_merge.jump_target - base_q) <= 16'(head_data[owner_q][15:0] - base_q)));
      skip_before_number: assert (!u_merge.skip || number_taken_q || passed
                                  || (16'(u_merge.jump_target - base_q) <= number_offset));
    end
  end
`endif

endmodule
