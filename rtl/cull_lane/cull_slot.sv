// Walk slot

module cull_slot (
  input  logic               clk,
  input  logic               load,
  input  logic               advance,
  input  logic [2:0][32:0]   load_value,
  input  logic signed [9:0]  load_margin,
  input  logic [2:0][31:0]   stay,
  input  logic [2:0][31:0]   wrap,
  input  logic [4:0]         stay_shift,
  input  logic [9:0]         wrap_limit,
  output logic               covered
);

  logic [2:0][32:0]   value;
  logic [2:0]         negative;
  logic signed [9:0]  margin;
  logic               wraps;

  // A non-negative margin (column minus wrap limit) means the next step wraps
  assign wraps = !margin[9];

  always_ff @(posedge clk) begin
    if (load) begin
      margin <= load_margin;
    end else if (advance) begin
      margin <= margin + (wraps ? -$signed(wrap_limit) : $signed({5'd0, stay_shift}));
    end
  end

  // Step the edge values
  //
  // Each value is kept as a high half, a low half and the carry between them,
  // which the next step adds into the high half. No add is then wider than
  // 16 bits, and the sign is the top bit of the high half plus that carry.
  for (genvar e = 0; e < 3; e++) begin : g_edge
    logic [31:0] step;
    logic [16:0] low;
    logic [15:0] high;

    assign step = wraps ? wrap[e] : stay[e];
    assign low = {1'b0, value[e][15:0]} + {1'b0, step[15:0]};
    assign high = value[e][32:17] + step[31:16] + 16'(value[e][16]);

    always_ff @(posedge clk) begin
      if (load) begin
        value[e] <= load_value[e];
      end else if (advance) begin
        value[e] <= {high, low};
      end
    end

    assign negative[e] = value[e][32] ^ (value[e][16] && &value[e][31:17]);
  end

  assign covered = negative == 3'b000;

endmodule
