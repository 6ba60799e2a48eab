// ============================================================================
// narmada_core.sv : core of Narmada-ANC with all units and macros
// ============================================================================

module narmada_core #(
    parameter int SOLVER_LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        tach,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        bist_start,
    input  logic        smp_clk,
    input  logic        smp_valid,
    input  logic [15:0] smp_data,
    output logic        drv_clk,
    output logic        drv_valid,
    output logic [15:0] drv_data,
    output logic        sts_lock,
    output logic        sts_alarm,
    output logic        bist_done,
    output logic        bist_fail,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    // Chains are stitched after placement, so the scan pins carry nothing here.
    assign scan_out = 8'd0;

    // ========================================================================
    // Clocks and resets
    // ========================================================================
    logic [3:0] clk_grp;
    logic       drv_clk_div;
    logic       smp_domain_clk;
    logic       drv_domain_clk;
    logic       scan_enable;
    logic       rst_port_n;
    logic       rst_core_n;
    logic       rst_smp_n;
    logic       rst_smp_core_n;
    logic       rst_drv_n;
    logic       rst_smp_req;
    logic       rst_core_req;
    logic       rst_drv_req;

    test_clock u_test_clock (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .smp_clk        (smp_clk),
        .rst_smp_req    (rst_smp_req),
        .rst_core_req   (rst_core_req),
        .rst_drv_req    (rst_drv_req),
        .clk_grp        (clk_grp),
        .drv_clk_div    (drv_clk_div),
        .drv_clk        (drv_clk),
        .smp_domain_clk (smp_domain_clk),
        .drv_domain_clk (drv_domain_clk),
        .scan_enable    (scan_enable),
        .rst_port_n     (rst_port_n),
        .rst_core_n     (rst_core_n),
        .rst_smp_n      (rst_smp_n),
        .rst_smp_core_n (rst_smp_core_n),
        .rst_drv_n      (rst_drv_n)
    );

    // ========================================================================
    // Sample port, group 0
    // ========================================================================
    logic        fifo_wr;
    logic [16:0] fifo_wr_data;
    logic        fifo_full;
    logic        fifo_overflow;
    logic        fifo_rd;
    logic [16:0] fifo_rd_data;
    logic        fifo_empty;
    logic        alarm_overflow;

    smp_rx u_smp_rx (
        .clk       (smp_domain_clk),
        .rst_n     (rst_smp_n),
        .smp_valid (smp_valid),
        .smp_data  (smp_data),
        .fifo_wr   (fifo_wr),
        .fifo_data (fifo_wr_data),
        .fifo_full (fifo_full),
        .overflow  (fifo_overflow)
    );

    async_fifo u_async_fifo (
        .wr_clk      (smp_domain_clk),
        .wr_rst_n    (rst_smp_n),
        .wr_en       (fifo_wr),
        .wr_data     (fifo_wr_data),
        .wr_full     (fifo_full),
        .wr_overflow (fifo_overflow),
        .rd_clk      (clk_grp[0]),
        .rd_rst_n    (rst_smp_core_n),
        .rd_en       (fifo_rd),
        .rd_data     (fifo_rd_data),
        .rd_empty    (fifo_empty),
        .rd_overflow (alarm_overflow)
    );

    // ------------------------------------------------------------------------
    // Parser and registers
    // ------------------------------------------------------------------------
    logic              bist_active;
    logic              parse_idle;
    logic              smp_wr;
    logic [4:0]        smp_ch;
    logic [15:0]       smp_word;
    logic              frame_commit;
    logic              cfg_wr;
    logic              cfg_wr_fac;
    logic [2:0]        cfg_wr_order;
    logic [7:0]        cfg_wr_word;
    logic [63:0]       cfg_wr_data;
    logic              commit_valid;
    logic [7:0]        commit_mask;
    logic              reg_wr;
    logic [4:0]        reg_addr;
    logic [15:0]       reg_data;
    logic              alarm_bad_header;
    logic              alarm_length;

    pkt_parse u_pkt_parse (
        .clk          (clk_grp[0]),
        .rst_n        (rst_port_n),
        .smp_soft_rst (!rst_smp_core_n),
        .fifo_empty   (fifo_empty),
        .fifo_data    (fifo_rd_data),
        .fifo_rd      (fifo_rd),
        .bist_active  (bist_active),
        .cfg_idle     (parse_idle),
        .smp_wr       (smp_wr),
        .smp_ch       (smp_ch),
        .smp_word     (smp_word),
        .frame_commit (frame_commit),
        .cfg_wr       (cfg_wr),
        .cfg_wr_fac   (cfg_wr_fac),
        .cfg_wr_order (cfg_wr_order),
        .cfg_wr_word  (cfg_wr_word),
        .cfg_wr_data  (cfg_wr_data),
        .commit_valid (commit_valid),
        .commit_mask  (commit_mask),
        .reg_wr       (reg_wr),
        .reg_addr     (reg_addr),
        .reg_data     (reg_data),
        .bad_header   (alarm_bad_header),
        .length_error (alarm_length)
    );

    logic              adapt;
    logic              output_en;
    logic [7:0][6:0]   harm;
    logic [15:0]       mu;
    logic [4:0]        leak;
    logic [2:0]        avg;
    logic [7:0]        swap;
    logic [15:0][15:0] gain;
    logic [6:0]        alarms;
    logic              alarm_any;
    logic [7:0]        err_count;
    logic [7:0]        ovf_count;
    logic              stat_clear;
    logic              alarm_tach;
    logic              alarm_short_rev;
    logic              alarm_extract_overrun;
    logic              alarm_solve_late;
    logic              tach_mute;
    logic              adapt_run;
    logic              output_run;

    cfg_regs u_cfg_regs (
        .clk                   (clk_grp[0]),
        .rst_n                 (rst_port_n),
        .reg_wr                (reg_wr),
        .reg_addr              (reg_addr),
        .reg_data              (reg_data),
        .alarm_overflow        (alarm_overflow),
        .alarm_bad_header      (alarm_bad_header),
        .alarm_length          (alarm_length),
        .alarm_tach            (alarm_tach),
        .alarm_short_rev       (alarm_short_rev),
        .alarm_extract_overrun (alarm_extract_overrun),
        .alarm_solve_late      (alarm_solve_late),
        .adapt                 (adapt),
        .output_en             (output_en),
        .harm                  (harm),
        .mu                    (mu),
        .leak                  (leak),
        .avg                   (avg),
        .swap                  (swap),
        .gain                  (gain),
        .alarms                (alarms),
        .alarm_any             (alarm_any),
        .err_count             (err_count),
        .ovf_count             (ovf_count),
        .stat_clear            (stat_clear),
        .rst_smp_req           (rst_smp_req),
        .rst_core_req          (rst_core_req),
        .rst_drv_req           (rst_drv_req)
    );

    // tach alarm mute
    // The sticky tach alarm holds off solves, extraction and output until
    // CTRL.clear, also after the tracker has locked again.
    assign tach_mute  = alarms[3];
    assign adapt_run  = adapt && !tach_mute;
    assign output_run = output_en && !tach_mute;

    // ========================================================================
    // Angle tracking and resampling, group 1
    // ========================================================================
    logic        mark_armed;
    logic        mark;
    logic        locked;
    logic [9:0]  rev_len;
    logic [15:0] rev_count;
    logic        point_valid;
    logic [6:0]  point_idx;
    logic [7:0]  point_phi;
    logic        point_rev_start;
    logic        point_ready;
    logic [6:0]  last_point;
    logic        frame_done;
    logic        rev_complete;

    angle_track u_angle_track (
        .clk             (clk_grp[1]),
        .rst_n           (rst_core_n),
        .tach            (tach),
        .frame_commit    (frame_commit),
        .mark_armed      (mark_armed),
        .mark            (mark),
        .locked          (locked),
        .rev_len         (rev_len),
        .rev_count       (rev_count),
        .point_valid     (point_valid),
        .point_idx       (point_idx),
        .point_phi       (point_phi),
        .point_rev_start (point_rev_start),
        .point_ready     (point_ready),
        .last_point      (last_point),
        .frame_done      (frame_done),
        .rev_complete    (rev_complete),
        .alarm_tach      (alarm_tach),
        .alarm_short_rev (alarm_short_rev)
    );

    logic        ab_wr_en;
    logic [9:0]  ab_wr_addr;
    logic [63:0] ab_wr_data;
    logic        ab_wr_rev_start;
    logic        ab_wr_last;

    resampler u_resampler (
        .clk             (clk_grp[1]),
        .rst_n           (rst_core_n),
        .smp_wr          (smp_wr),
        .smp_ch          (smp_ch),
        .smp_word        (smp_word),
        .frame_commit    (frame_commit),
        .point_valid     (point_valid),
        .point_idx       (point_idx),
        .point_phi       (point_phi),
        .point_rev_start (point_rev_start),
        .point_ready     (point_ready),
        .wr_en           (ab_wr_en),
        .wr_addr         (ab_wr_addr),
        .wr_data         (ab_wr_data),
        .wr_rev_start    (ab_wr_rev_start),
        .wr_last         (ab_wr_last)
    );

    logic              bist_hold;
    logic              bist_end;
    logic              extract_start;
    logic              extract_buffer;
    logic              ab_rd;
    logic              ab_rd_buffer;
    logic [9:0]        ab_rd_addr;
    logic [63:0]       ab_rd_data;
    logic              resamp_idle;
    logic [3:0]        ab_men;
    logic [3:0]        ab_wen;
    logic [3:0][8:0]   ab_addr;
    logic [3:0][63:0]  ab_din;
    logic [3:0][63:0]  ab_dout;

    angle_buf u_angle_buf (
        .clk            (clk_grp[1]),
        .rst_n          (rst_core_n),
        .wr_en          (ab_wr_en),
        .wr_addr        (ab_wr_addr),
        .wr_data        (ab_wr_data),
        .wr_rev_start   (ab_wr_rev_start),
        .wr_last        (ab_wr_last),
        .rev_complete   (rev_complete),
        .extract_start  (extract_start),
        .extract_buffer (extract_buffer),
        .rd_en          (ab_rd),
        .rd_buffer      (ab_rd_buffer),
        .rd_addr        (ab_rd_addr),
        .rd_data        (ab_rd_data),
        .bist_hold      (bist_hold),
        .mark           (mark),
        .tach_mute      (tach_mute),
        .resamp_idle    (resamp_idle),
        .ab0_men        (ab_men[0]),
        .ab0_wen        (ab_wen[0]),
        .ab0_addr       (ab_addr[0]),
        .ab0_din        (ab_din[0]),
        .ab0_dout       (ab_dout[0]),
        .ab1_men        (ab_men[1]),
        .ab1_wen        (ab_wen[1]),
        .ab1_addr       (ab_addr[1]),
        .ab1_din        (ab_din[1]),
        .ab1_dout       (ab_dout[1]),
        .ab2_men        (ab_men[2]),
        .ab2_wen        (ab_wen[2]),
        .ab2_addr       (ab_addr[2]),
        .ab2_din        (ab_din[2]),
        .ab2_dout       (ab_dout[2]),
        .ab3_men        (ab_men[3]),
        .ab3_wen        (ab_wen[3]),
        .ab3_addr       (ab_addr[3]),
        .ab3_din        (ab_din[3]),
        .ab3_dout       (ab_dout[3])
    );

    // ========================================================================
    // Extraction and BIST, group 2
    // ========================================================================
    logic        err_rd;
    logic [7:0]  err_rd_addr;
    logic [7:0]  grad_done;
    logic        err_men;
    logic        err_wen;
    logic [7:0]  err_addr;
    logic [47:0] err_din;
    logic [47:0] err_dout;
    logic        extract_idle;
    logic        err_clear_done;

    order_extract u_order_extract (
        .clk                   (clk_grp[2]),
        .rst_n                 (rst_core_n),
        .harm                  (harm),
        .avg                   (avg),
        .mark                  (mark),
        .extract_start         (extract_start),
        .extract_buffer        (extract_buffer),
        .ab_rd                 (ab_rd),
        .ab_rd_buffer          (ab_rd_buffer),
        .ab_rd_addr            (ab_rd_addr),
        .ab_rd_data            (ab_rd_data),
        .err_rd                (err_rd),
        .err_rd_addr           (err_rd_addr),
        .grad_done             (grad_done),
        .err_men               (err_men),
        .err_wen               (err_wen),
        .err_addr              (err_addr),
        .err_din               (err_din),
        .err_dout              (err_dout),
        .bist_hold             (bist_hold),
        .bist_end              (bist_end),
        .extract_idle          (extract_idle),
        .err_clear_done        (err_clear_done),
        .alarm_extract_overrun (alarm_extract_overrun)
    );

    logic              units_idle;
    logic              solver_idle;
    logic              synth_idle;
    logic              bist_done_flag;
    logic              bist_fail_flag;
    logic [9:0]        wide_bist_en;
    logic [9:0]        wide_bist_men;
    logic [9:0]        wide_bist_wen;
    logic [9:0][8:0]   wide_bist_addr;
    logic [9:0][63:0]  wide_bist_din;
    logic [9:0][63:0]  wide_bist_dout;
    logic [1:0]        narrow_bist_en;
    logic [1:0]        narrow_bist_men;
    logic [1:0]        narrow_bist_wen;
    logic [1:0][7:0]   narrow_bist_addr;
    logic [1:0][47:0]  narrow_bist_din;
    logic [1:0][47:0]  narrow_bist_dout;

    assign units_idle = solver_idle && extract_idle && resamp_idle && synth_idle && parse_idle;

    // The memory test keeps its start edge and result through a core
    // pipeline reset, so it runs on the port reset.
    mbist u_mbist (
        .clk              (clk_grp[2]),
        .rst_n            (rst_port_n),
        .bist_start       (bist_start),
        .units_idle       (units_idle),
        .bist_hold        (bist_hold),
        .bist_active      (bist_active),
        .bist_end         (bist_end),
        .bist_done        (bist_done_flag),
        .bist_fail        (bist_fail_flag),
        .wide_bist_en     (wide_bist_en),
        .wide_bist_men    (wide_bist_men),
        .wide_bist_wen    (wide_bist_wen),
        .wide_bist_addr   (wide_bist_addr),
        .wide_bist_din    (wide_bist_din),
        .wide_bist_dout   (wide_bist_dout),
        .narrow_bist_en   (narrow_bist_en),
        .narrow_bist_men  (narrow_bist_men),
        .narrow_bist_wen  (narrow_bist_wen),
        .narrow_bist_addr (narrow_bist_addr),
        .narrow_bist_din  (narrow_bist_din),
        .narrow_bist_dout (narrow_bist_dout)
    );

    // ========================================================================
    // Solver, groups 2 and 3, and synthesis, group 1
    // ========================================================================
    logic             init_done;
    logic [7:0]       active;
    logic [7:0]       ready;
    logic [7:0]       bank;
    logic [3:0]       tm_men;
    logic [3:0]       tm_wen;
    logic [3:0][8:0]  tm_addr;
    logic [63:0]      tm_din;
    logic [3:0][63:0] tm_dout;
    logic [1:0]       ch_men;
    logic [1:0]       ch_wen;
    logic [1:0][8:0]  ch_addr;
    logic [63:0]      ch_din;
    logic [1:0][63:0] ch_dout;
    logic             amp_req;
    logic             amp_we;
    logic [7:0]       amp_addr;
    logic [47:0]      amp_wdata;
    logic             amp_gnt;
    logic [47:0]      amp_dout;
    logic             solve_start;
    logic [7:0]       solve_covered;
    logic             solve_done;
    logic [15:0]      solve_cycles;
    logic [15:0]      solve_max;

    solver #(
        .SOLVER_LANES (SOLVER_LANES)
    ) u_solver (
        .clk           (clk_grp[3]),
        .clk_vec       (clk_grp),
        .rst_n         (rst_core_n),
        .scan_enable   (scan_enable),
        .mark          (mark),
        .locked        (locked),
        .adapt         (adapt_run),
        .init_done     (init_done),
        .bist_hold     (bist_hold),
        .ready         (ready),
        .bank          (bank),
        .mu            (mu),
        .leak          (leak),
        .stat_clear    (stat_clear),
        .cfg_wr        (cfg_wr),
        .cfg_wr_fac    (cfg_wr_fac),
        .cfg_wr_order  (cfg_wr_order),
        .cfg_wr_word   (cfg_wr_word),
        .cfg_wr_data   (cfg_wr_data),
        .tm_men        (tm_men),
        .tm_wen        (tm_wen),
        .tm_addr       (tm_addr),
        .tm_din        (tm_din),
        .tm_dout       (tm_dout),
        .ch_men        (ch_men),
        .ch_wen        (ch_wen),
        .ch_addr       (ch_addr),
        .ch_din        (ch_din),
        .ch_dout       (ch_dout),
        .err_rd        (err_rd),
        .err_rd_addr   (err_rd_addr),
        .err_dout      (err_dout),
        .grad_done     (grad_done),
        .amp_req       (amp_req),
        .amp_we        (amp_we),
        .amp_addr      (amp_addr),
        .amp_wdata     (amp_wdata),
        .amp_gnt       (amp_gnt),
        .amp_dout      (amp_dout),
        .solve_start   (solve_start),
        .solve_active  (),
        .solve_covered (solve_covered),
        .solve_done    (solve_done),
        .solve_cycles  (solve_cycles),
        .solve_max     (solve_max),
        .solver_idle   (solver_idle)
    );

    logic              amp_men;
    logic              amp_wen;
    logic [7:0]        amp_mem_addr;
    logic [47:0]       amp_din;
    logic              out_toggle;
    logic [15:0][15:0] out_samples;

    order_synth u_order_synth (
        .clk              (clk_grp[1]),
        .rst_n            (rst_core_n),
        .port_rst_n       (rst_port_n),
        .frame_commit     (frame_commit),
        .mark_armed       (mark_armed),
        .frame_done       (frame_done),
        .last_point       (last_point),
        .locked           (locked),
        .output_en        (output_run),
        .harm             (harm),
        .gain             (gain),
        .swap_frames      (swap),
        .cfg_wr           (cfg_wr),
        .cfg_wr_order     (cfg_wr_order),
        .commit_valid     (commit_valid),
        .commit_mask      (commit_mask),
        .core_reset_req   (rst_core_req),
        .solve_start      (solve_start),
        .solve_covered    (solve_covered),
        .solve_done       (solve_done),
        .amp_req          (amp_req),
        .amp_we           (amp_we),
        .amp_addr         (amp_addr),
        .amp_wdata        (amp_wdata),
        .amp_gnt          (amp_gnt),
        .amp_mem_men      (amp_men),
        .amp_mem_wen      (amp_wen),
        .amp_mem_addr     (amp_mem_addr),
        .amp_mem_din      (amp_din),
        .amp_mem_dout     (amp_dout),
        .err_clear_done   (err_clear_done),
        .bist_hold        (bist_hold),
        .bist_end         (bist_end),
        .init_done        (init_done),
        .synth_idle       (synth_idle),
        .active           (active),
        .ready            (ready),
        .bank             (bank),
        .alarm_solve_late (alarm_solve_late),
        .out_toggle       (out_toggle),
        .out_samples      (out_samples)
    );

    // ========================================================================
    // Drive port
    // ========================================================================
    logic [7:0][15:0] status;

    always_comb begin
        status[0] = {active, 2'b00, init_done, bist_active, bist_fail_flag, bist_done_flag, alarm_any, locked};
        status[1] = {bank, ready};
        status[2] = {6'd0, rev_len};
        status[3] = solve_cycles;
        status[4] = solve_max;
        status[5] = {9'd0, alarms};
        status[6] = {ovf_count, err_count};
        status[7] = rev_count;
    end

    drv_tx u_drv_tx (
        .clk          (drv_domain_clk),
        .rst_n        (rst_drv_n),
        .core_rst_n   (rst_core_n),
        .out_toggle   (out_toggle),
        .out_samples  (out_samples),
        .status       (status),
        .bist_active  (bist_active),
        .locked       (locked),
        .alarm_any    (alarm_any),
        .bist_done_in (bist_done_flag),
        .bist_fail_in (bist_fail_flag),
        .drv_valid    (drv_valid),
        .drv_data     (drv_data),
        .sts_lock     (sts_lock),
        .sts_alarm    (sts_alarm),
        .bist_done    (bist_done),
        .bist_fail    (bist_fail)
    );

    // ========================================================================
    // Macros
    // ========================================================================
    sram_512x64 u_ab0 (
        .clk (clk_grp[1]), .men (ab_men[0]), .wen (ab_wen[0]), .addr (ab_addr[0]), .din (ab_din[0]), .dout (ab_dout[0]),
        .bist_en (wide_bist_en[0]), .bist_men (wide_bist_men[0]), .bist_wen (wide_bist_wen[0]),
        .bist_addr (wide_bist_addr[0]), .bist_din (wide_bist_din[0]), .bist_dout (wide_bist_dout[0])
    );

    sram_512x64 u_ab1 (
        .clk (clk_grp[1]), .men (ab_men[1]), .wen (ab_wen[1]), .addr (ab_addr[1]), .din (ab_din[1]), .dout (ab_dout[1]),
        .bist_en (wide_bist_en[1]), .bist_men (wide_bist_men[1]), .bist_wen (wide_bist_wen[1]),
        .bist_addr (wide_bist_addr[1]), .bist_din (wide_bist_din[1]), .bist_dout (wide_bist_dout[1])
    );

    sram_512x64 u_ab2 (
        .clk (clk_grp[1]), .men (ab_men[2]), .wen (ab_wen[2]), .addr (ab_addr[2]), .din (ab_din[2]), .dout (ab_dout[2]),
        .bist_en (wide_bist_en[2]), .bist_men (wide_bist_men[2]), .bist_wen (wide_bist_wen[2]),
        .bist_addr (wide_bist_addr[2]), .bist_din (wide_bist_din[2]), .bist_dout (wide_bist_dout[2])
    );

    sram_512x64 u_ab3 (
        .clk (clk_grp[1]), .men (ab_men[3]), .wen (ab_wen[3]), .addr (ab_addr[3]), .din (ab_din[3]), .dout (ab_dout[3]),
        .bist_en (wide_bist_en[3]), .bist_men (wide_bist_men[3]), .bist_wen (wide_bist_wen[3]),
        .bist_addr (wide_bist_addr[3]), .bist_din (wide_bist_din[3]), .bist_dout (wide_bist_dout[3])
    );

    sram_512x64 u_tm0 (
        .clk (clk_grp[3]), .men (tm_men[0]), .wen (tm_wen[0]), .addr (tm_addr[0]), .din (tm_din), .dout (tm_dout[0]),
        .bist_en (wide_bist_en[4]), .bist_men (wide_bist_men[4]), .bist_wen (wide_bist_wen[4]),
        .bist_addr (wide_bist_addr[4]), .bist_din (wide_bist_din[4]), .bist_dout (wide_bist_dout[4])
    );

    sram_512x64 u_tm1 (
        .clk (clk_grp[3]), .men (tm_men[1]), .wen (tm_wen[1]), .addr (tm_addr[1]), .din (tm_din), .dout (tm_dout[1]),
        .bist_en (wide_bist_en[5]), .bist_men (wide_bist_men[5]), .bist_wen (wide_bist_wen[5]),
        .bist_addr (wide_bist_addr[5]), .bist_din (wide_bist_din[5]), .bist_dout (wide_bist_dout[5])
    );

    sram_512x64 u_tm2 (
        .clk (clk_grp[3]), .men (tm_men[2]), .wen (tm_wen[2]), .addr (tm_addr[2]), .din (tm_din), .dout (tm_dout[2]),
        .bist_en (wide_bist_en[6]), .bist_men (wide_bist_men[6]), .bist_wen (wide_bist_wen[6]),
        .bist_addr (wide_bist_addr[6]), .bist_din (wide_bist_din[6]), .bist_dout (wide_bist_dout[6])
    );

    sram_512x64 u_tm3 (
        .clk (clk_grp[3]), .men (tm_men[3]), .wen (tm_wen[3]), .addr (tm_addr[3]), .din (tm_din), .dout (tm_dout[3]),
        .bist_en (wide_bist_en[7]), .bist_men (wide_bist_men[7]), .bist_wen (wide_bist_wen[7]),
        .bist_addr (wide_bist_addr[7]), .bist_din (wide_bist_din[7]), .bist_dout (wide_bist_dout[7])
    );

    sram_512x64 u_ch0 (
        .clk (clk_grp[3]), .men (ch_men[0]), .wen (ch_wen[0]), .addr (ch_addr[0]), .din (ch_din), .dout (ch_dout[0]),
        .bist_en (wide_bist_en[8]), .bist_men (wide_bist_men[8]), .bist_wen (wide_bist_wen[8]),
        .bist_addr (wide_bist_addr[8]), .bist_din (wide_bist_din[8]), .bist_dout (wide_bist_dout[8])
    );

    sram_512x64 u_ch1 (
        .clk (clk_grp[3]), .men (ch_men[1]), .wen (ch_wen[1]), .addr (ch_addr[1]), .din (ch_din), .dout (ch_dout[1]),
        .bist_en (wide_bist_en[9]), .bist_men (wide_bist_men[9]), .bist_wen (wide_bist_wen[9]),
        .bist_addr (wide_bist_addr[9]), .bist_din (wide_bist_din[9]), .bist_dout (wide_bist_dout[9])
    );

    sram_256x48 u_err (
        .clk (clk_grp[2]), .men (err_men), .wen (err_wen), .addr (err_addr), .din (err_din), .dout (err_dout),
        .bist_en (narrow_bist_en[0]), .bist_men (narrow_bist_men[0]), .bist_wen (narrow_bist_wen[0]),
        .bist_addr (narrow_bist_addr[0]), .bist_din (narrow_bist_din[0]), .bist_dout (narrow_bist_dout[0])
    );

    sram_256x48 u_amp (
        .clk (clk_grp[3]), .men (amp_men), .wen (amp_wen), .addr (amp_mem_addr), .din (amp_din), .dout (amp_dout),
        .bist_en (narrow_bist_en[1]), .bist_men (narrow_bist_men[1]), .bist_wen (narrow_bist_wen[1]),
        .bist_addr (narrow_bist_addr[1]), .bist_din (narrow_bist_din[1]), .bist_dout (narrow_bist_dout[1])
    );

endmodule
