// Gather unit reference model

package kvg_ref_pkg;

  localparam int SLOTS = 32;
  localparam int PAGE_BEATS = 64;
  localparam int PARK_DEPTH = 8;
  localparam int SLOT_EMPTY = 0;
  localparam int SLOT_FILLING = 1;
  localparam int SLOT_READY = 2;
  localparam bit [31:0] IDENT_VALUE = 32'h004B_5647;

  // Beats of an old owner that may still leave a stream after its slot is
  // reallocated: they were read from the banks before done_ was reported.
  localparam int RETIRE_BEATS = 6;

  // Extra beats closer than this to the 64th beat still find the slot filling
  localparam int EXTRA_NEAR = 1;
  localparam int EXTRA_FAR = 20;

  localparam int SEARCH_LIMIT = 200000;

  // Field helpers
  function automatic int page_of(int key);
    return (((key >> 13) & 3) << 9) | ((key >> 4) & 511);
  endfunction

  function automatic int key_in_page(int page, int offset);
    return (((page >> 9) & 3) << 13) | ((page & 511) << 4) | (offset & 15);
  endfunction

  function automatic string key_name(int key);
    return $sformatf("token %0d head %0d", key & 8191, (key >> 13) & 3);
  endfunction

  function automatic string page_name(int page);
    return $sformatf("page %0d of head %0d", page & 511, (page >> 9) & 3);
  endfunction

  function automatic bit [23:0] lane_bits(int key, bit [7:0] mask);
    return {1'b1, mask, 15'(key)};
  endfunction

  function automatic bit [95:0] config_bits(int op, int address, int tag, bit [38:0] data);
    return {33'd0, data, 8'(tag), 12'(address), 2'd0, 2'(op)};
  endfunction

  function automatic bit [38:0] table_word(bit valid, bit resident, int slot, bit [31:0] frame);
    return {valid, resident, 5'(slot), frame};
  endfunction

  // Unique frames, with the page key in bits 26:16 and a version in bits 31:27
  function automatic bit [31:0] frame_of(int page, int version);
    bit [31:0] mix;
    mix = (32'(page) * 32'h2545_F491) ^ (32'(version) * 32'h9E37_79B9);
    return {5'(version), 11'(page), mix[23:8]};
  endfunction

  // Page contents. Class methods keep the simulator from unrolling these
  // loops at every call site.
  class kvg_content;

    static function bit [7:0] element_byte(bit [31:0] frame, int offset, int value, int element);
      bit [31:0] x;
      x = frame * 32'h9E37_79B1;
      x = x ^ (32'((offset & 15) * 256 + (value & 1) * 128 + (element & 127)) * 32'h85EB_CA77);
      x = x ^ (x >> 16);
      x = x * 32'h7FEB_352D;
      x = x ^ (x >> 15);
      x = x * 32'h846C_A68B;
      x = x ^ (x >> 16);
      return x[7:0];
    endfunction

    static function bit [511:0] fill_word(bit [31:0] frame, bit [5:0] beat);
      bit [511:0] word;
      int value;
      int group;
      int chunk;
      value = beat[5];
      group = beat[4:3];
      chunk = beat[2:0];
      word = '0;
      for (int j = 0; j < 4; j++)
        for (int k = 0; k < 16; k++)
          word[128*j + 8*k +: 8] = element_byte(frame, 4*group + j, value, 16*chunk + k);
      return word;
    endfunction

    static function bit [511:0] row_beat(bit [31:0] frame, int offset, int value, int beat);
      bit [511:0] word;
      word = '0;
      for (int k = 0; k < 64; k++)
        word[8*k +: 8] = element_byte(frame, offset, value, 64*beat + k);
      return word;
    endfunction

  endclass

  // Transfer offered on the index link
  class kvg_link_item;
    bit is_idle = 0;
    bit is_config = 0;
    bit [95:0] data;
    int status_parked = -1;
    int slot_mode = 0;
    int slot_inflight = 0;
    int slot_parked = 0;
    string note = "";
  endclass

  class kvg_lane;
    int key;
    bit [7:0] mask;
    longint cycle;
    int epoch;
    bit timed;
  endclass

  class kvg_row;
    bit [7:0] mask;
    longint cycle;
    bit complete;
    int stream;
  endclass

  class kvg_key_log;
    kvg_lane lanes[$];
    kvg_row rows[$];
  endclass

  class kvg_answer;
    int tag;
    int op;
    int address;
    int page;
    bit [39:0] wanted;
    bit [39:0] check;
    int alloc_mark;
    int packet;
    int status_parked;
    int slot_mode;
    int slot_inflight;
    int slot_parked;
    string note;
  endclass

  class kvg_alloc;
    int page;
    int slot;
  endclass

  class kvg_ref_model;

    int errors = 0;
    longint cycle = 0;
    string context_name = "";

    // Block table as the unit holds it
    bit [38:0] table_words[int];
    bit table_unsure[int];
    bit table_unseen[int];

    // Block-table writes that a reset may still drop
    bit [38:0] host_words[int];
    int write_packet[int];
    int packet_count = 0;
    int settled_packet = 0;
    bit table_lost[int];
    int frame_page[bit [31:0]];

    // Slot manager
    int slot_state[SLOTS];
    int slot_owner[SLOTS];
    bit [31:0] slot_frame[SLOTS];
    int slot_beats[SLOTS];
    bit [63:0] slot_written[SLOTS];
    bit slot_corrupt[SLOTS];
    longint slot_complete[SLOTS];
    int retire_page[SLOTS];
    bit [31:0] retire_frame[SLOTS];
    int retire_allow[SLOTS];
    int pointer = 0;
    kvg_alloc alloc_log[$];

    // ERROR flags and the bits whose value the bench cannot predict
    bit [3:0] error_bits = 0;
    bit [3:0] error_unsure = 0;

    // Requests and deliveries
    int epoch = 0;
    kvg_key_log keys[int];
    kvg_answer answers[$];

    // Frames that the row now leaving a stream may come from
    bit [31:0] head_frames[$];

    // Statistics
    longint lanes_accepted = 0;
    longint lanes_dropped = 0;
    longint fetches = 0;
    longint reads = 0;
    int latency_max = 0;

    // Merge search state
    kvg_lane search_lanes[$];
    kvg_row search_rows[$];
    bit search_used[$];
    bit search_fail[string];
    bit search_order[int];
    int search_choice[int];
    int latency_limit = 0;
    int search_steps;
    bit search_skip;
    bit search_undecided;

    function new();
      for (int s = 0; s < SLOTS; s++) begin
        slot_state[s] = SLOT_EMPTY;
        slot_owner[s] = -1;
        slot_frame[s] = 0;
        slot_beats[s] = 0;
        slot_written[s] = 0;
        slot_corrupt[s] = 0;
        slot_complete[s] = 0;
        retire_page[s] = -1;
        retire_frame[s] = 0;
        retire_allow[s] = 0;
      end
    endfunction

    function void error(string message);
      errors++;
      if (errors <= 40)
        $display("ERROR cycle %0d [%s] %s", cycle, context_name, message);
      if (errors == 40)
        $display("ERROR further errors are counted but not printed");
    endfunction

    function void note(string message);
      $display("cycle %0d [%s] %s", cycle, context_name, message);
    endfunction

    // Host side
    function void host_write_table(int page, bit [38:0] word);
      if (page_pending(page))
        table_unsure[page] = 1;
      else if (table_unsure.exists(page))
        table_unsure.delete(page);
      if (table_unseen.exists(page))
        table_unseen.delete(page);
      if (table_lost.exists(page))
        table_lost.delete(page);
      host_words[page] = word;
      write_packet[page] = packet_count;
      table_words[page] = word;
      frame_page[word[31:0]] = page;
    endfunction

    function bit page_pending(int page);
      for (int offset = 0; offset < 16; offset++) begin
        int key;
        key = key_in_page(page, offset);
        if (keys.exists(key))
          if (keys[key].lanes.size() > count_rows(keys[key]))
            return 1;
      end
      return 0;
    endfunction

    function int count_rows(kvg_key_log log);
      return log.rows.size();
    endfunction

    // Index link
    function void accept_group(bit [95:0] data);
      bit [7:0] merged[int];
      int order[$];
      for (int i = 0; i < 4; i++) begin
        bit [23:0] lane;
        int key;
        int page;
        lane = data[24*i +: 24];
        if (!lane[23] || lane[22:15] == 0)
          continue;
        key = lane[14:0];
        page = page_of(key);
        if (!table_words.exists(page) || table_lost.exists(page)) begin
          error($sformatf("bench sent %s without a known block-table entry", key_name(key)));
          continue;
        end
        if (!table_words[page][38]) begin
          error_bits[0] = 1;
          lanes_dropped++;
          continue;
        end
        if (!merged.exists(key)) begin
          merged[key] = 0;
          order.push_back(key);
        end
        merged[key] = merged[key] | lane[22:15];
      end
      foreach (order[i]) begin
        kvg_lane entry;
        entry = new();
        entry.key = order[i];
        entry.mask = merged[order[i]];
        entry.cycle = cycle;
        entry.epoch = epoch;
        entry.timed = 0;
        if (!keys.exists(order[i]))
          keys[order[i]] = new();
        keys[order[i]].lanes.push_back(entry);
        lanes_accepted++;
      end
    endfunction

    function void accept_config(kvg_link_item item);
      int op;
      int address;
      int tag;
      bit [38:0] data;
      kvg_answer answer;
      op = item.data[1:0];
      address = item.data[15:4];
      tag = item.data[23:16];
      data = item.data[62:24];
      epoch++;
      packet_count++;
      case (op)
        0: host_write_table(address & 2047, data);
        2: if (address == 1) begin
             error_bits = error_bits & ~data[3:0];
             error_unsure = error_unsure & ~data[3:0];
           end
        default: begin
          answer = new();
          answer.tag = tag;
          answer.op = op;
          answer.address = address;
          answer.page = address & 2047;
          answer.alloc_mark = alloc_log.size();
          answer.packet = packet_count;
          answer.status_parked = item.status_parked;
          answer.slot_mode = item.slot_mode;
          answer.slot_inflight = item.slot_inflight;
          answer.slot_parked = item.slot_parked;
          answer.note = item.note;
          answer.wanted = 0;
          answer.check = '1;
          if (op == 1) begin
            if (!table_words.exists(answer.page))
              error($sformatf("bench read the block-table entry of %s before writing it", page_name(answer.page)));
            else
              answer.wanted = {1'b0, table_words[answer.page]};
            if (table_unsure.exists(answer.page) || table_unseen.exists(answer.page))
              answer.check[37:32] = 0;
          end else if (address == 0) begin
            answer.wanted = {8'd0, IDENT_VALUE};
          end else if (address == 1) begin
            answer.wanted = {36'd0, error_bits};
            answer.check[3:0] = ~error_unsure;
          end
          answers.push_back(answer);
          reads++;
        end
      endcase
    endfunction

    // Fetch port
    function void page_fetch(int slot, bit [31:0] frame);
      int page;
      bit [38:0] word;
      if (!frame_page.exists(frame)) begin
        error($sformatf("page fetch of frame 0x%08h, which no block-table entry holds", frame));
        return;
      end
      page = frame_page[frame];
      word = table_words[page];
      if (!table_unsure.exists(page)) begin
        if (word[31:0] != frame)
          error($sformatf("page fetch of %s with frame 0x%08h, block table holds 0x%08h", page_name(page), frame,
                          word[31:0]));
        if (!word[38])
          error($sformatf("page fetch of %s, whose entry is invalid", page_name(page)));
        if (word[37] && slot_owner[word[36:32]] == page && slot_state[word[36:32]] != SLOT_EMPTY)
          error($sformatf("second page fetch of %s, which already owns slot %0d (%s)", page_name(page), word[36:32],
                          slot_state[word[36:32]] == SLOT_READY ? "ready" : "filling"));
      end
      if (!page_pending(page))
        error($sformatf("page fetch of %s, which no waiting index names (entry 0x%010h)", page_name(page), word));
      if (slot != pointer)
        error($sformatf("page fetch of %s into slot %0d, allocation pointer is %0d", page_name(page), slot, pointer));
      if (slot_state[slot] == SLOT_FILLING)
        error($sformatf("slot %0d reallocated to %s while it is still filling", slot, page_name(page)));
      if (slot_state[slot] == SLOT_READY && slot_owner[slot] >= 0) begin
        retire_page[slot] = slot_owner[slot];
        retire_frame[slot] = slot_frame[slot];
        retire_allow[slot] = RETIRE_BEATS;
      end
      slot_state[slot] = SLOT_FILLING;
      slot_owner[slot] = page;
      slot_frame[slot] = frame;
      slot_beats[slot] = 0;
      slot_written[slot] = 0;
      slot_corrupt[slot] = 0;
      table_words[page] = {word[38], 1'b1, 5'(slot), word[31:0]};
      if (table_unseen.exists(page))
        table_unseen.delete(page);
      begin
        kvg_alloc entry;
        entry = new();
        entry.page = page;
        entry.slot = slot;
        alloc_log.push_back(entry);
      end
      pointer = (pointer + 1) % SLOTS;
      fetches++;
    endfunction

    function void read_answer(int tag, bit [39:0] data);
      kvg_answer answer;
      bit [39:0] wanted;
      bit [39:0] check;
      if (answers.size() == 0) begin
        error($sformatf("read-back answer with tag %0d, no read is waiting", tag));
        return;
      end
      answer = answers.pop_front();
      settled_packet = answer.packet;
      wanted = answer.wanted;
      check = answer.check;
      if (answer.op == 1) begin
        for (int i = answer.alloc_mark; i < alloc_log.size(); i++)
          if (alloc_log[i].page == answer.page) begin
            wanted[37] = 1;
            wanted[36:32] = alloc_log[i].slot;
          end
      end else if (answer.address == 3) begin
        if (data[11:8] > PARK_DEPTH)
          error($sformatf("STATUS reads %0d parked row groups, the parking buffer holds %0d", data[11:8], PARK_DEPTH));
        wanted[4:0] = pointer;
        if (answer.status_parked >= 0)
          wanted[11:8] = answer.status_parked;
        else
          check[11:8] = 0;
      end else if (answer.address >= 'h100 && answer.address < 'h100 + SLOTS) begin
        slot_expect(answer, wanted, check, data);
      end
      if (tag != answer.tag)
        error($sformatf("read-back answer tag %0d, expected %0d (%s)", tag, answer.tag, answer_name(answer)));
      else if ((data & check) != (wanted & check))
        error($sformatf("read-back %s with tag %0d: got 0x%010h, expected 0x%010h under mask 0x%010h",
                        answer_name(answer), tag, data, wanted, check));
    endfunction

    function string answer_name(kvg_answer answer);
      if (answer.op == 1)
        return $sformatf("block-table read of %s", page_name(answer.page));
      if (answer.note != "")
        return $sformatf("register read 0x%03h %s", answer.address, answer.note);
      return $sformatf("register read 0x%03h", answer.address);
    endfunction

    function void slot_expect(kvg_answer answer, ref bit [39:0] wanted, ref bit [39:0] check, input bit [39:0] data);
      int s;
      s = answer.address - 'h100;
      wanted = 0;
      check = 0;
      check[39:32] = '1;
      if (data[1:0] == 3)
        error($sformatf("SLOT[%0d] reads the reserved state 3", s));
      if (data[8:2] > 64)
        error($sformatf("SLOT[%0d] reads %0d accepted beats", s, data[8:2]));
      if (data[31] != (data[1:0] != 0))
        error($sformatf("SLOT[%0d] reads state %0d with owner valid %0d", s, data[1:0], data[31]));
      if (answer.slot_mode == 0)
        return;
      wanted[1:0] = slot_state[s];
      wanted[8:2] = slot_state[s] == SLOT_READY ? 64 : slot_state[s] == SLOT_FILLING ? slot_beats[s] : 0;
      wanted[15:9] = answer.slot_inflight;
      wanted[19:16] = answer.slot_parked;
      check[19:0] = '1;
      check[31] = 1;
      if (slot_state[s] != SLOT_EMPTY) begin
        wanted[30:20] = slot_owner[s];
        wanted[31] = 1;
        check[30:20] = '1;
      end
    endfunction

    // Fill port
    function void fill_transfer(int op, int slot, bit [5:0] beat, bit [511:0] data);
      case (op)
        0: begin
          if (slot_state[slot] == SLOT_FILLING && slot_beats[slot] < PAGE_BEATS) begin
            slot_beats[slot]++;
            if (slot_written[slot][beat] || data != kvg_content::fill_word(slot_frame[slot], beat))
              slot_corrupt[slot] = 1;
            slot_written[slot][beat] = 1;
            if (slot_beats[slot] == PAGE_BEATS) begin
              slot_state[slot] = SLOT_READY;
              slot_complete[slot] = cycle;
            end
          end else if (slot_state[slot] == SLOT_READY && cycle - slot_complete[slot] <= EXTRA_NEAR) begin
            error_bits[2] = 1;
          end else if (slot_state[slot] == SLOT_READY && cycle - slot_complete[slot] < EXTRA_FAR) begin
            error_unsure[2:1] = 2'b11;
            note($sformatf("extra beat to slot %0d %0d cycles after its 64th beat, ERROR bits 1 and 2 not judged",
                           slot, cycle - slot_complete[slot]));
          end else begin
            error_bits[1] = 1;
          end
        end
        1: error_bits[3] = 1;
        default: ;
      endcase
    endfunction

    // Array streams
    function void stream_beat(int stream);
      for (int s = stream; s < SLOTS; s += 4)
        if (retire_allow[s] > 0)
          retire_allow[s]--;
    endfunction

    // Check the head of a row and return the frames its data may come from
    function int row_head(int stream, bit [23:0] tag);
      int key;
      int page;
      bit [7:0] mask;
      kvg_key_log log;
      kvg_row row;
      int latency;
      key = tag[14:0];
      mask = tag[22:15];
      page = page_of(key);
      head_frames.delete();
      latency = -1;
      if (tag[23])
        error($sformatf("stream %0d starts a row with beat 1 (%s)", stream, key_name(key)));
      if (!keys.exists(key) || keys[key].lanes.size() == 0) begin
        error($sformatf("stream %0d sends a row of %s mask 0x%02h that no index asked for", stream, key_name(key),
                        mask));
        return latency;
      end
      log = keys[key];
      if (log.rows.size() + 1 > log.lanes.size())
        error($sformatf("stream %0d sends row %0d of %s, only %0d indices asked for it", stream,
                        log.rows.size() + 1, key_name(key), log.lanes.size()));
      if (!run_exists(log, mask))
        error($sformatf("stream %0d sends %s with mask 0x%02h, which no run of its indices gives (%s)", stream,
                        key_name(key), mask, lanes_text(log)));
      row = new();
      row.mask = mask;
      row.cycle = cycle;
      row.complete = 0;
      row.stream = stream;
      log.rows.push_back(row);
      for (int s = stream; s < SLOTS; s += 4) begin
        if (slot_owner[s] == page && slot_state[s] == SLOT_READY && !slot_corrupt[s])
          head_frames.push_back(slot_frame[s]);
        else if (retire_page[s] == page && retire_allow[s] > 0)
          head_frames.push_back(retire_frame[s]);
      end
      if (head_frames.size() == 0)
        error($sformatf("stream %0d sends %s, but %s owns no filled slot of partition %0d (%s)", stream,
                        key_name(key), page_name(page), stream, slots_of(page)));
      foreach (log.lanes[i])
        if (!log.lanes[i].timed && (log.lanes[i].mask & ~mask) == 0) begin
          log.lanes[i].timed = 1;
          latency = int'(cycle - log.lanes[i].cycle);
          break;
        end
      return latency;
    endfunction

    function bit beat_matches(bit [31:0] frames[$], int offset, int beat, bit [511:0] key, bit [511:0] value);
      foreach (frames[i])
        if (key == kvg_content::row_beat(frames[i], offset, 0, beat) &&
            value == kvg_content::row_beat(frames[i], offset, 1, beat))
          return 1;
      return 0;
    endfunction

    // Name the page whose data a wrong beat carries
    function string data_origin(bit [511:0] key, bit [511:0] value);
      for (int s = 0; s < SLOTS; s++) begin
        bit [31:0] frames[$];
        frames.push_back(slot_frame[s]);
        if (retire_page[s] >= 0)
          frames.push_back(retire_frame[s]);
        foreach (frames[f])
          for (int offset = 0; offset < 16; offset++)
            for (int beat = 0; beat < 2; beat++)
              if (key[63:0] == kvg_content::row_beat(frames[f], offset, 0, beat)[63:0]) begin
                string value_note;
                value_note = "";
                if (value != kvg_content::row_beat(frames[f], offset, 1, beat))
                  value_note = ", value data differs";
                return $sformatf("its key data is offset %0d beat %0d of frame 0x%08h (slot %0d)%s", offset, beat,
                                 frames[f], s, value_note);
              end
      end
      return "its key data matches no page the bench filled";
    endfunction

    function void row_complete(int stream, bit [23:0] tag);
      int key;
      kvg_key_log log;
      key = tag[14:0];
      if (!keys.exists(key))
        return;
      log = keys[key];
      foreach (log.rows[i])
        if (!log.rows[i].complete && log.rows[i].stream == stream && log.rows[i].mask == tag[22:15]) begin
          log.rows[i].complete = 1;
          return;
        end
    endfunction

    function string slots_of(int page);
      string text;
      text = "";
      for (int s = 0; s < SLOTS; s++)
        if (slot_owner[s] == page)
          text = {text, $sformatf("slot %0d %s ", s, slot_state[s] == SLOT_READY ? "ready" :
                                  slot_state[s] == SLOT_FILLING ? $sformatf("filling %0d", slot_beats[s]) : "empty")};
      return text == "" ? "no slot" : text;
    endfunction

    function string lanes_text(kvg_key_log log);
      string text;
      text = "";
      foreach (log.lanes[i])
        if (i < 12)
          text = {text, $sformatf("%02h@%0d/e%0d ", log.lanes[i].mask, log.lanes[i].cycle, log.lanes[i].epoch)};
      return text;
    endfunction

    function bit run_exists(kvg_key_log log, bit [7:0] mask);
      for (int i = 0; i < log.lanes.size(); i++) begin
        bit [7:0] merged;
        merged = 0;
        for (int j = i; j < log.lanes.size(); j++) begin
          if (log.lanes[j].epoch != log.lanes[i].epoch || log.lanes[j].cycle >= cycle)
            break;
          merged = merged | log.lanes[j].mask;
          if (merged == mask)
            return 1;
          if ((merged & ~mask) != 0)
            break;
        end
      end
      return 0;
    endfunction

    // Every index delivered: the OR of complete rows covers the OR of lanes
    function bit all_covered();
      foreach (keys[key]) begin
        bit [7:0] asked;
        bit [7:0] given;
        kvg_key_log log;
        log = keys[key];
        asked = 0;
        given = 0;
        foreach (log.lanes[i])
          asked = asked | log.lanes[i].mask;
        foreach (log.rows[i])
          if (log.rows[i].complete)
            given = given | log.rows[i].mask;
        if (asked != given)
          return 0;
      end
      return 1;
    endfunction

    function int uncovered_report(int limit);
      int count;
      count = 0;
      foreach (keys[key]) begin
        bit [7:0] asked;
        bit [7:0] given;
        kvg_key_log log;
        log = keys[key];
        asked = 0;
        given = 0;
        foreach (log.lanes[i])
          asked = asked | log.lanes[i].mask;
        foreach (log.rows[i])
          if (log.rows[i].complete)
            given = given | log.rows[i].mask;
        if (asked != given) begin
          if (count < limit)
            $display("  missing %s mask 0x%02h of 0x%02h, %s, %s", key_name(key), asked & ~given, asked,
                     page_name(page_of(key)), slots_of(page_of(key)));
          count++;
        end
      end
      return count;
    endfunction

    // Match rows to runs of indices; abandoned indices may stay unmatched.
    // Rows of one (token, head) normally leave in the order of their runs, so
    // that order is tried first and the general search only when it fails.
    function void resolve(bit abandoned);
      foreach (keys[key]) begin
        kvg_key_log log;
        log = keys[key];
        search_lanes = log.lanes;
        search_rows.delete();
        foreach (log.rows[i])
          if (log.rows[i].complete || !abandoned)
            search_rows.push_back(log.rows[i]);
        search_skip = abandoned;
        search_order.delete();
        search_choice.delete();
        if (ordered(0, 0)) begin
          lane_latencies(key);
          continue;
        end
        search_used.delete();
        foreach (search_rows[i])
          search_used.push_back(0);
        search_fail.delete();
        search_steps = 0;
        search_undecided = search_rows.size() > 40;
        if (!search_undecided && search(0))
          continue;
        if (search_undecided)
          error($sformatf("merge check of %s undecided: %0d rows out of order", key_name(key), search_rows.size()));
        else
          error($sformatf("rows of %s do not match its indices: indices %s rows %s", key_name(key),
                          lanes_text(log), rows_text(search_rows)));
      end
      keys.delete();
    endfunction

    // Rows in delivery order against runs of lanes in acceptance order
    function bit ordered(int lane, int row);
      int state;
      bit [7:0] merged;
      bit result;
      if (row == search_rows.size())
        return lane == search_lanes.size() || search_skip;
      if (lane == search_lanes.size())
        return 0;
      state = lane * (search_rows.size() + 1) + row;
      if (search_order.exists(state))
        return search_order[state];
      result = 0;
      if (search_skip) begin
        result = ordered(lane + 1, row);
        search_choice[state] = -1;
      end
      merged = 0;
      for (int last = lane; last < search_lanes.size() && !result; last++) begin
        if (search_lanes[last].epoch != search_lanes[lane].epoch || search_lanes[last].cycle >= search_rows[row].cycle)
          break;
        merged = merged | search_lanes[last].mask;
        if ((merged & ~search_rows[row].mask) != 0)
          break;
        if (merged == search_rows[row].mask) begin
          result = ordered(last + 1, row + 1);
          search_choice[state] = last;
        end
      end
      search_order[state] = result;
      return result;
    endfunction

    // Latency of every lane from its acceptance to the head of its row
    function void lane_latencies(int key);
      int lane;
      int row;
      lane = 0;
      row = 0;
      while (row < search_rows.size()) begin
        int last;
        last = search_choice[lane * (search_rows.size() + 1) + row];
        if (last < 0) begin
          lane++;
          continue;
        end
        for (int i = lane; i <= last; i++) begin
          int latency;
          latency = int'(search_rows[row].cycle - search_lanes[i].cycle);
          if (latency > latency_max) begin
            latency_max = latency;
            if ($test$plusargs("debug_latency"))
              $display("latency %0d: %s lane %0d/%0d at %0d row %0d/%0d at %0d", latency, key_name(key), i,
                       search_lanes.size(), search_lanes[i].cycle, row, search_rows.size(), search_rows[row].cycle);
          end
          if (latency_limit > 0 && latency > latency_limit)
            error($sformatf("latency: %s accepted at cycle %0d left at cycle %0d, limit %0d cycles", key_name(key),
                            search_lanes[i].cycle, search_rows[row].cycle, latency_limit));
        end
        lane = last + 1;
        row++;
      end
    endfunction

    function string rows_text(kvg_row rows[$]);
      string text;
      text = "";
      foreach (rows[i])
        if (i < 12)
          text = {text, $sformatf("%02h@%0d%s ", rows[i].mask, rows[i].cycle, rows[i].complete ? "" : "(part)")};
      return text;
    endfunction

    function bit search(int first);
      string memo;
      bit [7:0] merged;
      if (first == search_lanes.size()) begin
        foreach (search_used[i])
          if (!search_used[i])
            return 0;
        return 1;
      end
      memo = $sformatf("%0d:", first);
      foreach (search_used[i])
        memo = {memo, search_used[i] ? "1" : "0"};
      if (search_fail.exists(memo))
        return 0;
      search_steps++;
      if (search_steps > SEARCH_LIMIT) begin
        search_undecided = 1;
        return 0;
      end
      if (search_skip && search(first + 1))
        return 1;
      merged = 0;
      for (int last = first; last < search_lanes.size(); last++) begin
        int pick;
        if (search_lanes[last].epoch != search_lanes[first].epoch)
          break;
        merged = merged | search_lanes[last].mask;
        pick = -1;
        foreach (search_rows[r])
          if (!search_used[r] && search_rows[r].mask == merged && search_rows[r].cycle > search_lanes[last].cycle)
            if (pick < 0 || search_rows[r].cycle < search_rows[pick].cycle)
              pick = r;
        if (pick >= 0) begin
          search_used[pick] = 1;
          if (search(last + 1))
            return 1;
          search_used[pick] = 0;
        end
        if (search_undecided)
          return 0;
      end
      search_fail[memo] = 1;
      return 0;
    endfunction

    // Reset abandons requests, rows in flight, fetches and answers. A packet
    // accepted before it may never have taken effect, so block-table writes
    // that no later answer confirms are no longer known.
    function void reset();
      foreach (write_packet[page])
        if (write_packet[page] > settled_packet) begin
          table_lost[page] = 1;
          table_unsure[page] = 1;
        end
      resolve(1);
      answers.delete();
      for (int s = 0; s < SLOTS; s++) begin
        slot_state[s] = SLOT_EMPTY;
        slot_beats[s] = 0;
        slot_written[s] = 0;
        retire_page[s] = -1;
        retire_allow[s] = 0;
      end
      pointer = 0;
      error_bits = 0;
      error_unsure = 0;
      epoch++;
    endfunction

    // Allocations that the unit made but the bench never saw: their pages'
    // block-table words are no longer known
    function void forget_unseen_allocations();
      foreach (keys[key])
        if (keys[key].lanes.size() > keys[key].rows.size())
          table_unseen[page_of(key)] = 1;
    endfunction

  endclass

endpackage
