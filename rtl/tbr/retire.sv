// Result retire

module retire #(
  parameter int RESULT_BITS = 195
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic [7:0]                  res_valid,
  input  logic [7:0][RESULT_BITS-1:0] res_data,
  output logic [7:0]                  res_ready,
  output logic                        rast_valid,
  output logic [255:0]                rast_data,
  input  logic                        rast_ready,
  output logic                        event_result,
  output logic                        event_retired
);

  localparam int LAST_BIT = 66;

  logic [7:0]                   token_q;
  logic [7:0]                   token_next;
  logic [7:0]                   res_ready_q;
  logic [7:0]                   capture;
  logic [7:0]                   last_bits;
  logic                         capture_last;

  logic [3:0]                   tail_q;
  logic [3:0]                   tail_after;
  logic [3:0]                   tail_next;
  logic [3:0]                   hold_count;

  logic [7:0]                   held_q;
  logic [7:0]                   held_next;
  logic [7:0][3:0]              delay_q;
  logic [7:0][3:0]              delay_next;
  logic [7:0]                   delay_zero_next;
  logic [7:0]                   leaving_next;
  logic                         skid_valid_next;
  logic [7:0][RESULT_BITS-1:0]  held_data;
  logic [7:0]                   held_clk;
  logic [7:0]                   move_out;
  logic [3:0]                   column_capture;
  logic [3:0]                   column_move;

  logic [3:0]                   stage_valid_q;
  logic [3:0][RESULT_BITS-1:0]  stage_data_q;
  logic                         advance;

  logic                         out_valid_q;
  logic [RESULT_BITS-1:0]       out_data_q;
  logic                         skid_valid_q;
  logic [RESULT_BITS-1:0]       skid_data_q;
  logic                         out_open;
  logic                         in_fire;
  logic [3:0]                   stage_load;
  logic [3:0]                   stage_clk;
  logic                         out_load;
  logic                         skid_load;
  logic                         out_clk;
  logic                         skid_clk;

  // Follow dispatch order, one lane per triangle
  for (genvar lane = 0; lane < 8; lane++) begin : g_last
    assign last_bits[lane] = res_data[lane][LAST_BIT];
  end

  assign capture      = res_valid & res_ready_q;
  assign capture_last = |(capture & last_bits);
  assign token_next   = capture_last ? {token_q[6:0], token_q[7]} : token_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_q <= 8'h01;
    end else begin
      token_q <= token_next;
    end
  end

  // Offer ready to a lane whose holding register will be free
  //
  // A held result that moves east at the next edge frees its register at that
  // same edge, so the lane may send again then. Without this a lane could send
  // only every second cycle, and a triangle of several results left gaps.
  assign skid_valid_next = out_open ? 1'b0 : (in_fire | skid_valid_q);
  assign leaving_next    = held_next & delay_zero_next & {8{~skid_valid_next}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_ready_q <= 8'h00;
    end else begin
      res_ready_q <= token_next & (~held_next | leaving_next);
    end
  end

  // Give every result the next free exit slot
  //
  // A result from column c needs 3 - c chain moves to reach the east stage, so
  // it waits beside its lane until its slot comes. Results then leave in capture
  // order and a lane 0 result can follow a lane 7 result without a gap. Delays
  // count chain moves, so a stalled output shifts every slot alike.
  assign tail_after = (advance && (tail_q != 4'd0)) ? (tail_q - 4'd1) : tail_q;

  always_comb begin
    hold_count = 4'd0;
    tail_next  = tail_after;
    for (int column = 0; column < 4; column++) begin
      if (column_capture[column]) begin
        hold_count = ((tail_after + 4'(column)) > 4'd3) ? (tail_after + 4'(column) - 4'd3) : 4'd0;
        tail_next  = hold_count + 4'd4 - 4'(column);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_q <= 4'd0;
    end else begin
      tail_q <= tail_next;
    end
  end

  // Hold each captured result beside its lane
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      move_out[lane] = advance && held_q[lane] && (delay_q[lane] == 4'd0);
    end
    for (int column = 0; column < 4; column++) begin
      column_capture[column] = capture[2 * column] | capture[2 * column + 1];
      column_move[column]    = move_out[2 * column] | move_out[2 * column + 1];
    end
  end

  assign held_next = (held_q & ~move_out) | capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= 8'h00;
    end else begin
      held_q <= held_next;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (capture[lane]) begin
        delay_next[lane] = hold_count;
      end else if (advance && (delay_q[lane] != 4'd0)) begin
        delay_next[lane] = delay_q[lane] - 4'd1;
      end else begin
        delay_next[lane] = delay_q[lane];
      end
      delay_zero_next[lane] = delay_next[lane] == 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    delay_q <= delay_next;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [RESULT_BITS-1:0] data_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (capture[lane]),
      .test_enable (test_mode),
      .gated_clk   (held_clk[lane])
    );

    always_ff @(posedge held_clk[lane]) begin
      data_q <= res_data[lane];
    end

    assign held_data[lane] = data_q;
  end

  // Pass results east
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 4'b0000;
    end else if (advance) begin
      stage_valid_q <= column_move | {stage_valid_q[2:0], 1'b0};
    end
  end

  assign stage_load = {4{advance}} & (column_move | {stage_valid_q[2:0], 1'b0});

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic [RESULT_BITS-1:0] data_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[column]),
      .test_enable (test_mode),
      .gated_clk   (stage_clk[column])
    );

    if (column == 0) begin : g_first
      always_ff @(posedge stage_clk[column]) begin
        data_q <= move_out[1] ? held_data[1] : held_data[0];
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[column]) begin
        if (move_out[2 * column]) begin
          data_q <= held_data[2 * column];
        end else if (move_out[2 * column + 1]) begin
          data_q <= held_data[2 * column + 1];
        end else begin
          data_q <= stage_data_q[column - 1];
        end
      end
    end

    assign stage_data_q[column] = data_q;
  end

  // Drive the output with a skid buffer behind it
  assign advance  = ~skid_valid_q;
  assign in_fire  = advance & stage_valid_q[3];
  assign out_open = rast_ready | ~out_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (out_open) begin
      out_valid_q  <= skid_valid_q | in_fire;
      skid_valid_q <= 1'b0;
    end else if (in_fire) begin
      skid_valid_q <= 1'b1;
    end
  end

  assign out_load  = out_open & (skid_valid_q | in_fire);
  assign skid_load = ~out_open & in_fire;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_mode),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= skid_valid_q ? skid_data_q : stage_data_q[3];
  end

  always_ff @(posedge skid_clk) begin
    skid_data_q <= stage_data_q[3];
  end

  assign res_ready     = res_ready_q;
  assign rast_valid    = out_valid_q;
  assign rast_data     = {{(256 - RESULT_BITS){1'b0}}, out_data_q};
  assign event_result  = out_valid_q & rast_ready;
  assign event_retired = out_valid_q & rast_ready & out_data_q[LAST_BIT];

  // Check the capture and slot rules
  always_ff @(posedge clk) begin
    if (rst_n) begin
      one_lane_ready: assert ((res_ready_q & (res_ready_q - 8'd1)) == 8'h00);
      slot_free: assert (!advance || ((column_move & {stage_valid_q[2:0], 1'b0}) == 4'b0000));
      one_move_per_column: assert ((move_out & (move_out >> 1) & 8'h55) == 8'h00);
      tail_bounded: assert (tail_q <= 4'd12);
    end
  end

endmodule
