// AXI4-Lite registers

module axi_regs (
  input  logic             axi_clk,
  input  logic             rst_n,
  input  logic             clk,
  input  logic             work_rst_n,
  input  logic             work_rst_next_n,
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [7:0]       s_axi_awaddr,
  input  logic [2:0]       s_axi_awprot,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  input  logic [7:0]       s_axi_araddr,
  input  logic [2:0]       s_axi_arprot,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  output logic [1:0]       work_die,
  output logic [9:0]       work_scissor_x0,
  output logic [9:0]       work_scissor_x1,
  output logic [9:0]       work_scissor_y0,
  output logic [9:0]       work_scissor_y1,
  output logic [15:0]      work_timeout,
  output logic             committed,
  output logic             skip_request,
  output logic             clear_request,
  output logic [4:0]       status_clear,
  input  logic [9:0][31:0] counters,
  input  logic [8:0]       status,
  input  logic [15:0]      expected
);

  localparam logic [31:0] ID_VALUE = 32'h5442_5231;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  // Word addresses
  localparam logic [5:0] ADDR_ID             = 6'h00;
  localparam logic [5:0] ADDR_DIE            = 6'h01;
  localparam logic [5:0] ADDR_SCISSOR_X      = 6'h02;
  localparam logic [5:0] ADDR_SCISSOR_Y      = 6'h03;
  localparam logic [5:0] ADDR_TIMEOUT        = 6'h04;
  localparam logic [5:0] ADDR_COMMIT         = 6'h05;
  localparam logic [5:0] ADDR_COMMAND        = 6'h06;
  localparam logic [5:0] ADDR_STATUS         = 6'h07;
  localparam logic [5:0] ADDR_WORK_DIE       = 6'h08;
  localparam logic [5:0] ADDR_WORK_SCISSOR_X = 6'h09;
  localparam logic [5:0] ADDR_WORK_SCISSOR_Y = 6'h0A;
  localparam logic [5:0] ADDR_WORK_TIMEOUT   = 6'h0B;
  localparam logic [5:0] ADDR_EXPECTED       = 6'h0C;
  localparam logic [5:0] ADDR_COUNTER_FIRST  = 6'h10;
  localparam logic [5:0] ADDR_COUNTER_LAST   = 6'h19;

  logic        aw_ready_q;
  logic        aw_held_q;
  logic [5:0]  aw_word_q;
  logic        w_ready_q;
  logic        w_held_q;
  logic [25:0] w_data_q;
  logic [3:0]  w_strobe_q;
  logic        b_valid_q;
  logic [1:0]  b_resp_q;
  logic        ar_ready_q;
  logic        r_valid_q;
  logic [31:0] r_data_q;
  logic [1:0]  r_resp_q;

  logic [1:0]  die_q;
  logic [9:0]  scissor_x0_q;
  logic [9:0]  scissor_x1_q;
  logic [9:0]  scissor_y0_q;
  logic [9:0]  scissor_y1_q;
  logic [15:0] timeout_q;
  logic [1:0]  work_die_q;
  logic [9:0]  work_scissor_x0_q;
  logic [9:0]  work_scissor_x1_q;
  logic [9:0]  work_scissor_y0_q;
  logic [9:0]  work_scissor_y1_q;
  logic [15:0] work_timeout_q;
  logic [1:0]  die_next;
  logic [9:0]  scissor_x0_next;
  logic [9:0]  scissor_x1_next;
  logic [9:0]  scissor_y0_next;
  logic [9:0]  scissor_y1_next;
  logic [15:0] timeout_next;
  logic        commit_request_q;
  logic        commit_level_q;
  logic        commit_pulse;
  logic        committed_q;
  logic        skip_request_q;
  logic        clear_request_q;
  logic [4:0]  status_clear_q;
  logic        work_rst_last_n_q;
  logic        core_open;
  logic        write_core;
  logic        write_refused;
  logic        read_core;
  logic        read_refused;

  logic        aw_fire;
  logic        w_fire;
  logic        write_fire;
  logic        aw_held_next;
  logic        w_held_next;
  logic        b_valid_next;
  logic        ar_fire;
  logic        r_valid_next;
  logic [5:0]  read_word;
  logic [31:0] read_value;
  logic        read_mapped;
  logic        write_mapped;
  logic [25:0] strobe_mask;
  logic        unused_inputs;

  // Decode a mapped word address
  function automatic logic mapped(input logic [5:0] word);
    return (word <= ADDR_EXPECTED) || ((word >= ADDR_COUNTER_FIRST) && (word <= ADDR_COUNTER_LAST));
  endfunction

  assign unused_inputs = ^{s_axi_awprot, s_axi_arprot, s_axi_awaddr[1:0], s_axi_araddr[1:0], s_axi_wdata[31:26]};

  // Take write address and data in either order
  assign aw_fire      = s_axi_awvalid & aw_ready_q;
  assign w_fire       = s_axi_wvalid & w_ready_q;
  assign write_fire   = aw_held_q & w_held_q;
  assign aw_held_next = (aw_held_q & ~write_fire) | aw_fire;
  assign w_held_next  = (w_held_q & ~write_fire) | w_fire;
  assign b_valid_next = write_fire | (b_valid_q & ~s_axi_bready);

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      aw_ready_q <= 1'b0;
      w_ready_q  <= 1'b0;
      aw_held_q  <= 1'b0;
      w_held_q   <= 1'b0;
    end else begin
      aw_ready_q <= ~aw_held_next & ~b_valid_next;
      w_ready_q  <= ~w_held_next & ~b_valid_next;
      aw_held_q  <= aw_held_next;
      w_held_q   <= w_held_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_fire) begin
      aw_word_q <= s_axi_awaddr[7:2];
    end
    if (w_fire) begin
      w_data_q   <= s_axi_wdata[25:0];
      w_strobe_q <= s_axi_wstrb;
    end
  end

  // Track the core reset around the response edge
  // A core-domain access is refused while the working set is in reset at the
  // clk edge before, at or after the one that decides the response. The edge
  // after covers the load of a COMMIT, and the edge before covers the end of a
  // BIST reset, which reaches the working set one cycle earlier than rst_n.
  always_ff @(posedge clk) begin
    work_rst_last_n_q <= work_rst_n;
  end

  assign core_open = work_rst_next_n & work_rst_n & work_rst_last_n_q;

  // Respond once both halves have arrived
  assign write_mapped  = mapped(aw_word_q);
  assign write_core    = (aw_word_q == ADDR_COMMIT) || (aw_word_q == ADDR_COMMAND) || (aw_word_q == ADDR_STATUS);
  assign write_refused = write_core & ~core_open;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
    end else if (s_axi_bready || !b_valid_q) begin
      b_valid_q <= write_fire;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (write_fire) begin
      b_resp_q <= (write_mapped && !write_refused) ? OKAY : SLVERR;
    end
  end

  // Expand the byte strobes
  assign strobe_mask = {{2{w_strobe_q[3]}}, {8{w_strobe_q[2]}}, {8{w_strobe_q[1]}}, {8{w_strobe_q[0]}}};

  // Form the next shadow values byte by byte
  // A read accepted at the edge where a write takes effect must return the
  // new value, so the read multiplexer takes these next values.
  always_comb begin
    die_next        = die_q;
    scissor_x0_next = scissor_x0_q;
    scissor_x1_next = scissor_x1_q;
    scissor_y0_next = scissor_y0_q;
    scissor_y1_next = scissor_y1_q;
    timeout_next    = timeout_q;
    if (write_fire) begin
      case (aw_word_q)
        ADDR_DIE: begin
          die_next = (die_q & ~strobe_mask[1:0]) | (w_data_q[1:0] & strobe_mask[1:0]);
        end
        ADDR_SCISSOR_X: begin
          scissor_x0_next = (scissor_x0_q & ~strobe_mask[9:0]) | (w_data_q[9:0] & strobe_mask[9:0]);
          scissor_x1_next = (scissor_x1_q & ~strobe_mask[25:16]) | (w_data_q[25:16] & strobe_mask[25:16]);
        end
        ADDR_SCISSOR_Y: begin
          scissor_y0_next = (scissor_y0_q & ~strobe_mask[9:0]) | (w_data_q[9:0] & strobe_mask[9:0]);
          scissor_y1_next = (scissor_y1_q & ~strobe_mask[25:16]) | (w_data_q[25:16] & strobe_mask[25:16]);
        end
        ADDR_TIMEOUT: begin
          timeout_next = (timeout_q & ~strobe_mask[15:0]) | (w_data_q[15:0] & strobe_mask[15:0]);
        end
        default: begin
        end
      endcase
    end
  end

  // Hold the shadows
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      die_q        <= 2'd0;
      scissor_x0_q <= 10'd0;
      scissor_x1_q <= 10'd1023;
      scissor_y0_q <= 10'd0;
      scissor_y1_q <= 10'd1023;
      timeout_q    <= 16'd256;
    end else begin
      die_q        <= die_next;
      scissor_x0_q <= scissor_x0_next;
      scissor_x1_q <= scissor_x1_next;
      scissor_y0_q <= scissor_y0_next;
      scissor_y1_q <= scissor_y1_next;
      timeout_q    <= timeout_next;
    end
  end

  // Raise core requests for one AXI cycle
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      commit_request_q <= 1'b0;
      skip_request_q   <= 1'b0;
      clear_request_q  <= 1'b0;
      status_clear_q   <= 5'd0;
    end else begin
      commit_request_q <= write_fire && core_open && (aw_word_q == ADDR_COMMIT) && w_data_q[0];
      skip_request_q   <= write_fire && core_open && (aw_word_q == ADDR_COMMAND) && w_data_q[0];
      clear_request_q  <= write_fire && core_open && (aw_word_q == ADDR_COMMAND) && w_data_q[1];
      status_clear_q   <= (write_fire && core_open && (aw_word_q == ADDR_STATUS)) ? w_data_q[4:0] : 5'd0;
    end
  end

  // Detect the commit on the core clock
  // Reset the previous level high, so that a commit taking effect while the
  // core domain is in reset does not show as a rising edge once it leaves.
  always_ff @(posedge clk) begin
    if (!work_rst_n) begin
      commit_level_q <= 1'b1;
    end else begin
      commit_level_q <= commit_request_q;
    end
  end

  assign commit_pulse = commit_request_q & ~commit_level_q;

  // Load the working set from the shadows
  always_ff @(posedge clk) begin
    if (!work_rst_n) begin
      work_die_q        <= 2'd0;
      work_scissor_x0_q <= 10'd0;
      work_scissor_x1_q <= 10'd1023;
      work_scissor_y0_q <= 10'd0;
      work_scissor_y1_q <= 10'd1023;
      work_timeout_q    <= 16'd256;
      committed_q       <= 1'b0;
    end else if (commit_pulse) begin
      work_die_q        <= die_q;
      work_scissor_x0_q <= scissor_x0_q;
      work_scissor_x1_q <= scissor_x1_q;
      work_scissor_y0_q <= scissor_y0_q;
      work_scissor_y1_q <= scissor_y1_q;
      work_timeout_q    <= timeout_q;
      committed_q       <= 1'b1;
    end
  end

  // Read at the edge that takes the address
  assign read_word   = s_axi_araddr[7:2];
  assign read_mapped = mapped(read_word);
  assign read_core   = ((read_word >= ADDR_STATUS) && (read_word <= ADDR_EXPECTED)) ||
                       ((read_word >= ADDR_COUNTER_FIRST) && (read_word <= ADDR_COUNTER_LAST));
  assign read_refused = read_core & ~core_open;
  assign ar_fire     = s_axi_arvalid & ar_ready_q;
  assign r_valid_next = ar_fire | (r_valid_q & ~s_axi_rready);

  always_comb begin
    read_value = 32'd0;
    case (read_word)
      ADDR_ID:             read_value = ID_VALUE;
      ADDR_DIE:            read_value = {30'd0, die_next};
      ADDR_SCISSOR_X:      read_value = {6'd0, scissor_x1_next, 6'd0, scissor_x0_next};
      ADDR_SCISSOR_Y:      read_value = {6'd0, scissor_y1_next, 6'd0, scissor_y0_next};
      ADDR_TIMEOUT:        read_value = {16'd0, timeout_next};
      ADDR_STATUS:         read_value = {22'd0, committed_q, status};
      ADDR_WORK_DIE:       read_value = {30'd0, work_die_q};
      ADDR_WORK_SCISSOR_X: read_value = {6'd0, work_scissor_x1_q, 6'd0, work_scissor_x0_q};
      ADDR_WORK_SCISSOR_Y: read_value = {6'd0, work_scissor_y1_q, 6'd0, work_scissor_y0_q};
      ADDR_WORK_TIMEOUT:   read_value = {16'd0, work_timeout_q};
      ADDR_EXPECTED:       read_value = {16'd0, expected};
      default: begin
        if ((read_word >= ADDR_COUNTER_FIRST) && (read_word <= ADDR_COUNTER_LAST)) begin
          read_value = counters[4'(read_word - ADDR_COUNTER_FIRST)];
        end
      end
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      ar_ready_q <= 1'b0;
      r_valid_q  <= 1'b0;
    end else begin
      ar_ready_q <= ~r_valid_next;
      if (s_axi_rready || !r_valid_q) begin
        r_valid_q <= ar_fire;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (ar_fire) begin
      r_data_q <= read_refused ? 32'd0 : read_value;
      r_resp_q <= (read_mapped && !read_refused) ? OKAY : SLVERR;
    end
  end

  assign s_axi_awready   = aw_ready_q;
  assign s_axi_wready    = w_ready_q;
  assign s_axi_bvalid    = b_valid_q;
  assign s_axi_bresp     = b_resp_q;
  assign s_axi_arready   = ar_ready_q;
  assign s_axi_rvalid    = r_valid_q;
  assign s_axi_rdata     = r_data_q;
  assign s_axi_rresp     = r_resp_q;
  assign work_die        = work_die_q;
  assign work_scissor_x0 = work_scissor_x0_q;
  assign work_scissor_x1 = work_scissor_x1_q;
  assign work_scissor_y0 = work_scissor_y0_q;
  assign work_scissor_y1 = work_scissor_y1_q;
  assign work_timeout    = work_timeout_q;
  assign committed       = committed_q;
  assign skip_request    = skip_request_q;
  assign clear_request   = clear_request_q;
  assign status_clear    = status_clear_q;

endmodule
