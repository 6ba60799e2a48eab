// ============================================================================
// solver_seq.sv : solve control and operation schedule
// ============================================================================

module solver_seq
    import solver_pkg::*;
#(
    parameter int LANES = 2
) (
    input  logic                        clk,
    input  logic                        rst_n,

    // solve conditions
    input  logic                        mark,
    input  logic                        locked,
    input  logic                        adapt,
    input  logic                        init_done,
    input  logic                        bist_hold,
    input  logic [7:0]                  ready,
    input  logic                        stat_clear,

    // pipeline and update status
    input  logic                        stall,
    input  logic                        pipe_busy,
    input  logic                        update_idle,
    input  logic                        update_write,

    // solve status
    output logic                        start_now,
    output logic                        solve_start,
    output logic                        solve_active,
    output logic [7:0]                  solve_covered,
    output logic                        solve_done,
    output logic [15:0]                 solve_cycles,
    output logic [15:0]                 solve_max,
    output logic                        solver_idle,
    output logic                        flush,
    output logic [7:0]                  grad_done,

    // issued operation
    output op_t                         op,
    output lane_op_t [LANES-1:0]        lane_op,
    output logic [1:0]                  tm_read,
    output logic [1:0][1:0]             tm_macro,
    output logic [1:0][8:0]             tm_address,
    output logic                        ch_read,
    output logic                        ch_macro,
    output logic [8:0]                  ch_address,
    output logic                        err_read,
    output logic [7:0]                  err_address
);

    // ------------------------------------------------------------------------
    // Schedule constants
    // ------------------------------------------------------------------------

    localparam int SLOTS      = (LANES == 3) ? 4 : 8;
    localparam int PERIOD     = (LANES == 1) ? 16 : (LANES == 2) ? 8 : 12;
    localparam int GAP        = 8;
    localparam int ABORT_WAIT = 8;

    typedef enum logic [2:0] {
        IDLE,
        GRADIENT,
        GAP_FORWARD,
        FORWARD,
        GAP_BACK,
        BACK,
        FINISH,
        ABORT
    } phase_t;

    phase_t              phase;
    logic [SLOTS-1:0]    slots_left;
    logic [4:0]          channel;
    logic [3:0]          step;
    logic [3:0]          row;
    logic [2:0]          order;
    logic [3:0]          wait_count;
    logic [7:0]          covered;
    logic [7:0]          gradient_read;
    logic [15:0]         cycle_count;
    logic [15:0]         write_count;
    logic                any_write;

    // ------------------------------------------------------------------------
    // Three-lane gradient tables
    // ------------------------------------------------------------------------

    // Two orders on different macros share a 12-cycle period per channel.
    // Lane 0 owns six elements of each order and sets the period. The error
    // of the second order is read one step after the first, so that order
    // is not used in step 0.
    function automatic logic [3:0] word_a(input logic [3:0] q);
        case (q)
            4'd0:    word_a = 4'b1_110;
            4'd1:    word_a = 4'b1_111;
            4'd2:    word_a = 4'b1_010;
            4'd3:    word_a = 4'b1_010;
            4'd4:    word_a = 4'b1_101;
            4'd5:    word_a = 4'b1_101;
            4'd8:    word_a = 4'b1_000;
            4'd9:    word_a = 4'b1_001;
            4'd10:   word_a = 4'b1_011;
            4'd11:   word_a = 4'b1_100;
            default: word_a = 4'b0_000;
        endcase
    endfunction

    function automatic logic [3:0] word_b(input logic [3:0] q);
        case (q)
            4'd2:    word_b = 4'b1_000;
            4'd3:    word_b = 4'b1_001;
            4'd4:    word_b = 4'b1_011;
            4'd5:    word_b = 4'b1_100;
            4'd6:    word_b = 4'b1_110;
            4'd7:    word_b = 4'b1_111;
            4'd8:    word_b = 4'b1_010;
            4'd9:    word_b = 4'b1_010;
            4'd10:   word_b = 4'b1_101;
            4'd11:   word_b = 4'b1_101;
            default: word_b = 4'b0_000;
        endcase
    endfunction

    // Entry {valid, order b, element} of a lane at step q.
    function automatic logic [5:0] lane_entry(input int lane, input logic [3:0] q);
        logic [5:0] entry;
        entry = 6'b0;
        case (lane)
            0: case (q)
                4'd0:  entry = {2'b10, 4'd12};
                4'd1:  entry = {2'b10, 4'd15};
                4'd2:  entry = {2'b11, 4'd0};
                4'd3:  entry = {2'b11, 4'd3};
                4'd4:  entry = {2'b11, 4'd6};
                4'd5:  entry = {2'b11, 4'd9};
                4'd6:  entry = {2'b11, 4'd12};
                4'd7:  entry = {2'b11, 4'd15};
                4'd8:  entry = {2'b10, 4'd0};
                4'd9:  entry = {2'b10, 4'd3};
                4'd10: entry = {2'b10, 4'd6};
                4'd11: entry = {2'b10, 4'd9};
                default: entry = 6'b0;
            endcase
            1: case (q)
                4'd0:  entry = {2'b10, 4'd13};
                4'd2:  entry = {2'b11, 4'd1};
                4'd3:  entry = {2'b10, 4'd4};
                4'd4:  entry = {2'b11, 4'd7};
                4'd5:  entry = {2'b10, 4'd10};
                4'd6:  entry = {2'b11, 4'd13};
                4'd8:  entry = {2'b10, 4'd1};
                4'd9:  entry = {2'b11, 4'd4};
                4'd10: entry = {2'b10, 4'd7};
                4'd11: entry = {2'b11, 4'd10};
                default: entry = 6'b0;
            endcase
            default: case (q)
                4'd1:  entry = {2'b10, 4'd14};
                4'd2:  entry = {2'b10, 4'd5};
                4'd3:  entry = {2'b11, 4'd2};
                4'd4:  entry = {2'b10, 4'd11};
                4'd5:  entry = {2'b11, 4'd8};
                4'd7:  entry = {2'b11, 4'd14};
                4'd8:  entry = {2'b11, 4'd5};
                4'd9:  entry = {2'b10, 4'd2};
                4'd10: entry = {2'b11, 4'd11};
                4'd11: entry = {2'b10, 4'd8};
                default: entry = 6'b0;
            endcase
        endcase
        return entry;
    endfunction

    // ------------------------------------------------------------------------
    // Current gradient slot
    // ------------------------------------------------------------------------

    logic [2:0] slot;
    logic [2:0] order_a;
    logic [2:0] order_b;

    always_comb begin
        slot = '0;
        for (int s = SLOTS - 1; s >= 0; s--) begin
            if (slots_left[s]) begin
                slot = 3'(s);
            end
        end
    end

    always_comb begin
        if (LANES == 3) begin
            order_a = {slot[1], 1'b0, slot[0]};
            order_b = {slot[1], 1'b1, slot[0]};
        end else begin
            order_a = slot;
            order_b = slot;
        end
    end

    // ------------------------------------------------------------------------
    // Substitution row shape
    // ------------------------------------------------------------------------

    logic [3:0] products;
    logic       reciprocal;
    logic [3:0] index;

    always_comb begin
        if (LANES == 1) begin
            products = row;
        end else begin
            products = 4'((5'(row) + 5'd1) >> 1);
        end

        if (phase == FORWARD) begin
            reciprocal = (step == products);
            index      = step;
        end else begin
            reciprocal = (step == 4'd0);
            index      = step - 4'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Operation decode
    // ------------------------------------------------------------------------

    logic issue;

    always_comb begin
        logic [3:0] word0;
        logic [3:0] word1;
        logic [5:0] entry;
        logic [3:0] column;
        logic [3:0] word;
        logic [2:0] word_index;

        op          = '0;
        lane_op     = '0;
        tm_read     = '0;
        tm_macro    = '0;
        tm_address  = '0;
        ch_read     = 1'b0;
        ch_macro    = 1'b0;
        ch_address  = '0;
        err_read    = 1'b0;
        err_address = '0;
        word0       = '0;
        word1       = '0;
        entry       = '0;
        column      = '0;
        word        = '0;
        word_index  = '0;

        case (phase)

            GRADIENT: begin
                op.valid   = 1'b1;
                op.mode    = MODE_GRADIENT;
                op.order   = order_a;
                op.order_b = order_b;
                op.covered = covered[order_a];
                op.first   = (channel == 5'd0);
                op.last    = (channel == 5'd31);

                // error reads
                if (step == 4'd0 && covered[order_a]) begin
                    err_read    = 1'b1;
                    err_address = {order_a, channel};
                    op.error_a  = 1'b1;
                end
                if (LANES == 3 && step == 4'd1 && covered[order_b]) begin
                    err_read    = 1'b1;
                    err_address = {order_b, channel};
                    op.error_b  = 1'b1;
                end

                // matrix words and lanes
                if (LANES == 1) begin
                    tm_read[0]    = 1'b1;
                    tm_macro[0]   = order_a[2:1];
                    tm_address[0] = {order_a[0], channel, step[3:1]};
                    lane_op[0]    = '{valid: 1'b1, source: 1'b0, half: step[0],
                                      order: order_a, element: step,
                                      write: covered[order_a]};
                end else if (LANES == 2) begin
                    tm_read[0]    = 1'b1;
                    tm_macro[0]   = order_a[2:1];
                    tm_address[0] = {order_a[0], channel, step[2:0]};
                    for (int l = 0; l < LANES; l++) begin
                        lane_op[l] = '{valid: 1'b1, source: 1'b0, half: l[0],
                                       order: order_a, element: {step[2:0], l[0]},
                                       write: covered[order_a]};
                    end
                end else begin
                    word0 = word_a(step);
                    word1 = word_b(step);
                    tm_read[0]    = word0[3] & covered[order_a];
                    tm_macro[0]   = order_a[2:1];
                    tm_address[0] = {order_a[0], channel, word0[2:0]};
                    tm_read[1]    = word1[3] & covered[order_b];
                    tm_macro[1]   = order_b[2:1];
                    tm_address[1] = {order_b[0], channel, word1[2:0]};
                    for (int l = 0; l < LANES; l++) begin
                        entry = lane_entry(l, step);
                        lane_op[l].valid   = entry[5];
                        lane_op[l].source  = entry[4];
                        lane_op[l].half    = entry[0];
                        lane_op[l].order   = entry[4] ? order_b : order_a;
                        lane_op[l].element = entry[3:0];
                        lane_op[l].write   = entry[4] ? covered[order_b] : covered[order_a];
                    end
                end
            end

            FORWARD, BACK: begin
                op.valid      = 1'b1;
                op.mode       = (phase == FORWARD) ? MODE_FORWARD : MODE_BACK;
                op.reciprocal = reciprocal;
                op.order      = order;
                op.order_b    = order;
                op.row        = row;
                op.covered    = covered[order];
                op.empty_row  = (phase == FORWARD) && (row == 4'd0);
                op.row_first  = (phase == FORWARD) && !reciprocal && (step == 4'd0);

                ch_read  = covered[order];
                ch_macro = order[2];

                if (reciprocal) begin
                    ch_address = {order[1:0], 4'd0, row[3:1]};
                    for (int l = 0; l < LANES; l++) begin
                        if (int'(row) % LANES == l) begin
                            lane_op[l] = '{valid: 1'b1, source: 1'b0, half: row[0],
                                           order: order, element: row,
                                           write: covered[order]};
                        end
                    end
                end else begin
                    if (LANES == 1) begin
                        column = index;
                        word   = {1'b0, index[3:1]};
                        lane_op[0] = '{valid: 1'b1, source: 1'b0, half: column[0],
                                       order: order, element: column,
                                       write: covered[order]};
                    end else begin
                        word       = index;
                        word_index = index[2:0];
                        for (int l = 0; l < LANES; l++) begin
                            if ((2 * int'(word_index)) % LANES == l) begin
                                lane_op[l] = '{valid: 1'b1, source: 1'b0, half: 1'b0,
                                               order: order, element: {word_index, 1'b0},
                                               write: covered[order]};
                            end
                            if ((2 * int'(word_index) + 1) % LANES == l
                                && {word_index, 1'b1} < row) begin
                                lane_op[l] = '{valid: 1'b1, source: 1'b0, half: 1'b1,
                                               order: order, element: {word_index, 1'b1},
                                               write: covered[order]};
                            end
                        end
                    end
                    ch_address = {order[1:0], 7'(7'd8 + row_base(row) + 7'(word))};
                end
            end

            default: begin
            end

        endcase

        // gate memory reads with the issue
        if (!issue) begin
            tm_read  = '0;
            ch_read  = 1'b0;
            err_read = 1'b0;
            op.valid = 1'b0;
            for (int l = 0; l < LANES; l++) begin
                lane_op[l].valid = 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Issue and stalls
    // ------------------------------------------------------------------------

    // configuration writes take the macro port
    assign issue = (phase == GRADIENT || phase == FORWARD || phase == BACK) && !stall;

    // ------------------------------------------------------------------------
    // Solve start
    // ------------------------------------------------------------------------

    assign start_now = mark && locked && adapt && init_done && !bist_hold && phase == IDLE;

    logic [SLOTS-1:0] slot_cover;

    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            if (LANES == 3) begin
                slot_cover[s] = ready[{s[1], 1'b0, s[0]}] | ready[{s[1], 1'b1, s[0]}];
            end else begin
                slot_cover[s] = ready[s];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Phases and counters
    // ------------------------------------------------------------------------

    logic slot_end;
    logic last_slot;
    logic row_slot_end;
    logic done;

    assign slot_end     = (step == 4'(PERIOD - 1)) && (channel == 5'd31);
    assign last_slot    = ((slots_left & ~(SLOTS'(1) << slot)) == '0);
    assign row_slot_end = (phase == FORWARD) ? reciprocal : (step == products);
    assign done         = (phase == FINISH) && !pipe_busy && update_idle;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase      <= IDLE;
            slots_left <= '0;
            channel    <= '0;
            step       <= '0;
            row        <= '0;
            order      <= '0;
            wait_count <= '0;
            covered    <= '0;
        end else begin
            case (phase)

                IDLE: begin
                    if (start_now) begin
                        covered    <= ready;
                        slots_left <= slot_cover;
                        channel    <= '0;
                        step       <= '0;
                        phase      <= (ready == '0) ? FINISH : GRADIENT;
                    end
                end

                GRADIENT: begin
                    if (issue) begin
                        if (step == 4'(PERIOD - 1)) begin
                            step    <= '0;
                            channel <= channel + 5'd1;
                        end else begin
                            step <= step + 4'd1;
                        end
                        if (slot_end) begin
                            slots_left <= slots_left & ~(SLOTS'(1) << slot);
                            if (last_slot) begin
                                phase      <= GAP_FORWARD;
                                wait_count <= '0;
                            end
                        end
                    end
                end

                GAP_FORWARD, GAP_BACK: begin
                    wait_count <= wait_count + 4'd1;
                    if (wait_count == 4'(GAP - 1)) begin
                        step  <= '0;
                        order <= '0;
                        if (phase == GAP_FORWARD) begin
                            row   <= 4'd0;
                            phase <= FORWARD;
                        end else begin
                            row   <= 4'd15;
                            phase <= BACK;
                        end
                    end
                end

                FORWARD, BACK: begin
                    if (issue) begin
                        if (row_slot_end) begin
                            step  <= '0;
                            order <= order + 3'd1;
                            if (order == 3'd7) begin
                                if (phase == FORWARD) begin
                                    if (row == 4'd15) begin
                                        phase      <= GAP_BACK;
                                        wait_count <= '0;
                                    end else begin
                                        row <= row + 4'd1;
                                    end
                                end else begin
                                    if (row == 4'd0) begin
                                        phase <= FINISH;
                                    end else begin
                                        row <= row - 4'd1;
                                    end
                                end
                            end
                        end else begin
                            step <= step + 4'd1;
                        end
                    end
                end

                FINISH: begin
                    if (done) begin
                        phase <= IDLE;
                    end
                end

                default: begin
                    wait_count <= wait_count + 4'd1;
                    if (wait_count == 4'(ABORT_WAIT - 1)) begin
                        phase <= IDLE;
                    end
                end

            endcase

            // memory test request abandons the solve
            if (bist_hold && phase != IDLE && phase != ABORT) begin
                phase      <= ABORT;
                wait_count <= '0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Gradient interlock
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gradient_read <= '0;
        end else if (start_now) begin
            gradient_read <= '0;
        end else if (err_read && channel == 5'd31) begin
            gradient_read[err_address[7:5]] <= 1'b1;
        end
    end

    always_comb begin
        if (solve_active) begin
            grad_done = gradient_read | ~covered;
        end else if (start_now) begin
            grad_done = ~ready;
        end else begin
            grad_done = 8'hff;
        end
    end

    // ------------------------------------------------------------------------
    // Status and statistics
    // ------------------------------------------------------------------------

    assign solve_active  = (phase != IDLE) && (phase != ABORT);
    assign solver_idle   = (phase == IDLE);
    assign flush         = (phase == ABORT);
    assign solve_covered = covered;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            solve_start  <= 1'b0;
            solve_done   <= 1'b0;
            cycle_count  <= '0;
            write_count  <= '0;
            any_write    <= 1'b0;
            solve_cycles <= '0;
            solve_max    <= '0;
        end else begin
            solve_start <= start_now;
            solve_done  <= done;

            if (start_now) begin
                cycle_count <= 16'd1;
                any_write   <= 1'b0;
            end else if (cycle_count != 16'hffff) begin
                cycle_count <= cycle_count + 16'd1;
            end

            if (update_write && solve_active) begin
                write_count <= cycle_count;
                any_write   <= 1'b1;
            end

            if (done) begin
                solve_cycles <= any_write ? write_count : cycle_count;
            end

            if (stat_clear) begin
                solve_max <= '0;
            end else if (solve_done && solve_cycles > solve_max) begin
                solve_max <= solve_cycles;
            end
        end
    end

endmodule
