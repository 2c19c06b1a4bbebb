// Reference model and traffic generation for the roif_top testbench
`timescale 1ns / 1ps

package roif_tb_pkg;

  // Register addresses
  localparam logic [7:0] REG_ID                = 8'h00;
  localparam logic [7:0] REG_CONTROL           = 8'h01;
  localparam logic [7:0] REG_STATUS            = 8'h02;
  localparam logic [7:0] REG_TABLE_ADDRESS     = 8'h03;
  localparam logic [7:0] REG_TABLE_DATA_LOW    = 8'h04;
  localparam logic [7:0] REG_TABLE_DATA_HIGH   = 8'h05;
  localparam logic [7:0] REG_TABLE_COMMAND     = 8'h06;
  localparam logic [7:0] REG_EVENTS            = 8'h10;
  localparam logic [7:0] REG_DESCRIPTORS       = 8'h11;
  localparam logic [7:0] REG_RECORDS           = 8'h12;
  localparam logic [7:0] REG_DROPPED_HITS      = 8'h13;
  localparam logic [7:0] REG_PROTOCOL_ERRORS   = 8'h14;
  localparam logic [7:0] REG_MARKER_MISMATCHES = 8'h15;
  localparam logic [7:0] REG_STALE_DESCRIPTORS = 8'h16;
  localparam logic [7:0] REG_DISCARDED_WORDS   = 8'h17;
  localparam logic [7:0] REG_CLIPPED_RECORDS   = 8'h18;

  localparam logic [31:0] ID_VALUE = 32'h524F_4946;

  // Ring commands and response status
  localparam logic [7:0] COMMAND_READ  = 8'h10;
  localparam logic [7:0] COMMAND_WRITE = 8'h20;
  localparam logic [7:0] RESPONSE_DONE      = 8'h00;
  localparam logic [7:0] RESPONSE_NOT_READY = 8'h01;
  localparam logic [7:0] RESPONSE_BAD       = 8'h02;

  // Record status bits
  localparam int STATUS_CLIPPED  = 0;
  localparam int STATUS_EMPTY    = 1;
  localparam int STATUS_STALE    = 2;
  localparam int STATUS_OVERFLOW = 3;

  // Road ranges stay below the smallest legal ROADS, so results hold for any ROADS
  localparam int ROADS_SAFE = 48;

  // Random numbers
  // A generator of our own gives the same traffic in every simulator.
  class random_stream;
    int unsigned state;

    function new(int unsigned seed);
      state = (seed * 32'h9E37_79B9) ^ 32'h5A5A_1234;
      if (state == 0) begin
        state = 32'h1;
      end
      repeat (8) begin
        void'(next());
      end
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int n);
      if (n <= 0) begin
        return 0;
      end
      return int'(next() % n);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Failures, counted for the whole run
  class bench_log;
    static int     errors = 0;
    static longint cycle = 0;

    static function void fail(string text);
      errors++;
      if (errors <= 25) begin
        $display("[%0t] cycle %0d BENCH FAIL: %s", $time, cycle, text);
      end
    endfunction

    static function void check_response(string what, logic [7:0] status, logic [31:0] data,
                                        logic [7:0] want_status, logic [31:0] want_data);
      if (status !== want_status || data !== want_data) begin
        fail($sformatf("%s: ring answered status %02h data %08h, wanted %02h %08h", what,
                       status, data, want_status, want_data));
      end
    endfunction
  endclass

  // Word formats
  function automatic logic [31:0] hit_word(int bank, int layer, int coarse, int z, int fine);
    return {1'b0, 3'(bank), 3'(layer), 5'(coarse), 12'(z), 8'(fine)};
  endfunction

  // Bits 30:8 of a marker are ignored, so they carry noise
  function automatic logic [31:0] marker_word(int event_number, int noise);
    return {1'b1, 23'(noise), 8'(event_number)};
  endfunction

  function automatic logic [47:0] descriptor(int event_number, int roi, bit last, int bank,
                                             int start, int count, int offset, int spare);
    return {8'(event_number), 8'(roi), last, 3'(bank), 8'(start), 8'(count), 10'(offset),
            2'(spare)};
  endfunction

  function automatic logic [63:0] table_entry(bit valid, int first, int last, int z_low,
                                              int z_high, logic [24:0] reserved);
    return {reserved, valid, 7'(first), 7'(last), 12'(z_low), 12'(z_high)};
  endfunction

  function automatic logic [7:0] table_address(logic [31:0] hit);
    return hit[27:20];
  endfunction

  // Marker numbers are compared modulo 256
  function automatic bit is_older(logic [7:0] first, logic [7:0] second);
    logic [7:0] distance;
    distance = second - first;
    return distance >= 8'd1 && distance <= 8'd128;
  endfunction

  function automatic int offset_of(logic [47:0] roi);
    return int'($signed(roi[11:2]));
  endfunction

  function automatic string describe_record(logic [127:0] record);
    logic [63:0] beat0;
    logic [63:0] beat1;
    logic [3:0] score [4];
    string text;
    beat0 = record[127:64];
    beat1 = record[63:0];
    score = '{beat0[11:8], beat0[7:4], beat0[3:0], beat1[63:60]};
    text = $sformatf("event %02h roi %02h last %0d bank %0d start %0d count %0d offset %0d",
                     beat0[63:56], beat0[55:48], beat0[47], beat0[46:44], beat0[43:36],
                     beat0[35:28], $signed(beat0[27:18]));
    text = $sformatf("%s spare %0d | status %04b |", text, beat0[17:16], beat0[15:12]);
    for (int slot = 0; slot < 4; slot++) begin
      logic [14:0] pair;
      pair = beat1[59 - 15 * slot -: 15];
      text = $sformatf("%s road %0d mask %02h score %0d", text, pair[14:8], pair[7:0],
                       score[slot]);
    end
    return text;
  endfunction

  // One stored event as the hit writer leaves it in the banks
  class stored_event;
    logic [7:0]  number;
    int          count [8];
    bit          overflow [8];
    int          dropped;
    logic [31:0] words [8][256];

    function new();
      number = 0;
      dropped = 0;
      for (int bank = 0; bank < 8; bank++) begin
        count[bank] = 0;
        overflow[bank] = 0;
      end
    endfunction

    function void store(logic [31:0] hit);
      int bank;
      bank = int'(hit[30:28]);
      if (count[bank] < 256) begin
        words[bank][count[bank]] = hit;
        count[bank]++;
      end else begin
        overflow[bank] = 1;
        dropped++;
      end
    endfunction

    // Hits are taken A1, B1, A2, B2 and so on, the longer stream's tail last
    function void fill(logic [31:0] hits_a [$], logic [31:0] hits_b [$]);
      int longest;
      longest = (hits_a.size() > hits_b.size()) ? hits_a.size() : hits_b.size();
      for (int i = 0; i < longest; i++) begin
        if (i < hits_a.size()) begin
          store(hits_a[i]);
        end
        if (i < hits_b.size()) begin
          store(hits_b[i]);
        end
      end
    endfunction
  endclass

  // Expected records from the stream contents, the descriptors and the table
  class roif_model;
    logic [63:0] table_data [256];
    bit          table_known [256];
    string       error_text;

    logic [31:0] words_a [$];
    logic [31:0] words_b [$];
    int          position_a;
    int          position_b;
    bit          aligned;
    bit          marker_taken_a;
    bit          marker_taken_b;
    logic [7:0]  marker_a;
    logic [7:0]  marker_b;

    stored_event sealed [$];
    int          current;
    logic [47:0] pending [$];
    logic [127:0] expected [$];

    int events;
    int protocol_errors;
    int marker_mismatches;
    int stale_descriptors;
    int dropped_hits;
    int discarded_words;
    int descriptors;

    function new();
      for (int address = 0; address < 256; address++) begin
        table_data[address] = '0;
        table_known[address] = 0;
      end
      error_text = "";
      position_a = 0;
      position_b = 0;
      aligned = 0;
      marker_taken_a = 0;
      marker_taken_b = 0;
      marker_a = 0;
      marker_b = 0;
      current = 0;
      events = 0;
      protocol_errors = 0;
      marker_mismatches = 0;
      stale_descriptors = 0;
      dropped_hits = 0;
      discarded_words = 0;
      descriptors = 0;
    endfunction

    function void copy_table(roif_model other);
      for (int address = 0; address < 256; address++) begin
        table_data[address] = other.table_data[address];
        table_known[address] = other.table_known[address];
      end
    endfunction

    function void set_table(logic [7:0] address, logic [63:0] entry);
      table_data[address] = entry;
      table_known[address] = 1;
    endfunction

    function void add_word(int stream, logic [31:0] word);
      if (stream == 0) begin
        words_a.push_back(word);
      end else begin
        words_b.push_back(word);
      end
    endfunction

    function void add_descriptor(logic [47:0] roi);
      pending.push_back(roi);
      descriptors++;
    endfunction

    // Alignment: discard hits up to a marker on each stream
    function bit take_marker_a();
      while (!marker_taken_a && position_a < words_a.size()) begin
        if (words_a[position_a][31]) begin
          marker_a = words_a[position_a][7:0];
          marker_taken_a = 1;
        end else begin
          discarded_words++;
        end
        position_a++;
      end
      return marker_taken_a;
    endfunction

    function bit take_marker_b();
      while (!marker_taken_b && position_b < words_b.size()) begin
        if (words_b[position_b][31]) begin
          marker_b = words_b[position_b][7:0];
          marker_taken_b = 1;
        end else begin
          discarded_words++;
        end
        position_b++;
      end
      return marker_taken_b;
    endfunction

    function int next_marker(int stream);
      if (stream == 0) begin
        for (int i = position_a; i < words_a.size(); i++) begin
          if (words_a[i][31]) begin
            return i;
          end
        end
      end else begin
        for (int i = position_b; i < words_b.size(); i++) begin
          if (words_b[i][31]) begin
            return i;
          end
        end
      end
      return -1;
    endfunction

    function void parse_streams();
      forever begin
        if (!aligned) begin
          bit have_a;
          bit have_b;
          have_a = take_marker_a();
          have_b = take_marker_b();
          if (!have_a || !have_b) begin
            return;
          end
          if (marker_a == marker_b) begin
            aligned = 1;
            marker_taken_a = 0;
            marker_taken_b = 0;
          end else if (is_older(marker_a, marker_b)) begin
            marker_taken_a = 0;
          end else begin
            marker_taken_b = 0;
          end
        end else begin
          int end_a;
          int end_b;
          logic [31:0] hits_a [$];
          logic [31:0] hits_b [$];
          stored_event stored;
          end_a = next_marker(0);
          end_b = next_marker(1);
          if (end_a < 0 || end_b < 0) begin
            return;
          end
          for (int i = position_a; i < end_a; i++) begin
            hits_a.push_back(words_a[i]);
          end
          for (int i = position_b; i < end_b; i++) begin
            hits_b.push_back(words_b[i]);
          end
          stored = new();
          stored.fill(hits_a, hits_b);
          dropped_hits += stored.dropped;
          marker_a = words_a[end_a][7:0];
          marker_b = words_b[end_b][7:0];
          position_a = end_a + 1;
          position_b = end_b + 1;
          if (marker_a == marker_b) begin
            stored.number = marker_a;
            sealed.push_back(stored);
          end else begin
            marker_mismatches++;
            aligned = 0;
            marker_taken_a = 1;
            marker_taken_b = 1;
          end
        end
      end
    endfunction

    // Head judging against the sealed event
    function void judge();
      while (pending.size() > 0 && current < sealed.size()) begin
        logic [47:0] roi;
        stored_event stored;
        roi = pending[0];
        stored = sealed[current];
        if (roi[47:40] == stored.number) begin
          expected.push_back(dispatched_record(roi, stored));
          void'(pending.pop_front());
          if (roi[31]) begin
            events++;
            current++;
          end
        end else if (is_older(roi[47:40], stored.number)) begin
          logic [31:0] no_hits [$];
          logic [3:0] status;
          status = '0;
          status[STATUS_STALE] = 1'b1;
          expected.push_back(make_record(roi, status, no_hits));
          stale_descriptors++;
          void'(pending.pop_front());
        end else begin
          protocol_errors++;
          events++;
          current++;
        end
      end
    endfunction

    function void process();
      parse_streams();
      judge();
    endfunction

    function logic [127:0] dispatched_record(logic [47:0] roi, stored_event stored);
      int bank;
      int start;
      int count;
      int available;
      int fetched;
      logic [3:0] status;
      logic [31:0] hits [$];
      bank = int'(roi[30:28]);
      start = int'(roi[27:20]);
      count = int'(roi[19:12]);
      available = stored.count[bank];
      fetched = count;
      if (available - start < fetched) begin
        fetched = available - start;
      end
      if (256 - start < fetched) begin
        fetched = 256 - start;
      end
      if (fetched < 0) begin
        fetched = 0;
      end
      status = '0;
      status[STATUS_CLIPPED] = fetched < count;
      status[STATUS_EMPTY] = fetched == 0;
      status[STATUS_OVERFLOW] = stored.overflow[bank];
      for (int i = 0; i < fetched; i++) begin
        hits.push_back(stored.words[bank][start + i]);
      end
      return make_record(roi, status, hits);
    endfunction

    // Road finding and best four
    function logic [127:0] make_record(logic [47:0] roi, logic [3:0] status,
                                       logic [31:0] hits [$]);
      logic [7:0] mask [128];
      bit taken [128];
      int offset;
      logic [6:0] road [4];
      logic [7:0] road_mask [4];
      logic [3:0] score [4];
      logic [63:0] beat0;
      logic [63:0] beat1;
      offset = offset_of(roi);
      for (int r = 0; r < 128; r++) begin
        mask[r] = '0;
        taken[r] = 0;
      end
      foreach (hits[i]) begin
        logic [7:0] address;
        logic [63:0] entry;
        int layer;
        int z_offset;
        address = table_address(hits[i]);
        layer = int'(hits[i][27:25]);
        if (!table_known[address] && error_text == "") begin
          error_text = $sformatf("hit %08h uses table entry %02h, which the bench never wrote",
                                 hits[i], address);
        end
        entry = table_data[address];
        z_offset = int'(hits[i][19:8]) + offset;
        if (entry[38] && z_offset >= int'(entry[23:12]) && z_offset <= int'(entry[11:0])) begin
          for (int r = int'(entry[37:31]); r <= int'(entry[30:24]); r++) begin
            mask[r][layer] = 1'b1;
          end
        end
      end
      for (int slot = 0; slot < 4; slot++) begin
        int best;
        int best_score;
        best = -1;
        best_score = 0;
        for (int r = 0; r < 128; r++) begin
          if (!taken[r] && $countones(mask[r]) > best_score) begin
            best = r;
            best_score = $countones(mask[r]);
          end
        end
        if (best >= 0) begin
          taken[best] = 1;
          road[slot] = 7'(best);
          road_mask[slot] = mask[best];
          score[slot] = 4'(best_score);
        end else begin
          road[slot] = '0;
          road_mask[slot] = '0;
          score[slot] = '0;
        end
      end
      beat0 = {roi, status, score[0], score[1], score[2]};
      beat1 = {score[3], road[0], road_mask[0], road[1], road_mask[1], road[2], road_mask[2],
               road[3], road_mask[3]};
      return {beat0, beat1};
    endfunction
  endclass

  typedef logic [63:0] item_queue_t [$];

  // Valid/ready source: holds each item until it is taken, with idle cycles before it
  class ready_source;
    logic [63:0] items [$];
    int          gaps [$];
    logic [63:0] history [$];
    bit          valid;
    logic [63:0] data;
    bit          holding;
    logic [63:0] held_item;
    int          held_gap;
    int          accepted;

    function new();
      valid = 0;
      data = '0;
      holding = 0;
      held_item = '0;
      held_gap = 0;
      accepted = 0;
    endfunction

    function void push(logic [63:0] item, int gap);
      items.push_back(item);
      gaps.push_back(gap);
      history.push_back(item);
    endfunction

    // Called after each edge with whether the item shown before it was taken
    function void advance(bit taken);
      if (taken) begin
        accepted++;
      end
      if (valid && !taken) begin
        return;
      end
      valid = 0;
      if (!holding && items.size() > 0) begin
        held_item = items.pop_front();
        held_gap = gaps.pop_front();
        holding = 1;
      end
      if (holding) begin
        if (held_gap > 0) begin
          held_gap--;
        end else begin
          valid = 1;
          data = held_item;
          holding = 0;
        end
      end
    endfunction

    function bit idle();
      return !valid && !holding && items.size() == 0;
    endfunction

    function int waiting();
      return history.size() - accepted;
    endfunction

    // Items not yet taken, in order
    function item_queue_t untaken();
      item_queue_t rest;
      for (int i = accepted; i < history.size(); i++) begin
        rest.push_back(history[i]);
      end
      return rest;
    endfunction

    // Keep only the item on the port and the one in its gap
    function void drop_queue();
      int keep;
      keep = accepted + (valid ? 1 : 0) + (holding ? 1 : 0);
      items.delete();
      gaps.delete();
      while (history.size() > keep) begin
        void'(history.pop_back());
      end
    endfunction

    // Show the next item at once
    function void no_gap();
      if (holding) begin
        held_gap = 0;
      end else if (gaps.size() > 0) begin
        gaps[0] = 0;
      end
    endfunction
  endclass

  // Bank contents of one event, for descriptors built from the stream contents
  function automatic stored_event number_hits(logic [31:0] hits_a [$], logic [31:0] hits_b [$]);
    stored_event stored;
    stored = new();
    stored.fill(hits_a, hits_b);
    return stored;
  endfunction

  // Traffic for one run: the sources, the model that follows them and the
  // generator for the contents
  class roif_traffic;
    roif_model    model;
    ready_source  source_roi;
    ready_source  source_a;
    ready_source  source_b;
    random_stream random;

    function new(int unsigned seed);
      model = new();
      source_roi = new();
      source_a = new();
      source_b = new();
      random = new(seed);
    endfunction

    // A new model after a core reset. The sources keep their positions, so
    // it starts from the words not yet taken, and the tables are kept.
    function void restart_model();
      roif_model previous;
      item_queue_t rest;
      previous = model;
      model = new();
      model.copy_table(previous);
      rest = source_a.untaken();
      foreach (rest[i]) begin
        model.add_word(0, rest[i][31:0]);
      end
      rest = source_b.untaken();
      foreach (rest[i]) begin
        model.add_word(1, rest[i][31:0]);
      end
      source_roi.drop_queue();
      rest = source_roi.untaken();
      foreach (rest[i]) begin
        model.add_descriptor(rest[i][47:0]);
      end
      source_a.no_gap();
      source_b.no_gap();
      source_roi.no_gap();
    endfunction

    function void push_word(int stream, logic [31:0] word, int gap);
      if (stream == 0) begin
        source_a.push({32'd0, word}, gap);
      end else begin
        source_b.push({32'd0, word}, gap);
      end
      model.add_word(stream, word);
    endfunction

    function void push_hits(int stream, logic [31:0] hits [$], int gap_percent, int gap_max);
      foreach (hits[i]) begin
        push_word(stream, hits[i], random.chance(gap_percent) ? random.range(1, gap_max) : 0);
      end
    endfunction

    function void push_marker(int stream, int event_number, int gap);
      push_word(stream, marker_word(event_number, random.next()), gap);
    endfunction

    function void push_descriptor(logic [47:0] roi, int gap);
      source_roi.push({16'd0, roi}, gap);
      model.add_descriptor(roi);
    endfunction

    // Twelve entries: coarse 0 on every layer and coarse 1 on layers 0 to 3.
    // Ranges overlap so that scores and ties vary. Entry 2 has an empty range
    // and entry 7 is not valid.
    static function logic [63:0] standard_entry(int layer, int coarse);
      int index;
      int first;
      int last;
      int z_low;
      int z_high;
      index = 2 * layer + coarse;
      first = (index * 7) % 36;
      last = first + 3 + (index % 9);
      case (index % 4)
        0: begin
          z_low = 0;
          z_high = 4095;
        end
        1: begin
          z_low = 1000;
          z_high = 3000;
        end
        2: begin
          z_low = 0;
          z_high = 2047;
        end
        default: begin
          z_low = 2048;
          z_high = 4095;
        end
      endcase
      if (index == 2) begin
        first = 30;
        last = 20;
      end
      return table_entry(index != 7, first, last, z_low, z_high, 25'(index * 32'h0013_579B));
    endfunction

    static function bit standard_used(int layer, int coarse);
      return coarse == 0 || (coarse == 1 && layer < 4);
    endfunction

    function int random_coarse(int layer);
      return (layer < 4) ? random.below(2) : 0;
    endfunction

    // Hits for the standard table, z often at a window end
    function int random_z();
      case (random.below(10))
        0: return random.below(4);
        1: return 4095 - random.below(4);
        2: return 1000 + random.range(-3, 3);
        3: return 3000 + random.range(-3, 3);
        4: return 2047 + random.range(-2, 3);
        default: return random.below(4096);
      endcase
    endfunction

    function int random_offset();
      case (random.below(5))
        0: return random.range(-512, -400);
        1: return random.range(400, 511);
        2: return random.range(-512, 511);
        default: return random.range(-20, 20);
      endcase
    endfunction

    // Arguments are drawn one by one, because simulators evaluate a call's
    // arguments in different orders
    function logic [31:0] random_hit(int bank);
      int layer;
      int coarse;
      int z;
      layer = random.below(8);
      coarse = random_coarse(layer);
      z = random_z();
      return hit_word(bank, layer, coarse, z, random.below(256));
    endfunction

    function logic [47:0] random_roi(int event_number, int roi, bit last, int bank, int start,
                                     int count);
      int offset;
      offset = random_offset();
      return descriptor(event_number, roi, last, bank, start, count, offset, random.below(4));
    endfunction

    // Alignment markers after a reset, with hits before them to be discarded
    function void push_alignment(int event_number, int junk_a, int junk_b);
      repeat (junk_a) begin
        push_word(0, random_hit(random.below(8)), 0);
      end
      repeat (junk_b) begin
        push_word(1, random_hit(random.below(8)), 0);
      end
      push_marker(0, event_number, 0);
      push_marker(1, event_number, 0);
    endfunction

    // An event with a given number of hits in every bank, half on each stream
    function void push_full_event(int event_number, int hits_per_bank, int gap_percent);
      logic [31:0] hits_a [$];
      logic [31:0] hits_b [$];
      for (int i = 0; i < 4 * hits_per_bank; i++) begin
        hits_a.push_back(random_hit(i % 8));
        hits_b.push_back(random_hit((i + 3) % 8));
      end
      push_hits(0, hits_a, gap_percent, 3);
      push_hits(1, hits_b, gap_percent, 3);
      push_marker(0, event_number, 0);
      push_marker(1, event_number, 0);
    endfunction

    function void push_bank_hits(int stream, int bank, int count, int gap_percent);
      logic [31:0] hits [$];
      repeat (count) begin
        hits.push_back(random_hit(bank));
      end
      push_hits(stream, hits, gap_percent, 5);
    endfunction

    function void push_some_hits(int stream, int count);
      logic [31:0] hits [$];
      repeat (count) begin
        hits.push_back(random_hit(random.below(8)));
      end
      push_hits(stream, hits, 20, 3);
    endfunction

    // Short RoIs over all banks, the first ones after a reset
    function void push_small_rois(int event_number, int rois, int roi_base, stored_event stored);
      for (int i = 0; i < rois; i++) begin
        int bank;
        int start;
        bank = i % 8;
        start = (stored.count[bank] > 3) ? random.below(stored.count[bank] - 3) : 0;
        push_descriptor(random_roi(event_number, roi_base + i, 0, bank, start,
                                   random.range(1, 3)), 0);
      end
    endfunction

    // Random hits and descriptors for one event of fresh traffic, most of
    // them on three busy banks
    function void push_random_event(int event_number, int hits_max, int rois_max,
                                    bit drop_last, int gap_a, int gap_b, int gap_roi,
                                    int roi_base);
      logic [31:0] hits_a [$];
      logic [31:0] hits_b [$];
      stored_event stored;
      int busy [3];
      int rois;
      for (int i = 0; i < 3; i++) begin
        busy[i] = random.below(8);
      end
      repeat (random.range(0, hits_max)) begin
        hits_a.push_back(random_hit(random.chance(50) ? busy[random.below(3)] : random.below(8)));
      end
      repeat (random.range(0, hits_max)) begin
        hits_b.push_back(random_hit(random.chance(50) ? busy[random.below(3)] : random.below(8)));
      end
      stored = number_hits(hits_a, hits_b);
      push_hits(0, hits_a, gap_a, 4);
      push_hits(1, hits_b, gap_b, 4);
      push_marker(0, event_number, random.chance(gap_a) ? random.range(1, 4) : 0);
      push_marker(1, event_number, random.chance(gap_b) ? random.range(1, 4) : 0);
      rois = random.range(1, rois_max);
      for (int i = 0; i < rois; i++) begin
        int bank;
        int available;
        int start;
        int count;
        logic [47:0] roi;
        bank = random.chance(70) ? busy[random.below(3)] : random.below(8);
        available = stored.count[bank];
        case (random.below(20))
          0: begin
            start = random.below(256);
            count = 0;
          end
          1: begin
            start = available + random.below(8);
            count = random.range(1, 20);
          end
          2: begin
            start = (available > 0) ? random.below(available) : 0;
            count = available - start + random.range(1, 30);
          end
          3: begin
            start = random.range(200, 255);
            count = random.range(1, 255);
          end
          default: begin
            start = (available > 0) ? random.below(available) : 0;
            count = random.range(1, (available - start > 1) ? available - start : 1);
            if (count > 80) begin
              count = random.range(1, 80);
            end
          end
        endcase
        if (start > 255) begin
          start = 255;
        end
        if (count > 255) begin
          count = 255;
        end
        roi = random_roi(event_number, roi_base + i, i == rois - 1 && !drop_last, bank, start,
                         count);
        push_descriptor(roi, random.chance(gap_roi) ? random.range(1, 6) : 0);
      end
    endfunction
  endclass

endpackage
