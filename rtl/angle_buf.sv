// ============================================================================
// angle_buf.sv : ping-pong angle buffers and extraction start
// ============================================================================

module angle_buf (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        wr_en,
    input  logic [9:0]  wr_addr,
    input  logic [63:0] wr_data,
    input  logic        wr_rev_start,
    input  logic        wr_last,

    input  logic        rev_complete,
    output logic        extract_start,
    output logic        extract_buffer,

    input  logic        rd_en,
    input  logic        rd_buffer,
    input  logic [9:0]  rd_addr,
    output logic [63:0] rd_data,

    input  logic        bist_hold,
    input  logic        mark,
    input  logic        tach_mute,
    output logic        resamp_idle,

    output logic        ab0_men,
    output logic        ab0_wen,
    output logic [8:0]  ab0_addr,
    output logic [63:0] ab0_din,
    input  logic [63:0] ab0_dout,

    output logic        ab1_men,
    output logic        ab1_wen,
    output logic [8:0]  ab1_addr,
    output logic [63:0] ab1_din,
    input  logic [63:0] ab1_dout,

    output logic        ab2_men,
    output logic        ab2_wen,
    output logic [8:0]  ab2_addr,
    output logic [63:0] ab2_din,
    input  logic [63:0] ab2_dout,

    output logic        ab3_men,
    output logic        ab3_wen,
    output logic [8:0]  ab3_addr,
    output logic [63:0] ab3_din,
    input  logic [63:0] ab3_dout
);

    // ------------------------------------------------------------------------
    // Macro selection
    // ------------------------------------------------------------------------

    logic       write_buffer;
    logic       target_buffer;
    logic [1:0] write_macro;
    logic [1:0] read_macro;
    logic       write_go;
    logic       read_go;
    logic [3:0] macro_men;
    logic [3:0] macro_wen;
    logic [8:0] macro_addr [4];

    assign target_buffer = wr_rev_start ? ~write_buffer : write_buffer;
    assign write_macro   = {target_buffer, wr_addr[9]};
    assign read_macro    = {rd_buffer, rd_addr[9]};
    assign write_go      = wr_en && !bist_hold;
    assign read_go       = rd_en && !bist_hold && !(write_go && read_macro == write_macro);

    always_comb begin
        for (int macro = 0; macro < 4; macro++) begin
            macro_wen[macro]  = write_go && (write_macro == 2'(macro));
            macro_men[macro]  = macro_wen[macro] || (read_go && read_macro == 2'(macro));
            macro_addr[macro] = macro_wen[macro] ? wr_addr[8:0] : rd_addr[8:0];
        end
    end

    assign ab0_men  = macro_men[0];
    assign ab0_wen  = macro_wen[0];
    assign ab0_addr = macro_addr[0];
    assign ab0_din  = wr_data;

    assign ab1_men  = macro_men[1];
    assign ab1_wen  = macro_wen[1];
    assign ab1_addr = macro_addr[1];
    assign ab1_din  = wr_data;

    assign ab2_men  = macro_men[2];
    assign ab2_wen  = macro_wen[2];
    assign ab2_addr = macro_addr[2];
    assign ab2_din  = wr_data;

    assign ab3_men  = macro_men[3];
    assign ab3_wen  = macro_wen[3];
    assign ab3_addr = macro_addr[3];
    assign ab3_din  = wr_data;

    // ------------------------------------------------------------------------
    // Read data, two cycles after the read
    // ------------------------------------------------------------------------

    logic [1:0] read_macro_delay [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_macro_delay[0] <= '0;
            read_macro_delay[1] <= '0;
        end else begin
            read_macro_delay[0] <= read_macro;
            read_macro_delay[1] <= read_macro_delay[0];
        end
    end

    always_comb begin
        case (read_macro_delay[1])
            2'd0:    rd_data = ab0_dout;
            2'd1:    rd_data = ab1_dout;
            2'd2:    rd_data = ab2_dout;
            default: rd_data = ab3_dout;
        endcase
    end

    // ------------------------------------------------------------------------
    // Buffer state and extraction start
    // ------------------------------------------------------------------------

    logic [1:0] buffer_full;
    logic [1:0] buffer_lost;
    logic       request;
    logic       request_buffer;
    logic       mark_muted;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_buffer   <= 1'b0;
            buffer_full    <= '0;
            buffer_lost    <= '0;
            mark_muted     <= 1'b0;
            request        <= 1'b0;
            request_buffer <= 1'b0;
            extract_start  <= 1'b0;
            extract_buffer <= 1'b0;
            resamp_idle    <= 1'b0;
        end else begin
            resamp_idle   <= bist_hold;
            extract_start <= 1'b0;

            // A revolution that starts while the tach mute holds is dropped,
            // also when a clear lands between its mark and its point 0.
            if (mark) begin
                mark_muted <= tach_mute;
            end

            // revolution writes
            if (wr_en) begin
                write_buffer <= target_buffer;
                if (wr_rev_start) begin
                    buffer_full[target_buffer] <= 1'b0;
                    buffer_lost[target_buffer] <= bist_hold || mark_muted;
                end
                if (wr_last && write_go) begin
                    buffer_full[target_buffer] <= 1'b1;
                end
            end

            // extraction request, granted once the last word of the revolution
            // is written, and dropped if a memory test came in between
            if (rev_complete) begin
                request        <= 1'b1;
                request_buffer <= write_buffer;
            end else if (request) begin
                if (buffer_lost[request_buffer]) begin
                    request <= 1'b0;
                end else if (buffer_full[request_buffer]) begin
                    request        <= 1'b0;
                    extract_start  <= 1'b1;
                    extract_buffer <= request_buffer;
                end
            end

            // The memory test overwrites both buffers, and no revolution
            // that a tach mute touched is extracted.
            if (bist_hold || tach_mute) begin
                buffer_lost <= 2'b11;
            end
            if (bist_hold) begin
                request <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // verilator lint_off SYNCASYNCNET

    // The extractor never reads the buffer that is being filled.
    a_no_collision : assert property (@(posedge clk) disable iff (!rst_n)
        !(wr_en && rd_en && !bist_hold && read_macro == write_macro));

endmodule
