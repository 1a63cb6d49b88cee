// ------------------------------------------------------------------
// sundowner.v   Sundowner-CORR chip with its pad ring
// ------------------------------------------------------------------

module sundowner #(
    parameter CHANNELS = 8
) (
    input  wire       core_clk,
    input  wire       core_rst_n,
    input  wire       smp_clk,
    input  wire       smp_rst_n,
    input  wire [1:0] smp_i,
    input  wire [1:0] smp_q,
    input  wire       host_clk,
    input  wire       host_rst_n,
    input  wire       host_rx_valid,
    input  wire [1:0] host_rx_data,
    output wire       host_rx_ready,
    output wire       host_tx_clk,
    output wire       host_tx_valid,
    output wire [3:0] host_tx_data,
    input  wire       scan_en,
    input  wire       test_mode,
    input  wire [2:0] scan_in,
    output wire [2:0] scan_out
);

    wire       core_clk_core;
    wire       core_rst_n_core;
    wire       smp_clk_core;
    wire       smp_rst_n_core;
    wire [1:0] smp_i_core;
    wire [1:0] smp_q_core;
    wire       host_clk_core;
    wire       host_rst_n_core;
    wire       host_rx_valid_core;
    wire [1:0] host_rx_data_core;
    wire       host_rx_ready_core;
    wire       host_tx_clk_core;
    wire       host_tx_valid_core;
    wire [3:0] host_tx_data_core;
    wire       scan_en_core;
    wire       test_mode_core;
    wire [2:0] scan_in_core;
    wire [2:0] scan_out_core;

    // ------------------------------------------------------------------
    // Input pads
    // ------------------------------------------------------------------

    sg13g2_IOPadIn      u_pad_smp_clk        (.pad (smp_clk), .p2c (smp_clk_core));
    sg13g2_IOPadIn      u_pad_smp_rst_n      (.pad (smp_rst_n), .p2c (smp_rst_n_core));
    sg13g2_IOPadIn      u_pad_smp_i_1        (.pad (smp_i[1]), .p2c (smp_i_core[1]));
    sg13g2_IOPadIn      u_pad_smp_i_0        (.pad (smp_i[0]), .p2c (smp_i_core[0]));
    sg13g2_IOPadIn      u_pad_smp_q_1        (.pad (smp_q[1]), .p2c (smp_q_core[1]));
    sg13g2_IOPadIn      u_pad_smp_q_0        (.pad (smp_q[0]), .p2c (smp_q_core[0]));
    sg13g2_IOPadIn      u_pad_host_clk       (.pad (host_clk), .p2c (host_clk_core));
    sg13g2_IOPadIn      u_pad_host_rst_n     (.pad (host_rst_n), .p2c (host_rst_n_core));
    sg13g2_IOPadIn      u_pad_host_rx_valid  (.pad (host_rx_valid), .p2c (host_rx_valid_core));
    sg13g2_IOPadIn      u_pad_host_rx_data_1 (.pad (host_rx_data[1]), .p2c (host_rx_data_core[1]));
    sg13g2_IOPadIn      u_pad_host_rx_data_0 (.pad (host_rx_data[0]), .p2c (host_rx_data_core[0]));
    sg13g2_IOPadIn      u_pad_core_clk       (.pad (core_clk), .p2c (core_clk_core));
    sg13g2_IOPadIn      u_pad_core_rst_n     (.pad (core_rst_n), .p2c (core_rst_n_core));
    sg13g2_IOPadIn      u_pad_scan_en        (.pad (scan_en), .p2c (scan_en_core));
    sg13g2_IOPadIn      u_pad_test_mode      (.pad (test_mode), .p2c (test_mode_core));
    sg13g2_IOPadIn      u_pad_scan_in_0      (.pad (scan_in[0]), .p2c (scan_in_core[0]));
    sg13g2_IOPadIn      u_pad_scan_in_1      (.pad (scan_in[1]), .p2c (scan_in_core[1]));
    sg13g2_IOPadIn      u_pad_scan_in_2      (.pad (scan_in[2]), .p2c (scan_in_core[2]));

    // ------------------------------------------------------------------
    // Output pads
    // ------------------------------------------------------------------

    sg13g2_IOPadOut30mA u_pad_host_rx_ready  (.pad (host_rx_ready), .c2p (host_rx_ready_core));
    sg13g2_IOPadOut30mA u_pad_host_tx_clk    (.pad (host_tx_clk), .c2p (host_tx_clk_core));
    sg13g2_IOPadOut30mA u_pad_host_tx_valid  (.pad (host_tx_valid), .c2p (host_tx_valid_core));
    sg13g2_IOPadOut30mA u_pad_host_tx_data_3 (.pad (host_tx_data[3]), .c2p (host_tx_data_core[3]));
    sg13g2_IOPadOut30mA u_pad_host_tx_data_2 (.pad (host_tx_data[2]), .c2p (host_tx_data_core[2]));
    sg13g2_IOPadOut30mA u_pad_host_tx_data_1 (.pad (host_tx_data[1]), .c2p (host_tx_data_core[1]));
    sg13g2_IOPadOut30mA u_pad_host_tx_data_0 (.pad (host_tx_data[0]), .c2p (host_tx_data_core[0]));
    sg13g2_IOPadOut30mA u_pad_scan_out_0     (.pad (scan_out[0]), .c2p (scan_out_core[0]));
    sg13g2_IOPadOut30mA u_pad_scan_out_1     (.pad (scan_out[1]), .c2p (scan_out_core[1]));
    sg13g2_IOPadOut30mA u_pad_scan_out_2     (.pad (scan_out[2]), .c2p (scan_out_core[2]));

    // ------------------------------------------------------------------
    // Supply pads
    // ------------------------------------------------------------------

    // The supply pads have no signal pin, so synthesis would drop them
    // without the keep attribute. Their rails join by abutment.
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_west_0 ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_west_1 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_west_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_2 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_2 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_3 ();

    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_east_0 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_east_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();

    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_south_0 ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_south_1 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_south_0 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_south_1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();

    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north_0 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_north_0 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_north_1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_2 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_3 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_4 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_5 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_2 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_3 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_4 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_5 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_6 ();

    // ------------------------------------------------------------------
    // Core
    // ------------------------------------------------------------------

    sundowner_core #(
        .CHANNELS (CHANNELS)
    ) u_core (
        .core_clk      (core_clk_core),
        .core_rst_n    (core_rst_n_core),
        .smp_clk       (smp_clk_core),
        .smp_rst_n     (smp_rst_n_core),
        .smp_i         (smp_i_core),
        .smp_q         (smp_q_core),
        .host_clk      (host_clk_core),
        .host_rst_n    (host_rst_n_core),
        .host_rx_valid (host_rx_valid_core),
        .host_rx_data  (host_rx_data_core),
        .host_rx_ready (host_rx_ready_core),
        .host_tx_clk   (host_tx_clk_core),
        .host_tx_valid (host_tx_valid_core),
        .host_tx_data  (host_tx_data_core),
        .scan_en       (scan_en_core),
        .test_mode     (test_mode_core),
        .scan_in       (scan_in_core),
        .scan_out      (scan_out_core)
    );

endmodule
