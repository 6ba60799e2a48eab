// ============================================================================
// reset_tb.sv : four-state reset bench of the chip, netlist or RTL
// ============================================================================

module reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam real period_ns    = 8.695;
  localparam real smp_period   = 40.0;
  localparam real smp_offset   = 3.1;
  localparam real reset_length = 200.0;
  localparam real judge_from   = 50.0;
  localparam int  first_edge   = 8;

  // ==========================================================================
  // Pins
  // ==========================================================================
  // Every register starts unknown. The inputs are driven from time zero,
  // with rst_n low, as a board holds them at power-up.
  logic        clk        = 0;
  logic        rst_n      = 0;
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
  // Clocks
  // ==========================================================================
  initial begin
    #(period_ns / 2.0 * 1ns);
    forever begin
      clk = 1;
      #(period_ns / 2.0 * 1ns);
      clk = 0;
      #(period_ns / 2.0 * 1ns);
    end
  end

  initial begin
    #(smp_offset * 1ns);
    forever begin
      smp_clk = 1;
      #(smp_period / 2.0 * 1ns);
      smp_clk = 0;
      #(smp_period / 2.0 * 1ns);
    end
  end

  // ==========================================================================
  // Output check
  // ==========================================================================
  // Every output pin is judged at each falling edge of clk from shortly after
  // rst_n falls, since every reset asserts asynchronously.
  localparam int outputs = 7;
  string output_name [outputs] = '{"drv_clk", "drv_valid", "drv_data", "sts_lock", "sts_alarm",
                                   "bist_done", "bist_fail"};
  int    unknown_count [outputs];
  real   first_unknown [outputs];
  int    samples       = 0;
  int    drv_clk_highs = 0;
  bit    judging       = 0;

  always @(negedge clk) begin
    logic [outputs-1:0] unknown;

    if (judging) begin
      samples++;
      unknown = {$isunknown(bist_fail), $isunknown(bist_done), $isunknown(sts_alarm),
                 $isunknown(sts_lock), $isunknown(drv_data), $isunknown(drv_valid),
                 $isunknown(drv_clk)};
      for (int index = 0; index < outputs; index++)
        if (unknown[index]) begin
          if (unknown_count[index] == 0)
            first_unknown[index] = $realtime;
          unknown_count[index]++;
        end
    end
  end

  // drv_clk is held low while rst_n is low, and rises first within eight
  // core cycles after rst_n rises (interface description, section 1.1).
  int  reset_highs = 0;
  real first_rise  = -1.0;

  always @(posedge drv_clk)
    if (judging) begin
      drv_clk_highs++;
      if (rst_n !== 1'b1)
        reset_highs++;
      else if (first_rise < 0.0)
        first_rise = $realtime;
    end

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    real run_length;
    int  errors;

    if (!$value$plusargs("run_ns=%f", run_length))
      run_length = 40000.0;
    foreach (unknown_count[index])
      unknown_count[index] = 0;

    #(judge_from * 1ns);
    judging = 1;
    #((reset_length - judge_from) * 1ns);
    rst_n = 1;
    #(run_length * 1ns);

    errors = 0;
    for (int index = 0; index < outputs; index++)
      if (unknown_count[index] != 0) begin
        errors++;
        $display("ERROR: %s unknown at %0d of %0d samples, first at %0d ns", output_name[index],
                 unknown_count[index], samples, $rtoi(first_unknown[index]));
      end
    if (reset_highs != 0) begin
      errors++;
      $display("ERROR: drv_clk rose %0d times while rst_n was low", reset_highs);
    end
    if (first_rise < 0.0) begin
      errors++;
      $display("ERROR: drv_clk never rose after reset");
    end else if (first_rise - reset_length > first_edge * period_ns) begin
      errors++;
      $display("ERROR: drv_clk rose first %0.1f ns after rst_n, later than %0d core cycles",
               first_rise - reset_length, first_edge);
    end
    $display("reset: rst_n low for %0d ns from time zero, %0d ns run after it, %0d samples, %0d drv_clk edges, the first %0.1f ns after rst_n rose",
             $rtoi(reset_length), $rtoi(run_length), samples, drv_clk_highs, first_rise - reset_length);
    $display("outputs at the end: drv_valid %b, drv_data %h, sts_lock %b, sts_alarm %b, bist_done %b, bist_fail %b",
             drv_valid, drv_data, sts_lock, sts_alarm, bist_done, bist_fail);
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
      $error("%0d reset checks failed", errors);
    end
    $finish;
  end

endmodule
