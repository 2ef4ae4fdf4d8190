// Port stimulus for the lbank testbench, under the rules the top keeps
package lbank_stimulus_pkg;
  import gcu_pkg::*;
  import lbank_ref_pkg::*;

  localparam int NEVER        = 32'h7fffffff;
  localparam int FLUSH_CYCLES = 1200;

  typedef enum logic [2:0] {TRAFFIC, IDLE, RESET, SHIFT, FLUSH, SWEEP} phase_kind_t;

  // knob sets applied when a phase starts
  typedef enum logic [2:0] {KEEP, SHUFFLE, EARLY_PAIR, EARLY_MIXED, STRESS} knob_set_t;

  // cycles is the reset length for RESET; entry allows a fill or payload at
  // the first reset edge; access adds two forced cycles after reset
  typedef struct packed {
    phase_kind_t kind;
    int          cycles;
    knob_set_t   knobs;
    logic        entry;
    logic        access;
  } phase_t;

  class lbank_stimulus;
    lbank_random   rng;
    // Fills at the first reset edge draw from their own source, which leaves the traffic's draws as they were.
    lbank_random   entry_rng;

    // inputs of the next edge
    lbank_inputs_t drive;
    logic          wake;
    logic [3:0]    scan_in;
    bit            shift_clock;
    int            edge_number;

    // what the previous edge left behind
    bit            reset_acts;
    int            written_pair;
    bit            granted_last_edge;
    bit            grants_blocked;

    // knobs
    int            fill_percent;
    int            alloc_percent;
    int            rq_percent;
    int            grant_percent;
    int            wake_extra_percent;
    int            full_ram_percent;
    int            oldest_percent;
    int            fresh_percent;
    int            pending_percent;
    int            max_pending;
    int            word_mode;
    bit            garbage;
    int            pool [$];

    // slot state
    bit            slot_pending [SLOTS];
    logic [1:0]    beats_left   [SLOTS];
    int            pair_ready   [SLOTS][2];
    int            slot_refs    [SLOTS];
    logic [1023:0] slot_line    [SLOTS];
    bit            slot_poison  [SLOTS];
    bit            slot_queued  [SLOTS];

    // request-queue entries
    bit            entry_live      [RQ_DEPTH];
    int            entry_free_from [RQ_DEPTH];
    int            entry_ready     [RQ_DEPTH];
    int            entry_birth     [RQ_DEPTH];
    logic [5:0]    entry_slot      [RQ_DEPTH];
    logic [7:0]    entry_lanes     [RQ_DEPTH];
    logic [31:0]   entry_word      [RQ_DEPTH];
    logic [3:0]    entry_ram       [RQ_DEPTH];

    // test script
    phase_t        phases [$];
    int            phase_step;
    int            cached [$];
    int            saved_alloc_percent;
    int            saved_rq_percent;
    bit            junk_in_reset;

    // slots read back in full, as {slot, half}
    int            sweep [$];

    // event counts
    int            count_grants;
    int            count_back_to_back;
    int            count_earliest;
    int            count_beside_write;
    int            count_after_rq;
    int            count_fills;
    int            count_rq;
    int            count_resets;
    int            count_first_access;
    int            count_idle;
    int            count_swept;
    int            count_entry_fills;

    function new(string test_name, int unsigned seed, int slot_pool);
      rng = new(seed);
      entry_rng = new(seed ^ 32'h5a5a5a5a);
      drive = '0;
      drive.rst_n = 1'b0;
      wake = 1'b0;
      scan_in = '0;
      shift_clock = 0;
      edge_number = 0;
      reset_acts = 0;
      written_pair = -1;
      granted_last_edge = 0;
      grants_blocked = 0;
      garbage = test_name != "stress";
      wake_extra_percent = test_name == "traffic" ? 10 : 0;
      phase_step = 0;
      saved_alloc_percent = 0;
      saved_rq_percent = 0;
      junk_in_reset = 0;
      count_grants = 0;
      count_back_to_back = 0;
      count_earliest = 0;
      count_beside_write = 0;
      count_after_rq = 0;
      count_fills = 0;
      count_rq = 0;
      count_resets = 0;
      count_first_access = 0;
      count_idle = 0;
      count_swept = 0;
      count_entry_fills = 0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_pending[s] = 0;
        beats_left[s] = '0;
        pair_ready[s][0] = NEVER;
        pair_ready[s][1] = NEVER;
        slot_refs[s] = 0;
        slot_line[s] = '0;
        slot_poison[s] = 0;
        slot_queued[s] = 0;
      end
      for (int i = 0; i < RQ_DEPTH; i++) begin
        entry_live[i] = 0;
        entry_free_from[i] = 0;
        entry_ready[i] = NEVER;
        entry_birth[i] = 0;
        entry_slot[i] = '0;
        entry_lanes[i] = '0;
        entry_word[i] = '0;
        entry_ram[i] = '0;
      end
      make_pool(slot_pool);
      apply_knobs(SHUFFLE);
      script(test_name);
    endfunction

    // test scripts

    function void add(phase_kind_t kind, int cycles, knob_set_t knobs = KEEP, bit entry = 0, bit access = 0);
      phase_t phase;
      if (cycles <= 0 && kind != SWEEP) return;
      phase.kind = kind;
      phase.cycles = cycles;
      phase.knobs = knobs;
      phase.entry = entry;
      phase.access = access;
      phases.push_back(phase);
    endfunction

    function void script(string test_name);
      // power-up reset with wake low
      add(RESET, test_name == "reset" ? 4 : 4 + rng.below(4), KEEP, 0, 1);

      case (test_name)
        "traffic": begin
          repeat (16) add(TRAFFIC, 300 + rng.below(200), SHUFFLE);
        end

        // fills on every edge and grants at the first edge that allows them
        "fill_grant": begin
          add(TRAFFIC, 1500, EARLY_PAIR);
          add(TRAFFIC, 1500, EARLY_MIXED);
        end

        // ends with the load and idle windows of the power runs
        "idle": begin
          repeat (60) begin
            add(TRAFFIC, 20 + rng.below(120), SHUFFLE);
            add(IDLE, 1 + rng.below(40));
            if (rng.chance(30)) begin
              add(RESET, 4, KEEP, 0, rng.chance(50));
              add(IDLE, rng.below(10));
            end
          end
          add(TRAFFIC, 500, SHUFFLE);
          add(IDLE, 500);
        end

        "reset": begin
          repeat (80) begin
            add(TRAFFIC, 10 + rng.below(120), SHUFFLE);
            add(RESET, rng.chance(75) ? 4 : 5 + rng.below(6), KEEP, 1, 1);
          end
          add(TRAFFIC, 200);
        end

        // junk on every input in shift, then read every line back
        "scan": begin
          add(TRAFFIC, 800, SHUFFLE);
          add(IDLE, 4);
          add(SHIFT, 150);
          add(FLUSH, FLUSH_CYCLES);
          add(RESET, 4, KEEP, 0, 1);
          add(SWEEP, 0);
          add(TRAFFIC, 400, SHUFFLE);
        end

        "stress": begin
          add(TRAFFIC, 3500, STRESS);
        end

        default: ;
      endcase
      add(IDLE, 3);
    endfunction

    function bit known_test(string test_name);
      return test_name inside {"traffic", "fill_grant", "idle", "reset", "scan", "stress"};
    endfunction

    function void apply_knobs(knob_set_t knobs);
      case (knobs)
        SHUFFLE: begin
          fill_percent = 30 + rng.below(71);
          alloc_percent = 20 + rng.below(81);
          rq_percent = 20 + rng.below(81);
          grant_percent = 30 + rng.below(71);
          full_ram_percent = rng.below(101);
          oldest_percent = rng.below(101);
          fresh_percent = rng.below(101);
          pending_percent = rng.below(101);
          max_pending = 1 + rng.below(8);
          word_mode = rng.below(4);
        end
        EARLY_PAIR, EARLY_MIXED: begin
          fill_percent = 100;
          alloc_percent = 100;
          rq_percent = 70;
          grant_percent = 100;
          full_ram_percent = knobs == EARLY_PAIR ? 100 : 50;
          oldest_percent = 100;
          fresh_percent = 90;
          pending_percent = 90;
          max_pending = knobs == EARLY_PAIR ? 2 : 4;
          word_mode = knobs == EARLY_PAIR ? 2 : 3;
        end
        STRESS: begin
          fill_percent = 80;
          alloc_percent = 100;
          rq_percent = 100;
          grant_percent = 100;
          full_ram_percent = 30;
          oldest_percent = 50;
          fresh_percent = 50;
          pending_percent = 50;
          max_pending = 8;
          word_mode = 3;
        end
        default: ;
      endcase
    endfunction

    function void make_pool(int size);
      int order [SLOTS];
      int j;
      int swap;
      for (int s = 0; s < SLOTS; s++) order[s] = s;
      for (int s = SLOTS - 1; s > 0; s--) begin
        j = rng.below(s + 1);
        swap = order[s];
        order[s] = order[j];
        order[j] = swap;
      end
      pool.delete();
      for (int s = 0; s < size && s < SLOTS; s++) pool.push_back(order[s]);
    endfunction

    // helpers

    function logic [1023:0] random_line();
      logic [1023:0] line;
      for (int i = 0; i < 16; i++) line[64*i +: 64] = rng.next();
      return line;
    endfunction

    function logic [7:0] random_lanes(logic [7:0] allowed);
      logic [7:0] lanes;
      if (allowed == '0) return '0;
      do begin
        lanes = 8'(rng.next()) & allowed;
      end while (lanes == '0);
      return lanes;
    endfunction

    function logic [3:0] ram_of(logic [31:0] words, logic [7:0] lanes);
      logic [3:0] ram;
      logic [3:0] word;
      ram = '0;
      for (int k = 0; k < LANES; k++) begin
        word = words[4*k +: 4];
        if (lanes[k]) ram[word[3:2]] = 1'b1;
      end
      return ram;
    endfunction

    // SRAMs that a grant may name at the next edge
    function logic [3:0] ram_allowed();
      if (written_pair < 0) return 4'b1111;
      return written_pair == 0 ? 4'b1100 : 4'b0011;
    endfunction

    function bit slot_cached(int s);
      return !slot_pending[s] && pair_ready[s][0] != NEVER && pair_ready[s][1] != NEVER;
    endfunction

    function int pending_count();
      int count;
      count = 0;
      foreach (pool[i]) count += int'(slot_pending[pool[i]]);
      return count;
    endfunction

    function logic [7:0] grantable_lanes(int i);
      logic [7:0] lanes;
      logic [3:0] word;
      int pair;
      lanes = '0;
      for (int k = 0; k < LANES; k++) begin
        word = entry_word[i][4*k +: 4];
        pair = int'(word[3]);
        if (entry_lanes[i][k] && pair_ready[entry_slot[i]][pair] <= edge_number && pair != written_pair) lanes[k] = 1'b1;
      end
      return lanes;
    endfunction

    function bit line_landed(int i);
      logic [3:0] word;
      for (int k = 0; k < LANES; k++) begin
        word = entry_word[i][4*k +: 4];
        if (entry_lanes[i][k] && pair_ready[entry_slot[i]][word[3]] == edge_number) return 1;
      end
      return 0;
    endfunction

    function bit entries_busy();
      for (int i = 0; i < RQ_DEPTH; i++) if (entry_live[i]) return 1;
      return 0;
    endfunction

    // Reset frees every entry and drops fills still owed; lines already written stay.
    function void reset_state();
      for (int i = 0; i < RQ_DEPTH; i++) begin
        entry_live[i] = 0;
        entry_free_from[i] = 0;
        entry_lanes[i] = '0;
      end
      for (int s = 0; s < SLOTS; s++) begin
        slot_refs[s] = 0;
        slot_pending[s] = 0;
        beats_left[s] = '0;
      end
    endfunction

    // idle port values: every valid low, fields held as the top's gated port registers hold them
    function void clear_drive();
      drive.fill_valid = 0;
      drive.rq_valid = 0;
      drive.gnt_valid = 0;
      scan_in = '0;
    endfunction

    // junk on every field, as the top's port registers give while they shift
    function void junk_fields();
      logic [63:0] junk;
      junk = garbage ? rng.next() : '0;
      drive.fill_slot = junk[5:0];
      drive.fill_beat = junk[6];
      for (int i = 0; i < 8; i++) drive.fill_data[64*i +: 64] = garbage ? rng.next() : '0;
      drive.rq_idx = junk[10:7];
      drive.rq_word = junk[42:11];
      drive.rq_row = garbage ? 40'(rng.next()) : '0;
      drive.gnt_idx = junk[46:43];
      drive.gnt_slot = junk[52:47];
      drive.gnt_lanes = junk[60:53];
      drive.gnt_ram = junk[63:60];
      drive.gnt_poison = junk[0];
      scan_in = junk[3:0];
    endfunction

    // traffic at one edge

    function void allocate_slot(bit force_it);
      int candidates [$];
      int s;
      if (pending_count() >= max_pending) return;
      if (!force_it && !rng.chance(alloc_percent)) return;
      foreach (pool[i]) begin
        if (!slot_pending[pool[i]] && slot_refs[pool[i]] == 0 && !slot_queued[pool[i]]) candidates.push_back(pool[i]);
      end
      if (candidates.size() == 0) return;
      s = candidates[rng.below(candidates.size())];
      slot_pending[s] = 1;
      beats_left[s] = 2'b11;
      pair_ready[s][0] = NEVER;
      pair_ready[s][1] = NEVER;
      slot_line[s] = random_line();
      slot_poison[s] = rng.chance(25);
    endfunction

    function void plan_grant(bit force_it);
      int candidates [$];
      int i;
      logic [7:0] lanes;
      logic [3:0] needed;
      logic [3:0] allowed;
      logic [3:0] ram;
      logic [3:0] word;
      bit earliest;

      if (grants_blocked || (!force_it && !rng.chance(grant_percent))) return;
      for (int j = 0; j < RQ_DEPTH; j++) begin
        if (entry_live[j] && entry_ready[j] <= edge_number && grantable_lanes(j) != '0) candidates.push_back(j);
      end
      if (candidates.size() == 0) return;

      // oldest entry, as the arbiter picks, or any, or one whose line has just landed
      i = candidates[rng.below(candidates.size())];
      if (rng.chance(oldest_percent)) begin
        foreach (candidates[j]) if (entry_birth[candidates[j]] < entry_birth[i]) i = candidates[j];
      end
      if (rng.chance(fresh_percent)) begin
        foreach (candidates[j]) if (line_landed(candidates[j])) i = candidates[j];
      end

      lanes = grantable_lanes(i);
      if (rng.chance(50)) lanes = random_lanes(lanes);
      needed = ram_of(entry_word[i], lanes);
      allowed = ram_allowed();
      if (rng.chance(full_ram_percent) && (entry_ram[i] & ~allowed) == '0) ram = entry_ram[i];
      else if (rng.chance(50)) ram = needed | (4'(rng.next()) & allowed);
      else ram = needed;

      drive.gnt_valid = 1;
      drive.gnt_idx = RQ_IDX_W'(i);
      drive.gnt_slot = entry_slot[i];
      drive.gnt_lanes = lanes;
      drive.gnt_ram = ram;
      drive.gnt_poison = slot_poison[entry_slot[i]];

      earliest = 0;
      for (int k = 0; k < LANES; k++) begin
        word = entry_word[i][4*k +: 4];
        if (lanes[k] && pair_ready[entry_slot[i]][word[3]] == edge_number) earliest = 1;
      end
      count_grants++;
      count_earliest += int'(earliest);
      count_back_to_back += int'(granted_last_edge);
      count_beside_write += int'(written_pair >= 0);
      count_after_rq += int'(entry_ready[i] == edge_number);

      entry_lanes[i] &= ~lanes;
      if (entry_lanes[i] == '0) begin
        entry_live[i] = 0;
        entry_free_from[i] = edge_number + 1;
        slot_refs[entry_slot[i]]--;
      end
    endfunction

    function void plan_rq(bit force_it);
      int free_entries [$];
      int slots [$];
      int i;
      int s;
      int half;
      int mode;
      logic [7:0] lanes;
      logic [31:0] words;
      logic [39:0] rows;
      logic [3:0] base;

      if (!force_it && sweep.size() == 0 && !rng.chance(rq_percent)) return;
      for (int j = 0; j < RQ_DEPTH; j++) begin
        if (!entry_live[j] && entry_free_from[j] <= edge_number) free_entries.push_back(j);
      end
      if (free_entries.size() == 0) return;
      i = rng.chance(50) ? free_entries[0] : free_entries[rng.below(free_entries.size())];

      words = 32'(rng.next());
      rows = 40'(rng.next());
      if (sweep.size() > 0) begin
        s = sweep[0] >> 1;
        half = sweep[0] & 1;
        void'(sweep.pop_front());
        if (half == 1) slot_queued[s] = 0;
        lanes = 8'hff;
        for (int k = 0; k < LANES; k++) words[4*k +: 4] = 4'(8 * half + k);
        count_swept++;
      end
      else begin
        // a line still on its way, or one already in the bank
        // With no line on its way, sometimes hold off so that slots free up for new lines.
        foreach (pool[j]) if (slot_pending[pool[j]]) slots.push_back(pool[j]);
        if (!force_it && slots.size() == 0 && rng.chance(pool.size() < 8 ? 90 : pending_percent / 2)) return;
        if (slots.size() == 0 || !rng.chance(pending_percent)) begin
          foreach (pool[j]) if (slot_cached(pool[j])) slots.push_back(pool[j]);
        end
        if (force_it) begin
          foreach (pool[j]) if (slot_cached(pool[j])) slots.push_front(pool[j]);
        end
        if (slots.size() == 0) return;
        s = force_it ? slots[0] : slots[rng.below(slots.size())];
        lanes = rng.chance(30) ? 8'hff : random_lanes(8'hff);

        // lane words: any, a run of neighbours, or one SRAM pair
        mode = word_mode < 3 ? word_mode : int'(rng.below(3));
        base = 4'(rng.next());
        for (int k = 0; k < LANES; k++) begin
          if (mode == 1) words[4*k +: 4] = base + 4'(k);
          else if (mode == 2) words[4*k +: 4] = {base[3], 3'(rng.next())};
        end
      end

      if (!garbage) begin
        for (int k = 0; k < LANES; k++) begin
          if (!lanes[k]) begin
            words[4*k +: 4] = '0;
            rows[5*k +: 5] = '0;
          end
        end
      end

      drive.rq_valid = 1;
      drive.rq_idx = RQ_IDX_W'(i);
      drive.rq_word = words;
      drive.rq_row = rows;

      entry_live[i] = 1;
      entry_slot[i] = 6'(s);
      entry_lanes[i] = lanes;
      entry_word[i] = words;
      entry_ram[i] = ram_of(words, lanes);
      entry_ready[i] = edge_number + 1;
      entry_birth[i] = edge_number;
      slot_refs[s]++;
      count_rq++;
    endfunction

    function void plan_fill(bit force_it);
      int slots [$];
      int s;
      int beat;
      if (!force_it && !rng.chance(fill_percent)) return;
      foreach (pool[j]) if (slot_pending[pool[j]]) slots.push_back(pool[j]);
      if (slots.size() == 0) return;
      s = slots[rng.below(slots.size())];
      if (beats_left[s] == 2'b11) beat = int'(rng.below(2));
      else beat = beats_left[s][1] ? 1 : 0;

      drive.fill_valid = 1;
      drive.fill_slot = 6'(s);
      drive.fill_beat = 1'(beat);
      drive.fill_data = slot_line[s][512*beat +: 512];

      // a fill sampled with rst_n low is not written
      pair_ready[s][beat] = drive.rst_n ? edge_number + 2 : NEVER;
      beats_left[s][beat] = 1'b0;
      if (beats_left[s] == '0) slot_pending[s] = 0;
      count_fills++;
    endfunction

    function void plan_traffic(bit traffic, bit force_access, bit force_grant);
      bit valids;
      if (reset_acts) reset_state();
      clear_drive();
      if (traffic && !reset_acts) begin
        allocate_slot(force_access);
        plan_grant(force_access || force_grant);
        plan_rq(force_access);
        plan_fill(force_access);
      end
      valids = drive.fill_valid || drive.rq_valid || drive.gnt_valid;
      count_first_access += int'(force_access && valids);
      wake = valids || (traffic && rng.chance(wake_extra_percent));
    endfunction

    // Junk on every input while shifting; fills aim at lines that must survive.
    function void plan_shift();
      logic [63:0] junk;
      clear_drive();
      junk_fields();
      junk = rng.next();
      drive.fill_valid = junk[0];
      if (cached.size() > 0 && junk[1]) drive.fill_slot = 6'(cached[rng.below(cached.size())]);
      drive.rq_valid = junk[2];
      drive.rq_idx = RQ_IDX_W'(rng.below(RQ_DEPTH));
      drive.gnt_valid = junk[3];
      drive.gnt_idx = RQ_IDX_W'(rng.below(RQ_DEPTH));
      if (cached.size() > 0 && junk[4]) drive.gnt_slot = 6'(cached[rng.below(cached.size())]);
      wake = junk[5];
    endfunction

    // Junk while the partition is held in reset, which it must ignore. Fills
    // aim at cached lines, which are read back in full after the reset.
    function void plan_reset_junk();
      logic [63:0] junk;
      int s;
      junk = rng.next();
      cached.delete();
      foreach (pool[i]) if (slot_cached(pool[i]) && !slot_queued[pool[i]]) cached.push_back(pool[i]);
      if (junk[0]) begin
        drive.gnt_valid = 1;
        drive.gnt_idx = RQ_IDX_W'(rng.below(RQ_DEPTH));
        drive.gnt_lanes = 8'(junk >> 8);
        drive.gnt_ram = 4'(junk >> 16);
      end
      if (junk[1]) begin
        drive.rq_valid = 1;
        drive.rq_idx = RQ_IDX_W'(rng.below(RQ_DEPTH));
      end
      if (junk[2] && cached.size() > 0) begin
        s = cached[rng.below(cached.size())];
        drive.fill_valid = 1;
        drive.fill_slot = 6'(s);
        for (int i = 0; i < 8; i++) drive.fill_data[64*i +: 64] = rng.next();
        slot_queued[s] = 1;
        sweep.push_back(2 * s);
        sweep.push_back(2 * s + 1);
      end
      wake = drive.fill_valid || drive.rq_valid || drive.gnt_valid;
    endfunction

    // A fill at the first reset edge is not written, because the registered
    // reset holds the SRAM enables off at the next edge. It aims at a cached
    // line with new data, and the line is read back in full after the reset.
    function void plan_entry_fill();
      int slots [$];
      int s;
      if (drive.fill_valid || !entry_rng.chance(50)) return;
      foreach (pool[i]) if (slot_cached(pool[i]) && !slot_queued[pool[i]]) slots.push_back(pool[i]);
      if (slots.size() == 0) return;
      s = slots[entry_rng.below(slots.size())];
      drive.fill_valid = 1;
      drive.fill_slot = 6'(s);
      drive.fill_beat = 1'(entry_rng.below(2));
      for (int i = 0; i < 8; i++) drive.fill_data[64*i +: 64] = entry_rng.next();
      wake = 1'b1;
      slot_queued[s] = 1;
      sweep.push_back(2 * s);
      sweep.push_back(2 * s + 1);
      count_entry_fills++;
    endfunction

    // Inputs of the next edge; 0 once the script has ended.
    function bit plan();
      phase_t phase;
      bit last_step;
      bit saved_garbage;

      if (phases.size() == 0) return 0;
      phase = phases[0];
      edge_number++;
      drive.rst_n = 1'b1;
      drive.scan_en = 1'b0;
      shift_clock = 0;
      if (phase_step == 0) apply_knobs(phase.knobs);

      case (phase.kind)
        TRAFFIC: begin
          plan_traffic(1, 0, 0);
          last_step = phase_step == phase.cycles - 1;
        end

        IDLE: begin
          plan_traffic(0, 0, 0);
          count_idle += int'(phase_step == 0);
          last_step = phase_step == phase.cycles - 1;
        end

        // rst_n low for cycles edges, and the edge that samples it high still
        // resets. A fill or payload may arrive at the first low edge, but no
        // grant, whose result the reset may or may not clear one edge later.
        // A fill there is never written.
        // Junk comes from the third edge on, when every flop is held in reset.
        // Then the first cycle after reset and a grant as early as allowed.
        RESET: begin
          if (phase_step == 0) junk_in_reset = rng.chance(60);
          if (phase_step < phase.cycles) begin
            drive.rst_n = 1'b0;
            grants_blocked = 1;
            plan_traffic(phase.entry && phase_step == 0, 0, 0);
            grants_blocked = 0;
            if (phase.entry && phase_step == 0) plan_entry_fill();
          end
          else if (phase_step == phase.cycles) plan_traffic(0, 0, 0);
          else plan_traffic(1, phase_step == phase.cycles + 1, phase_step == phase.cycles + 2);
          if (junk_in_reset && phase_step >= 2 && phase_step <= phase.cycles) plan_reset_junk();
          count_resets += int'(phase_step == phase.cycles);
          last_step = phase_step == phase.cycles + (phase.access ? 2 : 0);
        end

        SHIFT: begin
          if (phase_step == 0) begin
            cached.delete();
            foreach (pool[i]) if (slot_cached(pool[i])) cached.push_back(pool[i]);
          end
          drive.scan_en = 1'b1;
          shift_clock = 1;
          saved_garbage = garbage;
          garbage = 1;
          plan_shift();
          garbage = saved_garbage;
          last_step = phase_step == phase.cycles - 1;
        end

        // zeros through every chain, so that no register holds a fill when
        // scan_en falls; rst_n goes low for the last two shift edges
        FLUSH: begin
          drive.scan_en = 1'b1;
          drive.rst_n = phase_step < phase.cycles - 2;
          shift_clock = 1;
          saved_garbage = garbage;
          garbage = 0;
          clear_drive();
          junk_fields();
          garbage = saved_garbage;
          wake = 1'b0;
          last_step = phase_step == phase.cycles - 1;
        end

        // read every cached line of the pool back in full, then drain
        SWEEP: begin
          if (phase_step == 0) begin
            saved_alloc_percent = alloc_percent;
            saved_rq_percent = rq_percent;
            alloc_percent = 0;
            rq_percent = 0;
            foreach (pool[i]) begin
              if (slot_cached(pool[i])) begin
                sweep.push_back(2 * pool[i]);
                sweep.push_back(2 * pool[i] + 1);
              end
            end
          end
          plan_traffic(1, 0, 0);
          last_step = sweep.size() == 0 && !entries_busy();
          if (last_step) begin
            alloc_percent = saved_alloc_percent;
            rq_percent = saved_rq_percent;
          end
        end

        default: last_step = 1;
      endcase

      // the next edge sees this one
      reset_acts = !drive.rst_n;
      written_pair = (drive.fill_valid && !drive.scan_en) ? int'(drive.fill_beat) : -1;
      granted_last_edge = drive.gnt_valid;

      phase_step++;
      if (last_step) begin
        void'(phases.pop_front());
        phase_step = 0;
      end
      return 1;
    endfunction

    function string summary();
      return $sformatf("%0d cycles, %0d grants (%0d back to back, %0d at the earliest edge after a fill, %0d beside a fill write, %0d one edge after rq), %0d fill beats, %0d rq, %0d resets, %0d first-cycle accesses, %0d idle periods, %0d lines read back, %0d fills at the first reset edge",
                       edge_number, count_grants, count_back_to_back, count_earliest, count_beside_write, count_after_rq,
                       count_fills, count_rq, count_resets, count_first_access, count_idle, count_swept / 2, count_entry_fills);
    endfunction
  endclass

endpackage
