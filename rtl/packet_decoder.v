// ------------------------------------------------------------------
// packet_decoder.v   receive sync hunt, framing and CRC check
// ------------------------------------------------------------------

module packet_decoder (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        link_open,

    input  wire        enable,
    input  wire        head_valid,
    input  wire [1:0]  head_symbol,
    input  wire [10:0] head_position,
    output wire        take,
    output wire        free,
    output wire        rewind_base,

    output reg         command_valid,
    output reg  [1:0]  command_type,
    output reg  [47:0] command_fields,
    output wire [4:0]  command_words,
    output reg  [10:0] command_end,

    output wire        crc_error,
    output wire        format_error
);

    localparam [7:0] SYNC       = 8'hC5;
    localparam [5:0] NO_SYNC    = 6'b101010;
    localparam [1:0] TYPE_WRITE = 2'd0;
    localparam [1:0] TYPE_CODE  = 2'd1;

    // Framing state is cleared by a link reset. Fields and positions keep
    // their values, so that a command taken in the cycle of the reset is
    // never seen half cleared.
    reg        framing;
    reg [5:0]  window;
    reg [1:0]  symbol_index;
    reg [7:0]  byte_index;
    reg [7:0]  last_byte;
    reg        target_ok;

    reg  [15:0] crc;
    wire [15:0] crc_next;

    // ------------------------------------------------------------------
    // Symbol stream
    // ------------------------------------------------------------------

    assign take = enable & head_valid & ~command_valid;
    assign free = take & ~framing;

    wire [7:0] candidate  = {window, head_symbol};
    wire       sync_found = free && (candidate == SYNC);
    wire       frame_step = take & framing;
    wire       byte_done  = frame_step && (symbol_index == 2'd3);

    // ------------------------------------------------------------------
    // Header and trailer checks
    // ------------------------------------------------------------------

    wire at_type   = byte_index == 8'd0;
    wire at_length = byte_index == 8'd1;
    wire at_target = (byte_index == 8'd9) && (command_type == TYPE_CODE);
    wire at_end    = (byte_index == last_byte) && !at_type && !at_length;

    wire type_bad = (candidate[7:3] != 5'd0) || (candidate[2:0] == 3'd0) || (candidate[2:0] > 3'd4);

    reg length_bad;
    always @(*) begin
        case (command_type)
            TYPE_WRITE : length_bad = candidate != 8'd6;
            TYPE_CODE  : length_bad = (candidate[2:0] != 3'd2) || (candidate[7:3] == 5'd0) || (candidate[7:3] > 5'd4);
            default    : length_bad = candidate != 8'd0;
        endcase
    end

    assign format_error = byte_done && ((at_type && type_bad) || (at_length && length_bad) || (at_target && !target_ok));
    assign crc_error    = byte_done && at_end && (crc_next != 16'h0000);

    wire packet_good = byte_done && at_end && (crc_next == 16'h0000);
    wire discard     = format_error | crc_error;

    // A discarded packet is searched again from the symbol after its sync.
    assign rewind_base = discard;

    // ------------------------------------------------------------------
    // Framing state
    // ------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            framing <= 1'b0;
        else if (!link_open)
            framing <= 1'b0;
        else if (sync_found)
            framing <= 1'b1;
        else if (discard || packet_good)
            framing <= 1'b0;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            window <= NO_SYNC;
        else if (!link_open)
            window <= NO_SYNC;
        else if (discard || packet_good)
            window <= NO_SYNC;
        else if (take)
            window <= candidate[5:0];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            symbol_index <= 2'd0;
        else if (!link_open)
            symbol_index <= 2'd0;
        else if (sync_found)
            symbol_index <= 2'd0;
        else if (frame_step)
            symbol_index <= symbol_index + 2'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            byte_index <= 8'd0;
        else if (!link_open)
            byte_index <= 8'd0;
        else if (sync_found)
            byte_index <= 8'd0;
        else if (byte_done)
            byte_index <= byte_index + 8'd1;
    end

    // The command unit takes every command at once: a register write is
    // done in 3 cycles and a code load stalls this decoder, while the next
    // packet needs at least 20 symbols.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            command_valid <= 1'b0;
        else if (!link_open)
            command_valid <= 1'b0;
        else
            command_valid <= packet_good;
    end

    crc16 #(
        .WIDTH    (2)
    ) u_crc (
        .crc      (crc),
        .data     (head_symbol),
        .crc_next (crc_next)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            crc <= 16'hFFFF;
        else if (!link_open)
            crc <= 16'hFFFF;
        else if (sync_found)
            crc <= 16'hFFFF;
        else if (frame_step)
            crc <= crc_next;
    end

    // ------------------------------------------------------------------
    // Header fields
    // ------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            command_type <= TYPE_WRITE;
        else if (byte_done && at_type)
            command_type <= candidate[1:0] - 2'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            last_byte <= 8'd0;
        else if (byte_done && at_length)
            last_byte <= candidate + 8'd3;
    end

    // The first six payload bytes: ADDR and DATA of a WRITE, or TARGET
    // and the start of the first word of a CODE.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            command_fields <= 48'd0;
        else if (frame_step && (byte_index >= 8'd2) && (byte_index <= 8'd7))
            command_fields <= {command_fields[45:0], head_symbol};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            command_end <= 11'd0;
        else if (packet_good)
            command_end <= head_position + 11'd1;
    end

    // LENGTH = 2 + 8 * words, so the words are the top bits of LENGTH + 3.
    assign command_words = last_byte[7:3];

    // ------------------------------------------------------------------
    // CODE target range
    // ------------------------------------------------------------------

    // Registered, because TARGET is complete after byte 7 and first used
    // at byte 9.
    wire [3:0]  target_bank    = command_fields[47:44];
    wire [8:0]  target_address = command_fields[40:32];
    wire [4:0]  words_minus_1  = command_words - 5'd1;
    wire [12:0] primary_last   = {1'b0, target_address, target_bank[2:0]} + {8'd0, words_minus_1};
    wire [9:0]  secondary_last = {1'b0, target_address} + {5'd0, words_minus_1};
    wire        primary_ok     = !target_bank[3] && (primary_last <= 13'd3839);
    wire        secondary_ok   = (target_bank == 4'd8) && (secondary_last <= 10'd383);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            target_ok <= 1'b0;
        else
            target_ok <= (command_fields[43:41] == 3'd0) && (primary_ok || secondary_ok);
    end

endmodule
