// ----------------------------------------------------------------
// modem_model.sv  Radio modem with paced pull, checks and loopback
// ----------------------------------------------------------------

`timescale 1ns/1ps

module modem_model
  import srm_tb_pkg::*;
(
  input  logic        mdm_clk,
  input  logic [15:0] tx_data,
  input  logic        tx_sof,
  output logic        tx_en,
  output logic [15:0] rx_data,
  output logic        rx_en,
  output logic [2:0]  profile
);

  localparam int MAX_WORDS = 8192;

  localparam int CORRUPT_HEADER  = 0;
  localparam int CORRUPT_ADD     = 1;
  localparam int CORRUPT_XOR     = 2;
  localparam int CORRUPT_FLAG    = 3;
  localparam int CORRUPT_JUSTIFY = 4;

  // ================================================================
  // Controls, set by the test
  // ================================================================

  bit     running = 0;
  bit     loopback = 1;
  int     jitter = 0;
  bit     break_allowed = 0;
  bit     expect_idle = 0;
  int     trace_container = -1;

  logic [2:0] profile_next = 3'd0;
  int     profile_edge = -1;
  logic [2:0] profile_value = 3'd0;

  // Pause far beyond the pace rule: no word is taken for this many edges,
  // and the pace then goes on as if they had not been
  int     pause_edges = 0;
  realtime pause_end = 0.0;

  typedef struct {
    int frame;
    int kind;
    int target;
    int value;
  } corruption_t;
  corruption_t corruptions [$];

  // ================================================================
  // State
  // ================================================================

  longint edge_index = 0;
  bit     aligned = 0;
  longint period_start = 0;
  int     taken = 0;
  int     frame_length = 0;
  int     frame_number = -1;
  int     frames_checked = 0;
  int     jitter_offset = 0;
  logic [15:0] words [MAX_WORDS];
  realtime word_times [MAX_WORDS];
  realtime content_times [MAX_WORDS];
  logic [2:0] sampled [16];
  bit     sample_valid [16];

  // header of the previous frame
  bit     previous_valid = 0;
  logic [2:0] previous_next_profile;
  logic [11:0] previous_next_map;

  // rx copy
  logic [15:0] rx_pending = 16'h0000;
  bit     rx_pending_valid = 0;
  int     content_index = 0;
  int     frame_content = 0;
  logic [11:0] frame_map = '0;
  corruption_t frame_corruptions [$];
  int     header_errors = 0;
  int     receive_slots = 0;
  int     receive_order [CONTAINERS];

  // per container tracking of the slot pointer
  bit     slot_carried [CONTAINERS];
  bit     slot_unknown [CONTAINERS];
  int     slot_pointer [CONTAINERS];
  int     slot_data [CONTAINERS];
  int     justify_positive [CONTAINERS];
  int     justify_negative [CONTAINERS];
  int     new_data_codes [CONTAINERS];
  int     none_entries [CONTAINERS];
  int     frames_sent = 0;
  int     header_profile = 0;
  logic [11:0] header_map = '0;

  // the chip's receive side as the words show it (interface 8.1, 8.2)
  bit     chip_sync = 0;
  int     good_headers = 0;
  bit     chip_carried [CONTAINERS];
  int     chip_pointer [CONTAINERS];
  int     chip_data [CONTAINERS];
  int     agree_value [CONTAINERS];
  int     agree_count [CONTAINERS];
  int     slot_value [CONTAINERS];
  logic [3:0] slot_flag [CONTAINERS];
  int     slot_code [CONTAINERS];
  int     slot_index [CONTAINERS];
  int     refill_bytes [CONTAINERS];
  bit     refill_j1 [CONTAINERS];

  // end-of-frame records for the throughput figure
  realtime frame_times [$];
  longint frame_bytes_total [$];

  initial begin
    tx_en = 1'b0;
    rx_en = 1'b0;
    rx_data = 16'h0000;
    profile = 3'd0;
    for (int k = 0; k < 16; k++)
      sample_valid[k] = 0;
    for (int n = 0; n < CONTAINERS; n++) begin
      slot_carried[n] = 0;
      slot_unknown[n] = 1;
    end
    chip_lose_sync();
    clear_statistics();
  end

  function automatic void clear_statistics();
    for (int n = 0; n < CONTAINERS; n++) begin
      justify_positive[n] = 0;
      justify_negative[n] = 0;
      new_data_codes[n] = 0;
      none_entries[n] = 0;
    end
    frames_sent = 0;
  endfunction

  // the transmit side restarts, so hunt for the next start of frame
  function automatic void hunt();
    aligned = 0;
    previous_valid = 0;
    for (int k = 0; k < 16; k++)
      sample_valid[k] = 0;
    for (int n = 0; n < CONTAINERS; n++) begin
      if (slot_carried[n])
        report::hit(RADIO, n, "transmit restart");
      slot_carried[n] = 0;
      slot_unknown[n] = 1;
    end
    chip_lose_sync();
  endfunction

  // profile pins change so that edge (first-word edge + offset) sees the value
  task automatic change_profile(logic [2:0] value, int offset);
    longint first_word;
    while (!aligned)
      #(100.0);
    first_word = period_start + PERIOD_WORDS;
    if (first_word + offset <= edge_index + 1)
      first_word += PERIOD_WORDS;
    profile_next = value;
    profile_edge = int'(first_word + offset);
    while (edge_index <= first_word + 1)
      #(100.0);
  endtask

  function automatic void corrupt(int frames_ahead, int kind, int target, int value);
    corruption_t entry;
    entry.frame = frame_number + frames_ahead;
    entry.kind = kind;
    entry.target = target;
    entry.value = value;
    corruptions.push_back(entry);
  endfunction

  // ================================================================
  // Frame check
  // ================================================================

  function automatic void check_frame(int length);
    logic [15:0] word1;
    logic [15:0] word2;
    logic [2:0] this_profile;
    logic [2:0] next_profile;
    logic [11:0] this_map;
    logic [11:0] next_map;
    int slots;
    int content;
    int count;
    byte unsigned data [];
    bit settled;
    int order;

    frames_checked++;
    frames_sent++;
    settled = ($realtime - config_changed_at) > 300000.0;
    word1 = words[1];
    word2 = words[2];
    this_profile = word1[14:12];
    this_map = word1[11:0];
    next_profile = word2[14:12];
    next_map = word2[11:0];
    header_profile = this_profile;
    header_map = this_map;

    // header
    if (words[0] != SYNC_WORD)
      report::error($sformatf("radio frame %0d: sync word %04x", frame_number, words[0]));
    if (word1[15] || word2[15])
      report::error($sformatf("radio frame %0d: header bit 15 set", frame_number));
    if (words[3] != header_crc(word1, word2))
      report::error($sformatf("radio frame %0d: CRC %04x, expected %04x", frame_number, words[3], header_crc(word1, word2)));
    if (frame_number >= 2 && sample_valid[(frame_number - 2) % 16] && this_profile != sampled[(frame_number - 2) % 16])
      report::error($sformatf("radio frame %0d: profile %0d, the modem gave %0d two frames before", frame_number,
                              this_profile, sampled[(frame_number - 2) % 16]));
    if (frame_number >= 1 && sample_valid[(frame_number - 1) % 16] && next_profile != sampled[(frame_number - 1) % 16])
      report::error($sformatf("radio frame %0d: next profile %0d, the modem gave %0d one frame before", frame_number,
                              next_profile, sampled[(frame_number - 1) % 16]));
    if (previous_valid && (previous_next_profile != this_profile || previous_next_map != this_map))
      report::error($sformatf("radio frame %0d: profile %0d map %03x, the last header announced %0d %03x", frame_number,
                              this_profile, this_map, previous_next_profile, previous_next_map));
    if (settled && this_map != expected_slot_map(this_profile))
      report::error($sformatf("radio frame %0d: slot map %03x for profile %0d, expected %03x", frame_number, this_map,
                              this_profile, expected_slot_map(this_profile)));
    if (settled && next_map != expected_slot_map(next_profile))
      report::error($sformatf("radio frame %0d: next slot map %03x for profile %0d, expected %03x", frame_number, next_map,
                              next_profile, expected_slot_map(next_profile)));
    if (length != profile_length[this_profile])
      report::error($sformatf("radio frame %0d: %0d words, profile %0d has %0d", frame_number, length, this_profile,
                              profile_length[this_profile]));
    previous_valid = 1;
    previous_next_profile = next_profile;
    previous_next_map = next_map;

    // content and idle words
    slots = popcount12(this_map);
    content = content_words(slots);
    if (content > length) begin
      report::error($sformatf("radio frame %0d: %0d slots do not fit %0d words", frame_number, slots, length));
      return;
    end
    data = new[2 * content];
    count = 0;
    for (int k = 0; k < length; k++) begin
      if (k < 4 || carries_content(k - 4, content, length)) begin
        data[2 * count] = words[k][15:8];
        data[2 * count + 1] = words[k][7:0];
        content_times[count] = word_times[k];
        count++;
      end else if (words[k] != 16'h0000)
        report::error($sformatf("radio frame %0d: idle word %0d is %04x", frame_number, k, words[k]));
    end
    if (count != content)
      report::error($sformatf("radio frame %0d: %0d content words, expected %0d", frame_number, count, content));
    if ((8 + 769 * slots) % 2 == 1 && data[2 * content - 1] != 8'h00)
      report::error($sformatf("radio frame %0d: pad byte %02x", frame_number, data[2 * content - 1]));

    // slots
    order = 0;
    for (int n = 0; n < CONTAINERS; n++) begin
      if (!this_map[n]) begin
        if (slot_carried[n])
          report::hit(RADIO, n, "left the slot map");
        slot_carried[n] = 0;
        slot_unknown[n] = 0;
        continue;
      end
      check_slot(n, data, 8 + 4 * order, 8 + 4 * slots, order, slots);
      order++;
    end
    frame_times.push_back($realtime);
    frame_bytes_total.push_back(checker_total(RADIO));
  endfunction

  function automatic void check_slot(int n, ref byte unsigned data [], input int overhead, input int payload,
                                     input int order, input int slots);
    logic [7:0] oh0;
    logic [7:0] oh1;
    logic [7:0] oh2;
    logic [7:0] oh3;
    logic [1:0] code;
    int pointer;
    int data_bytes;
    int predicted;
    int index;
    bit was_carried;

    oh0 = data[overhead];
    oh1 = data[overhead + 1];
    oh2 = data[overhead + 2];
    oh3 = data[overhead + 3];
    code = oh2[1:0];
    pointer = {oh0[1:0], oh1};
    was_carried = slot_carried[n];
    slot_carried[n] = 1;
    if (n == trace_container)
      report::note($sformatf("radio frame %0d container %0d overhead %02x %02x %02x %02x", frame_number, n, oh0, oh1,
                             oh2, oh3));

    if (oh0[3:2] != 2'b00 || oh2[7:6] != 2'b00)
      report::error($sformatf("radio frame %0d container %0d: reserved overhead bits %02x %02x", frame_number, n, oh0, oh2));
    if (oh2[5:4] != code || oh2[3:2] != code || code == 2'b11)
      report::error($sformatf("radio frame %0d container %0d: justification copies %02x", frame_number, n, oh2));
    if (oh0[7:4] != 4'b0110 && oh0[7:4] != 4'b1001)
      report::error($sformatf("radio frame %0d container %0d: new data code %b", frame_number, n, oh0[7:4]));
    if (code != 2'b10 && oh3 != 8'h00)
      report::error($sformatf("radio frame %0d container %0d: OH3 %02x without a negative justification", frame_number,
                              n, oh3));

    if (pointer == POINTER_NONE) begin
      if (code != 2'b00)
        report::error($sformatf("radio frame %0d container %0d: justification with pointer 1023", frame_number, n));
      for (int position = 0; position < VC3_BYTES; position++)
        if (data[payload + position * slots + order] != 8'hFF) begin
          report::error($sformatf("radio frame %0d container %0d: byte %0d is %02x with pointer 1023", frame_number, n,
                                  position, data[payload + position * slots + order]));
          break;
        end
      if (was_carried && slot_pointer[n] != POINTER_NONE)
        none_entries[n]++;
      report::hit(RADIO, n, "pointer 1023");
      slot_pointer[n] = POINTER_NONE;
      slot_unknown[n] = 0;
      return;
    end

    if (pointer > VC3_BYTES)
      report::error($sformatf("radio frame %0d container %0d: pointer %0d", frame_number, n, pointer));
    data_bytes = VC3_BYTES + (code == 2'b10) - (code == 2'b01);
    predicted = -1;
    if (was_carried && slot_pointer[n] != POINTER_NONE)
      predicted = predict_pointer(slot_pointer[n], slot_data[n]);
    if (oh0[7:4] == 4'b1001)
      new_data_codes[n]++;
    if (predicted < 0 && slot_unknown[n])
      report::hit(RADIO, n, "first frame after a transmit restart");
    else if (predicted < 0) begin
      if (oh0[7:4] != 4'b1001)
        report::error($sformatf("radio frame %0d container %0d: first pointer %0d without the new data code",
                                frame_number, n, pointer));
      report::hit(RADIO, n, "slot restart");
    end else if (pointer != predicted) begin
      if (oh0[7:4] != 4'b1001)
        report::error($sformatf("radio frame %0d container %0d: pointer %0d, predicted %0d, without the new data code",
                                frame_number, n, pointer, predicted));
    end else if (oh0[7:4] == 4'b1001 && !hit_allowed[n])
      report::error($sformatf("radio frame %0d container %0d: new data code on the predicted pointer", frame_number, n));
    slot_pointer[n] = pointer;
    slot_data[n] = data_bytes;
    slot_unknown[n] = 0;
    if (code == 2'b01)
      justify_positive[n]++;
    if (code == 2'b10)
      justify_negative[n]++;

    check_lap(n, data, overhead, payload, order, slots, code);

    // data bytes in order, J1 at the pointer
    index = 0;
    if (code == 2'b10) begin
      checker_byte(RADIO, n, oh3, pointer == 0);
      index++;
    end
    for (int position = 0; position < VC3_BYTES; position++) begin
      byte unsigned value;
      value = data[payload + position * slots + order];
      if (position == 0 && code == 2'b01) begin
        if (value != 8'h00)
          report::error($sformatf("radio frame %0d container %0d: positive opportunity %02x", frame_number, n, value));
        continue;
      end
      checker_byte(RADIO, n, value, index == pointer);
      index++;
    end
  endfunction

  // ================================================================
  // Transmit store lapped in a pause
  // ================================================================

  // A pause that overfills the transmit store leaves each of its places
  // holding the byte written there last, which may be 512 bytes on in the
  // VC-3 stream from the byte that the slot expects. The bench knows when
  // each byte was put on the add bus and when each word was taken: a byte
  // put on the bus after its word was taken cannot be in the slot, and one
  // put on the bus LAP_MARGIN or more before must be, since it was in the
  // store before the mapper read its place. Words that waited in the
  // transmit FIFO through the pause were read before it.
  localparam int      STORE_PLACES = 512;
  localparam realtime LAP_MARGIN   = 800.0;
  localparam realtime LAP_FLUSH    = 30 * 20.0;

  int     lap_frame = -1;
  int     lap_newer [CONTAINERS];

  function automatic void check_lap(int n, ref byte unsigned data [], input int overhead, input int payload,
                                    input int order, input int slots, input logic [1:0] code);
    longint at;
    if (frame_number != lap_frame || !checker_locked[RADIO][n])
      return;
    at = serial_start[n][checker_serial[RADIO][n] % HISTORY_SERIALS] + checker_index[RADIO][n];
    for (int k = code == 2'b10 ? -1 : 0; k < VC3_BYTES; k++) begin
      int place;
      realtime taken_at;
      byte unsigned value;
      byte unsigned older;
      byte unsigned newer;
      bit put;
      realtime put_at;
      if (k == 0 && code == 2'b01)
        continue;
      place = k < 0 ? overhead + 3 : payload + k * slots + order;
      value = data[place];
      taken_at = content_times[place / 2];
      older = history_data[n][at % HISTORY_BYTES];
      newer = history_data[n][(at + STORE_PLACES) % HISTORY_BYTES];
      put = at + STORE_PLACES < history_count[n];
      put_at = put ? history_time[n][(at + STORE_PLACES) % HISTORY_BYTES] : taken_at;
      if (value == newer && value != older)
        lap_newer[n]++;
      if (((!put || put_at >= taken_at) && value != older)
          || (put && taken_at - put_at >= LAP_MARGIN && taken_at - pause_end >= LAP_FLUSH && value != newer)
          || (value != older && value != newer)) begin
        report::error($sformatf("radio frame %0d container %0d: data byte %0d is %02x, its store place held %02x, then %02x from %.0f ns before the take",
                                frame_number, n, k, value, older, newer, taken_at - put_at));
        return;
      end
      at++;
    end
  endfunction

  // ================================================================
  // Far end of one container
  // ================================================================

  // The received slot of far_container is mapped afresh from the add
  // history, at least 1,200 bytes behind the add bus, with justifications
  // taken from far_codes (0 none, 1 positive, 2 negative). Its first frame
  // carries the new data code, with far_lead data bytes ahead of J1.
  int     far_container = -1;
  int     far_lead = 0;
  int     far_codes [$];
  int     far_phase = 0;
  longint far_cursor = 0;
  int     far_serial = 0;
  int     far_order = -1;
  int     far_slots = 0;
  byte unsigned far_overhead [4];
  byte unsigned far_payload [VC3_BYTES];

  function automatic void far_end_build();
    int n;
    int code;
    int count;
    int pointer;
    logic [3:0] flag;
    byte unsigned data [VC3_BYTES + 1];

    n = far_container;
    far_order = -1;
    if (n < 0 || !frame_map[n])
      return;
    far_slots = popcount12(frame_map);
    far_order = popcount12(frame_map & ((12'h1 << n) - 12'h1));

    if (far_phase == 0) begin
      far_serial = serial_count[n] - 1;
      while (far_serial > 0 && history_count[n] - serial_start[n][far_serial % HISTORY_SERIALS] < 1200)
        far_serial--;
      far_cursor = serial_start[n][far_serial % HISTORY_SERIALS] - far_lead;
    end

    code = 0;
    if (far_codes.size() > 0)
      code = far_codes.pop_front();
    count = VC3_BYTES + (code == 2) - (code == 1);
    while (far_serial < serial_count[n] && serial_start[n][far_serial % HISTORY_SERIALS] < far_cursor)
      far_serial++;
    if (far_serial >= serial_count[n] || far_cursor + count >= history_count[n]) begin
      report::error($sformatf("far end of container %0d: the add history does not reach its frame", n));
      far_order = -1;
      return;
    end
    pointer = int'(serial_start[n][far_serial % HISTORY_SERIALS] - far_cursor);
    for (int i = 0; i < count; i++)
      data[i] = history_data[n][(far_cursor + i) % HISTORY_BYTES];

    flag = far_phase == 0 ? 4'b1001 : 4'b0110;
    far_overhead[0] = {flag, 2'b00, 2'(pointer >> 8)};
    far_overhead[1] = 8'(pointer);
    far_overhead[2] = {2'b00, 2'(code), 2'(code), 2'(code)};
    far_overhead[3] = code == 2 ? data[0] : 8'h00;
    for (int p = 0; p < VC3_BYTES; p++) begin
      if (code == 2)
        far_payload[p] = data[p + 1];
      else if (code == 1)
        far_payload[p] = p == 0 ? 8'h00 : data[p - 1];
      else
        far_payload[p] = data[p];
    end
    if (trace_container == n)
      report::note($sformatf("far end of container %0d: pointer %0d, justification %0d, from add byte %0d", n, pointer,
                             code, far_cursor));
    far_cursor += count;
    far_phase = 1;
  endfunction

  // content byte `index` of the frame, counted with the header
  function automatic logic [7:0] far_end_byte(int index, logic [7:0] value);
    int overhead_end;
    overhead_end = 8 + 4 * far_slots;
    if (index >= 8 && index < overhead_end && (index - 8) / 4 == far_order)
      return far_overhead[(index - 8) % 4];
    if (index >= overhead_end && index < overhead_end + VC3_BYTES * far_slots
        && (index - overhead_end) % far_slots == far_order)
      return far_payload[(index - overhead_end) / far_slots];
    return value;
  endfunction

  // ================================================================
  // Receive copy with chosen errors
  // ================================================================

  function automatic logic [15:0] receive_copy(int word_index, logic [15:0] word);
    int content_word;
    if (word_index == 0) begin
      content_index = 0;
      frame_corruptions.delete();
      foreach (corruptions[k])
        if (corruptions[k].frame == frame_number)
          frame_corruptions.push_back(corruptions[k]);
      for (int k = corruptions.size() - 1; k >= 0; k--)
        if (corruptions[k].frame <= frame_number)
          corruptions.delete(k);
    end
    if (word_index == 1) begin
      frame_map = word[11:0];
      frame_content = content_words(popcount12(word[11:0]));
      far_end_build();
      receive_header();
    end
    content_word = -1;
    if (word_index < 4)
      content_word = word_index;
    else if (frame_content <= frame_length && carries_content(word_index - 4, frame_content, frame_length))
      content_word = 4 + content_index++;
    if (far_order >= 0 && content_word >= 4) begin
      word[15:8] = far_end_byte(2 * content_word, word[15:8]);
      word[7:0] = far_end_byte(2 * content_word + 1, word[7:0]);
    end

    foreach (frame_corruptions[k]) begin
      corruption_t entry;
      int slot_word;
      entry = frame_corruptions[k];
      if (entry.kind == CORRUPT_HEADER) begin
        if (word_index == entry.target)
          word ^= 16'(entry.value);
        continue;
      end
      if (!frame_map[entry.target])
        continue;
      slot_word = 4 + 2 * popcount12(frame_map & ((12'h1 << entry.target) - 12'h1));
      if (content_word == slot_word) begin
        logic [9:0] pointer;
        pointer = {word[9:8], word[7:0]};
        if (entry.kind == CORRUPT_ADD)
          pointer = 10'(int'(pointer) + entry.value);
        if (entry.kind == CORRUPT_XOR)
          pointer ^= 10'(entry.value);
        word[9:0] = pointer;
        if (entry.kind == CORRUPT_FLAG)
          word[15:12] ^= 4'(entry.value);
      end
      if (content_word == slot_word + 1 && entry.kind == CORRUPT_JUSTIFY)
        word[13:8] ^= 6'(entry.value);
    end

    if (chip_sync && content_word >= 4) begin
      chip_content_byte(2 * content_word, word[15:8]);
      chip_content_byte(2 * content_word + 1, word[7:0]);
    end
    return word;
  endfunction

  // ================================================================
  // The chip's receive side, for the drop checker
  // ================================================================

  function automatic void chip_stop(int n);
    chip_pointer[n] = -1;
    agree_count[n] = 0;
    refill_bytes[n] = -1;
    refill_ready_at[n] = -1.0;
  endfunction

  function automatic void chip_lose_sync();
    chip_sync = 0;
    good_headers = 0;
    for (int n = 0; n < CONTAINERS; n++) begin
      chip_carried[n] = 0;
      chip_stop(n);
    end
  endfunction

  // pointer of the next frame, as the chip predicts it
  function automatic int chip_predict(int pointer, int data_bytes);
    for (int k = 0; k < 3; k++)
      if (pointer + 765 * k >= data_bytes)
        return pointer + 765 * k - data_bytes;
    return 0;
  endfunction

  // sync and carried set at each header: three bad headers lose sync,
  // two good ones in a row find it, and a container entering the map is
  // restored with no pointer
  function automatic void chip_header(bit bad);
    if (chip_sync && header_errors >= 3)
      chip_lose_sync();
    else if (!chip_sync) begin
      good_headers = bad ? 0 : good_headers + 1;
      chip_sync = good_headers >= 2;
    end
    for (int n = 0; n < CONTAINERS; n++) begin
      bit carried;
      carried = chip_sync && frame_map[n];
      if (carried != chip_carried[n])
        chip_stop(n);
      chip_carried[n] = carried;
      if (carried && chip_pointer[n] >= 0)
        chip_pointer[n] = chip_predict(chip_pointer[n], chip_data[n]);
      if (carried && agree_count[n] > 0)
        agree_value[n] = chip_predict(agree_value[n], chip_data[n]);
      chip_data[n] = VC3_BYTES;
      slot_index[n] = 0;
    end
  endfunction

  // the pointer rules of a received slot overhead
  function automatic void chip_slot(int n);
    int value;
    bit restart;
    value = slot_value[n];
    restart = 0;
    chip_data[n] = VC3_BYTES + (slot_code[n] == 2) - (slot_code[n] == 1);
    if (value == POINTER_NONE) begin
      chip_stop(n);
      return;
    end
    if (matches4(slot_flag[n], 4'b1001) >= 3 && value < VC3_BYTES) begin
      restart = chip_pointer[n] != value;
      chip_pointer[n] = value;
      agree_count[n] = 0;
    end else if (chip_pointer[n] < 0 || value != chip_pointer[n]) begin
      if (agree_count[n] > 0 && value == agree_value[n])
        agree_count[n]++;
      else begin
        agree_value[n] = value;
        agree_count[n] = 1;
      end
      if (agree_count[n] >= 3) begin
        restart = chip_pointer[n] != value;
        chip_pointer[n] = value;
        agree_count[n] = 0;
      end
    end else
      agree_count[n] = 0;
    if (restart) begin
      refill_bytes[n] = 0;
      refill_j1[n] = 0;
      refill_ready_at[n] = -1.0;
    end
  endfunction

  // one data byte written to the receive store while a pointer is taken
  function automatic void chip_data_byte(int n);
    int index;
    index = slot_index[n]++;
    if (chip_pointer[n] < 0 || refill_bytes[n] < 0)
      return;
    refill_bytes[n]++;
    if (index == chip_pointer[n] || index == chip_pointer[n] + VC3_BYTES)
      refill_j1[n] = 1;
    if (refill_bytes[n] >= 256 && refill_j1[n] && refill_ready_at[n] < 0.0)
      refill_ready_at[n] = $realtime;
  endfunction

  function automatic void chip_content_byte(int index, logic [7:0] value);
    int slots;
    int overhead_end;
    int n;
    int position;
    slots = receive_slots;
    if (slots == 0)
      return;
    overhead_end = 8 + 4 * slots;
    if (index < overhead_end) begin
      n = receive_order[(index - 8) / 4];
      if (!chip_carried[n])
        return;
      if ((index - 8) % 4 == 0) begin
        slot_flag[n] = value[7:4];
        slot_value[n] = int'(value[1:0]) << 8;
      end
      else if ((index - 8) % 4 == 1)
        slot_value[n] += int'(value);
      else if ((index - 8) % 4 == 2) begin
        logic [1:0] voted;
        voted[0] = (value[0] + value[2] + value[4]) >= 2;
        voted[1] = (value[1] + value[3] + value[5]) >= 2;
        slot_code[n] = voted == 2'b11 ? 0 : int'(voted);
        chip_slot(n);
      end else if (slot_code[n] == 2)
        chip_data_byte(n);
      return;
    end
    if (index >= overhead_end + VC3_BYTES * slots)
      return;
    n = receive_order[(index - overhead_end) % slots];
    position = (index - overhead_end) / slots;
    if (!chip_carried[n] || (position == 0 && slot_code[n] == 1))
      return;
    chip_data_byte(n);
  endfunction

  // The chip keeps the slot map over two bad headers in a row and drops
  // every container at the third.
  function automatic void receive_header();
    bit bad;
    bad = 0;
    foreach (frame_corruptions[k])
      if (frame_corruptions[k].kind == CORRUPT_HEADER)
        bad = 1;
    header_errors = bad ? header_errors + 1 : 0;
    receive_slots = 0;
    for (int n = 0; n < CONTAINERS; n++)
      if (frame_map[n])
        receive_order[receive_slots++] = n;
    chip_header(bad);
  endfunction

  // ================================================================
  // Pull and pace
  // ================================================================

  function automatic int target_count(int t);
    longint even;
    int wanted;
    even = (longint'(t + 1) * frame_length + PERIOD_WORDS - 1) / PERIOD_WORDS;
    wanted = int'(even);
    if (t > 32 && t < PERIOD_WORDS - 160 && frame_length < PERIOD_WORDS - 400)
      wanted += jitter_offset;
    if (wanted > frame_length)
      wanted = frame_length;
    return wanted;
  endfunction

  always @(negedge mdm_clk) begin
    bit take;
    bit paused;
    int t;

    edge_index++;

    // receive side sees the word taken at the last edge
    rx_data <= rx_pending;
    rx_en <= rx_pending_valid && loopback;
    rx_pending_valid = 0;

    // profile pins for the coming edge
    if (profile_edge >= 0 && edge_index == profile_edge) begin
      profile_value = profile_next;
      profile_edge = -1;
    end
    profile <= profile_value;

    if (expect_idle && (tx_data != 16'h0000 || tx_sof))
      report::error($sformatf("transmit word %04x sof %b in reset", tx_data, tx_sof));

    paused = running && aligned && pause_edges > 0;
    if (paused) begin
      pause_edges--;
      period_start++;
      if (pause_edges == 0)
        pause_end = $realtime;
    end

    take = 0;
    if (running && !aligned) begin
      take = 1;
      if (tx_sof) begin
        aligned = 1;
        period_start = edge_index;
        taken = 0;
        frame_length = 0;
      end
    end

    if (running && aligned && !paused) begin
      t = int'(edge_index - period_start);
      if (t >= PERIOD_WORDS) begin
        period_start = edge_index;
        t = 0;
      end
      if (t % 64 == 0 && jitter > 0)
        jitter_offset = $urandom_range(2 * jitter) - jitter;
      if (t == 0)
        take = 1;
      else if (taken < 2)
        take = 1;
      else
        take = taken < target_count(t);

      if (take && t == 0) begin
        if (frame_number >= 0 && taken > 0)
          check_frame(taken);
        if (!tx_sof) begin
          if (!break_allowed)
            report::error($sformatf("radio frame %0d: no start of frame at the period start", frame_number + 1));
          hunt();
          take = 1;
        end else begin
          frame_number++;
          taken = 0;
          frame_length = 0;
          sampled[frame_number % 16] = profile_value;
          sample_valid[frame_number % 16] = 1;
        end
      end else if (take && tx_sof) begin
        if (!break_allowed)
          report::error($sformatf("radio frame %0d: start of frame after %0d words", frame_number, taken));
        hunt();
        aligned = 1;
        period_start = edge_index;
        frame_number++;
        taken = 0;
        frame_length = 0;
        sample_valid[frame_number % 16] = 0;
      end
    end

    if (take && aligned) begin
      if (taken < MAX_WORDS) begin
        words[taken] = tx_data;
        word_times[taken] = $realtime;
      end
      if (taken == 1)
        frame_length = profile_length[tx_data[14:12]];
      rx_pending = receive_copy(taken, tx_data);
      rx_pending_valid = 1;
      taken++;
    end
    tx_en <= take && running;
  end

  // polled rather than at each edge, which costs less in the simulator
  task automatic wait_frames(int count);
    int goal;
    goal = frames_checked + count;
    while (frames_checked < goal)
      #(100.0);
  endtask

endmodule
