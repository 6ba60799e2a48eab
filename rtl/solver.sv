// ============================================================================
// solver.sv : gradient, substitution and amplitude update
// ============================================================================

module solver
    import solver_pkg::*;
#(
    parameter int SOLVER_LANES = 2
) (
    input  logic                clk,
    input  logic [3:0]          clk_vec,
    input  logic                rst_n,
    input  logic                scan_enable,

    // solve control
    input  logic                mark,
    input  logic                locked,
    input  logic                adapt,
    input  logic                init_done,
    input  logic                bist_hold,
    input  logic [7:0]          ready,
    input  logic [7:0]          bank,
    input  logic [15:0]         mu,
    input  logic [4:0]          leak,
    input  logic                stat_clear,

    // configuration writes
    input  logic                cfg_wr,
    input  logic                cfg_wr_fac,
    input  logic [2:0]          cfg_wr_order,
    input  logic [7:0]          cfg_wr_word,
    input  logic [63:0]         cfg_wr_data,

    // transfer matrices u_tm0 to u_tm3
    output logic [3:0]          tm_men,
    output logic [3:0]          tm_wen,
    output logic [3:0][8:0]     tm_addr,
    output logic [63:0]         tm_din,
    input  logic [3:0][63:0]    tm_dout,

    // factors u_ch0 and u_ch1
    output logic [1:0]          ch_men,
    output logic [1:0]          ch_wen,
    output logic [1:0][8:0]     ch_addr,
    output logic [63:0]         ch_din,
    input  logic [1:0][63:0]    ch_dout,

    // errors
    output logic                err_rd,
    output logic [7:0]          err_rd_addr,
    input  logic [47:0]         err_dout,
    output logic [7:0]          grad_done,

    // amplitudes
    output logic                amp_req,
    output logic                amp_we,
    output logic [7:0]          amp_addr,
    output logic [47:0]         amp_wdata,
    input  logic                amp_gnt,
    input  logic [47:0]         amp_dout,

    // status
    output logic                solve_start,
    output logic                solve_active,
    output logic [7:0]          solve_covered,
    output logic                solve_done,
    output logic [15:0]         solve_cycles,
    output logic [15:0]         solve_max,
    output logic                solver_idle
);

    localparam int LANES = SOLVER_LANES;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    op_t                  op;
    lane_op_t [LANES-1:0] lane_op;
    logic [1:0]           tm_read;
    logic [1:0][1:0]      tm_macro;
    logic [1:0][8:0]      tm_address;
    logic                 ch_read;
    logic                 ch_macro;
    logic [8:0]           ch_address;
    logic                 start_now;
    logic                 pipe_busy;
    logic                 update_idle;
    logic                 update_write;
    logic                 flush;

    solver_seq #(
        .LANES (LANES)
    ) u_seq (
        .clk           (clk),
        .rst_n         (rst_n),
        .mark          (mark),
        .locked        (locked),
        .adapt         (adapt),
        .init_done     (init_done),
        .bist_hold     (bist_hold),
        .ready         (ready),
        .stat_clear    (stat_clear),
        .stall         (cfg_wr),
        .pipe_busy     (pipe_busy),
        .update_idle   (update_idle),
        .update_write  (update_write),
        .start_now     (start_now),
        .solve_start   (solve_start),
        .solve_active  (solve_active),
        .solve_covered (solve_covered),
        .solve_done    (solve_done),
        .solve_cycles  (solve_cycles),
        .solve_max     (solve_max),
        .solver_idle   (solver_idle),
        .flush         (flush),
        .grad_done     (grad_done),
        .op            (op),
        .lane_op       (lane_op),
        .tm_read       (tm_read),
        .tm_macro      (tm_macro),
        .tm_address    (tm_address),
        .ch_read       (ch_read),
        .ch_macro      (ch_macro),
        .ch_address    (ch_address),
        .err_read      (err_rd),
        .err_address   (err_rd_addr)
    );

    // ------------------------------------------------------------------------
    // Macro ports
    // ------------------------------------------------------------------------

    // A configuration write has the port to itself, because the sequencer
    // holds its own issue in that cycle.
    logic [3:0] tm_config;
    logic [1:0] ch_config;

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            tm_config[m] = cfg_wr && !cfg_wr_fac && cfg_wr_order[2:1] == 2'(m);
            tm_men[m]    = tm_config[m]
                           || (tm_read[0] && tm_macro[0] == 2'(m))
                           || (tm_read[1] && tm_macro[1] == 2'(m));
            tm_wen[m]    = tm_config[m];
            if (tm_config[m]) begin
                tm_addr[m] = {cfg_wr_order[0], cfg_wr_word};
            end else if (tm_read[1] && tm_macro[1] == 2'(m)) begin
                tm_addr[m] = tm_address[1];
            end else begin
                tm_addr[m] = tm_address[0];
            end
        end

        for (int m = 0; m < 2; m++) begin
            ch_config[m] = cfg_wr && cfg_wr_fac && cfg_wr_order[2] == 1'(m);
            ch_men[m]    = ch_config[m] || (ch_read && ch_macro == 1'(m));
            ch_wen[m]    = ch_config[m];
            ch_addr[m]   = ch_config[m] ? {cfg_wr_order[1:0], cfg_wr_word[6:0]} : ch_address;
        end
    end

    assign tm_din = cfg_wr_data;
    assign ch_din = cfg_wr_data;

    // ------------------------------------------------------------------------
    // Operation pipeline
    // ------------------------------------------------------------------------

    op_t                  op_s1;
    op_t                  op_s2;
    op_t                  op_s3;
    op_t                  op_s4;
    op_t                  op_s5;
    op_t                  op_s6;
    lane_op_t [LANES-1:0] lane_s1;
    lane_op_t [LANES-1:0] lane_s2;
    lane_op_t [LANES-1:0] lane_s3;
    lane_op_t [LANES-1:0] lane_s4;
    lane_op_t [LANES-1:0] lane_s5;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_s1   <= '0;
            op_s2   <= '0;
            op_s3   <= '0;
            op_s4   <= '0;
            op_s5   <= '0;
            op_s6   <= '0;
            lane_s1 <= '0;
            lane_s2 <= '0;
            lane_s3 <= '0;
            lane_s4 <= '0;
            lane_s5 <= '0;
        end else begin
            op_s1   <= op;
            op_s2   <= op_s1;
            op_s3   <= op_s2;
            op_s4   <= op_s3;
            op_s5   <= op_s4;
            op_s6   <= op_s5;
            lane_s1 <= lane_op;
            lane_s2 <= lane_s1;
            lane_s3 <= lane_s2;
            lane_s4 <= lane_s3;
            lane_s5 <= lane_s4;
        end
    end

    assign pipe_busy = op_s1.valid || op_s2.valid || op_s3.valid || op_s4.valid
                       || op_s5.valid || op_s6.valid;

    // ------------------------------------------------------------------------
    // Memory words (s2)
    // ------------------------------------------------------------------------

    logic [63:0] word0;
    logic [63:0] word1;
    logic [47:0] error_a_q;
    logic [47:0] error_b_q;
    logic [47:0] error_a;
    logic [47:0] error_b;

    assign word0 = (op_s2.mode == MODE_GRADIENT) ? tm_dout[op_s2.order[2:1]] : ch_dout[op_s2.order[2]];
    assign word1 = tm_dout[op_s2.order_b[2:1]];

    // The error data is taken exactly two cycles after the read, because the
    // extractor's own reads move the shared output afterwards. The operation
    // that issued the read uses it in the same cycle.
    assign error_a = (op_s2.valid && op_s2.error_a) ? err_dout : error_a_q;
    assign error_b = (op_s2.valid && op_s2.error_b) ? err_dout : error_b_q;

    always_ff @(posedge clk) begin
        error_a_q <= error_a;
        error_b_q <= error_b;
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    logic [LANES-1:0][47:0]      lane_read;
    logic signed [40:0]          lane_term_re [LANES];
    logic signed [40:0]          lane_term_im [LANES];
    logic [LANES-1:0][47:0]      lane_write;
    logic [LANES-1:0][7:0][15:0] lane_strobe;
    logic [7:0][15:0]            write_strobe;
    logic [7:0][15:0][47:0]      vectors;
    logic [47:0]                 d_value;
    logic [47:0]                 d_write;
    logic [47:0]                 finish_value;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        localparam int ELEMENTS = (16 - l + LANES - 1) / LANES;

        logic [7:0][ELEMENTS-1:0][47:0] owned;
        logic [7:0][ELEMENTS-1:0]       strobe;

        for (genvar k = 0; k < 8; k++) begin : g_order
            for (genvar m = 0; m < ELEMENTS; m++) begin : g_element
                assign owned[k][m]                      = vectors[k][l + m * LANES];
                assign lane_strobe[l][k][l + m * LANES] = strobe[k][m];
            end
            for (genvar j = 0; j < 16; j++) begin : g_other
                if (j % LANES != l) begin : g_zero
                    assign lane_strobe[l][k][j] = 1'b0;
                end
            end
        end

        solver_lane #(
            .LANES    (LANES),
            .LANE     (l),
            .ELEMENTS (ELEMENTS)
        ) u_lane (
            .clk          (clk_vec[lane_group(l)]),
            .rst_n        (rst_n),
            .op_s2        (op_s2),
            .op_s3        (op_s3),
            .op_s4        (op_s4),
            .op_s5        (op_s5),
            .op_s6        (op_s6),
            .lane_s1      (lane_s1[l]),
            .lane_s2      (lane_s2[l]),
            .lane_s4      (lane_s4[l]),
            .lane_s5      (lane_s5[l]),
            .word0        (word0),
            .word1        (word1),
            .error_a      (error_a),
            .error_b      (error_b),
            .d_value      (d_value),
            .d_write      (d_write),
            .finish_value (finish_value),
            .owned        (owned),
            .read_data    (lane_read[l]),
            .term_re      (lane_term_re[l]),
            .term_im      (lane_term_im[l]),
            .write_data   (lane_write[l]),
            .write_strobe (strobe)
        );
    end

    always_comb begin
        write_strobe = '0;
        for (int l = 0; l < LANES; l++) begin
            write_strobe = write_strobe | lane_strobe[l];
        end
    end

    // ------------------------------------------------------------------------
    // Working vectors
    // ------------------------------------------------------------------------

    solver_vectors #(
        .LANES (LANES)
    ) u_vectors (
        .clk_vec      (clk_vec),
        .scan_enable  (scan_enable),
        .write_data   (lane_write),
        .write_strobe (write_strobe),
        .vectors      (vectors)
    );

    // ------------------------------------------------------------------------
    // Row finish
    // ------------------------------------------------------------------------

    logic                     back_finish_s2;
    logic [1:0]               owner_s2;
    logic [47:0]              owner_read;
    logic signed [15:0]       reciprocal_s2;
    logic signed [15:0]       reciprocal_s3;
    logic signed [15:0]       reciprocal_s4;
    logic signed [15:0]       reciprocal_s5;
    logic [47:0]              diagonal_s3;
    logic [47:0]              diagonal_s4;
    logic signed [45:0]       row_re;
    logic signed [45:0]       row_im;
    logic signed [45:0]       row_sum_re;
    logic signed [45:0]       row_sum_im;
    logic signed [45:0]       add_re;
    logic signed [45:0]       add_im;
    logic [47:0]              t_value;
    logic [47:0]              scale_in;
    logic signed [15:0]       scale_by;
    logic signed [31:0]       scale_re_high;
    logic signed [32:0]       scale_re_low;
    logic signed [31:0]       scale_im_high;
    logic signed [32:0]       scale_im_low;
    logic signed [39:0]       scaled_re;
    logic signed [39:0]       scaled_im;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            back_finish_s2 <= 1'b0;
            owner_s2       <= '0;
        end else begin
            back_finish_s2 <= op_s1.valid && op_s1.mode == MODE_BACK && op_s1.reciprocal;
            owner_s2       <= 2'(int'(op_s1.row) % LANES);
        end
    end

    always_comb begin
        owner_read = lane_read[0];
        for (int l = 1; l < LANES; l++) begin
            if (owner_s2 == 2'(l)) begin
                owner_read = lane_read[l];
            end
        end
    end

    // r[i] is the real part of its half, the imaginary 16 bits are ignored
    assign reciprocal_s2 = ch_dout[op_s2.order[2]][32 * op_s2.row[0] +: 16];

    always_ff @(posedge clk) begin
        reciprocal_s3 <= reciprocal_s2;
        reciprocal_s4 <= reciprocal_s3;
        reciprocal_s5 <= reciprocal_s4;
        diagonal_s3   <= owner_read;
        diagonal_s4   <= diagonal_s3;
    end

    // forward row sum over all lanes (s4)
    always_comb begin
        add_re = '0;
        add_im = '0;
        for (int l = 0; l < LANES; l++) begin
            if (lane_s4[l].valid) begin
                add_re = add_re + 46'(lane_term_re[l]);
                add_im = add_im + 46'(lane_term_im[l]);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (op_s4.valid && op_s4.mode == MODE_FORWARD && !op_s4.reciprocal) begin
            row_re <= (op_s4.row_first ? 46'sd0 : row_re) + add_re;
            row_im <= (op_s4.row_first ? 46'sd0 : row_im) + add_im;
        end
    end

    // t of the row (s4), row 0 has no products
    assign row_sum_re = op_s4.empty_row ? 46'sd0 : row_re;
    assign row_sum_im = op_s4.empty_row ? 46'sd0 : row_im;

    always_ff @(posedge clk) begin
        t_value[23:0]  <= saturate24(48'($signed(diagonal_s4[23:0])) - 48'(row_sum_re >>> 12));
        t_value[47:24] <= saturate24(48'($signed(diagonal_s4[47:24])) - 48'(row_sum_im >>> 12));
    end

    // One scaling multiplier serves both passes: back substitution scales
    // the diagonal element from s2, forward substitution scales t from s5.
    // It is split on the reciprocal like the lane multipliers.
    assign scale_in = back_finish_s2 ? owner_read : t_value;
    assign scale_by = back_finish_s2 ? reciprocal_s2 : reciprocal_s5;

    always_ff @(posedge clk) begin
        scale_re_high <= $signed(scale_in[23:0]) * $signed(scale_by[15:8]);
        scale_re_low  <= $signed(scale_in[23:0]) * $signed({1'b0, scale_by[7:0]});
        scale_im_high <= $signed(scale_in[47:24]) * $signed(scale_by[15:8]);
        scale_im_low  <= $signed(scale_in[47:24]) * $signed({1'b0, scale_by[7:0]});
    end

    assign scaled_re    = (40'(scale_re_high) <<< 8) + 40'(scale_re_low);
    assign scaled_im    = (40'(scale_im_high) <<< 8) + 40'(scale_im_low);
    assign finish_value = {saturate24(48'(scaled_im >>> 12)), saturate24(48'(scaled_re >>> 12))};

    // back: d for the row's updates, then its own write
    always_ff @(posedge clk) begin
        if (op_s3.valid && op_s3.mode == MODE_BACK && op_s3.reciprocal) begin
            d_value <= finish_value;
        end
        d_write <= d_value;
    end

    // ------------------------------------------------------------------------
    // Amplitude update
    // ------------------------------------------------------------------------

    // Step size and leakage are taken at the mark, so that a register write
    // during the solve cannot give one solve two settings.
    logic [15:0] mu_q;
    logic [4:0]  leak_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mu_q   <= '0;
            leak_q <= '0;
        end else if (start_now) begin
            mu_q   <= mu;
            leak_q <= leak;
        end
    end

    // d on the write bus of its owner lane (s6)
    logic [47:0] landing;

    always_comb begin
        landing = lane_write[0];
        for (int l = 1; l < LANES; l++) begin
            if (int'(op_s6.row) % LANES == l) begin
                landing = lane_write[l];
            end
        end
    end

    solver_amp u_amp (
        .clk        (clk),
        .rst_n      (rst_n),
        .flush      (flush),
        .start      (start_now),
        .ready      (ready),
        .covered    (solve_covered),
        .push       (op_s5.valid && op_s5.mode == MODE_BACK && op_s5.reciprocal && op_s5.covered),
        .landing    (landing),
        .vectors    (vectors),
        .bank       (bank),
        .mu         (mu_q),
        .leak       (leak_q),
        .amp_req    (amp_req),
        .amp_we     (amp_we),
        .amp_addr   (amp_addr),
        .amp_wdata  (amp_wdata),
        .amp_gnt    (amp_gnt),
        .amp_dout   (amp_dout),
        .write_done (update_write),
        .idle       (update_idle)
    );

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // Matrix and factor macros are written by configuration only.
    for (genvar m = 0; m < 4; m++) begin : g_tm_check
        a_tm_write : assert property (@(posedge clk) disable iff (!rst_n)
            tm_wen[m] |-> cfg_wr && !cfg_wr_fac && cfg_wr_order[2:1] == 2'(m));
    end

    for (genvar m = 0; m < 2; m++) begin : g_ch_check
        a_ch_write : assert property (@(posedge clk) disable iff (!rst_n)
            ch_wen[m] |-> cfg_wr && cfg_wr_fac && cfg_wr_order[2] == 1'(m));
    end

    a_config_first : assert property (@(posedge clk) disable iff (!rst_n)
        cfg_wr |-> !tm_read[0] && !tm_read[1] && !ch_read);

    // An element whose result is still in the pipeline must not be read. This
    // is the substitution loop: the write of a finished element has to land
    // before the next row of its order reads it.
    logic [7:0][15:0] pending;
    logic [7:0][15:0] pending_set;

    always_comb begin
        pending_set = '0;
        if (op_s1.valid) begin
            if (op_s1.mode == MODE_FORWARD && op_s1.reciprocal && op_s1.covered) begin
                pending_set[op_s1.order][op_s1.row] = 1'b1;
            end
            for (int l = 0; l < LANES; l++) begin
                if (lane_s1[l].valid && lane_s1[l].write
                    && (op_s1.mode == MODE_BACK || (op_s1.mode == MODE_GRADIENT && op_s1.last))) begin
                    pending_set[lane_s1[l].order][lane_s1[l].element] = 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= '0;
        end else begin
            pending <= (pending & ~write_strobe) | pending_set;
        end
    end

    for (genvar l = 0; l < LANES; l++) begin : g_loop_check
        a_loop : assert property (@(posedge clk) disable iff (!rst_n)
            op_s1.valid && op_s1.mode != MODE_GRADIENT && lane_s1[l].valid
            |-> !pending[lane_s1[l].order][lane_s1[l].element]);
    end

    a_write_expected : assert property (@(posedge clk) disable iff (!rst_n)
        (write_strobe & ~pending) == '0);

    a_amp_covered : assert property (@(posedge clk) disable iff (!rst_n)
        amp_req && amp_we |-> solve_covered[amp_addr[6:4]]);

endmodule
