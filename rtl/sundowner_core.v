// ------------------------------------------------------------------
// sundowner_core.v   correlator core without pads
// ------------------------------------------------------------------

module sundowner_core #(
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

    localparam DUMP_BITS = 344;

    // ------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------

    wire                clk_core;
    wire                clk_smp;
    wire                clk_host;
    wire [CHANNELS-1:0] clk_chan;
    wire [CHANNELS-1:0] clk_chan_reg;
    wire                clk_bank;
    wire                clk_pkt;

    wire                rst_core_n;
    wire                smp_open;
    wire                link_open;
    wire                rst_smp_n;
    wire                rst_host_n;
    wire                bank_reset_hold;

    wire [CHANNELS-1:0] chan_wake;
    wire [CHANNELS-1:0] chan_reg_wake;
    wire                bank_wake;
    wire                pkt_wake;

    clock_reset #(
        .CHANNELS (CHANNELS)
    ) u_clock_reset (
        .core_clk        (core_clk),
        .smp_clk         (smp_clk),
        .host_clk        (host_clk),
        .core_rst_n      (core_rst_n),
        .smp_rst_n       (smp_rst_n),
        .host_rst_n      (host_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .chan_wake       (chan_wake),
        .chan_reg_wake   (chan_reg_wake),
        .bank_wake       (bank_wake),
        .pkt_wake        (pkt_wake),
        .clk_core        (clk_core),
        .clk_smp         (clk_smp),
        .clk_host        (clk_host),
        .clk_chan        (clk_chan),
        .clk_chan_reg    (clk_chan_reg),
        .clk_bank        (clk_bank),
        .clk_pkt         (clk_pkt),
        .rst_core_n      (rst_core_n),
        .smp_open        (smp_open),
        .link_open       (link_open),
        .rst_smp_n       (rst_smp_n),
        .rst_host_n      (rst_host_n),
        .bank_reset_hold (bank_reset_hold)
    );

    // ------------------------------------------------------------------
    // Sample port
    // ------------------------------------------------------------------

    wire [CHANNELS-1:0] chan_on;
    wire [3:0]          sample;
    wire                sample_valid;
    wire [31:0]         sample_time;

    // Broadcast starts one cycle after the first on bit, so that the first
    // sample after an idle spell is the started channel's sample 0.
    reg broadcast_enable;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            broadcast_enable <= 1'b0;
        else
            broadcast_enable <= |chan_on;
    end

    sample_port u_sample_port (
        .clk_smp          (clk_smp),
        .rst_smp_n        (rst_smp_n),
        .smp_i            (smp_i),
        .smp_q            (smp_q),
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .smp_open         (smp_open),
        .broadcast_enable (broadcast_enable),
        .sample           (sample),
        .sample_valid     (sample_valid),
        .sample_time      (sample_time)
    );

    // ------------------------------------------------------------------
    // Host port
    // ------------------------------------------------------------------

    wire       rx_valid;
    wire [1:0] rx_symbol;
    wire       rx_pop;
    wire       rx_nonempty;
    wire       tx_push;
    wire [7:0] tx_byte;
    wire       tx_ready;

    host_port u_host_port (
        .clk_host      (clk_host),
        .rst_host_n    (rst_host_n),
        .host_rx_valid (host_rx_valid),
        .host_rx_data  (host_rx_data),
        .host_rx_ready (host_rx_ready),
        .host_tx_valid (host_tx_valid),
        .host_tx_data  (host_tx_data),
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .link_open     (link_open),
        .rx_pop        (rx_pop),
        .rx_valid      (rx_valid),
        .rx_symbol     (rx_symbol),
        .rx_nonempty   (rx_nonempty),
        .tx_push       (tx_push),
        .tx_byte       (tx_byte),
        .tx_ready      (tx_ready)
    );

    assign host_tx_clk = clk_host;

    // ------------------------------------------------------------------
    // Packet unit
    // ------------------------------------------------------------------

    wire [CHANNELS-1:0]           chan_commit_pending;
    wire [CHANNELS-1:0]           dump_full;
    wire [CHANNELS*DUMP_BITS-1:0] dump_data;
    wire [CHANNELS-1:0]           dump_release;
    wire [CHANNELS-1:0]           cfg_wr;
    wire [7:0]                    cfg_addr;
    wire [31:0]                   cfg_data;

    wire        wr_valid;
    wire [3:0]  wr_bank;
    wire [8:0]  wr_addr;
    wire [63:0] wr_data;
    wire        wr_grant;
    wire        code_write_pending;
    wire        bist_start;
    wire        bist_active;
    wire        bist_done;
    wire [8:0]  bist_fail;
    wire        packet_wake;

    packet_unit #(
        .CHANNELS (CHANNELS)
    ) u_packet_unit (
        .clk                 (clk_pkt),
        .clk_root            (clk_core),
        .rst_n               (rst_core_n),
        .link_open           (link_open),
        .rx_valid            (rx_valid),
        .rx_symbol           (rx_symbol),
        .rx_pop              (rx_pop),
        .tx_ready            (tx_ready),
        .tx_push             (tx_push),
        .tx_byte             (tx_byte),
        .chan_on             (chan_on),
        .chan_commit_pending (chan_commit_pending),
        .dump_full           (dump_full),
        .dump_data           (dump_data),
        .dump_release        (dump_release),
        .cfg_wake            (chan_reg_wake),
        .cfg_wr              (cfg_wr),
        .cfg_addr            (cfg_addr),
        .cfg_data            (cfg_data),
        .wr_valid            (wr_valid),
        .wr_bank             (wr_bank),
        .wr_addr             (wr_addr),
        .wr_data             (wr_data),
        .wr_grant            (wr_grant),
        .code_write_pending  (code_write_pending),
        .bist_start          (bist_start),
        .bist_active         (bist_active),
        .bist_done           (bist_done),
        .bist_fail           (bist_fail),
        .wake                (packet_wake)
    );

    // ------------------------------------------------------------------
    // Channel engines
    // ------------------------------------------------------------------

    wire [CHANNELS-1:0]    req_valid;
    wire [CHANNELS*4-1:0]  req_bank;
    wire [CHANNELS*9-1:0]  req_addr;
    wire [CHANNELS-1:0]    req_grant;
    wire [CHANNELS-1:0]    rsp_valid;
    wire [CHANNELS*64-1:0] rsp_data;

    genvar c;
    generate
        for (c = 0; c < CHANNELS; c = c + 1) begin : g_channel
            channel #(
                .INDEX (c)
            ) u_channel (
                .clk            (clk_chan[c]),
                .clk_reg        (clk_chan_reg[c]),
                .clk_root       (clk_core),
                .rst_n          (rst_core_n),
                .cfg_wr         (cfg_wr[c]),
                .cfg_addr       (cfg_addr),
                .cfg_data       (cfg_data),
                .sample         (sample),
                .sample_valid   (sample_valid),
                .sample_time    (sample_time),
                .req_grant      (req_grant[c]),
                .rsp_valid      (rsp_valid[c]),
                .rsp_data       (rsp_data[c*64 +: 64]),
                .dump_release   (dump_release[c]),
                .on             (chan_on[c]),
                .commit_pending (chan_commit_pending[c]),
                .wake           (chan_wake[c]),
                .req_valid      (req_valid[c]),
                .req_bank       (req_bank[c*4 +: 4]),
                .req_addr       (req_addr[c*9 +: 9]),
                .dump_full      (dump_full[c]),
                .dump_data      (dump_data[c*DUMP_BITS +: DUMP_BITS])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // Code memory and BIST
    // ------------------------------------------------------------------

    wire         bist_en;
    wire         bist_men;
    wire         bist_wen;
    wire         bist_ren;
    wire [8:0]   bist_addr;
    wire [63:0]  bist_din;
    wire [575:0] bist_dout;
    wire         fetch_busy;

    // BIST start crosses from the packet-unit clock into the bank-group
    // clock, so it is delayed two root cycles behind its own wake bit.
    reg bist_start_delay1;
    reg bist_start_delay2;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            bist_start_delay1 <= 1'b0;
            bist_start_delay2 <= 1'b0;
        end else begin
            bist_start_delay1 <= bist_start;
            bist_start_delay2 <= bist_start_delay1;
        end
    end

    code_fetch #(
        .CHANNELS (CHANNELS)
    ) u_code_fetch (
        .clk             (clk_bank),
        .rst_n           (rst_core_n),
        .test_mode       (test_mode),
        .bank_reset_hold (bank_reset_hold),
        .req_valid       (req_valid),
        .req_bank        (req_bank),
        .req_addr        (req_addr),
        .req_grant       (req_grant),
        .rsp_valid       (rsp_valid),
        .rsp_data        (rsp_data),
        .wr_valid        (wr_valid),
        .wr_bank         (wr_bank),
        .wr_addr         (wr_addr),
        .wr_data         (wr_data),
        .wr_grant        (wr_grant),
        .bist_active     (bist_active),
        .bist_en         (bist_en),
        .bist_men        (bist_men),
        .bist_wen        (bist_wen),
        .bist_ren        (bist_ren),
        .bist_addr       (bist_addr),
        .bist_din        (bist_din),
        .bist_dout       (bist_dout),
        .busy            (fetch_busy)
    );

    mbist u_mbist (
        .clk       (clk_bank),
        .rst_n     (rst_core_n),
        .start     (bist_start_delay2),
        .bist_dout (bist_dout),
        .active    (bist_active),
        .done      (bist_done),
        .fail      (bist_fail),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    // ------------------------------------------------------------------
    // Wake sources
    // ------------------------------------------------------------------

    assign bank_wake = (|chan_on) | code_write_pending | bist_active | bist_start
                     | bist_start_delay1 | bist_start_delay2 | fetch_busy | bank_reset_hold;

    assign pkt_wake = rx_nonempty | (|dump_full) | packet_wake;

    // ------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------

    // Chains are stitched in the flow; the ports stand here so that the
    // netlist and the pad ring keep them.
    assign scan_out = 3'b000;

endmodule
