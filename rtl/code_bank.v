// ------------------------------------------------------------------
// code_bank.v   code bank arbiter, SRAM registers and capture
// ------------------------------------------------------------------

module code_bank #(
    parameter CHANNELS = 8,
    parameter BANK     = 0
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  test_mode,
    input  wire                  grant_block,

    input  wire [CHANNELS-1:0]   req_valid,
    input  wire [4*CHANNELS-1:0] req_bank,
    input  wire [9*CHANNELS-1:0] req_addr,

    input  wire                  wr_valid,
    input  wire [3:0]            wr_bank,
    input  wire [8:0]            wr_addr,
    input  wire [63:0]           write_data,

    input  wire                  bist_en,
    input  wire                  bist_men,
    input  wire                  bist_wen,
    input  wire                  bist_ren,
    input  wire [8:0]            bist_addr,
    input  wire [63:0]           bist_din,

    output reg  [CHANNELS:0]     grant,
    output reg  [CHANNELS-1:0]   owner,
    output reg  [63:0]           read_data,
    output wire                  busy
);

    localparam       WRITER  = CHANNELS;
    localparam [3:0] BANK_ID = BANK;

    // ------------------------------------------------------------------
    // Request decode and arbitration
    // ------------------------------------------------------------------

    wire [CHANNELS:0] request;
    wire [CHANNELS:0] eligible;
    wire [CHANNELS:0] winner;

    genvar e;
    generate
        for (e = 0; e < CHANNELS; e = e + 1) begin : decode
            assign request[e] = req_valid[e] & (req_bank[4*e +: 4] == BANK_ID);
        end
    endgenerate

    assign request[WRITER] = wr_valid & (wr_bank == BANK_ID);

    // A requester still holds its request in the cycle that shows its grant,
    // so it is masked for that cycle to avoid a second access.
    assign eligible = request & ~grant & {(CHANNELS+1){~grant_block}};

    rr_arbiter #(
        .WIDTH (CHANNELS+1)
    ) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (eligible),
        .grant   (winner)
    );

    // Winner's address
    reg     [8:0] next_addr;
    integer       i;
    always @(*) begin
        next_addr = wr_addr & {9{winner[WRITER]}};
        for (i = 0; i < CHANNELS; i = i + 1) begin
            next_addr = next_addr | (req_addr[9*i +: 9] & {9{winner[i]}});
        end
    end

    wire winner_read  = |winner[CHANNELS-1:0];
    wire winner_write = winner[WRITER];

    // The arbiter grants one requester whenever any is eligible, so
    // |winner equals |eligible. The register enables below, which become
    // the fine clock gates' enables, take the second, ahead of the
    // arbiter: through it the enable missed setup at the gates by up to
    // 0.48 ns at the slow corner on the routed database.

    // ------------------------------------------------------------------
    // Edge 1: grant and macro input registers
    // ------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant <= {(CHANNELS+1){1'b0}};
        end else if ((|eligible) | (|grant)) begin
            grant <= winner;
        end
    end

    // Macro inputs have no asynchronous reset, so that a reset never moves
    // a pin inside its setup window. They load for an access and once more
    // to clear it, and in every cycle of the reset hold, which clears them
    // through the idle grant after power-up.
    reg       men_q;
    reg       wen_q;
    reg       ren_q;
    reg [8:0] addr_q;

    always @(posedge clk) begin
        if ((|eligible) | men_q | grant_block) begin
            men_q  <= winner_read | winner_write;
            wen_q  <= winner_write;
            ren_q  <= winner_read;
            addr_q <= next_addr;
        end
    end

    // ------------------------------------------------------------------
    // Edge 2: macro access
    // ------------------------------------------------------------------

    wire [63:0] sram_dout;

    sram_512x64 u_sram (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (men_q),
        .wen       (wen_q),
        .ren       (ren_q),
        .addr      (addr_q),
        .din       (write_data),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .dout      (sram_dout)
    );

    reg [CHANNELS-1:0] access_owner;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_owner <= {CHANNELS{1'b0}};
        end else if ((|grant[CHANNELS-1:0]) | (|access_owner)) begin
            access_owner <= grant[CHANNELS-1:0];
        end
    end

    // ------------------------------------------------------------------
    // Edge 3: read capture with owner tag
    // ------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            owner <= {CHANNELS{1'b0}};
        end else if ((|access_owner) | (|owner)) begin
            owner <= access_owner;
        end
    end

    // BIST reads bypass the grant, so they are marked here to load the
    // capture register as well.
    reg bist_read_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            bist_read_q <= 1'b0;
        else
            bist_read_q <= bist_men & bist_ren;
    end

    // Loaded only after a read, so that synthesis puts the capture register
    // behind a clock gate rather than a mux on the read path.
    always @(posedge clk) begin
        if ((|access_owner) | bist_read_q)
            read_data <= sram_dout;
    end

    assign busy = (|grant) | (|access_owner) | (|owner);

endmodule
