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
  output logic [2:0][32:0]    out_base,
  output logic [2:0][32:0]    out_base_next,
  output logic [2:0][31:0]    out_stay,
  output logic [2:0][32:0]    out_wrap,
  output logic [2:0][31:0]    out_chain_stay,
  output logic [2:0][31:0]    out_chain_wrap
);

  localparam logic [2:0] LAST_STEP = 3'd7;

  // Booth radix-4 partial product, with the negation carry in the top bit
  function automatic logic [32:0] booth(logic [2:0] window, logic [31:0] multiplicand);
    logic        one;
    logic        two;
    logic [31:0] magnitude;
    one = window[1] ^ window[0];
    two = (window == 3'b100) || (window == 3'b011);
    magnitude = one ? multiplicand : (two ? multiplicand << 1 : 32'd0);
    return {window[2], window[2] ? ~magnitude : magnitude};
  endfunction

  // Carry-save add of three words, carry word in the top half
  function automatic logic [63:0] csa(logic [31:0] x, logic [31:0] y, logic [31:0] z);
    return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  // Add two words in two 16-bit halves, leaving the carry between them pending
  function automatic logic [32:0] split_add(logic [31:0] x, logic [31:0] y);
    logic [16:0] low;
    logic [15:0] high;
    low = {1'b0, x[15:0]} + {1'b0, y[15:0]};
    high = x[31:16] + y[31:16];
    return {high, low};
  endfunction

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

  // Count the steps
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

  // Form the multipliers
  logic [11:0] first_column_plus;
  logic [11:0] first_row_plus;
  logic [4:0]  columns_q;
  logic [4:0]  rows_q;
  logic [11:0] negative_width;
  logic [9:0]  wrap_limit;

  always_ff @(posedge clk) begin
    if (step == 3'd0) begin
      first_column_plus <= 12'({u0, die[0]}) + 12'd1;
      first_row_plus <= 12'({v0, die[1]}) + 12'd1;
      columns_q <= columns;
      rows_q <= rows;
      negative_width <= -12'(width);
    end
    if (step == 3'd1) begin
      wrap_limit <= width - 10'(columns_q);
    end
  end

  assign out_header = in_data[53:0];
  assign out_stay_shift = columns_q;
  assign out_wrap_limit = wrap_limit;

  // Pick the Booth windows of one Horner step, two digits at a time
  function automatic logic [4:0] window(logic [11:0] multiplier, logic [2:0] at);
    logic [12:0] padded;
    padded = {multiplier, 1'b0};
    case (at)
      3'd1: return padded[12:8];
      3'd2: return padded[8:4];
      default: return padded[4:0];
    endcase
  endfunction

  // Pick the Booth window of a split count, one digit at a time
  function automatic logic [2:0] small_window(logic [4:0] multiplier, logic [2:0] at);
    logic [6:0] padded;
    padded = {1'b0, multiplier, 1'b0};
    case (at)
      3'd1: return padded[6:4];
      3'd2: return padded[4:2];
      default: return padded[2:0];
    endcase
  endfunction

  logic horner;
  logic horner_last;

  assign horner = step == 3'd1 || step == 3'd2 || step == 3'd3;
  assign horner_last = step == 3'd3;

  // Multiply the tile count
  logic [19:0] count_sum;
  logic [19:0] count_carry;
  logic [4:0]  count_digits;
  logic [32:0] count_high;
  logic [32:0] count_low;
  logic [63:0] count_first;
  logic [63:0] count_second;
  logic        unused_count;
  logic [10:0] count_lower;
  logic [9:0]  count_upper;

  assign count_digits = window(12'(width), step);
  assign count_high = booth(count_digits[4:2], 32'(height));
  assign count_low = booth(count_digits[2:0], 32'(height));
  assign count_first = csa({12'd0, count_sum[15:0], 1'b0, count_high[32], 1'b0, count_low[32]}, {12'd0, count_carry[15:0], 4'd0}, count_high[31:0] << 2);
  assign count_second = csa(count_first[31:0], count_first[63:32], count_low[31:0]);
  assign unused_count = ^{count_second[63:52], count_second[31:20]};
  assign count_lower = {1'b0, count_sum[9:0]} + {1'b0, count_carry[9:0]};
  assign count_upper = count_sum[19:10] + 10'(count_carry[0]);

  always_ff @(posedge clk) begin
    if (step == 3'd0) begin
      count_sum <= '0;
      count_carry <= '0;
    end else if (horner) begin
      count_sum <= count_second[19:0];
      count_carry <= count_second[51:32];
    end else if (step == 3'd4) begin
      count_sum <= {count_sum[19:10] + count_carry[19:10], count_lower[9:0]};
      count_carry[0] <= count_lower[10];
    end else if (step == 3'd5) begin
      count_sum[19:10] <= count_upper;
    end
  end

  assign out_count = count_sum[18:0];

  for (genvar e = 0; e < 3; e++) begin : g_edge
    logic signed [17:0] a;
    logic signed [17:0] b;
    logic signed [29:0] c;
    logic [31:0]        a_word;
    logic [31:0]        b_word;
    logic [11:0]        column_multiplier;
    logic [11:0]        row_multiplier;
    logic [31:0]        first_step;

    assign a = in_data[56+66*e +: 18];
    assign b = in_data[74+66*e +: 18];
    assign c = in_data[92+66*e +: 30];
    assign a_word = 32'(a);
    assign b_word = 32'(b);

    // Evaluate each edge at the corner its signs pick
    assign column_multiplier = a[17] ? 12'({u0, die[0]}) : first_column_plus;
    assign row_multiplier = b[17] ? 12'({v0, die[1]}) : first_row_plus;
    assign first_step = single_column ? b_word << 1 : a_word << 1;

    // Base edge value, a(X0 + sa) + b(Y0 + sb) + c
    logic [31:0] base_sum;
    logic [31:0] base_carry;
    logic        base_pending;
    logic        next_pending;
    logic [4:0]  base_a_digits;
    logic [4:0]  base_b_digits;
    logic [32:0] base_a_high;
    logic [32:0] base_a_low;
    logic [32:0] base_b_high;
    logic [32:0] base_b_low;
    logic [63:0] base_first;
    logic [63:0] base_second;
    logic [63:0] base_third;
    logic [63:0] base_fourth;
    logic [63:0] base_fifth;
    logic [32:0] base_split;
    logic [16:0] next_lower;
    logic [15:0] next_upper;

    assign base_a_digits = window(column_multiplier, step);
    assign base_b_digits = window(row_multiplier, step);
    assign base_a_high = booth(base_a_digits[4:2], a_word);
    assign base_a_low = booth(base_a_digits[2:0], a_word);
    assign base_b_high = booth(base_b_digits[4:2], b_word);
    assign base_b_low = booth(base_b_digits[2:0], b_word);
    assign base_first = csa({base_sum[27:0], 1'b0, base_a_high[32], 1'b0, base_a_low[32]}, {base_carry[27:0], 1'b0, base_b_high[32], 1'b0, base_b_low[32]}, base_a_high[31:0] << 2);
    assign base_second = csa(base_a_low[31:0], base_b_high[31:0] << 2, base_b_low[31:0]);
    assign base_third = csa(base_first[31:0], base_first[63:32], base_second[31:0]);
    assign base_fourth = csa(base_third[31:0], base_third[63:32], base_second[63:32]);
    assign base_fifth = csa(base_fourth[31:0], base_fourth[63:32], horner_last ? 32'(c) : 32'd0);
    assign base_split = split_add(base_sum, base_carry);

    // Step to the second tile, keeping the carry pending
    assign next_lower = {1'b0, base_sum[15:0]} + {1'b0, first_step[15:0]};
    assign next_upper = base_sum[31:16] + first_step[31:16] + 16'(base_pending);

    always_ff @(posedge clk) begin
      if (step == 3'd0) begin
        base_sum <= '0;
        base_carry <= '0;
      end else if (horner) begin
        base_sum <= base_fifth[31:0];
        base_carry <= base_fifth[63:32];
      end else if (step == 3'd4) begin
        base_sum <= {base_split[32:17], base_split[15:0]};
        base_pending <= base_split[16];
      end else if (step == 3'd5) begin
        base_carry <= {next_upper, next_lower[15:0]};
        next_pending <= next_lower[16];
      end
    end

    assign out_base[e] = {base_sum[31:16], base_pending, base_sum[15:0]};
    assign out_base_next[e] = {base_carry[31:16], next_pending, base_carry[15:0]};

    // Half stay step, a*columns + b*rows, one Booth digit per step
    logic [23:0] stay_sum;
    logic [23:0] stay_carry;
    logic [32:0] stay_a;
    logic [32:0] stay_b;
    logic [63:0] stay_first;
    logic [63:0] stay_second;
    logic [32:0] stay_split;
    logic [7:0]  stay_upper;
    logic [31:0] stay_word;
    logic        unused_stay;

    assign stay_a = booth(small_window(columns_q, step), a_word);
    assign stay_b = booth(small_window(rows_q, step), b_word);
    assign stay_first = csa({6'd0, stay_sum, 1'b0, stay_a[32]}, {6'd0, stay_carry, 1'b0, stay_b[32]}, stay_a[31:0]);
    assign stay_second = csa(stay_first[31:0], stay_first[63:32], stay_b[31:0]);
    assign stay_split = split_add(32'(stay_sum), 32'(stay_carry));
    assign stay_upper = stay_sum[23:16] + 8'(stay_carry[0]);
    assign unused_stay = ^{stay_second[63:56], stay_second[31:24], stay_split[32:25]};
    assign stay_word = {{7{stay_sum[23]}}, stay_sum, 1'b0};

    always_ff @(posedge clk) begin
      if (step == 3'd0) begin
        stay_sum <= '0;
        stay_carry <= '0;
      end else if (horner) begin
        stay_sum <= stay_second[23:0];
        stay_carry <= stay_second[55:32];
      end else if (step == 3'd4) begin
        stay_sum <= {stay_split[24:17], stay_split[15:0]};
        stay_carry[0] <= stay_split[16];
      end else if (step == 3'd5) begin
        stay_sum[23:16] <= stay_upper;
      end
    end

    // Row step over two, b - a*w, which both wrap steps share
    logic [31:0] row_sum;
    logic [31:0] row_carry;
    logic [4:0]  row_digits;
    logic [32:0] row_high;
    logic [32:0] row_low;
    logic [63:0] row_first;
    logic [63:0] row_second;
    logic [63:0] row_third;
    logic [63:0] wrap_total;
    logic [32:0] wrap_split;

    assign row_digits = window(negative_width, step);
    assign row_high = booth(row_digits[4:2], a_word);
    assign row_low = booth(row_digits[2:0], a_word);
    assign row_first = csa({row_sum[27:0], 1'b0, row_high[32], 1'b0, row_low[32]}, {row_carry[27:0], 4'd0}, row_high[31:0] << 2);
    assign row_second = csa(row_first[31:0], row_first[63:32], row_low[31:0]);
    assign row_third = csa(row_second[31:0], row_second[63:32], horner_last ? b_word : 32'd0);

    // Wrap step, stay + 2(b - a*w), left with its middle carry pending
    assign wrap_total = csa(row_sum << 1, row_carry << 1, stay_word);
    assign wrap_split = split_add(wrap_total[31:0], wrap_total[63:32]);

    always_ff @(posedge clk) begin
      if (step == 3'd0) begin
        row_sum <= '0;
        row_carry <= '0;
      end else if (horner) begin
        row_sum <= row_third[31:0];
        row_carry <= row_third[63:32];
      end else if (step == 3'd6) begin
        row_sum <= {wrap_split[32:17], wrap_split[15:0]};
        row_carry[0] <= wrap_split[16];
      end
    end

    // Chain wrap step over two, b - a*w + 2a
    logic [27:0] chain_sum;
    logic        chain_pending;
    logic [63:0] chain_total;
    logic [32:0] chain_split;
    logic [11:0] chain_upper;
    logic        unused_chain;

    assign chain_total = csa(row_sum, row_carry, a_word << 1);
    assign chain_split = split_add(chain_total[31:0], chain_total[63:32]);
    assign unused_chain = ^chain_split[32:29];
    assign chain_upper = chain_sum[27:16] + 12'(chain_pending);

    always_ff @(posedge clk) begin
      if (step == 3'd4) begin
        chain_sum <= {chain_split[28:17], chain_split[15:0]};
        chain_pending <= chain_split[16];
      end else if (step == 3'd5) begin
        chain_sum[27:16] <= chain_upper;
      end
    end

    // Double the half steps
    assign out_stay[e] = stay_word;
    assign out_wrap[e] = {row_sum[31:16], row_carry[0], row_sum[15:0]};
    assign out_chain_wrap[e] = {{3{chain_sum[27]}}, chain_sum, 1'b0};
    assign out_chain_stay[e] = single_column ? b_word << 2 : two_columns ? b_word << 1 : a_word << 2;
  end

endmodule
