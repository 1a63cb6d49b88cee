// ------------------------------------------------------------------
// packet_builder.v   status and measurement packet transmitter
// ------------------------------------------------------------------

module packet_builder #(
    parameter CHANNELS = 8
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    link_open,
    input  wire                    clock_on,

    input  wire                    tx_ready,
    output wire                    tx_push,
    output wire [7:0]              tx_byte,

    input  wire                    status_pending,
    input  wire [4:0]              reasons,
    input  wire [87:0]             status_bytes,
    output wire                    status_taken,
    output wire                    status_sent,
    output reg  [4:0]              sent_reasons,

    input  wire [CHANNELS-1:0]     dump_full,
    input  wire [CHANNELS*344-1:0] dump_data,
    output wire [CHANNELS-1:0]     dump_release,
    output wire                    released,
    output reg  [7:0]              released_lost,

    output wire                    active
);

    function integer index_width;
        input integer count;
        integer width;
        begin
            width = 1;
            while ((1 << width) < count)
                width = width + 1;
            index_width = width;
        end
    endfunction

    localparam CW = index_width(CHANNELS);

    localparam integer  LAST_INDEX   = CHANNELS - 1;
    localparam [CW-1:0] LAST_CHANNEL = LAST_INDEX[CW-1:0];

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] LOAD = 2'd1;
    localparam [1:0] SEND = 2'd2;
    localparam [1:0] DONE = 2'd3;

    // First packet after a link reset waits 31 cycles, so that the host
    // side sees at least 8 idle host clocks before the sync byte.
    localparam [4:0] HOLDOFF = 5'd31;

    reg [1:0]          state;
    reg                status_kind;
    reg [CW-1:0]       channel;
    reg [CW-1:0]       last_channel;
    reg [5:0]          byte_number;
    reg [7:0]          payload;
    reg                crc_high;
    reg                crc_low;
    reg [4:0]          holdoff;
    reg [15:0]         crc;
    wire [15:0]        crc_next;

    // ------------------------------------------------------------------
    // Round-robin choice
    // ------------------------------------------------------------------

    integer i;
    reg [CW-1:0] first_any;
    reg [CW-1:0] first_after;
    reg          found_after;

    // Lowest full channel above the last one sent, else the lowest. A
    // released buffer drops dump_full at the edge that samples
    // dump_release, so it is out of the choice by the next IDLE cycle.
    always @(*) begin
        first_any   = {CW{1'b0}};
        first_after = {CW{1'b0}};
        found_after = 1'b0;
        for (i = CHANNELS - 1; i >= 0; i = i - 1) begin
            if (dump_full[i])
                first_any = i[CW-1:0];
            if (dump_full[i] && (i > last_channel)) begin
                first_after = i[CW-1:0];
                found_after = 1'b1;
            end
        end
    end

    wire [CW-1:0] pick  = found_after ? first_after : first_any;
    wire          start = (state == IDLE) && (holdoff == 5'd0) && clock_on && (status_pending || (|dump_full));

    // ------------------------------------------------------------------
    // Byte sources
    // ------------------------------------------------------------------

    // One-hot dump byte select, bit k while byte_number is k + 3, which is
    // one byte ahead of the payload. It steps with each push, so the select
    // lines need no decoder.
    reg [42:0] dump_select;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            dump_select <= 43'd0;
        else if (!link_open)
            dump_select <= 43'd0;
        else if (start)
            dump_select <= 43'd0;
        else if (tx_push)
            dump_select <= {dump_select[41:0], byte_number == 6'd2};
    end

    // Each channel's byte is registered at the push before the LOAD cycle
    // that takes it, because the dump data arrives on long wires from the
    // engines and the AND-OR needs a cycle of its own.
    wire [(8 << CW)-1:0] channel_bytes;

    genvar c;
    generate
        for (c = 0; c < (1 << CW); c = c + 1) begin : g_channel
            if (c < CHANNELS) begin : g_used
                integer k;
                reg [7:0] selected;
                reg [7:0] dump_byte;

                always @(*) begin
                    selected = 8'h00;
                    for (k = 0; k < 43; k = k + 1)
                        selected = selected | (dump_data[c * 344 + 343 - 8 * k -: 8] & {8{dump_select[k]}});
                end

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n)
                        dump_byte <= 8'h00;
                    else if (!link_open)
                        dump_byte <= 8'h00;
                    else if (tx_push)
                        dump_byte <= selected;
                end

                assign channel_bytes[8 * c +: 8] = dump_byte;
            end else begin : g_unused
                assign channel_bytes[8 * c +: 8] = 8'h00;
            end
        end
    endgenerate

    wire [7:0] measurement_byte = channel_bytes[{channel, 3'b000} +: 8];

    reg [7:0] status_byte;
    always @(*) begin
        case (byte_number)
            6'd3    : status_byte = {3'b000, sent_reasons};
            6'd4    : status_byte = status_bytes[87:80];
            6'd5    : status_byte = status_bytes[79:72];
            6'd6    : status_byte = status_bytes[71:64];
            6'd7    : status_byte = status_bytes[63:56];
            6'd8    : status_byte = status_bytes[55:48];
            6'd9    : status_byte = status_bytes[47:40];
            6'd10   : status_byte = status_bytes[39:32];
            6'd11   : status_byte = status_bytes[31:24];
            6'd12   : status_byte = status_bytes[23:16];
            6'd13   : status_byte = status_bytes[15:8];
            6'd14   : status_byte = status_bytes[7:0];
            default : status_byte = 8'h00;
        endcase
    end

    wire [7:0] channel_number = {{(8 - CW){1'b0}}, channel};

    reg [7:0] next_payload;
    always @(*) begin
        case (byte_number)
            6'd0    : next_payload = 8'hC5;
            6'd1    : next_payload = status_kind ? 8'h82 : 8'h81;
            6'd2    : next_payload = status_kind ? 8'd12 : 8'd44;
            6'd3    : next_payload = status_kind ? status_byte : channel_number;
            default : next_payload = status_kind ? status_byte : measurement_byte;
        endcase
    end

    wire [5:0] last_number = status_kind ? 6'd16 : 6'd48;

    // ------------------------------------------------------------------
    // Packet sequence
    // ------------------------------------------------------------------

    assign tx_push = (state == SEND) & tx_ready;
    assign tx_byte = crc_high ? crc[15:8] : (crc_low ? crc[7:0] : payload);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            state <= IDLE;
        else if (!link_open)
            state <= IDLE;
        else if (start)
            state <= LOAD;
        else if (state == LOAD)
            state <= SEND;
        else if (tx_push)
            state <= crc_low ? DONE : LOAD;
        else if (state == DONE)
            state <= IDLE;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_kind  <= 1'b0;
            channel      <= {CW{1'b0}};
            sent_reasons <= 5'd0;
        end else if (!link_open) begin
            status_kind  <= 1'b0;
            channel      <= {CW{1'b0}};
            sent_reasons <= 5'd0;
        end else if (start) begin
            status_kind  <= status_pending;
            channel      <= pick;
            sent_reasons <= reasons;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            byte_number <= 6'd0;
        else if (!link_open)
            byte_number <= 6'd0;
        else if (start)
            byte_number <= 6'd0;
        else if (tx_push)
            byte_number <= byte_number + 6'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            payload  <= 8'h00;
            crc_high <= 1'b0;
            crc_low  <= 1'b0;
        end else if (!link_open) begin
            payload  <= 8'h00;
            crc_high <= 1'b0;
            crc_low  <= 1'b0;
        end else if (state == LOAD) begin
            payload  <= next_payload;
            crc_high <= byte_number == (last_number - 6'd1);
            crc_low  <= byte_number == last_number;
        end
    end

    // Lost count is payload byte 2.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            released_lost <= 8'd0;
        else if (!link_open)
            released_lost <= 8'd0;
        else if ((state == LOAD) && !status_kind && (byte_number == 6'd5))
            released_lost <= measurement_byte;
    end

    crc16 #(
        .WIDTH    (8)
    ) u_crc (
        .crc      (crc),
        .data     (tx_byte),
        .crc_next (crc_next)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            crc <= 16'hFFFF;
        else if (!link_open)
            crc <= 16'hFFFF;
        else if (start)
            crc <= 16'hFFFF;
        else if (tx_push && (byte_number != 6'd0) && !crc_high && !crc_low)
            crc <= crc_next;
    end

    // ------------------------------------------------------------------
    // Release and status completion
    // ------------------------------------------------------------------

    wire finished_measurement = (state == DONE) && !status_kind;

    genvar r;
    generate
        for (r = 0; r < CHANNELS; r = r + 1) begin : g_release
            assign dump_release[r] = finished_measurement && (channel == r);
        end
    endgenerate

    assign released     = finished_measurement;
    assign status_taken = start & status_pending;
    assign status_sent  = (state == DONE) && status_kind;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            last_channel <= LAST_CHANNEL;
        else if (!link_open)
            last_channel <= LAST_CHANNEL;
        else if (finished_measurement)
            last_channel <= channel;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            holdoff <= HOLDOFF;
        else if (!link_open)
            holdoff <= HOLDOFF;
        else if (holdoff != 5'd0)
            holdoff <= holdoff - 5'd1;
    end

    assign active = (state != IDLE) || (holdoff != 5'd0);

endmodule
