// ============================================================================
// bist_tb.sv : memory BIST bench of the chip netlist
// ============================================================================

// Accesses of one macro's BIST port, counted at the falling edge of its
// clock, where the collar's registered requests are settled.
module bist_port_count (
  input  wire clk,
  input  wire en,
  input  wire men,
  input  wire wen,
  input  wire ren
);
  int writes = 0;
  int reads  = 0;
  int unknown = 0;

  always @(negedge clk) begin
    if ($isunknown({en, men, wen, ren}))
      unknown++;
    else if (en && men && wen)
      writes++;
    else if (en && men && ren)
      reads++;
  end

  function automatic void clear();
    writes = 0;
    reads = 0;
    unknown = 0;
  endfunction
endmodule

module bist_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int  macros          = 12;
  localparam real smp_period      = 40.0;
  localparam real smp_offset      = 3.1;
  localparam real reset_length    = 200.0;
  localparam real start_length    = 100.0;
  localparam int  clear_cycles    = 2000;
  localparam int  run_limit       = 20000;
  localparam int  wide_depth      = 512;
  localparam int  narrow_depth    = 256;

  // ==========================================================================
  // Pins
  // ==========================================================================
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
  function automatic real plusarg_real(input string name, input real default_value);
    real value;

    if (!$value$plusargs({name, "=%f"}, value))
      value = default_value;
    return value;
  endfunction

  // With +clock_start_ns the clocks start once the reset, asserted from time
  // zero, has reached every flop. Until then the flops leave their unknown
  // start, and their inputs move against no clock edge.
  real period_ns   = plusarg_real("period_ns", 8.695);
  real clock_start = plusarg_real("clock_start_ns", 0.0);

  initial begin
    #(clock_start * 1ns);
    #(period_ns / 2.0 * 1ns);
    forever begin
      clk = 1;
      #(period_ns / 2.0 * 1ns);
      clk = 0;
      #(period_ns / 2.0 * 1ns);
    end
  end

  initial begin
    #((clock_start + smp_offset) * 1ns);
    forever begin
      smp_clk = 1;
      #(smp_period / 2.0 * 1ns);
      smp_clk = 0;
      #(smp_period / 2.0 * 1ns);
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================
  // Instance names of the netlist, in the order of the BIST collars: ten
  // 512 x 64 macros, then the two 256 x 48 ones.
  string macro_name [macros] = '{"u_ab0", "u_ab1", "u_ab2", "u_ab3", "u_tm0", "u_tm1",
                                 "u_tm2", "u_tm3", "u_ch0", "u_ch1", "u_err", "u_amp"};

  `define BIST_COUNT(index, path) \
    bist_port_count u_count_``index ( \
      .clk (dut.path .A_BIST_CLK), \
      .en  (dut.path .A_BIST_EN), \
      .men (dut.path .A_BIST_MEN), \
      .wen (dut.path .A_BIST_WEN), \
      .ren (dut.path .A_BIST_REN) \
    );

  `BIST_COUNT(0,  \u_core.u_ab0.u_macro )
  `BIST_COUNT(1,  \u_core.u_ab1.u_macro )
  `BIST_COUNT(2,  \u_core.u_ab2.u_macro )
  `BIST_COUNT(3,  \u_core.u_ab3.u_macro )
  `BIST_COUNT(4,  \u_core.u_tm0.u_macro )
  `BIST_COUNT(5,  \u_core.u_tm1.u_macro )
  `BIST_COUNT(6,  \u_core.u_tm2.u_macro )
  `BIST_COUNT(7,  \u_core.u_tm3.u_macro )
  `BIST_COUNT(8,  \u_core.u_ch0.u_macro )
  `BIST_COUNT(9,  \u_core.u_ch1.u_macro )
  `BIST_COUNT(10, \u_core.u_err.u_macro )
  `BIST_COUNT(11, \u_core.u_amp.u_macro )

  function automatic void counts(input int macro, output int writes, output int reads, output int unknown);
    case (macro)
      0:  begin writes = u_count_0.writes;  reads = u_count_0.reads;  unknown = u_count_0.unknown;  end
      1:  begin writes = u_count_1.writes;  reads = u_count_1.reads;  unknown = u_count_1.unknown;  end
      2:  begin writes = u_count_2.writes;  reads = u_count_2.reads;  unknown = u_count_2.unknown;  end
      3:  begin writes = u_count_3.writes;  reads = u_count_3.reads;  unknown = u_count_3.unknown;  end
      4:  begin writes = u_count_4.writes;  reads = u_count_4.reads;  unknown = u_count_4.unknown;  end
      5:  begin writes = u_count_5.writes;  reads = u_count_5.reads;  unknown = u_count_5.unknown;  end
      6:  begin writes = u_count_6.writes;  reads = u_count_6.reads;  unknown = u_count_6.unknown;  end
      7:  begin writes = u_count_7.writes;  reads = u_count_7.reads;  unknown = u_count_7.unknown;  end
      8:  begin writes = u_count_8.writes;  reads = u_count_8.reads;  unknown = u_count_8.unknown;  end
      9:  begin writes = u_count_9.writes;  reads = u_count_9.reads;  unknown = u_count_9.unknown;  end
      10: begin writes = u_count_10.writes; reads = u_count_10.reads; unknown = u_count_10.unknown; end
      default: begin writes = u_count_11.writes; reads = u_count_11.reads; unknown = u_count_11.unknown; end
    endcase
  endfunction

  function automatic void clear_counts();
    u_count_0.clear();  u_count_1.clear();  u_count_2.clear();  u_count_3.clear();
    u_count_4.clear();  u_count_5.clear();  u_count_6.clear();  u_count_7.clear();
    u_count_8.clear();  u_count_9.clear();  u_count_10.clear(); u_count_11.clear();
  endfunction

  // A stuck data output bit of one macro. The bit and the stuck value differ
  // from macro to macro, and the force acts on the read data that the
  // collar compares.
  task automatic set_fault(input int macro, input bit on);
    case (macro)
      0:  if (on) force dut.\u_core.u_ab0.u_macro .A_DOUT[3]  = 1'b0; else release dut.\u_core.u_ab0.u_macro .A_DOUT[3];
      1:  if (on) force dut.\u_core.u_ab1.u_macro .A_DOUT[10] = 1'b1; else release dut.\u_core.u_ab1.u_macro .A_DOUT[10];
      2:  if (on) force dut.\u_core.u_ab2.u_macro .A_DOUT[17] = 1'b0; else release dut.\u_core.u_ab2.u_macro .A_DOUT[17];
      3:  if (on) force dut.\u_core.u_ab3.u_macro .A_DOUT[24] = 1'b1; else release dut.\u_core.u_ab3.u_macro .A_DOUT[24];
      4:  if (on) force dut.\u_core.u_tm0.u_macro .A_DOUT[31] = 1'b0; else release dut.\u_core.u_tm0.u_macro .A_DOUT[31];
      5:  if (on) force dut.\u_core.u_tm1.u_macro .A_DOUT[38] = 1'b1; else release dut.\u_core.u_tm1.u_macro .A_DOUT[38];
      6:  if (on) force dut.\u_core.u_tm2.u_macro .A_DOUT[45] = 1'b0; else release dut.\u_core.u_tm2.u_macro .A_DOUT[45];
      7:  if (on) force dut.\u_core.u_tm3.u_macro .A_DOUT[52] = 1'b1; else release dut.\u_core.u_tm3.u_macro .A_DOUT[52];
      8:  if (on) force dut.\u_core.u_ch0.u_macro .A_DOUT[59] = 1'b0; else release dut.\u_core.u_ch0.u_macro .A_DOUT[59];
      9:  if (on) force dut.\u_core.u_ch1.u_macro .A_DOUT[63] = 1'b1; else release dut.\u_core.u_ch1.u_macro .A_DOUT[63];
      10: if (on) force dut.\u_core.u_err.u_macro .A_DOUT[0]  = 1'b0; else release dut.\u_core.u_err.u_macro .A_DOUT[0];
      11: if (on) force dut.\u_core.u_amp.u_macro .A_DOUT[47] = 1'b1; else release dut.\u_core.u_amp.u_macro .A_DOUT[47];
      default: ;
    endcase
  endtask

  // ==========================================================================
  // Verdict
  // ==========================================================================
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0d ns: %s", $rtoi($realtime), message);
  endtask

  task automatic conclude();
    $display("memory BIST: %0d errors, %0d ns simulated", errors, $rtoi($realtime));
    if (errors == 0) begin
      $display("BIST PASS");
    end else begin
      $display("BIST FAIL");
      $error("memory BIST failed with %0d errors", errors);
    end
    $finish;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  // A run starts with a pulse on bist_start and ends when bist_done rises.
  // The result pins are read at the falling edge of clk before the next
  // rising edge of drv_clk, as the chip bench reads them.
  task automatic bist_run(input string label, input int fault, input bit expect_fail,
                          input bit check_counts);
    int  cycles;
    real started;
    int  writes;
    int  reads;
    int  unknown;
    bit  timed_out;

    clear_counts();
    if (fault >= 0)
      set_fault(fault, 1);

    started = $realtime;
    bist_start = 1;
    #(start_length * 1ns);
    bist_start = 0;

    cycles = 0;
    timed_out = 0;
    while (bist_done !== 1'b0 && !timed_out) begin
      @(posedge clk);
      cycles++;
      timed_out = (cycles > run_limit);
    end
    while (bist_done !== 1'b1 && !timed_out) begin
      @(posedge clk);
      cycles++;
      timed_out = (cycles > run_limit);
    end
    @(posedge drv_clk);
    @(negedge clk);
    if (fault >= 0)
      set_fault(fault, 0);

    if (timed_out) begin
      fail($sformatf("%s: bist_done did not rise within %0d core cycles", label, run_limit));
      return;
    end
    if ($isunknown({bist_done, bist_fail}))
      fail($sformatf("%s: bist_done %b, bist_fail %b", label, bist_done, bist_fail));
    else if (bist_fail !== expect_fail)
      fail($sformatf("%s: bist_fail %b at the end of the run, %b expected", label, bist_fail, expect_fail));
    $display("%s: bist_done after %0d core cycles, bist_fail %b", label,
             $rtoi(($realtime - started) / period_ns), bist_fail);

    if (check_counts) begin
      for (int macro = 0; macro < macros; macro++) begin
        automatic int depth = (macro < 10) ? wide_depth : narrow_depth;
        counts(macro, writes, reads, unknown);
        if (writes != 5 * depth || reads != 5 * depth || unknown != 0)
          fail($sformatf("%s: %s saw %0d writes, %0d reads and %0d unknown requests, March C- makes %0d and %0d",
                         label, macro_name[macro], writes, reads, unknown, 5 * depth, 5 * depth));
        else
          $display("  %s: %0d writes, %0d reads on the BIST port", macro_name[macro], writes, reads);
      end
    end
  endtask

  initial begin
    int clean_fault;
    int only_fault;

    // A fault given here lands in the run that must pass, which shows that
    // the bench can fail.
    if (!$value$plusargs("fault_in_clean_run=%d", clean_fault))
      clean_fault = -1;

    // With +fault_macro the clean run is followed by the fault run of that
    // macro alone, which keeps the timed runs short.
    if (!$value$plusargs("fault_macro=%d", only_fault))
      only_fault = -1;

    #((clock_start + reset_length) * 1ns);
    rst_n = 1;
    repeat (clear_cycles) @(posedge clk);

    bist_run("run without fault", clean_fault, 1'b0, 1'b1);
    if (only_fault >= 0) begin
      bist_run($sformatf("run with a stuck bit in %s", macro_name[only_fault]), only_fault, 1'b1, 1'b0);
    end else begin
      for (int macro = 0; macro < macros; macro++)
        bist_run($sformatf("run with a stuck bit in %s", macro_name[macro]), macro, 1'b1, 1'b0);
      bist_run("run without fault after the faults", -1, 1'b0, 1'b0);
    end
    conclude();
  end

endmodule
