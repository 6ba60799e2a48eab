// ============================================================================
// test_clock.sv : stagger groups, drive divider, clock muxes, resets
// ============================================================================

module test_clock (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       test_mode,
    input  logic       scan_en,
    input  logic       smp_clk,

    // soft reset requests, one-cycle pulses
    input  logic       rst_smp_req,
    input  logic       rst_core_req,
    input  logic       rst_drv_req,

    // clocks
    output logic [3:0] clk_grp,
    output logic       drv_clk_div,
    output logic       drv_clk,
    output logic       smp_domain_clk,
    output logic       drv_domain_clk,
    output logic       scan_enable,

    // resets
    output logic       rst_port_n,
    output logic       rst_core_n,
    output logic       rst_smp_n,
    output logic       rst_smp_core_n,
    output logic       rst_drv_n
);

    localparam int STRETCH = 32;

    // ------------------------------------------------------------------------
    // Stagger phase
    // ------------------------------------------------------------------------
    // Every register here holds the value for the next rising edge of clk, so
    // that the latch in each clock gate sees it for the whole low phase.
    logic [1:0] phase_q;
    logic [1:0] phase_next;
    logic       scan_en_q;
    logic       scan_enable_q;
    logic       scan_target_q;
    logic       quiet_q;
    logic       quiet_next;
    logic       scan_wanted;
    logic       round_end;
    logic [3:0] grp_en_q;
    logic [3:0] grp_en_next;
    logic       drv_div_q;
    logic       drv_clk_q;

    assign phase_next  = phase_q + 2'd1;
    assign round_end   = (phase_q == 2'd3);
    assign scan_wanted = test_mode && scan_en_q;

    // A change of scan_en is taken at the end of a round and followed by one
    // round in which no group pulses, so a shift round is never split.
    always_comb begin
        quiet_next = quiet_q;
        if (round_end) begin
            quiet_next = (scan_wanted != scan_enable_q);
        end
    end

    always_comb begin
        grp_en_next = 4'b1111;
        if (test_mode) begin
            if (quiet_next) begin
                grp_en_next = 4'b0000;
            end else if (scan_enable_q) begin
                grp_en_next = 4'b0001 << phase_next;
            end else begin
                grp_en_next = (phase_next == 2'd0) ? 4'b1111 : 4'b0000;
            end
        end
    end

    // The test clocking leaves reset on the synchronized port reset, because
    // the phase counter and the divider change state in their first cycle.
    // The forwarded drive clock is held low until then. It rises on the edge
    // that drv_clk_div passes and falls two cycles later. It follows drv_div_q
    // and not the phase, so its first rise after reset comes with the first
    // pulse of drv_clk_div.
    always_ff @(posedge clk or negedge rst_port_n) begin
        if (!rst_port_n) begin
            phase_q       <= 2'd0;
            scan_en_q     <= 1'b0;
            scan_enable_q <= 1'b0;
            scan_target_q <= 1'b0;
            quiet_q       <= 1'b0;
            grp_en_q      <= 4'b1111;
            drv_div_q     <= 1'b0;
            drv_clk_q     <= 1'b0;
        end else begin
            phase_q   <= phase_next;
            scan_en_q <= scan_en;
            quiet_q   <= quiet_next;
            grp_en_q  <= grp_en_next;
            drv_div_q <= (phase_next == 2'd0);
            drv_clk_q <= drv_div_q || (drv_clk_q && phase_q == 2'd1);

            if (round_end) begin
                scan_target_q <= scan_wanted;
            end
            if (quiet_q && phase_q == 2'd0) begin
                scan_enable_q <= scan_target_q;
            end
        end
    end

    assign scan_enable = scan_enable_q;
    assign drv_clk     = drv_clk_q;

    // ------------------------------------------------------------------------
    // Group clock gates and drive divider
    // ------------------------------------------------------------------------
    // The test enables stay low here: in shift they would open every group on
    // every pulse and undo the stagger.
    clock_gate u_grp_gate0 (.clk(clk), .en(grp_en_q[0]), .test_en(1'b0), .gclk(clk_grp[0]));
    clock_gate u_grp_gate1 (.clk(clk), .en(grp_en_q[1]), .test_en(1'b0), .gclk(clk_grp[1]));
    clock_gate u_grp_gate2 (.clk(clk), .en(grp_en_q[2]), .test_en(1'b0), .gclk(clk_grp[2]));
    clock_gate u_grp_gate3 (.clk(clk), .en(grp_en_q[3]), .test_en(1'b0), .gclk(clk_grp[3]));

    // One pulse of clk in four, on the same edge as group 0.
    clock_gate u_drv_gate (
        .clk     (clk),
        .en      (drv_div_q),
        .test_en (1'b0),
        .gclk    (drv_clk_div)
    );

    // ------------------------------------------------------------------------
    // Domain clock muxes
    // ------------------------------------------------------------------------
    clock_mux u_smp_mux (
        .clk0    (smp_clk),
        .clk1    (clk_grp[0]),
        .sel     (test_mode),
        .clk_out (smp_domain_clk)
    );

    clock_mux u_drv_mux (
        .clk0    (drv_clk_div),
        .clk1    (clk_grp[3]),
        .sel     (test_mode),
        .clk_out (drv_domain_clk)
    );

    // ------------------------------------------------------------------------
    // Soft reset stretch
    // ------------------------------------------------------------------------
    // Requests are ignored in test mode, where cfg_regs is part of a chain.
    logic [5:0] smp_count_q;
    logic [5:0] core_count_q;
    logic [5:0] drv_count_q;
    logic       smp_hold_q;
    logic       core_hold_q;
    logic       drv_hold_q;

    always_ff @(posedge clk or negedge rst_port_n) begin
        if (!rst_port_n) begin
            smp_count_q  <= 6'd0;
            core_count_q <= 6'd0;
            drv_count_q  <= 6'd0;
            smp_hold_q   <= 1'b0;
            core_hold_q  <= 1'b0;
            drv_hold_q   <= 1'b0;
        end else begin
            if (rst_smp_req && !test_mode) begin
                smp_count_q <= 6'(STRETCH - 1);
                smp_hold_q  <= 1'b1;
            end else if (smp_count_q != 6'd0) begin
                smp_count_q <= smp_count_q - 6'd1;
            end else begin
                smp_hold_q <= 1'b0;
            end

            if (rst_core_req && !test_mode) begin
                core_count_q <= 6'(STRETCH - 1);
                core_hold_q  <= 1'b1;
            end else if (core_count_q != 6'd0) begin
                core_count_q <= core_count_q - 6'd1;
            end else begin
                core_hold_q <= 1'b0;
            end

            if (rst_drv_req && !test_mode) begin
                drv_count_q <= 6'(STRETCH - 1);
                drv_hold_q  <= 1'b1;
            end else if (drv_count_q != 6'd0) begin
                drv_count_q <= drv_count_q - 6'd1;
            end else begin
                drv_hold_q <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reset synchronizers
    // ------------------------------------------------------------------------
    logic smp_reset_in_n;
    logic core_reset_in_n;
    logic drv_reset_in_n;

    assign smp_reset_in_n  = rst_n && !smp_hold_q;
    assign core_reset_in_n = rst_n && !core_hold_q;
    assign drv_reset_in_n  = rst_n && !drv_hold_q;

    reset_sync u_port_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_port_n)
    );

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (core_reset_in_n),
        .test_mode (test_mode),
        .rst_n_out (rst_core_n)
    );

    reset_sync u_smp_reset (
        .clk       (smp_domain_clk),
        .rst_n_in  (smp_reset_in_n),
        .test_mode (test_mode),
        .rst_n_out (rst_smp_n)
    );

    reset_sync u_smp_core_reset (
        .clk       (clk),
        .rst_n_in  (smp_reset_in_n),
        .test_mode (test_mode),
        .rst_n_out (rst_smp_core_n)
    );

    reset_sync u_drv_reset (
        .clk       (drv_domain_clk),
        .rst_n_in  (drv_reset_in_n),
        .test_mode (test_mode),
        .rst_n_out (rst_drv_n)
    );

endmodule
