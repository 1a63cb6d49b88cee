// ------------------------------------------------------------------
// status_counters.v   error, refusal and lost-dump counters
// ------------------------------------------------------------------

module status_counters (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       link_open,

    input  wire       crc_error,
    input  wire       format_error,
    input  wire       refused,
    input  wire [2:0] refusal_code,
    input  wire       released,
    input  wire [7:0] released_lost,

    output reg  [7:0] crc_errors,
    output reg  [7:0] format_errors,
    output reg  [7:0] refusals,
    output reg  [2:0] last_refusal,
    output reg  [7:0] lost_total
);

    // ------------------------------------------------------------------
    // Link counters
    // ------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            crc_errors <= 8'd0;
        else if (!link_open)
            crc_errors <= 8'd0;
        else if (crc_error && (crc_errors != 8'hFF))
            crc_errors <= crc_errors + 8'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            format_errors <= 8'd0;
        else if (!link_open)
            format_errors <= 8'd0;
        else if (format_error && (format_errors != 8'hFF))
            format_errors <= format_errors + 8'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            refusals <= 8'd0;
        else if (!link_open)
            refusals <= 8'd0;
        else if (refused && (refusals != 8'hFF))
            refusals <= refusals + 8'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            last_refusal <= 3'd0;
        else if (!link_open)
            last_refusal <= 3'd0;
        else if (refused)
            last_refusal <= refusal_code;
    end

    // ------------------------------------------------------------------
    // Lost dumps since core reset
    // ------------------------------------------------------------------

    wire [8:0] lost_sum = {1'b0, lost_total} + {1'b0, released_lost};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            lost_total <= 8'd0;
        else if (released)
            lost_total <= lost_sum[8] ? 8'hFF : lost_sum[7:0];
    end

endmodule
