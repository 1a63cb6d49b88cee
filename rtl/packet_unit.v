// ------------------------------------------------------------------
// packet_unit.v   host packet decoder, command unit and builder
// ------------------------------------------------------------------

module packet_unit #(
    parameter CHANNELS = 8
) (
    input  wire                    clk,
    input  wire                    clk_root,
    input  wire                    rst_n,
    input  wire                    link_open,

    input  wire                    rx_valid,
    input  wire [1:0]              rx_symbol,
    input  wire                    tx_ready,
    input  wire [CHANNELS-1:0]     chan_on,
    input  wire [CHANNELS-1:0]     chan_commit_pending,
    input  wire [CHANNELS-1:0]     dump_full,
    input  wire [CHANNELS*344-1:0] dump_data,
    input  wire                    wr_grant,
    input  wire                    bist_active,
    input  wire                    bist_done,
    input  wire [8:0]              bist_fail,

    output wire                    rx_pop,
    output wire                    tx_push,
    output wire [7:0]              tx_byte,
    output wire [CHANNELS-1:0]     cfg_wake,
    output wire [CHANNELS-1:0]     cfg_wr,
    output wire [7:0]              cfg_addr,
    output wire [31:0]             cfg_data,
    output wire [CHANNELS-1:0]     dump_release,
    output wire                    wr_valid,
    output wire [3:0]              wr_bank,
    output wire [8:0]              wr_addr,
    output wire [63:0]             wr_data,
    output wire                    code_write_pending,
    output wire                    bist_start,
    output wire                    wake
);

    // Symbol buffer
    wire        buffer_full;
    wire        head_valid;
    wire [1:0]  head_symbol;
    wire [10:0] head_position;
    wire [10:0] base;
    wire        flushing;
    wire        buffer_pending;

    // Decoder
    wire        decoder_take;
    wire        decoder_free;
    wire        rewind_base;
    wire        command_valid;
    wire [1:0]  command_type;
    wire [47:0] command_fields;
    wire [4:0]  command_words;
    wire [10:0] command_end;
    wire        crc_error;
    wire        format_error;

    // Command unit
    wire                writer_take;
    wire                rewind;
    wire [10:0]         rewind_position;
    wire                base_load;
    wire [CHANNELS-1:0] cfg_wake_next;
    wire                writing;
    wire                bist_go;
    wire                code_valid;
    wire                refused;
    wire [2:0]          refusal_code;
    wire                requested;
    wire                command_active;

    // Builder and counters
    wire [4:0]  reasons;
    wire        status_pending;
    wire        status_taken;
    wire        status_sent;
    wire [4:0]  sent_reasons;
    wire        released;
    wire [7:0]  released_lost;
    wire        builder_active;
    wire [7:0]  crc_errors;
    wire [7:0]  format_errors;
    wire [7:0]  refusals;
    wire [2:0]  last_refusal;
    wire [7:0]  lost_total;
    wire        bist_result;
    wire        clock_on;


    // ------------------------------------------------------------------
    // Receive path
    // ------------------------------------------------------------------

    // Symbols are popped only while the gated clock is known to run.
    assign rx_pop = rx_valid & clock_on & ~buffer_full & ~flushing;

    symbol_buffer u_buffer (
        .clk             (clk),
        .rst_n           (rst_n),
        .link_open       (link_open),
        .write           (rx_pop),
        .write_symbol    (rx_symbol),
        .full            (buffer_full),
        .take            (decoder_take | writer_take),
        .free            (decoder_free | writer_take),
        .rewind_base     (rewind_base),
        .rewind          (rewind),
        .rewind_position (rewind_position),
        .base_load       (base_load),
        .base_position   (command_end),
        .flush_hold      (writing),
        .head_valid      (head_valid),
        .head_symbol     (head_symbol),
        .head_position   (head_position),
        .base            (base),
        .flushing        (flushing),
        .pending         (buffer_pending)
    );

    packet_decoder u_decoder (
        .clk            (clk),
        .rst_n          (rst_n),
        .link_open      (link_open),
        .enable         (~writing & ~flushing),
        .head_valid     (head_valid),
        .head_symbol    (head_symbol),
        .head_position  (head_position),
        .take           (decoder_take),
        .free           (decoder_free),
        .rewind_base    (rewind_base),
        .command_valid  (command_valid),
        .command_type   (command_type),
        .command_fields (command_fields),
        .command_words  (command_words),
        .command_end    (command_end),
        .crc_error      (crc_error),
        .format_error   (format_error)
    );

    command_unit #(
        .CHANNELS            (CHANNELS)
    ) u_command (
        .clk                 (clk),
        .rst_n               (rst_n),
        .command_valid       (command_valid),
        .command_type        (command_type),
        .command_fields      (command_fields),
        .command_words       (command_words),
        .command_end         (command_end),
        .head_valid          (head_valid),
        .head_symbol         (head_symbol),
        .base                (base),
        .take                (writer_take),
        .rewind              (rewind),
        .rewind_position     (rewind_position),
        .base_load           (base_load),
        .chan_on             (chan_on),
        .chan_commit_pending (chan_commit_pending),
        .bist_running        (bist_active),
        .cfg_wr              (cfg_wr),
        .cfg_addr            (cfg_addr),
        .cfg_data            (cfg_data),
        .cfg_wake_next       (cfg_wake_next),
        .wr_grant            (wr_grant),
        .wr_valid            (wr_valid),
        .wr_bank             (wr_bank),
        .wr_addr             (wr_addr),
        .wr_data             (wr_data),
        .writing             (writing),
        .bist_go             (bist_go),
        .code_valid          (code_valid),
        .refused             (refused),
        .refusal_code        (refusal_code),
        .requested           (requested),
        .active              (command_active)
    );

    // ------------------------------------------------------------------
    // Transmit path
    // ------------------------------------------------------------------

    wire [15:0] on_mask = {{(16 - CHANNELS){1'b0}}, chan_on};
    wire [8:0]  fail    = bist_fail & {9{bist_result}};

    wire [87:0] status_bytes = {
        {5'd0, bist_result, bist_active, code_valid},
        {7'd0, fail[8]},
        fail[7:0],
        on_mask,
        crc_errors,
        format_errors,
        refusals,
        {5'd0, last_refusal},
        lost_total,
        CHANNELS[7:0]
    };

    packet_builder #(
        .CHANNELS       (CHANNELS)
    ) u_builder (
        .clk            (clk),
        .rst_n          (rst_n),
        .link_open      (link_open),
        .clock_on       (clock_on),
        .tx_ready       (tx_ready),
        .tx_push        (tx_push),
        .tx_byte        (tx_byte),
        .status_pending (status_pending),
        .reasons        (reasons),
        .status_bytes   (status_bytes),
        .status_taken   (status_taken),
        .status_sent    (status_sent),
        .sent_reasons   (sent_reasons),
        .dump_full      (dump_full),
        .dump_data      (dump_data),
        .dump_release   (dump_release),
        .released       (released),
        .released_lost  (released_lost),
        .active         (builder_active)
    );

    status_counters u_counters (
        .clk           (clk),
        .rst_n         (rst_n),
        .link_open     (link_open),
        .crc_error     (crc_error),
        .format_error  (format_error),
        .refused       (refused),
        .refusal_code  (refusal_code),
        .released      (released),
        .released_lost (released_lost),
        .crc_errors    (crc_errors),
        .format_errors (format_errors),
        .refusals      (refusals),
        .last_refusal  (last_refusal),
        .lost_total    (lost_total)
    );

    // ------------------------------------------------------------------
    // Root-clocked flops
    // ------------------------------------------------------------------

    packet_wake #(
        .CHANNELS           (CHANNELS)
    ) u_wake (
        .clk_root           (clk_root),
        .rst_n              (rst_n),
        .link_open          (link_open),
        .rx_valid           (rx_valid),
        .dump_full_any      (|dump_full),
        .unit_active        (buffer_pending | command_valid | command_active | builder_active),
        .error_event        (crc_error | format_error | refused),
        .requested_event    (requested),
        .bist_done          (bist_done),
        .status_taken       (status_taken),
        .status_sent        (status_sent),
        .sent_reasons       (sent_reasons),
        .bist_go            (bist_go),
        .writing            (writing),
        .cfg_wake_next      (cfg_wake_next),
        .reasons            (reasons),
        .status_pending     (status_pending),
        .bist_result        (bist_result),
        .bist_start         (bist_start),
        .code_write_pending (code_write_pending),
        .cfg_wake           (cfg_wake),
        .wake               (wake),
        .clock_on           (clock_on)
    );

endmodule
