// ------------------------------------------------------------------
// channel.v   GNSS channel engine
// ------------------------------------------------------------------
/* verilator lint_off UNUSEDPARAM */
module channel #(
    parameter INDEX = 0
) (
    input  wire         clk,
    input  wire         clk_reg,
    input  wire         clk_root,
    input  wire         rst_n,
    input  wire         cfg_wr,
    input  wire [7:0]   cfg_addr,
    input  wire [31:0]  cfg_data,
    input  wire [3:0]   sample,
    input  wire         sample_valid,
    input  wire [31:0]  sample_time,
    input  wire         req_grant,
    input  wire         rsp_valid,
    input  wire [63:0]  rsp_data,
    input  wire         dump_release,
    output wire         on,
    output wire         commit_pending,
    output wire         wake,
    output wire         req_valid,
    output wire [3:0]   req_bank,
    output wire [8:0]   req_addr,
    output wire         dump_full,
    output wire [343:0] dump_data
);
/* verilator lint_on UNUSEDPARAM */

    // ------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------
    wire        on_delayed;
    wire        commit_request;
    wire [31:0] carrier_freq;
    wire [29:0] code_rate_next;
    wire [14:0] spacing;
    wire [31:0] carrier_phase;
    wire [13:0] code_phase;
    wire [31:0] code_frac;
    wire [13:0] length_last;
    wire [3:0]  slot;
    wire        sec_on;
    wire [10:0] sec_last;
    wire [10:0] sec_phase;
    wire        start;
    wire        epoch_ready;
    wire        commit_now;

    channel_regs u_regs (
        .clk            (clk),
        .clk_reg        (clk_reg),
        .clk_root       (clk_root),
        .rst_n          (rst_n),
        .cfg_wr         (cfg_wr),
        .cfg_addr       (cfg_addr),
        .cfg_data       (cfg_data),
        .start          (start),
        .epoch_ready    (epoch_ready),
        .commit_now     (commit_now),
        .on             (on),
        .on_delayed     (on_delayed),
        .commit_request (commit_request),
        .commit_pending (commit_pending),
        .carrier_freq   (carrier_freq),
        .code_rate_next (code_rate_next),
        .spacing        (spacing),
        .carrier_phase  (carrier_phase),
        .code_phase     (code_phase),
        .code_frac      (code_frac),
        .length_last    (length_last),
        .slot           (slot),
        .sec_on         (sec_on),
        .sec_last       (sec_last),
        .sec_phase      (sec_phase)
    );

    // ------------------------------------------------------------------
    // Start and stop
    // ------------------------------------------------------------------
    // The start waits for the delayed on bit, so that it falls on the
    // same edge whether or not the datapath clock was already running.
    // Samples are taken only with the on bit set, so a stop acts at once.
    // Running is cleared on the one edge that the root gate still passes
    // after the on bit falls, and a restart depends on that edge.
    reg  running;

    wire accept = sample_valid & running & on;

    assign start = on & on_delayed & ~running;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            running <= 1'b0;
        else if (~on)
            running <= 1'b0;
        else if (start)
            running <= 1'b1;
    end

    // ------------------------------------------------------------------
    // Carrier NCO
    // ------------------------------------------------------------------
    wire [31:0] carrier_next;
    wire [4:0]  inphase;
    wire [4:0]  quadrature;

    carrier_nco u_carrier (
        .clk           (clk),
        .load          (start),
        .step          (accept),
        .carrier_phase (carrier_phase),
        .carrier_freq  (carrier_freq),
        .sample        (sample),
        .phase_next    (carrier_next),
        .inphase       (inphase),
        .quadrature    (quadrature)
    );

    // ------------------------------------------------------------------
    // Code NCO
    // ------------------------------------------------------------------
    wire        chip_advance;
    wire        epoch;
    wire [31:0] frac_next;
    wire        prompt_subcarrier;
    wire        early_ahead;
    wire        early_subcarrier;
    wire        late_behind;
    wire        late_subcarrier;
    wire [10:0] sec_index;
    wire [10:0] sec_index_following;

    code_nco u_code (
        .clk                 (clk),
        .load                (start),
        .step                (accept),
        .code_phase          (code_phase),
        .code_frac           (code_frac),
        .code_rate_next      (code_rate_next),
        .length_last         (length_last),
        .spacing             (spacing),
        .sec_phase           (sec_phase),
        .sec_last            (sec_last),
        .chip_advance        (chip_advance),
        .epoch_ready         (epoch_ready),
        .epoch               (epoch),
        .frac_next           (frac_next),
        .prompt_subcarrier   (prompt_subcarrier),
        .early_ahead         (early_ahead),
        .early_subcarrier    (early_subcarrier),
        .late_behind         (late_behind),
        .late_subcarrier     (late_subcarrier),
        .sec_index           (sec_index),
        .sec_index_following (sec_index_following)
    );

    assign commit_now = epoch & commit_request;

    // ------------------------------------------------------------------
    // Code window
    // ------------------------------------------------------------------
    wire in_flight;
    wire aligned;
    wire primed;
    wire sec_ready;
    wire pilot_previous;
    wire pilot_current;
    wire pilot_next;
    wire data_current;
    wire sec_chip;

    code_window u_window (
        .clk                 (clk),
        .clk_root            (clk_root),
        .rst_n               (rst_n),
        .on                  (on),
        .running             (running),
        .start               (start),
        .chip_advance        (chip_advance),
        .epoch               (epoch),
        .code_phase          (code_phase),
        .length_last         (length_last),
        .slot                (slot),
        .sec_on              (sec_on),
        .sec_index           (sec_index),
        .sec_index_following (sec_index_following),
        .req_grant           (req_grant),
        .rsp_valid           (rsp_valid),
        .rsp_data            (rsp_data),
        .req_valid           (req_valid),
        .req_bank            (req_bank),
        .req_addr            (req_addr),
        .in_flight           (in_flight),
        .aligned             (aligned),
        .primed              (primed),
        .sec_ready           (sec_ready),
        .pilot_previous      (pilot_previous),
        .pilot_current       (pilot_current),
        .pilot_next          (pilot_next),
        .data_current        (data_current),
        .sec_chip            (sec_chip)
    );

    assign wake = on | dump_full | in_flight;

    // ------------------------------------------------------------------
    // Integration control
    // ------------------------------------------------------------------
    // Integration starts only with every word slot filled, so that the
    // fetch lead holds from the first integrated sample. A start on a
    // part-filled window can meet a chip advance before its word.
    reg  integrating;

    wire window_ready = aligned & sec_ready;
    wire start_ready  = window_ready & primed;
    wire integrate    = accept & (integrating | start_ready);
    wire starved      = integrate & ~window_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            integrating <= 1'b0;
        else if (start)
            integrating <= 1'b0;
        else if (integrate)
            integrating <= 1'b1;
    end

    // An epoch ahead of the first integrated sample ends no period, so
    // that the first dump runs to the next epoch and every later period
    // integrates all of its samples.
    wire period_end = epoch & (integrating | start_ready);

    // ------------------------------------------------------------------
    // Period flags
    // ------------------------------------------------------------------
    reg  period_first;
    reg  period_updated;
    reg  period_starved;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            period_first   <= 1'b0;
            period_updated <= 1'b0;
            period_starved <= 1'b0;
        end else if (start) begin
            period_first   <= 1'b1;
            period_updated <= 1'b0;
            period_starved <= 1'b0;
        end else if (period_end) begin
            period_first   <= 1'b0;
            period_updated <= commit_now;
            period_starved <= 1'b0;
        end else if (starved) begin
            period_starved <= 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Replica signs
    // ------------------------------------------------------------------
    wire early_chip = early_ahead ? pilot_next : pilot_current;
    wire late_chip  = late_behind ? pilot_previous : pilot_current;

    reg  pipe_add;
    reg  pipe_epoch;
    reg  sign_early;
    reg  sign_prompt;
    reg  sign_late;
    reg  sign_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe_add   <= 1'b0;
            pipe_epoch <= 1'b0;
        end else begin
            pipe_add   <= integrate;
            pipe_epoch <= period_end;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            sign_early  <= early_chip ^ early_subcarrier ^ sec_chip;
            sign_prompt <= pilot_current ^ prompt_subcarrier ^ sec_chip;
            sign_late   <= late_chip ^ late_subcarrier ^ sec_chip;
            sign_data   <= data_current ^ prompt_subcarrier;
        end
    end

    // ------------------------------------------------------------------
    // Sample count
    // ------------------------------------------------------------------
    // Counted with the accumulators, one edge after the sample, so that
    // the sample strobe does not reach the incrementer.
    reg  [23:0] sample_count;

    wire [23:0] count_plus  = sample_count + 24'd1;
    wire [23:0] count_total = pipe_add ? count_plus : sample_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sample_count <= 24'd0;
        else if (start | pipe_epoch)
            sample_count <= 24'd0;
        else if (pipe_add)
            sample_count <= count_plus;
    end

    // ------------------------------------------------------------------
    // Correlators
    // ------------------------------------------------------------------
    wire        clear              = start | pipe_epoch;
    wire [4:0]  inphase_negated    = -inphase;
    wire [4:0]  quadrature_negated = -quadrature;
    wire [23:0] early_i;
    wire [23:0] early_q;
    wire [23:0] prompt_i;
    wire [23:0] prompt_q;
    wire [23:0] late_i;
    wire [23:0] late_q;
    wire [23:0] data_i;
    wire [23:0] data_q;

    correlator u_early (
        .clk                (clk),
        .clear              (clear),
        .add                (pipe_add),
        .negate             (sign_early),
        .inphase            (inphase),
        .inphase_negated    (inphase_negated),
        .quadrature         (quadrature),
        .quadrature_negated (quadrature_negated),
        .sum_i              (early_i),
        .sum_q              (early_q)
    );

    correlator u_prompt (
        .clk                (clk),
        .clear              (clear),
        .add                (pipe_add),
        .negate             (sign_prompt),
        .inphase            (inphase),
        .inphase_negated    (inphase_negated),
        .quadrature         (quadrature),
        .quadrature_negated (quadrature_negated),
        .sum_i              (prompt_i),
        .sum_q              (prompt_q)
    );

    correlator u_late (
        .clk                (clk),
        .clear              (clear),
        .add                (pipe_add),
        .negate             (sign_late),
        .inphase            (inphase),
        .inphase_negated    (inphase_negated),
        .quadrature         (quadrature),
        .quadrature_negated (quadrature_negated),
        .sum_i              (late_i),
        .sum_q              (late_q)
    );

    correlator u_data (
        .clk                (clk),
        .clear              (clear),
        .add                (pipe_add),
        .negate             (sign_data),
        .inphase            (inphase),
        .inphase_negated    (inphase_negated),
        .quadrature         (quadrature),
        .quadrature_negated (quadrature_negated),
        .sum_i              (data_i),
        .sum_q              (data_q)
    );

    // ------------------------------------------------------------------
    // Dump buffer
    // ------------------------------------------------------------------
    dump_buffer u_dump (
        .clk           (clk),
        .clk_root      (clk_root),
        .rst_n         (rst_n),
        .epoch         (period_end),
        .first         (period_first),
        .updated       (period_updated),
        .starved       (period_starved | starved),
        .sample_time   (sample_time),
        .sample_count  (count_total),
        .code_frac     (frac_next),
        .carrier_phase (carrier_next),
        .sums          ({early_i, early_q, prompt_i, prompt_q, late_i, late_q, data_i, data_q}),
        .dump_release  (dump_release),
        .dump_full     (dump_full),
        .dump_data     (dump_data)
    );

endmodule
