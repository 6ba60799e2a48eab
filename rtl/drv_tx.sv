// ============================================================================
// drv_tx.sv : drive port framing, status packet and pins
// ============================================================================

module drv_tx (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              core_rst_n,

    // hand-off from the core
    input  logic              out_toggle,
    input  logic [15:0][15:0] out_samples,
    input  logic [7:0][15:0]  status,
    input  logic              bist_active,

    // status pin sources
    input  logic              locked,
    input  logic              alarm_any,
    input  logic              bist_done_in,
    input  logic              bist_fail_in,

    output logic              drv_valid,
    output logic [15:0]       drv_data,
    output logic              sts_lock,
    output logic              sts_alarm,
    output logic              bist_done,
    output logic              bist_fail
);

    localparam logic [3:0] HEADER_SAMPLES = 4'h1;
    localparam logic [3:0] HEADER_STATUS  = 4'h2;

    // word positions within one sample frame and status packet
    localparam logic [4:0] POS_SAMPLE_HEADER = 5'd0;
    localparam logic [4:0] POS_SAMPLE_LAST   = 5'd16;
    localparam logic [4:0] POS_STATUS_HEADER = 5'd18;
    localparam logic [4:0] POS_STATUS_FIRST  = 5'd19;
    localparam logic [4:0] POS_STATUS_LAST   = 5'd26;
    localparam logic [4:0] POS_DONE          = 5'd27;

    logic             armed_q;
    logic             toggle_seen_q;
    logic             busy_q;
    logic [4:0]       position_q;
    logic [11:0]      sequence_q;
    logic [7:0][15:0] status_q;
    logic             new_set;
    logic [3:0]       sample_index;
    logic [2:0]       status_index;

    assign new_set      = armed_q && core_rst_n && (out_toggle != toggle_seen_q);
    assign sample_index = 4'(position_q - 5'd1);
    assign status_index = 3'(position_q - POS_STATUS_FIRST);

    // ------------------------------------------------------------------------
    // Hand-off and sequencing
    // ------------------------------------------------------------------------
    // After a reset of either side the toggle is taken as seen, because a
    // core reset clears it and would otherwise look like a new sample set.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed_q       <= 1'b0;
            toggle_seen_q <= 1'b0;
            busy_q        <= 1'b0;
            position_q         <= 5'd0;
            sequence_q    <= 12'd0;
        end else begin
            armed_q <= 1'b1;
            if (!armed_q || !core_rst_n) begin
                toggle_seen_q <= out_toggle;
            end

            if (!busy_q) begin
                if (new_set) begin
                    toggle_seen_q <= out_toggle;
                    busy_q        <= !bist_active;
                    position_q         <= POS_SAMPLE_HEADER;
                end
            end else begin
                position_q <= position_q + 5'd1;
                if (position_q == POS_DONE) begin
                    busy_q     <= 1'b0;
                    sequence_q <= sequence_q + 12'd1;
                end
            end
        end
    end

    // Status words are taken when the sample set is handed over.
    always_ff @(posedge clk) begin
        if (!busy_q && new_set) begin
            status_q <= status;
        end
    end

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drv_valid <= 1'b0;
            drv_data  <= 16'd0;
        end else begin
            drv_valid <= 1'b0;
            drv_data  <= 16'd0;
            if (busy_q) begin
                if (position_q == POS_SAMPLE_HEADER) begin
                    drv_valid <= 1'b1;
                    drv_data  <= {HEADER_SAMPLES, sequence_q};
                end else if (position_q <= POS_SAMPLE_LAST) begin
                    drv_valid <= 1'b1;
                    drv_data  <= out_samples[sample_index];
                end else if (position_q == POS_STATUS_HEADER) begin
                    drv_valid <= 1'b1;
                    drv_data  <= {HEADER_STATUS, sequence_q};
                end else if (position_q >= POS_STATUS_FIRST && position_q <= POS_STATUS_LAST) begin
                    drv_valid <= 1'b1;
                    drv_data  <= status_q[status_index];
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sts_lock  <= 1'b0;
            sts_alarm <= 1'b0;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
        end else begin
            sts_lock  <= locked;
            sts_alarm <= alarm_any;
            bist_done <= bist_done_in;
            bist_fail <= bist_fail_in;
        end
    end

endmodule
