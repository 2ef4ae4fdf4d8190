// Coalescer: address generation, line lookup and group formation.
// Stage 1 turns up to eight DAQ head entries of one gather into line offsets and words, compares the
// offsets pairwise and parks the batch in a two-entry buffer, so the DAQ pop depends on registered
// state only. Stage 2 takes the first two distinct lines of the buffered batch with all their
// elements, looks both up in the 16-entry table and hashes their banks. Stage 3 holds these two lines,
// forms one group per line (first element of each lane), allocates a slot for a line that misses and
// hands each group to its bank's queue mirror. Lines are allocated in order of first occurrence.
module gcu_coalesce (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [44:0]  gather_base [2],
  input  logic [4:0]   daq_count,
  input  logic [31:0]  daq_index [8],
  input  logic [7:0]   daq_elem [8],
  input  logic         daq_gid [8],
  input  logic         daq_last [8],
  output logic [3:0]   daq_pop,

  input  logic [7:0]   bank_slot_free,
  input  logic [7:0]   bank_entry_free,
  input  logic [5:0]   bank_next_slot [8],
  input  logic         l2_room,

  input  logic         beat_valid,
  input  logic [2:0]   beat_bank,
  input  logic [5:0]   beat_slot,
  input  logic         beat_err,
  input  logic         beat_completes,

  input  logic [5:0]   release_slot [8],
  output logic [7:0]   release_held,

  output logic         group_valid [2],
  output logic [2:0]   group_bank [2],
  output logic [5:0]   group_slot [2],
  output logic         group_miss [2],
  output logic         group_filled [2],
  output logic         group_poison [2],
  output logic [7:0]   group_lanes [2],
  output logic [3:0]   group_ram [2],
  output logic [31:0]  group_word [2],
  output logic [39:0]  group_row [2],
  output logic         group_gid,

  output logic         request_valid [2],
  output logic [40:0]  request_line [2],
  output logic [8:0]   request_id [2],

  output logic         active
);

  // Lines are handled as offsets from the gather's base line. The offset of an element is its index
  // bits 31:4, sign-extended, plus the carry out of base bits 3:0 plus index bits 3:0, so it needs
  // no wide add. It lies within +-2**27, so 29 bits identify a line within a gather, and every
  // compare below also requires the same gather.
  localparam int KEY_W = 29;

  // pair index into the upper triangle of an 8 x 8 matrix
  function automatic int pair(int i, int j);
    return (i < j) ? j * (j - 1) / 2 + i : i * (i - 1) / 2 + j;
  endfunction

  function automatic logic [7:0] matrix_row(logic [27:0] matrix, logic [7:0] select);
    logic [7:0] row;
    row = '0;
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 8; j++)
        row[j] = row[j] | (select[i] && (i == j || matrix[pair(i, j)]));
    return row;
  endfunction

  function automatic logic [7:0] lowest(logic [7:0] vector);
    return vector & ~(vector - 8'd1);
  endfunction

  function automatic logic [2:0] bank_hash(logic [20:0] line);
    logic [2:0] sum;
    sum = '0;
    for (int g = 0; g < 7; g++)
      sum = sum + line[3*g +: 3];
    return sum;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Stage 1
  // ---------------------------------------------------------------------------------------------

  logic [7:0]  take;
  logic [3:0]  take_count;
  logic [7:0]  last_vector;
  logic [3:0]  batch_base;
  logic [27:0] s1_same_line;

  always_comb begin
    logic open_run;
    open_run = 1'b1;
    for (int i = 0; i < 8; i++) begin
      open_run       = open_run && daq_count > 5'(i) && daq_gid[i] == daq_gid[0];
      take[i]        = open_run;
      last_vector[i] = daq_last[i];
      open_run       = open_run && !daq_last[i];
    end
  end

  always_comb begin
    take_count = '0;
    for (int i = 0; i < 8; i++)
      take_count = take_count + 4'(take[i]);
  end

  assign batch_base = gather_base[daq_gid[0]][3:0];

  // line offset and word of each element
  logic [KEY_W-1:0] s1_offset [8];
  logic [3:0]       s1_word [8];

  always_comb
    for (int i = 0; i < 8; i++) begin
      logic [KEY_W-1:0] upper;
      logic [4:0]       low_sum;
      upper      = {daq_index[i][31], daq_index[i][31:4]};
      low_sum    = {1'b0, batch_base} + {1'b0, daq_index[i][3:0]};
      s1_word[i] = low_sum[3:0];
      for (int b = 0; b < KEY_W; b++)
        s1_offset[i][b] = upper[b] ^ (low_sum[4] && &(upper | ~KEY_W'((64'd1 << b) - 64'd1)));
    end

  always_comb
    for (int j = 1; j < 8; j++)
      for (int i = 0; i < j; i++)
        s1_same_line[pair(i, j)] = s1_offset[i] == s1_offset[j];

  // two-entry batch buffer
  logic        buffer_full [2];
  logic [7:0]  buffer_mask [2];
  logic [7:0]  buffer_lead [2];
  logic [KEY_W-1:0] buffer_offset [2][8];
  logic [3:0]  buffer_word [2][8];
  logic [7:0]  buffer_elem [2][8];
  logic [27:0] buffer_same_line [2];
  logic        buffer_gid [2];
  logic        buffer_last [2];
  logic        buffer_push;
  logic        write_ptr;
  logic        read_ptr;

  assign buffer_push = !(buffer_full[0] && buffer_full[1]) && take[0];
  assign daq_pop     = buffer_push ? take_count : 4'd0;

  for (genvar k = 0; k < 2; k++) begin : g_buffer
    logic [KEY_W-1:0] offset [8];
    logic [3:0]  word [8];
    logic [7:0]  elem [8];
    logic [27:0] same_line;
    logic        gid;
    logic        last;
    logic        slot_clk;

    gcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || (buffer_push && write_ptr == k[0])),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      offset    <= s1_offset;
      word      <= s1_word;
      elem      <= daq_elem;
      same_line <= s1_same_line;
      gid       <= daq_gid[0];
      last      <= |(take & last_vector);
    end

    assign buffer_offset[k]    = offset;
    assign buffer_word[k]      = word;
    assign buffer_elem[k]      = elem;
    assign buffer_same_line[k] = same_line;
    assign buffer_gid[k]       = gid;
    assign buffer_last[k]      = last;
  end

  // ---------------------------------------------------------------------------------------------
  // Stage 2
  // ---------------------------------------------------------------------------------------------

  logic        s2_valid;
  logic [7:0]  s2_elem [8];
  logic [3:0]  s2_word [8];
  logic        s2_gid;
  logic [7:0]  s2_taken;
  logic [7:0]  s2_second;
  logic [7:0]  s2_left;

  assign s2_valid = buffer_full[read_ptr];
  assign s2_elem  = buffer_elem[read_ptr];
  assign s2_gid   = buffer_gid[read_ptr];

  always_comb
    for (int i = 0; i < 8; i++)
      s2_word[i] = buffer_word[read_ptr][i];

  // Each buffer entry keeps the leader of its first line registered (entry 0 of a new batch). Both
  // entries work out their pass as if they were the head, so the buffer select comes late here.
  logic [7:0] entry_lead [2][2];
  logic [7:0] entry_taken [2];
  logic [7:0] entry_second [2];
  logic [7:0] entry_left [2];

  always_comb
    for (int k = 0; k < 2; k++) begin
      logic [7:0] first;
      first            = buffer_mask[k] & matrix_row(buffer_same_line[k], buffer_lead[k]);
      entry_lead[k][0] = buffer_lead[k];
      entry_lead[k][1] = lowest(buffer_mask[k] & ~first);
      entry_second[k]  = buffer_mask[k] & matrix_row(buffer_same_line[k], entry_lead[k][1]);
      entry_taken[k]   = first | entry_second[k];
      entry_left[k]    = buffer_mask[k] & ~entry_taken[k];
    end

  assign s2_taken  = entry_taken[read_ptr];
  assign s2_second = entry_second[read_ptr];
  assign s2_left   = entry_left[read_ptr];

  logic [KEY_W-1:0] s2_key [2];
  logic [2:0]       s2_bank [2];

  // Each leader's address is picked straight from both buffer entries. The first leader of the head
  // is kept as a registered one-hot over both entries, so the table compare does not wait for the
  // buffer select to reach every buffered bit.
  logic [15:0] head_lead;
  logic [15:0] pick [2];

  assign pick[0] = head_lead;

  always_comb
    for (int k = 0; k < 2; k++)
      pick[1][8*k +: 8] = (head_lead[8*k +: 8] != 8'd0) ? entry_lead[k][1] : 8'd0;

  // The bank is hashed from the line offset rather than the line. Both give neighbouring lines
  // different banks, and the offset is ready one full add earlier.
  always_comb
    for (int g = 0; g < 2; g++) begin
      s2_key[g] = '0;
      for (int k = 0; k < 2; k++)
        for (int i = 0; i < 8; i++)
          s2_key[g] = s2_key[g] | ({KEY_W{pick[g][8*k+i]}} & buffer_offset[k][i]);
      s2_bank[g] = bank_hash(s2_key[g][20:0]);
    end

  // table and window line state
  logic             table_valid [16];
  logic             table_gid [16];
  logic [KEY_W-1:0] table_key [16];
  logic [2:0]       table_bank [16];
  logic [5:0]       table_slot [16];
  logic             table_filled [16];
  logic             table_poison [16];
  logic [3:0]       table_ptr;

  logic [7:0]       window_valid;
  logic             window_line_of [8];
  logic [7:0]       window_elem [8];
  logic [3:0]       window_word [8];
  logic [KEY_W-1:0] window_key [2];
  logic [2:0]       window_bank [2];
  logic             window_hit [2];
  logic [5:0]       window_slot [2];
  logic             window_filled [2];
  logic             window_poison [2];
  logic             window_gid;
  logic             window_last;

  logic             allocate [2];
  logic [1:0]       allocate_count;
  logic [5:0]       new_slot [2];

  always_comb
    for (int g = 0; g < 2; g++)
      new_slot[g] = bank_next_slot[window_bank[g]];

  // fill beats seen by the table
  logic table_beat [16];
  logic table_filled_now [16];
  logic table_poison_now [16];

  always_comb
    for (int e = 0; e < 16; e++) begin
      table_beat[e]       = beat_valid && beat_bank == table_bank[e] && beat_slot == table_slot[e];
      table_filled_now[e] = table_filled[e] || (table_beat[e] && beat_completes);
      table_poison_now[e] = table_poison[e] || (table_beat[e] && beat_err);
    end

  logic       s2_hit [2];
  logic [5:0] s2_slot [2];
  logic       s2_filled [2];
  logic       s2_poison [2];

  always_comb
    for (int g = 0; g < 2; g++) begin
      s2_hit[g]    = 1'b0;
      s2_slot[g]   = '0;
      s2_filled[g] = 1'b0;
      s2_poison[g] = 1'b0;
      for (int e = 0; e < 16; e++) begin
        logic match;
        match = table_valid[e] && table_gid[e] == s2_gid && table_key[e] == s2_key[g];
        s2_hit[g]    = s2_hit[g] | match;
        s2_slot[g]   = s2_slot[g] | ({6{match}} & table_slot[e]);
        s2_filled[g] = s2_filled[g] | (match && table_filled_now[e]);
        s2_poison[g] = s2_poison[g] | (match && table_poison_now[e]);
      end
      // lines that stage 3 allocates in this cycle
      for (int h = 0; h < 2; h++) begin
        logic match;
        match = allocate[h] && window_gid == s2_gid &&
                window_key[h] == s2_key[g];
        s2_hit[g]  = s2_hit[g] | match;
        s2_slot[g] = s2_slot[g] | ({6{match}} & new_slot[h]);
      end
    end

  // ---------------------------------------------------------------------------------------------
  // Stage 3
  // ---------------------------------------------------------------------------------------------

  logic [7:0] line_elements [2];
  logic [7:0] blocked;
  logic [7:0] member [2];
  logic       line_present [2];
  logic       resource_ok [2];

  always_comb
    for (int j = 0; j < 8; j++) begin
      line_elements[0][j] = window_valid[j] && !window_line_of[j];
      line_elements[1][j] = window_valid[j] && window_line_of[j];
      blocked[j]          = 1'b0;
      for (int i = 0; i < j; i++)
        blocked[j] = blocked[j] || (window_valid[i] && window_line_of[i] == window_line_of[j] &&
                                    window_elem[i][2:0] == window_elem[j][2:0]);
    end

  // A hit needs a queue entry in its bank, a miss also a slot and room in the L2 request queue. The
  // second line may go only when it cannot overtake an allocation of the first.
  always_comb
    for (int g = 0; g < 2; g++) begin
      member[g]       = line_elements[g] & ~blocked;
      line_present[g] = line_elements[g] != 8'd0;
      resource_ok[g]  = bank_entry_free[window_bank[g]] &&
                        (window_hit[g] || (bank_slot_free[window_bank[g]] && l2_room));
    end

  assign group_valid[0] = line_present[0] && resource_ok[0];
  assign group_valid[1] = line_present[1] && resource_ok[1] &&
                          (!line_present[0] ||
                           (window_bank[0] != window_bank[1] && (group_valid[0] || window_hit[0])));

  // A hit takes a fill beat for its slot in the same cycle, so its queue entry is written complete.
  logic window_beat [2];

  always_comb
    for (int g = 0; g < 2; g++)
      window_beat[g] = window_hit[g] && beat_valid && beat_bank == window_bank[g] &&
                       beat_slot == window_slot[g];

  always_comb
    for (int g = 0; g < 2; g++) begin
      allocate[g]     = group_valid[g] && !window_hit[g];
      group_bank[g]   = window_bank[g];
      group_miss[g]   = !window_hit[g];
      group_slot[g]   = window_hit[g] ? window_slot[g] : new_slot[g];
      group_filled[g] = window_hit[g] && (window_filled[g] || (window_beat[g] && beat_completes));
      group_poison[g] = window_hit[g] && (window_poison[g] || (window_beat[g] && beat_err));
    end

  assign allocate_count = 2'(allocate[0]) + 2'(allocate[1]);
  assign group_gid      = window_gid;

  // payload: the member of each lane, and the SRAMs holding any member's word
  always_comb
    for (int g = 0; g < 2; g++) begin
      group_lanes[g] = '0;
      group_ram[g]   = '0;
      group_word[g]  = '0;
      group_row[g]   = '0;
      for (int j = 0; j < 8; j++) begin
        for (int k = 0; k < 8; k++) begin
          logic chosen;
          chosen = member[g][j] && window_elem[j][2:0] == 3'(k);
          group_lanes[g][k]       = group_lanes[g][k] | chosen;
          group_word[g][4*k +: 4] = group_word[g][4*k +: 4] | ({4{chosen}} & window_word[j]);
          group_row[g][5*k +: 5]  = group_row[g][5*k +: 5] | ({5{chosen}} & window_elem[j][7:3]);
        end
        for (int q = 0; q < 4; q++)
          group_ram[g][q] = group_ram[g][q] | (member[g][j] && window_word[j][3:2] == 2'(q));
      end
    end

  // window and buffer update
  logic [7:0] remaining;
  logic       window_load;
  logic       window_exit;

  assign remaining   = window_valid & ~((group_valid[0] ? member[0] : 8'd0) |
                                        (group_valid[1] ? member[1] : 8'd0));
  assign window_load = remaining == 8'd0 && s2_valid;
  assign window_exit = window_valid != 8'd0 && remaining == 8'd0 && window_last;

  logic       full_next [2];
  logic [7:0] mask_next [2];
  logic [7:0] lead_next [2];
  logic       read_ptr_next;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      full_next[k] = buffer_full[k];
      mask_next[k] = buffer_mask[k];
      lead_next[k] = buffer_lead[k];
      if (buffer_push && write_ptr == k[0]) begin
        full_next[k] = 1'b1;
        mask_next[k] = take;
        lead_next[k] = 8'b0000_0001;
      end
      if (window_load && read_ptr == k[0]) begin
        full_next[k] = entry_left[k] != 8'd0;
        mask_next[k] = entry_left[k];
        lead_next[k] = lowest(entry_left[k]);
      end
    end
    read_ptr_next = read_ptr ^ (window_load && s2_left == 8'd0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_full  <= '{1'b0, 1'b0};
      write_ptr    <= 1'b0;
      read_ptr     <= 1'b0;
      window_valid <= '0;
    end else begin
      buffer_full  <= full_next;
      write_ptr    <= write_ptr ^ buffer_push;
      read_ptr     <= read_ptr_next;
      window_valid <= window_load ? s2_taken : remaining;
    end
    buffer_mask <= mask_next;
    buffer_lead <= lead_next;
    for (int k = 0; k < 2; k++)
      head_lead[8*k +: 8] <= (read_ptr_next == k[0] && full_next[k]) ? lead_next[k] : 8'd0;

    if (window_load) begin
      for (int j = 0; j < 8; j++) begin
        window_line_of[j] <= s2_second[j];
        window_elem[j]    <= s2_elem[j];
        window_word[j]    <= s2_word[j];
      end
      window_gid  <= s2_gid;
      window_last <= buffer_last[read_ptr] && s2_left == 8'd0;
    end

    for (int g = 0; g < 2; g++)
      if (window_load) begin
        window_key[g]    <= s2_key[g];
        window_bank[g]   <= s2_bank[g];
        window_hit[g]    <= s2_hit[g];
        window_slot[g]   <= s2_slot[g];
        window_filled[g] <= s2_filled[g];
        window_poison[g] <= s2_poison[g];
      end else begin
        window_hit[g]    <= window_hit[g] || allocate[g];
        window_slot[g]   <= group_slot[g];
        window_filled[g] <= group_filled[g];
        window_poison[g] <= group_poison[g];
      end
  end

  // ---------------------------------------------------------------------------------------------
  // Table update and line requests
  // ---------------------------------------------------------------------------------------------

  // When a gather leaves the coalescer its entries are dropped, including any written in that cycle.
  always_ff @(posedge clk)
    if (rst)
      table_ptr <= '0;
    else
      table_ptr <= table_ptr + 4'(allocate_count);

  // The two allocations of a cycle land in neighbouring entries, one even and one odd, so each half
  // of the table takes its data through one shared select.
  logic half_source [2];

  always_comb
    for (int h = 0; h < 2; h++)
      half_source[h] = !allocate[0] || table_ptr[0] != h[0];

  for (genvar e = 0; e < 16; e++) begin : g_table
    logic             write [2];
    logic             entry_clk;
    logic             gid;
    logic [KEY_W-1:0] key;
    logic [2:0]       bank;
    logic [5:0]       slot;

    assign write[0] = allocate[0] && table_ptr == 4'(e);
    assign write[1] = allocate[1] && (allocate[0] ? table_ptr + 4'd1 == 4'(e) : table_ptr == 4'(e));

    gcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || write[0] || write[1]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      gid  <= window_gid;
      key  <= window_key[half_source[e%2]];
      bank <= window_bank[half_source[e%2]];
      slot <= new_slot[half_source[e%2]];
    end

    assign table_gid[e]  = gid;
    assign table_key[e]  = key;
    assign table_bank[e] = bank;
    assign table_slot[e] = slot;

    always_ff @(posedge clk) begin
      if (rst)
        table_valid[e] <= 1'b0;
      else if (write[0] || write[1])
        table_valid[e] <= !window_exit;
      else if (window_exit && table_gid[e] == window_gid)
        table_valid[e] <= 1'b0;

      if (write[0] || write[1]) begin
        table_filled[e] <= 1'b0;
        table_poison[e] <= 1'b0;
      end else begin
        table_filled[e] <= table_filled_now[e];
        table_poison[e] <= table_poison_now[e];
      end
    end
  end

  // The line is the base line plus the offset. The low 29 bits are added here and the carry into
  // the upper 12 bits is applied as the request leaves, which keeps the add off one long path.
  logic [KEY_W-1:0] request_low [2];
  logic [1:0]       request_adjust [2];
  logic             request_gid;

  always_ff @(posedge clk) begin
    if (rst)
      request_valid <= '{1'b0, 1'b0};
    else
      request_valid <= allocate;
    request_gid <= window_gid;
    for (int g = 0; g < 2; g++) begin
      logic [KEY_W:0] sum;
      sum               = {1'b0, gather_base[window_gid][32:4]} + {1'b0, window_key[g]};
      request_low[g]    <= sum[KEY_W-1:0];
      request_adjust[g] <= 2'(sum[KEY_W]) - 2'(window_key[g][KEY_W-1]);
      request_id[g]     <= {window_bank[g], new_slot[g]};
    end
  end

  always_comb
    for (int g = 0; g < 2; g++)
      request_line[g] = {gather_base[request_gid][44:33] + {{10{request_adjust[g][1]}}, request_adjust[g]},
                         request_low[g]};

  // ---------------------------------------------------------------------------------------------
  // Release check: a table entry or a waiting line names the slot at a bank's release pointer
  // ---------------------------------------------------------------------------------------------

  always_comb begin
    release_held = '0;
    for (int e = 0; e < 16; e++) begin
      logic named;
      named = table_valid[e] && table_slot[e] == release_slot[table_bank[e]];
      for (int b = 0; b < 8; b++)
        release_held[b] = release_held[b] | (named && table_bank[e] == 3'(b));
    end
    for (int g = 0; g < 2; g++) begin
      logic named;
      named = line_present[g] && window_hit[g] && window_slot[g] == release_slot[window_bank[g]];
      for (int b = 0; b < 8; b++)
        release_held[b] = release_held[b] | (named && window_bank[g] == 3'(b));
    end
  end

  always_comb begin
    active = buffer_full[0] || buffer_full[1] || window_valid != 8'd0 ||
             request_valid[0] || request_valid[1];
    for (int e = 0; e < 16; e++)
      active = active || table_valid[e];
  end

  // ---------------------------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------------------------

  // two groups never share a bank, and a miss never allocates into a full bank
  assert property (@(posedge clk) disable iff (rst)
    !(group_valid[0] && group_valid[1] && group_bank[0] == group_bank[1]));

  for (genvar g = 0; g < 2; g++) begin : g_check
    logic slot_free;

    assign slot_free = bank_slot_free[window_bank[g]];

    assert property (@(posedge clk) disable iff (rst) !(allocate[g] && !slot_free));
  end

endmodule
