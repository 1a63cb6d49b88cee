// ------------------------------------------------------------------
// chip_harness.vh   chip, clocks, samples and host link for benches
// ------------------------------------------------------------------

    localparam real CORE_PERIOD = 8.695;
    localparam real SMP_PERIOD  = 24.437;
    localparam real HOST_PERIOD = 20.0;

    // ------------------------------------------------------------------
    // Chip
    // ------------------------------------------------------------------

    reg        core_clk;
    reg        smp_clk;
    reg        host_clk;
    reg        core_rst_n;
    reg        smp_rst_n;
    reg        host_rst_n;
    reg  [1:0] smp_i;
    reg  [1:0] smp_q;
    reg        host_rx_valid;
    reg  [1:0] host_rx_data;
    wire       host_rx_ready;
    wire       host_tx_clk;
    wire       host_tx_valid;
    wire [3:0] host_tx_data;
    wire [2:0] scan_out;

    sundowner dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .smp_clk       (smp_clk),
        .smp_rst_n     (smp_rst_n),
        .smp_i         (smp_i),
        .smp_q         (smp_q),
        .host_clk      (host_clk),
        .host_rst_n    (host_rst_n),
        .host_rx_valid (host_rx_valid),
        .host_rx_data  (host_rx_data),
        .host_rx_ready (host_rx_ready),
        .host_tx_clk   (host_tx_clk),
        .host_tx_valid (host_tx_valid),
        .host_tx_data  (host_tx_data),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (3'b000),
        .scan_out      (scan_out)
    );

    integer errors;

    task fail;
        input string message;
        begin
            errors = errors + 1;
            $display("ERROR %0t %0s", $time, message);
        end
    endtask

    `include "host_link.vh"

    // ------------------------------------------------------------------
    // Clocks and samples
    // ------------------------------------------------------------------

    // Time of the latest rising core clock edge, set before the edge
    real core_rise_ns;

    initial begin
        core_clk     = 1'b0;
        core_rise_ns = -1.0;
        #0.37;
        forever begin
            if (!core_clk) begin
                core_rise_ns = $realtime;
            end
            core_clk = ~core_clk;
            #(CORE_PERIOD / 2.0);
        end
    end

    initial begin
        smp_clk = 1'b0;
        #3.11;
        forever begin
            smp_clk = ~smp_clk;
            #(SMP_PERIOD / 2.0);
        end
    end

    initial begin
        host_clk = 1'b0;
        #7.73;
        forever begin
            host_clk = ~host_clk;
            #(HOST_PERIOD / 2.0);
        end
    end

    reg [15:0] noise;

    initial begin
        noise = 16'hACE1;
        smp_i = 2'b00;
        smp_q = 2'b00;
    end

    always @(posedge smp_clk) begin
        #1.1;
        noise = {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
        smp_i = noise[1:0];
        smp_q = noise[3:2];
    end
