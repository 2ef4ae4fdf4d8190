// Reference model of the lbank partition at its ports
package lbank_ref_pkg;
  import gcu_pkg::*;

  localparam int LANES = 8;
  localparam int SLOTS = 64;

  typedef struct packed {
    logic                rst_n;
    logic                scan_en;
    logic                fill_valid;
    logic [5:0]          fill_slot;
    logic                fill_beat;
    logic [511:0]        fill_data;
    logic                rq_valid;
    logic [RQ_IDX_W-1:0] rq_idx;
    logic [31:0]         rq_word;
    logic [39:0]         rq_row;
    logic                gnt_valid;
    logic [RQ_IDX_W-1:0] gnt_idx;
    logic [5:0]          gnt_slot;
    logic [7:0]          gnt_lanes;
    logic [3:0]          gnt_ram;
    logic                gnt_poison;
  } lbank_inputs_t;

  // SECDED (72,64) with poison on c0 and c1
  function automatic logic [71:0] secded_encode(logic [63:0] data, logic poison);
    logic [7:0] check;
    int bit_index;

    check = '0;
    bit_index = 0;
    for (int position = 3; position <= 71; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int j = 0; j < 7; j++) begin
          if (position[j]) check[j] ^= data[bit_index];
        end
        bit_index++;
      end
    end
    check[7] = ^data ^ ^check[6:0];

    if (poison) check[1:0] = ~check[1:0];
    return {check, data};
  endfunction

  // xorshift64* so that runs repeat on any simulator and start state
  class lbank_random;
    logic [63:0] state;

    function new(int unsigned seed);
      state = {32'h9e3779b9, seed} ^ 64'h2545f4914f6cdd1d;
      if (state == '0) state = 64'd1;
      repeat (4) void'(next());
    endfunction

    function logic [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545f4914f6cdd1d;
    endfunction

    function int unsigned below(int unsigned limit);
      logic [63:0] value;
      value = next();
      return int'(value[63:32] % limit);
    endfunction

    // true with a probability of percent/100
    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // Cycle model: step() takes the inputs sampled at one rising edge and leaves
  // the outputs expected after it.
  class lbank_model;
    logic [255:0]        sram       [4][SLOTS];
    bit                  sram_known [4][SLOTS];

    logic [31:0]         payload_word  [RQ_DEPTH];
    logic [39:0]         payload_row   [RQ_DEPTH];
    bit                  payload_known [RQ_DEPTH];

    bit                  fill_valid;
    logic [5:0]          fill_slot;
    logic                fill_beat;
    logic [511:0]        fill_data;

    bit                  grant_valid;
    logic [7:0]          grant_lanes;
    logic                grant_poison;
    logic [31:0]         grant_word;
    logic [39:0]         grant_row;
    logic [1023:0]       grant_line;

    bit                  reset_q;
    bit                  scan_q;
    int                  reset_edges;

    // expected outputs, judged only while defined
    bit                  defined;
    logic [575:0]        ret_data;
    logic [39:0]         ret_row;

    // broken port rule, empty when the stimulus was legal
    string               fault;

    function new();
      for (int q = 0; q < 4; q++) begin
        for (int s = 0; s < SLOTS; s++) begin
          sram[q][s] = '0;
          sram_known[q][s] = 0;
        end
      end
      for (int i = 0; i < RQ_DEPTH; i++) begin
        payload_word[i] = '0;
        payload_row[i] = '0;
        payload_known[i] = 0;
      end
      fill_valid = 0;
      fill_slot = '0;
      fill_beat = 0;
      fill_data = '0;
      grant_valid = 0;
      grant_lanes = '0;
      grant_poison = 0;
      grant_word = '0;
      grant_row = '0;
      grant_line = '0;
      reset_q = 0;
      scan_q = 0;
      reset_edges = 0;
      defined = 0;
      ret_data = '0;
      ret_row = '0;
      fault = "";
    endfunction

    function void step(lbank_inputs_t in);
      bit reset_now;
      bit write_now;
      logic [3:0] word;
      int q;

      reset_now = reset_q;
      write_now = fill_valid && !in.scan_en && !reset_now;
      fault = "";

      // output register
      ret_data = '0;
      ret_row = '0;
      if (!reset_now && grant_valid) begin
        for (int k = 0; k < LANES; k++) begin
          if (grant_lanes[k]) begin
            word = grant_word[4*k +: 4];
            ret_data[72*k +: 72] = secded_encode(grant_line[64*word +: 64], grant_poison);
            ret_row[5*k +: 5] = grant_row[5*k +: 5];
          end
        end
      end

      // From an unknown state (power-up, shift) the output register is zero
      // only after the second edge at which the reset register is set, because
      // the gate enable registers take the reset one edge late.
      if (reset_now && !in.scan_en && !scan_q) reset_edges++;
      else reset_edges = 0;
      if (in.scan_en) defined = 0;
      else if (reset_edges >= 2) defined = 1;

      // grant stage and SRAM read
      grant_valid = in.gnt_valid && !reset_now && !in.scan_en;
      if (grant_valid) begin
        grant_lanes = in.gnt_lanes;
        grant_poison = in.gnt_poison;
        grant_word = payload_word[in.gnt_idx];
        grant_row = payload_row[in.gnt_idx];
        grant_line = '0;
        if (in.rq_valid && in.rq_idx == in.gnt_idx) fault = "rq and grant on one entry at one edge";
        for (q = 0; q < 4; q++) begin
          if (in.gnt_ram[q]) begin
            if (write_now && (q >> 1) == int'(fill_beat)) fault = $sformatf("grant reads SRAM %0d while a fill writes it", q);
            grant_line[256*q +: 256] = sram[q][in.gnt_slot];
          end
        end
        for (int k = 0; k < LANES; k++) begin
          if (in.gnt_lanes[k]) begin
            word = grant_word[4*k +: 4];
            q = int'(word[3:2]);
            if (!payload_known[in.gnt_idx]) fault = $sformatf("grant of entry %0d that holds no payload", in.gnt_idx);
            else if (!in.gnt_ram[q]) fault = $sformatf("lane %0d reads SRAM %0d outside gnt_ram", k, q);
            else if (!sram_known[q][in.gnt_slot]) fault = $sformatf("lane %0d reads slot %0d SRAM %0d that holds no line", k, in.gnt_slot, q);
          end
        end
      end

      // SRAM write from the fill register, held off by the registered reset
      if (write_now) begin
        for (int half = 0; half < 2; half++) begin
          q = 2 * fill_beat + half;
          sram[q][fill_slot] = fill_data[256*half +: 256];
          sram_known[q][fill_slot] = 1;
        end
      end

      // fill register
      fill_valid = in.fill_valid && !reset_now;
      fill_slot = in.fill_slot;
      fill_beat = in.fill_beat;
      fill_data = in.fill_data;

      // payload store
      if (reset_now || in.scan_en) begin
        for (int i = 0; i < RQ_DEPTH; i++) payload_known[i] = 0;
      end
      else if (in.rq_valid) begin
        payload_word[in.rq_idx] = in.rq_word;
        payload_row[in.rq_idx] = in.rq_row;
        payload_known[in.rq_idx] = 1;
      end

      reset_q = !in.rst_n;
      scan_q = in.scan_en;
    endfunction
  endclass

endpackage
