// ============================================================================
// drive_checker.sv : drive port comparison, framing and pin checks
// ============================================================================

module drive_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        drv_clk,
  input  logic        drv_valid,
  input  logic [15:0] drv_data,
  input  logic        sts_lock,
  input  logic        sts_alarm,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic        bist_quiet,
  input  logic        test_mode,
  input  logic        scan_en,
  input  var int      drive_resets,
  input  var int      core_resets,
  input  var int      clears,
  input  var int      bist_runs,
  input  var real     period_ns,
  output logic        stalled,
  output int          expected_words,
  output int          received_words,
  output int          frames,
  output int          errors,
  output int          longest_solve,
  output int          test_rounds,
  output int          test_shift_rounds,
  output int          test_shift_moves
);
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Limits
  // ==========================================================================
  localparam int  expect_depth       = 262144;
  localparam int  report_limit       = 12;
  localparam int  stall_cycles       = 200000;
  localparam int  solve_limit        = 4000;
  localparam int  pin_window_cycles  = 8;
  localparam int  sample_words       = 16;
  localparam int  status_words       = 8;
  localparam int  drive_high_cycles  = 2;
  localparam int  drive_low_cycles   = 2;
  localparam int  port_reset_cycles  = 2;
  localparam int  first_rise_cycles  = 8;
  localparam real edge_tolerance     = 0.01;
  localparam bit [11:0] first_sequence = 12'd0;

  typedef enum logic [1:0] {NO_PACKET, SAMPLE_PACKET, STATUS_PACKET} packet_type;
  typedef enum logic [1:0] {ROUND_CAPTURE, ROUND_SHIFT, ROUND_QUIET} round_type;

  // ==========================================================================
  // Expected words
  // ==========================================================================
  logic [31:0] expected [0:expect_depth-1];

  // Every variable starts from its declaration, so that a run from a random
  // start state sees the same bench state at time zero.
  int    expected_count = 0;
  int    received_count = 0;
  int    frame_count    = 0;
  int    error_count    = 0;
  int    solve_maximum  = 0;
  logic  stall_seen     = 0;

  assign expected_words = expected_count;
  assign received_words = received_count;
  assign frames         = frame_count;
  assign errors         = error_count;
  assign longest_solve  = solve_maximum;
  assign stalled        = stall_seen;

  // The testbench loads the cases of a run in order. Each case's words
  // follow those of the case before it, over its padding line.
  task automatic load_case(input string folder);
    string       expect_path;
    string       length_path;
    int          file;
    int          count;
    logic [31:0] length_word [0:0];

    expect_path = {folder, "/expect.hex"};
    length_path = {folder, "/expect.len"};

    file = $fopen(length_path, "r");
    if (file == 0) begin
      report($sformatf("cannot open %s", length_path));
      return;
    end
    $fclose(file);
    $readmemh(length_path, length_word);
    count = int'(length_word[0]);
    if (expected_count + count > expect_depth) begin
      report($sformatf("%s takes the expected words past %0d", length_path, expect_depth));
      return;
    end

    file = $fopen(expect_path, "r");
    if (file == 0) begin
      report($sformatf("cannot open %s", expect_path));
      return;
    end
    $fclose(file);
    $readmemh(expect_path, expected, expected_count);
    expected_count += count;
  endtask

  // ==========================================================================
  // Reporting
  // ==========================================================================
  task automatic report(input string message);
    error_count++;
    if (error_count <= report_limit)
      $display("ERROR at %0d ns: %s", $rtoi($realtime), message);
    if (error_count == report_limit)
      $display("ERROR further errors are counted but not shown");
  endtask

  function automatic string field_name(input packet_type kind, input int offset);
    if (kind == SAMPLE_PACKET) begin
      if (offset == 0)
        return "sample header";
      return $sformatf("speaker %0d", offset - 1);
    end
    if (kind == STATUS_PACKET) begin
      case (offset)
        0: return "status header";
        1: return "status 0 (flags)";
        2: return "status 1 (ready, bank)";
        3: return "status 2 (revolution length)";
        4: return "status 3 (last solve)";
        5: return "status 4 (longest solve)";
        6: return "status 5 (alarms)";
        7: return "status 6 (error counts)";
        8: return "status 7 (revolutions)";
        default: return "status";
      endcase
    end
    return "outside any packet";
  endfunction

  // ==========================================================================
  // Output sampling
  // ==========================================================================
  // Outputs are captured at every falling edge of clk and used at the next
  // rising edge of drv_clk, half a core cycle later. This gives the value the
  // pins hold at the rising edge without racing the registers that launch on
  // it, whatever the duty cycle of drv_clk.
  logic        sampled_valid   = 0;
  logic [15:0] sampled_data    = '0;
  logic [3:0]  sampled_pins    = '0;
  logic        sampled_reset_n = 0;
  int          released_cycles = 0;
  logic        settled         = 0;
  logic        unknown_seen    = 0;

  always @(negedge clk) begin
    sampled_valid = drv_valid;
    sampled_data = drv_data;
    sampled_pins = {bist_fail, bist_done, sts_alarm, sts_lock};
    sampled_reset_n = rst_n;
  end

  // ==========================================================================
  // Framing state
  // ==========================================================================
  packet_type  packet              = NO_PACKET;
  int          offset              = 0;
  int          packet_length       = 0;
  logic        previous_valid      = 0;
  logic        want_status         = 0;
  logic        restart             = 1;
  logic        drive_reset_pending = 0;
  int          drive_resets_seen   = 0;
  logic [11:0] frame_sequence      = '0;
  logic [11:0] last_sequence       = '0;
  logic        previous_unlocked   = 1;
  logic        previous_muted      = 0;
  logic [7:0]  previous_bank       = '0;
  int          bist_runs_seen      = 0;
  logic [15:0] last_solve          = '0;
  realtime     header_time         = 0;
  logic [15:0] sample_buffer [0:sample_words-1];
  logic [15:0] status_buffer [0:status_words-1];

  // solve word history
  logic [15:0] solve_length        = '0;
  logic [15:0] solve_longest       = '0;
  logic [15:0] revolutions         = '0;
  logic        solve_end_allowed   = 0;
  logic        core_reset_pending  = 0;
  logic        clear_pending       = 0;
  int          core_resets_seen    = 0;
  int          clears_seen         = 0;

  // status pin history
  logic [3:0]  pin_value           = '0;
  logic [3:0]  pin_before          = '0;
  realtime     pin_change [0:3]    = '{default: 0};

  // ==========================================================================
  // Drive port word handling
  // ==========================================================================
  task automatic compare_word(input logic [15:0] word);
    logic [15:0] mask;
    logic [15:0] value;

    if (received_count >= expected_count) begin
      if (received_count == expected_count)
        report($sformatf("word %0d frame %0d %s: 0x%04h arrived after the last expected word",
                         received_count, frame_sequence, field_name(packet, offset), word));
      return;
    end

    mask = expected[received_count][31:16] & (test_mode ? 16'hFF00 : 16'hFFFF);
    value = expected[received_count][15:0];
    if ((word & mask) !== (value & mask))
      report($sformatf("word %0d frame %0d %s: got 0x%04h, expected 0x%04h under mask 0x%04h",
                       received_count, frame_sequence, field_name(packet, offset), word, value, mask));
  endtask

  // drv_data[7:0] carry the scan outputs in the test modes, so only the top
  // four bits of a sequence number are seen there.
  function automatic logic same_sequence(input logic [11:0] first, input logic [11:0] second);
    return ((first ^ second) & (test_mode ? 12'hF00 : 12'hFFF)) == 12'h000;
  endfunction

  task automatic start_packet(input logic [15:0] word);
    logic [3:0]  kind;
    logic [11:0] sequence_number;

    kind = word[15:12];
    sequence_number = word[11:0];

    if (kind == 4'h1) begin
      packet = SAMPLE_PACKET;
      packet_length = sample_words;
      if (want_status && !drive_reset_pending)
        report($sformatf("sample header 0x%04h where the status header of frame %0d was due",
                         word, frame_sequence));
      if (restart) begin
        if (!same_sequence(sequence_number, first_sequence))
          report($sformatf("first frame after reset has sequence %0d, not %0d",
                           sequence_number, first_sequence));
      end else if (drive_reset_pending && same_sequence(sequence_number, first_sequence)) begin
        drive_reset_pending = 0;
      end else if (!same_sequence(sequence_number, last_sequence + 12'd1)) begin
        report($sformatf("sample header sequence %0d follows %0d", sequence_number, last_sequence));
      end
      restart = 0;
      frame_sequence = sequence_number;
      last_sequence = sequence_number;
      want_status = 1;
      header_time = $realtime;
    end else if (kind == 4'h2) begin
      packet = STATUS_PACKET;
      packet_length = status_words;
      if (!want_status)
        report($sformatf("status header 0x%04h without a sample frame before it", word));
      else if (!same_sequence(sequence_number, frame_sequence))
        report($sformatf("status header sequence %0d in frame %0d", sequence_number, frame_sequence));
      want_status = 0;
    end else begin
      packet = NO_PACKET;
      packet_length = 0;
      report($sformatf("word 0x%04h has no packet type of the drive port", word));
    end
  endtask

  task automatic check_pin(input int index, input logic bit_value, input string name);
    logic recent;

    recent = pin_change[index] >= header_time - pin_window_cycles * 4.0 * period_ns;
    if (pin_value[index] === bit_value)
      return;
    if (recent && pin_before[index] === bit_value)
      return;
    report($sformatf("frame %0d: pin %s is %0b but status 0 gives %0b",
                     frame_sequence, name, pin_value[index], bit_value));
  endtask

  // Word 3 is taken when a solve ends, and solves start only at mark frames,
  // so it changes at most once for each revolution counted in word 7. The
  // port shows a CTRL write some cycles before it acts, so a return to 0 is
  // accepted from the write until a packet shows it.
  task automatic check_solve_words();
    logic [15:0] length;
    logic [15:0] longest;

    length = status_buffer[3];
    longest = status_buffer[4];

    if (core_resets != core_resets_seen) begin
      core_resets_seen = core_resets;
      core_reset_pending = 1;
    end
    if (clears != clears_seen) begin
      clears_seen = clears;
      clear_pending = 1;
    end

    if (status_buffer[7] != revolutions)
      solve_end_allowed = 1;
    revolutions = status_buffer[7];

    if (length != solve_length && !(core_reset_pending && length == 16'd0)) begin
      if (solve_end_allowed)
        solve_end_allowed = 0;
      else
        report($sformatf("frame %0d: status 3 (last solve) moved from %0d to %0d with no revolution counted since its last change",
                         frame_sequence, solve_length, length));
    end

    if (longest > solve_longest && longest != length) begin
      report($sformatf("frame %0d: status 4 (longest solve) rose from %0d to %0d, not to the last solve %0d",
                       frame_sequence, solve_longest, longest, length));
    end else if (longest < solve_longest) begin
      if ((core_reset_pending || clear_pending) && (longest == 16'd0 || longest == length))
        clear_pending = 0;
      else
        report($sformatf("frame %0d: status 4 (longest solve) fell from %0d to %0d without a reset or clear",
                         frame_sequence, solve_longest, longest));
    end

    if (longest == 16'd0) begin
      clear_pending = 0;
      if (length == 16'd0)
        core_reset_pending = 0;
    end
    solve_length = length;
    solve_longest = longest;
  endtask

  task automatic finish_status_packet();
    logic unlocked;
    logic muted;
    logic any_sample;

    // the pin bits of status word 0 are hidden in the test modes
    if (!test_mode) begin
      check_pin(0, status_buffer[0][0], "sts_lock");
      check_pin(1, status_buffer[0][1], "sts_alarm");
      check_pin(2, status_buffer[0][2], "bist_done");
      check_pin(3, status_buffer[0][3], "bist_fail");
    end

    // The solve length is a throughput figure, which the sign-off goal on
    // FIGURE solve_cycles judges. A solve over the limit is noted when it
    // first appears and does not fail the run, so that the run still gives
    // its figures.
    if (status_buffer[3] != last_solve && int'(status_buffer[3]) > solve_limit)
      $display("NOTE frame %0d: last solve took %0d cycles, over %0d", frame_sequence, status_buffer[3], solve_limit);
    if (int'(status_buffer[4]) > solve_maximum && int'(status_buffer[4]) > solve_limit)
      $display("NOTE frame %0d: longest solve is %0d cycles, over %0d", frame_sequence, status_buffer[4], solve_limit);
    last_solve = status_buffer[3];
    if (int'(status_buffer[4]) > solve_maximum)
      solve_maximum = int'(status_buffer[4]);

    // the low bytes carry the scan outputs in the test modes
    if (!test_mode)
      check_solve_words();

    // Outputs are zero without lock. The status is sampled at the hand-off,
    // so the check waits for two unlocked frames in a row to stay clear of a
    // mark that lands between synthesis and hand-off.
    unlocked = !status_buffer[0][0];
    any_sample = 0;
    for (int index = 0; index < sample_words; index++)
      any_sample |= |sample_buffer[index];
    if (unlocked && previous_unlocked && any_sample)
      report($sformatf("frame %0d: nonzero samples while the tracker is not locked", frame_sequence));

    // The tach alarm (status 5, bit 3) mutes the outputs and holds off every
    // solve, which the same two-frame rule covers. Once lock is back, a solve
    // that ran when the alarm was raised has swapped, so the bank mask only
    // moves if a new solve starts, or a BIST run clears it.
    muted = status_buffer[5][3];
    if (muted && previous_muted && any_sample)
      report($sformatf("frame %0d: nonzero samples while the tach alarm is set", frame_sequence));
    if (muted && previous_muted && !unlocked && !previous_unlocked &&
        status_buffer[1][15:8] != previous_bank && bist_runs == bist_runs_seen)
      report($sformatf("frame %0d: bank mask 0x%02h follows 0x%02h while the tach alarm holds off solves",
                       frame_sequence, status_buffer[1][15:8], previous_bank));
    previous_unlocked = unlocked;
    previous_muted = muted;
    previous_bank = status_buffer[1][15:8];
    bist_runs_seen = bist_runs;

    // a frame counts once its status packet is complete
    frame_count++;
  endtask

  task automatic drive_word(input logic [15:0] word);
    if (bist_quiet)
      report($sformatf("drv_valid high with word 0x%04h while the memory BIST runs", word));

    if (packet != NO_PACKET && offset == packet_length + 1)
      packet = NO_PACKET;

    if (packet == NO_PACKET) begin
      if (previous_valid)
        report($sformatf("word 0x%04h follows a packet without an idle cycle", word));
      start_packet(word);
      offset = 0;
    end else begin
      offset++;
      if (packet == SAMPLE_PACKET)
        sample_buffer[offset-1] = word;
      else
        status_buffer[offset-1] = word;
    end

    compare_word(word);
    received_count++;

    if (packet != NO_PACKET && offset == packet_length) begin
      if (packet == STATUS_PACKET)
        finish_status_packet();
      offset = packet_length + 1;
    end
  endtask

  task automatic drive_idle();
    if (packet != NO_PACKET && offset < packet_length) begin
      if (!drive_reset_pending)
        report($sformatf("frame %0d: %s cut after %0d of %0d words", frame_sequence,
                         packet == SAMPLE_PACKET ? "sample frame" : "status packet", offset, packet_length));
      want_status = 0;
    end
    packet = NO_PACKET;
  endtask

  task automatic drive_reset();
    packet = NO_PACKET;
    want_status = 0;
    restart = 1;
    drive_reset_pending = 0;
    previous_unlocked = 1;
    previous_muted = 0;
    solve_length = '0;
    solve_longest = '0;
    revolutions = '0;
    solve_end_allowed = 0;
    core_reset_pending = 0;
    clear_pending = 0;
    core_resets_seen = core_resets;
    clears_seen = clears;
  endtask

  // ==========================================================================
  // Test mode rounds
  // ==========================================================================
  // In the test modes the drive domain runs on stagger group 3. Each 40 ns
  // round starts at a rising edge of drv_clk, with group 0. Group 3 pulses
  // 30 ns into a shift round and at its start in capture. scan_en is taken
  // at the edge of group 2, and a change gives one round without pulses
  // before the new mode starts.
  round_type round_kind     = ROUND_CAPTURE;
  round_type previous_round = ROUND_CAPTURE;
  logic      shift_setting  = 0;
  logic      change_due     = 0;
  logic      unjudged       = 0;
  int        rounds         = 0;
  int        shift_rounds   = 0;
  int        shift_moves    = 0;

  assign test_rounds       = rounds;
  assign test_shift_rounds = shift_rounds;
  assign test_shift_moves  = shift_moves;

  always @(negedge rst_n) begin
    round_kind = ROUND_CAPTURE;
    previous_round = ROUND_CAPTURE;
    shift_setting = 0;
    change_due = 0;
    unjudged = 0;
  end

  function automatic real group_edge(input round_type kind);
    return (kind == ROUND_SHIFT) ? 3.0 * period_ns : 0.0;
  endfunction

  task automatic next_round();
    previous_round = round_kind;
    if (change_due)
      round_kind = ROUND_QUIET;
    else
      round_kind = shift_setting ? ROUND_SHIFT : ROUND_CAPTURE;
    change_due = 0;
    rounds++;
    if (round_kind == ROUND_SHIFT)
      shift_rounds++;

    // A layout netlist shifts its chains here, while the RTL runs on, so the
    // words from the first shift round to the next reset are not judged.
    if (round_kind == ROUND_SHIFT && !unjudged) begin
      unjudged = 1;
      expected_count = received_count;
    end
  endtask

  // ==========================================================================
  // Drive port monitor
  // ==========================================================================
  int          idle_cycles = 0;
  logic [15:0] last_word   = '0;

  // drv_clk may stop while rst_n is low
  always @(negedge rst_n)
    drive_reset();

  always @(posedge drv_clk) begin
    logic [15:0] word;

    if (test_mode === 1'b1 && rst_n === 1'b1)
      next_round();

    if (pin_value !== sampled_pins) begin
      for (int index = 0; index < 4; index++)
        if (pin_value[index] !== sampled_pins[index]) begin
          pin_before[index] = pin_value[index];
          pin_change[index] = $realtime;
        end
      pin_value = sampled_pins;
    end

    if (drive_resets != drive_resets_seen) begin
      drive_resets_seen = drive_resets;
      drive_reset_pending = 1;
    end

    word = (test_mode === 1'b1) ? {sampled_data[15:8], 8'h00} : sampled_data;
    if (sampled_reset_n !== 1'b1) begin
      if (sampled_valid === 1'b1 && settled)
        report("drv_valid high while rst_n is low");
      drive_reset();
    end else if (unjudged) begin
      if (previous_round == ROUND_SHIFT && {sampled_valid, word[15:8]} !== {previous_valid, last_word[15:8]})
        shift_moves++;
      idle_cycles = 0;
    end else if (sampled_valid === 1'b1) begin
      drive_word(word);
      idle_cycles = 0;
    end else begin
      drive_idle();
    end
    previous_valid = sampled_valid === 1'b1;
    last_word = word;
  end

  // ==========================================================================
  // Reset assertion
  // ==========================================================================
  // rst_n asserts every reset asynchronously, so drv_valid and drv_clk are
  // low 1 ns after it falls, ahead of any clock edge. The check at 1 ns
  // covers the fall at time zero, which no event control may see.
  task automatic check_reset_outputs();
    if (rst_n === 1'b0 && drv_valid !== 1'b0)
      report($sformatf("drv_valid %b 1 ns after rst_n fell", drv_valid));
    if (rst_n === 1'b0 && drv_clk !== 1'b0)
      report($sformatf("drv_clk %b 1 ns after rst_n fell", drv_clk));
  endtask

  initial begin
    #1ns;
    check_reset_outputs();
  end

  always @(negedge rst_n) begin
    #1ns;
    check_reset_outputs();
  end

  // ==========================================================================
  // Stall watchdog
  // ==========================================================================
  always @(posedge clk) begin
    idle_cycles++;
    if (idle_cycles == stall_cycles)
      stall_seen = 1;
  end

  // ==========================================================================
  // Drive clock period
  // ==========================================================================
  realtime last_rise  = 0;
  logic    rise_valid = 0;

  always @(negedge rst_n)
    rise_valid = 0;

  always @(posedge drv_clk) begin
    if (rst_n !== 1'b1) begin
      rise_valid = 0;
    end else begin
      if (rise_valid && ($realtime - last_rise > 4.0 * period_ns + edge_tolerance ||
                         $realtime - last_rise < 4.0 * period_ns - edge_tolerance))
        report($sformatf("drv_clk period %0.3f ns, not 4 x %0.3f ns", $realtime - last_rise, period_ns));
      last_rise = $realtime;
      rise_valid = 1;
    end
  end

  // ==========================================================================
  // Drive clock waveform
  // ==========================================================================
  realtime clock_rise     = 0;
  realtime drive_rise     = 0;
  realtime drive_fall     = 0;
  realtime release_time   = 0;
  realtime launch_time    = 0;
  logic    high_valid     = 0;
  logic    low_valid      = 0;
  logic    first_rise_due = 0;
  logic    rise_pending   = 0;
  logic    launch_pending = 0;

  function automatic logic off_time(input realtime length, input real nominal);
    return length > nominal + edge_tolerance || length < nominal - edge_tolerance;
  endfunction

  always @(negedge rst_n) begin
    high_valid = 0;
    low_valid = 0;
    first_rise_due = 0;
  end

  always @(posedge rst_n) begin
    release_time = $realtime;
    first_rise_due = 1;
  end

  // high and low phases outside reset, which also catches any glitch
  always @(posedge drv_clk) begin
    if (rst_n !== 1'b1) begin
      if ($realtime > 0)
        report("drv_clk rose while rst_n is low");
    end else begin
      if (low_valid && off_time($realtime - drive_fall, drive_low_cycles * period_ns))
        report($sformatf("drv_clk low for %0.3f ns, not %0d x %0.3f ns",
                         $realtime - drive_fall, drive_low_cycles, period_ns));
      if (first_rise_due && $realtime - release_time < port_reset_cycles * period_ns - edge_tolerance)
        report($sformatf("drv_clk rose %0.3f ns after rst_n, before the port reset ended",
                         $realtime - release_time));
      first_rise_due = 0;
      high_valid = 1;
      rise_pending = 1;
    end
    drive_rise = $realtime;
  end

  always @(negedge drv_clk) begin
    if (rst_n === 1'b1) begin
      if (high_valid && off_time($realtime - drive_rise, drive_high_cycles * period_ns))
        report($sformatf("drv_clk high for %0.3f ns, not %0d x %0.3f ns",
                         $realtime - drive_rise, drive_high_cycles, period_ns));
      low_valid = 1;
    end
    high_valid = 0;
    drive_fall = $realtime;
  end

  always @(posedge clk) begin
    clock_rise = $realtime;
    if (first_rise_due && rst_n === 1'b1 &&
        $realtime - release_time > first_rise_cycles * period_ns + edge_tolerance) begin
      report($sformatf("no drv_clk rise within %0d core cycles after rst_n rose", first_rise_cycles));
      first_rise_due = 0;
    end
  end

  // drive port launch, without the scan outputs in the test modes
  always @(drv_valid or drv_data[15:8] or sts_lock or sts_alarm or bist_done or bist_fail) begin
    if (rst_n === 1'b1 && settled) begin
      launch_time = $realtime;
      launch_pending = 1;
    end
  end

  always @(drv_data[7:0]) begin
    if (rst_n === 1'b1 && settled && test_mode !== 1'b1) begin
      launch_time = $realtime;
      launch_pending = 1;
    end
  end

  // The edges are compared at the next falling edge of clk, when every event
  // of the rising edge has been seen in whatever order. A soft drive reset
  // clears the port on any core edge, so a change to all zeros is accepted
  // while one is pending.
  always @(negedge clk) begin
    if (rise_pending && off_time(drive_rise - clock_rise, 0.0))
      report($sformatf("drv_clk rose at %0.3f ns, off the rising edge of clk at %0.3f ns",
                       drive_rise, clock_rise));
    rise_pending = 0;

    if (launch_pending && test_mode === 1'b1) begin
      if (round_kind == ROUND_QUIET)
        report($sformatf("drive port changed at %0.3f ns in a round without group pulses", launch_time));
      else if (off_time(launch_time - drive_rise, group_edge(round_kind)))
        report($sformatf("drive port changed at %0.3f ns, not at the group 3 edge %0.3f ns after drv_clk rose at %0.3f ns",
                         launch_time, group_edge(round_kind), drive_rise));
    end else if (launch_pending && off_time(launch_time - drive_rise, 0.0) &&
        !((drive_reset_pending || drive_resets != drive_resets_seen) &&
          {drv_valid, drv_data, sts_lock, sts_alarm, bist_done, bist_fail} === '0))
      report($sformatf("drive port changed at %0.3f ns, off the rising edge of drv_clk at %0.3f ns",
                       launch_time, drive_rise));
    launch_pending = 0;
  end

  // scan_en is read half a core cycle after the edge of group 2
  always @(negedge clk) begin
    if (test_mode === 1'b1 && rst_n === 1'b1 && !off_time($realtime - drive_rise, 2.5 * period_ns)) begin
      if (scan_en !== shift_setting) begin
        shift_setting = scan_en;
        change_due = 1;
      end
    end
  end

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================
  // Outputs are judged only from 16 core cycles after the first release of
  // rst_n, because a run from a random start state holds arbitrary values
  // until the reset has reached every register.
  always @(negedge clk) begin
    if (!settled) begin
      if (rst_n === 1'b1)
        released_cycles++;
      settled = released_cycles >= 16;
    end else if (!unknown_seen) begin
      if ($isunknown({drv_clk, drv_valid, drv_data, sts_lock, sts_alarm, bist_done, bist_fail})) begin
        report($sformatf("unknown output: drv_clk %b drv_valid %b drv_data %b sts_lock %b sts_alarm %b bist_done %b bist_fail %b",
                         drv_clk, drv_valid, drv_data, sts_lock, sts_alarm, bist_done, bist_fail));
        unknown_seen = 1;
      end
    end
  end

endmodule
