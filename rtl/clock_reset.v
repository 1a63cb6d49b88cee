// ------------------------------------------------------------------
// clock_reset.v   clock muxes, reset synchronizers, root gates
// ------------------------------------------------------------------

module clock_reset #(
    parameter CHANNELS = 8
) (
    input  wire                core_clk,
    input  wire                smp_clk,
    input  wire                host_clk,
    input  wire                core_rst_n,
    input  wire                smp_rst_n,
    input  wire                host_rst_n,
    input  wire                test_mode,
    input  wire                scan_en,
    input  wire [CHANNELS-1:0] chan_wake,
    input  wire [CHANNELS-1:0] chan_reg_wake,
    input  wire                bank_wake,
    input  wire                pkt_wake,

    output wire                clk_core,
    output wire                clk_smp,
    output wire                clk_host,
    output wire [CHANNELS-1:0] clk_chan,
    output wire [CHANNELS-1:0] clk_chan_reg,
    output wire                clk_bank,
    output wire                clk_pkt,
    output wire                rst_core_n,
    output wire                smp_open,
    output wire                link_open,
    output wire                rst_smp_n,
    output wire                rst_host_n,
    output reg                 bank_reset_hold
);

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    assign clk_core = core_clk;

    clock_mux u_smp_clock_mux (
        .clk0   (smp_clk),
        .clk1   (core_clk),
        .select (test_mode),
        .clk    (clk_smp)
    );

    clock_mux u_host_clock_mux (
        .clk0   (host_clk),
        .clk1   (core_clk),
        .select (test_mode),
        .clk    (clk_host)
    );

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    // a link reset clears both sides of a crossing when either pin is low
    wire smp_link_rst_n  = core_rst_n & smp_rst_n;
    wire host_link_rst_n = core_rst_n & host_rst_n;

    reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (rst_core_n)
    );

    // The core takes the sample and link resets on its own clock edge, on
    // assertion as well as release, and clears their registers
    // synchronously. Registers that only the core reset clears read those
    // registers, and an asynchronous clear would reach them in mid-cycle.
    wire smp_open_sync;
    wire link_open_sync;

    sync_ff u_smp_open_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (smp_rst_n),
        .q     (smp_open_sync)
    );

    sync_ff u_link_open_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (host_rst_n),
        .q     (link_open_sync)
    );

    // pins drive the flags in test mode
    assign smp_open  = test_mode ? smp_link_rst_n : smp_open_sync;
    assign link_open = test_mode ? host_link_rst_n : link_open_sync;

    reset_sync u_smp_reset (
        .clk       (clk_smp),
        .rst_in_n  (smp_link_rst_n),
        .test_mode (test_mode),
        .rst_out_n (rst_smp_n)
    );

    reset_sync u_host_reset (
        .clk       (clk_host),
        .rst_in_n  (host_link_rst_n),
        .test_mode (test_mode),
        .rst_out_n (rst_host_n)
    );

    // bank hold for 8 cycles after core reset
    reg [2:0] bank_hold_count;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            bank_hold_count <= 3'd0;
            bank_reset_hold <= 1'b1;
        end else if (bank_reset_hold) begin
            bank_hold_count <= bank_hold_count + 3'd1;
            if (bank_hold_count == 3'd7) begin
                bank_reset_hold <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Root gate enables
    // ------------------------------------------------------------------

    reg [CHANNELS-1:0] chan_enable;
    reg [CHANNELS-1:0] chan_reg_enable;
    reg                bank_enable;
    reg                pkt_enable;

    // the bank enable resets open so that the macro input registers clear
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            chan_enable     <= {CHANNELS{1'b0}};
            chan_reg_enable <= {CHANNELS{1'b0}};
            bank_enable     <= 1'b1;
            pkt_enable      <= 1'b0;
        end else begin
            chan_enable     <= chan_wake;
            chan_reg_enable <= chan_reg_wake;
            bank_enable     <= bank_wake;
            pkt_enable      <= pkt_wake;
        end
    end

    // ------------------------------------------------------------------
    // Root gates
    // ------------------------------------------------------------------

    genvar channel;

    generate
        for (channel = 0; channel < CHANNELS; channel = channel + 1) begin : engine_gates
            clock_gate u_chan_gate (
                .clk       (clk_core),
                .enable    (chan_enable[channel]),
                .scan_en   (scan_en),
                .gated_clk (clk_chan[channel])
            );

            clock_gate u_chan_reg_gate (
                .clk       (clk_core),
                .enable    (chan_reg_enable[channel]),
                .scan_en   (scan_en),
                .gated_clk (clk_chan_reg[channel])
            );
        end
    endgenerate

    clock_gate u_bank_gate (
        .clk       (clk_core),
        .enable    (bank_enable),
        .scan_en   (scan_en),
        .gated_clk (clk_bank)
    );

    clock_gate u_pkt_gate (
        .clk       (clk_core),
        .enable    (pkt_enable),
        .scan_en   (scan_en),
        .gated_clk (clk_pkt)
    );

endmodule
