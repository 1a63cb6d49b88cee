// ------------------------------------------------------------------
// read_hub.v   bank-to-engine read crossbar
// ------------------------------------------------------------------

module read_hub #(
    parameter CHANNELS = 8,
    parameter BANKS    = 9
) (
    input  wire                        clk,
    input  wire                        rst_n,
    input  wire [BANKS*CHANNELS-1:0]   owner,
    input  wire [BANKS*64-1:0]         read_data,
    output reg  [CHANNELS-1:0]         rsp_valid,
    output reg  [64*CHANNELS-1:0]      rsp_data
);

    // AND-OR select per lane
    reg     [CHANNELS-1:0]    lane_valid;
    reg     [64*CHANNELS-1:0] lane_data;
    integer                   b;
    integer                   e;
    always @(*) begin
        lane_valid = {CHANNELS{1'b0}};
        lane_data  = {(64*CHANNELS){1'b0}};
        for (e = 0; e < CHANNELS; e = e + 1) begin
            for (b = 0; b < BANKS; b = b + 1) begin
                lane_valid[e]         = lane_valid[e] | owner[b*CHANNELS+e];
                lane_data[64*e +: 64] = lane_data[64*e +: 64] | (read_data[64*b +: 64] & {64{owner[b*CHANNELS+e]}});
            end
        end
    end

    // Edge 4: crossbar register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rsp_valid <= {CHANNELS{1'b0}};
        end else begin
            rsp_valid <= lane_valid;
        end
    end

    // Each lane loads only with a word for it, behind its own clock gate
    always @(posedge clk) begin
        for (e = 0; e < CHANNELS; e = e + 1) begin
            if (lane_valid[e])
                rsp_data[64*e +: 64] <= lane_data[64*e +: 64];
        end
    end

endmodule
