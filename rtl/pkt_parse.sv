// ============================================================================
// pkt_parse.sv : packet decode, write gathering and commits
// ============================================================================

module pkt_parse (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        smp_soft_rst,

    // FIFO read side
    input  logic        fifo_empty,
    input  logic [16:0] fifo_data,
    output logic        fifo_rd,

    input  logic        bist_active,
    output logic        cfg_idle,

    // sample frames
    output logic        smp_wr,
    output logic [4:0]  smp_ch,
    output logic [15:0] smp_word,
    output logic        frame_commit,

    // matrix and factor writes
    output logic        cfg_wr,
    output logic        cfg_wr_fac,
    output logic [2:0]  cfg_wr_order,
    output logic [7:0]  cfg_wr_word,
    output logic [63:0] cfg_wr_data,

    output logic        commit_valid,
    output logic [7:0]  commit_mask,

    // register writes
    output logic        reg_wr,
    output logic [4:0]  reg_addr,
    output logic [15:0] reg_data,

    // error pulses
    output logic        bad_header,
    output logic        length_error
);

    localparam logic [3:0] TYPE_SAMPLES  = 4'h1;
    localparam logic [3:0] TYPE_MATRIX   = 4'h2;
    localparam logic [3:0] TYPE_FACTOR   = 4'h3;
    localparam logic [3:0] TYPE_REGISTER = 4'h4;
    localparam logic [3:0] TYPE_COMMIT   = 4'h5;

    localparam int MATRIX_WORDS = 256;
    localparam int FACTOR_WORDS = 72;

    typedef enum logic [1:0] {
        HEADER,
        BODY,
        SKIP
    } state_t;

    state_t      state_q;
    logic [3:0]  type_q;
    logic [2:0]  order_q;
    logic [9:0]  word_addr_q;
    logic [4:0]  reg_addr_q;
    logic        reg_beyond_q;
    logic [5:0]  count_q;
    logic [1:0]  group_pos_q;
    logic [47:0] gather_q;
    logic [7:0]  mask_q;
    logic        bist_q;

    logic        word_valid;
    logic        is_mark;
    logic        mark_cut;
    logic [15:0] word;
    logic        type_known;
    logic        in_region;

    assign fifo_rd    = !fifo_empty;
    assign word_valid = !fifo_empty;
    assign is_mark    = fifo_data[16];
    assign mark_cut   = fifo_data[0];
    assign word       = fifo_data[15:0];

    assign type_known = (word[15:12] >= TYPE_SAMPLES) && (word[15:12] <= TYPE_COMMIT);
    assign in_region  = (type_q == TYPE_MATRIX) ? (word_addr_q < 10'(MATRIX_WORDS))
                                                : (word_addr_q < 10'(FACTOR_WORDS));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_q <= 1'b0;
        end else begin
            bist_q <= bist_active;
        end
    end

    // ------------------------------------------------------------------------
    // Packet state
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q      <= HEADER;
            type_q       <= 4'd0;
            order_q      <= 3'd0;
            word_addr_q   <= 10'd0;
            reg_addr_q   <= 5'd0;
            reg_beyond_q <= 1'b0;
            count_q      <= 6'd0;
            group_pos_q  <= 2'd0;
            gather_q     <= 48'd0;
            mask_q       <= 8'd0;
        end else if (smp_soft_rst) begin
            state_q <= HEADER;
        end else if (word_valid) begin
            if (is_mark) begin
                state_q <= HEADER;
            end else begin
                case (state_q)
                    HEADER: begin
                        type_q       <= word[15:12];
                        order_q      <= word[11:9];
                        word_addr_q   <= {1'b0, word[8:0]};
                        reg_addr_q   <= word[4:0];
                        reg_beyond_q <= |word[8:5];
                        count_q      <= 6'd0;
                        group_pos_q  <= 2'd0;
                        if (bist_q || !type_known) begin
                            state_q <= SKIP;
                        end else begin
                            state_q <= BODY;
                        end
                    end

                    BODY: begin
                        if (bist_q) begin
                            state_q <= SKIP;
                        end
                        if (count_q != 6'd63) begin
                            count_q <= count_q + 6'd1;
                        end
                        group_pos_q <= group_pos_q + 2'd1;
                        case (group_pos_q)
                            2'd0: gather_q[15:0]  <= word;
                            2'd1: gather_q[31:16] <= word;
                            2'd2: gather_q[47:32] <= word;
                            default: begin
                                if (!word_addr_q[9]) begin
                                    word_addr_q <= word_addr_q + 10'd1;
                                end
                            end
                        endcase
                        if ({reg_beyond_q, reg_addr_q} != 6'h3F) begin
                            {reg_beyond_q, reg_addr_q} <= {reg_beyond_q, reg_addr_q} + 6'd1;
                        end
                        if (count_q == 6'd0) begin
                            mask_q <= word[7:0];
                        end
                    end

                    default: begin
                    end
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------------
    logic body_word;
    logic body_close;

    assign body_word  = word_valid && !is_mark && (state_q == BODY) && !bist_q && !smp_soft_rst;
    assign body_close = word_valid && is_mark && !mark_cut && (state_q == BODY) && !bist_q && !smp_soft_rst;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_wr       <= 1'b0;
            smp_ch       <= 5'd0;
            smp_word     <= 16'd0;
            frame_commit <= 1'b0;
            cfg_wr       <= 1'b0;
            cfg_wr_fac   <= 1'b0;
            cfg_wr_order <= 3'd0;
            cfg_wr_word  <= 8'd0;
            cfg_wr_data  <= 64'd0;
            commit_valid <= 1'b0;
            commit_mask  <= 8'd0;
            reg_wr       <= 1'b0;
            reg_addr     <= 5'd0;
            reg_data     <= 16'd0;
            bad_header   <= 1'b0;
            length_error <= 1'b0;
        end else begin
            smp_wr       <= 1'b0;
            frame_commit <= 1'b0;
            cfg_wr       <= 1'b0;
            commit_valid <= 1'b0;
            reg_wr       <= 1'b0;
            bad_header   <= 1'b0;
            length_error <= 1'b0;

            // header
            if (word_valid && !is_mark && (state_q == HEADER) && !bist_q && !smp_soft_rst) begin
                bad_header <= !type_known;
            end

            // payload words
            if (body_word) begin
                case (type_q)
                    TYPE_SAMPLES: begin
                        smp_wr   <= !count_q[5];
                        smp_ch   <= count_q[4:0];
                        smp_word <= word;
                    end

                    TYPE_MATRIX, TYPE_FACTOR: begin
                        if (group_pos_q == 2'd3) begin
                            cfg_wr       <= in_region;
                            length_error <= !in_region;
                            cfg_wr_fac   <= (type_q == TYPE_FACTOR);
                            cfg_wr_order <= order_q;
                            cfg_wr_word  <= word_addr_q[7:0];
                            cfg_wr_data  <= {word, gather_q};
                        end
                    end

                    TYPE_REGISTER: begin
                        reg_wr   <= !reg_beyond_q;
                        reg_addr <= reg_addr_q;
                        reg_data <= word;
                    end

                    default: begin
                    end
                endcase
            end

            // end of packet
            if (body_close) begin
                case (type_q)
                    TYPE_SAMPLES: begin
                        frame_commit <= (count_q == 6'd32);
                        length_error <= (count_q != 6'd32);
                    end

                    TYPE_COMMIT: begin
                        commit_valid <= (count_q == 6'd1);
                        commit_mask  <= mask_q;
                        length_error <= (count_q != 6'd1);
                    end

                    TYPE_MATRIX, TYPE_FACTOR: begin
                        length_error <= (group_pos_q != 2'd0);
                    end

                    default: begin
                    end
                endcase
            end
        end
    end

    // No write can follow once the BIST request has been seen.
    assign cfg_idle = bist_q && !cfg_wr;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------
    property p_write_spacing;
        @(posedge clk) cfg_wr |-> !$past(cfg_wr, 1) && !$past(cfg_wr, 2) && !$past(cfg_wr, 3);
    endproperty
    assert property (p_write_spacing);

endmodule
