`timescale 1ns/1ps
// Reference model of the gcu ports and registers
package gcu_ref_pkg;

  // register map
  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_CTRL        = 8'h04;
  localparam logic [7:0] REG_STATUS      = 8'h08;
  localparam logic [7:0] REG_CONFIG      = 8'h0C;
  localparam logic [7:0] REG_GATHERS     = 8'h10;
  localparam logic [7:0] REG_ELEMENTS    = 8'h14;
  localparam logic [7:0] REG_L2REQ       = 8'h18;
  localparam logic [7:0] REG_REPLAYS     = 8'h1C;
  localparam logic [7:0] REG_FILL_DROP   = 8'h20;
  localparam logic [7:0] REG_FILL_ERR    = 8'h24;
  localparam logic [7:0] REG_COUNT_CLEAR = 8'h28;

  localparam logic [31:0] ID_VALUE     = 32'h4743_5501;
  localparam logic [31:0] CONFIG_VALUE = 32'h0008_0809;
  localparam logic [1:0]  RESP_OKAY    = 2'b00;
  localparam logic [1:0]  RESP_SLVERR  = 2'b10;

  // event counters the scoreboard can derive from the ports (REPLAYS cannot)
  localparam int CNT_GATHERS   = 0;
  localparam int CNT_ELEMENTS  = 1;
  localparam int CNT_L2REQ     = 2;
  localparam int CNT_FILL_DROP = 3;
  localparam int CNT_FILL_ERR  = 4;
  localparam int NCOUNT        = 5;

  localparam int MAX_HELD = 2;
  localparam int MAX_INDEX_OUTSTANDING = 8;
  localparam int TABLE_LINES = 16;
  localparam int WINDOW = 8;

  // Test threads sample at the edge and change their outputs this long after it. Verilator lets a
  // thread's nonblocking write reach flops clocked by the same edge, so a plain <= acts a cycle early.
  localparam realtime DRIVE = 0.01;

  // run state shared by the bench
  int cycle = 0;
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  typedef struct packed {
    logic [44:0]        base;
    logic [255:0]       mask;
    logic [5:0]         tag;
    logic [255:0][31:0] index;
  } gather_t;

  // gathers by tag, filled by the test and read by the index source
  gather_t tag_table [64];

  function automatic int register_counter(logic [7:0] address);
    case ({address[7:2], 2'b00})
      REG_GATHERS:   return CNT_GATHERS;
      REG_ELEMENTS:  return CNT_ELEMENTS;
      REG_L2REQ:     return CNT_L2REQ;
      REG_FILL_DROP: return CNT_FILL_DROP;
      REG_FILL_ERR:  return CNT_FILL_ERR;
      default:       return -1;
    endcase
  endfunction

  function automatic string counter_name(int k);
    case (k)
      CNT_GATHERS:   return "GATHERS";
      CNT_ELEMENTS:  return "ELEMENTS";
      CNT_L2REQ:     return "L2REQ";
      CNT_FILL_DROP: return "FILL_DROP";
      CNT_FILL_ERR:  return "FILL_ERR";
      default:       return "?";
    endcase
  endfunction

  // addressing, in 8-byte units
  function automatic logic [44:0] element_address(logic [44:0] base, logic [31:0] index);
    /* verilator no_inline_task */
    return base + {{13{index[31]}}, index};
  endfunction

  function automatic logic [40:0] element_line(logic [44:0] base, logic [31:0] index);
    /* verilator no_inline_task */
    logic [44:0] address;
    address = element_address(base, index);
    return address[44:4];
  endfunction

  // bank hash, used only to build conflicting stimulus
  function automatic logic [2:0] line_bank(logic [40:0] line);
    /* verilator no_inline_task */
    logic [2:0] sum;
    sum = '0;
    for (int g = 0; g < 7; g++) sum = sum + line[3*g +: 3];
    return sum;
  endfunction

  // memory content: a hash of line, word and the line's store version
  logic [63:0] memory_seed = 64'h5eed_0f_9c0_aa17;
  int unsigned line_version [logic [40:0]];

  function automatic int unsigned version_of(logic [40:0] line);
    return line_version.exists(line) ? line_version[line] : 0;
  endfunction

  function automatic void store_line(logic [40:0] line);
    line_version[line] = version_of(line) + 1;
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] x);
    /* verilator no_inline_task */
    x = (x ^ (x >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    x = (x ^ (x >> 27)) * 64'h94d0_49bb_1331_11eb;
    return x ^ (x >> 31);
  endfunction

  function automatic logic [63:0] memory_word(logic [40:0] line, logic [3:0] word, int unsigned version);
    logic [63:0] hash;
    logic [63:0] kind;
    hash = mix64({line, word, 19'd0} + 64'(version) * 64'h9e37_79b9_7f4a_7c15 + memory_seed);
    kind = mix64(hash ^ 64'h1);
    if (kind[4:0] == 5'd0) return '0;
    if (kind[4:0] == 5'd1) return '1;
    return hash;
  endfunction

  function automatic logic [511:0] fill_data(logic [40:0] line, logic beat, int unsigned version);
    logic [511:0] data;
    for (int w = 0; w < 8; w++) data[64*w +: 64] = memory_word(line, {beat, 3'(w)}, version);
    return data;
  endfunction

  // A store to one line that L2 shows from the line's n-th request on, while earlier requests
  // still return the old data. The L2 model and the scoreboard count the requests each on its own.
  logic [40:0] store_target = '0;
  int          store_from   = 0;

  function automatic int unsigned request_version(logic [40:0] line, int count);
    if (store_from != 0 && line == store_target && count >= store_from) return version_of(line) + 1;
    return version_of(line);
  endfunction

  // fill errors: a fixed function of line and beat while a rate is set
  int unsigned err_salt = 0;
  int unsigned err_rate = 0;

  function automatic bit fill_err(logic [40:0] line, logic beat);
    logic [63:0] hash;
    if (err_rate == 0) return 1'b0;
    hash = mix64({line, beat, 22'd0} ^ {32'd0, err_salt} ^ 64'h0bad_c0de_0000_0000);
    return hash[7:0] < err_rate[7:0] || err_rate >= 256;
  endfunction

  function automatic bit line_poisoned(logic [40:0] line);
    return fill_err(line, 1'b0) || fill_err(line, 1'b1);
  endfunction

  // SECDED (72,64): data bit i sits at the (i+1)-th position from 3 up that is not a power of two
  function automatic logic [6:0][63:0] build_check_masks();
    logic [6:0][63:0] masks;
    int position;
    masks    = '0;
    position = 2;
    for (int i = 0; i < 64; i++) begin
      position++;
      while ((position & (position - 1)) == 0) position++;
      for (int j = 0; j < 7; j++) masks[j][i] = position[j];
    end
    return masks;
  endfunction

  localparam logic [6:0][63:0] CHECK_MASK = build_check_masks();

  function automatic logic [7:0] secded_check(logic [63:0] data);
    /* verilator no_inline_task */
    logic [7:0] check;
    for (int j = 0; j < 7; j++) check[j] = ^(data & CHECK_MASK[j]);
    check[7] = ^data ^ ^check[6:0];
    return check;
  endfunction

  function automatic logic [71:0] lane_value(logic [63:0] data, bit poison);
    /* verilator no_inline_task */
    logic [7:0] check;
    check = secded_check(data);
    if (poison) check[1:0] = ~check[1:0];
    return {check, data};
  endfunction

  function automatic logic [71:0] expected_element(logic [44:0] base, logic [31:0] index, int unsigned version);
    logic [44:0] address;
    address = element_address(base, index);
    return lane_value(memory_word(address[44:4], address[3:0], version), line_poisoned(address[44:4]));
  endfunction

  // Line requests of one gather, or -1 where the coalescing order leaves the count open.
  // A line is merged while it is among the last 16 lines the gather requested. Elements move in
  // windows of up to 8 whose lines may be allocated in any order, so element order can be off by
  // 7 allocations at each end: a re-reference is certain to hit within 1 and to miss from 30.
  function automatic int expected_requests(gather_t g);
    logic [40:0] lines [$];
    logic [40:0] distinct [$];
    int allocated [$];
    int requests;
    for (int e = 0; e < 256; e++) begin
      if (g.mask[e]) lines.push_back(element_line(g.base, g.index[e]));
    end
    foreach (lines[i]) begin
      bit seen;
      seen = 0;
      foreach (distinct[d]) if (distinct[d] == lines[i]) seen = 1;
      if (!seen) distinct.push_back(lines[i]);
    end
    if (distinct.size() <= TABLE_LINES) return distinct.size();

    requests = 0;
    foreach (lines[i]) begin
      int last;
      int distance;
      last = -1;
      for (int k = allocated.size() - 1; k >= 0 && last < 0; k--) begin
        if (lines[allocated[k]] == lines[i]) last = k;
      end
      distance = requests - 1 - last;
      if (last >= 0 && distance <= TABLE_LINES - 2 * WINDOW + 1) continue;
      if (last >= 0 && distance < TABLE_LINES + 2 * (WINDOW - 1)) return -1;
      allocated.push_back(i);
      requests++;
    end
    return requests;
  endfunction

endpackage
