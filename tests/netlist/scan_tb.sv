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
  initial begin
    #(clk_period / 2.0 * 1ns);
    forever begin
      clk = 1;
      #(clk_period / 2.0 * 1ns);
      clk = 0;
      #(clk_period / 2.0 * 1ns);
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
            #((10.0 * (lane / 2) + 20.0) * 1ns);
            observed[lane].push_back(drv_data[lane]);
          end
          begin
            #((10.0 * input_group[lane] + 20.0) * 1ns);
            smp_data[lane] = fill_bit();
          end
        join_none
      end
    join_none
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
    for (int round = length - 1; round < observed[chain].size(); round++)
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
                     observed[chain].size() - chain_length[chain] + 1));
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
    foreach (confirmed[index]) begin
      confirmed[index] = 0;
      round_clean[index] = 1;
    end

    // reset, then the registered scan enable takes effect after a quiet round
    #(reset_length * 1ns);
    rst_n = 1;
    repeat (settle_rounds) @(posedge drv_clk);

    // random fill through every chain, peeked once all are loaded
    for (int round = 0; round <= check_last + 2; round++) begin
      run_round(round);
      @(posedge drv_clk);
      round_count++;
    end
    $display("shift: %0d rounds of 40 ns, flops peeked in rounds %0d to %0d at every group edge",
             round_count, check_first, check_last);
    report_lengths();
    report_flops();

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
