// Slot start values

module cull_start #(
  parameter int TILES = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  // Triangle from setup
  input  logic                in_valid,
  output logic                in_take,
  input  logic [53:0]         in_header,
  input  logic [18:0]         in_count,
  input  logic [4:0]          in_stay_shift,
  input  logic [9:0]          in_wrap_limit,
  input  logic signed [31:0]  in_base [3],
  input  logic signed [31:0]  in_base_next [3],
  input  logic signed [31:0]  in_stay [3],
  input  logic signed [31:0]  in_wrap [3],
  input  logic signed [31:0]  in_chain_stay [3],
  input  logic signed [31:0]  in_chain_wrap [3],

  // Next triangle for the walk
  input  logic                load,
  output logic                full,
  output logic [53:0]         next_header,
  output logic [18:0]         next_count,
  output logic [4:0]          next_stay_shift,
  output logic [9:0]          next_wrap_limit,
  output logic signed [31:0]  next_stay [3],
  output logic signed [31:0]  next_wrap [3],
  output logic signed [31:0]  next_value [TILES][3]
);

  logic signed [31:0]  chain_stay [3];
  logic signed [31:0]  chain_wrap [3];

  localparam int PAIRS = (TILES + 1) / 2;
  localparam int BUFFERED = 2 * (PAIRS - 1);

  logic       busy;
  logic [2:0] pair;
  logic       write;

  // The last pair stays in the chain registers until the walk loads it
  assign full = busy && pair == 3'(PAIRS - 1);
  assign write = busy && !full;
  assign in_take = in_valid && (!busy || load);

  // Sequence the pairs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      pair <= 3'd0;
    end else if (in_take) begin
      busy <= 1'b1;
      pair <= 3'd0;
    end else if (load) begin
      busy <= 1'b0;
    end else if (write) begin
      pair <= pair + 3'd1;
    end
  end

  // Triangle held until the walk loads it
  always_ff @(posedge clk) begin
    if (in_take) begin
      next_header <= in_header;
      next_count <= in_count;
      next_stay_shift <= in_stay_shift;
      next_wrap_limit <= in_wrap_limit;
      next_stay <= in_stay;
      next_wrap <= in_wrap;
      chain_stay <= in_chain_stay;
      chain_wrap <= in_chain_wrap;
    end
  end

  // Find which chain crosses a row on this step of two tiles
  logic [9:0] width;
  logic       even_wraps;
  logic       odd_wraps;

  assign width = next_header[43:34];

  always_comb begin
    even_wraps = 1'b0;
    odd_wraps = 1'b0;
    for (int p = 0; p < PAIRS; p++) begin
      for (int k = 3; k <= TILES + 1; k++) begin
        if (pair == 3'(p) && width == 10'(k)) begin
          even_wraps = (2 * p) % k >= k - 2;
          odd_wraps = (2 * p + 1) % k >= k - 2;
        end
      end
    end
  end

  // Step the even and odd chains
  logic signed [31:0] even_value [3];
  logic signed [31:0] odd_value [3];

  for (genvar e = 0; e < 3; e++) begin : g_edge
    always_ff @(posedge clk) begin
      if (in_take) begin
        even_value[e] <= in_base[e];
        odd_value[e] <= in_base_next[e];
      end else if (write) begin
        even_value[e] <= even_value[e] + (even_wraps ? chain_wrap[e] : chain_stay[e]);
        odd_value[e] <= odd_value[e] + (odd_wraps ? chain_wrap[e] : chain_stay[e]);
      end
    end
  end

  // Write the earlier pairs to the buffer
  for (genvar s = 0; s < TILES; s++) begin : g_slot
    if (s < BUFFERED) begin : g_buffered
      always_ff @(posedge clk) begin
        if (write && pair == 3'(s / 2)) begin
          next_value[s] <= s % 2 == 0 ? even_value : odd_value;
        end
      end
    end else begin : g_chain
      assign next_value[s] = s % 2 == 0 ? even_value : odd_value;
    end
  end

  // Check the chain handshake
  always_ff @(posedge clk) begin
    if (rst_n) begin
      no_load_when_empty: assert (!load || full);
    end
  end

endmodule
