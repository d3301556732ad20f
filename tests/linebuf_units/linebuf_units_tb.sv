// ----------------------------------------------------------------------
// linebuf_units_tb.sv
// Random beat traffic on the single-port line buffer
// ----------------------------------------------------------------------

module linebuf_units_tb;

  localparam int SLOTS = 6;
  localparam int BEATS = 1024;
  localparam int PAIR_BITS = 9;
  localparam int REPORTED = 10;

  // ====================================================================
  // Unit under test
  // ====================================================================

  logic         clk;
  logic         rst_n;
  logic [5:0]   write_slot;
  logic [9:0]   write_address;
  logic [31:0]  write_data;
  logic         write_last;
  logic         advance_read;
  logic         advance_data;
  logic [5:0]   read_select;
  logic [9:0]   read_address;
  logic [191:0] read_data;

  logic [5:0]       read_now;
  logic [5:0]       write_grant;
  logic [5:0]       write_select;
  logic [5:0][1:0]  queue_held;
  logic [1:0][8:0]  queue_pair;
  logic [1:0][63:0] queue_data;
  logic [1:0][1:0]  queue_mask;
  logic             queue_older;
  logic [5:0]       half_held;
  logic [8:0]       half_pair;
  logic [31:0]      half_data;
  logic             half_odd;

  // Connected as the derivative's top connects them
  lsc_pair_writer u_pair_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .write_slot    (write_slot),
    .write_address (write_address),
    .write_data    (write_data),
    .write_last    (write_last),
    .read_now      (read_now),
    .write_grant   (write_grant),
    .write_select  (write_select),
    .queue_held    (queue_held),
    .queue_pair    (queue_pair),
    .queue_data    (queue_data),
    .queue_mask    (queue_mask),
    .queue_older   (queue_older),
    .half_held     (half_held),
    .half_pair     (half_pair),
    .half_data     (half_data),
    .half_odd      (half_odd)
  );

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    lsc_sram_1p u_sram (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .advance_read (advance_read),
      .read_select  (read_select[k]),
      .read_address (read_address),
      .advance_data (advance_data),
      .read_now     (read_now[k]),
      .read_data    (read_data[k * 32 +: 32]),
      .write_grant  (write_grant[k]),
      .write_select (write_select[k]),
      .queue_held   (queue_held[k]),
      .queue_pair   (queue_pair),
      .queue_data   (queue_data),
      .queue_mask   (queue_mask),
      .queue_older  (queue_older),
      .half_held    (half_held[k]),
      .half_pair    (half_pair),
      .half_data    (half_data),
      .half_odd     (half_odd)
    );
  end

  initial begin
    clk = 0;
    forever #5 clk = ~clk;
  end

  // ====================================================================
  // Random numbers
  // ====================================================================

  // Own generator, so a seed gives the same traffic on every simulator
  longint unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int pick(int count);
    return int'(next_random() % count);
  endfunction

  function automatic bit chance(int percent);
    return pick(100) < percent;
  endfunction

  // ====================================================================
  // Reference beats
  // ====================================================================

  // Every beat write lands here at once, as on the base's two-port macro
  logic [31:0] beats [SLOTS][BEATS];
  bit          known [SLOTS][BEATS];

  // ====================================================================
  // Pairing and queue, as the plan describes them
  // ====================================================================

  // Used only to keep the traffic inside the unit's rules and to count
  // what it covers. Every pending beat keeps the value it replaced, so a
  // reset can put back what the macro still holds.
  bit          half_valid;
  bit          half_flush;
  int          half_slot;
  logic [9:0]  half_address;
  logic [31:0] half_value;
  logic [31:0] half_previous;

  bit          entry_valid [2];
  int          entry_slot [2];
  logic [8:0]  entry_pair [2];
  logic [1:0]  entry_mask [2];
  logic [31:0] entry_value [2][2];
  logic [31:0] entry_previous [2][2];
  int          entry_age [2];
  int          older;

  bit          pair_valid [SLOTS];
  logic [8:0]  pair_address [SLOTS];
  logic [1:0]  pair_landed [SLOTS];

  function automatic bit entry_first(int i);
    int other = 1 - i;
    return entry_valid[i] && (!entry_valid[other] || older == i);
  endfunction

  // Second entry of a macro, behind an older one of the same slot
  function automatic bit entry_behind(int i);
    int other = 1 - i;
    return entry_valid[other] && entry_slot[other] == entry_slot[i] && entry_first(other);
  endfunction

  function automatic logic [5:0] macro_reads(logic [5:0] select, logic [9:0] address);
    logic [5:0] reads = '0;
    for (int k = 0; k < SLOTS; k++) begin
      reads[k] = select[k] && !(pair_valid[k] && pair_address[k] == address[9:1]);
    end
    return reads;
  endfunction

  function automatic bit entry_stays(int i, logic [5:0] reads);
    return entry_valid[i] && (reads[entry_slot[i]] || entry_behind(i));
  endfunction

  // A read must leave every queued write of its macro able to go within
  // three cycles, and with a push certain, one entry must leave
  function automatic bit reads_allowed(logic [5:0] reads);
    int staying = 0;
    for (int i = 0; i < 2; i++) begin
      if (entry_valid[i] && reads[entry_slot[i]]) begin
        if (entry_age[i] + (entry_behind(i) ? 2 : 1) > 3) begin
          return 0;
        end
      end
      staying += int'(entry_stays(i, reads));
    end
    return !(half_valid && half_flush && staying == 2);
  endfunction

  function automatic int staying_entries(logic [5:0] reads);
    return int'(entry_stays(0, reads)) + int'(entry_stays(1, reads));
  endfunction

  function automatic bit pushes(bit valid, logic [9:0] address);
    if (!valid) begin
      return half_valid && half_flush;
    end
    return half_valid || address[0];
  endfunction

  // ====================================================================
  // Read pipe R0 and R1
  // ====================================================================

  bit          r0_valid;
  logic [5:0]  r0_select;
  logic [9:0]  r0_address;

  logic [5:0]  r1_select;
  logic [9:0]  r1_address;
  int          r1_cycle;
  logic [5:0]  r1_reads;
  logic [31:0] r1_expected [SLOTS];

  logic [5:0]  check_select;
  logic [9:0]  check_address;
  logic [31:0] check_expected [SLOTS];
  string       check_source [SLOTS];

  // ====================================================================
  // Traffic modes
  // ====================================================================

  typedef enum int {FILL, LINES, HOT, SCATTER} mode_t;

  mode_t       mode;
  int          mode_left;
  int          write_rate;
  int          read_rate;
  int          beat_rate;

  // Line writer
  int          line_slot;
  int          line_beat;
  int          line_length;

  // Hot spot: one slot and pair, with its one-bit neighbours
  int          hot_slot;
  logic [8:0]  hot_pair;
  logic [9:0]  scatter_base;

  // Recent writes, newest first
  localparam int HISTORY = 8;
  int          history_count;
  int          history_slot [HISTORY];
  logic [9:0]  history_address [HISTORY];

  // ====================================================================
  // Counts
  // ====================================================================

  int cycle;
  int writes;
  int dropped_writes;
  int selected_reads;
  int macro_read_count;
  int checked;
  int mismatches;
  int traffic_errors;
  int forced_stalls;
  int resets;
  int from_half;
  int from_queue;
  int from_both_entries;
  int both_entries_differ;
  int from_macro;
  int from_register;
  int from_updated_register;
  int register_updates;
  int longest_wait;
  int two_entries_cycles;
  int partner_pending;
  int other_slot_pending;
  int near_half [SLOTS][PAIR_BITS][2];
  int near_entry [2][PAIR_BITS][2];

  // ====================================================================
  // Mode choice
  // ====================================================================

  function automatic int pick_rate();
    case (pick(4))
      0: return 100;
      1: return 90;
      2: return 70;
      default: return 45;
    endcase
  endfunction

  task automatic next_mode();
    case (pick(10))
      0, 1, 2: mode = LINES;
      3: mode = SCATTER;
      default: mode = HOT;
    endcase
    mode_left  = 100 + pick(900);
    write_rate = pick_rate();
    read_rate  = pick_rate();
    beat_rate  = pick_rate();

    hot_slot     = pick(SLOTS);
    hot_pair     = 9'(pick(BEATS / 2));
    scatter_base = 10'(pick(BEATS));
    if (mode == LINES) begin
      line_beat   = 0;
      line_length = 8 + pick(chance(20) ? BEATS - 8 : 120);
    end
  endtask

  // ====================================================================
  // Write choice
  // ====================================================================

  function automatic logic [9:0] hot_address();
    logic [8:0] pair = hot_pair;
    int         flipped = pick(PAIR_BITS);
    if (chance(65)) begin
      pair[flipped] = ~pair[flipped];
    end
    return {pair, 1'(pick(2))};
  endfunction

  task automatic choose_write(output bit valid, output int slot, output logic [9:0] address,
                              output bit last);
    valid   = chance(write_rate);
    slot    = pick(SLOTS);
    address = 10'(pick(BEATS));
    last    = chance(5);
    if (!valid) begin
      return;
    end
    case (mode)
      FILL, LINES: begin
        slot    = line_slot;
        address = 10'(line_beat);
        last    = line_beat == line_length - 1;
        // A restart in mid-line, as a broken line gives
        if (mode == LINES && line_beat > 0 && chance(1)) begin
          address = 10'd0;
        end
      end
      HOT: begin
        slot    = chance(85) ? hot_slot : pick(SLOTS);
        address = hot_address();
        last    = chance(15);
      end
      default: begin
        address = scatter_base ^ 10'(pick(16));
        last    = chance(20);
      end
    endcase
  endtask

  function automatic bit in_flight(int slot, logic [9:0] address);
    return (r0_valid && r0_select[slot] && r0_address == address)
        || (r1_select[slot] && r1_address == address);
  endfunction

  task automatic line_written(logic [9:0] address);
    if (mode != FILL && mode != LINES) begin
      return;
    end
    line_beat = int'(address) + 1;
    if (line_beat == line_length) begin
      line_beat = 0;
      line_slot = (line_slot + 1) % SLOTS;
      if (mode == FILL && line_slot == 0) begin
        mode_left = 0;
      end
    end
  endtask

  // ====================================================================
  // Read choice
  // ====================================================================

  task automatic choose_read(output logic [5:0] select, output logic [9:0] address);
    int next_slot;
    select  = '0;
    address = 10'(pick(BEATS));
    if (!chance(read_rate)) begin
      return;
    end
    case (mode)
      FILL, LINES: begin
        // Behind the raw side, on the write slot and the two before it
        if (history_count > 0 && chance(85)) begin
          int index = pick(history_count < 4 ? history_count : 4);
          next_slot = history_slot[index];
          address   = history_address[index];
        end else begin
          next_slot = line_slot;
          address   = 10'(line_beat > 0 ? line_beat - 1 : 0);
        end
        select[next_slot] = 1'b1;
        select[(next_slot + SLOTS - 1) % SLOTS] = chance(70);
        select[(next_slot + SLOTS - 2) % SLOTS] = chance(70);
      end
      HOT: begin
        address = hot_address();
        select[hot_slot] = 1'b1;
        select[(hot_slot + 1) % SLOTS] = chance(25);
        select[(hot_slot + SLOTS - 1) % SLOTS] = chance(25);
      end
      default: begin
        address = scatter_base ^ 10'(pick(16));
        for (int n = 0; n < 3; n++) begin
          select[pick(SLOTS)] = 1'b1;
        end
      end
    endcase
  endtask

  // Keep slots whose beat is known and was not written in this cycle, and
  // whose macro read keeps the queue within its rules
  task automatic filter_read(inout logic [5:0] select, input logic [9:0] address,
                             input bit written, input int written_slot,
                             input logic [9:0] written_address);
    logic [5:0] kept = '0;
    for (int k = 0; k < SLOTS; k++) begin
      logic [5:0] trial = kept;
      if (!select[k] || !known[k][address]) begin
        continue;
      end
      if (written && written_slot == k && written_address == address) begin
        continue;
      end
      trial[k] = 1'b1;
      if (reads_allowed(macro_reads(trial, address))) begin
        kept = trial;
      end
    end
    select = kept;
  endtask

  // ====================================================================
  // Counting at the beat register load
  // ====================================================================

  function automatic int single_bit(logic [8:0] difference);
    if (difference == 0 || (difference & (difference - 1)) != 0) begin
      return -1;
    end
    for (int b = 0; b < PAIR_BITS; b++) begin
      if (difference[b]) begin
        return b;
      end
    end
    return -1;
  endfunction

  task automatic count_load(int k, logic [9:0] address, logic [31:0] expected, output string source);
    logic [8:0] pair = address[9:1];
    bit         odd  = address[0];
    int         hits = 0;
    int         bit_index;

    // Source of the beat
    if (half_valid && half_slot == k && half_address == address) begin
      source = "half-word register";
      from_half++;
    end else begin
      for (int i = 0; i < 2; i++) begin
        hits += int'(entry_valid[i] && entry_slot[i] == k && entry_pair[i] == pair && entry_mask[i][odd]);
      end
      if (hits > 0) begin
        source = hits == 2 ? "queue, both entries" : "queue";
        from_queue++;
        if (hits == 2) begin
          from_both_entries++;
          both_entries_differ += int'(entry_value[0][odd] != entry_value[1][odd]);
        end
      end else if (r1_cycle == cycle - 1 && r1_reads[k]) begin
        source = "macro";
        from_macro++;
      end else begin
        source = pair_landed[k][odd] ? "read register, updated by a write" : "read register";
        from_register++;
        from_updated_register += int'(pair_landed[k][odd]);
      end
    end

    // Pending beats that the compares must tell apart
    if (half_valid && half_slot == k && half_address[9:1] == pair && half_address[0] != odd) begin
      partner_pending++;
    end
    if (half_valid && half_slot != k && half_address == address) begin
      other_slot_pending++;
    end
    bit_index = single_bit(half_address[9:1] ^ pair);
    if (half_valid && half_slot == k && half_address[0] == odd && bit_index >= 0
        && half_value != expected) begin
      near_half[k][bit_index][pair[bit_index]]++;
    end
    for (int i = 0; i < 2; i++) begin
      bit_index = single_bit(entry_pair[i] ^ pair);
      if (entry_valid[i] && entry_slot[i] == k && entry_mask[i][odd] && bit_index >= 0
          && entry_value[i][odd] != expected) begin
        near_entry[i][bit_index][pair[bit_index]]++;
      end
    end
  endtask

  // ====================================================================
  // One cycle
  // ====================================================================

  task automatic check_loads();
    for (int k = 0; k < SLOTS; k++) begin
      logic [31:0] got = read_data[k * 32 +: 32];
      if (!check_select[k]) begin
        continue;
      end
      checked++;
      if (got !== check_expected[k]) begin
        mismatches++;
        if (mismatches <= REPORTED) begin
          $display("linebuf_units: mismatch in cycle %0d, slot %0d beat %0d: read %08h, expected %08h (%s)",
                   cycle - 1, k, check_address, got, check_expected[k], check_source[k]);
        end
      end
    end
    check_select = '0;
  endtask

  task automatic apply_reset();
    // Pending beats never reach the macro, newest first back to what it holds
    if (half_valid) begin
      beats[half_slot][half_address] = half_previous;
    end
    for (int n = 0; n < 2; n++) begin
      int i = n == 0 ? 1 - older : older;
      if (!entry_valid[i]) begin
        continue;
      end
      for (int h = 1; h >= 0; h--) begin
        if (entry_mask[i][h]) begin
          beats[entry_slot[i]][{entry_pair[i], 1'(h)}] = entry_previous[i][h];
        end
      end
    end
    half_valid  = 0;
    half_flush  = 0;
    entry_valid = '{0, 0};
    for (int k = 0; k < SLOTS; k++) begin
      pair_valid[k]  = 0;
      pair_landed[k] = '0;
    end
    r0_valid     = 0;
    r1_select    = '0;
    check_select = '0;
    resets++;
  endtask

  task automatic step();
    bit          beat;
    bit          advance_1;
    bit          advance_2;
    logic [5:0]  reads;
    bit          write_valid;
    int          slot;
    logic [9:0]  address;
    bit          last;
    logic [31:0] value;
    bit          push;
    int          staying;
    bit          stay [2];
    logic [5:0]  next_select;
    logic [9:0]  next_address;

    check_loads();

    // R1 moves on a beat or when empty
    beat      = chance(beat_rate);
    advance_2 = beat;
    advance_1 = advance_2 || r1_select == 0;
    reads     = advance_1 && r0_valid ? macro_reads(r0_select, r0_address) : '0;
    if (reads != 0 && !reads_allowed(reads)) begin
      if (r1_select == 0) begin
        $display("linebuf_units: traffic error in cycle %0d, a forbidden read cannot wait", cycle);
        traffic_errors++;
      end
      forced_stalls++;
      advance_1 = 0;
      advance_2 = 0;
      reads     = '0;
    end

    // Beat write, unless a read in flight needs that beat or the queue is full
    choose_write(write_valid, slot, address, last);
    value   = next_random();
    staying = staying_entries(reads);
    if (write_valid && in_flight(slot, address)) begin
      write_valid = 0;
      dropped_writes++;
    end
    if (write_valid && pushes(1, address) && staying == 2) begin
      write_valid = 0;
      dropped_writes++;
    end
    push = pushes(write_valid, address);
    if (push && staying == 2) begin
      $display("linebuf_units: traffic error in cycle %0d, the queue overflows", cycle);
      traffic_errors++;
    end

    // Beat register load (R2)
    if (advance_2 && r1_select != 0) begin
      for (int k = 0; k < SLOTS; k++) begin
        if (!r1_select[k]) begin
          continue;
        end
        if (beats[k][r1_address] !== r1_expected[k]) begin
          $display("linebuf_units: traffic error in cycle %0d, slot %0d beat %0d written while in flight",
                   cycle, k, r1_address);
          traffic_errors++;
        end
        check_expected[k] = r1_expected[k];
        count_load(k, r1_address, r1_expected[k], check_source[k]);
      end
      check_select  = r1_select;
      check_address = r1_address;
    end

    // Unit inputs for this cycle
    advance_read  = advance_1;
    advance_data  = advance_2;
    read_select   = r0_valid ? r0_select : '0;
    read_address  = r0_address;
    write_slot    = write_valid ? 6'(1 << slot) : '0;
    write_address = address;
    write_data    = value;
    write_last    = last;

    // R1 takes R0
    if (advance_1) begin
      r1_select = r0_valid ? r0_select : '0;
      r1_address = r0_address;
      r1_cycle = cycle;
      r1_reads = reads;
      for (int k = 0; k < SLOTS; k++) begin
        r1_expected[k] = beats[k][r0_address];
      end
      selected_reads += $countones(r1_select);
      r0_valid = 0;
    end
    macro_read_count += $countones(reads);

    // Queue: writes leave, stay or arrive
    for (int i = 0; i < 2; i++) begin
      stay[i] = entry_stays(i, reads);
    end
    two_entries_cycles += int'(entry_valid[0] && entry_valid[1]);
    for (int i = 0; i < 2; i++) begin
      if (entry_valid[i] && !stay[i]) begin
        int k = entry_slot[i];
        if (pair_valid[k] && pair_address[k] == entry_pair[i]) begin
          pair_landed[k] |= entry_mask[i];
          register_updates++;
        end
        if (entry_age[i] > longest_wait) begin
          longest_wait = entry_age[i];
        end
        entry_valid[i] = 0;
      end else if (entry_valid[i]) begin
        entry_age[i]++;
      end
    end
    for (int k = 0; k < SLOTS; k++) begin
      if (reads[k]) begin
        pair_valid[k]   = 1;
        pair_address[k] = r0_address[9:1];
        pair_landed[k]  = '0;
      end
    end

    if (write_valid || (half_valid && half_flush)) begin
      bit pairs = write_valid && half_valid && !half_address[0] && address[0]
               && half_slot == slot && half_address[9:1] == address[9:1];
      int target = stay[0] ? 1 : 0;
      bit loads = 1;
      if (pairs) begin
        entry_slot[target]        = slot;
        entry_pair[target]        = address[9:1];
        entry_mask[target]        = 2'b11;
        entry_value[target][0]    = half_value;
        entry_previous[target][0] = half_previous;
        entry_value[target][1]    = value;
        entry_previous[target][1] = beats[slot][address];
      end else if (half_valid) begin
        entry_slot[target]     = half_slot;
        entry_pair[target]     = half_address[9:1];
        entry_mask[target]     = half_address[0] ? 2'b10 : 2'b01;
        entry_value[target]    = '{half_value, half_value};
        entry_previous[target] = '{half_previous, half_previous};
      end else if (write_valid && address[0]) begin
        entry_slot[target]     = slot;
        entry_pair[target]     = address[9:1];
        entry_mask[target]     = 2'b10;
        entry_value[target]    = '{value, value};
        entry_previous[target] = '{beats[slot][address], beats[slot][address]};
      end else begin
        loads = 0;
      end
      if (loads) begin
        entry_valid[target] = 1;
        entry_age[target]   = 1;
        older               = stay[0] ? 0 : 1;
      end
      if (write_valid) begin
        half_valid = !pairs && (half_valid || !address[0]);
        if (!pairs) begin
          half_slot     = slot;
          half_address  = address;
          half_value    = value;
          half_previous = beats[slot][address];
          half_flush    = address[0] || last;
        end
      end else begin
        half_valid = 0;
      end
    end

    // Reference takes the beat
    if (write_valid) begin
      beats[slot][address] = value;
      known[slot][address] = 1;
      writes++;
      for (int n = HISTORY - 1; n > 0; n--) begin
        history_slot[n]    = history_slot[n - 1];
        history_address[n] = history_address[n - 1];
      end
      history_slot[0]    = slot;
      history_address[0] = address;
      if (history_count < HISTORY) begin
        history_count++;
      end
      line_written(address);
    end

    // R0 for the next cycle
    if (!r0_valid) begin
      choose_read(next_select, next_address);
      filter_read(next_select, next_address, write_valid, slot, address);
      r0_valid   = next_select != 0;
      r0_select  = next_select;
      r0_address = next_address;
    end

    cycle++;
  endtask

  // ====================================================================
  // Run
  // ====================================================================

  task automatic idle_inputs();
    advance_read  = 0;
    advance_data  = 0;
    read_select   = '0;
    read_address  = '0;
    write_slot    = '0;
    write_address = '0;
    write_data    = '0;
    write_last    = 0;
  endtask

  task automatic report();
    string line;
    $display("linebuf_units: cycles %0d writes %0d dropped %0d resets %0d", cycle, writes, dropped_writes, resets);
    $display("linebuf_units: selected reads %0d macro reads %0d forced stalls %0d", selected_reads,
             macro_read_count, forced_stalls);
    $display("linebuf_units: checked %0d mismatches %0d traffic errors %0d", checked, mismatches, traffic_errors);
    $display("linebuf_units: source half %0d queue %0d both entries %0d differing %0d macro %0d register %0d updated %0d",
             from_half, from_queue, from_both_entries, both_entries_differ, from_macro, from_register,
             from_updated_register);
    $display("linebuf_units: register updates %0d longest wait %0d two entries %0d partner %0d other slot %0d",
             register_updates, longest_wait, two_entries_cycles, partner_pending, other_slot_pending);
    for (int k = 0; k < SLOTS; k++) begin
      for (int direction = 0; direction < 2; direction++) begin
        line = $sformatf("linebuf_units: near half slot %0d pair bit %0d:", k, direction);
        for (int b = 0; b < PAIR_BITS; b++) begin
          line = {line, $sformatf(" %0d", near_half[k][b][direction])};
        end
        $display("%s", line);
      end
    end
    for (int i = 0; i < 2; i++) begin
      for (int direction = 0; direction < 2; direction++) begin
        line = $sformatf("linebuf_units: near entry %0d pair bit %0d:", i, direction);
        for (int b = 0; b < PAIR_BITS; b++) begin
          line = {line, $sformatf(" %0d", near_entry[i][b][direction])};
        end
        $display("%s", line);
      end
    end
  endtask

  initial begin
    int seed;
    int cycles;
    int reset_at;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 40000;
    end
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ longint'(seed) * 64'd2654435761;
    for (int n = 0; n < 8; n++) begin
      void'(next_random());
    end

    // Reset with a falling edge, so the gated registers take it
    rst_n = 1;
    idle_inputs();
    #1 rst_n = 0;
    repeat (3) @(negedge clk);
    rst_n = 1;

    mode        = FILL;
    mode_left   = 1;
    write_rate  = 100;
    read_rate   = 80;
    beat_rate   = 90;
    line_slot   = 0;
    line_beat   = 0;
    line_length = BEATS;
    reset_at    = cycles / 2 + pick(cycles / 4);

    while (cycle < cycles) begin
      @(negedge clk);
      if (cycle == reset_at) begin
        check_loads();
        apply_reset();
        idle_inputs();
        rst_n = 0;
        repeat (2) @(negedge clk);
        rst_n = 1;
      end
      step();
      if (mode != FILL) begin
        mode_left--;
      end
      if (mode_left <= 0) begin
        next_mode();
      end
    end
    @(negedge clk);
    check_loads();

    report();
    if (mismatches == 0 && traffic_errors == 0 && checked > 0) begin
      $display("LINEBUF PASS");
    end else begin
      $display("LINEBUF FAIL");
    end
    $finish;
  end

endmodule
