// ----------------------------------------------------------------
// drop_bus_mon.sv  STM-4 drop bus monitor and AU-3 interpreter
// ----------------------------------------------------------------

`timescale 1ns/1ps

module drop_bus_mon
  import srm_tb_pkg::*;
(
  input logic       drop_clk,
  input logic [7:0] drop_data,
  input logic       drop_j0
);

  localparam int STATE_NONE  = 0;
  localparam int STATE_AIS   = 1;
  localparam int STATE_VALID = 2;

  // ================================================================
  // Controls, set by the test
  // ================================================================

  bit     enabled = 0;
  bit     in_reset = 0;
  int     trace_container = -1;
  bit     expect_ais [CONTAINERS];

  // ================================================================
  // State and statistics
  // ================================================================

  bit     framed = 0;
  int     byte_index = 0;
  int     frame_count = 0;
  longint frame_bytes_total [$];
  realtime frame_times [$];

  int     state [CONTAINERS];
  int     accepted [CONTAINERS];
  int     adjust [CONTAINERS];
  bit     ais_frame [CONTAINERS];
  bit     ndf_previous [CONTAINERS];
  int     last_adjust_frame [CONTAINERS];
  logic [7:0] h1 [CONTAINERS];
  int     increments [CONTAINERS];
  int     decrements [CONTAINERS];
  int     new_data_flags [CONTAINERS];
  int     ais_entries [CONTAINERS];
  int     j0_misplaced = 0;

  // a container stopped in mid-frame sends 0xFF to the end of its pointer
  // frame (interface 9.3): 0xFF data bytes wait here until a later byte or
  // the next pointer word shows whether they were data or the stop
  bit     stopping [CONTAINERS];
  int     ff_count [CONTAINERS];
  int     ff_j1_at [CONTAINERS];
  int     ff_place [CONTAINERS];
  int     mid_frame_stops = 0;

  // how each stop ended at the next pointer word, and by how much the
  // store's refill came ahead of the generator's decision
  int     stops_to_ais [CONTAINERS];
  int     stops_to_pointer [CONTAINERS];
  int     stops_either = 0;
  realtime stop_margin [CONTAINERS];

  // The generator takes a refill at its setup engine, which starts 180
  // byte positions ahead of the first H1 of row 3 and gives each container
  // 14 core cycles. The drop FIFO and the receive path put the store's
  // refill up to REFILL_WINDOW nearer that point than the pins show it, so
  // either outcome is accepted inside the window.
  localparam int      ENGINE_LEAD   = 180;
  localparam realtime REFILL_WINDOW = 500.0;

  function automatic void clear_statistics();
    for (int n = 0; n < CONTAINERS; n++) begin
      increments[n] = 0;
      decrements[n] = 0;
      new_data_flags[n] = 0;
      ais_entries[n] = 0;
    end
  endfunction

  // loses frame and pointers, as after a reset of the chip
  function automatic void lose_frame();
    framed = 0;
    for (int n = 0; n < CONTAINERS; n++) begin
      if (state[n] == STATE_VALID)
        report::hit(DROP, n, "drop bus reset");
      state[n] = STATE_NONE;
      ais_frame[n] = 0;
      ndf_previous[n] = 0;
    end
  endfunction

  initial begin
    for (int n = 0; n < CONTAINERS; n++) begin
      state[n] = STATE_NONE;
      accepted[n] = 0;
      adjust[n] = 0;
      ais_frame[n] = 0;
      ndf_previous[n] = 0;
      last_adjust_frame[n] = -100;
      expect_ais[n] = 0;
      stopping[n] = 0;
      ff_count[n] = 0;
      ff_j1_at[n] = -1;
      stops_to_ais[n] = 0;
      stops_to_pointer[n] = 0;
      stop_margin[n] = 0.0;
    end
    clear_statistics();
  end

  // ================================================================
  // Pointer of one AU-3, at its H2 byte
  // ================================================================

  function automatic void take_pointer(int n, logic [15:0] word);
    logic [3:0] flag;
    logic [9:0] value;
    flag = word[15:12];
    value = word[9:0];

    // waiting 0xFF bytes ahead of AIS-P or a new data flag were the stop
    if (ff_count[n] > 0) begin
      if (word == 16'hFFFF || flag == 4'b1001) begin
        stopping[n] = 1;
        mid_frame_stops++;
        report::hit(DROP, n, "stopped in mid-frame");
        ff_count[n] = 0;
        ff_j1_at[n] = -1;
      end else
        flush_ff(n);
    end

    // A stop in the last pointer frame leads to AIS-P here, unless the
    // restarted container's store refilled before the generator's decision,
    // when the new pointer comes with N = 1001 at once (interface 9.3). A
    // container that is dropped or has pointer 1023 has no refill.
    if (stopping[n]) begin
      realtime decision;
      decision = $realtime - (byte_index - 3 * ROW_BYTES + ENGINE_LEAD) * bus_period + (14 * n + 1) * core_cycle;
      stop_margin[n] = refill_ready_at[n] < 0.0 ? -1.0e9 : decision - refill_ready_at[n];
      if (stop_margin[n] >= 0.0 && stop_margin[n] <= REFILL_WINDOW)
        stops_either++;
      if (word == 16'hFFFF && stop_margin[n] <= REFILL_WINDOW)
        stops_to_ais[n]++;
      else if (flag == 4'b1001 && stop_margin[n] >= 0.0) begin
        stops_to_pointer[n]++;
        ndf_previous[n] = 0;
      end else
        report::drop(enabled, frame_count, byte_index,
                     $sformatf("container %0d stopped in mid-frame, then pointer word %04x, where its store %s", n, word,
                               stop_margin[n] < -1.0e8 ? "had no refill under way"
                               : $sformatf("refilled %.3f us ahead of the decision", stop_margin[n] / 1000.0)));
    end
    stopping[n] = 0;
    adjust[n] = 0;
    if (n == trace_container)
      report::note($sformatf("drop frame %0d container %0d pointer word %04x", frame_count, n, word));

    if (word == 16'hFFFF) begin
      if (!ais_frame[n])
        ais_entries[n]++;
      if (state[n] == STATE_VALID)
        report::hit(DROP, n, "AIS-P");
      state[n] = STATE_AIS;
      ais_frame[n] = 1;
      ndf_previous[n] = 0;
      return;
    end
    ais_frame[n] = 0;
    if (expect_ais[n])
      report::drop(enabled, frame_count, byte_index, $sformatf("container %0d not sent as AIS-P", n));
    if (word[11:10] != 2'b10)
      report::drop(enabled, frame_count, byte_index, $sformatf("container %0d SS bits %b", n, word[11:10]));

    if (flag == 4'b1001) begin
      if (value > OFFSETS - 1)
        report::drop(enabled, frame_count, byte_index, $sformatf("container %0d NDF pointer %0d out of range", n, value));
      if (ndf_previous[n])
        report::drop(enabled, frame_count, byte_index, $sformatf("container %0d NDF in two frames running", n));
      if (state[n] == STATE_VALID)
        report::hit(DROP, n, "new data flag");
      else
        report::hit(DROP, n, "restart");
      new_data_flags[n]++;
      accepted[n] = value;
      state[n] = STATE_VALID;
      ndf_previous[n] = 1;
      return;
    end
    ndf_previous[n] = 0;
    if (flag != 4'b0110) begin
      report::drop(enabled, frame_count, byte_index, $sformatf("container %0d N bits %b", n, flag));
      return;
    end
    if (state[n] != STATE_VALID) begin
      if (state[n] == STATE_AIS)
        report::drop(enabled, frame_count, byte_index,
                     $sformatf("container %0d pointer %0d after AIS-P without a new data flag", n, value));
      return;
    end
    if (value == accepted[n])
      return;
    if (value == (10'(accepted[n]) ^ I_MASK) || value == (10'(accepted[n]) ^ D_MASK)) begin
      if (frame_count - last_adjust_frame[n] < 4)
        report::drop(enabled, frame_count, byte_index,
                     $sformatf("container %0d adjusted %0d frames after the last", n, frame_count - last_adjust_frame[n]));
      last_adjust_frame[n] = frame_count;
      if (value == (10'(accepted[n]) ^ I_MASK)) begin
        adjust[n] = 1;
        increments[n]++;
        accepted[n] = (accepted[n] + 1) % OFFSETS;
      end else begin
        adjust[n] = 2;
        decrements[n]++;
        accepted[n] = (accepted[n] + OFFSETS - 1) % OFFSETS;
      end
      return;
    end
    report::drop(enabled, frame_count, byte_index,
                 $sformatf("container %0d pointer moved from %0d to %0d without a new data flag", n, accepted[n], value));
    report::hit(DROP, n, "pointer moved");
    accepted[n] = value;
  endfunction

  // the waiting 0xFF bytes were data after all
  function automatic void flush_ff(int n);
    for (int i = 0; i < ff_count[n]; i++)
      checker_byte(DROP, n, 8'hFF, i == ff_j1_at[n], (ff_place[n] + i) % VC3_BYTES);
    ff_count[n] = 0;
    ff_j1_at[n] = -1;
  endfunction

  function automatic void payload_byte(int n, int offset, logic [7:0] data);
    int position;
    if (ais_frame[n]) begin
      if (data != 8'hFF)
        report::drop(enabled, frame_count, byte_index, $sformatf("container %0d AIS-P byte %02x", n, data));
      return;
    end
    if (state[n] != STATE_VALID)
      return;
    if (offset == 0 && adjust[n] == 1)
      return;
    if (stopping[n]) begin
      if (data != 8'hFF)
        report::drop(enabled, frame_count, byte_index,
                     $sformatf("container %0d stopped in mid-frame, then byte %02x", n, data));
      return;
    end
    position = (offset - accepted[n] + 2 * OFFSETS) % OFFSETS;
    if (data == 8'hFF) begin
      if (position % 87 == 29 || position % 87 == 58) begin
        stopping[n] = 1;
        mid_frame_stops++;
        ff_count[n] = 0;
        ff_j1_at[n] = -1;
        report::hit(DROP, n, "stopped in mid-frame");
      end else begin
        if (ff_count[n] == 0)
          ff_place[n] = vc3_place(position);
        if (position == 0)
          ff_j1_at[n] = ff_count[n];
        ff_count[n]++;
      end
      return;
    end
    flush_ff(n);
    if (position % 87 == 29 || position % 87 == 58) begin
      if (data != 8'h00)
        report::drop(enabled, frame_count, byte_index, $sformatf("container %0d fixed stuff %02x", n, data));
      return;
    end
    checker_byte(DROP, n, data, position == 0, vc3_place(position));
  endfunction

  // ================================================================
  // Bytes
  // ================================================================

  // while not enabled the frame position is kept and nothing is judged
  always @(negedge drop_clk) begin
    if (in_reset) begin
      if (enabled && (drop_data != 8'hFF || drop_j0 != 1'b0))
        report::error($sformatf("drop bus %02x j0 %b in reset", drop_data, drop_j0));
    end else if (enabled || framed)
      monitor_byte(drop_data, drop_j0);
  end

  function automatic void monitor_byte(logic [7:0] data, logic j0);
    int row;
    int column;
    int sts;
    int sts_column;
    int n;

    if (j0) begin
      if (framed && byte_index != 24 && enabled) begin
        j0_misplaced++;
        report::drop(enabled, frame_count, byte_index, "J0 off its place");
      end
      if (!framed)
        for (int k = 0; k < CONTAINERS; k++)
          state[k] = STATE_NONE;
      framed = 1;
      byte_index = 24;
    end
    if (!framed)
      return;
    if (byte_index == 24 && !j0) begin
      report::drop(enabled, frame_count, byte_index, "J0 missing");
      lose_frame();
      return;
    end
    if (!enabled) begin
      for (int k = 0; k < CONTAINERS; k++)
        if (checker_locked[DROP][k])
          report::hit(DROP, k, "drop monitor paused");
    end

    row = byte_index / ROW_BYTES;
    column = byte_index % ROW_BYTES;
    sts = column % 4;
    sts_column = column / 4;

    if (sts_column < 9) begin
      if (row == 3) begin
        n = 3 * sts + sts_column % 3;
        case (sts_column / 3)
          0: h1[n] = data;
          1: take_pointer(n, {h1[n], data});
          default: begin
            if (ais_frame[n]) begin
              if (data != 8'hFF)
                report::drop(enabled, frame_count, byte_index, $sformatf("container %0d AIS-P H3 %02x", n, data));
            end else if (state[n] == STATE_VALID && adjust[n] == 2)
              payload_byte(n, -1, data);
            else if (data != 8'h00)
              report::drop(enabled, frame_count, byte_index,
                           $sformatf("container %0d H3 %02x without a decrement", n, data));
          end
        endcase
      end else begin
        logic [7:0] expected;
        expected = 8'h00;
        if (row == 0 && column < 12)
          expected = 8'hF6;
        else if (row == 0 && column < 24)
          expected = 8'h28;
        else if (row == 0 && column == 24)
          expected = 8'h01;
        if (data != expected)
          report::drop(enabled, frame_count, byte_index, $sformatf("section overhead %02x, expected %02x", data, expected));
      end
    end else begin
      n = 3 * sts + (sts_column - 9) % 3;
      payload_byte(n, ((row + 6) % 9) * 87 + (sts_column - 9) / 3, data);
    end

    byte_index++;
    if (byte_index == FRAME_BYTES) begin
      byte_index = 0;
      frame_count++;
      frame_bytes_total.push_back(checker_total(DROP));
      frame_times.push_back($realtime);
    end
  endfunction

endmodule
