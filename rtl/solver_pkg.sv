// ============================================================================
// solver_pkg.sv : solver operation types and arithmetic helpers
// ============================================================================

package solver_pkg;

    // ------------------------------------------------------------------------
    // Operation modes
    // ------------------------------------------------------------------------

    localparam logic [1:0] MODE_GRADIENT = 2'd0;
    localparam logic [1:0] MODE_FORWARD  = 2'd1;
    localparam logic [1:0] MODE_BACK     = 2'd2;

    // ------------------------------------------------------------------------
    // Issued operation, common part
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic       valid;
        logic [1:0] mode;
        logic       reciprocal;     // factor word holding r[row]
        logic [2:0] order;          // gradient: first order of the slot
        logic [2:0] order_b;        // gradient: second order (three lanes)
        logic [3:0] row;
        logic       covered;
        logic       empty_row;      // forward row 0, no products
        logic       row_first;      // first product word of a forward row
        logic       first;          // gradient channel 0
        logic       last;           // gradient channel 31
        logic       error_a;        // error read issued for order
        logic       error_b;        // error read issued for order_b
    } op_t;

    // ------------------------------------------------------------------------
    // Issued operation, one lane
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic       valid;
        logic       source;         // memory word 0 or 1
        logic       half;           // low or high 32 bits of the word
        logic [2:0] order;
        logic [3:0] element;
        logic       write;          // result may be written back
    } lane_op_t;

    // ------------------------------------------------------------------------
    // Stagger groups
    // ------------------------------------------------------------------------

    // Lane 0 shifts in group 2, the other lanes with the sequencer in group 3.
    function automatic int lane_group(input int lane);
        lane_group = (lane == 0) ? 2 : 3;
    endfunction

    // Working vector word 16 k + j of order k. The word boundaries give the
    // four groups equal scan flop counts with the units around them.
    function automatic int vector_group(input int word);
        if (word < 69) begin
            vector_group = 0;
        end else if (word < 81) begin
            vector_group = 1;
        end else if (word < 110) begin
            vector_group = 2;
        end else begin
            vector_group = 3;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Factor row offsets
    // ------------------------------------------------------------------------

    // Word offset of row i below the diagonal within the factor region.
    function automatic logic [6:0] row_base(input logic [3:0] row);
        case (row)
            4'd2:    row_base = 7'd1;
            4'd3:    row_base = 7'd2;
            4'd4:    row_base = 7'd4;
            4'd5:    row_base = 7'd6;
            4'd6:    row_base = 7'd9;
            4'd7:    row_base = 7'd12;
            4'd8:    row_base = 7'd16;
            4'd9:    row_base = 7'd20;
            4'd10:   row_base = 7'd25;
            4'd11:   row_base = 7'd30;
            4'd12:   row_base = 7'd36;
            4'd13:   row_base = 7'd42;
            4'd14:   row_base = 7'd49;
            4'd15:   row_base = 7'd56;
            default: row_base = 7'd0;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Saturation
    // ------------------------------------------------------------------------

    function automatic logic [23:0] saturate24(input logic signed [47:0] value);
        if (value > 48'sd8388607) begin
            saturate24 = 24'h7fffff;
        end else if (value < -48'sd8388608) begin
            saturate24 = 24'h800000;
        end else begin
            saturate24 = value[23:0];
        end
    endfunction

endpackage
