// ------------------------------------------------------------------
// async_fifo.v   Gray-pointer FIFO between two clocks
// ------------------------------------------------------------------

module async_fifo #(
    parameter WIDTH   = 8,
    parameter DEPTH   = 8,
    parameter RESERVE = 0
) (
    input  wire                   write_clk,
    input  wire                   write_rst_n,
    input  wire                   write_clear,
    input  wire                   write_en,
    input  wire [WIDTH-1:0]       write_data,
    output wire                   write_room,

    input  wire                   read_clk,
    input  wire                   read_rst_n,
    input  wire                   read_clear,
    input  wire                   read_en,
    output wire [WIDTH-1:0]       read_data,
    output wire                   read_empty
);

    function integer address_bits;
        input integer depth;
        integer size;
        begin
            address_bits = 0;
            for (size = 1; size < depth; size = size * 2) begin
                address_bits = address_bits + 1;
            end
        end
    endfunction

    localparam ADDR_WIDTH = address_bits(DEPTH);

    // full when the pointers differ in their two top Gray bits alone
    localparam [ADDR_WIDTH:0] TOP_BITS = 3 << (ADDR_WIDTH - 1);

    function [ADDR_WIDTH:0] gray_to_binary;
        input [ADDR_WIDTH:0] gray;
        integer i;
        begin
            gray_to_binary[ADDR_WIDTH] = gray[ADDR_WIDTH];
            for (i = ADDR_WIDTH - 1; i >= 0; i = i - 1) begin
                gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
            end
        end
    endfunction

    reg  [WIDTH-1:0]      memory [0:DEPTH-1];

    reg  [ADDR_WIDTH:0]   write_binary;
    reg  [ADDR_WIDTH:0]   write_gray;
    wire [ADDR_WIDTH:0]   write_gray_sync;

    reg  [ADDR_WIDTH:0]   read_binary;
    reg  [ADDR_WIDTH:0]   read_gray;
    wire [ADDR_WIDTH:0]   read_gray_sync;

    // ------------------------------------------------------------------
    // Pointer crossings
    // ------------------------------------------------------------------

    genvar bit_index;

    generate
        for (bit_index = 0; bit_index <= ADDR_WIDTH; bit_index = bit_index + 1) begin : pointer_sync
            sync_ff u_write_to_read (
                .clk   (read_clk),
                .rst_n (read_rst_n),
                .d     (write_gray[bit_index]),
                .q     (write_gray_sync[bit_index])
            );

            sync_ff u_read_to_write (
                .clk   (write_clk),
                .rst_n (write_rst_n),
                .d     (read_gray[bit_index]),
                .q     (read_gray_sync[bit_index])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------

    wire                  write_full;
    wire                  write_push;
    wire [ADDR_WIDTH:0]   write_binary_next;

    assign write_full        = (write_gray == (read_gray_sync ^ TOP_BITS));
    assign write_push        = write_en & ~write_full;
    assign write_binary_next = write_binary + {{ADDR_WIDTH{1'b0}}, write_push};

    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_binary <= {(ADDR_WIDTH + 1){1'b0}};
            write_gray   <= {(ADDR_WIDTH + 1){1'b0}};
        end else if (write_clear) begin
            write_binary <= {(ADDR_WIDTH + 1){1'b0}};
            write_gray   <= {(ADDR_WIDTH + 1){1'b0}};
        end else begin
            write_binary <= write_binary_next;
            write_gray   <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    // room means more than RESERVE entries free
    generate
        if (RESERVE == 0) begin : room_from_full
            assign write_room = ~write_full;
        end else begin : room_from_level
            wire [ADDR_WIDTH:0] write_level;

            assign write_level = write_binary - gray_to_binary(read_gray_sync);
            assign write_room  = (write_level < DEPTH - RESERVE);
        end
    endgenerate

    always @(posedge write_clk) begin
        if (write_push) begin
            memory[write_binary[ADDR_WIDTH-1:0]] <= write_data;
        end
    end

    // ------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------

    wire                  read_pop;
    wire [ADDR_WIDTH:0]   read_binary_next;

    assign read_empty       = (read_gray == write_gray_sync);
    assign read_data        = memory[read_binary[ADDR_WIDTH-1:0]];
    assign read_pop         = read_en & ~read_empty;
    assign read_binary_next = read_binary + {{ADDR_WIDTH{1'b0}}, read_pop};

    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_binary <= {(ADDR_WIDTH + 1){1'b0}};
            read_gray   <= {(ADDR_WIDTH + 1){1'b0}};
        end else if (read_clear) begin
            read_binary <= {(ADDR_WIDTH + 1){1'b0}};
            read_gray   <= {(ADDR_WIDTH + 1){1'b0}};
        end else begin
            read_binary <= read_binary_next;
            read_gray   <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

endmodule
