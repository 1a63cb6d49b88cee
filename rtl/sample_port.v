// ------------------------------------------------------------------
// sample_port.v   sample capture, crossing and broadcast
// ------------------------------------------------------------------

module sample_port (
    input  wire        clk_smp,
    input  wire        rst_smp_n,
    input  wire [1:0]  smp_i,
    input  wire [1:0]  smp_q,

    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        smp_open,
    input  wire        broadcast_enable,
    output reg  [3:0]  sample,
    output reg         sample_valid,
    output reg  [31:0] sample_time
);

    reg        core_ready;
    wire       core_ready_sync;
    reg  [3:0] captured;
    wire [3:0] fifo_head;
    wire       fifo_empty;
    wire       broadcast;

    // ------------------------------------------------------------------
    // Sample clock side
    // ------------------------------------------------------------------

    always @(posedge clk_smp or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            captured <= 4'b0000;
        end else begin
            captured <= {smp_i, smp_q};
        end
    end

    // samples are dropped until the core side is out of reset
    sync_ff u_core_ready_sync (
        .clk   (clk_smp),
        .rst_n (rst_smp_n),
        .d     (core_ready),
        .q     (core_ready_sync)
    );

    async_fifo #(
        .WIDTH (4),
        .DEPTH (8)
    ) u_fifo (
        .write_clk   (clk_smp),
        .write_rst_n (rst_smp_n),
        .write_clear (1'b0),
        .write_en    (core_ready_sync),
        .write_data  (captured),
        .write_room  (),
        .read_clk    (clk_core),
        .read_rst_n  (rst_core_n),
        .read_clear  (~smp_open),
        .read_en     (1'b1),
        .read_data   (fifo_head),
        .read_empty  (fifo_empty)
    );

    // ------------------------------------------------------------------
    // Core clock side
    // ------------------------------------------------------------------

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            core_ready <= 1'b0;
        end else begin
            core_ready <= smp_open;
        end
    end

    // The FIFO drains even while every channel is off. While the sample
    // reset is being taken, the write side may already be clear and the
    // pointer seen here may mix old and new bits.
    assign broadcast = ~fifo_empty & broadcast_enable & smp_open;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            sample       <= 4'b0000;
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= broadcast;
            if (broadcast) begin
                sample <= fifo_head;
            end
        end
    end

    // Shared sample counter. It holds the number of the sample on the bus
    // while sample_valid is high, and of the next sample otherwise.
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            sample_time <= 32'd0;
        end else if (sample_valid) begin
            sample_time <= sample_time + 32'd1;
        end
    end

endmodule
