// ============================================================================
// order_synth.sv : speaker synthesis, order flags, banks and u_amp port
// ============================================================================

module order_synth
    import narmada_pkg::*;
(
    input  logic              clk,
    input  logic              rst_n,
    input  logic              port_rst_n,

    input  logic              frame_commit,
    input  logic              mark_armed,
    input  logic              frame_done,
    input  logic [6:0]        last_point,
    input  logic              locked,

    input  logic              output_en,
    input  logic [7:0][6:0]   harm,
    input  logic [15:0][15:0] gain,
    input  logic [7:0]        swap_frames,

    input  logic              cfg_wr,
    input  logic [2:0]        cfg_wr_order,
    input  logic              commit_valid,
    input  logic [7:0]        commit_mask,
    input  logic              core_reset_req,

    input  logic              solve_start,
    input  logic [7:0]        solve_covered,
    input  logic              solve_done,

    input  logic              amp_req,
    input  logic              amp_we,
    input  logic [7:0]        amp_addr,
    input  logic [47:0]       amp_wdata,
    output logic              amp_gnt,

    output logic              amp_mem_men,
    output logic              amp_mem_wen,
    output logic [7:0]        amp_mem_addr,
    output logic [47:0]       amp_mem_din,
    input  logic [47:0]       amp_mem_dout,

    input  logic              err_clear_done,
    input  logic              bist_hold,
    input  logic              bist_end,
    output logic              init_done,
    output logic              synth_idle,

    output logic [7:0]        active,
    output logic [7:0]        ready,
    output logic [7:0]        bank,
    output logic              alarm_solve_late,

    output logic              out_toggle,
    output logic [15:0][15:0] out_samples
);

    function automatic logic signed [15:0] sat16(input logic signed [32:0] value);
        if (value > 33'sd32767) begin
            sat16 = 16'sh7FFF;
        end else if (value < -33'sd32768) begin
            sat16 = 16'sh8000;
        end else begin
            sat16 = value[15:0];
        end
    endfunction

    // ------------------------------------------------------------------------
    // u_amp clear
    // ------------------------------------------------------------------------

    logic       clearing;
    logic [7:0] clear_addr;
    logic       amp_clear_done;
    logic       synth_access;
    logic       clear_access;

    assign clear_access = clearing && !bist_hold && !synth_access;
    assign init_done    = amp_clear_done && err_clear_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing       <= 1'b1;
            clear_addr     <= '0;
            amp_clear_done <= 1'b0;
        end else if (bist_end) begin
            clearing       <= 1'b1;
            clear_addr     <= '0;
            amp_clear_done <= 1'b0;
        end else if (clear_access) begin
            clear_addr <= clear_addr + 8'd1;
            if (clear_addr == 8'd255) begin
                clearing       <= 1'b0;
                amp_clear_done <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Order flags
    // ------------------------------------------------------------------------

    logic [7:0] held_active;
    logic [7:0] held_ready;
    logic [7:0] commit_now;
    logic [7:0] write_now;
    logic [7:0] active_next;
    logic [7:0] ready_next;
    logic [7:0] held_active_next;
    logic [7:0] held_ready_next;

    assign commit_now = commit_valid ? commit_mask : 8'd0;
    assign write_now  = cfg_wr ? (8'd1 << cfg_wr_order) : 8'd0;

    // A write of an order after a held commit wins over that commit.
    always_comb begin
        if (init_done) begin
            active_next      = active | commit_now | held_active;
            ready_next       = (ready | commit_now | held_ready) & ~write_now;
            held_active_next = '0;
            held_ready_next  = '0;
        end else begin
            active_next      = active;
            ready_next       = ready & ~write_now;
            held_active_next = held_active | commit_now;
            held_ready_next  = (held_ready | commit_now) & ~write_now;
        end
    end

    // The parser stays out of the core pipeline reset, so a commit that it
    // takes during that reset is held here until the memory clear ends. A
    // later CTRL.rst_core clears what is held, as it clears the flags.
    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            held_active <= '0;
            held_ready  <= '0;
        end else if (bist_end || core_reset_req) begin
            held_active <= '0;
            held_ready  <= '0;
        end else begin
            held_active <= held_active_next;
            held_ready  <= held_ready_next;
        end
    end

    // ------------------------------------------------------------------------
    // Bank swap
    // ------------------------------------------------------------------------

    logic [7:0] covered;
    logic [7:0] dirty;
    logic [7:0] frames_since_mark;
    logic [7:0] frames_next;
    logic [7:0] swap_target;
    logic       swap_owed;
    logic       solve_finished;
    logic       late_flagged;
    logic       mark_frame;
    logic       plain_frame;
    logic       swap_reached;
    logic       swap_now;
    logic       late_now;

    assign mark_frame   = frame_commit && mark_armed;
    assign plain_frame  = frame_commit && !mark_armed;
    assign frames_next  = (frames_since_mark == 8'd255) ? 8'd255 : frames_since_mark + 8'd1;
    assign swap_target  = (swap_frames == 8'd0) ? 8'd1 : swap_frames;
    assign swap_reached = plain_frame && (frames_next >= swap_target);
    assign swap_now     = swap_owed && solve_finished && (mark_frame || swap_reached);
    assign late_now     = swap_owed && !solve_finished && !late_flagged && swap_reached;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active            <= '0;
            ready             <= '0;
            bank              <= '0;
            covered           <= '0;
            dirty             <= '0;
            frames_since_mark <= '0;
            swap_owed         <= 1'b0;
            solve_finished    <= 1'b0;
            late_flagged      <= 1'b0;
            alarm_solve_late  <= 1'b0;
        end else if (bist_end) begin
            active            <= '0;
            ready             <= '0;
            bank              <= '0;
            covered           <= '0;
            dirty             <= '0;
            swap_owed         <= 1'b0;
            solve_finished    <= 1'b0;
            late_flagged      <= 1'b0;
            alarm_solve_late  <= 1'b0;
        end else begin
            active <= active_next;
            ready  <= ready_next;

            // frames since the mark frame
            if (mark_frame) begin
                frames_since_mark <= '0;
                dirty             <= '0;
            end else begin
                if (plain_frame) begin
                    frames_since_mark <= frames_next;
                end
                dirty <= dirty | write_now;
            end

            // swap and late solve
            alarm_solve_late <= late_now;
            if (late_now) begin
                late_flagged <= 1'b1;
            end
            if (swap_now) begin
                bank      <= bank ^ (covered & ~(dirty | write_now));
                swap_owed <= 1'b0;
            end

            // solve
            if (solve_start) begin
                covered        <= solve_covered;
                swap_owed      <= 1'b1;
                solve_finished <= 1'b0;
                late_flagged   <= 1'b0;
            end else if (solve_done) begin
                solve_finished <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame settings
    // ------------------------------------------------------------------------

    logic               frame_busy;
    logic               output_on;
    logic [7:0]         frame_active;
    logic [6:0]         harmonic [8];
    logic [15:0]        speaker_gain [16];

    always_ff @(posedge clk) begin
        if (frame_commit) begin
            output_on    <= output_en;
            frame_active <= active;
            for (int order = 0; order < 8; order++) begin
                harmonic[order] <= harm[order];
            end
            for (int speaker = 0; speaker < 16; speaker++) begin
                speaker_gain[speaker] <= gain[speaker];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pass over speakers and orders
    // ------------------------------------------------------------------------

    logic       pass_active;
    logic       pass_play;
    logic [6:0] pass_point;
    logic [7:0] pass_bank;
    logic [3:0] pass_speaker;
    logic [2:0] pass_order;
    logic [6:0] pass_product;

    assign pass_product = 7'(harmonic[pass_order] * pass_point);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_active  <= 1'b0;
            pass_play    <= 1'b0;
            pass_point   <= '0;
            pass_bank    <= '0;
            pass_speaker <= '0;
            pass_order   <= '0;
        end else if (frame_done) begin
            pass_active  <= 1'b1;
            pass_play    <= locked && output_on;
            pass_point   <= last_point;
            pass_bank    <= bank;
            pass_speaker <= '0;
            pass_order   <= '0;
        end else if (pass_active) begin
            pass_order <= pass_order + 3'd1;
            if (pass_order == 3'd7) begin
                pass_speaker <= pass_speaker + 4'd1;
                if (pass_speaker == 4'd15) begin
                    pass_active <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Synthesis pipeline
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic       fetch;
        logic       first;
        logic       last;
        logic [3:0] speaker;
        logic [6:0] index;
    } tag_t;

    logic [7:0]         read_addr;
    tag_t               read_tag;
    tag_t               wait_tag;
    tag_t               data_tag;
    logic               sample_first;
    logic               sample_last;
    logic [3:0]         sample_speaker;
    logic               product_first;
    logic               product_last;
    logic [3:0]         product_speaker;
    logic               read_valid;
    logic               wait_valid;
    logic               data_valid;
    logic               sample_valid;
    logic               product_valid;

    logic signed [23:0] amplitude_re;
    logic signed [23:0] amplitude_im;
    logic signed [15:0] cosine;
    logic signed [15:0] sine;
    logic signed [39:0] product_re;
    logic signed [39:0] product_im;
    logic signed [43:0] sum;
    logic signed [43:0] sum_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid      <= 1'b0;
            read_addr       <= '0;
            read_tag        <= '0;
            wait_valid      <= 1'b0;
            wait_tag        <= '0;
            data_valid      <= 1'b0;
            data_tag        <= '0;
            sample_valid    <= 1'b0;
            sample_first    <= 1'b0;
            sample_last     <= 1'b0;
            sample_speaker  <= '0;
            product_valid   <= 1'b0;
            product_first   <= 1'b0;
            product_last    <= 1'b0;
            product_speaker <= '0;
        end else begin
            // u_amp read, none while the memory test holds, because the
            // parser can still commit a frame in the first cycles of a hold
            read_valid       <= pass_active;
            read_addr        <= {pass_bank[pass_order], pass_order, pass_speaker};
            read_tag.fetch   <= pass_active && pass_play && frame_active[pass_order] && !bist_hold;
            read_tag.first   <= (pass_order == 3'd0);
            read_tag.last    <= (pass_order == 3'd7);
            read_tag.speaker <= pass_speaker;
            read_tag.index   <= pass_product;

            // macro latency
            wait_valid <= read_valid;
            wait_tag   <= read_tag;
            data_valid <= wait_valid;
            data_tag   <= wait_tag;

            // amplitudes, then products
            sample_valid    <= data_valid;
            sample_first    <= data_tag.first;
            sample_last     <= data_tag.last;
            sample_speaker  <= data_tag.speaker;
            product_valid   <= sample_valid;
            product_first   <= sample_first;
            product_last    <= sample_last;
            product_speaker <= sample_speaker;
        end
    end

    always_ff @(posedge clk) begin
        amplitude_re <= data_tag.fetch ? signed'(amp_mem_dout[23:0])  : 24'sd0;
        amplitude_im <= data_tag.fetch ? signed'(amp_mem_dout[47:24]) : 24'sd0;
        cosine       <= cosine_value(data_tag.index);
        sine         <= sine_value(data_tag.index);
        product_re   <= amplitude_re * cosine;
        product_im   <= amplitude_im * sine;
    end

    assign sum_next = (product_first ? 44'sd0 : sum) + 44'(product_re) - 44'(product_im);

    // ------------------------------------------------------------------------
    // Speaker sums, gain and hand-off
    // ------------------------------------------------------------------------

    logic               sum_valid;
    logic [3:0]         sum_speaker;
    logic               level_valid;
    logic [3:0]         level_speaker;
    logic signed [15:0] level;
    logic               scaled_valid;
    logic [3:0]         scaled_speaker;
    logic signed [32:0] scaled;
    logic               finish;
    logic [15:0]        work [16];

    always_ff @(posedge clk) begin
        if (product_valid) begin
            sum <= sum_next;
        end
        level  <= sat16(33'(sum >>> 23));
        scaled <= 33'(level) * 33'(signed'({1'b0, speaker_gain[level_speaker]}));
        if (scaled_valid) begin
            work[scaled_speaker] <= sat16(scaled >>> 14);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid      <= 1'b0;
            sum_speaker    <= '0;
            level_valid    <= 1'b0;
            level_speaker  <= '0;
            scaled_valid   <= 1'b0;
            scaled_speaker <= '0;
            finish         <= 1'b0;
            frame_busy     <= 1'b0;
            out_toggle     <= 1'b0;
            synth_idle     <= 1'b0;
        end else begin
            sum_valid      <= product_valid && product_last;
            sum_speaker    <= product_speaker;
            level_valid    <= sum_valid;
            level_speaker  <= sum_speaker;
            scaled_valid   <= level_valid;
            scaled_speaker <= level_speaker;
            finish         <= scaled_valid && (scaled_speaker == 4'd15);

            if (finish) begin
                out_toggle <= !out_toggle;
            end

            if (frame_commit) begin
                frame_busy <= 1'b1;
            end else if (finish) begin
                frame_busy <= 1'b0;
            end

            synth_idle <= bist_hold || (!frame_busy && !frame_commit && !clearing);
        end
    end

    // The drive port reads a sample set while it sends it, so the set is
    // kept through a core pipeline reset.
    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            out_samples <= '0;
        end else if (finish) begin
            for (int speaker = 0; speaker < 16; speaker++) begin
                out_samples[speaker] <= work[speaker];
            end
        end
    end

    // ------------------------------------------------------------------------
    // u_amp port
    // ------------------------------------------------------------------------

    assign synth_access = read_valid && read_tag.fetch;
    assign amp_gnt      = !synth_access && !clearing;

    always_comb begin
        if (synth_access) begin
            amp_mem_men  = 1'b1;
            amp_mem_wen  = 1'b0;
            amp_mem_addr = read_addr;
            amp_mem_din  = '0;
        end else if (clear_access) begin
            amp_mem_men  = 1'b1;
            amp_mem_wen  = 1'b1;
            amp_mem_addr = clear_addr;
            amp_mem_din  = '0;
        end else begin
            amp_mem_men  = amp_req && amp_gnt;
            amp_mem_wen  = amp_we;
            amp_mem_addr = amp_addr;
            amp_mem_din  = amp_wdata;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // verilator lint_off SYNCASYNCNET

    // One pass must end before the next frame starts another.
    a_pass_done : assert property (@(posedge clk) disable iff (!rst_n)
        frame_done |-> !pass_active);

endmodule
