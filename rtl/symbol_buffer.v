// ------------------------------------------------------------------
// symbol_buffer.v   receive symbol ring with rewind
// ------------------------------------------------------------------

module symbol_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        link_open,

    input  wire        write,
    input  wire [1:0]  write_symbol,
    output reg         full,

    input  wire        take,
    input  wire        free,
    input  wire        rewind_base,
    input  wire        rewind,
    input  wire [10:0] rewind_position,
    input  wire        base_load,
    input  wire [10:0] base_position,
    input  wire        flush_hold,

    output reg         head_valid,
    output reg  [1:0]  head_symbol,
    output reg  [10:0] head_position,
    output reg  [10:0] base,
    output reg         flushing,
    output wire        pending
);

    // 8 rows of 32 symbols, positions counted with three lap bits
    reg [63:0] rows [0:7];
    reg [63:0] assembly;
    reg        input_valid;
    reg [1:0]  input_symbol;
    reg [10:0] write_pointer;
    reg [10:0] read_pointer;
    reg [7:0]  read_row;

    wire flush_now = flushing & ~flush_hold;
    wire available = read_pointer != write_pointer;
    wire fill      = available & (~head_valid | take);

    assign pending = input_valid | available | head_valid | flushing;

    // ------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------

    // The popped symbol is registered first, so that rx_pop drives only
    // this stage and not the row enables.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            input_valid <= 1'b0;
        else if (!link_open)
            input_valid <= 1'b0;
        else
            input_valid <= write;
    end

    always @(posedge clk) begin
        if (write)
            input_symbol <= write_symbol;
    end

    // A row is assembled here and stored whole when its last symbol arrives.
    integer slot;
    always @(posedge clk) begin
        for (slot = 0; slot < 32; slot = slot + 1)
            if (input_valid && (write_pointer[4:0] == slot))
                assembly[2*slot +: 2] <= input_symbol;
    end

    always @(posedge clk) begin
        if (input_valid && (write_pointer[4:0] == 5'd31))
            rows[write_pointer[7:5]] <= {input_symbol, assembly[61:0]};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_pointer <= 11'd0;
        else if (input_valid)
            write_pointer <= write_pointer + 11'd1;
    end

    // Room is held back by 4 symbols, so that the registered flag and the
    // input stage never overrun the ring. 252 symbols still hold the
    // longest packet (156 symbols, a CODE packet of four words).
    wire [10:0] used = write_pointer - base;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            full <= 1'b0;
        else
            full <= used >= 11'd252;
    end

    // ------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------

    reg [10:0] read_next;
    always @(*) begin
        if (flush_now)
            read_next = write_pointer;
        else if (rewind)
            read_next = rewind_position;
        else if (rewind_base)
            read_next = base;
        else if (fill)
            read_next = read_pointer + 11'd1;
        else
            read_next = read_pointer;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_pointer <= 11'd0;
        else
            read_pointer <= read_next;
    end

    // One-hot row select, registered from the next pointer, keeps the
    // select fan-out out of the read path.
    genvar r;
    generate
        for (r = 0; r < 8; r = r + 1) begin : g_row
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    read_row[r] <= r == 0;
                else
                    read_row[r] <= read_next[7:5] == r;
            end
        end
    endgenerate

    integer row_index;
    reg [63:0] row_word;
    always @(*) begin
        row_word = 64'd0;
        for (row_index = 0; row_index < 8; row_index = row_index + 1)
            row_word = row_word | (rows[row_index] & {64{read_row[row_index]}});
    end

    wire [5:0] symbol_offset   = {read_pointer[4:0], 1'b0};
    wire [1:0] row_symbol      = row_word[symbol_offset +: 2];
    wire [1:0] assembly_symbol = assembly[symbol_offset +: 2];
    wire       in_assembly     = (read_pointer[7:5] == write_pointer[7:5]) && (read_pointer[4:0] < write_pointer[4:0]);
    wire [1:0] read_symbol     = in_assembly ? assembly_symbol : row_symbol;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            head_valid <= 1'b0;
        else if (flush_now || rewind || rewind_base)
            head_valid <= 1'b0;
        else if (fill)
            head_valid <= 1'b1;
        else if (take)
            head_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (fill) begin
            head_symbol   <= read_symbol;
            head_position <= read_pointer;
        end
    end

    // ------------------------------------------------------------------
    // Oldest kept symbol
    // ------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            base <= 11'd0;
        else if (flush_now)
            base <= write_pointer;
        else if (base_load)
            base <= base_position;
        else if (free)
            base <= head_position + 11'd1;
    end

    // A link reset discards every buffered symbol, but only after a code
    // load that has passed its CRC has read its words.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            flushing <= 1'b1;
        else if (!link_open)
            flushing <= 1'b1;
        else if (!flush_hold)
            flushing <= 1'b0;
    end

endmodule
