// ============================================================================
// narmada_chip.sv : chip top with pad ring and core
// ============================================================================

module narmada_chip #(
    parameter int SOLVER_LANES = 2
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        tach,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        bist_start,
    input  wire        smp_clk,
    input  wire        smp_valid,
    input  wire [15:0] smp_data,
    output wire        drv_clk,
    output wire        drv_valid,
    output wire [15:0] drv_data,
    output wire        sts_lock,
    output wire        sts_alarm,
    output wire        bist_done,
    output wire        bist_fail
);

    wire        clk_core;
    wire        rst_n_core;
    wire        tach_core;
    wire        test_mode_core;
    wire        scan_en_core;
    wire        bist_start_core;
    wire        smp_clk_core;
    wire        smp_valid_core;
    wire [15:0] smp_data_core;
    wire        drv_clk_core;
    wire        drv_valid_core;
    wire [15:0] drv_data_core;
    wire [15:0] drv_data_pad;
    wire        sts_lock_core;
    wire        sts_alarm_core;
    wire        bist_done_core;
    wire        bist_fail_core;
    wire [7:0]  scan_out;

    // ========================================================================
    // Pad ring
    // ========================================================================
    // Pad supply pins are left open here and joined by the power grid.
    // South edge, west to east
    (* keep *) sg13g2_IOPadIOVdd   u_pad_iovdd_s0    ();
    (* keep *) sg13g2_IOPadIOVss   u_pad_iovss_s0    ();
               sg13g2_IOPadIn      u_pad_smp_data_15 (.pad (smp_data[15]), .p2c (smp_data_core[15]));
               sg13g2_IOPadIn      u_pad_smp_data_14 (.pad (smp_data[14]), .p2c (smp_data_core[14]));
               sg13g2_IOPadIn      u_pad_smp_data_13 (.pad (smp_data[13]), .p2c (smp_data_core[13]));
               sg13g2_IOPadIn      u_pad_smp_data_12 (.pad (smp_data[12]), .p2c (smp_data_core[12]));
               sg13g2_IOPadIn      u_pad_smp_data_11 (.pad (smp_data[11]), .p2c (smp_data_core[11]));
               sg13g2_IOPadIn      u_pad_smp_data_10 (.pad (smp_data[10]), .p2c (smp_data_core[10]));
               sg13g2_IOPadIn      u_pad_smp_data_9  (.pad (smp_data[9]), .p2c (smp_data_core[9]));
               sg13g2_IOPadIn      u_pad_smp_data_8  (.pad (smp_data[8]), .p2c (smp_data_core[8]));
               sg13g2_IOPadIn      u_pad_smp_clk     (.pad (smp_clk), .p2c (smp_clk_core));
               sg13g2_IOPadIn      u_pad_smp_valid   (.pad (smp_valid), .p2c (smp_valid_core));
               sg13g2_IOPadIn      u_pad_smp_data_7  (.pad (smp_data[7]), .p2c (smp_data_core[7]));
               sg13g2_IOPadIn      u_pad_smp_data_6  (.pad (smp_data[6]), .p2c (smp_data_core[6]));
               sg13g2_IOPadIn      u_pad_smp_data_5  (.pad (smp_data[5]), .p2c (smp_data_core[5]));
               sg13g2_IOPadIn      u_pad_smp_data_4  (.pad (smp_data[4]), .p2c (smp_data_core[4]));
               sg13g2_IOPadIn      u_pad_smp_data_3  (.pad (smp_data[3]), .p2c (smp_data_core[3]));
               sg13g2_IOPadIn      u_pad_smp_data_2  (.pad (smp_data[2]), .p2c (smp_data_core[2]));
               sg13g2_IOPadIn      u_pad_smp_data_1  (.pad (smp_data[1]), .p2c (smp_data_core[1]));
               sg13g2_IOPadIn      u_pad_smp_data_0  (.pad (smp_data[0]), .p2c (smp_data_core[0]));
    (* keep *) sg13g2_IOPadIOVdd   u_pad_iovdd_s1    ();
    (* keep *) sg13g2_IOPadIOVss   u_pad_iovss_s1    ();
               sg13g2_IOPadOut16mA u_pad_drv_data_0  (.pad (drv_data[0]), .c2p (drv_data_pad[0]));
               sg13g2_IOPadOut16mA u_pad_drv_data_1  (.pad (drv_data[1]), .c2p (drv_data_pad[1]));
               sg13g2_IOPadOut16mA u_pad_drv_data_2  (.pad (drv_data[2]), .c2p (drv_data_pad[2]));
               sg13g2_IOPadOut16mA u_pad_drv_data_3  (.pad (drv_data[3]), .c2p (drv_data_pad[3]));
               sg13g2_IOPadOut16mA u_pad_drv_data_4  (.pad (drv_data[4]), .c2p (drv_data_pad[4]));
               sg13g2_IOPadOut16mA u_pad_drv_data_5  (.pad (drv_data[5]), .c2p (drv_data_pad[5]));
               sg13g2_IOPadOut16mA u_pad_drv_data_6  (.pad (drv_data[6]), .c2p (drv_data_pad[6]));
               sg13g2_IOPadOut16mA u_pad_drv_data_7  (.pad (drv_data[7]), .c2p (drv_data_pad[7]));
               sg13g2_IOPadOut16mA u_pad_drv_clk     (.pad (drv_clk), .c2p (drv_clk_core));
               sg13g2_IOPadOut16mA u_pad_drv_valid   (.pad (drv_valid), .c2p (drv_valid_core));
               sg13g2_IOPadOut16mA u_pad_drv_data_8  (.pad (drv_data[8]), .c2p (drv_data_pad[8]));
               sg13g2_IOPadOut16mA u_pad_drv_data_9  (.pad (drv_data[9]), .c2p (drv_data_pad[9]));
               sg13g2_IOPadOut16mA u_pad_drv_data_10 (.pad (drv_data[10]), .c2p (drv_data_pad[10]));
               sg13g2_IOPadOut16mA u_pad_drv_data_11 (.pad (drv_data[11]), .c2p (drv_data_pad[11]));
               sg13g2_IOPadOut16mA u_pad_drv_data_12 (.pad (drv_data[12]), .c2p (drv_data_pad[12]));
               sg13g2_IOPadOut16mA u_pad_drv_data_13 (.pad (drv_data[13]), .c2p (drv_data_pad[13]));
               sg13g2_IOPadOut16mA u_pad_drv_data_14 (.pad (drv_data[14]), .c2p (drv_data_pad[14]));
               sg13g2_IOPadOut16mA u_pad_drv_data_15 (.pad (drv_data[15]), .c2p (drv_data_pad[15]));
    (* keep *) sg13g2_IOPadIOVss   u_pad_iovss_s2    ();
    (* keep *) sg13g2_IOPadIOVdd   u_pad_iovdd_s2    ();

    // North edge, west to east
    (* keep *) sg13g2_IOPadVdd     u_pad_vdd_n0      ();
    (* keep *) sg13g2_IOPadVss     u_pad_vss_n0      ();
    (* keep *) sg13g2_IOPadIOVdd   u_pad_iovdd_n0    ();
               sg13g2_IOPadIn      u_pad_clk         (.pad (clk), .p2c (clk_core));
    (* keep *) sg13g2_IOPadIOVss   u_pad_iovss_n0    ();
    (* keep *) sg13g2_IOPadVss     u_pad_vss_n1      ();
    (* keep *) sg13g2_IOPadVdd     u_pad_vdd_n1      ();

    // East edge, south to north
    (* keep *) sg13g2_IOPadVdd     u_pad_vdd_e0      ();
    (* keep *) sg13g2_IOPadVss     u_pad_vss_e0      ();
    (* keep *) sg13g2_IOPadVdd     u_pad_vdd_e1      ();
    (* keep *) sg13g2_IOPadVss     u_pad_vss_e1      ();
               sg13g2_IOPadOut16mA u_pad_bist_fail   (.pad (bist_fail), .c2p (bist_fail_core));
               sg13g2_IOPadOut16mA u_pad_bist_done   (.pad (bist_done), .c2p (bist_done_core));
               sg13g2_IOPadOut16mA u_pad_sts_alarm   (.pad (sts_alarm), .c2p (sts_alarm_core));
               sg13g2_IOPadOut16mA u_pad_sts_lock    (.pad (sts_lock), .c2p (sts_lock_core));

    // West edge, south to north
    (* keep *) sg13g2_IOPadVss     u_pad_vss_w0      ();
    (* keep *) sg13g2_IOPadVdd     u_pad_vdd_w0      ();
    (* keep *) sg13g2_IOPadVss     u_pad_vss_w1      ();
    (* keep *) sg13g2_IOPadVdd     u_pad_vdd_w1      ();
               sg13g2_IOPadIn      u_pad_bist_start  (.pad (bist_start), .p2c (bist_start_core));
               sg13g2_IOPadIn      u_pad_scan_en     (.pad (scan_en), .p2c (scan_en_core));
               sg13g2_IOPadIn      u_pad_test_mode   (.pad (test_mode), .p2c (test_mode_core));
               sg13g2_IOPadIn      u_pad_tach        (.pad (tach), .p2c (tach_core));
               sg13g2_IOPadIn      u_pad_rst_n       (.pad (rst_n), .p2c (rst_n_core));

    // ========================================================================
    // Scan outputs
    // ========================================================================
    // In test mode the low drive data pins carry the scan chain outputs.
    assign drv_data_pad[15:8] = drv_data_core[15:8];
    assign drv_data_pad[7:0]  = test_mode_core ? scan_out : drv_data_core[7:0];

    // ========================================================================
    // Core
    // ========================================================================
    narmada_core #(
        .SOLVER_LANES (SOLVER_LANES)
    ) u_core (
        .clk        (clk_core),
        .rst_n      (rst_n_core),
        .tach       (tach_core),
        .test_mode  (test_mode_core),
        .scan_en    (scan_en_core),
        .bist_start (bist_start_core),
        .smp_clk    (smp_clk_core),
        .smp_valid  (smp_valid_core),
        .smp_data   (smp_data_core),
        .drv_clk    (drv_clk_core),
        .drv_valid  (drv_valid_core),
        .drv_data   (drv_data_core),
        .sts_lock   (sts_lock_core),
        .sts_alarm  (sts_alarm_core),
        .bist_done  (bist_done_core),
        .bist_fail  (bist_fail_core),
        .scan_in    (smp_data_core[7:0]),
        .scan_out   (scan_out)
    );

endmodule
