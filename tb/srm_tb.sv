// ----------------------------------------------------------------
// srm_tb.sv  Self-checking top-level testbench of srm_chip
// ----------------------------------------------------------------

`timescale 1ns/1ps

module srm_tb;
  import srm_tb_pkg::*;

  // ================================================================
  // Run options
  // ================================================================

  string  test_name = "workload";
  int     seed = 1;
  real    ppm = 0.0;
  real    core_period = 8.333;
  real    add_period = 12.86;
  real    mdm_period = 20.0;
  realtime watchdog_ns = 6.0e6;

  // ================================================================
  // Clocks, each from its own absolute edge times so that a ppm
  // offset below the time step accumulates
  // ================================================================

  // The main process starts them once the periods are read. Waiting for
  // an edge is done by delay wherever a bench process can, since every
  // signal that such a process waits on costs the simulator work at each
  // of its changes for the rest of the run.
  logic core_clk = 1'b0;
  logic add_clk = 1'b0;
  logic mdm_clk = 1'b0;
  realtime core_fall = 0.0;

  task automatic drive_core_clock();
    realtime next;
    next = $urandom_range(1000) * core_period / 1000.0;
    forever begin
      #(next - $realtime);
      core_clk = ~core_clk;
      next += core_period / 2.0;
      core_fall = core_clk ? next : next + core_period / 2.0;
    end
  endtask

  task automatic drive_add_clock();
    realtime next;
    next = $urandom_range(1000) * add_period / 1000.0;
    forever begin
      #(next - $realtime);
      add_clk = ~add_clk;
      next += add_period / 2.0;
    end
  endtask

  task automatic drive_mdm_clock();
    realtime next;
    next = $urandom_range(1000) * mdm_period / 1000.0;
    forever begin
      #(next - $realtime);
      mdm_clk = ~mdm_clk;
      next += mdm_period / 2.0;
    end
  endtask

  // the next falling edge of core_clk
  task automatic wait_core_fall();
    #(core_fall - $realtime);
  endtask

  // just after the next rising edge of core_clk
  task automatic wait_core_rise();
    #((core_clk ? core_fall + core_period / 2.0 : core_fall - core_period / 2.0) - $realtime + 0.1);
  endtask

  // ================================================================
  // Chip and its neighbours
  // ================================================================

  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  wire  [7:0]  add_data;
  wire         add_j0;
  wire         drop_clk;
  wire  [7:0]  drop_data;
  wire         drop_j0;
  wire  [15:0] mdm_tx_data;
  wire         mdm_tx_sof;
  wire         mdm_tx_en;
  wire  [15:0] mdm_rx_data;
  wire         mdm_rx_en;
  wire  [2:0]  mdm_profile;
  wire         spi_sck;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;
  wire         irq;

  pullup (spi_miso);

  srm_chip dut (
    .add_clk     (add_clk),
    .add_data    (add_data),
    .add_j0      (add_j0),
    .drop_clk    (drop_clk),
    .drop_data   (drop_data),
    .drop_j0     (drop_j0),
    .core_clk    (core_clk),
    .mdm_clk     (mdm_clk),
    .mdm_tx_data (mdm_tx_data),
    .mdm_tx_sof  (mdm_tx_sof),
    .mdm_tx_en   (mdm_tx_en),
    .mdm_rx_data (mdm_rx_data),
    .mdm_rx_en   (mdm_rx_en),
    .mdm_profile (mdm_profile),
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en)
  );

  add_bus_gen u_add (
    .add_clk  (add_clk),
    .add_data (add_data),
    .add_j0   (add_j0)
  );

  drop_bus_mon u_drop (
    .drop_clk  (drop_clk),
    .drop_data (drop_data),
    .drop_j0   (drop_j0)
  );

  modem_model u_modem (
    .mdm_clk (mdm_clk),
    .tx_data (mdm_tx_data),
    .tx_sof  (mdm_tx_sof),
    .tx_en   (mdm_tx_en),
    .rx_data (mdm_rx_data),
    .rx_en   (mdm_rx_en),
    .profile (mdm_profile)
  );

  spi_master u_spi (
    .sck  (spi_sck),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  // ================================================================
  // Register access
  // ================================================================

  task automatic reg_write(logic [11:0] address, logic [31:0] value, realtime start = 0.0);
    logic [31:0] unused;
    u_spi.transfer(1'b0, 1'b0, address, value, unused, 56, start);
    if (address >= REG_PROFILE && address < REG_PROFILE + 8) begin
      profile_length[address - REG_PROFILE] = int'(value[12:0]);
      profile_slots[address - REG_PROFILE] = int'(value[19:16]);
      config_changed_at = $realtime;
    end
    if (address >= REG_CONTAINER && address < REG_CONTAINER + built_containers) begin
      container_enable[address - REG_CONTAINER] = value[0];
      container_priority[address - REG_CONTAINER] = int'(value[7:4]);
      config_changed_at = $realtime;
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    u_spi.transfer(1'b1, 1'b0, address, 32'h0, value);
  endtask

  task automatic reg_read_clear(logic [11:0] address, output logic [31:0] value);
    u_spi.transfer(1'b1, 1'b1, address, 32'h0, value);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      tb_error($sformatf("%s: register %03x reads %08x, expected %08x under mask %08x", what, address, value,
                         expected, mask));
  endtask

  task automatic clear_counters(logic [11:0] base, logic [11:0] set, int first, int last);
    logic [31:0] unused;
    for (int n = 0; n < built_containers; n++)
      if (set[n])
        for (int code = first; code <= last; code++)
          reg_read_clear(base + 12'(16 * n + code), unused);
  endtask

  task automatic expect_count(logic [11:0] base, int index, int low, int high, string what);
    logic [31:0] value;
    reg_read_clear(base + 12'(index), value);
    if (int'(value) < low || int'(value) > high) begin
      if (low == high)
        tb_error($sformatf("%s: counter %03x is %0d, expected %0d", what, base + 12'(index), value, low));
      else
        tb_error($sformatf("%s: counter %03x is %0d, expected %0d to %0d", what, base + 12'(index), value, low, high));
    end
  endtask

  task automatic write_control(logic [31:0] value, realtime start = 0.0);
    reg_write(REG_CONTROL, value, start);
  endtask

  // time of the next J0 on the add bus at least `lead` ahead
  function automatic realtime next_add_j0(realtime lead);
    realtime ahead;
    ahead = ((24 - u_add.byte_index + FRAME_BYTES) % FRAME_BYTES) * add_period;
    if (ahead < lead)
      ahead += FRAME_BYTES * add_period;
    return $realtime + ahead;
  endfunction

  // ================================================================
  // Run helpers
  // ================================================================

  function automatic logic [11:0] all_built();
    logic [11:0] set;
    set = '0;
    for (int n = 0; n < built_containers; n++)
      set[n] = 1'b1;
    return set;
  endfunction

  function automatic void allow_hits(logic [11:0] set, bit allowed);
    for (int n = 0; n < CONTAINERS; n++)
      if (set[n])
        hit_allowed[n] = allowed;
  endfunction

  task automatic wait_us(real microseconds);
    #(microseconds * 1000.0);
  endtask

  // every container of the set locked end to end in both directions
  task automatic wait_locked(logic [11:0] set, int frames, string what);
    int deadline;
    deadline = u_add.frame_count + frames;
    forever begin
      logic [11:0] missing;
      missing = '0;
      for (int n = 0; n < CONTAINERS; n++)
        if (set[n] && !(checker_locked[RADIO][n] && checker_locked[DROP][n]))
          missing[n] = 1'b1;
      if (missing == '0)
        break;
      if (u_add.frame_count >= deadline) begin
        tb_error($sformatf("%s: containers %03x not through end to end after %0d frames", what, missing, frames));
        break;
      end
      wait_us(1.0);
    end
    tb_note($sformatf("%s: containers %03x through end to end at add frame %0d", what, set, u_add.frame_count));
  endtask

  // every container of the set carried in the radio direction, which
  // the modem model sees at the end of the first frame with its pointer
  task automatic wait_radio_locked(logic [11:0] set, int frames, string what);
    int deadline;
    deadline = u_add.frame_count + frames;
    forever begin
      logic [11:0] missing;
      missing = '0;
      for (int n = 0; n < CONTAINERS; n++)
        if (set[n] && !checker_locked[RADIO][n])
          missing[n] = 1'b1;
      if (missing == '0)
        break;
      if (u_add.frame_count >= deadline) begin
        tb_error($sformatf("%s: containers %03x not through the radio after %0d frames", what, missing, frames));
        break;
      end
      wait_us(1.0);
    end
  endtask

  // Hold rst_n high for the first 100 ns with the clocks running, so that
  // every reset synchronizer releases and then sees rst_n fall. In a
  // two-state simulator a flop on a clock that is gated off in reset is
  // reset only by that edge.
  task automatic power_on(bit traffic = 1);
    #100.0;
    rst_n = 1'b0;
    config_reset();
    checker_reset();
    allow_hits(12'hFFF, 1'b1);
    u_add.initialise(seed);
    wait_us(0.3);
    if (drop_data !== 8'hFF || drop_j0 !== 1'b0)
      tb_error($sformatf("reset: drop bus %02x j0 %b", drop_data, drop_j0));
    if (mdm_tx_data !== 16'h0000 || mdm_tx_sof !== 1'b0)
      tb_error($sformatf("reset: transmit word %04x sof %b", mdm_tx_data, mdm_tx_sof));
    if (irq !== 1'b0)
      tb_error("reset: irq high");
    if (spi_miso !== 1'b1)
      tb_error("reset: spi_miso driven");
    wait_core_fall();
    #1.3;
    rst_n = 1'b1;
    u_add.running = traffic;
    u_modem.running = traffic;
    u_drop.enabled = 1;
    #100.0;
  endtask

  // Number of containers that the chip is built with, from CONTAINER_n.
  // Only the register run reads all twelve; the others read down from the
  // top to the first built one.
  task automatic discover_containers(bit every = 0);
    logic [31:0] value;
    int count;
    count = 0;
    for (int n = CONTAINERS - 1; n >= 0 && (every || count == 0); n--) begin
      reg_read(REG_CONTAINER + 12'(n), value);
      if (value == 32'h1 && count == 0)
        count = n + 1;
      else if (value != 32'h0 && value != 32'h1)
        tb_error($sformatf("CONTAINER_%0d resets to %08x", n, value));
    end
    if (count < 9)
      tb_error($sformatf("chip built with %0d containers", count));
    built_containers = count < 1 ? 1 : count;
    config_reset();

    // a container that the chip is not built with is never carried
    for (int n = built_containers; n < CONTAINERS; n++)
      u_drop.expect_ais[n] = 1;
    tb_note($sformatf("chip built with %0d containers", built_containers));
  endtask

  // profile table and carried set
  task automatic program_profile(int profile, int length, int slots);
    reg_write(REG_PROFILE + 12'(profile), {12'h0, 4'(slots), 3'b000, 13'(length)});
  endtask

  task automatic program_container(int n, bit enable, int level);
    reg_write(REG_CONTAINER + 12'(n), {24'h0, 4'(level), 3'b000, enable});
  endtask

  function automatic logic [11:0] carried_now();
    return expected_slot_map(int'(u_modem.profile_value));
  endfunction

  // throughput over eight whole frames after `from`, in Mb/s
  function automatic real window_rate(ref realtime times [$], ref longint totals [$], input realtime from);
    int first;
    first = -1;
    foreach (times[k])
      if (times[k] >= from && first < 0)
        first = k;
    if (first < 0 || first + 8 >= times.size())
      return -1.0;
    return (totals[first + 8] - totals[first]) * 8.0 / ((times[first + 8] - times[first]) / 1000.0);
  endfunction

  function automatic bit all_ais();
    for (int n = 0; n < built_containers; n++)
      if (!u_drop.ais_frame[n])
        return 0;
    return 1;
  endfunction

  // every built container sent as AIS-P on the drop bus, or the time is up
  task automatic wait_ais(real microseconds);
    realtime deadline;
    deadline = $realtime + microseconds * 1000.0;
    while (!all_ais() && $realtime < deadline)
      wait_us(1.0);
  endtask

  task automatic wait_checked(int goal);
    realtime deadline;
    deadline = $realtime + (goal - u_modem.frames_checked + 1) * 125000.0;
    while (u_modem.frames_checked < goal && $realtime < deadline)
      #(100.0);
    if (u_modem.frames_checked < goal)
      tb_error($sformatf("radio frames checked stopped at %0d, short of %0d", u_modem.frames_checked, goal));
  endtask

  // until the drop monitor reaches a byte of the frame in [first, last),
  // at most one frame
  task automatic wait_drop_byte(int first, int last, string what);
    int cycles;
    cycles = 0;
    while ((u_drop.byte_index < first || u_drop.byte_index >= last) && cycles <= FRAME_BYTES) begin
      @(posedge add_clk);
      cycles++;
    end
    if (cycles > FRAME_BYTES)
      tb_error($sformatf("%s: the drop bus monitor is not framed", what));
  endtask

  function automatic int frames_since(ref realtime times [$], input realtime from);
    int count;
    count = 0;
    for (int k = times.size() - 1; k >= 0 && times[k] >= from; k--)
      count++;
    return count;
  endfunction

  task automatic check_rx_status(string what);
    logic [31:0] value;
    reg_read(REG_RX_STATUS, value);
    if (!value[0])
      tb_error($sformatf("%s: RX_STATUS not in SYNC (%08x)", what, value));
    if (value[6:4] != u_modem.header_profile[2:0] || value[27:16] != u_modem.header_map)
      tb_error($sformatf("%s: RX_STATUS %08x, the last radio frame had profile %0d map %03x", what, value,
                         u_modem.header_profile, u_modem.header_map));
  endtask

  // ================================================================
  // Workload run
  // ================================================================

  // Steady state at the top profile, then a modem pause, every reset
  // alone in traffic and MBIST, each after the chip has locked again
  task automatic run_workload();
    logic [11:0] set;
    realtime start;
    real radio_rate;
    real drop_rate;
    int increment_base [CONTAINERS];
    int decrement_base [CONTAINERS];
    int last;

    power_on();
    discover_containers();
    set = all_built();
    clear_counters(REG_ADD_COUNT, set, 1, 2);

    // Steady state counts nothing but justifications: no B3 error, slip,
    // slot pointer change or mismatch. These counters are cleared while
    // the containers lock, each once its own lock-in events are over, so
    // that they cover the whole steady state.
    u_add.wait_frame(3);
    clear_counters(REG_ADD_COUNT, set, 0, 0);
    clear_counters(REG_ADD_COUNT, set, 10, 10);
    clear_counters(REG_DROP_COUNT, set, 7, 7);
    clear_counters(REG_DROP_COUNT, set, 11, 11);
    u_add.wait_frame(4);
    for (int n = 0; n < CONTAINERS; n++) begin
      increment_base[n] = u_add.increments[n];
      decrement_base[n] = u_add.decrements[n];
    end
    u_add.stagger_count = built_containers;
    u_add.stagger = 1;
    wait_radio_locked(set, 14, "workload");
    clear_counters(REG_DROP_COUNT, set, 0, 0);
    wait_locked(set, 14, "workload");
    allow_hits(set, 1'b0);

    // eight whole frames in both directions from here
    start = $realtime;
    while (frames_since(u_modem.frame_times, start) < 9 || frames_since(u_drop.frame_times, start) < 9)
      wait_us(1.0);
    radio_rate = window_rate(u_modem.frame_times, u_modem.frame_bytes_total, start);
    drop_rate = window_rate(u_drop.frame_times, u_drop.frame_bytes_total, start);
    tb_note($sformatf("payload over eight frames: radio %.3f Mb/s, drop %.3f Mb/s", radio_rate, drop_rate));
    if (radio_rate < 0.0 || drop_rate < 0.0)
      tb_error("workload: no eight whole frames in steady state");
    $display("FIGURE payload_mbps %.3f", radio_rate < drop_rate ? radio_rate : drop_rate);
    $display("FIGURE containers %0d", popcount12(set));
    $display("FIGURE steady_from_ns %0d", longint'(start));
    $display("FIGURE steady_to_ns %0d", longint'($realtime));

    // The justification planned for this frame is counted once its
    // pointer row has passed, and no other follows. The steady state
    // counters are read first, while that row passes.
    u_add.stagger = 0;
    last = u_add.frame_count;
    for (int n = 0; n < built_containers; n++) begin
      expect_count(REG_ADD_COUNT, 16 * n + 0, 0, 0, $sformatf("container %0d B3 errors", n));
      expect_count(REG_ADD_COUNT, 16 * n + 10, 0, 0, $sformatf("container %0d transmit store slips", n));
      expect_count(REG_DROP_COUNT, 16 * n + 0, 0, 0, $sformatf("container %0d slot pointers taken on NDF", n));
      expect_count(REG_DROP_COUNT, 16 * n + 7, 0, 0, $sformatf("container %0d slot pointer mismatches", n));
      expect_count(REG_DROP_COUNT, 16 * n + 11, 0, 0, $sformatf("container %0d receive store slips", n));
    end
    u_add.wait_byte(last, 4 * ROW_BYTES);
    for (int n = 0; n < built_containers; n++) begin
      int increments;
      int decrements;
      increments = u_add.increments[n] - increment_base[n];
      decrements = u_add.decrements[n] - decrement_base[n];
      expect_count(REG_ADD_COUNT, 16 * n + 1, increments, increments, $sformatf("container %0d increments", n));
      expect_count(REG_ADD_COUNT, 16 * n + 2, decrements, decrements, $sformatf("container %0d decrements", n));
    end
    modem_pause(set);
    soft_resets(set);
    pin_reset(set);
    for (int n = 0; n < built_containers; n++)
      if (!checker_locked[DROP][n])
        tb_error($sformatf("container %0d not carried on the drop bus before MBIST", n));
    run_mbist();
  endtask

  // ================================================================
  // Pointer events from the model case file
  // ================================================================

  logic [15:0] case_counts [0:9 * CONTAINERS - 1];

  // The far end takes over the received slot of a container whose case
  // has ended, from the frame given, and twice sends a new data code with
  // a new pointer, which moves J1 and restarts the drop side. Each restart
  // comes at the start of a radio frame, 90 us ahead of the next drop
  // pointer row (run_pointer). The store needs some 42 us for 256 bytes.
  int restart_container = 2;
  int restart_frame = 10;
  bit restart_done = 0;

  // the counters of a container whose case has ended
  task automatic check_case_counts(int n);
    logic [31:0] value;
    for (int code = 0; code < 8; code++) begin
      int expected;
      expected = int'(case_counts[9 * n + code]);
      if (expected == 16'hFFFF)
        reg_read_clear(REG_ADD_COUNT + 12'(16 * n + code), value);
      else
        expect_count(REG_ADD_COUNT, 16 * n + code, expected, expected,
                     $sformatf("pointer case container %0d code %0d", n, code));
    end
  endtask

  task automatic run_pointer();
    logic [11:0] set;
    logic [11:0] counted;
    int frames;
    int origin;
    int polls;
    int start_byte;
    int to_ais;
    int to_pointer;
    logic [31:0] value;
    int not_norm [CONTAINERS];

    $readmemh("tests/cases/ptr_events.hex", u_add.case_records);
    $readmemh("tests/cases/ptr_counts.hex", case_counts);
    frames = int'(u_add.case_records[0]);
    if (frames < 8 || frames > 64)
      tb_error($sformatf("pointer case: %0d frames in the case file", frames));
    power_on(1'b0);

    // MBIST zeroes every counter before the add bus starts, in a fraction
    // of the time that read-and-clears would take. The container count is
    // read while it runs, so that the bus can start in the first drop
    // frame after reset.
    write_control(32'h4);
    reg_write(REG_MBIST, 32'h1);
    write_control(32'h0);
    discover_containers();
    set = all_built();
    allow_hits(12'hFFF, 1'b1);
    polls = 0;
    do begin
      reg_read(REG_MBIST, value);
      polls++;
    end while (!value[1] && polls < 40);
    if (!value[1] || value[25:16] != 10'h0)
      tb_error($sformatf("pointer case: MBIST before the case reads %08x", value));

    // The bus starts at case frame 2, so that frames 2 to 4 of the
    // preamble give the three NORM words and the events follow at once.
    // Bus and modem start 90 us ahead of a row of drop pointers, so that a
    // drop restart at the start of a radio frame falls 35 us into a drop
    // pointer frame. Whether its store refills before the next row then
    // depends on where J1 lies in the slot (restart_phases).
    origin = -2;
    u_add.case_frames = frames;
    u_add.case_origin = origin;
    for (int n = 0; n < CONTAINERS; n++)
      u_add.case_active[n] = 1;
    start_byte = (3 * ROW_BYTES - int'(90000.0 / add_period) + FRAME_BYTES) % FRAME_BYTES;
    wait_drop_byte(start_byte, start_byte + 200, "pointer case");
    u_add.running = 1;
    u_modem.running = 1;

    // every slot enters pointer 1023 when the radio first syncs, which is
    // not counted by the case
    u_modem.wait_frames(2);
    clear_counters(REG_DROP_COUNT, set, 6, 6);
    if (u_add.frame_count > 3 || (u_add.frame_count == 3 && u_add.byte_index > 3 * ROW_BYTES))
      tb_error("pointer case: counters not cleared before the first event");

    // Interpreter state after each pointer word, read once the pointer row
    // has passed. The counters of one container are read in the rest of
    // the frame once a whole frame has passed since its last event.
    counted = '0;
    for (int n = 0; n < CONTAINERS; n++)
      not_norm[n] = 0;
    for (int frame = 5; frame < frames; frame++) begin
      int next;
      u_add.wait_byte(frame + origin, 3 * ROW_BYTES + 100);
      for (int n = 0; n < built_containers; n++) begin
        logic [63:0] record;
        record = u_add.case_records[1 + frame * CONTAINERS + n];
        reg_read(REG_ADD_STATUS + 12'(n), value);
        if (value[1:0] != record[30:29] || value[25:16] != record[40:31])
          tb_error($sformatf("frame %0d container %0d: ADD_STATUS state %0d A %0d, expected state %0d A %0d",
                             frame, n, value[1:0], value[25:16], record[30:29], record[40:31]));

        // a carried container out of NORM keeps its slot with pointer
        // 1023, and the far end sends it as AIS-P (interface 6.4, 9.3)
        not_norm[n] = record[30:29] != 2'd0 ? not_norm[n] + 1 : 0;
        if (not_norm[n] >= 3 && u_modem.slot_pointer[n] != POINTER_NONE)
          tb_error($sformatf("frame %0d container %0d: out of NORM for %0d frames, radio slot pointer %0d, not 1023",
                             frame, n, not_norm[n], u_modem.slot_pointer[n]));
        if (not_norm[n] >= 4 && !u_drop.ais_frame[n])
          tb_error($sformatf("frame %0d container %0d: out of NORM for %0d frames, not AIS-P on the drop bus",
                             frame, n, not_norm[n]));
      end
      next = -1;
      for (int n = built_containers - 1; n >= 0; n--)
        if (!counted[n] && int'(case_counts[9 * n + 8]) < frame)
          next = n;
      if (frame == restart_frame)
        fork
          restart_phases(restart_container);
        join_none
      if (next >= 0) begin
        check_case_counts(next);
        counted[next] = 1'b1;
      end else if (frame == 14) begin
        // J1 traces of a container that stays in NORM
        check_traces(0);
      end
    end
    u_add.wait_frame(frames + origin);
    for (int n = 0; n < built_containers; n++)
      if (!counted[n])
        check_case_counts(n);
    if (!restart_done)
      tb_error("pointer case: the drop restarts of the far end did not finish within the case");
    to_ais = 0;
    to_pointer = 0;
    for (int n = 0; n < built_containers; n++) begin
      to_ais += u_drop.stops_to_ais[n];
      to_pointer += u_drop.stops_to_pointer[n];
    end
    $display("- drop stops in mid-frame in the pointer case: %0d followed by AIS-P, %0d by N = 1001 at once, %0d near the decision",
             to_ais, to_pointer, u_drop.stops_either);

    // each spell out of NORM sends pointer 1023 once, and so may each J1
    // jump (NDF or three NEW), when the slot restarts before its new J1
    // is ready; a container with neither sends none
    for (int n = 0; n < built_containers; n++) begin
      int spells;
      int jumps;
      spells = 0;
      jumps = 0;
      for (int frame = 5; frame < frames; frame++) begin
        logic [63:0] current;
        logic [63:0] previous;
        int step;
        current = u_add.case_records[1 + frame * CONTAINERS + n];
        previous = u_add.case_records[1 + (frame - 1) * CONTAINERS + n];
        step = (int'(current[40:31]) - int'(previous[40:31]) + 783) % 783;
        if (current[30:29] != 2'd0 && previous[30:29] == 2'd0)
          spells++;
        if (current[30:29] == 2'd0 && step != 0 && step != 1 && step != 782)
          jumps++;
      end
      expect_count(REG_DROP_COUNT, 16 * n + 6, spells > 0 ? 1 : 0, spells + jumps,
                   $sformatf("container %0d pointer 1023 entries", n));
    end
  endtask

  // ================================================================
  // Drop restarts on a J1 move, before and after the pointer row
  // ================================================================

  task automatic restart_phases(int n);
    int deadline;
    deadline = u_drop.frame_count + 2;
    while (!checker_locked[DROP][n] && u_drop.frame_count < deadline)
      wait_us(1.0);
    if (!checker_locked[DROP][n])
      tb_error($sformatf("container %0d not through end to end before its drop restarts", n));

    // J1 late in the slot: the store refills only after the next pointer
    // row, which shows AIS-P
    restart_case(n, 720, 0);

    // J1 first: the store refills well before the next pointer row, which
    // carries the new pointer with N = 1001
    restart_case(n, 0, 1);

    // J1 534 and 535 bytes into the slot: the store refills just before
    // and just after the generator's setup engine reads the refill of
    // container 2, some 2.1 us ahead of the row
    restart_case(n, 534, 1);
    restart_case(n, 535, 0);
    restart_done = 1;
  endtask

  task automatic restart_case(int n, int lead, bit direct);
    int to_ais;
    int to_pointer;
    int flags;
    int deadline;
    real since_row;
    int row_frame;
    longint bytes;
    string outcome;

    to_ais = u_drop.stops_to_ais[n];
    to_pointer = u_drop.stops_to_pointer[n];
    flags = u_drop.new_data_flags[n];
    hit_allowed[n] = 1;
    u_modem.far_lead = lead;
    u_modem.far_phase = 0;
    u_modem.far_container = n;
    deadline = u_drop.frame_count + 3;
    while (u_modem.far_phase == 0 && u_drop.frame_count < deadline)
      wait_us(0.2);
    since_row = ((u_drop.byte_index - 3 * ROW_BYTES + FRAME_BYTES) % FRAME_BYTES) * add_period / 1000.0;

    // the stop, then the next pointer word
    while (u_drop.stops_to_ais[n] == to_ais && u_drop.stops_to_pointer[n] == to_pointer
           && u_drop.frame_count < deadline)
      wait_us(1.0);
    if (u_drop.stops_to_ais[n] != to_ais)
      outcome = "an AIS-P frame first";
    else if (u_drop.stops_to_pointer[n] != to_pointer)
      outcome = "N = 1001 at once";
    else
      outcome = "no stop";
    if (direct && u_drop.stops_to_pointer[n] == to_pointer)
      tb_error($sformatf("container %0d restarted with J1 %0d bytes into its slot: %s, expected N = 1001 at once", n,
                         lead, outcome));
    if (!direct && u_drop.stops_to_ais[n] == to_ais)
      tb_error($sformatf("container %0d restarted with J1 %0d bytes into its slot: %s, expected an AIS-P frame first", n,
                         lead, outcome));

    // the new data flag, then the payload locks and stays right through
    // the next pointer row, whose word carries N = 0110
    while (u_drop.new_data_flags[n] == flags && u_drop.frame_count < deadline + 1)
      wait_us(1.0);
    while (!checker_locked[DROP][n] && u_drop.frame_count < deadline + 2)
      wait_us(1.0);
    if (u_drop.new_data_flags[n] == flags || !checker_locked[DROP][n])
      tb_error($sformatf("container %0d restarted with J1 %0d bytes into its slot: %0d new data flags, drop payload %s",
                         n, lead, u_drop.new_data_flags[n] - flags, checker_locked[DROP][n] ? "locked" : "not locked"));
    $display("- drop restart of container %0d %.1f us into a drop pointer frame, J1 %0d bytes into its slot: %s, refill %.3f us ahead of the decision, pointer %0d with N = 1001 in drop frame %0d",
             n, since_row, lead, outcome, u_drop.stop_margin[n] / 1000.0, u_drop.accepted[n],
             u_drop.frame_count - (u_drop.byte_index < 3 * ROW_BYTES ? 1 : 0));
    hit_allowed[n] = 0;
    bytes = checker_bytes[DROP][n];
    row_frame = u_drop.byte_index < 3 * ROW_BYTES + 36 ? u_drop.frame_count : u_drop.frame_count + 1;
    while (u_drop.frame_count < row_frame || (u_drop.frame_count == row_frame && u_drop.byte_index < 3 * ROW_BYTES + 36))
      wait_us(1.0);
    if (!checker_locked[DROP][n] || checker_bytes[DROP][n] < bytes + 600)
      tb_error($sformatf("container %0d restarted with J1 %0d bytes into its slot: %0d payload bytes right up to the next pointer row",
                         n, lead, checker_bytes[DROP][n] - bytes));
    hit_allowed[n] = 1;
  endtask

  // the newest bytes of a J1 trace hold the last J1 values
  task automatic check_traces(int n, int depth = 8);
    logic [31:0] status;
    logic [31:0] words [16];
    bit fetched [16];
    int index;
    for (int side = 0; side < 2; side++) begin
      logic [11:0] base;
      logic [7:0] newest;
      string name;
      name = side == 0 ? "add" : "drop";
      base = side == 0 ? REG_ADD_TRACE : REG_DROP_TRACE;
      reg_read(side == 0 ? REG_ADD_STATUS + 12'(n) : REG_DROP_STATUS + 12'(n), status);
      index = side == 0 ? int'(status[15:10]) : int'(status[31:26]);
      for (int w = 0; w < 16; w++)
        fetched[w] = 0;
      for (int back = 0; back < depth; back++) begin
        int at;
        logic [7:0] older;
        at = (index + 63 - back) % 64;
        if (!fetched[at / 4]) begin
          reg_read(base + 12'(16 * n + at / 4), words[at / 4]);
          fetched[at / 4] = 1;
        end
        older = words[at / 4][8 * (at % 4) +: 8];
        if (back == 0)
          newest = older;
        if (older[7:4] != 4'(n) || older[3:0] != 4'(newest[3:0] - 4'(back)))
          tb_error($sformatf("%s J1 trace of container %0d: byte %02x at index %0d, the newest is %02x", name, n,
                             older, at, newest));
      end
    end
  endtask

  // ================================================================
  // Profile changes
  // ================================================================

  // drop counters 4 and 5 counted by the run
  int restores [CONTAINERS];
  int drops [CONTAINERS];

  task automatic change_profile(int profile, int offset, string what);
    tb_note($sformatf("%s: profile %0d (map %03x) at offset %0d from the first-word edge", what, profile,
                      expected_slot_map(profile), offset));
    expect_carried(carried_now(), expected_slot_map(profile));
    u_modem.change_profile(3'(profile), offset);
  endtask

  // containers that leave or join the carried set may restart
  function automatic void expect_carried(logic [11:0] carried_before, logic [11:0] carried_after);
    for (int n = 0; n < CONTAINERS; n++) begin
      if (carried_before[n] && !carried_after[n]) begin
        hit_allowed[n] = 1;
        drops[n]++;
      end
      if (!carried_before[n] && carried_after[n]) begin
        hit_allowed[n] = 1;
        restores[n]++;
        u_drop.expect_ais[n] = 0;
      end
    end
  endfunction

  // ================================================================
  // Resets
  // ================================================================

  // the chip's transmit side and drop bus may restart
  task automatic expect_break();
    allow_hits(12'hFFF, 1'b1);
    u_modem.break_allowed = 1;
  endtask

  // TEL_RESET, MDM_RESET and DP_RESET after two profile changes (R3),
  // each alone in mid-traffic, with traffic on every port in the first
  // cycle after it ends (R8, R9)
  task automatic soft_resets(logic [11:0] set);
    logic [31:0] before_count;
    logic [31:0] before_trace;
    logic [31:0] value;
    int goal;

    program_profile(6, 6250, built_containers);
    program_profile(5, 6250, built_containers);
    clear_counters(REG_ADD_COUNT, 12'h001, 1, 1);
    reg_read_clear(REG_ADD_COUNT + 12'hC0, value);
    wait_locked(set, 14, "before TEL_RESET");
    allow_hits(12'hFFF, 1'b0);

    // TEL_RESET
    expect_break();
    u_drop.enabled = 0;
    write_control(32'h1);
    wait_us(2.0);
    u_drop.in_reset = 1;
    u_drop.enabled = 1;
    wait_us(30.0);
    u_drop.enabled = 0;
    write_control(32'h0);
    u_drop.in_reset = 0;
    u_drop.lose_frame();
    u_drop.enabled = 1;
    reg_expect(REG_ADD_STATUS, 32'h2, 32'h03FF0003, "container 0 in LOP with A = 0 right after TEL_RESET");

    // the second frame checked after the reset is built before the add
    // pointers can be reacquired
    u_modem.wait_frames(2);
    for (int n = 0; n < built_containers; n++)
      if (u_modem.slot_pointer[n] != POINTER_NONE)
        tb_error($sformatf("TEL_RESET: container %0d sent with pointer %0d, expected 1023", n, u_modem.slot_pointer[n]));
    wait_locked(set, 10, "after TEL_RESET");
    allow_hits(12'hFFF, 1'b0);
    expect_count(REG_ADD_COUNT, 12'hC0, 0, 0, "add frame slips over TEL_RESET");

    // MDM_RESET
    expect_break();
    write_control(32'h2);
    wait_us(1.0);
    u_modem.expect_idle = 1;
    u_modem.hunt();
    wait_ais(150.0);
    for (int n = 0; n < built_containers; n++)
      if (!u_drop.ais_frame[n])
        tb_error($sformatf("MDM_RESET: drop container %0d not AIS-P", n));
    reg_read(REG_RX_STATUS, value);
    if (value[0])
      tb_error("MDM_RESET: RX_STATUS in SYNC");
    u_modem.expect_idle = 0;
    write_control(32'h0);
    reg_expect(REG_RX_STATUS, 32'h0, 32'h1, "RX_STATUS out of SYNC right after MDM_RESET");

    // Two profile changes while the link relocks, then DP_RESET (R3).
    // Framing breaks are an error again once the modem has checked a
    // whole frame after the reset.
    wait_checked(u_modem.frames_checked + 1);
    u_modem.break_allowed = 0;
    u_add.request_inc[0] = 1;
    change_profile(6, 0, "first change");
    change_profile(5, 0, "second change");
    goal = u_modem.frames_checked + 1;
    wait_locked(set, 10, "after MDM_RESET");
    allow_hits(12'hFFF, 1'b0);
    wait_checked(goal);
    reg_read(REG_ADD_COUNT + 12'd1, before_count);
    if (before_count != 1)
      tb_error($sformatf("container 0 increments %0d, expected 1", before_count));
    reg_read(REG_ADD_TRACE, before_trace);

    expect_break();
    u_drop.enabled = 0;
    write_control(32'h4);
    wait_us(1.0);
    u_drop.enabled = 1;
    u_modem.expect_idle = 1;
    u_modem.hunt();
    wait_ais(135.0);
    for (int n = 0; n < built_containers; n++)
      if (!u_drop.ais_frame[n])
        tb_error($sformatf("DP_RESET: drop container %0d not AIS-P", n));
    u_modem.expect_idle = 0;
    write_control(32'h0);
    reg_expect(REG_ADD_COUNT + 12'd1, before_count, 32'hFFFFFFFF, "counter kept over DP_RESET");
    reg_expect(REG_ADD_TRACE, before_trace, 32'hFFFFFFFF, "trace kept over DP_RESET");
    if (u_drop.j0_misplaced != 0)
      tb_error("DP_RESET: drop frame moved");
    wait_locked(set, 12, "after DP_RESET");
    allow_hits(12'hFFF, 1'b0);
  endtask

  // Test mode, then rst_n in mid-traffic. From the first frame after
  // rst_n the register port gives its reset values, and every AU-3 is
  // justified in one pointer frame (R6) while the chip locks again.
  task automatic pin_reset(logic [11:0] set);
    logic [31:0] value;
    logic [11:0] unlisted [12] = '{12'h007, 12'h00F, 12'h018, 12'h01F, 12'h02C, 12'h02F, 12'h03C, 12'h04C,
                                   12'h050, 12'h0FF, 12'h500, 12'hFFF};
    realtime released;
    int j0s;
    int cycles;
    int first;

    // registers that rst_n must return to their reset values
    reg_write(REG_IRQ_ENABLE, 32'h7F);
    program_profile(3, 5000, 6);
    program_container(5, 1, 9);

    expect_break();

    // Test mode with rst_n high. Every reset comes from the pin, so the
    // register port answers and the drop bus keeps its frame (R7). The
    // rst_n pulse follows, since the synchronizers hold what test mode left.
    test_mode = 1'b1;
    j0s = 0;
    cycles = 0;
    while (j0s < 1 && cycles < 20000) begin
      @(posedge add_clk);
      cycles++;
      if (drop_j0 === 1'b1)
        j0s++;
    end
    if (j0s < 1)
      tb_error($sformatf("test mode: no drop J0 in %0d add_clk cycles", cycles));
    reg_expect(REG_ID, 32'h53524D01, 32'hFFFFFFFF, "ID in test mode");

    // Leaving test mode asserts no reset, so the next J0 keeps its place.
    // Test mode falls 800 bytes ahead of that J0, far more than the drop
    // path holds, so that a reset would move it.
    wait_drop_byte(FRAME_BYTES - 800 + 24, FRAME_BYTES, "test mode");
    j0s = u_drop.j0_misplaced;
    test_mode = 1'b0;
    cycles = 0;
    do begin
      @(posedge add_clk);
      cycles++;
    end while (drop_j0 !== 1'b1 && cycles < 10000);
    @(posedge add_clk);
    if (u_drop.j0_misplaced != j0s || cycles >= 10000)
      tb_error($sformatf("test mode: drop J0 moved or lost after test mode fell (%0d add_clk cycles)", cycles));

    // rst_n
    u_drop.enabled = 0;
    wait_us(3.7);
    rst_n = 1'b0;
    #1.0;
    if (drop_data !== 8'hFF || drop_j0 !== 1'b0)
      tb_error($sformatf("rst_n: drop bus %02x j0 %b", drop_data, drop_j0));
    if (mdm_tx_data !== 16'h0000 || mdm_tx_sof !== 1'b0)
      tb_error($sformatf("rst_n: transmit word %04x sof %b", mdm_tx_data, mdm_tx_sof));
    if (irq !== 1'b0)
      tb_error("rst_n: irq high");
    u_drop.in_reset = 1;
    u_drop.enabled = 1;
    u_modem.expect_idle = 1;
    u_modem.hunt();
    #(next_add_j0(3200.0) - 1200.0 - $realtime);
    u_drop.enabled = 0;
    u_modem.expect_idle = 0;
    u_modem.profile_value = 3'd7;
    config_reset();
    wait_core_rise();
    rst_n = 1'b1;
    released = $realtime;
    first = u_add.byte_index < 12 ? u_add.frame_count : u_add.frame_count + 1;
    u_drop.in_reset = 0;
    u_drop.lose_frame();
    u_drop.enabled = 1;

    // First register access at the earliest time after rst_n that the
    // interface allows, with the shortest spi_cs_n lead. rst_n rose just
    // after a core_clk edge, the slowest phase for its synchronizer.
    u_spi.transfer(1'b1, 1'b0, REG_ID, 32'h0, value, 56, released + 2.0 * core_period, 30.0);
    if (value != 32'h53524D01)
      tb_error($sformatf("first frame after rst_n: ID reads %08x", value));

    // the interpreter state before the first pointer word and the
    // interrupt status before the first container enters NORM
    reg_expect(REG_ADD_STATUS, 32'h2, 32'h03FF0003, "container 0 in LOP with A = 0 after reset");
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h7F, "IRQ_STATUS reset");

    discover_containers(1);

    // All AU-3s justified in one pointer frame (R6). The counters are
    // cleared before it, and the requests wait for the fourth frame from
    // the framer's first J0, the first whose pointer finds every container
    // in NORM.
    clear_counters(REG_ADD_COUNT, set, 1, 1);
    clear_counters(REG_ADD_COUNT, set, 7, 7);
    u_add.wait_byte(first + 2, ROW_BYTES);
    for (int n = 0; n < CONTAINERS; n++)
      u_add.request_inc[n] = 1;

    // reset values
    reg_expect(REG_ID, 32'h53524D01, 32'hFFFFFFFF, "ID after rst_n");
    reg_expect(REG_CONTROL, 32'h0, 32'hFFFFFFFF, "CONTROL after rst_n");
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFFFFFF, "IRQ_ENABLE after rst_n");
    reg_expect(REG_MBIST, 32'h0, 32'h03FF0007, "MBIST reset");
    reg_expect(REG_CONTAINER + 12'd5, 32'h1, 32'hF1, "CONTAINER_5 after rst_n");
    for (int p = 0; p < 8; p++)
      reg_expect(REG_PROFILE + 12'(p), {12'h0, 4'(built_containers), 3'b000, 13'd6250}, 32'h000F1FFF, "PROFILE reset");

    // writes and unlisted addresses
    reg_write(REG_IRQ_ENABLE, 32'h55);
    reg_expect(REG_IRQ_ENABLE, 32'h55, 32'h7F, "IRQ_ENABLE write");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    program_profile(2, 4321, 5);
    reg_expect(REG_PROFILE + 12'd2, {12'h0, 4'd5, 3'b000, 13'd4321}, 32'h000F1FFF, "PROFILE write");
    program_container(2, 1, 15);
    reg_expect(REG_CONTAINER + 12'd2, 32'hF1, 32'hF1, "CONTAINER write");
    program_container(2, 1, 0);
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, 32'h53524D01, 32'hFFFFFFFF, "ID after a write");
    foreach (unlisted[k]) begin
      reg_write(unlisted[k], 32'hFFFFFFFF);
      reg_expect(unlisted[k], 32'h0, 32'hFFFFFFFF, "unlisted address");
    end
    if (built_containers < CONTAINERS) begin
      reg_write(REG_CONTAINER + 12'(built_containers), 32'hF1);
      reg_expect(REG_CONTAINER + 12'(built_containers), 32'h0, 32'hFFFFFFFF, "CONTAINER beyond the built number");
    end

    // frames cut short by spi_cs_n
    u_spi.transfer(1'b0, 1'b0, REG_IRQ_ENABLE, 32'h7F, value, 40);
    u_spi.transfer(1'b0, 1'b0, REG_IRQ_ENABLE, 32'h7F, value, 55);
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'h7F, "write cut short");
    u_spi.transfer(1'b1, 1'b1, REG_ID, 32'h0, value);
    if (value != 32'h53524D01)
      tb_error($sformatf("read-and-clear of ID returns %08x", value));

    // the increments of that frame
    u_add.wait_byte(first + 3, 4 * ROW_BYTES);
    for (int n = 0; n < built_containers; n++) begin
      expect_count(REG_ADD_COUNT, 16 * n + 1, 1, 1, $sformatf("container %0d increment in the frame of twelve", n));
      expect_count(REG_ADD_COUNT, 16 * n + 7, 0, 0, $sformatf("container %0d INVALID words", n));
    end
    reg_expect(REG_IRQ_STATUS, 32'h08, 32'h08, "add container entered NORM");

    // read without clear changes nothing
    reg_read(REG_ADD_COUNT + 12'hC1, value);
    begin
      logic [31:0] again;
      reg_read(REG_ADD_COUNT + 12'h01, value);
      reg_read(REG_ADD_COUNT + 12'h01, again);
      if (value != again)
        tb_error($sformatf("plain reads of a quiet counter give %0d then %0d", value, again));
    end
    wait_locked(set, 12, "after rst_n");
  endtask

  // An interrupt on an add frame slip, then read-and-clear swept across
  // slip events (R6). The transmit stores must be running, since the slips
  // also drive the mapper's negative justifications. The add bus keeps
  // slipping after the sweep, so this ends a run.
  task automatic slip_sweep();
    logic [31:0] value;
    longint slips;
    longint counted;

    // interrupt on an add frame slip
    reg_write(REG_IRQ_STATUS, 32'h7F);
    reg_write(REG_IRQ_ENABLE, 32'h01);
    if (irq !== 1'b0)
      tb_error("irq high with no enabled status");
    allow_hits(12'hFFF, 1'b1);
    u_modem.break_allowed = 0;
    reg_read_clear(REG_ADD_COUNT + 12'hC0, value);
    u_add.slip_count = 0;
    @(posedge add_clk);
    u_add.j0_extra = 500;
    wait_us(8.0);
    if (irq !== 1'b1)
      tb_error("irq low after an add frame slip");
    reg_expect(REG_IRQ_STATUS, 32'h01, 32'h01, "add frame slip status");
    reg_write(REG_IRQ_STATUS, 32'h01);
    reg_expect(REG_IRQ_STATUS, 32'h00, 32'h01, "add frame slip status cleared");
    wait_us(0.2);
    if (irq !== 1'b0)
      tb_error("irq high after the status was cleared");

    // read-and-clear at every offset from an event (R6)
    counted = 0;
    reg_read_clear(REG_ADD_COUNT + 12'hC0, value);
    counted += value;
    for (int trial = 0; trial < 90; trial++) begin
      realtime j0_edge;
      realtime offset;
      @(posedge add_clk);
      u_add.j0_extra = 160;
      j0_edge = $realtime + 160 * add_period;
      offset = -315.0 + 7.0 * trial;
      u_spi.transfer(1'b1, 1'b1, REG_ADD_COUNT + 12'hC0, 32'h0, value, 56, j0_edge + offset - u_spi.COMMAND_RISE);
      counted += value;
    end

    // The framer counts from the last extra J0, so the next J0 of the bus
    // slips as well. The count of that slip, or of one more extra J0 when
    // the bus J0 is far off, is left in the counter for the frames cut
    // short: one inside the command, which clears nothing, and one after
    // it, which clears (interface 10.1). The bus J0 after an extra one
    // comes only after the run.
    if (next_add_j0(0.0) - $realtime > 40000.0) begin
      @(posedge add_clk);
      u_add.j0_extra = 8;
      wait_us(3.0);
    end else
      u_add.wait_byte(u_add.frame_count + (u_add.byte_index >= 24 ? 1 : 0), 24 + 200);
    slips = u_add.slip_count;
    u_spi.transfer(1'b1, 1'b1, REG_ADD_COUNT + 12'hC0, 32'h0, value, 12);
    reg_read(REG_ADD_COUNT + 12'hC0, value);
    if (slips == counted || value != 32'(slips - counted))
      tb_error($sformatf("read-and-clear sweep: %0d add frame slips returned, %0d left after a read cut in its command, %0d happened",
                         counted, value, slips));
    else
      tb_note($sformatf("read-and-clear sweep: %0d add frame slips counted once each", slips));
    u_spi.transfer(1'b1, 1'b1, REG_ADD_COUNT + 12'hC0, 32'h0, value, 20);
    reg_expect(REG_ADD_COUNT + 12'hC0, 32'h0, 32'hFFFFFFFF, "read-and-clear cut after its command");
    reg_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // ================================================================
  // Profile changes, radio errors, sync loss and slot pointers
  // ================================================================

  // profile changes (R2), drops and restores, then header and slot
  // pointer errors (R5), NDF on the add bus (R5) and a sync loss
  task automatic run_radio();
    logic [11:0] set;
    logic [11:0] watched;
    int ais_base [CONTAINERS];
    int flag_base [CONTAINERS];
    int priorities [CONTAINERS] = '{15, 3, 8, 8, 1, 12, 2, 9, 4, 6, 5, 7};
    int target;
    int delta;
    int goal;
    realtime governed;
    logic [31:0] value;

    power_on();
    u_modem.profile_value = 3'd7;
    discover_containers();
    program_profile(6, 6000, 9);
    program_profile(5, 5000, 6);
    program_profile(4, 3000, 12);
    program_profile(3, 6250, 4);
    for (int n = 0; n < built_containers; n++)
      program_container(n, n != 6, priorities[n]);
    for (int n = 0; n < CONTAINERS; n++) begin
      restores[n] = 0;
      drops[n] = 0;
    end
    set = expected_slot_map(7);

    // restore, drop and sync counters cleared while the containers lock,
    // once the first slot maps have been received
    u_modem.wait_frames(3);
    clear_counters(REG_DROP_COUNT, all_built(), 4, 5);
    for (int code = 12'hC0; code <= 12'hC3; code++) begin
      logic [31:0] unused;
      reg_read_clear(REG_DROP_COUNT + 12'(code), unused);
    end
    reg_write(REG_IRQ_STATUS, 32'hFF);

    // One change a frame, one cycle before, at and after the first-word
    // edge (R2); containers carried throughout must not be hit. The first
    // is made while the drop side locks, since it governs a frame two
    // frames later, which must find every container locked.
    change_profile(6, -1, "one cycle before");
    governed = $realtime + 2 * 125000.0;
    wait_locked(set, 14, "profile 7");
    allow_hits(12'hFFF, 1'b0);
    if ($realtime > governed - 10000.0)
      tb_error("profile 7: containers locked after the frame of the first change");
    check_rx_status("profile 7");
    for (int n = 0; n < CONTAINERS; n++) begin
      ais_base[n] = u_drop.ais_entries[n];
      flag_base[n] = u_drop.new_data_flags[n];
    end
    change_profile(7, 0, "at the edge");
    change_profile(5, 1, "one cycle after");
    change_profile(3, 0, "four containers, ties to the lower number");
    change_profile(4, -1, "profile too small for its slots");
    goal = u_modem.frames_checked + 3;
    while (!all_ais() && u_modem.frames_checked < goal)
      wait_us(1.0);
    for (int n = 0; n < built_containers; n++)
      if (!u_drop.ais_frame[n])
        tb_error($sformatf("container %0d not AIS-P with no slots in the frame", n));
    change_profile(7, 0, "all restored");
    change_profile(6, 0, "profile 6");
    goal = u_modem.frames_checked + 3;
    set = expected_slot_map(6);
    target = 8;
    watched = 12'h1AC;
    wait_radio_locked(set, 8, "restored");
    clear_counters(REG_DROP_COUNT, watched, 0, 1);
    clear_counters(REG_DROP_COUNT, watched, 7, 7);
    clear_counters(REG_ADD_COUNT, 12'(1 << target), 3, 3);
    wait_locked(set, 8, "restored");
    allow_hits(12'hFFF, 1'b0);
    wait_checked(goal);
    for (int n = 0; n < built_containers; n++)
      if (set[n] && restores[n] > 0 && (u_drop.ais_entries[n] == ais_base[n] || u_drop.new_data_flags[n] == flag_base[n]))
        tb_error($sformatf("container %0d: %0d AIS-P entries and %0d new data flags over its drop and restore", n,
                           u_drop.ais_entries[n] - ais_base[n], u_drop.new_data_flags[n] - flag_base[n]));

    // header errors and slot pointer errors at profile 6, NDF on the add bus
    hit_allowed[target] = 1;
    flag_base[target] = u_drop.new_data_flags[target];
    u_add.request_value[target] = (u_add.plan_true[target] + 200) % 690;
    u_add.request_ndf[target] = 1;
    hit_allowed[7] = 1;
    delta = u_modem.slot_pointer[7] > 380 ? -3 : 3;
    u_modem.corrupt(1, u_modem.CORRUPT_HEADER, 3, 16'h0001);
    u_modem.corrupt(1, u_modem.CORRUPT_XOR, 2, 10'h008);
    u_modem.corrupt(2, u_modem.CORRUPT_FLAG, 3, 4'b0010);
    u_modem.corrupt(2, u_modem.CORRUPT_JUSTIFY, 5, 6'b000010);
    u_modem.corrupt(3, u_modem.CORRUPT_HEADER, 0, 16'h0400);
    u_modem.corrupt(4, u_modem.CORRUPT_HEADER, 1, 16'h0010);
    for (int k = 2; k <= 4; k++)
      u_modem.corrupt(k, u_modem.CORRUPT_ADD, 7, delta);
    u_modem.corrupt(5, u_modem.CORRUPT_ADD, 2, 5);
    u_modem.corrupt(6, u_modem.CORRUPT_ADD, 2, 5);
    goal = u_modem.frames_checked + 7;

    // the restores and drops read while the errors pass, which add none
    check_rx_status("profile 6");
    for (int n = 0; n < built_containers; n++) begin
      expect_count(REG_DROP_COUNT, 16 * n + 4, restores[n], restores[n], $sformatf("container %0d restores", n));
      expect_count(REG_DROP_COUNT, 16 * n + 5, drops[n], drops[n], $sformatf("container %0d drops", n));
    end
    reg_expect(REG_IRQ_STATUS, 32'h10, 32'h10, "restore and drop interrupt status");
    wait_checked(goal);
    wait_locked(set, 6, "after the slot pointer errors");
    allow_hits(12'hFFF, 1'b0);
    expect_count(REG_DROP_COUNT, 12'hC0, 3, 3, "CRC errors in SYNC");
    expect_count(REG_DROP_COUNT, 12'hC1, 0, 0, "sync losses after two bad headers");
    expect_count(REG_DROP_COUNT, 16 * 2 + 7, 3, 3, "pointer mismatches of container 2");
    expect_count(REG_DROP_COUNT, 16 * 2 + 1, 0, 0, "container 2 pointers taken after three frames");
    expect_count(REG_DROP_COUNT, 16 * 3 + 7, 0, 0, "pointer mismatches of container 3");
    expect_count(REG_DROP_COUNT, 16 * 5 + 7, 0, 0, "pointer mismatches of container 5");
    expect_count(REG_DROP_COUNT, 16 * 7 + 1, 2, 2, "container 7 pointers taken after three frames");
    expect_count(REG_DROP_COUNT, 16 * 7 + 7, 2, 4, "pointer mismatches of container 7");
    expect_count(REG_DROP_COUNT, 16 * target + 0, 1, 1, "pointer of the add NDF container taken on its new data code");
    expect_count(REG_ADD_COUNT, 16 * target + 3, 1, 1, "add NDF of the container");
    if (u_drop.new_data_flags[target] == flag_base[target])
      tb_error($sformatf("container %0d: no new data flag on the drop bus after the add NDF", target));

    // A profile change, made while every container is settled, whose own
    // frame has the first of three bad headers. That frame and the next
    // take the profile and map that the last good header announced, so the
    // kept containers are not hit (S5), and the third loses sync.
    change_profile(5, 0, "change with a bad header");
    u_modem.corrupt(2, u_modem.CORRUPT_HEADER, 3, 16'h0100);
    u_modem.corrupt(3, u_modem.CORRUPT_HEADER, 3, 16'h0002);
    u_modem.corrupt(4, u_modem.CORRUPT_HEADER, 0, 16'h0001);
    wait_checked(u_modem.frames_checked + 3);
    set = expected_slot_map(5);
    expect_count(REG_DROP_COUNT, 12'hC0, 2, 2, "CRC errors in the frame of the change and the next");
    expect_count(REG_DROP_COUNT, 12'hC1, 0, 0, "sync losses after the change");
    check_rx_status("after the change with a bad header");

    // the third bad header, so sync is lost and found again
    expect_break();
    for (int n = 0; n < CONTAINERS; n++)
      ais_base[n] = u_drop.ais_entries[n];
    goal = u_modem.frames_checked + 3;
    forever begin
      logic [11:0] waiting;
      waiting = '0;
      for (int n = 0; n < built_containers; n++)
        waiting[n] = set[n] && u_drop.ais_entries[n] == ais_base[n];
      if (waiting == '0 || u_modem.frames_checked >= goal)
        break;
      wait_us(1.0);
    end
    for (int n = 0; n < built_containers; n++)
      if (set[n] && u_drop.ais_entries[n] == ais_base[n])
        tb_error($sformatf("container %0d not sent as AIS-P after the sync loss", n));

    // sync found again within two frames
    goal = u_modem.frames_checked + 2;
    do
      reg_read(REG_RX_STATUS, value);
    while (!value[0] && u_modem.frames_checked < goal);
    expect_count(REG_DROP_COUNT, 12'hC1, 1, 1, "sync losses");
    expect_count(REG_DROP_COUNT, 12'hC2, 1, 1, "sync acquisitions");
    reg_expect(REG_IRQ_STATUS, 32'h16, 32'h16, "sync lost, found and restores");
    check_rx_status("after the sync loss");
  endtask

  // ================================================================
  // Store fill and clocks apart
  // ================================================================

  // latched receive store fill of every container of the set
  task automatic check_fill(logic [11:0] set, string what);
    logic [31:0] value;
    for (int n = 0; n < built_containers; n++)
      if (set[n]) begin
        int fill;
        reg_read(REG_DROP_STATUS + 12'(n), value);
        fill = int'(value[13:4]);
        if (!value[0] || value[1])
          tb_error($sformatf("%s: DROP_STATUS_%0d %08x, expected carried and not AIS-P", what, n, value));
        if (fill < 256 - 40 || fill > 256 + 40)
          tb_error($sformatf("%s: container %0d latched fill %0d", what, n, fill));
      end
  endtask

  task automatic check_slips(logic [11:0] set, string what);
    for (int n = 0; n < built_containers; n++)
      if (set[n]) begin
        expect_count(REG_ADD_COUNT, 16 * n + 10, 0, 0, $sformatf("%s: container %0d transmit store slips", what, n));
        expect_count(REG_DROP_COUNT, 16 * n + 11, 0, 0, $sformatf("%s: container %0d receive store slips", what, n));
      end
  endtask

  // Three containers at the top profile with the modem clock off by +ppm
  // (R4), then for one frame each at an even pace below the full rate and
  // with one container (R1), then containers 6 and 7 join. The slip sweep
  // ends the run with three containers carried.
  task automatic run_store();
    logic [11:0] set;
    logic [11:0] single;
    int frames;
    int bound;
    int base;
    int radio_base [CONTAINERS];
    int drop_base [CONTAINERS];

    power_on();
    u_modem.profile_value = 3'd2;
    discover_containers();
    program_profile(1, 6250, 1);
    program_profile(2, 6250, 3);
    program_profile(3, 5000, 3);
    program_profile(4, 6250, 3);
    // the last container the chip is built with leads, so that the
    // one-container frame starts at its highest slot
    program_container(built_containers - 1, 1, 15);
    program_container(9, 1, 14);
    program_container(0, 1, 13);
    set = expected_slot_map(2);
    wait_locked(set, 14, "three containers, clocks apart");
    allow_hits(12'hFFF, 1'b0);
    u_modem.clear_statistics();
    u_drop.clear_statistics();
    for (int n = 0; n < built_containers; n++)
      if (set[n]) begin
        logic [31:0] unused;
        for (int code = 8; code <= 9; code++) begin
          reg_read_clear(REG_ADD_COUNT + 12'(16 * n + code), unused);
          reg_read_clear(REG_DROP_COUNT + 12'(16 * n + code), unused);
        end
        radio_base[n] = u_modem.justify_positive[n] + u_modem.justify_negative[n];
        drop_base[n] = u_drop.increments[n] + u_drop.decrements[n];
      end
    clear_counters(REG_ADD_COUNT, set, 10, 10);
    clear_counters(REG_DROP_COUNT, set, 11, 11);

    // Adjustments over four frames at full pace, fill checked in each.
    // Profile 3 is sampled at the edge that ends them, so it governs
    // frames N + 2 and N + 3 from that edge (N).
    frames = 4;
    for (int frame = 0; frame < frames; frame++) begin
      if (frame < frames - 1)
        u_modem.wait_frames(1);
      else begin
        u_modem.jitter = 7;
        change_profile(3, 0, "three containers, even pace");
        base = u_modem.frames_checked;
      end
      check_fill(set, "three containers, full pace");
    end
    bound = int'((ppm < 0 ? -ppm : ppm) * 1.0e-6 * VC3_BYTES * (frames + 2)) + 1;
    for (int n = 0; n < built_containers; n++)
      if (set[n]) begin
        int radio;
        int drop;
        logic [31:0] sent [4];
        radio = u_modem.justify_positive[n] + u_modem.justify_negative[n] - radio_base[n];
        drop = u_drop.increments[n] + u_drop.decrements[n] - drop_base[n];
        if (radio > bound || drop > bound)
          tb_error($sformatf("container %0d: %0d radio and %0d AU-3 adjustments in %0d frames, at most %0d", n, radio,
                             drop, frames, bound));
        reg_read_clear(REG_ADD_COUNT + 12'(16 * n + 8), sent[0]);
        reg_read_clear(REG_ADD_COUNT + 12'(16 * n + 9), sent[1]);
        reg_read_clear(REG_DROP_COUNT + 12'(16 * n + 8), sent[2]);
        reg_read_clear(REG_DROP_COUNT + 12'(16 * n + 9), sent[3]);
        radio = u_modem.justify_positive[n] + u_modem.justify_negative[n] - radio_base[n];
        drop = u_drop.increments[n] + u_drop.decrements[n] - drop_base[n];
        if (sent[0] + sent[1] != radio || sent[2] + sent[3] != drop)
          tb_error($sformatf("container %0d: counters give %0d radio and %0d AU-3 adjustments, the bench saw %0d and %0d",
                             n, sent[0] + sent[1], sent[2] + sent[3], radio, drop));
      end
    check_slips(set, "three containers, full pace");

    // Profile 1 governs frame N + 4 and profile 4 the frames after. Each
    // fill is latched at the sync word of the next frame, which still
    // carries the containers read. Containers 6 and 7 are enabled only
    // once the slot map of frame N + 3 is fixed, since they would take
    // slots of profile 3.
    wait_checked(base + 1);
    change_profile(1, 0, "one container");
    single = expected_slot_map(1);
    program_container(6, 1, 14);
    program_container(7, 1, 14);
    tb_note($sformatf("containers 6 and 7 join: profile 4 (map %03x) at the next first-word edge", expected_slot_map(4)));
    expect_carried(single, expected_slot_map(4));
    far_end_start(7);
    u_modem.change_profile(3'd4, 0);
    wait_checked(base + 3);
    check_fill(set, "three containers, even pace");
    check_slips(set, "three containers, even pace");
    u_modem.jitter = 0;
    wait_checked(base + 5);
    check_fill(single, "one container, full pace");
    check_slips(single, "one container, full pace");

    // containers 6 and 7 join, so that the frame starts at container 6
    // and carries no container below it; the bench plays the far end of
    // container 7
    set = expected_slot_map(4);
    wait_locked(set, 10, "containers 6 and 7 join");
    allow_hits(12'hFFF, 1'b0);
    far_end_check(7);
    slip_sweep();
  endtask

  // Received justifications of a container whose far end the bench plays,
  // after its new data code at pointer 0: negative at pointer 0, which puts
  // J1 in the negative opportunity byte and a second J1 in the last data
  // byte, negative at pointer 764, then positive at pointer 763
  task automatic far_end_start(int n);
    clear_counters(REG_DROP_COUNT, 12'(1 << n), 2, 3);
    u_modem.far_codes = '{0, 2, 2, 1};
    u_modem.far_container = n;
  endtask

  task automatic far_end_check(int n);
    int flags;
    int entries;
    flags = u_drop.new_data_flags[n];
    entries = u_drop.ais_entries[n];
    while (u_modem.far_codes.size() > 0)
      u_modem.wait_frames(1);
    u_modem.wait_frames(1);
    expect_count(REG_DROP_COUNT, 16 * n + 2, 1, 1, $sformatf("container %0d positive justifications received", n));
    expect_count(REG_DROP_COUNT, 16 * n + 3, 2, 2, $sformatf("container %0d negative justifications received", n));
    if (u_drop.new_data_flags[n] != flags || u_drop.ais_entries[n] != entries)
      tb_error($sformatf("container %0d: %0d new data flags and %0d AIS-P entries on the drop bus after the received justifications",
                         n, u_drop.new_data_flags[n] - flags, u_drop.ais_entries[n] - entries));
    check_traces(n, 5);
  endtask

  // ================================================================
  // Modem pause beyond the pace rule
  // ================================================================

  // The modem stops taking words early in a frame, and the add side goes on
  // filling the transmit stores at 765 bytes per 6,250 words. A pause of
  // 2,135 words takes each centred store about 5 bytes past its 512 places,
  // so that the mapper reads the places that the add side is writing, and
  // the receive stores nearly empty. The rest of that frame carries the
  // store places as last written, the next frame restarts every slot with
  // pointer 1023 and one transmit store slip, and both directions then
  // restart with new data flags and lock again.
  localparam int PAUSE_WORDS = 2135;
  localparam int PAUSE_START = 300;

  task automatic modem_pause(logic [11:0] set);
    int none_base [CONTAINERS];
    int code_base [CONTAINERS];
    int ais_base [CONTAINERS];
    int flag_base [CONTAINERS];
    int frame;
    int drained;
    logic [31:0] value;

    drained = PAUSE_WORDS * VC3_BYTES / PERIOD_WORDS - (256 - 40);

    // The store slip counters were read and cleared at zero with the
    // steady state just before.
    clear_counters(REG_DROP_COUNT, set, 6, 6);
    reg_read_clear(REG_DROP_COUNT + 12'hC1, value);
    wait_locked(set, 14, "before the pause");
    allow_hits(12'hFFF, 1'b0);
    for (int n = 0; n < CONTAINERS; n++) begin
      none_base[n] = u_modem.none_entries[n];
      code_base[n] = u_modem.new_data_codes[n];
      ais_base[n] = u_drop.ais_entries[n];
      flag_base[n] = u_drop.new_data_flags[n];
    end

    // early in a frame, after its slot overheads
    while (u_modem.edge_index - u_modem.period_start != PAUSE_START)
      #(20.0);
    allow_hits(set, 1'b1);
    frame = u_modem.frame_number;
    u_modem.lap_frame = frame;
    u_modem.pause_edges = PAUSE_WORDS;

    // AIS-P once the next frame's pointers 1023 are through, and the counts
    // of both frames, read while the drop side restarts
    wait_checked(u_modem.frames_checked + 1);
    wait_us(5.0);
    for (int n = 0; n < built_containers; n++)
      if (set[n])
        reg_expect(REG_DROP_STATUS + 12'(n), 32'h3, 32'h3, $sformatf("pause: container %0d restarting", n));
    wait_checked(u_modem.frames_checked + 1);
    for (int n = 0; n < built_containers; n++)
      if (set[n]) begin
        if (u_modem.lap_newer[n] == 0)
          tb_error($sformatf("pause: container %0d carried no byte written after its store overfilled", n));
        expect_count(REG_ADD_COUNT, 16 * n + 10, 1, 1, $sformatf("pause: container %0d transmit store slips", n));
        expect_count(REG_DROP_COUNT, 16 * n + 6, 1, 1, $sformatf("pause: container %0d pointer 1023 entries", n));
        expect_count(REG_DROP_COUNT, 16 * n + 11, 0, drained < 0 ? 0 : drained,
                     $sformatf("pause: container %0d receive store slips", n));
      end

    wait_locked(set, 6, "after the pause");
    allow_hits(set, 1'b0);
    for (int n = 0; n < built_containers; n++)
      if (set[n]) begin
        if (u_modem.none_entries[n] - none_base[n] != 1 || u_modem.new_data_codes[n] - code_base[n] != 1)
          tb_error($sformatf("pause: container %0d slot with %0d pointer 1023 entries and %0d new data codes", n,
                             u_modem.none_entries[n] - none_base[n], u_modem.new_data_codes[n] - code_base[n]));
        if (u_drop.ais_entries[n] - ais_base[n] != 1 || u_drop.new_data_flags[n] - flag_base[n] != 1)
          tb_error($sformatf("pause: container %0d dropped with %0d AIS-P entries and %0d new data flags", n,
                             u_drop.ais_entries[n] - ais_base[n], u_drop.new_data_flags[n] - flag_base[n]));
      end
    check_fill(set, "after the pause");
    check_rx_status("after the pause");
    expect_count(REG_DROP_COUNT, 12'hC1, 0, 0, "pause: radio sync losses");
    tb_note($sformatf("pause of %0d words: radio frame %0d lapped, containers %03x restarted", PAUSE_WORDS, frame, set));
  endtask

  // ================================================================
  // MBIST over SPI
  // ================================================================

  logic [11:0] mbist_zero_counters [8] = '{12'h100, 12'h101, 12'h1BF, 12'h1FF, 12'h200, 12'h2C3, 12'h2FF, 12'h2B7};

  // MBIST after the resets of the workload run, with every container
  // carried, so that AIS-P during DP_RESET replaces live traffic
  task automatic run_mbist();
    logic [31:0] value;
    int polls;
    int frame;
    int place;

    reg_write(REG_IRQ_ENABLE, 32'h20);

    // refused while the datapath runs
    reg_write(REG_MBIST, 32'h1);
    reg_expect(REG_MBIST, 32'h4, 32'h7, "MBIST refused without DP_RESET");
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h20, "no MBIST done when refused");

    // with DP_RESET, the drop bus keeping its frame with AIS-P throughout
    expect_break();
    u_drop.enabled = 0;
    write_control(32'h4);
    wait_us(1.0);
    u_drop.enabled = 1;
    u_modem.expect_idle = 1;
    u_modem.hunt();
    for (int n = 0; n < built_containers; n++)
      u_drop.expect_ais[n] = 1;
    frame = u_drop.frame_count;
    place = u_drop.byte_index;
    reg_write(REG_MBIST, 32'h1);
    polls = 0;
    do begin
      reg_read(REG_MBIST, value);
      polls++;
    end while (value[0] && polls < 400);
    if (value[0] || !value[1])
      tb_error($sformatf("MBIST not done: %08x", value));
    if (value[25:16] != 10'h0)
      tb_error($sformatf("MBIST FAIL bits %03x", value[25:16]));
    tb_note($sformatf("MBIST done after %0d polls: %08x", polls, value));
    reg_expect(REG_IRQ_STATUS, 32'h20, 32'h20, "MBIST done status");
    if (irq !== 1'b1)
      tb_error("irq low with MBIST done enabled");

    // at least one row of AU-3 pointers judged in reset
    if (place >= 3 * ROW_BYTES + 24)
      frame++;
    if (u_drop.frame_count < frame)
      wait_drop_byte(0, 3 * ROW_BYTES, "MBIST");
    wait_drop_byte(3 * ROW_BYTES + 24, FRAME_BYTES, "MBIST");
    u_modem.expect_idle = 0;
    write_control(32'h0);
    for (int n = 0; n < built_containers; n++)
      u_drop.expect_ais[n] = 0;
    if (u_drop.j0_misplaced != 0)
      tb_error("MBIST: drop frame moved");

    // Counters read before the radio link syncs again, which is the first
    // event the datapath could count. The link is back once the modem has
    // checked a whole frame after the reset; the header sequence of the
    // frames after a DP_RESET is judged in the resets and pointer runs.
    foreach (mbist_zero_counters[k])
      reg_expect(mbist_zero_counters[k], 32'h0, 32'hFFFFFFFF, "counter after MBIST");
    u_modem.wait_frames(1);
  endtask

  // ================================================================
  // Main
  // ================================================================

  int trace_add = -1;

  // the bench's CRC against the model's header vectors
  logic [47:0] header_vectors [0:64];

  function automatic void check_header_vectors();
    int count;
    $readmemh("tests/cases/radio_headers.hex", header_vectors);
    count = int'(header_vectors[0]);
    if (count < 1 || count > 64)
      tb_error($sformatf("radio header case: %0d vectors", count));
    for (int k = 1; k <= count && k <= 64; k++)
      if (header_crc(header_vectors[k][47:32], header_vectors[k][31:16]) != header_vectors[k][15:0])
        tb_error($sformatf("radio header case %0d: CRC %04x, the model gives %04x", k,
                           header_crc(header_vectors[k][47:32], header_vectors[k][31:16]), header_vectors[k][15:0]));
  endfunction

  initial begin
    real period;
    $timeformat(-9, 1, " ns", 14);
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "workload")
      watchdog_ns = 9.0e6;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ppm=%f", ppm));
    if ($value$plusargs("period_ns=%f", period)) begin
      if (period > add_period * 0.99 && period < add_period * 1.01)
        add_period = period;
      else if (period > mdm_period * 0.99 && period < mdm_period * 1.01)
        mdm_period = period;
      else
        core_period = period;
    end
    mdm_period = mdm_period * (1.0 + ppm * 1.0e-6);
    bus_period = add_period;
    core_cycle = core_period;
    void'($urandom(seed));
    void'($value$plusargs("verbose=%d", verbose));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("trace_drop=%d", u_drop.trace_container));
    void'($value$plusargs("trace_add=%d", trace_add));
    void'($value$plusargs("trace_radio=%d", u_modem.trace_container));
    tb_note($sformatf("run %s, seed %0d, clocks %.4f %.4f %.6f ns", test_name, seed, core_period, add_period, mdm_period));
    fork
      drive_core_clock();
      drive_add_clock();
      drive_mdm_clock();
    join_none
    check_header_vectors();

    case (test_name)
      "workload": run_workload();
      "pointer":  run_pointer();
      "radio":    run_radio();
      "store":    run_store();
      default:    tb_error($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

  // ADD_STATUS of one container at every add frame, for debugging
  initial begin
    logic [31:0] value;
    #1;
    if (trace_add >= 0)
      forever begin
        u_add.wait_byte(u_add.frame_count + 1, 5 * ROW_BYTES);
        reg_read(REG_ADD_STATUS + 12'(trace_add), value);
        tb_note($sformatf("add frame %0d container %0d: word %04x, ADD_STATUS %08x (state %0d A %0d)", u_add.frame_count,
                          trace_add, u_add.pointer_bytes[trace_add], value, value[1:0], value[25:16]));
      end
  end

  // watchdog on simulated time
  initial begin
    #1.0;
    #(watchdog_ns - 1.0);
    tb_error("watchdog: the run did not finish");
    finish_run();
  end

  task automatic finish_run();
    tb_note($sformatf("add frames %0d, radio frames %0d, drop frames %0d, SPI frames %0d", u_add.frame_count,
                      u_modem.frames_checked, u_drop.frame_count, u_spi.transfers));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

endmodule
