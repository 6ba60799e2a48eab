// ============================================================================
// narmada_tb.sv : chip testbench with stimulus player and verdict
// ============================================================================

module narmada_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int  stimulus_depth  = 262144;
  localparam real smp_nominal     = 40.0;
  localparam real smp_offset      = 3.1;
  localparam real drive_fraction  = 0.25;
  localparam real power_on_reset  = 200.0;
  localparam int  bist_settle     = 400;
  localparam int  drain_cycles    = 20000;
  localparam int  quiet_cycles    = 2000;
  localparam real test_period     = 10.0;
  localparam real scan_input_time = 10.0;
  localparam real clock_pause     = 20.0;

  // ==========================================================================
  // Pins
  // ==========================================================================
  logic        clk        = 0;
  logic        rst_n      = 1;
  logic        tach       = 0;
  logic        test_mode  = 0;
  logic        scan_en    = 0;
  logic        bist_start = 0;
  logic        smp_clk    = 0;
  logic        smp_valid  = 0;
  logic [15:0] smp_data   = '0;
  wire         drv_clk;
  wire         drv_valid;
  wire  [15:0] drv_data;
  wire         sts_lock;
  wire         sts_alarm;
  wire         bist_done;
  wire         bist_fail;

  narmada_chip dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .tach       (tach),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .bist_start (bist_start),
    .smp_clk    (smp_clk),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .drv_clk    (drv_clk),
    .drv_valid  (drv_valid),
    .drv_data   (drv_data),
    .sts_lock   (sts_lock),
    .sts_alarm  (sts_alarm),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // ==========================================================================
  // Checker
  // ==========================================================================
  logic bist_quiet   = 0;
  int   drive_resets = 0;
  int   core_resets  = 0;
  int   clears       = 0;
  int   bist_runs    = 0;
  real  period_ns    = 8.695;
  logic stalled;
  int   expected_words;
  int   received_words;
  int   frames;
  int   checker_errors;
  int   longest_solve;
  int   test_rounds;
  int   test_shift_rounds;
  int   test_shift_moves;

  drive_checker u_checker (
    .clk            (clk),
    .rst_n          (rst_n),
    .drv_clk        (drv_clk),
    .drv_valid      (drv_valid),
    .drv_data       (drv_data),
    .sts_lock       (sts_lock),
    .sts_alarm      (sts_alarm),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_quiet     (bist_quiet),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .drive_resets   (drive_resets),
    .core_resets    (core_resets),
    .clears         (clears),
    .bist_runs      (bist_runs),
    .period_ns      (period_ns),
    .stalled        (stalled),
    .expected_words (expected_words),
    .received_words (received_words),
    .frames         (frames),
    .errors         (checker_errors),
    .longest_solve  (longest_solve),
    .test_rounds       (test_rounds),
    .test_shift_rounds (test_shift_rounds),
    .test_shift_moves  (test_shift_moves)
  );

  // ==========================================================================
  // Run options and clocks
  // ==========================================================================
  string test_name;
  string case_folder;
  string case_names [$];
  real   clock_high;
  real   smp_period = smp_nominal;
  real   smp_high   = 0.0;
  logic  clock_enabled      = 1;
  logic  clock_parked       = 0;
  logic  port_clock_enabled = 1;
  logic  port_clock_parked  = 0;

  task automatic read_options();
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    split_cases();
    clock_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
  endtask

  // A run can play several cases one after the other, named in +test=
  // with + between them, for example +test=errors+tach_clear.
  task automatic split_cases();
    int first;

    first = 0;
    for (int index = 0; index <= test_name.len(); index++)
      if (index == test_name.len() || test_name[index] == "+") begin
        case_names.push_back(test_name.substr(first, index - 1));
        first = index + 1;
      end
  endtask

  // A stopped clock parks low at the end of its period.
  task automatic run_clock();
    forever begin
      if (!clock_enabled) begin
        clock_parked = 1;
        wait (clock_enabled);
        clock_parked = 0;
      end
      #(clock_high * 1ns);
      clk = 1;
      #((period_ns - clock_high) * 1ns);
      clk = 0;
    end
  endtask

  // A stimulus can run the sample port faster for a while, so the half
  // period is read again at every edge. A set high time is taken at the
  // rising edge and the low phase fills the rest of the period.
  initial begin
    real high_now;

    #(smp_offset * 1ns);
    forever begin
      if (!port_clock_enabled) begin
        port_clock_parked = 1;
        wait (port_clock_enabled);
        port_clock_parked = 0;
      end
      high_now = smp_high;
      smp_clk = 1;
      #(((high_now > 0.0) ? high_now : smp_period / 2.0) * 1ns);
      smp_clk = 0;
      #(((high_now > 0.0) ? smp_period - high_now : smp_period / 2.0) * 1ns);
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================
  int  player_errors = 0;
  bit  concluded     = 0;

  task automatic fail(input string message);
    player_errors++;
    $display("ERROR at %0d ns: %s", $rtoi($realtime), message);
  endtask

  task automatic conclude();
    int total;

    if (concluded)
      return;
    concluded = 1;

    if (received_words < expected_words)
      fail($sformatf("received %0d of %0d expected drive words", received_words, expected_words));

    if (test_name == "workload")
      $display("FIGURE solve_cycles %0d", longest_solve);

    // The drive port held a word of a frame when shift began, so it must move
    // on group 3's pulses whether the chains shift or the RTL runs on.
    if (test_rounds > 0)
      $display("test modes: %0d rounds, %0d of them in shift, %0d drive port moves in shift",
               test_rounds, test_shift_rounds, test_shift_moves);
    if (test_shift_rounds > 0 && test_shift_moves == 0)
      fail($sformatf("drive port still through %0d shift rounds", test_shift_rounds));

    total = player_errors + checker_errors;
    $display("run %s: %0d drive words of %0d expected, %0d frames, %0d ns simulated, %0d errors",
             test_name, received_words, expected_words, frames, $rtoi($realtime), total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("run %s failed with %0d errors", test_name, total);
    end
    $finish;
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  logic [31:0] stimulus [0:stimulus_depth-1];
  int          stimulus_words = 0;
  real         time_limit     = 0.0;

  // first event and expected word count of each case after the first
  int          case_first [$];
  int          case_words [$];

  // configuration decode for soft drive resets
  logic        port_previous_valid = 0;
  logic        burst_dropped       = 0;
  logic [3:0]  burst_type          = '0;
  int          burst_index         = 0;
  logic [8:0]  burst_base          = '0;

  // BIST tracking
  logic        bist_done_rose = 0;
  logic        bist_pending   = 0;

  function automatic real stimulus_time();
    real total;
    real period;
    logic [31:0] word;

    total = 0.0;
    period = smp_nominal;
    for (int index = 0; index < stimulus_words; index++) begin
      word = stimulus[index];
      case (word[31:28])
        4'h1: total += period;
        4'h2: total += period * real'(word[23:0]);
        4'h4: total += real'(word[15:0]) + period;
        4'h5: total += real'(word[15:0]);
        4'h6: total += 20000.0 * real'(word[15:0]) + 20000.0;
        4'h8: total += 200000.0;
        4'h9: period = real'(word[15:0]) / 1000.0;
        4'hB: begin
          total += power_on_reset + 2.0 * clock_pause;
          period = smp_nominal;
        end
        4'hC: total += smp_nominal;
        default: total += 0.0;
      endcase
    end
    return total;
  endfunction

  // Each case is read over the end word of the one before it.
  task automatic load_stimulus();
    string       folder;
    string       path;
    int          file;
    int          words;
    logic [31:0] length_word [0:0];

    for (int index = 0; index < stimulus_depth; index++)
      stimulus[index] = 32'hF000_0000;

    words = 0;
    foreach (case_names[number]) begin
      folder = {case_folder, "/", case_names[number]};
      path = {folder, "/stim.hex"};
      file = $fopen(path, "r");
      if (file == 0) begin
        fail($sformatf("cannot open %s", path));
        conclude();
      end
      $fclose(file);

      if (number > 0) begin
        case_first.push_back(stimulus_words);
        case_words.push_back(words);
      end
      $readmemh(path, stimulus, stimulus_words);
      while (stimulus_words < stimulus_depth && stimulus[stimulus_words][31:28] != 4'hF)
        stimulus_words++;
      if (stimulus_words == stimulus_depth)
        fail($sformatf("%s has no end word", path));

      u_checker.load_case(folder);
      $readmemh({folder, "/expect.len"}, length_word);
      words += int'(length_word[0]);
    end

    time_limit = 2.0 * stimulus_time() + 1000000.0;
  endtask

  // Register packets are followed here only to learn when CTRL.clear,
  // rst_core and rst_drv are written, which lets the checker accept the
  // restarted frame sequence and the solve words that return to 0.
  task automatic follow_port(input logic valid, input logic [15:0] data);
    int address;

    if (!valid) begin
      burst_dropped = 0;
    end else if (!port_previous_valid) begin
      burst_type = data[15:12];
      burst_base = data[8:0];
      burst_index = 0;
    end else if (!burst_dropped && burst_type == 4'h4) begin
      address = int'(burst_base) + burst_index;
      if (address == 0 && data[2])
        clears++;
      if (address == 0 && data[4])
        core_resets++;
      if (address == 0 && data[5])
        drive_resets++;
      burst_index++;
    end
    port_previous_valid = valid;
  endtask

  // In the test modes smp_clk is stopped and each word takes one 40 ns round,
  // driven with the scan inputs. smp_data[15:8] stay at their level from the
  // entry, and an idle cycle leaves smp_data as it is.
  logic [7:0] held_high = '0;

  task automatic port_cycle(input logic valid, input logic [15:0] data);
    if (test_mode) begin
      @(posedge drv_clk);
      #(scan_input_time * 1ns);
      if (valid && data[15:8] != held_high)
        fail($sformatf("port word 0x%04h moves smp_data[15:8] from 0x%02h in a test mode", data, held_high));
      smp_valid = valid;
      if (valid)
        smp_data = data;
    end else begin
      @(posedge smp_clk);
      #(smp_period * drive_fraction * 1ns);
      smp_valid = valid;
      smp_data = data;
    end
    follow_port(valid, data);
  endtask

  // Test mode entry
  // rst_n asserts with the clocks running, so that every reset acts as in a
  // pin reset. test_mode and the scan clock period are set with the clocks
  // stopped, and rst_n is released before they start again, because in the
  // test modes every reset follows rst_n directly.
  task automatic enter_test_mode(input logic [7:0] high);
    if (test_mode)
      fail("test mode entered twice");
    smp_valid = 0;
    smp_data = {high, 8'h00};
    held_high = high;
    rst_n = 0;
    if (port_previous_valid)
      burst_dropped = 1;
    port_previous_valid = 0;
    #(power_on_reset * 1ns);

    clock_enabled = 0;
    port_clock_enabled = 0;
    wait (clock_parked && port_clock_parked);
    test_mode = 1;
    scan_en = 0;
    period_ns = test_period;
    clock_high = test_period / 2.0;
    #(clock_pause * 1ns);
    rst_n = 1;
    #(clock_pause * 1ns);
    clock_enabled = 1;
  endtask

  // scan_en moves with the scan inputs, 10 ns after a rising edge of drv_clk
  task automatic move_scan_enable(input logic level);
    if (!test_mode)
      fail("scan_en moved outside the test modes");
    @(posedge drv_clk);
    #(scan_input_time * 1ns);
    scan_en = level;
    smp_valid = 0;
    follow_port(1'b0, smp_data);
  endtask

  task automatic pulse_bist(input int length);
    bist_done_rose = 0;
    bist_pending = 1;
    fork
      begin
        #(real'(bist_settle) * period_ns * 1ns);
        if (bist_pending)
          bist_quiet = 1;
      end
    join_none

    bist_runs++;
    bist_start = 1;
    #(real'(length) * 1ns);
    bist_start = 0;
  endtask

  always @(posedge bist_done) begin
    bist_done_rose = 1;
    bist_pending = 0;
    bist_quiet = 0;
  end

  always @(negedge rst_n) begin
    bist_pending = 0;
    bist_quiet = 0;
  end

  // The drive port is drained ahead of the next case, whose first event is a
  // reset that would cut a frame still in flight.
  task automatic drain(input int words);
    int last_count;
    int quiet;

    quiet = 0;
    last_count = received_words;
    while (received_words < words && quiet < drain_cycles) begin
      repeat (100) @(posedge clk);
      if (received_words == last_count)
        quiet += 100;
      else
        quiet = 0;
      last_count = received_words;
    end
  endtask

  task automatic play();
    logic [31:0] word;
    int          target;
    int          next_case;

    if (stimulus[0][31:28] != 4'h4) begin
      #(power_on_reset * 1ns);
      rst_n = 1;
    end

    next_case = 0;
    for (int index = 0; index < stimulus_words; index++) begin
      if (next_case < case_first.size() && index == case_first[next_case]) begin
        drain(case_words[next_case]);
        repeat (quiet_cycles) @(posedge clk);

        // The reset that opens the next case falls between clock edges.
        // Falling in the time step of a rising edge of clk, it would race
        // a rise of drv_clk on that edge.
        @(negedge clk);
        next_case++;
      end
      word = stimulus[index];
      case (word[31:28])
        4'h1: port_cycle(word[16], word[15:0]);

        4'h2:
          for (int cycle = 0; cycle < int'(word[23:0]); cycle++)
            port_cycle(1'b0, 16'h0000);

        4'h3: tach = word[0];

        // smp_valid and smp_data keep their levels through the reset
        4'h4: begin
          rst_n = 0;
          if (port_previous_valid)
            burst_dropped = 1;
          #(real'(word[15:0]) * 1ns);
          rst_n = 1;
        end

        4'h5: pulse_bist(int'(word[15:0]));

        4'h6: begin
          target = frames + int'(word[15:0]);
          while (frames < target)
            port_cycle(1'b0, 16'h0000);
        end

        4'h7: begin
          if (word[7:0] == 8'd1)
            $display("FIGURE workload_start_ns %0d", $rtoi($realtime));
          else if (word[7:0] == 8'd2)
            $display("FIGURE workload_end_ns %0d", $rtoi($realtime));
          else
            fail($sformatf("marker %0d is not known", word[7:0]));
        end

        4'h8:
          while (!bist_done_rose)
            port_cycle(1'b0, 16'h0000);

        4'h9: begin
          if (word[15:0] == 16'd0)
            fail($sformatf("stimulus word %0d sets a port clock period of zero", index));
          else if (real'(word[15:0]) / 1000.0 <= smp_high)
            fail($sformatf("stimulus word %0d sets a port clock period not above its high time", index));
          else
            smp_period = real'(word[15:0]) / 1000.0;
        end

        4'hA: begin
          if (real'(word[15:0]) / 1000.0 >= smp_period)
            fail($sformatf("stimulus word %0d sets a port clock high time not inside its period", index));
          else
            smp_high = real'(word[15:0]) / 1000.0;
        end

        4'hB: enter_test_mode(word[15:8]);

        4'hC: move_scan_enable(word[0]);

        default: fail($sformatf("stimulus word %0d (0x%08h) is not an event", index, word));
      endcase
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  task automatic watch();
    forever begin
      repeat (1000) @(posedge clk);
      if (stalled) begin
        fail("no drive word for 200,000 core cycles");
        conclude();
      end
      if ($realtime > time_limit) begin
        fail($sformatf("run exceeds its limit of %0d ns", $rtoi(time_limit)));
        conclude();
      end
    end
  endtask

  initial begin
    // rst_n falls at time zero, so the asynchronous resets act at once
    rst_n = 0;
    read_options();
    fork
      run_clock();
    join_none

    load_stimulus();
    fork
      watch();
    join_none
    play();
    drain(expected_words);

    // late words past the expected end count as errors
    repeat (quiet_cycles) @(posedge clk);
    conclude();
  end

endmodule
