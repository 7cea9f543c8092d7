// Triangle stimulus for the tbr testbench
package tbr_stimulus;
  import tbr_ref_model::*;

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic edge_t make_edge(longint a, longint b, longint c);
    edge_t result;
    result.a = 18'(a);
    result.b = 18'(b);
    result.c = 30'(c);
    return result;
  endfunction

  // Make an edge that always holds
  function automatic edge_t edge_always();
    return make_edge(0, 0, random_range(0, 1000));
  endfunction

  // Pass an edge near a point
  function automatic edge_t edge_through(int x, int y, int magnitude);
    longint a;
    longint b;
    longint c;
    a = random_range(-magnitude, magnitude);
    b = random_range(-magnitude, magnitude);
    c = -(a * x + b * y) + random_range(-magnitude, magnitude);
    return make_edge(a, b, c);
  endfunction

  function automatic flit_t make_flit(logic [15:0] seq, int x0, int y0, int x1, int y1, edge_t [2:0] edges);
    flit_t flit;
    flit = '0;
    flit.seq = seq;
    flit.x0 = 10'(x0);
    flit.y0 = 10'(y0);
    flit.x1 = 10'(x1);
    flit.y1 = 10'(y1);
    flit.edges = edges;
    return flit;
  endfunction

  // Make box edges (style 0 mixed, 1 covering, 2 full-range random signs)
  function automatic edge_t [2:0] box_edges(int x0, int y0, int x1, int y1, int style);
    edge_t [2:0] edges;
    int magnitude;
    int low_x;
    int high_x;
    int low_y;
    int high_y;
    low_x = x0 < x1 ? x0 : x1;
    high_x = x0 < x1 ? x1 : x0;
    low_y = y0 < y1 ? y0 : y1;
    high_y = y0 < y1 ? y1 : y0;
    for (int e = 0; e < 3; e++) begin
      case ($urandom % 4)
        0: magnitude = 3;
        1: magnitude = 300;
        2: magnitude = 20000;
        default: magnitude = 131071;
      endcase
      if (style == 1 || (style == 0 && $urandom % 5 == 0))
        edges[e] = edge_always();
      else
        edges[e] = edge_through(random_range(low_x, high_x + 1), random_range(low_y, high_y + 1), style == 2 ? 131071 : magnitude);
    end
    return edges;
  endfunction

  // Place exactly w by h owned tiles
  function automatic flit_t owned_box_flit(logic [15:0] seq, logic [1:0] die, int u0, int v0, int w, int h, int style);
    int x0;
    int y0;
    int x1;
    int y1;
    x0 = 2 * u0 + die[0];
    x1 = 2 * (u0 + w - 1) + die[0];
    y0 = 2 * v0 + die[1];
    y1 = 2 * (v0 + h - 1) + die[1];
    if (x0 > 0 && $urandom % 2 == 1)
      x0--;
    if (x1 < 1023 && $urandom % 2 == 1)
      x1++;
    if (y0 > 0 && $urandom % 2 == 1)
      y0--;
    if (y1 < 1023 && $urandom % 2 == 1)
      y1++;
    return make_flit(seq, x0, y0, x1, y1, box_edges(x0, y0, x1, y1, style));
  endfunction

  // Place owned tiles anywhere
  function automatic flit_t placed_box_flit(logic [15:0] seq, logic [1:0] die, int w, int h, int style);
    return owned_box_flit(seq, die, random_range(0, 512 - w), random_range(0, 512 - h), w, h, style);
  endfunction

  // Draw a random box
  function automatic flit_t random_flit(logic [15:0] seq);
    int x0;
    int y0;
    int width;
    int height;
    int choice;
    choice = random_range(0, 99);
    if (choice < 60) begin
      width = random_range(1, 24);
      height = random_range(1, 24);
    end else if (choice < 75) begin
      width = 1;
      height = random_range(1, 40);
    end else if (choice < 85) begin
      width = random_range(1, 40);
      height = 1;
    end else if (choice < 95) begin
      width = random_range(20, 48);
      height = random_range(20, 48);
    end else begin
      width = random_range(1, 3);
      height = random_range(200, 400);
    end
    x0 = random_range(0, 1024 - width);
    y0 = random_range(0, 1024 - height);
    if ($urandom % 50 == 0) begin
      x0 = x0 < 1023 ? x0 : 1022;
      return make_flit(seq, x0 + 1, y0, x0, y0 + height - 1, box_edges(x0, y0, x0 + 1, y0 + height - 1, 0));
    end
    return make_flit(seq, x0, y0, x0 + width - 1, y0 + height - 1, box_edges(x0, y0, x0 + width - 1, y0 + height - 1, 0));
  endfunction

endpackage
