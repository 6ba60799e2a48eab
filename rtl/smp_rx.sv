// ============================================================================
// smp_rx.sv : sample port capture and burst framing
// ============================================================================

module smp_rx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        smp_valid,
    input  logic [15:0] smp_data,
    output logic        fifo_wr,
    output logic [16:0] fifo_data,
    input  logic        fifo_full,
    output logic        overflow
);

    // FIFO words carry a tag in bit 16: 0 for a port word, 1 for the marker
    // that closes a burst (bit 0 set when the burst was cut by overflow).
    localparam logic MARK_END = 1'b0;
    localparam logic MARK_CUT = 1'b1;

    logic        valid_q;
    logic        valid_last_q;
    logic [15:0] data_q;

    logic        open_q;
    logic        mark_pending_q;
    logic        mark_cut_q;

    logic        burst_start;
    logic        burst_word;
    logic        burst_close;
    logic        room;
    logic        write_word;
    logic        drop_word;
    logic        write_mark;
    logic        mark_now;

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------
    // No reset here: the idle rule looks at the cycle before a burst, and that
    // cycle may lie inside a reset of the sample domain.
    always_ff @(posedge clk) begin
        valid_q      <= smp_valid;
        valid_last_q <= valid_q;
        data_q       <= smp_data;
    end

    // ------------------------------------------------------------------------
    // Burst framing
    // ------------------------------------------------------------------------
    assign burst_start = valid_q && !valid_last_q;
    assign burst_word  = valid_q && (burst_start || open_q);
    assign burst_close = !valid_q && open_q;

    // A pending marker takes the next free entry ahead of any port word.
    assign room        = !fifo_full && !mark_pending_q;
    assign write_word  = burst_word && room;
    assign drop_word   = burst_word && !room;
    assign mark_now    = burst_close && room;
    assign write_mark  = (mark_pending_q && !fifo_full) || mark_now;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_q         <= 1'b0;
            mark_pending_q <= 1'b0;
            mark_cut_q     <= 1'b0;
        end else begin
            if (write_word) begin
                open_q <= 1'b1;
            end else if (drop_word || burst_close) begin
                open_q <= 1'b0;
            end

            if (mark_pending_q && !fifo_full) begin
                mark_pending_q <= 1'b0;
            end else if (drop_word && open_q) begin
                mark_pending_q <= 1'b1;
                mark_cut_q     <= MARK_CUT;
            end else if (burst_close && !room) begin
                mark_pending_q <= 1'b1;
                mark_cut_q     <= MARK_END;
            end
        end
    end

    // ------------------------------------------------------------------------
    // FIFO write
    // ------------------------------------------------------------------------
    always_comb begin
        fifo_wr   = write_word || write_mark;
        fifo_data = {1'b0, data_q};
        if (mark_pending_q) begin
            fifo_data = {1'b1, 15'd0, mark_cut_q};
        end else if (mark_now) begin
            fifo_data = {1'b1, 15'd0, MARK_END};
        end
    end

    assign overflow = drop_word;

endmodule
