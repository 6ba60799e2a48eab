// ============================================================================
// scan_tb.sv : scan shift bench of the chip netlist
// ============================================================================

module scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int  chains         = 8;
  localparam real clk_period     = 10.0;
  localparam real reset_length   = 200.0;
  localparam int  settle_rounds  = 6;
  localparam int  load_margin    = 8;
  localparam int  printed_errors = 10;
  localparam real clock_start    = 50.0;
  localparam real reset_settle   = 20.0;
  localparam real scan_en_offset = 10.0;

  // ==========================================================================
  // Pins
  // ==========================================================================
  logic        clk        = 0;
  logic        rst_n      = 0;
  logic        tach       = 0;
  logic        test_mode  = 1;
  logic        scan_en    = 1;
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
  // Chain flops
  // ==========================================================================
  // The include holds one peek of Q for every listed flop, in table order.
  `include "chains.svh"

  int    flop_chain    [flop_count];
  int    flop_position [flop_count];
  int    flop_group    [flop_count];
  string flop_name     [flop_count];
  int    head_group    [chains];
  int    input_group   [chains];
  real   input_time    = 20.0;
  real   strobe_time   = 20.0;

  task automatic read_table(input string path);
    int    file;
    int    count;
    int    chain;
    int    position;
    int    group;
    string name;
    string line;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open the flop table %s", path));
      conclude();
    end
    count = 0;
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0)
        break;
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%d %d %d %s", chain, position, group, name) != 4) begin
        fail($sformatf("unreadable line in %s: %s", path, line));
        continue;
      end
      if (count < flop_count) begin
        flop_chain[count] = chain;
        flop_position[count] = position;
        flop_group[count] = group;
        flop_name[count] = name;
        if (position == 0)
          head_group[chain] = group;
      end
      count++;
    end
    $fclose(file);
    if (count != flop_count)
      fail($sformatf("%s lists %0d flops, the include %0d", path, count, flop_count));
  endtask

  // ==========================================================================
  // Clock and fill
  // ==========================================================================
  // The clock finishes its period when clk_run falls, and stays low. With
  // +stopped_reset it starts stopped.
  bit  clk_run = !$test$plusargs("stopped_reset");
  real clk_rise = 0.0;

  initial begin
    forever begin
      wait (clk_run);
      #(clk_period / 2.0 * 1ns);
      clk = 1;
      clk_rise = $realtime;
      #(clk_period / 2.0 * 1ns);
      clk = 0;
    end
  end

  // xorshift32, so that a seed gives the same fill in every simulator
  logic [31:0] fill_state = 32'h1;

  function automatic logic fill_bit();
    fill_state ^= fill_state << 13;
    fill_state ^= fill_state >> 17;
    fill_state ^= fill_state << 5;
    return fill_state[0];
  endfunction

  // ==========================================================================
  // Verdict
  // ==========================================================================
  int errors = 0;
  bit concluded = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 4 * printed_errors)
      $display("ERROR at %0d ns: %s", $rtoi($realtime), message);
  endtask

  task automatic conclude();
    if (concluded)
      return;
    concluded = 1;
    $display("scan shift: %0d errors, %0d ns simulated", errors, $rtoi($realtime));
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("scan shift failed with %0d errors", errors);
    end
    $finish;
  endtask

  // ==========================================================================
  // Tester timing
  // ==========================================================================
  // Scan input c changes 20 ns after the edge of the group that heads chain
  // c, and drv_data[c] is strobed 20 ns after the edge of group c/2. With
  // +input_edge=group the input changes with the strobe instead. A chain whose head
  // shifts at the very instant of its input change would take the input in
  // a race, so that case is an error.
  task automatic set_input_timing(input string timing);
    for (int chain = 0; chain < chains; chain++) begin
      input_group[chain] = (timing == "head") ? head_group[chain] : chain / 2;
      if ((10 * head_group[chain]) % 40 == (10 * input_group[chain] + 20) % 40)
        fail($sformatf("chain %0d begins in group %0d, whose edge meets the change of smp_data[%0d] 20 ns after the edge of group %0d",
                       chain, head_group[chain], chain, input_group[chain]));
    end
  endtask

  // ==========================================================================
  // Shift rounds
  // ==========================================================================
  // Round k begins at the k-th rising edge of drv_clk once shifting runs,
  // and group g shifts 10 g ns into the round.
  logic captured [chains][$];
  logic observed [chains][$];
  int   round_count   = 0;
  int   check_first   = 0;
  int   check_last    = -1;
  int   order_faults  [flop_count];
  int   group_faults  [flop_count];
  bit   confirmed     [flop_count];
  bit   round_clean   [flop_count];

  function automatic logic expected_bit(input int index, input int round, input int phase);
    int chain;
    int entry;

    chain = flop_chain[index];
    entry = round - flop_position[index];
    if (flop_group[index] > phase)
      entry--;
    if (entry < 0 || entry >= captured[chain].size())
      return 1'bx;
    return captured[chain][entry];
  endfunction

  // Every flop is compared with the bit it should hold after the groups up
  // to the phase have shifted. A flop whose two candidate bits differ in a
  // round that passes all four phases has been seen to shift at its edge.
  task automatic peek_flops(input int round, input int phase);
    logic expected;

    for (int index = 0; index < flop_count; index++) begin
      expected = expected_bit(index, round, phase);
      if (flop_q[index] !== expected) begin
        round_clean[index] = 0;
        if (phase == 3)
          order_faults[index]++;
        else
          group_faults[index]++;
      end
      if (phase == 3 && round_clean[index] && expected !== expected_bit(index, round - 1, 3))
        confirmed[index] = 1;
      if (phase == 3)
        round_clean[index] = 1;
    end
  endtask

  task automatic run_round(input int round);
    fork
      for (int phase = 0; phase < 4; phase++) begin
        automatic int group = phase;
        fork
          begin
            #((10.0 * group + 5.0) * 1ns);
            for (int chain = 0; chain < chains; chain++)
              if (head_group[chain] == group)
                captured[chain].push_back(smp_data[chain]);
            if (round >= check_first && round <= check_last)
              peek_flops(round, group);
          end
        join_none
      end
      for (int chain = 0; chain < chains; chain++) begin
        automatic int lane = chain;
        fork
          begin
            #((10.0 * (lane / 2) + strobe_time) * 1ns);
            strobe(lane);
          end
          begin
            #((10.0 * input_group[lane] + input_time) * 1ns);
            smp_data[lane] = fill_bit();
          end
        join_none
      end
    join_none
  endtask

  // ==========================================================================
  // Strobes and output timing
  // ==========================================================================
  // Each scan output's last change before its strobe is measured from the
  // edge of its group, taken as drv_clk's rising edge plus 10 ns a group.
  real last_change [chains];
  real latest_change [chains];
  int  length_rounds = 1 << 30;

  for (genvar lane = 0; lane < chains; lane++) begin : g_output
    always @(drv_data[lane])
      last_change[lane] = $realtime;
  end

  task automatic strobe(input int lane);
    real edge_time;

    observed[lane].push_back(drv_data[lane]);
    edge_time = $realtime - strobe_time;
    if (last_change[lane] > edge_time - 5.0 && last_change[lane] - edge_time > latest_change[lane])
      latest_change[lane] = last_change[lane] - edge_time;
  endtask

  task automatic report_outputs();
    for (int chain = 0; chain < chains; chain++)
      $display("outputs: drv_data[%0d] last changed %.3f ns after the edge of group %0d, strobed at %.1f ns",
               chain, latest_change[chain], chain / 2, strobe_time);
  endtask

  // ==========================================================================
  // Capture
  // ==========================================================================
  // Rounds without shifting, around the capture edge: strobes as in shift,
  // and the flops compared with their state after the last shift. Only the
  // capture round may change them, and only at the edge of group 0.
  logic held_state [flop_count];
  int   capture_changes [3][4];

  task automatic hold_state();
    for (int index = 0; index < flop_count; index++)
      held_state[index] = flop_q[index];
  endtask

  task automatic count_changes(input int step, input int phase);
    int count;

    count = 0;
    for (int index = 0; index < flop_count; index++)
      if (flop_q[index] !== held_state[index]) begin
        count++;
        held_state[index] = flop_q[index];
      end
    capture_changes[step][phase] = count;
  endtask

  task automatic capture_round(input int step);
    fork
      for (int phase = 0; phase < 4; phase++) begin
        automatic int group = phase;
        fork
          begin
            #((10.0 * group + 5.0) * 1ns);
            count_changes(step, group);
          end
        join_none
      end
      for (int chain = 0; chain < chains; chain++) begin
        automatic int lane = chain;
        fork
          begin
            #((10.0 * (lane / 2) + strobe_time) * 1ns);
            strobe(lane);
          end
        join_none
      end
    join_none
  endtask

  task automatic report_capture();
    for (int step = 0; step < 3; step++)
      for (int phase = 0; phase < 4; phase++) begin
        if (step == 1 && phase == 0) begin
          if (capture_changes[step][phase] == 0)
            fail("no flop changed at the capture edge");
        end else if (capture_changes[step][phase] != 0) begin
          fail($sformatf("%0d flops changed %0d ns into the %s round", capture_changes[step][phase],
                         10 * phase + 5, (step == 1) ? "capture" : "quiet"));
        end
      end
    $display("capture: %0d flops changed at the capture edge, %0d elsewhere in the three rounds around it",
             capture_changes[1][0],
             capture_changes[0][0] + capture_changes[0][1] + capture_changes[0][2] + capture_changes[0][3]
             + capture_changes[1][1] + capture_changes[1][2] + capture_changes[1][3]
             + capture_changes[2][0] + capture_changes[2][1] + capture_changes[2][2] + capture_changes[2][3]);
  endtask

  // One line a chain, every strobed bit from the first round on.
  task automatic write_response(input string path);
    int file;

    file = $fopen(path, "w");
    if (file == 0) begin
      fail($sformatf("cannot write the response %s", path));
      return;
    end
    for (int chain = 0; chain < chains; chain++) begin
      $fwrite(file, "%0d ", chain);
      for (int round = 0; round < observed[chain].size(); round++)
        $fwrite(file, "%s", (observed[chain][round] === 1'b1) ? "1" :
                            (observed[chain][round] === 1'b0) ? "0" : "x");
      $fwrite(file, "\n");
    end
    $fclose(file);
  endtask

  task automatic compare_response(input string path);
    int    file;
    int    chain;
    int    differ;
    int    unknown;
    string bits;
    string line;
    string mine;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open the reference response %s", path));
      return;
    end
    differ = 0;
    unknown = 0;
    for (int lane = 0; lane < chains; lane++) begin
      if ($fgets(line, file) == 0 || $sscanf(line, "%d %s", chain, bits) != 2 || chain != lane) begin
        fail($sformatf("%s has no line for chain %0d", path, lane));
        continue;
      end
      if (bits.len() != observed[lane].size()) begin
        fail($sformatf("chain %0d: %0d bits in the reference, %0d strobed", lane, bits.len(), observed[lane].size()));
        continue;
      end
      for (int round = 0; round < observed[lane].size(); round++) begin
        mine = (observed[lane][round] === 1'b1) ? "1" : (observed[lane][round] === 1'b0) ? "0" : "x";
        if (mine == "x")
          unknown++;
        if (mine[0] != bits[round]) begin
          differ++;
          if (differ <= printed_errors)
            fail($sformatf("chain %0d round %0d: %s strobed, %s in the reference", lane, round, mine, bits.substr(round, round)));
        end
      end
    end
    $fclose(file);
    $display("response: %0d bits differ from %s, %0d unknown", differ, path, unknown);
    if (differ > printed_errors)
      fail($sformatf("%0d bits of the response differ from the reference", differ));
  endtask

  // ==========================================================================
  // Results
  // ==========================================================================
  // The bit strobed after round k must be the bit taken in at round k - L + 1
  // for a chain of L flops. On a mismatch the delay that fits best is sought,
  // which gives the length that the chain really has.
  function automatic int stream_mismatches(input int chain, input int length);
    int count;

    count = 0;
    for (int round = length - 1; round < observed[chain].size() && round < length_rounds; round++)
      if (round - length + 1 < captured[chain].size()
          && observed[chain][round] !== captured[chain][round - length + 1])
        count++;
    return count;
  endfunction

  task automatic report_lengths();
    int mismatches;
    int best;
    int best_count;
    int count;

    for (int chain = 0; chain < chains; chain++) begin
      mismatches = stream_mismatches(chain, chain_length[chain]);
      if (mismatches == 0) begin
        $display("chain %0d: %0d flops listed, %0d measured at drv_data[%0d]",
                 chain, chain_length[chain], chain_length[chain], chain);
        continue;
      end
      best = 0;
      best_count = observed[chain].size() + 1;
      for (int length = (chain_length[chain] > 64) ? chain_length[chain] - 64 : 1;
           length <= chain_length[chain] + 64; length++) begin
        count = stream_mismatches(chain, length);
        if (count < best_count) begin
          best = length;
          best_count = count;
        end
      end
      fail($sformatf("chain %0d: %0d flops listed, drv_data[%0d] fits %0d flops best (%0d of %0d bits wrong at the listed length)",
                     chain, chain_length[chain], chain, best, mismatches,
                     ((observed[chain].size() < length_rounds) ? observed[chain].size() : length_rounds)
                     - chain_length[chain] + 1));
    end
  endtask

  task automatic report_flops();
    int order_count;
    int group_count;
    int unconfirmed;

    order_count = 0;
    group_count = 0;
    unconfirmed = 0;
    for (int index = 0; index < flop_count; index++) begin
      if (order_faults[index] != 0) begin
        order_count++;
        if (order_count <= printed_errors)
          fail($sformatf("chain %0d position %0d: %s holds another position's bit in %0d rounds",
                         flop_chain[index], flop_position[index], flop_name[index], order_faults[index]));
      end else if (group_faults[index] != 0) begin
        group_count++;
        if (group_count <= printed_errors)
          fail($sformatf("chain %0d position %0d: %s does not shift at the edge of group %0d",
                         flop_chain[index], flop_position[index], flop_name[index], flop_group[index]));
      end else if (!confirmed[index]) begin
        unconfirmed++;
        if (unconfirmed <= printed_errors)
          fail($sformatf("chain %0d position %0d: %s never changed in the peeked rounds",
                         flop_chain[index], flop_position[index], flop_name[index]));
      end
    end
    if (order_count + group_count + unconfirmed > printed_errors)
      fail($sformatf("%0d flops out of order, %0d off their group's edge, %0d never seen to shift",
                     order_count, group_count, unconfirmed));
    $display("flops: %0d peeked, %0d in order, %0d at their group's edge, %0d seen to shift",
             flop_count, flop_count - order_count, flop_count - order_count - group_count,
             flop_count - order_count - group_count - unconfirmed);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    string table_path;
    string input_edge;
    int    seed;
    int    check_rounds;
    real   activity_from;
    real   activity_length;
    int    longest;
    bit    stopped_reset;
    bit    capture;
    string response;
    string reference;
    int    capture_round_number;

    if (!$value$plusargs("table=%s", table_path))
      table_path = "chains.txt";
    if (!$value$plusargs("input_edge=%s", input_edge))
      input_edge = "head";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("check_rounds=%d", check_rounds))
      check_rounds = 32;
    if (!$value$plusargs("activity_from_ns=%f", activity_from))
      activity_from = 0.0;
    if (!$value$plusargs("activity_ns=%f", activity_length))
      activity_length = 0.0;
    if (!$value$plusargs("input_ns=%f", input_time))
      input_time = 20.0;
    if (!$value$plusargs("strobe_ns=%f", strobe_time))
      strobe_time = 20.0;
    stopped_reset = $test$plusargs("stopped_reset");
    capture = $test$plusargs("capture");
    if (!$value$plusargs("response=%s", response))
      response = "";
    if (!$value$plusargs("reference=%s", reference))
      reference = "";
    fill_state = (seed == 0) ? 32'h1 : 32'(seed);

    read_table(table_path);
    set_input_timing(input_edge);
    if (errors != 0)
      conclude();

    longest = 0;
    for (int chain = 0; chain < chains; chain++)
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    check_first = longest + load_margin;
    check_last = check_first + check_rounds - 1;
    foreach (latest_change[chain])
      latest_change[chain] = -100.0;
    foreach (confirmed[index]) begin
      confirmed[index] = 0;
      round_clean[index] = 1;
    end

    // Reset, then the registered scan enable takes effect after a quiet round.
    // With +stopped_reset the clock starts once the reset has reached every
    // flop, and stops while rst_n rises, as the tester must do in the test
    // modes, where every reset follows rst_n directly.
    if (stopped_reset) begin
      #(clock_start * 1ns);
      clk_run = 1;
      #(reset_length * 1ns);
      clk_run = 0;
      wait (clk == 0);
      #(reset_settle * 1ns);
      rst_n = 1;
      #(reset_settle * 1ns);
      clk_run = 1;
    end else begin
      #(reset_length * 1ns);
      rst_n = 1;
    end
    repeat (settle_rounds) @(posedge drv_clk);
    $display("run: drv_clk rises %.3f ns after the edge of clk", $realtime - clk_rise);

    // random fill through every chain, peeked once all are loaded
    for (int round = 0; round <= check_last + 2; round++) begin
      run_round(round);
      @(posedge drv_clk);
      round_count++;
    end
    // Load, one capture with scan_en low for two rounds, then unload. The
    // response holds every strobe, from the load on.
    if (capture) begin
      capture_round_number = round_count + 2;
      length_rounds = round_count + 1;
      fork
        begin
          #(scan_en_offset * 1ns);
          scan_en = 0;
        end
      join_none
      run_round(round_count);
      @(posedge drv_clk);
      round_count++;
      hold_state();
      for (int step = 0; step < 3; step++) begin
        if (step == 1)
          fork
            begin
              #(scan_en_offset * 1ns);
              scan_en = 1;
            end
          join_none
        capture_round(step);
        @(posedge drv_clk);
        round_count++;
      end
      for (int round = 0; round < longest + load_margin; round++) begin
        run_round(round_count);
        @(posedge drv_clk);
        round_count++;
      end
      $display("capture: scan_en low from round %0d to %0d, capture edge at the start of round %0d, %0d rounds unloaded",
               capture_round_number - 2, capture_round_number, capture_round_number, longest + load_margin);
      report_capture();
    end

    $display("shift: %0d rounds of 40 ns, flops peeked in rounds %0d to %0d at every group edge",
             round_count, check_first, check_last);
    report_lengths();
    report_flops();
    report_outputs();
    if (response != "")
      write_response(response);
    if (reference != "")
      compare_response(reference);

    // activity of random-fill shifting for the power analysis
    if (activity_length > 0.0) begin
      if ($realtime > activity_from)
        fail($sformatf("the checks end at %0d ns, after the activity window opens at %0d ns",
                       $rtoi($realtime), $rtoi(activity_from)));
      while ($realtime < activity_from + activity_length) begin
        run_round(round_count);
        @(posedge drv_clk);
        round_count++;
      end
      $display("activity: random fill from %0d ns to %0d ns", $rtoi(activity_from), $rtoi($realtime));
    end
    conclude();
  end

endmodule
