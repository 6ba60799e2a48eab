// ============================================================================
// angle_track.sv : tach marks, revolution lock and angle point placement
// ============================================================================

module angle_track (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        tach,
    input  logic        frame_commit,

    output logic        mark_armed,
    output logic        mark,
    output logic        locked,
    output logic [9:0]  rev_len,
    output logic [15:0] rev_count,

    output logic        point_valid,
    output logic [6:0]  point_idx,
    output logic [7:0]  point_phi,
    output logic        point_rev_start,
    input  logic        point_ready,
    output logic [6:0]  last_point,
    output logic        frame_done,
    output logic        rev_complete,

    output logic        alarm_tach,
    output logic        alarm_short_rev
);

    localparam logic [10:0] MIN_LENGTH = 11'd64;
    localparam logic [10:0] MAX_LENGTH = 11'd1023;

    typedef enum logic [1:0] {
        STATE_IDLE,
        STATE_OLD,
        STATE_NEW,
        STATE_DONE
    } state_t;

    // ------------------------------------------------------------------------
    // Tach edge and pending mark
    // ------------------------------------------------------------------------

    logic tach_sync;
    logic tach_last;
    logic tach_edge;
    logic mark_pending;

    sync_2ff u_tach_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (tach),
        .q     (tach_sync)
    );

    // The synthesizer samples mark_armed with the commit, so that a bank swap
    // owed at the mark is made before the new solve sees the banks.
    assign tach_edge  = tach_sync & ~tach_last;
    assign mark_armed = mark_pending | tach_edge;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tach_last    <= 1'b0;
            mark_pending <= 1'b0;
        end else begin
            tach_last <= tach_sync;
            if (frame_commit) begin
                mark_pending <= 1'b0;
            end else if (tach_edge) begin
                mark_pending <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Revolution length and lock rules
    // ------------------------------------------------------------------------

    logic        started;
    logic        stopped;
    logic [9:0]  frame_count;
    logic        prev_known;
    logic [10:0] prev_length;
    logic        prev_valid;

    logic        mark_frame;
    logic [10:0] length;
    logic [10:0] difference;
    logic        in_range;
    logic        steady;
    logic        rev_valid;
    logic        reach_stop;

    // A stopped count reads as 1024 frames, which is out of range.
    assign mark_frame = frame_commit & mark_armed;
    assign length     = stopped ? 11'd1024 : {1'b0, frame_count} + 11'd1;
    assign difference = (length > prev_length) ? length - prev_length : prev_length - length;
    assign in_range   = (length >= MIN_LENGTH) && (length <= MAX_LENGTH);
    assign steady     = prev_known && (difference <= {3'b000, prev_length[10:3]});
    assign rev_valid  = in_range && steady;
    assign reach_stop = started && !stopped && (frame_count == 10'd1023);

    // ------------------------------------------------------------------------
    // Placement state
    // ------------------------------------------------------------------------

    state_t      state;
    logic        placing;
    logic [9:0]  step;
    logic [16:0] position;
    logic [7:0]  next_point;
    logic [10:0] compare_frame;
    logic        ended_mark;
    logic        ended_valid;
    logic [9:0]  new_step;

    logic        slot_free;
    logic        point_due;
    logic [17:0] frame_position;
    logic [7:0]  phi;

    assign slot_free      = !point_valid || point_ready;
    assign frame_position = {compare_frame, 7'd0};
    assign point_due      = !next_point[7] && ({1'b0, position} <= frame_position);
    assign phi            = position[7:0] + 8'd128 - {compare_frame[0], 7'd0};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started         <= 1'b0;
            stopped         <= 1'b0;
            frame_count     <= '0;
            prev_known      <= 1'b0;
            prev_length     <= '0;
            prev_valid      <= 1'b0;
            locked          <= 1'b0;
            mark            <= 1'b0;
            rev_len         <= '0;
            rev_count       <= '0;
            alarm_tach      <= 1'b0;
            alarm_short_rev <= 1'b0;
            rev_complete    <= 1'b0;
            state           <= STATE_IDLE;
            placing         <= 1'b0;
            step            <= '0;
            position        <= '0;
            next_point      <= 8'd128;
            compare_frame   <= '0;
            ended_mark      <= 1'b0;
            ended_valid     <= 1'b0;
            new_step        <= '0;
            point_valid     <= 1'b0;
            point_idx       <= '0;
            point_phi       <= '0;
            point_rev_start <= 1'b0;
            last_point      <= '0;
        end else begin
            mark            <= mark_frame;
            alarm_tach      <= 1'b0;
            alarm_short_rev <= 1'b0;
            rev_complete    <= 1'b0;

            if (point_valid && point_ready) begin
                point_valid <= 1'b0;
            end

            // frame commit
            if (mark_frame) begin
                started     <= 1'b1;
                stopped     <= 1'b0;
                frame_count <= '0;
                ended_mark  <= 1'b1;
                if (started) begin
                    prev_known    <= 1'b1;
                    prev_length   <= length;
                    prev_valid    <= rev_valid;
                    locked        <= rev_valid && prev_valid;
                    rev_len       <= length[9:0];
                    rev_count     <= rev_count + 16'd1;
                    alarm_tach    <= !rev_valid && (!in_range || prev_known);
                    compare_frame <= length;
                    ended_valid   <= rev_valid;
                    new_step      <= length[9:0];
                    state         <= placing ? STATE_OLD :
                                     (rev_valid && prev_valid) ? STATE_NEW : STATE_DONE;
                end else begin
                    state <= STATE_DONE;
                end
            end else if (frame_commit) begin
                ended_mark <= 1'b0;
                if (reach_stop) begin
                    stopped    <= 1'b1;
                    locked     <= 1'b0;
                    prev_valid <= 1'b0;
                    placing    <= 1'b0;
                    alarm_tach <= 1'b1;
                    last_point <= '0;
                    state      <= STATE_DONE;
                end else begin
                    if (started && !stopped) begin
                        frame_count <= frame_count + 10'd1;
                    end
                    compare_frame <= {1'b0, frame_count} + 11'd1;
                    state         <= placing ? STATE_OLD : STATE_DONE;
                end
            end

            // point placement, where a mark frame first serves as frame N of
            // the revolution it ends and only then starts the next one
            case (state)
                STATE_OLD: begin
                    if (point_due) begin
                        if (slot_free) begin
                            point_valid     <= 1'b1;
                            point_idx       <= next_point[6:0];
                            point_phi       <= phi;
                            point_rev_start <= 1'b0;
                            last_point      <= next_point[6:0];
                            position        <= position + {7'd0, step};
                            next_point      <= next_point + 8'd1;
                        end
                    end else if (ended_mark) begin
                        alarm_short_rev <= !next_point[7];
                        rev_complete    <= next_point[7] && ended_valid;
                        placing         <= 1'b0;
                        last_point      <= '0;
                        state           <= locked ? STATE_NEW : STATE_DONE;
                    end else begin
                        state <= STATE_DONE;
                    end
                end
                STATE_NEW: begin
                    if (slot_free) begin
                        point_valid     <= 1'b1;
                        point_idx       <= '0;
                        point_phi       <= 8'd128;
                        point_rev_start <= 1'b1;
                        last_point      <= '0;
                        placing         <= 1'b1;
                        step            <= new_step;
                        position        <= {7'd0, new_step};
                        next_point      <= 8'd1;
                        state           <= STATE_DONE;
                    end
                end
                STATE_DONE: begin
                    state <= STATE_IDLE;
                end
                default: begin
                end
            endcase
        end
    end

    assign frame_done = (state == STATE_DONE);

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // verilator lint_off SYNCASYNCNET

    // The next commit must find the placement finished.
    a_placement_done : assert property (@(posedge clk) disable iff (!rst_n)
        frame_commit |-> state == STATE_IDLE);

endmodule
