// ------------------------------------------------------------------
// packet_wake.v   root-clocked wake and pending flops
// ------------------------------------------------------------------

module packet_wake #(
    parameter CHANNELS = 8
) (
    input  wire                clk_root,
    input  wire                rst_n,
    input  wire                link_open,

    input  wire                rx_valid,
    input  wire                dump_full_any,
    input  wire                unit_active,

    input  wire                error_event,
    input  wire                requested_event,
    input  wire                bist_done,
    input  wire                status_taken,
    input  wire                status_sent,
    input  wire [4:0]          sent_reasons,

    input  wire                bist_go,
    input  wire                writing,
    input  wire [CHANNELS-1:0] cfg_wake_next,

    output wire [4:0]          reasons,
    output wire                status_pending,
    output reg                 bist_result,
    output reg                 bist_start,
    output reg                 code_write_pending,
    output reg  [CHANNELS-1:0] cfg_wake,
    output wire                wake,
    output wire                clock_on
);

    reg       core_reset_seen;
    reg       link_reset_seen;
    reg       bist_done_seen;
    reg       error_seen;
    reg       requested_seen;
    reg       bist_renewed;
    reg [1:0] link_renewed;
    reg       busy;
    reg       wake_delayed;

    wire [4:2] events  = {requested_event, error_event, bist_done};
    wire [4:0] cleared = status_sent ? (sent_reasons & ~{link_renewed, bist_renewed, 2'b00}) : 5'b00000;

    // ------------------------------------------------------------------
    // Status reasons
    // ------------------------------------------------------------------

    // A reason raised again after the status snapshot stays pending when
    // that packet completes, since its counters may already have been sent.
    always @(posedge clk_root or negedge rst_n) begin
        if (!rst_n)
            bist_renewed <= 1'b0;
        else if (events[2])
            bist_renewed <= 1'b1;
        else if (status_taken)
            bist_renewed <= 1'b0;
    end

    always @(posedge clk_root or negedge rst_n) begin
        if (!rst_n)
            link_renewed <= 2'b00;
        else if (!link_open)
            link_renewed <= 2'b00;
        else
            link_renewed <= events[4:3] | (link_renewed & ~{2{status_taken}});
    end

    always @(posedge clk_root or negedge rst_n) begin
        if (!rst_n)
            core_reset_seen <= 1'b1;
        else if (cleared[0])
            core_reset_seen <= 1'b0;
    end

    always @(posedge clk_root or negedge rst_n) begin
        if (!rst_n)
            link_reset_seen <= 1'b1;
        else if (!link_open)
            link_reset_seen <= 1'b1;
        else if (cleared[1])
            link_reset_seen <= 1'b0;
    end

    always @(posedge clk_root or negedge rst_n) begin
        if (!rst_n)
            bist_done_seen <= 1'b0;
        else if (events[2])
            bist_done_seen <= 1'b1;
        else if (cleared[2])
            bist_done_seen <= 1'b0;
    end

    always @(posedge clk_root or negedge rst_n) begin
        if (!rst_n)
            error_seen <= 1'b0;
        else if (!link_open)
            error_seen <= 1'b0;
        else if (events[3])
            error_seen <= 1'b1;
        else if (cleared[3])
            error_seen <= 1'b0;
    end

    always @(posedge clk_root or negedge rst_n) begin
        if (!rst_n)
            requested_seen <= 1'b0;
        else if (!link_open)
            requested_seen <= 1'b0;
        else if (events[4])
            requested_seen <= 1'b1;
        else if (cleared[4])
            requested_seen <= 1'b0;
    end

    assign reasons        = {requested_seen, error_seen, bist_done_seen, link_reset_seen, core_reset_seen};
    assign status_pending = |reasons;

    // ------------------------------------------------------------------
    // BIST handshake
    // ------------------------------------------------------------------

    always @(posedge clk_root or negedge rst_n) begin
        if (!rst_n)
            bist_result <= 1'b0;
        else if (bist_done)
            bist_result <= 1'b1;
        else if (bist_go)
            bist_result <= 1'b0;
    end

    always @(posedge clk_root or negedge rst_n) begin
        if (!rst_n)
            bist_start <= 1'b0;
        else
            bist_start <= bist_go;
    end

    // ------------------------------------------------------------------
    // Wake bits of other gates
    // ------------------------------------------------------------------

    always @(posedge clk_root or negedge rst_n) begin
        if (!rst_n)
            code_write_pending <= 1'b0;
        else
            code_write_pending <= writing;
    end

    always @(posedge clk_root or negedge rst_n) begin
        if (!rst_n)
            cfg_wake <= {CHANNELS{1'b0}};
        else
            cfg_wake <= cfg_wake_next;
    end

    // ------------------------------------------------------------------
    // Own wake
    // ------------------------------------------------------------------

    always @(posedge clk_root or negedge rst_n) begin
        if (!rst_n)
            busy <= 1'b0;
        else
            busy <= rx_valid | status_pending | dump_full_any | unit_active;
    end

    assign wake = status_pending | busy;

    always @(posedge clk_root or negedge rst_n) begin
        if (!rst_n)
            wake_delayed <= 1'b0;
        else
            wake_delayed <= wake;
    end

    // Wake high in this cycle and the one before means that the gated
    // clock delivers this cycle's edge and the next one.
    assign clock_on = wake & wake_delayed;

endmodule
