// Cull lane

module cull_lane #(
  parameter int TILES = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out,
  input  logic                      tri_valid,
  input  logic [255:0]              tri_data,
  output logic                      tri_ready,
  output logic                      res_valid,
  output logic [67+8*TILES-1:0]     res_data,
  input  logic                      res_ready
);

  localparam int RESULT_BITS = 67 + 8 * TILES;

  // The flow stitches the scan chains, so the test inputs stay unused here
  assign scan_out = 4'b0000;

  logic unused_inputs;
  assign unused_inputs = ^{test_mode, scan_en, scan_in, tri_data[255:254]};

  // Input queue
  logic         record_valid;
  logic [253:0] record;
  logic         record_pop;

  cull_queue #(
    .WIDTH (254)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (tri_valid),
    .in_data   (tri_data[253:0]),
    .in_ready  (tri_ready),
    .out_valid (record_valid),
    .out_data  (record),
    .out_pop   (record_pop)
  );

  // Setup
  logic                setup_valid;
  logic                setup_take;
  logic [53:0]         setup_header;
  logic [18:0]         setup_count;
  logic [4:0]          setup_stay_shift;
  logic [9:0]          setup_wrap_limit;
  logic [2:0][32:0]    setup_base;
  logic [2:0][32:0]    setup_base_next;
  logic [2:0][31:0]    setup_stay;
  logic [2:0][32:0]    setup_wrap;
  logic [2:0][31:0]    setup_chain_stay;
  logic [2:0][31:0]    setup_chain_wrap;

  cull_setup #(
    .TILES (TILES)
  ) u_setup (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (record_valid),
    .in_data         (record),
    .in_pop          (record_pop),
    .out_valid       (setup_valid),
    .out_take        (setup_take),
    .out_header      (setup_header),
    .out_count       (setup_count),
    .out_stay_shift  (setup_stay_shift),
    .out_wrap_limit  (setup_wrap_limit),
    .out_base        (setup_base),
    .out_base_next   (setup_base_next),
    .out_stay        (setup_stay),
    .out_wrap        (setup_wrap),
    .out_chain_stay  (setup_chain_stay),
    .out_chain_wrap  (setup_chain_wrap)
  );

  // Slot start values for the next triangle
  logic                next_full;
  logic                next_load;
  logic [53:0]         next_header;
  logic [18:0]         next_count;
  logic [4:0]          next_stay_shift;
  logic [9:0]          next_wrap_limit;
  logic [2:0][31:0]    next_stay;
  logic [2:0][31:0]    next_wrap;
  logic [TILES-1:0][2:0][32:0] next_value;

  cull_start #(
    .TILES (TILES)
  ) u_start (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (setup_valid),
    .in_take         (setup_take),
    .in_header       (setup_header),
    .in_count        (setup_count),
    .in_stay_shift   (setup_stay_shift),
    .in_wrap_limit   (setup_wrap_limit),
    .in_base         (setup_base),
    .in_base_next    (setup_base_next),
    .in_stay         (setup_stay),
    .in_wrap         (setup_wrap),
    .in_chain_stay   (setup_chain_stay),
    .in_chain_wrap   (setup_chain_wrap),
    .load            (next_load),
    .full            (next_full),
    .next_header     (next_header),
    .next_count      (next_count),
    .next_stay_shift (next_stay_shift),
    .next_wrap_limit (next_wrap_limit),
    .next_stay       (next_stay),
    .next_wrap       (next_wrap),
    .next_value      (next_value)
  );

  // Walk
  logic                   result_space;
  logic                   result_push;
  logic [RESULT_BITS-1:0] result_data;

  cull_walk #(
    .TILES (TILES)
  ) u_walk (
    .clk             (clk),
    .rst_n           (rst_n),
    .full            (next_full),
    .load            (next_load),
    .next_header     (next_header),
    .next_count      (next_count),
    .next_stay_shift (next_stay_shift),
    .next_wrap_limit (next_wrap_limit),
    .next_stay       (next_stay),
    .next_wrap       (next_wrap),
    .next_value      (next_value),
    .space           (result_space),
    .push            (result_push),
    .push_data       (result_data)
  );

  // Result output
  cull_result #(
    .WIDTH (RESULT_BITS)
  ) u_result (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (result_push),
    .push_data (result_data),
    .space     (result_space),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_ready (res_ready)
  );

endmodule
