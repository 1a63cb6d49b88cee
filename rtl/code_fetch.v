// ------------------------------------------------------------------
// code_fetch.v   code fetch arbiters, banks and crossbar
// ------------------------------------------------------------------

module code_fetch #(
    parameter CHANNELS = 8
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   test_mode,
    input  wire                   bank_reset_hold,

    input  wire [CHANNELS-1:0]    req_valid,
    input  wire [4*CHANNELS-1:0]  req_bank,
    input  wire [9*CHANNELS-1:0]  req_addr,
    output wire [CHANNELS-1:0]    req_grant,
    output wire [CHANNELS-1:0]    rsp_valid,
    output wire [64*CHANNELS-1:0] rsp_data,

    input  wire                   wr_valid,
    input  wire [3:0]             wr_bank,
    input  wire [8:0]             wr_addr,
    input  wire [63:0]            wr_data,
    output wire                   wr_grant,

    input  wire                   bist_active,
    input  wire                   bist_en,
    input  wire                   bist_men,
    input  wire                   bist_wen,
    input  wire                   bist_ren,
    input  wire [8:0]             bist_addr,
    input  wire [63:0]            bist_din,
    output wire [9*64-1:0]        bist_dout,

    output wire                   busy
);

    localparam BANKS = 9;

    wire                          grant_block = bank_reset_hold | bist_active;
    wire [BANKS*(CHANNELS+1)-1:0] bank_grant;
    wire [BANKS*CHANNELS-1:0]     bank_owner;
    wire [BANKS*64-1:0]           bank_data;
    wire [BANKS-1:0]              bank_busy;

    // ------------------------------------------------------------------
    // Write data
    // ------------------------------------------------------------------

    // One register serves every bank. The writer holds wr_data until it
    // sees its grant, so the value stands through the macro's write edge.
    // No asynchronous reset, as for every macro input.
    reg [63:0] write_data;

    always @(posedge clk) begin
        if (wr_valid | bank_reset_hold)
            write_data <= wr_data & {64{~bank_reset_hold}};
    end

    // ------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------

    genvar b;
    generate
        for (b = 0; b < BANKS; b = b + 1) begin : bank
            code_bank #(
                .CHANNELS (CHANNELS),
                .BANK     (b)
            ) u_bank (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_mode   (test_mode),
                .grant_block (grant_block),
                .req_valid   (req_valid),
                .req_bank    (req_bank),
                .req_addr    (req_addr),
                .wr_valid    (wr_valid),
                .wr_bank     (wr_bank),
                .wr_addr     (wr_addr),
                .write_data  (write_data),
                .bist_en     (bist_en),
                .bist_men    (bist_men),
                .bist_wen    (bist_wen),
                .bist_ren    (bist_ren),
                .bist_addr   (bist_addr),
                .bist_din    (bist_din),
                .grant       (bank_grant[(CHANNELS+1)*b +: CHANNELS+1]),
                .owner       (bank_owner[CHANNELS*b +: CHANNELS]),
                .read_data   (bank_data[64*b +: 64]),
                .busy        (bank_busy[b])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // Grants back to the requesters
    // ------------------------------------------------------------------

    reg     [CHANNELS:0] any_grant;
    integer              g;
    always @(*) begin
        any_grant = {(CHANNELS+1){1'b0}};
        for (g = 0; g < BANKS; g = g + 1) begin
            any_grant = any_grant | bank_grant[(CHANNELS+1)*g +: CHANNELS+1];
        end
    end

    assign req_grant = any_grant[CHANNELS-1:0];
    assign wr_grant  = any_grant[CHANNELS];

    // ------------------------------------------------------------------
    // Crossbar
    // ------------------------------------------------------------------

    read_hub #(
        .CHANNELS (CHANNELS),
        .BANKS    (BANKS)
    ) u_read_hub (
        .clk       (clk),
        .rst_n     (rst_n),
        .owner     (bank_owner),
        .read_data (bank_data),
        .rsp_valid (rsp_valid),
        .rsp_data  (rsp_data)
    );

    assign bist_dout = bank_data;

    // Combinational from the pipeline flags. The crossbar stage is included so
    // that the clock runs until rsp_valid has fallen again.
    assign busy = (|bank_busy) | (|rsp_valid);

endmodule
