// ============================================================================
// cfg_regs.sv : configuration registers, alarms and counters
// ============================================================================

module cfg_regs (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              reg_wr,
    input  logic [4:0]        reg_addr,
    input  logic [15:0]       reg_data,

    // alarm pulses
    input  logic              alarm_overflow,
    input  logic              alarm_bad_header,
    input  logic              alarm_length,
    input  logic              alarm_tach,
    input  logic              alarm_short_rev,
    input  logic              alarm_extract_overrun,
    input  logic              alarm_solve_late,

    // settings
    output logic              adapt,
    output logic              output_en,
    output logic [7:0][6:0]   harm,
    output logic [15:0]       mu,
    output logic [4:0]        leak,
    output logic [2:0]        avg,
    output logic [7:0]        swap,
    output logic [15:0][15:0] gain,

    // status
    output logic [6:0]        alarms,
    output logic              alarm_any,
    output logic [7:0]        err_count,
    output logic [7:0]        ovf_count,

    // control pulses
    output logic              stat_clear,
    output logic              rst_smp_req,
    output logic              rst_core_req,
    output logic              rst_drv_req
);

    localparam logic [4:0] ADDR_CTRL = 5'd0;
    localparam logic [4:0] ADDR_MU   = 5'd9;
    localparam logic [4:0] ADDR_LEAK = 5'd10;
    localparam logic [4:0] ADDR_AVG  = 5'd11;
    localparam logic [4:0] ADDR_SWAP = 5'd12;

    logic [7:0] swap_q;
    logic       ctrl_wr;
    logic [6:0] alarm_in;

    assign ctrl_wr = reg_wr && (reg_addr == ADDR_CTRL);

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            adapt     <= 1'b0;
            output_en <= 1'b0;
            mu        <= 16'h0000;
            leak      <= 5'd0;
            avg       <= 3'd0;
            swap_q    <= 8'd1;
            for (int k = 0; k < 8; k++) begin
                harm[k] <= 7'(k + 1);
            end
            for (int s = 0; s < 16; s++) begin
                gain[s] <= 16'h4000;
            end
        end else if (reg_wr) begin
            case (reg_addr)
                ADDR_CTRL: begin
                    adapt     <= reg_data[0];
                    output_en <= reg_data[1];
                end
                ADDR_MU:   mu     <= reg_data;
                ADDR_LEAK: leak   <= reg_data[4:0];
                ADDR_AVG:  avg    <= reg_data[2:0];
                ADDR_SWAP: swap_q <= reg_data[7:0];
                default: begin
                    if (reg_addr >= 5'd1 && reg_addr <= 5'd8) begin
                        harm[reg_addr[2:0] - 3'd1] <= reg_data[6:0];
                    end
                    if (reg_addr[4]) begin
                        gain[reg_addr[3:0]] <= reg_data;
                    end
                end
            endcase
        end
    end

    // SWAP of 0 counts as 1
    assign swap = (swap_q == 8'd0) ? 8'd1 : swap_q;

    // ------------------------------------------------------------------------
    // Self-clearing controls
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_clear   <= 1'b0;
            rst_smp_req  <= 1'b0;
            rst_core_req <= 1'b0;
            rst_drv_req  <= 1'b0;
        end else begin
            stat_clear   <= ctrl_wr && reg_data[2];
            rst_smp_req  <= ctrl_wr && reg_data[3];
            rst_core_req <= ctrl_wr && reg_data[4];
            rst_drv_req  <= ctrl_wr && reg_data[5];
        end
    end

    // ------------------------------------------------------------------------
    // Alarms and counters
    // ------------------------------------------------------------------------
    // An event in the cycle of a clear is kept, so that none is lost.
    assign alarm_in = {alarm_solve_late, alarm_extract_overrun, alarm_short_rev,
                       alarm_tach, alarm_length, alarm_bad_header, alarm_overflow};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alarms    <= 7'd0;
            err_count <= 8'd0;
            ovf_count <= 8'd0;
        end else begin
            alarms <= (stat_clear ? 7'd0 : alarms) | alarm_in;

            if (stat_clear) begin
                err_count <= {7'd0, alarm_bad_header || alarm_length};
            end else if ((alarm_bad_header || alarm_length) && err_count != 8'hFF) begin
                err_count <= err_count + 8'd1;
            end

            if (stat_clear) begin
                ovf_count <= {7'd0, alarm_overflow};
            end else if (alarm_overflow && ovf_count != 8'hFF) begin
                ovf_count <= ovf_count + 8'd1;
            end
        end
    end

    assign alarm_any = |alarms;

endmodule
