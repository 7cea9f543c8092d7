// Memory BIST

module mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        active,
  output logic        sram_select,
  output logic        write_enable,
  output logic [5:0]  write_address,
  output logic        write_value,
  output logic        read_enable,
  output logic [5:0]  read_address,
  output logic        expect_value,
  input  logic [15:0] mismatch,
  output logic        mbist_done,
  output logic        mbist_fail
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [6:0] LAST_STEP    = 7'd64;

  logic        select_q;
  logic        running_q;
  logic [2:0]  element_q;
  logic [6:0]  step_q;
  logic        check_q;
  logic        expect_q;
  logic [15:0] mismatch_q;
  logic [2:0]  finish_q;
  logic        done_q;
  logic        fail_q;

  logic        ascending;
  logic        reads;
  logic        writes;
  logic [5:0]  previous_address;

  // Walk the March C- elements, each read followed by a write of the same word
  assign ascending     = element_q <= 3'd2;
  assign reads         = element_q != 3'd0;
  assign writes        = element_q != LAST_ELEMENT;
  assign previous_address = step_q[5:0] - 6'd1;

  assign read_enable   = running_q && reads && (step_q != LAST_STEP);
  assign read_address  = ascending ? step_q[5:0] : ~step_q[5:0];
  assign write_enable  = running_q && writes && (step_q != 7'd0);
  assign write_address = ascending ? previous_address : ~previous_address;
  assign write_value   = element_q[0];

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      select_q <= 1'b0;
    end else begin
      select_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      running_q <= 1'b0;
      element_q <= 3'd0;
      step_q    <= 7'd0;
      finish_q  <= 3'd0;
    end else begin
      finish_q <= {finish_q[1:0], 1'b0};
      if (!running_q && !done_q && (finish_q == 3'd0) && select_q) begin
        running_q <= 1'b1;
      end else if (running_q) begin
        if (step_q != LAST_STEP) begin
          step_q <= step_q + 7'd1;
        end else if (element_q != LAST_ELEMENT) begin
          step_q    <= 7'd0;
          element_q <= element_q + 3'd1;
        end else begin
          running_q   <= 1'b0;
          finish_q[0] <= 1'b1;
        end
      end
    end
  end

  // Compare each read in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      check_q    <= 1'b0;
      expect_q   <= 1'b0;
      mismatch_q <= '0;
    end else begin
      check_q    <= read_enable;
      expect_q   <= ~element_q[0];
      mismatch_q <= check_q ? mismatch : 16'h0000;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      done_q <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      if (finish_q[2]) begin
        done_q <= 1'b1;
      end
      if (mismatch_q != 16'h0000) begin
        fail_q <= 1'b1;
      end
    end
  end

  assign sram_select  = select_q;
  assign expect_value = expect_q;
  assign mbist_done   = done_q;
  assign mbist_fail   = fail_q;

endmodule
