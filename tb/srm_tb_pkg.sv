// ----------------------------------------------------------------
// srm_tb_pkg.sv  Testbench constants, rules and payload history
// ----------------------------------------------------------------

`timescale 1ns/1ps

package srm_tb_pkg;

  // ================================================================
  // Constants
  // ================================================================

  localparam int CONTAINERS   = 12;
  localparam int OFFSETS      = 783;
  localparam int VC3_BYTES    = 765;
  localparam int FRAME_BYTES  = 9720;
  localparam int ROW_BYTES    = 1080;
  localparam int PERIOD_WORDS = 6250;
  localparam logic [15:0] SYNC_WORD = 16'hF628;
  localparam logic [9:0]  I_MASK    = 10'h2AA;
  localparam logic [9:0]  D_MASK    = 10'h155;
  localparam int POINTER_NONE = 1023;

  localparam int RADIO = 0;
  localparam int DROP  = 1;

  // payload modes of the add bus generator
  localparam int PAYLOAD_NORMAL = 0;
  localparam int PAYLOAD_INC    = 1;
  localparam int PAYLOAD_DEC    = 2;
  localparam int PAYLOAD_AIS    = 3;

  // register addresses
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CONTROL     = 12'h001;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h002;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h003;
  localparam logic [11:0] REG_MBIST       = 12'h004;
  localparam logic [11:0] REG_TX_STATUS   = 12'h005;
  localparam logic [11:0] REG_RX_STATUS   = 12'h006;
  localparam logic [11:0] REG_PROFILE     = 12'h010;
  localparam logic [11:0] REG_CONTAINER   = 12'h020;
  localparam logic [11:0] REG_ADD_STATUS  = 12'h030;
  localparam logic [11:0] REG_DROP_STATUS = 12'h040;
  localparam logic [11:0] REG_ADD_COUNT   = 12'h100;
  localparam logic [11:0] REG_DROP_COUNT  = 12'h200;
  localparam logic [11:0] REG_ADD_TRACE   = 12'h300;
  localparam logic [11:0] REG_DROP_TRACE  = 12'h400;

  // ================================================================
  // Errors
  // ================================================================

  int error_count = 0;
  int error_limit = 40;
  bit verbose = 0;

  function automatic void tb_error(string text);
    error_count++;
    if (error_count <= error_limit)
      $display("ERROR %t: %s", $realtime, text);
  endfunction

  function automatic void tb_note(string text);
    $display("NOTE  %t: %s", $realtime, text);
  endfunction

  // ================================================================
  // Radio frame rules
  // ================================================================

  function automatic logic [15:0] crc16_step(logic [15:0] crc, logic [7:0] data);
    crc = crc ^ {data, 8'h00};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    return crc;
  endfunction

  function automatic logic [15:0] header_crc(logic [15:0] word1, logic [15:0] word2);
    logic [15:0] crc;
    crc = 16'hFFFF;
    crc = crc16_step(crc, word1[15:8]);
    crc = crc16_step(crc, word1[7:0]);
    crc = crc16_step(crc, word2[15:8]);
    crc = crc16_step(crc, word2[7:0]);
    return crc;
  endfunction

  function automatic int content_words(int slots);
    return (8 + 769 * slots + 1) / 2;
  endfunction

  function automatic bit carries_content(int index, int content, int frame_length);
    longint spread;
    longint span;
    spread = content - 4;
    span = frame_length - 4;
    return ((index + 1) * spread / span) > (index * spread / span);
  endfunction

  function automatic int popcount12(logic [11:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 12; i++)
      count += value[i];
    return count;
  endfunction

  function automatic int predict_pointer(int pointer, int data_bytes);
    if (pointer < data_bytes)
      return pointer + VC3_BYTES - data_bytes;
    return pointer - data_bytes;
  endfunction

  function automatic int matches4(logic [3:0] value, logic [3:0] code);
    logic [3:0] same;
    same = ~(value ^ code);
    return same[0] + same[1] + same[2] + same[3];
  endfunction

  // ================================================================
  // Configuration shadow
  // ================================================================

  int built_containers = CONTAINERS;
  int profile_length [8];
  int profile_slots [8];
  bit container_enable [CONTAINERS];
  int container_priority [CONTAINERS];
  realtime config_changed_at = 0.0;

  function automatic void config_reset();
    for (int p = 0; p < 8; p++) begin
      profile_length[p] = PERIOD_WORDS;
      profile_slots[p] = built_containers;
    end
    for (int n = 0; n < CONTAINERS; n++) begin
      container_enable[n] = n < built_containers;
      container_priority[n] = 0;
    end
    config_changed_at = $realtime;
  endfunction

  function automatic logic [11:0] expected_slot_map(int profile);
    logic [11:0] chosen;
    int wanted;
    chosen = '0;
    wanted = profile_slots[profile];
    if (content_words(wanted) > profile_length[profile])
      return '0;
    for (int level = 15; level >= 0; level--)
      for (int n = 0; n < built_containers; n++)
        if (wanted > 0 && container_enable[n] && container_priority[n] == level) begin
          chosen[n] = 1'b1;
          wanted--;
        end
    return chosen;
  endfunction

  // ================================================================
  // Receive side, as the modem hands it to the chip
  // ================================================================

  // When the chip's receive store has held 256 bytes and a J1 since the
  // last restart of each container, or -1, and the periods that place the
  // pointer generator's decision on it
  realtime refill_ready_at [CONTAINERS];
  realtime bus_period = 12.86;
  realtime core_cycle = 8.333;

  // ================================================================
  // History of the VC-3 bytes put on the add bus
  // ================================================================

  localparam int HISTORY_BYTES   = 65536;
  localparam int HISTORY_SERIALS = 128;

  byte unsigned history_data [CONTAINERS][HISTORY_BYTES];
  realtime history_time [CONTAINERS][HISTORY_BYTES];
  longint history_count [CONTAINERS];
  longint serial_start [CONTAINERS][HISTORY_SERIALS];
  int serial_count [CONTAINERS];

  function automatic void history_reset();
    for (int n = 0; n < CONTAINERS; n++) begin
      history_count[n] = 0;
      serial_count[n] = 0;
    end
  endfunction

  // a J1 starts a new serial
  function automatic void history_open(int n);
    serial_start[n][serial_count[n] % HISTORY_SERIALS] = history_count[n];
    serial_count[n]++;
  endfunction

  function automatic void history_push(int n, byte unsigned value);
    history_data[n][history_count[n] % HISTORY_BYTES] = value;
    history_time[n][history_count[n] % HISTORY_BYTES] = $realtime;
    history_count[n]++;
  endfunction

  function automatic longint serial_length(int n, int serial);
    if (serial + 1 < serial_count[n])
      return serial_start[n][(serial + 1) % HISTORY_SERIALS] - serial_start[n][serial % HISTORY_SERIALS];
    return history_count[n] - serial_start[n][serial % HISTORY_SERIALS];
  endfunction

  // ================================================================
  // End-to-end checker, one a direction and container
  // ================================================================

  localparam int PROBE = 8;

  bit hit_allowed [CONTAINERS];
  bit checker_locked [2][CONTAINERS];
  int checker_serial [2][CONTAINERS];
  longint checker_index [2][CONTAINERS];
  byte unsigned checker_probe [2][CONTAINERS][PROBE];
  int checker_probe_count [2][CONTAINERS];
  int checker_probe_place [2][CONTAINERS];
  longint checker_bytes [2][CONTAINERS];
  int checker_since_j1 [CONTAINERS];
  string direction_name [2] = '{"radio", "drop"};

  // ================================================================
  // Reports of the monitors
  // ================================================================

  // The monitors report through these static methods. A method stays out
  // of line, so its strings are built when it runs and not at every byte
  // that a monitor takes.
  class report;
    static function void error(string text);
      tb_error(text);
    endfunction

    static function void note(string text);
      tb_note(text);
    endfunction

    // a fault or note about one container in one direction
    static function void container_error(int d, int n, string text);
      tb_error($sformatf("%s container %0d%s", direction_name[d], n, text));
    endfunction

    static function void container_note(int d, int n, string text);
      tb_note($sformatf("%s container %0d%s", direction_name[d], n, text));
    endfunction

    // probe bytes that no VC-3 on the add bus holds
    static function void unknown_probe(int d, int n);
      container_error(d, n, $sformatf(": VC-3 bytes %02x %02x %02x %02x from place %0d were never put on the add bus%s",
                                      checker_probe[d][n][0], checker_probe[d][n][1], checker_probe[d][n][2],
                                      checker_probe[d][n][3], checker_probe_place[d][n], locate(d, n)));
    endfunction

    // a drop bus fault, judged only while the monitor is enabled
    static function void drop(bit judged, int frame, int place, string text);
      if (judged)
        tb_error($sformatf("drop frame %0d byte %0d: %s", frame, place, text));
    endfunction

    // the container stops or restarts; an error unless the test expects it
    static function void hit(int d, int n, string reason);
      if (checker_locked[d][n]) begin
        if (!hit_allowed[n])
          tb_error($sformatf("%s container %0d hit: %s", direction_name[d], n, reason));
        else if (verbose)
          tb_note($sformatf("%s container %0d restarts: %s", direction_name[d], n, reason));
      end
      checker_locked[d][n] = 0;
      checker_probe_count[d][n] = -1;
      if (d == DROP)
        checker_since_j1[n] = -1;
    endfunction

    // where the bytes of a failed probe lie in the history, for the report
    static function string locate(int d, int n);
      longint first;
      first = history_count[n] > HISTORY_BYTES - 1024 ? history_count[n] - (HISTORY_BYTES - 1024) : 0;
      for (longint at = history_count[n] - PROBE; at >= first; at--) begin
        bit same;
        same = 1;
        for (int i = 0; i < PROBE && same; i++)
          if (history_data[n][(at + i) % HISTORY_BYTES] != checker_probe[d][n][i])
            same = 0;
        if (same)
          for (int serial = serial_count[n] - 1; serial >= 0; serial--)
            if (serial_start[n][serial % HISTORY_SERIALS] <= at)
              return $sformatf(" (they are VC-3 %0d from byte %0d)", serial, at - serial_start[n][serial % HISTORY_SERIALS]);
      end
      return "";
    endfunction
  endclass

  function automatic void checker_reset();
    for (int d = 0; d < 2; d++)
      for (int n = 0; n < CONTAINERS; n++) begin
        checker_locked[d][n] = 0;
        checker_probe_count[d][n] = -1;
        checker_probe_place[d][n] = 0;
        checker_bytes[d][n] = 0;
        checker_since_j1[n] = -1;
      end
  endfunction

  function automatic bit checker_search(int d, int n);
    int oldest;
    int place;
    oldest = serial_count[n] > HISTORY_SERIALS - 4 ? serial_count[n] - (HISTORY_SERIALS - 4) : 0;
    place = checker_probe_place[d][n];
    for (int serial = serial_count[n] - 1; serial >= oldest; serial--) begin
      longint start;
      bit same;
      start = serial_start[n][serial % HISTORY_SERIALS] + place;
      if (serial_length(n, serial) < place + PROBE || history_count[n] - start > HISTORY_BYTES - 1024)
        continue;
      same = 1;
      for (int i = 0; i < PROBE; i++)
        if (history_data[n][(start + i) % HISTORY_BYTES] != checker_probe[d][n][i])
          same = 0;
      if (same) begin
        checker_serial[d][n] = serial;
        checker_index[d][n] = place + PROBE;
        return 1;
      end
    end
    return 0;
  endfunction

  // place in its VC-3 of the byte at a sequence position that is not
  // fixed stuff, J1 at 0
  function automatic int vc3_place(int position);
    return position - 2 * (position / 87) - (position % 87 > 29) - (position % 87 > 58);
  endfunction

  // One VC-3 byte seen by a monitor, with its J1 mark. A monitor that
  // knows the byte's place in its VC-3 from the pointer gives it, so that
  // the checker can lock on any eight bytes and need not wait for a J1.
  function automatic void checker_byte(int d, int n, byte unsigned value, bit j1, int place = -1);
    // Every J1 of the drop bus follows the last one by exactly one VC-3,
    // locked or not, until the container restarts
    if (d == DROP) begin
      if (j1) begin
        if (checker_since_j1[n] > 0 && checker_since_j1[n] != VC3_BYTES)
          report::container_error(d, n, $sformatf(": J1 %0d data bytes after the last", checker_since_j1[n]));
        checker_since_j1[n] = 1;
      end else if (checker_since_j1[n] > 0) begin
        checker_since_j1[n]++;
        if (checker_since_j1[n] > VC3_BYTES) begin
          report::container_error(d, n, $sformatf(": more than %0d data bytes without a J1", VC3_BYTES));
          checker_since_j1[n] = -1;
        end
      end
    end

    if (!checker_locked[d][n]) begin
      if (j1) begin
        checker_probe_count[d][n] = 0;
        checker_probe_place[d][n] = 0;
      end else if (place >= 0 && (checker_probe_count[d][n] < 0
                                  || place != checker_probe_place[d][n] + checker_probe_count[d][n])) begin
        checker_probe_count[d][n] = place + PROBE <= VC3_BYTES ? 0 : -1;
        checker_probe_place[d][n] = place;
      end
      if (checker_probe_count[d][n] < 0)
        return;
      checker_probe[d][n][checker_probe_count[d][n]] = value;
      checker_probe_count[d][n]++;
      if (checker_probe_count[d][n] == PROBE) begin
        if (checker_search(d, n)) begin
          checker_locked[d][n] = 1;
          checker_bytes[d][n] += PROBE;
          if (verbose)
            report::container_note(d, n, $sformatf(" locked on VC-3 %0d", checker_serial[d][n]));
        end else if (hit_allowed[n]) begin
          if (verbose)
            report::container_note(d, n, ": VC-3 not found (allowed)");
          checker_probe_count[d][n] = -1;
        end else begin
          report::unknown_probe(d, n);
          checker_probe_count[d][n] = -1;
        end
      end
      return;
    end

    if (checker_index[d][n] >= serial_length(n, checker_serial[d][n])) begin
      checker_serial[d][n]++;
      checker_index[d][n] = 0;
    end
    if (checker_serial[d][n] >= serial_count[n]) begin
      if (!hit_allowed[n])
        report::container_error(d, n, ": more bytes than the add bus carried");
      checker_locked[d][n] = 0;
      checker_probe_count[d][n] = -1;
      return;
    end
    begin
      longint at;
      byte unsigned expected;
      bit expect_j1;
      at = serial_start[n][checker_serial[d][n] % HISTORY_SERIALS] + checker_index[d][n];
      expected = history_data[n][at % HISTORY_BYTES];
      expect_j1 = checker_index[d][n] == 0;
      if (expected != value || expect_j1 != j1) begin
        if (hit_allowed[n]) begin
          if (verbose)
            report::container_note(d, n, ": stream moved (allowed)");
        end else if (expect_j1 != j1)
          report::container_error(d, n, $sformatf(": J1 mark %0d where VC-3 %0d byte %0d is", j1, checker_serial[d][n],
                                                  checker_index[d][n]));
        else
          report::container_error(d, n, $sformatf(": byte %02x, expected %02x (VC-3 %0d byte %0d)", value, expected,
                                                  checker_serial[d][n], checker_index[d][n]));
        checker_locked[d][n] = 0;
        checker_probe_count[d][n] = -1;
        if (j1) begin
          checker_probe_count[d][n] = 1;
          checker_probe_place[d][n] = 0;
          checker_probe[d][n][0] = value;
        end
        return;
      end
      checker_index[d][n]++;
      checker_bytes[d][n]++;
    end
  endfunction

  function automatic longint checker_total(int d);
    longint total;
    total = 0;
    for (int n = 0; n < CONTAINERS; n++)
      total += checker_bytes[d][n];
    return total;
  endfunction

endpackage
