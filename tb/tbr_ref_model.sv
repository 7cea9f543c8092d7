// Reference model of tbr
package tbr_ref_model;

  localparam int TILES = 8;
  localparam int CHUNK_TILES = 8 * TILES;
  localparam int RESULT_BITS = 67 + CHUNK_TILES;
  localparam int FIFO_DEPTH = 64;
  localparam int CREDITS = 64;
  localparam int SOURCES = 4;
  localparam int CREDIT_LATENCY = 4;
  localparam int WRITE_LATENCY = 1;
  localparam int TAKE_LATENCY = 3;

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_DIE = 8'h04;
  localparam logic [7:0] ADDR_SCISSOR_X = 8'h08;
  localparam logic [7:0] ADDR_SCISSOR_Y = 8'h0C;
  localparam logic [7:0] ADDR_TIMEOUT = 8'h10;
  localparam logic [7:0] ADDR_COMMIT = 8'h14;
  localparam logic [7:0] ADDR_COMMAND = 8'h18;
  localparam logic [7:0] ADDR_STATUS = 8'h1C;
  localparam logic [7:0] ADDR_WORK_DIE = 8'h20;
  localparam logic [7:0] ADDR_WORK_SCISSOR_X = 8'h24;
  localparam logic [7:0] ADDR_WORK_SCISSOR_Y = 8'h28;
  localparam logic [7:0] ADDR_WORK_TIMEOUT = 8'h2C;
  localparam logic [7:0] ADDR_EXPECTED = 8'h30;
  localparam logic [7:0] ADDR_COUNTERS = 8'h40;

  localparam logic [31:0] ID_VALUE = 32'h5442_5231;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Status bits
  localparam int STATUS_SKIPPED = 0;
  localparam int STATUS_STALE = 1;
  localparam int STATUS_STALL = 2;
  localparam int STATUS_DROPPED = 3;
  localparam int STATUS_OVERFLOW = 4;
  localparam int STATUS_SYNCED = 8;
  localparam int STATUS_COMMITTED = 9;

  // Farthest a record in flight may lie from the expected number
  localparam int SEQ_WINDOW = 32766;

  // Counters in address order from 0x40
  localparam int CNT_RECEIVED = 0;
  localparam int CNT_DROPPED = 1;
  localparam int CNT_OVERFLOW = 2;
  localparam int CNT_MERGED = 3;
  localparam int CNT_STALE = 4;
  localparam int CNT_SKIPS = 5;
  localparam int CNT_CULLED = 6;
  localparam int CNT_DISPATCHED = 7;
  localparam int CNT_RETIRED = 8;
  localparam int CNT_RESULTS = 9;
  localparam int COUNTERS = 10;

  // Outcome of a flit at the port
  localparam int FLIT_ACCEPTED = 0;
  localparam int FLIT_DROPPED = 1;
  localparam int FLIT_OVERFLOW = 2;

  typedef struct packed {
    logic [29:0] c;
    logic [17:0] b;
    logic [17:0] a;
  } edge_t;

  typedef struct packed {
    logic [1:0] reserved;
    edge_t [2:0] edges;
    logic [9:0] y1;
    logic [9:0] x1;
    logic [9:0] y0;
    logic [9:0] x0;
    logic [15:0] seq;
  } flit_t;

  typedef struct packed {
    logic [1:0] zero;
    edge_t [2:0] edges;
    logic [1:0] die;
    logic [9:0] h;
    logic [9:0] w;
    logic [8:0] v0;
    logic [8:0] u0;
    logic [15:0] seq;
  } lane_record_t;

  typedef struct packed {
    logic [255:RESULT_BITS] zero;
    logic [CHUNK_TILES-1:0] mask;
    logic last;
    logic [11:0] chunk;
    logic [9:0] h;
    logic [9:0] w;
    logic [8:0] v0;
    logic [8:0] u0;
    logic [15:0] seq;
  } result_t;

  typedef struct packed {
    logic [1:0] die;
    logic [9:0] x0;
    logic [9:0] x1;
    logic [9:0] y0;
    logic [9:0] y1;
    logic [15:0] timeout;
  } working_set_t;

  typedef struct packed {
    logic survive;
    logic [1:0] die;
    logic [8:0] u0;
    logic [8:0] v0;
    logic [9:0] w;
    logic [9:0] h;
  } owned_box_t;

  function automatic working_set_t reset_working_set();
    working_set_t set;
    set.die = 2'd0;
    set.x0 = 10'd0;
    set.x1 = 10'd1023;
    set.y0 = 10'd0;
    set.y1 = 10'd1023;
    set.timeout = 16'd256;
    return set;
  endfunction

  // Compare ages with wrap
  function automatic int seq_distance(logic [15:0] from_seq, logic [15:0] to_seq);
    logic [15:0] difference;
    difference = to_seq - from_seq;
    return int'(difference);
  endfunction

  function automatic bit seq_behind(logic [15:0] p, logic [15:0] q);
    int distance;
    distance = seq_distance(p, q);
    return distance >= 1 && distance <= 32767;
  endfunction

  // Clip to the scissor and find the owned box
  function automatic owned_box_t clip_box(flit_t flit, working_set_t set);
    owned_box_t box;
    int cx0;
    int cx1;
    int cy0;
    int cy1;
    int first_x;
    int last_x;
    int first_y;
    int last_y;
    box = '0;
    box.die = set.die;
    cx0 = flit.x0 > set.x0 ? int'(flit.x0) : int'(set.x0);
    cx1 = flit.x1 < set.x1 ? int'(flit.x1) : int'(set.x1);
    cy0 = flit.y0 > set.y0 ? int'(flit.y0) : int'(set.y0);
    cy1 = flit.y1 < set.y1 ? int'(flit.y1) : int'(set.y1);
    first_x = cx0 + ((cx0 % 2) ^ int'(set.die[0]));
    last_x = cx1 - ((cx1 % 2) ^ int'(set.die[0]));
    first_y = cy0 + ((cy0 % 2) ^ int'(set.die[1]));
    last_y = cy1 - ((cy1 % 2) ^ int'(set.die[1]));
    if (first_x > last_x || first_y > last_y)
      return box;
    box.survive = 1'b1;
    box.u0 = 9'(first_x >> 1);
    box.v0 = 9'(first_y >> 1);
    box.w = 10'((last_x - first_x) / 2 + 1);
    box.h = 10'((last_y - first_y) / 2 + 1);
    return box;
  endfunction

  function automatic lane_record_t make_lane_record(flit_t flit, owned_box_t box);
    lane_record_t record;
    record = '0;
    record.seq = flit.seq;
    record.u0 = box.u0;
    record.v0 = box.v0;
    record.w = box.w;
    record.h = box.h;
    record.die = box.die;
    record.edges = flit.edges;
    return record;
  endfunction

  function automatic int tile_count(lane_record_t record);
    return int'(record.w) * int'(record.h);
  endfunction

  function automatic int chunk_count(lane_record_t record);
    return (tile_count(record) + CHUNK_TILES - 1) / CHUNK_TILES;
  endfunction

  // Evaluate every edge at its maximizing corner
  function automatic bit tile_touched(edge_t [2:0] edges, int x, int y);
    longint a;
    longint b;
    longint c;
    longint value;
    for (int e = 0; e < 3; e++) begin
      a = longint'($signed(edges[e].a));
      b = longint'($signed(edges[e].b));
      c = longint'($signed(edges[e].c));
      value = a * (x + (a >= 0 ? 1 : 0)) + b * (y + (b >= 0 ? 1 : 0)) + c;
      if (value < 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic result_t make_result(lane_record_t record, int chunk);
    result_t result;
    int tiles;
    int n;
    int u;
    int v;
    result = '0;
    tiles = tile_count(record);
    result.seq = record.seq;
    result.u0 = record.u0;
    result.v0 = record.v0;
    result.w = record.w;
    result.h = record.h;
    result.chunk = 12'(chunk);
    result.last = chunk == chunk_count(record) - 1;
    for (int i = 0; i < CHUNK_TILES; i++) begin
      n = chunk * CHUNK_TILES + i;
      if (n < tiles) begin
        u = int'(record.u0) + n % int'(record.w);
        v = int'(record.v0) + n / int'(record.w);
        result.mask[i] = tile_touched(record.edges, 2 * u + int'(record.die[0]), 2 * v + int'(record.die[1]));
      end
    end
    return result;
  endfunction

  // Describe register fields
  function automatic logic [31:0] register_mask(logic [7:0] address);
    case ({address[7:2], 2'b00})
      ADDR_DIE: return 32'h0000_0003;
      ADDR_SCISSOR_X: return 32'h03FF_03FF;
      ADDR_SCISSOR_Y: return 32'h03FF_03FF;
      ADDR_TIMEOUT: return 32'h0000_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit register_mapped(logic [7:0] address);
    logic [7:0] word;
    word = {address[7:2], 2'b00};
    return word <= ADDR_EXPECTED || (word >= ADDR_COUNTERS && word < ADDR_COUNTERS + 8'(4 * COUNTERS));
  endfunction

  function automatic bit register_core_domain(logic [7:0] address);
    logic [7:0] word;
    word = {address[7:2], 2'b00};
    return word == ADDR_STATUS || word == ADDR_EXPECTED || (word >= ADDR_COUNTERS && word < ADDR_COUNTERS + 8'(4 * COUNTERS));
  endfunction

  // Working-set registers, read from the core domain
  function automatic bit register_working(logic [7:0] address);
    logic [7:0] word;
    word = {address[7:2], 2'b00};
    return word >= ADDR_WORK_DIE && word <= ADDR_WORK_TIMEOUT;
  endfunction

  function automatic logic [31:0] scissor_value(logic [9:0] low, logic [9:0] high);
    return {6'd0, high, 6'd0, low};
  endfunction

  function automatic string counter_name(int index);
    case (index)
      CNT_RECEIVED: return "CNT_RECEIVED";
      CNT_DROPPED: return "CNT_DROPPED";
      CNT_OVERFLOW: return "CNT_OVERFLOW";
      CNT_MERGED: return "CNT_MERGED";
      CNT_STALE: return "CNT_STALE";
      CNT_SKIPS: return "CNT_SKIPS";
      CNT_CULLED: return "CNT_CULLED";
      CNT_DISPATCHED: return "CNT_DISPATCHED";
      CNT_RETIRED: return "CNT_RETIRED";
      default: return "CNT_RESULTS";
    endcase
  endfunction

  function automatic string set_text(working_set_t set);
    return $sformatf("die %0d scissor x %0d..%0d y %0d..%0d timeout %0d", set.die, set.x0, set.x1, set.y0, set.y1, set.timeout);
  endfunction

  class expected_triangle;
    flit_t flit;
    int source;
    int accept_cycle;
    int version_low;
    int take_floor[SOURCES];
    bit resolved;
    lane_record_t record;
    int chunks;
    int next_chunk;
    bit seen;
    int lane;
    int alternatives[$];
  endclass

  class credit_floor;
    int due_cycle;
    int floor[SOURCES];
    logic [15:0] seq;
  endclass

  class tbr_model;
    int error_count;
    bit quiet;
    bit eager_resync;

    // Merge state and FIFOs
    bit committed;
    int commit_cycle;
    bit synced;
    logic [15:0] expected;
    flit_t fifo_flit[SOURCES][$];
    int fifo_cycle[SOURCES][$];
    int accepted[SOURCES];
    int popped[SOURCES];
    int last_take_pop[SOURCES];
    int credits_returned[SOURCES];
    int write_cycle[SOURCES][$];

    // Unwrapped sequence numbers of the records in flight
    int fifo_true[SOURCES][$];
    int expected_true;
    int source_true[SOURCES];
    bit source_known[SOURCES];
    int last_true;
    bit any_known;

    // Configuration
    logic [31:0] shadow_die;
    logic [31:0] shadow_scissor_x;
    logic [31:0] shadow_scissor_y;
    logic [31:0] shadow_timeout;
    working_set_t version_set[$];
    int version_edge[$];
    int version_slack[$];
    int last_version;

    // Scoreboard
    expected_triangle pending[$];
    credit_floor floors[$];
    int retire_cycle[$];
    int result_cycle[$];
    int receive_cycle[$];
    int survivors;
    int retired_lane;
    lane_record_t retired_record;

    // Counters and status
    int unsigned counter[COUNTERS];
    int unsigned dropped_possible;
    logic [4:0] status_must;
    logic [4:0] status_may;

    function new();
      eager_resync = 1'b1;
      reset_shadows();
      core_reset();
    endfunction

    function void fail(string text);
      if (quiet)
        return;
      error_count++;
      $display("BENCH FAIL %s", text);
    endfunction

    function void reset_shadows();
      shadow_die = 32'd0;
      shadow_scissor_x = scissor_value(10'd0, 10'd1023);
      shadow_scissor_y = scissor_value(10'd0, 10'd1023);
      shadow_timeout = 32'd256;
    endfunction

    // Clear the core domain, the working set included
    function void core_reset();
      version_set.delete();
      version_edge.delete();
      version_slack.delete();
      version_set.push_back(reset_working_set());
      version_edge.push_back(-1000);
      version_slack.push_back(0);
      last_version = 0;
      committed = 1'b0;
      commit_cycle = -1000;
      any_known = 1'b0;
      expected_true = 0;
      for (int s = 0; s < SOURCES; s++) begin
        fifo_flit[s].delete();
        fifo_true[s].delete();
        source_known[s] = 1'b0;
        fifo_cycle[s].delete();
        accepted[s] = 0;
        popped[s] = 0;
        last_take_pop[s] = 0;
        credits_returned[s] = 0;
        write_cycle[s].delete();
      end
      synced = 1'b0;
      expected = 16'd0;
      pending.delete();
      floors.delete();
      retire_cycle.delete();
      result_cycle.delete();
      receive_cycle.delete();
      survivors = 0;
      clear_counters();
      status_must = '0;
      status_may = '0;
    endfunction

    function void clear_counters();
      for (int i = 0; i < COUNTERS; i++)
        counter[i] = 0;
      dropped_possible = 0;
    endfunction

    function void clear_status(logic [4:0] mask);
      status_must &= ~mask;
      status_may &= ~mask;
    endfunction

    function void set_status(int bit_index);
      status_must[bit_index] = 1'b1;
      status_may[bit_index] = 1'b1;
    endfunction

    function logic [31:0] status_low_mask();
      return {27'd0, status_must};
    endfunction

    // Working set versions
    function working_set_t shadow_set();
      working_set_t set;
      set.die = shadow_die[1:0];
      set.x0 = shadow_scissor_x[9:0];
      set.x1 = shadow_scissor_x[25:16];
      set.y0 = shadow_scissor_y[9:0];
      set.y1 = shadow_scissor_y[25:16];
      set.timeout = shadow_timeout[15:0];
      return set;
    endfunction

    function working_set_t working_set();
      return version_set[version_set.size() - 1];
    endfunction

    function void add_version(working_set_t set, int edge_cycle, int slack);
      version_set.push_back(set);
      version_edge.push_back(edge_cycle);
      version_slack.push_back(slack);
    endfunction

    // Load the working set at the core edge after the write's AXI edge
    function void commit(working_set_t set, int edge_cycle);
      add_version(set, edge_cycle, 1);
      commit_cycle = edge_cycle;
      if (committed)
        return;
      committed = 1'b1;
      if (eager_resync && !synced)
        resync();
      merge_run();
    endfunction

    // Reset the AXI domain at the edge where the reset reaches the slave, which leaves the working set alone
    function void axi_reset(int edge_cycle);
      reset_shadows();
    endfunction

    function int version_certain(int cycle);
      int version;
      version = 0;
      for (int v = 0; v < version_set.size(); v++)
        if (version_edge[v] + version_slack[v] <= cycle)
          version = v;
      return version;
    endfunction

    function int version_possible(int cycle);
      int version;
      version = 0;
      for (int v = 0; v < version_set.size(); v++)
        if (version_edge[v] - version_slack[v] <= cycle)
          version = v;
      return version;
    endfunction

    // Read an AXI register
    function logic [31:0] axi_value(logic [7:0] address);
      working_set_t set;
      set = working_set();
      case ({address[7:2], 2'b00})
        ADDR_ID: return ID_VALUE;
        ADDR_DIE: return shadow_die;
        ADDR_SCISSOR_X: return shadow_scissor_x;
        ADDR_SCISSOR_Y: return shadow_scissor_y;
        ADDR_TIMEOUT: return shadow_timeout;
        ADDR_WORK_DIE: return {30'd0, set.die};
        ADDR_WORK_SCISSOR_X: return scissor_value(set.x0, set.x1);
        ADDR_WORK_SCISSOR_Y: return scissor_value(set.y0, set.y1);
        ADDR_WORK_TIMEOUT: return {16'd0, set.timeout};
        default: return 32'd0;
      endcase
    endfunction

    function logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe, logic [31:0] mask);
      logic [31:0] byte_mask;
      for (int i = 0; i < 4; i++)
        byte_mask[8 * i +: 8] = {8{strobe[i]}};
      return ((old_value & ~byte_mask) | (data & byte_mask)) & mask;
    endfunction

    // Write an AXI register and return the core effects
    function void axi_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, int edge_cycle,
                            output bit skip, output bit clear, output logic [4:0] status_clear, output bit load);
      logic [31:0] mask;
      load = 1'b0;
      skip = 1'b0;
      clear = 1'b0;
      status_clear = '0;
      mask = register_mask(address);
      case ({address[7:2], 2'b00})
        ADDR_DIE: shadow_die = merge_bytes(shadow_die, data, strobe, mask);
        ADDR_SCISSOR_X: shadow_scissor_x = merge_bytes(shadow_scissor_x, data, strobe, mask);
        ADDR_SCISSOR_Y: shadow_scissor_y = merge_bytes(shadow_scissor_y, data, strobe, mask);
        ADDR_TIMEOUT: shadow_timeout = merge_bytes(shadow_timeout, data, strobe, mask);
        ADDR_COMMIT: load = data[0];
        ADDR_COMMAND: begin
          skip = data[0];
          clear = data[1];
        end
        ADDR_STATUS: status_clear = data[4:0];
        default: ;
      endcase
    endfunction

    // Classify a flit at the port
    function int flit_arrival(int source, flit_t flit, int cycle, bit ready, bit counted, bit maybe_counted);
      if (!ready) begin
        if (counted) begin
          counter[CNT_DROPPED]++;
          set_status(STATUS_DROPPED);
        end else if (maybe_counted) begin
          dropped_possible++;
          status_may[STATUS_DROPPED] = 1'b1;
        end
        return FLIT_DROPPED;
      end
      if (fifo_flit[source].size() >= FIFO_DEPTH) begin
        counter[CNT_OVERFLOW]++;
        set_status(STATUS_OVERFLOW);
        return FLIT_OVERFLOW;
      end
      fifo_flit[source].push_back(flit);
      fifo_true[source].push_back(unwrap(source, flit.seq));
      fifo_cycle[source].push_back(cycle + WRITE_LATENCY);
      write_cycle[source].push_back(cycle + WRITE_LATENCY);
      accepted[source]++;
      counter[CNT_RECEIVED]++;
      receive_cycle.push_back(cycle + WRITE_LATENCY);
      // Resync on the first record of in-order traffic, which is the oldest head whenever the design resyncs
      if (eager_resync && committed && !synced) begin
        synced = 1'b1;
        expected = flit.seq;
        expected_true = fifo_true[source][$];
      end
      if (synced)
        check_window(source, fifo_flit[source].size() - 1);
      merge_run();
      return FLIT_ACCEPTED;
    endfunction

    // Unwrap a number to the nearest of its source's last, or of any source's last after a reset
    function int unwrap(int source, logic [15:0] seq);
      int base;
      logic [15:0] step;
      if (source_known[source])
        base = source_true[source];
      else if (any_known)
        base = last_true;
      else
        base = 65536 + int'(seq);
      step = seq - 16'(base);
      base = base + int'($signed(step));
      source_true[source] = base;
      source_known[source] = 1'b1;
      last_true = base;
      any_known = 1'b1;
      return base;
    endfunction

    // Check the sender rule on one record in flight
    function void check_window(int source, int index);
      int distance;
      distance = fifo_true[source][index] - expected_true;
      if (distance > SEQ_WINDOW || distance < -SEQ_WINDOW)
        fail($sformatf("sender rule: seq %h from source %0d lies %0d from the expected number %h, more than %0d",
                       fifo_flit[source][index].seq, source, distance, expected, SEQ_WINDOW));
    endfunction

    function void check_all_windows();
      for (int s = 0; s < SOURCES; s++)
        for (int i = 0; i < fifo_flit[s].size(); i++)
          check_window(s, i);
    endfunction

    function bit head_present(int source);
      return fifo_flit[source].size() != 0;
    endfunction

    function logic [15:0] head_seq(int source);
      return fifo_flit[source][0].seq;
    endfunction

    function bit all_heads();
      for (int s = 0; s < SOURCES; s++)
        if (!head_present(s))
          return 1'b0;
      return 1'b1;
    endfunction

    function bit any_head();
      for (int s = 0; s < SOURCES; s++)
        if (head_present(s))
          return 1'b1;
      return 1'b0;
    endfunction

    // Resync to the oldest head
    function void resync();
      int lowest;
      int best;
      int distance;
      int best_distance;
      lowest = -1;
      for (int s = 0; s < SOURCES; s++)
        if (lowest < 0 && head_present(s))
          lowest = s;
      if (lowest < 0)
        return;
      best = lowest;
      best_distance = 65536;
      for (int s = 0; s < SOURCES; s++)
        if (head_present(s)) begin
          distance = seq_distance(head_seq(lowest), head_seq(s) + 16'd32768);
          if (distance < best_distance) begin
            best = s;
            best_distance = distance;
          end
        end
      expected = head_seq(best);
      expected_true = fifo_true[best][0];
      synced = 1'b1;
      check_all_windows();
    endfunction

    function void skip_to_oldest();
      int best;
      int distance;
      int best_distance;
      best = -1;
      best_distance = 65536;
      for (int s = 0; s < SOURCES; s++)
        if (head_present(s)) begin
          distance = seq_distance(expected, head_seq(s));
          if (distance < best_distance) begin
            best = s;
            best_distance = distance;
          end
        end
      expected = head_seq(best);
      expected_true = fifo_true[best][0];
      counter[CNT_SKIPS]++;
      set_status(STATUS_SKIPPED);
    endfunction

    function void pop(int source);
      void'(fifo_flit[source].pop_front());
      void'(fifo_true[source].pop_front());
      void'(fifo_cycle[source].pop_front());
      popped[source]++;
    endfunction

    function void take(int source);
      expected_triangle entry;
      entry = new();
      entry.flit = fifo_flit[source][0];
      entry.source = source;
      entry.accept_cycle = fifo_cycle[source][0];
      entry.version_low = version_certain(entry.accept_cycle + TAKE_LATENCY);
      expected_true = fifo_true[source][0] + 1;
      pop(source);
      last_take_pop[source] = popped[source];
      for (int s = 0; s < SOURCES; s++)
        entry.take_floor[s] = last_take_pop[s];
      pending.push_back(entry);
      counter[CNT_MERGED]++;
      expected = expected + 16'd1;
    endfunction

    // Apply take, stale and skip
    function void merge_run();
      int found;
      if (!committed)
        return;
      forever begin
        if (!synced) begin
          if (!all_heads())
            return;
          resync();
        end
        found = -1;
        for (int s = 0; s < SOURCES; s++)
          if (found < 0 && head_present(s) && head_seq(s) == expected)
            found = s;
        if (found >= 0) begin
          take(found);
          continue;
        end
        for (int s = 0; s < SOURCES; s++)
          if (found < 0 && head_present(s) && seq_behind(head_seq(s), expected))
            found = s;
        if (found >= 0) begin
          pop(found);
          counter[CNT_STALE]++;
          set_status(STATUS_STALE);
          continue;
        end
        if (all_heads()) begin
          skip_to_oldest();
          continue;
        end
        return;
      end
    endfunction

    // Resync on timeout
    function void resync_timeout();
      if (committed && !synced && any_head()) begin
        resync();
        merge_run();
      end
    endfunction

    // Skip on command
    function void skip_command();
      if (!synced || !any_head())
        return;
      for (int s = 0; s < SOURCES; s++)
        if (head_present(s) && head_seq(s) == expected)
          return;
      skip_to_oldest();
      merge_run();
    endfunction

    // Count credits against their bounds
    function void credit_seen(logic [3:0] credit, int cycle);
      for (int s = 0; s < SOURCES; s++)
        if (credit[s]) begin
          credits_returned[s]++;
          if (credits_returned[s] > popped[s])
            fail($sformatf("cycle %0d: credit %0d to source %0d, but only %0d records have left its FIFO", cycle, credits_returned[s], s, popped[s]));
          else if (write_cycle[s].size() != 0 && cycle < write_cycle[s][0] + TAKE_LATENCY)
            fail($sformatf("cycle %0d: credit to source %0d for a record written at cycle %0d, before the earliest take", cycle, s, write_cycle[s][0]));
          if (write_cycle[s].size() != 0)
            void'(write_cycle[s].pop_front());
        end
      while (floors.size() != 0 && floors[0].due_cycle <= cycle) begin
        for (int s = 0; s < SOURCES; s++)
          if (credits_returned[s] < floors[0].floor[s])
            fail($sformatf("cycle %0d: source %0d has %0d credits back, but %0d records had left its FIFO %0d cycles before seq %h appeared",
                           cycle, s, credits_returned[s], floors[0].floor[s], CREDIT_LATENCY, floors[0].seq));
        void'(floors.pop_front());
      end
    endfunction

    // Pick the working set a triangle used
    function int resolve(expected_triangle entry, result_t seen, bit have_seen, int cycle);
      int low;
      int high;
      bit belongs;
      owned_box_t box;
      lane_record_t record;
      low = entry.version_low > last_version ? entry.version_low : last_version;
      high = version_possible(cycle - 1);
      if (high < low)
        high = low;
      belongs = have_seen && seen.seq == entry.flit.seq;
      for (int v = low; v <= high; v++) begin
        box = clip_box(entry.flit, version_set[v]);
        if (belongs && box.survive) begin
          record = make_lane_record(entry.flit, box);
          if (make_result(record, 0) == seen) begin
            accept_resolution(entry, record, v);

            // Keep later sets that give the same first result, since a later chunk can still tell them apart
            for (int later = v + 1; later <= high; later++) begin
              box = clip_box(entry.flit, version_set[later]);
              if (box.survive && make_result(make_lane_record(entry.flit, box), 0) == seen)
                entry.alternatives.push_back(later);
            end
            return 1;
          end
        end
        if (!belongs && !box.survive) begin
          last_version = v;
          counter[CNT_CULLED]++;
          void'(pending.pop_front());
          return 0;
        end
      end
      box = clip_box(entry.flit, version_set[low]);
      if (belongs && box.survive) begin
        accept_resolution(entry, make_lane_record(entry.flit, box), low);
        return 1;
      end
      if (belongs)
        fail($sformatf("cycle %0d: result for seq %h, which %s culls", cycle, entry.flit.seq, set_text(version_set[low])));
      else if (have_seen)
        fail($sformatf("cycle %0d: result for seq %h, expected seq %h first (%0d results, %s)", cycle, seen.seq, entry.flit.seq,
                       chunk_count(make_lane_record(entry.flit, box)), set_text(version_set[low])));
      else
        fail($sformatf("cycle %0d: no result for seq %h (%0d results expected, %s)", cycle, entry.flit.seq,
                       chunk_count(make_lane_record(entry.flit, box)), set_text(version_set[low])));
      void'(pending.pop_front());
      return -1;
    endfunction

    function void accept_resolution(expected_triangle entry, lane_record_t record, int version);
      entry.resolved = 1'b1;
      entry.record = record;
      entry.chunks = chunk_count(record);
      entry.next_chunk = 0;
      entry.lane = survivors % 8;
      survivors++;
      last_version = version;
      counter[CNT_DISPATCHED]++;
    endfunction

    // Move to another working set that gives every result so far
    function bit switch_version(expected_triangle entry, result_t seen);
      lane_record_t record;
      bit match;
      foreach (entry.alternatives[i]) begin
        record = make_lane_record(entry.flit, clip_box(entry.flit, version_set[entry.alternatives[i]]));
        match = make_result(record, entry.next_chunk) == seen;
        for (int k = 0; k < entry.next_chunk; k++)
          if (make_result(record, k) != make_result(entry.record, k))
            match = 1'b0;
        if (match) begin
          entry.record = record;
          last_version = entry.alternatives[i];
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit awaited(logic [15:0] seq);
      foreach (pending[i])
        if (pending[i].flit.seq == seq)
          return 1'b1;
      return 1'b0;
    endfunction

    // Check one valid result
    function void result_seen(result_t seen, bit taken, int cycle);
      expected_triangle entry;
      result_t wanted;
      credit_floor floor;
      forever begin
        if (pending.size() == 0) begin
          fail($sformatf("cycle %0d: result for seq %h chunk %0d with no triangle outstanding", cycle, seen.seq, seen.chunk));
          return;
        end
        entry = pending[0];
        if (entry.resolved)
          break;
        if (seen.seq != entry.flit.seq && !awaited(seen.seq)) begin
          fail($sformatf("cycle %0d: result for seq %h chunk %0d, which no outstanding triangle has", cycle, seen.seq, seen.chunk));
          return;
        end
        void'(resolve(entry, seen, 1'b1, cycle));
      end
      wanted = make_result(entry.record, entry.next_chunk);
      if (seen != wanted)
        void'(switch_version(entry, seen));
      wanted = make_result(entry.record, entry.next_chunk);
      if (seen != wanted)
        fail($sformatf("cycle %0d: rast_data %h, expected %h (seq %h chunk %0d, die %0d, flit %h)", cycle, seen, wanted, entry.flit.seq,
                       entry.next_chunk, entry.record.die, entry.flit));
      if (!entry.seen) begin
        entry.seen = 1'b1;
        floor = new();
        floor.due_cycle = cycle + CREDIT_LATENCY;
        floor.seq = entry.flit.seq;
        for (int s = 0; s < SOURCES; s++)
          floor.floor[s] = entry.take_floor[s];
        floors.push_back(floor);
      end
      if (taken) begin
        counter[CNT_RESULTS]++;
        result_cycle.push_back(cycle + 1);
        entry.next_chunk++;
        if (entry.next_chunk >= entry.chunks) begin
          counter[CNT_RETIRED]++;
          retire_cycle.push_back(cycle + 1);
          retired_lane = entry.lane;
          retired_record = entry.record;
          void'(pending.pop_front());
        end
      end
    endfunction

    // Settle culled triangles
    function void settle(int cycle);
      result_t nothing;
      nothing = '0;
      while (pending.size() != 0) begin
        if (pending[0].resolved) begin
          fail($sformatf("cycle %0d: seq %h stopped after %0d of %0d results", cycle, pending[0].flit.seq, pending[0].next_chunk, pending[0].chunks));
          void'(pending.pop_front());
        end else
          void'(resolve(pending[0], nothing, 1'b0, cycle));
      end
    endfunction

    // Find results still due
    function bit outstanding_results(int cycle);
      owned_box_t box;
      bit culled;
      int low;
      for (int i = 0; i < pending.size(); i++) begin
        if (pending[i].resolved)
          return 1'b1;
        culled = 1'b0;
        low = pending[i].version_low > last_version ? pending[i].version_low : last_version;
        for (int v = low; v <= version_possible(cycle); v++) begin
          box = clip_box(pending[i].flit, version_set[v]);
          if (!box.survive)
            culled = 1'b1;
        end
        if (!culled)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // Check the credit balance
    function bit credits_settled();
      for (int s = 0; s < SOURCES; s++)
        if (credits_returned[s] != popped[s])
          return 1'b0;
      return 1'b1;
    endfunction

    function int records_held();
      int total;
      total = 0;
      for (int s = 0; s < SOURCES; s++)
        total += fifo_flit[s].size();
      return total;
    endfunction

    // Count events after an edge
    function int unsigned receives_after(int edge_cycle);
      int unsigned total;
      total = 0;
      foreach (receive_cycle[i])
        if (receive_cycle[i] > edge_cycle)
          total++;
      return total;
    endfunction

    function int unsigned results_after(int edge_cycle);
      int unsigned total;
      total = 0;
      foreach (result_cycle[i])
        if (result_cycle[i] > edge_cycle)
          total++;
      return total;
    endfunction

    function int unsigned retires_after(int edge_cycle);
      int unsigned total;
      total = 0;
      foreach (retire_cycle[i])
        if (retire_cycle[i] > edge_cycle)
          total++;
      return total;
    endfunction

  endclass

endpackage
