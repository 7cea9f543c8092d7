// Tile filter

module tile_filter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         hold,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [1:0]   work_die,
  input  logic [9:0]   work_scissor_x0,
  input  logic [9:0]   work_scissor_x1,
  input  logic [9:0]   work_scissor_y0,
  input  logic [9:0]   work_scissor_y1,
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic         event_culled
);

  logic                unused_reserved;
  logic [9:0]          box_x0;
  logic [9:0]          box_y0;
  logic [9:0]          box_x1;
  logic [9:0]          box_y1;

  logic                clip_valid_q;
  logic [15:0]         clip_seq_q;
  logic [197:0]        clip_edges_q;
  logic [1:0]          clip_die_q;
  logic [9:0]          clip_x0_q;
  logic [9:0]          clip_x1_q;
  logic [9:0]          clip_y0_q;
  logic [9:0]          clip_y1_q;

  logic signed [10:0]  first_column;
  logic signed [10:0]  last_column;
  logic signed [10:0]  first_row;
  logic signed [10:0]  last_row;
  logic                first_column_step;
  logic                last_column_step;
  logic                first_row_step;
  logic                last_row_step;
  logic [9:0]          columns;
  logic [9:0]          rows;
  logic                culled;

  logic                clip_clk;
  logic                record_clk;
  logic                record_valid_q;
  logic [255:0]        record_q;

  assign unused_reserved = ^in_data[255:254];

  assign box_x0 = in_data[25:16];
  assign box_y0 = in_data[35:26];
  assign box_x1 = in_data[45:36];
  assign box_y1 = in_data[55:46];

  // Clip to the working scissor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clip_valid_q <= 1'b0;
    end else if (!hold) begin
      clip_valid_q <= in_valid;
    end
  end

  clock_gate u_clip_gate (
    .clk         (clk),
    .enable      (!hold && in_valid),
    .test_enable (test_mode),
    .gated_clk   (clip_clk)
  );

  always_ff @(posedge clip_clk) begin
    clip_seq_q   <= in_data[15:0];
    clip_edges_q <= in_data[253:56];
    clip_die_q   <= work_die;
    clip_x0_q    <= (box_x0 > work_scissor_x0) ? box_x0 : work_scissor_x0;
    clip_x1_q    <= (box_x1 < work_scissor_x1) ? box_x1 : work_scissor_x1;
    clip_y0_q    <= (box_y0 > work_scissor_y0) ? box_y0 : work_scissor_y0;
    clip_y1_q    <= (box_y1 < work_scissor_y1) ? box_y1 : work_scissor_y1;
  end

  // Find the owned columns and rows
  assign first_column_step = clip_x0_q[0] & ~clip_die_q[0];
  assign last_column_step  = ~clip_x1_q[0] & clip_die_q[0];
  assign first_row_step    = clip_y0_q[0] & ~clip_die_q[1];
  assign last_row_step     = ~clip_y1_q[0] & clip_die_q[1];

  assign first_column = 11'(clip_x0_q[9:1]) + 11'(first_column_step);
  assign last_column  = 11'(clip_x1_q[9:1]) - 11'(last_column_step);
  assign first_row    = 11'(clip_y0_q[9:1]) + 11'(first_row_step);
  assign last_row     = 11'(clip_y1_q[9:1]) - 11'(last_row_step);

  assign columns = 10'(last_column - first_column + 11'sd1);
  assign rows    = 10'(last_row - first_row + 11'sd1);
  assign culled  = (first_column > last_column) || (first_row > last_row);

  // Build the lane record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid_q <= 1'b0;
    end else if (!hold) begin
      record_valid_q <= clip_valid_q && !culled;
    end
  end

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (!hold && clip_valid_q && !culled),
    .test_enable (test_mode),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_q[15:0]    <= clip_seq_q;
    record_q[24:16]   <= first_column[8:0];
    record_q[33:25]   <= first_row[8:0];
    record_q[43:34]   <= columns;
    record_q[53:44]   <= rows;
    record_q[55:54]   <= clip_die_q;
    record_q[253:56]  <= clip_edges_q;
    record_q[255:254] <= 2'b00;
  end

  assign out_valid    = record_valid_q;
  assign out_data     = record_q;
  assign event_culled = !hold && clip_valid_q && culled;

endmodule
