// Walk slot

module cull_slot (
  input  logic                clk,
  input  logic                load,
  input  logic                advance,
  input  logic signed [31:0]  load_value [3],
  input  logic signed [9:0]   load_margin,
  input  logic signed [31:0]  stay [3],
  input  logic signed [31:0]  wrap [3],
  input  logic [4:0]          stay_shift,
  input  logic [9:0]          wrap_limit,
  output logic                covered
);

  logic signed [31:0] value [3];
  logic signed [9:0]  margin;
  logic               wraps;

  assign covered = !value[0][31] && !value[1][31] && !value[2][31];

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
  for (genvar e = 0; e < 3; e++) begin : g_edge
    always_ff @(posedge clk) begin
      if (load) begin
        value[e] <= load_value[e];
      end else if (advance) begin
        value[e] <= value[e] + (wraps ? wrap[e] : stay[e]);
      end
    end
  end

endmodule
