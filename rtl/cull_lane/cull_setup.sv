// Lane triangle setup

module cull_setup #(
  parameter int TILES = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  // Record at the head of the input queue
  input  logic                in_valid,
  input  logic [253:0]        in_data,
  output logic                in_pop,

  // Triangle to the start chains
  output logic                out_valid,
  input  logic                out_take,
  output logic [53:0]         out_header,
  output logic [18:0]         out_count,
  output logic [4:0]          out_stay_shift,
  output logic [9:0]          out_wrap_limit,
  output logic signed [31:0]  out_base [3],
  output logic signed [31:0]  out_base_next [3],
  output logic signed [31:0]  out_stay [3],
  output logic signed [31:0]  out_wrap [3],
  output logic signed [31:0]  out_chain_stay [3],
  output logic signed [31:0]  out_chain_wrap [3]
);

  localparam logic [2:0] LAST_STEP = 3'd6;

  // Record fields
  logic [8:0] u0;
  logic [8:0] v0;
  logic [9:0] width;
  logic [9:0] height;
  logic [1:0] die;
  logic       single_column;
  logic       two_columns;

  assign u0 = in_data[24:16];
  assign v0 = in_data[33:25];
  assign width = in_data[43:34];
  assign height = in_data[53:44];
  assign die = in_data[55:54];
  assign single_column = width == 10'd1;
  assign two_columns = width == 10'd2;

  // Split a step of TILES tiles into rows and columns
  logic [4:0] rows;
  logic [4:0] columns;

  always_comb begin
    rows = 5'd0;
    columns = 5'(TILES);
    for (int k = 1; k <= TILES; k++) begin
      if (width == 10'(k)) begin
        rows = 5'(TILES / k);
        columns = 5'(TILES % k);
      end
    end
  end

  // Step through the products, one per cycle
  logic [2:0] step;

  assign out_valid = in_valid && step == LAST_STEP;
  assign in_pop = out_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 3'd0;
    end else if (out_take) begin
      step <= 3'd0;
    end else if (in_valid && step != LAST_STEP) begin
      step <= step + 3'd1;
    end
  end

  assign out_header = in_data[53:0];
  assign out_stay_shift = columns;
  assign out_wrap_limit = width - 10'(columns);

  for (genvar e = 0; e < 3; e++) begin : g_edge
    logic signed [17:0] a;
    logic signed [17:0] b;
    logic signed [29:0] c;
    logic signed [17:0] left;
    logic signed [11:0] right;
    logic signed [29:0] product;
    logic signed [31:0] sum;
    logic signed [31:0] row_step;
    logic signed [31:0] shifts;

    assign a = in_data[56+66*e +: 18];
    assign b = in_data[74+66*e +: 18];
    assign c = in_data[92+66*e +: 30];

    // Pick the multiplier operands
    always_comb begin
      left = a;
      right = 12'sd0;
      case (step)
        3'd0: right = $signed({1'b0, u0, die[0]}) + 12'sd1 - 12'(a[17]);
        3'd1: begin
          left = b;
          right = $signed({1'b0, v0, die[1]}) + 12'sd1 - 12'(b[17]);
        end
        3'd2: right = -$signed({2'b00, width});
        3'd3: right = $signed({7'd0, columns});
        3'd4: begin
          left = b;
          right = $signed({7'd0, rows});
        end
        3'd5: begin
          left = $signed({8'd0, width});
          right = $signed({2'b00, height});
        end
        default: right = 12'sd0;
      endcase
    end

    // Share three adders between the accumulate steps and the final step
    logic signed [31:0] sum_total;
    logic signed [31:0] row_total;
    logic signed [31:0] shift_total;
    logic               final_step;

    assign final_step = step == LAST_STEP;
    assign sum_total = (step == 3'd1 ? 32'(c) : sum) + (final_step ? (single_column ? 32'(b) <<< 1 : 32'(a) <<< 1) : 32'(product));
    assign row_total = (final_step ? 32'(a) <<< 2 : 32'(b) <<< 1) + (final_step ? row_step : 32'(product) <<< 1);
    assign shift_total = (step == 3'd4 ? 32'sd0 : shifts) + (final_step ? row_step : 32'(product) <<< 1);

    always_ff @(posedge clk) begin
      if (in_valid && !final_step) begin
        product <= left * right;
        if (step == 3'd1 || step == 3'd2) begin
          sum <= sum_total;
        end
        if (step == 3'd3) begin
          row_step <= row_total;
        end
        if (step == 3'd4 || step == 3'd5) begin
          shifts <= shift_total;
        end
      end
    end

    assign out_base[e] = sum;
    assign out_base_next[e] = sum_total;
    assign out_stay[e] = shifts;
    assign out_wrap[e] = shift_total;
    assign out_chain_stay[e] = single_column ? 32'(b) <<< 2 : two_columns ? 32'(b) <<< 1 : 32'(a) <<< 2;
    assign out_chain_wrap[e] = row_total;
  end

  assign out_count = 19'(g_edge[0].product);

endmodule
