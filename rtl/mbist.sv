// ============================================================================
// mbist.sv : March C- memory BIST of all twelve macros
// ============================================================================

module mbist (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              bist_start,
    input  logic              units_idle,

    output logic              bist_hold,
    output logic              bist_active,
    output logic              bist_end,
    output logic              bist_done,
    output logic              bist_fail,

    // 512 x 64 macros: u_ab0..u_ab3, u_tm0..u_tm3, u_ch0, u_ch1
    output logic [9:0]        wide_bist_en,
    output logic [9:0]        wide_bist_men,
    output logic [9:0]        wide_bist_wen,
    output logic [9:0][8:0]   wide_bist_addr,
    output logic [9:0][63:0]  wide_bist_din,
    input  logic [9:0][63:0]  wide_bist_dout,

    // 256 x 48 macros: u_err, u_amp
    output logic [1:0]        narrow_bist_en,
    output logic [1:0]        narrow_bist_men,
    output logic [1:0]        narrow_bist_wen,
    output logic [1:0][7:0]   narrow_bist_addr,
    output logic [1:0][47:0]  narrow_bist_din,
    input  logic [1:0][47:0]  narrow_bist_dout
);

    localparam int WIDE   = 10;
    localparam int NARROW = 2;

    typedef enum logic [2:0] {
        IDLE,
        WAIT_IDLE,
        ENTER,
        RUN,
        LEAVE,
        DRAIN
    } state_t;

    logic       start_sync;
    logic       start_prev_q;
    logic       start_rise;
    logic       idle_q;

    state_t     state_q;
    logic [3:0] wait_q;
    logic [2:0] element_q;
    logic       second_op_q;
    logic [8:0] addr_q;
    logic       active_q;
    logic       end_q;
    logic       done_q;
    logic       fail_q;

    // controller outputs
    logic       issue_en;
    logic       issue_men;
    logic       issue_wen;
    logic [8:0] issue_addr;
    logic       issue_data;
    logic       issue_compare;

    logic       two_ops;
    logic       descending;
    logic       read_value;
    logic       write_value;
    logic       element_last;
    logic       op_last;

    // ------------------------------------------------------------------------
    // Start edge
    // ------------------------------------------------------------------------
    sync_2ff u_start_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bist_start),
        .q     (start_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_prev_q <= 1'b0;
            idle_q       <= 1'b0;
        end else begin
            start_prev_q <= start_sync;
            idle_q       <= units_idle;
        end
    end

    assign start_rise = start_sync && !start_prev_q;

    // ------------------------------------------------------------------------
    // March C- sequence
    // ------------------------------------------------------------------------
    // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0,
    // 5 up r0.
    assign two_ops      = (element_q >= 3'd1) && (element_q <= 3'd4);
    assign descending   = (element_q == 3'd3) || (element_q == 3'd4);
    assign read_value   = (element_q == 3'd2) || (element_q == 3'd4);
    assign write_value  = (element_q == 3'd1) || (element_q == 3'd3);
    assign op_last      = !two_ops || second_op_q;
    assign element_last = descending ? (addr_q == 9'd0) : (addr_q == 9'd511);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q     <= IDLE;
            wait_q      <= 4'd0;
            element_q   <= 3'd0;
            second_op_q <= 1'b0;
            addr_q      <= 9'd0;
            active_q    <= 1'b0;
            end_q       <= 1'b0;
            done_q      <= 1'b0;
        end else begin
            end_q <= 1'b0;

            case (state_q)
                IDLE: begin
                    if (start_rise) begin
                        state_q  <= WAIT_IDLE;
                        active_q <= 1'b1;
                        done_q   <= 1'b0;
                    end
                end

                WAIT_IDLE: begin
                    wait_q <= 4'd0;
                    if (idle_q) begin
                        state_q <= ENTER;
                    end
                end

                // Enable rises with the memory enables low around it.
                ENTER: begin
                    wait_q <= wait_q + 4'd1;
                    if (wait_q == 4'd3) begin
                        state_q     <= RUN;
                        element_q   <= 3'd0;
                        second_op_q <= 1'b0;
                        addr_q      <= 9'd0;
                    end
                end

                RUN: begin
                    wait_q <= 4'd0;
                    if (two_ops) begin
                        second_op_q <= !second_op_q;
                    end
                    if (op_last) begin
                        if (element_last) begin
                            element_q <= element_q + 3'd1;
                            addr_q    <= (element_q == 3'd2 || element_q == 3'd3) ? 9'd511 : 9'd0;
                            if (element_q == 3'd5) begin
                                state_q <= LEAVE;
                            end
                        end else if (descending) begin
                            addr_q <= addr_q - 9'd1;
                        end else begin
                            addr_q <= addr_q + 9'd1;
                        end
                    end
                end

                LEAVE: begin
                    wait_q <= wait_q + 4'd1;
                    if (wait_q == 4'd2) begin
                        state_q <= DRAIN;
                        wait_q  <= 4'd0;
                    end
                end

                // Compares in flight finish, and the functional ports stay
                // quiet for a cycle after the enable falls.
                DRAIN: begin
                    wait_q <= wait_q + 4'd1;
                    if (wait_q == 4'd7) begin
                        state_q  <= IDLE;
                        active_q <= 1'b0;
                        end_q    <= 1'b1;
                        done_q   <= 1'b1;
                    end
                end

                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Controller outputs
    // ------------------------------------------------------------------------
    always_comb begin
        issue_en      = (state_q == ENTER && wait_q >= 4'd1)
                     || (state_q == RUN)
                     || (state_q == LEAVE && wait_q <= 4'd1);
        issue_men     = (state_q == RUN);
        issue_wen     = (state_q == RUN) && (element_q == 3'd0 || second_op_q);
        issue_addr    = addr_q;
        issue_data    = write_value;
        issue_compare = (state_q == RUN) && !issue_wen;
    end

    // ------------------------------------------------------------------------
    // Collars
    // ------------------------------------------------------------------------
    // Each macro has a collar of its own, placed beside it. Read data is back
    // at the collar three cycles after the request leaves the controller.
    logic [2:0] compare_pipe_q;
    logic [2:0] narrow_pipe_q;
    logic [2:0] expect_pipe_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_pipe_q <= 3'd0;
            narrow_pipe_q  <= 3'd0;
            expect_pipe_q  <= 3'd0;
        end else begin
            compare_pipe_q <= {compare_pipe_q[1:0], issue_compare};
            narrow_pipe_q  <= {narrow_pipe_q[1:0], issue_compare && !issue_addr[8]};
            expect_pipe_q  <= {expect_pipe_q[1:0], read_value};
        end
    end

    logic [WIDE-1:0]   wide_mismatch_q;
    logic [NARROW-1:0] narrow_mismatch_q;
    logic [WIDE-1:0]   wide_data_q;
    logic [NARROW-1:0] narrow_data_q;

    for (genvar m = 0; m < WIDE; m++) begin : g_wide
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                wide_bist_en[m]    <= 1'b0;
                wide_bist_men[m]   <= 1'b0;
                wide_bist_wen[m]   <= 1'b0;
                wide_bist_addr[m]  <= 9'd0;
                wide_data_q[m]     <= 1'b0;
                wide_mismatch_q[m] <= 1'b0;
            end else begin
                wide_bist_en[m]    <= issue_en;
                wide_bist_men[m]   <= issue_men;
                wide_bist_wen[m]   <= issue_wen;
                wide_bist_addr[m]  <= issue_addr;
                wide_data_q[m]     <= issue_data;
                wide_mismatch_q[m] <= compare_pipe_q[2] && (wide_bist_dout[m] != {64{expect_pipe_q[2]}});
            end
        end

        assign wide_bist_din[m] = {64{wide_data_q[m]}};
    end

    // The 256-word macros sit out the addresses from 256 up.
    for (genvar m = 0; m < NARROW; m++) begin : g_narrow
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                narrow_bist_en[m]    <= 1'b0;
                narrow_bist_men[m]   <= 1'b0;
                narrow_bist_wen[m]   <= 1'b0;
                narrow_bist_addr[m]  <= 8'd0;
                narrow_data_q[m]     <= 1'b0;
                narrow_mismatch_q[m] <= 1'b0;
            end else begin
                narrow_bist_en[m]    <= issue_en;
                narrow_bist_men[m]   <= issue_men && !issue_addr[8];
                narrow_bist_wen[m]   <= issue_wen;
                narrow_bist_addr[m]  <= issue_addr[7:0];
                narrow_data_q[m]     <= issue_data;
                narrow_mismatch_q[m] <= narrow_pipe_q[2] && (narrow_bist_dout[m] != {48{expect_pipe_q[2]}});
            end
        end

        assign narrow_bist_din[m] = {48{narrow_data_q[m]}};
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_q <= 1'b0;
        end else if (state_q == IDLE && start_rise) begin
            fail_q <= 1'b0;
        end else if ((|wide_mismatch_q) || (|narrow_mismatch_q)) begin
            fail_q <= 1'b1;
        end
    end

    assign bist_hold   = active_q;
    assign bist_active = active_q;
    assign bist_end    = end_q;
    assign bist_done   = done_q;
    assign bist_fail   = fail_q;

endmodule
