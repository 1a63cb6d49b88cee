// ------------------------------------------------------------------
// host_port.v   host link symbol and nibble crossings
// ------------------------------------------------------------------

module host_port (
    input  wire       clk_host,
    input  wire       rst_host_n,
    input  wire       host_rx_valid,
    input  wire [1:0] host_rx_data,

    input  wire       clk_core,
    input  wire       rst_core_n,
    input  wire       link_open,
    input  wire       rx_pop,
    input  wire       tx_push,
    input  wire [7:0] tx_byte,

    output reg        host_rx_ready,
    output reg        host_tx_valid,
    output reg  [3:0] host_tx_data,
    output wire       rx_valid,
    output wire [1:0] rx_symbol,
    output reg        rx_nonempty,
    output wire       tx_ready
);

    // Ready falls with 22 entries still free: the symbol in the input
    // register, the one taken on the edge that drops ready, the two that the
    // host launches before it samples ready low through the output and input
    // pads (about 5 ns), its allowance of 16, and two spare.
    localparam RX_DEPTH   = 32;
    localparam RX_RESERVE = 22;
    localparam TX_DEPTH   = 8;

    reg        core_ready;
    wire       core_ready_sync;
    wire       host_ready_sync;

    reg        rx_in_valid;
    reg  [1:0] rx_in_symbol;
    wire       rx_room;
    wire       rx_empty;

    reg  [3:0] quiet_count;
    wire       tx_open;
    reg        tx_low_next;
    wire       tx_send_high;
    wire [7:0] tx_head;
    wire       tx_empty;
    wire       tx_room;

    // ------------------------------------------------------------------
    // Crossing flags
    // ------------------------------------------------------------------

    // The two link resets release on different clocks, so each side takes
    // transfers only once the other side is seen out of reset.

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            core_ready <= 1'b0;
        end else begin
            core_ready <= link_open;
        end
    end

    sync_ff u_core_ready_sync (
        .clk   (clk_host),
        .rst_n (rst_host_n),
        .d     (core_ready),
        .q     (core_ready_sync)
    );

    sync_ff u_host_ready_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (tx_open),
        .q     (host_ready_sync)
    );

    // ------------------------------------------------------------------
    // Receive
    // ------------------------------------------------------------------

    always @(posedge clk_host or negedge rst_host_n) begin
        if (!rst_host_n) begin
            rx_in_valid  <= 1'b0;
            rx_in_symbol <= 2'b00;
        end else begin
            rx_in_valid  <= host_rx_valid;
            rx_in_symbol <= host_rx_data;
        end
    end

    async_fifo #(
        .WIDTH   (2),
        .DEPTH   (RX_DEPTH),
        .RESERVE (RX_RESERVE)
    ) u_rx_fifo (
        .write_clk   (clk_host),
        .write_rst_n (rst_host_n),
        .write_clear (1'b0),
        .write_en    (rx_in_valid & core_ready_sync),
        .write_data  (rx_in_symbol),
        .write_room  (rx_room),
        .read_clk    (clk_core),
        .read_rst_n  (rst_core_n),
        .read_clear  (~link_open),
        .read_en     (rx_pop),
        .read_data   (rx_symbol),
        .read_empty  (rx_empty)
    );

    always @(posedge clk_host or negedge rst_host_n) begin
        if (!rst_host_n) begin
            host_rx_ready <= 1'b0;
        end else begin
            host_rx_ready <= rx_room & core_ready_sync;
        end
    end

    // While the link reset is being taken, the write side may already be
    // clear and the pointer seen here may mix old and new bits.
    assign rx_valid = ~rx_empty & link_open;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            rx_nonempty <= 1'b0;
        end else begin
            rx_nonempty <= rx_valid;
        end
    end

    // ------------------------------------------------------------------
    // Transmit
    // ------------------------------------------------------------------

    assign tx_ready = tx_room & host_ready_sync & link_open;

    async_fifo #(
        .WIDTH (8),
        .DEPTH (TX_DEPTH)
    ) u_tx_fifo (
        .write_clk   (clk_core),
        .write_rst_n (rst_core_n),
        .write_clear (~link_open),
        .write_en    (tx_push & tx_ready),
        .write_data  (tx_byte),
        .write_room  (tx_room),
        .read_clk    (clk_host),
        .read_rst_n  (rst_host_n),
        .read_clear  (1'b0),
        .read_en     (tx_low_next),
        .read_data   (tx_head),
        .read_empty  (tx_empty)
    );

    // valid stays low for 8 cycles after reset
    always @(posedge clk_host or negedge rst_host_n) begin
        if (!rst_host_n) begin
            quiet_count <= 4'd0;
        end else if (!tx_open) begin
            quiet_count <= quiet_count + 4'd1;
        end
    end

    assign tx_open = quiet_count[3];

    // the byte stays at the head until its low nibble is sent
    assign tx_send_high = tx_open & ~tx_low_next & ~tx_empty;

    always @(posedge clk_host or negedge rst_host_n) begin
        if (!rst_host_n) begin
            tx_low_next   <= 1'b0;
            host_tx_valid <= 1'b0;
            host_tx_data  <= 4'b0000;
        end else begin
            tx_low_next   <= tx_send_high;
            host_tx_valid <= tx_send_high | tx_low_next;
            if (tx_send_high) begin
                host_tx_data <= tx_head[7:4];
            end else if (tx_low_next) begin
                host_tx_data <= tx_head[3:0];
            end
        end
    end

endmodule
