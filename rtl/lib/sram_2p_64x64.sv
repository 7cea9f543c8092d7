// Two-port SRAM, 64 words of 64 bits

module sram_2p_64x64 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        bist_select,
  input  logic        bist_write_enable,
  input  logic [5:0]  bist_write_address,
  input  logic        bist_write_value,
  input  logic        bist_read_enable,
  input  logic [5:0]  bist_read_address,
  input  logic        bist_expect_value,
  output logic        bist_mismatch
);

  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        macro_ren;
  logic [5:0]  macro_raddr;

  // Hand the ports to the BIST
  assign macro_wen   = bist_select ? bist_write_enable : write_enable;
  assign macro_waddr = bist_select ? bist_write_address : write_address;
  assign macro_wdata = bist_select ? {64{bist_write_value}} : write_data;
  assign macro_ren   = bist_select ? bist_read_enable : read_enable;
  assign macro_raddr = bist_select ? bist_read_address : read_address;

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (read_data)
  );

  // Compare the read word with the march value
  assign bist_mismatch = |(read_data ^ {64{bist_expect_value}});

endmodule
