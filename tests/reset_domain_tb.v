// ------------------------------------------------------------------
// reset_domain_tb.v   link and sample resets against core clock edges
// ------------------------------------------------------------------

`timescale 1ns/1ps

module reset_domain_tb;

    localparam real    RESET_NS      = 200.0;
    localparam integer SMP_TRIALS    = 12;
    localparam integer HOST_TRIALS   = 6;
    localparam integer CODE_LENGTH   = 64;
    localparam integer CODE_WORDS    = CODE_LENGTH / 32;
    localparam [31:0]  CARRIER_FREQ  = 32'h0A3D70A4;
    localparam [31:0]  CODE_RATE     = 32'h3C000000;
    localparam [31:0]  SPACING       = 32'h00002000;
    localparam integer SEED_NEW      = 1;
    localparam integer SEED_OLD      = 2;
    localparam integer DUMP_MAX      = 256;
    localparam integer FAIL_LINES    = 4;
    localparam integer PRIOR_CHANNEL = 5;
    localparam [7:0]   PRIOR_INDEX   = 8'h05;
    localparam [31:0]  PRIOR_DATA    = 32'h3C5A9601;

    `include "chip_harness.vh"

    // ------------------------------------------------------------------
    // Failures
    // ------------------------------------------------------------------

    integer failures;

    task failure;
        input string message;
        begin
            failures = failures + 1;
            $display("FAIL %0s", message);
        end
    endtask

    // ------------------------------------------------------------------
    // Edge monitor
    // ------------------------------------------------------------------

    localparam integer NETS = 27;

    reg     watching;
    integer net_changes [0:NETS-1];
    integer net_faults  [0:NETS-1];
    string  net_names   [0:NETS-1];

    // A change is judged in its own time step, against the rising edge
    // that the clock generator records before it toggles the clock.
    task edge_check;
        input integer net;
        real          offset;
        begin
            if (watching && core_rst_n === 1'b1) begin
                net_changes[net] = net_changes[net] + 1;
                if ($realtime != core_rise_ns) begin
                    net_faults[net] = net_faults[net] + 1;
                    failures        = failures + 1;
                    offset          = $realtime - core_rise_ns;
                    if (net_faults[net] <= FAIL_LINES) begin
                        $display("FAIL edge %0s changed at %0.3f ns, %0.3f ns after the core clock edge",
                                 net_names[net], $realtime, offset);
                    end
                end
            end
        end
    endtask

    `define WATCH(NET, NAME, PATH) \
        initial net_names[NET] = NAME; \
        always @(PATH) edge_check(NET);

    `WATCH(0,  "u_sample_port.sample_valid",        dut.u_core.u_sample_port.sample_valid)
    `WATCH(1,  "u_sample_port.sample",              dut.u_core.u_sample_port.sample)
    `WATCH(2,  "u_packet_unit.command_valid",       dut.u_core.u_packet_unit.command_valid)
    `WATCH(3,  "u_packet_unit.command_type",        dut.u_core.u_packet_unit.command_type)
    `WATCH(4,  "u_packet_unit.command_fields",      dut.u_core.u_packet_unit.command_fields)
    `WATCH(5,  "u_packet_unit.command_words",       dut.u_core.u_packet_unit.command_words)
    `WATCH(6,  "u_packet_unit.command_end",         dut.u_core.u_packet_unit.command_end)
    `WATCH(7,  "u_packet_unit.decoder_take",        dut.u_core.u_packet_unit.decoder_take)
    `WATCH(8,  "u_packet_unit.decoder_free",        dut.u_core.u_packet_unit.decoder_free)
    `WATCH(9,  "u_packet_unit.rewind_base",         dut.u_core.u_packet_unit.rewind_base)
    `WATCH(10, "u_packet_unit.crc_error",           dut.u_core.u_packet_unit.crc_error)
    `WATCH(11, "u_packet_unit.format_error",        dut.u_core.u_packet_unit.format_error)
    `WATCH(12, "u_packet_unit.dump_release",        dut.u_core.u_packet_unit.dump_release)
    `WATCH(13, "u_packet_unit.released",            dut.u_core.u_packet_unit.released)
    `WATCH(14, "u_packet_unit.released_lost",       dut.u_core.u_packet_unit.released_lost)
    `WATCH(15, "u_packet_unit.status_taken",        dut.u_core.u_packet_unit.status_taken)
    `WATCH(16, "u_packet_unit.status_sent",         dut.u_core.u_packet_unit.status_sent)
    `WATCH(17, "u_packet_unit.sent_reasons",        dut.u_core.u_packet_unit.sent_reasons)
    `WATCH(18, "u_packet_unit.builder_active",      dut.u_core.u_packet_unit.builder_active)
    `WATCH(19, "u_packet_unit.reasons",             dut.u_core.u_packet_unit.reasons)
    `WATCH(20, "u_packet_unit.status_pending",      dut.u_core.u_packet_unit.status_pending)
    `WATCH(21, "u_packet_unit.rx_pop",              dut.u_core.u_packet_unit.rx_pop)
    `WATCH(22, "u_packet_unit.u_buffer.input_valid", dut.u_core.u_packet_unit.u_buffer.input_valid)
    `WATCH(23, "u_packet_unit.u_buffer.flushing",   dut.u_core.u_packet_unit.u_buffer.flushing)
    `WATCH(24, "u_host_port.rx_valid",              dut.u_core.u_host_port.rx_valid)
    `WATCH(25, "u_host_port.rx_nonempty",           dut.u_core.u_host_port.rx_nonempty)
    `WATCH(26, "u_host_port.tx_ready",              dut.u_core.u_host_port.tx_ready)

    // ------------------------------------------------------------------
    // Skewed sample bus of channel 1
    // ------------------------------------------------------------------

    // Channel 1 sees the sample strobe and bus through a copy. A change
    // made at a rising core clock edge reaches the copy at once. A change
    // made between edges reaches it only 1 ps after the next rising edge,
    // so that channel 1 still takes the old value at that edge while
    // channel 0 and the sample counter take the new one.
    reg       skew_valid;
    reg [3:0] skew_sample;
    reg       skew_pending;
    integer   skew_holds;

    initial begin
        skew_valid   = 1'b0;
        skew_sample  = 4'h0;
        skew_pending = 1'b0;
        skew_holds   = 0;
        force dut.u_core.g_channel[1].u_channel.sample_valid = skew_valid;
        force dut.u_core.g_channel[1].u_channel.sample       = skew_sample;
    end

    always @(dut.u_core.u_sample_port.sample_valid or dut.u_core.u_sample_port.sample) begin
        if ($realtime == core_rise_ns) begin
            skew_valid  = dut.u_core.u_sample_port.sample_valid;
            skew_sample = dut.u_core.u_sample_port.sample;
        end else if (!skew_pending) begin
            skew_pending = 1'b1;
            if (watching) begin
                skew_holds = skew_holds + 1;
            end
        end
    end

    always @(posedge core_clk) begin
        if (skew_pending) begin
            #0.001;
            skew_valid   = dut.u_core.u_sample_port.sample_valid;
            skew_sample  = dut.u_core.u_sample_port.sample;
            skew_pending = 1'b0;
        end
    end

    // The command unit sees the command strobe through a copy of the
    // same kind, while the decoder, the symbol buffer and the wake flops
    // see the strobe itself.
    reg     skew_command;
    reg     skew_command_pending;
    integer skew_command_holds;

    initial begin
        skew_command         = 1'b0;
        skew_command_pending = 1'b0;
        skew_command_holds   = 0;
        force dut.u_core.u_packet_unit.u_command.command_valid = skew_command;
    end

    always @(dut.u_core.u_packet_unit.command_valid) begin
        if ($realtime == core_rise_ns) begin
            skew_command = dut.u_core.u_packet_unit.command_valid;
        end else if (!skew_command_pending) begin
            skew_command_pending = 1'b1;
            if (watching) begin
                skew_command_holds = skew_command_holds + 1;
            end
        end
    end

    always @(posedge core_clk) begin
        if (skew_command_pending) begin
            #0.001;
            skew_command         = dut.u_core.u_packet_unit.command_valid;
            skew_command_pending = 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Register snapshot
    // ------------------------------------------------------------------

    localparam integer REG_FIELDS       = 20;
    localparam integer UNIT_FIELDS      = 4;
    localparam integer FIELD_FRAC       = 8;
    localparam integer FIELD_ON         = 14;
    localparam integer FIELD_ON_DELAYED = 15;

    string      reg_names   [0:REG_FIELDS-1];
    string      unit_names  [0:UNIT_FIELDS-1];
    wire [31:0] reg_live    [0:7][0:REG_FIELDS-1];
    wire [31:0] unit_live   [0:UNIT_FIELDS-1];
    reg  [31:0] reg_before  [0:7][0:REG_FIELDS-1];
    reg  [31:0] unit_before [0:UNIT_FIELDS-1];

    genvar g;

    `define REG_FIELD(INDEX, NAME) \
        initial reg_names[INDEX] = `"NAME`"; \
        for (g = 0; g < 8; g = g + 1) begin : g_``NAME \
            assign reg_live[g][INDEX] = dut.u_core.g_channel[g].u_channel.u_regs.NAME; \
        end

    `define UNIT_FIELD(INDEX, NAME) \
        initial unit_names[INDEX] = `"NAME`"; \
        assign unit_live[INDEX] = dut.u_core.u_packet_unit.u_command.NAME;

    `REG_FIELD(0,  staged_freq)
    `REG_FIELD(1,  staged_rate)
    `REG_FIELD(2,  staged_spacing)
    `REG_FIELD(3,  carrier_freq)
    `REG_FIELD(4,  code_rate)
    `REG_FIELD(5,  spacing)
    `REG_FIELD(6,  carrier_phase)
    `REG_FIELD(7,  code_phase)
    `REG_FIELD(8,  code_frac)
    `REG_FIELD(9,  length_last)
    `REG_FIELD(10, slot)
    `REG_FIELD(11, sec_on)
    `REG_FIELD(12, sec_last)
    `REG_FIELD(13, sec_phase)
    `REG_FIELD(14, on)
    `REG_FIELD(15, on_delayed)
    `REG_FIELD(16, write_mark)
    `REG_FIELD(17, load_mark)
    `REG_FIELD(18, commit_set)
    `REG_FIELD(19, commit_done)

    `UNIT_FIELD(0, write_phase)
    `UNIT_FIELD(1, write_channel)
    `UNIT_FIELD(2, cfg_addr)
    `UNIT_FIELD(3, cfg_data)

    task take_snapshot;
        integer channel;
        integer f;
        begin
            for (channel = 0; channel < 8; channel = channel + 1) begin
                for (f = 0; f < REG_FIELDS; f = f + 1) begin
                    reg_before[channel][f] = reg_live[channel][f];
                end
            end
            for (f = 0; f < UNIT_FIELDS; f = f + 1) begin
                unit_before[f] = unit_live[f];
            end
        end
    endtask

    // Command unit after CONTROL ON = 1 to channel 2
    function [31:0] unit_written;
        input integer field;
        case (field)
            0       : unit_written = 32'd0;
            1       : unit_written = 32'd2;
            2       : unit_written = CONTROL;
            default : unit_written = 32'd1;
        endcase
    endfunction

    // Every difference from the snapshot other than the trial's own write
    task check_snapshot;
        input  integer trial;
        input          executed;
        output integer faults;
        integer        channel;
        integer        f;
        reg    [31:0]  expected;
        begin
            faults = 0;
            for (channel = 0; channel < 8; channel = channel + 1) begin
                for (f = 0; f < REG_FIELDS; f = f + 1) begin
                    expected = reg_before[channel][f];
                    if (executed && channel == 2 && (f == FIELD_ON || f == FIELD_ON_DELAYED)) begin
                        expected = 32'd1;
                    end
                    if (reg_live[channel][f] !== expected) begin
                        faults = faults + 1;
                        failure($sformatf("write trial %0d: channel %0d %0s went from %h to %h, expected %h", trial,
                                          channel, reg_names[f], reg_before[channel][f], reg_live[channel][f],
                                          expected));
                    end
                end
            end
            for (f = 0; f < UNIT_FIELDS; f = f + 1) begin
                expected = executed ? unit_written(f) : unit_before[f];
                if (unit_live[f] !== expected) begin
                    faults = faults + 1;
                    failure($sformatf("write trial %0d: command unit %0s went from %h to %h, expected %h", trial,
                                      unit_names[f], unit_before[f], unit_live[f], expected));
                end
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Register writes during a trial
    // ------------------------------------------------------------------

    reg     write_watch;
    integer write_trial;
    integer writes_seen;
    integer writes_foreign;

    initial begin
        write_watch = 1'b0;
    end

    // cfg_addr and cfg_data hold from the accepting edge, one cycle
    // before cfg_wr rises, so they are read when cfg_wr changes.
    always @(dut.u_core.cfg_wr) begin
        if (write_watch && dut.u_core.cfg_wr != 8'h00) begin
            writes_seen = writes_seen + 1;
            if (dut.u_core.cfg_wr !== 8'h04 || dut.u_core.cfg_addr !== CONTROL
                    || dut.u_core.cfg_data !== 32'h00000001) begin
                writes_foreign = writes_foreign + 1;
                failure($sformatf("write trial %0d: cfg_wr %b wrote register %h with %h, not CONTROL 1 of channel 2",
                                  write_trial, dut.u_core.cfg_wr, dut.u_core.cfg_addr, dut.u_core.cfg_data));
            end
        end
    end

    // ------------------------------------------------------------------
    // Measurement packets
    // ------------------------------------------------------------------

    reg [351:0] dumps      [0:7][0:DUMP_MAX-1];
    integer     dump_total [0:7];

    always @(measurement_count) begin : capture
        integer     i;
        integer     channel;
        reg [351:0] packet;
        if (measurement_count > 0) begin
            for (i = 0; i < 44; i = i + 1) begin
                packet[351 - 8 * i -: 8] = frame[3 + i];
            end
            channel = frame[3];
            if (channel < 8) begin
                if (dump_total[channel] < DUMP_MAX) begin
                    dumps[channel][dump_total[channel]] = packet;
                end
                dump_total[channel] = dump_total[channel] + 1;
            end else begin
                failure($sformatf("measurement packet from channel %0d", channel));
            end
        end
    end

    // Dump fields by payload byte
    function [7:0] dump_flags;
        input [351:0] dump;
        dump_flags = dump[343:336];
    endfunction

    function [31:0] dump_time;
        input [351:0] dump;
        dump_time = dump[327:296];
    endfunction

    function [23:0] dump_count;
        input [351:0] dump;
        dump_count = dump[295:272];
    endfunction

    function [47:0] dump_code;
        input [351:0] dump;
        dump_code = dump[271:224];
    endfunction

    function [31:0] dump_carrier;
        input [351:0] dump;
        dump_carrier = dump[223:192];
    endfunction

    function string dump_text;
        input [351:0] dump;
        dump_text = $sformatf("flags %h time %0d count %0d code %h carrier %h sums %h", dump_flags(dump),
                              dump_time(dump), dump_count(dump), dump_code(dump), dump_carrier(dump),
                              dump[191:0]);
    endfunction

    // A packet cut by a host reset is dropped, as the host must do
    always @(negedge host_rst_n) begin
        frame_bytes = 0;
        have_high   = 1'b0;
    end

    // ------------------------------------------------------------------
    // Host requests
    // ------------------------------------------------------------------

    function [63:0] code_word;
        input integer seed;
        input integer word;
        reg   [31:0]  value;
        begin
            value     = (seed * 64 + word + 1) * 32'h9E3779B1;
            code_word = {value, value ^ 32'h5BD1E995};
        end
    endfunction

    // TARGET of a slot's first word, in bank 0 at address 40 x slot
    function [15:0] code_target;
        input integer slot;
        integer       global;
        begin
            global      = 320 * slot;
            code_target = {1'b0, global[2:0], 3'b000, global[11:3]};
        end
    endfunction

    // Both words of one slot's code
    task send_code;
        input integer slot;
        input integer seed;
        integer       i;
        reg   [63:0]  value;
        begin
            {payload[0], payload[1]} = code_target(slot);
            for (i = 0; i < CODE_WORDS; i = i + 1) begin
                value = code_word(seed, i);
                payload[2+8*i]   = value[63:56];
                payload[2+8*i+1] = value[55:48];
                payload[2+8*i+2] = value[47:40];
                payload[2+8*i+3] = value[39:32];
                payload[2+8*i+4] = value[31:24];
                payload[2+8*i+5] = value[23:16];
                payload[2+8*i+6] = value[15:8];
                payload[2+8*i+7] = value[7:0];
            end
            send_frame(TYPE_CODE, 2 + 8 * CODE_WORDS);
        end
    endtask

    task configure;
        input integer channel;
        input integer slot;
        begin
            write_register(channel, 8'h00, CARRIER_FREQ);
            write_register(channel, 8'h01, CODE_RATE);
            write_register(channel, 8'h02, SPACING);
            write_register(channel, 8'h06, CODE_LENGTH | (slot << 16));
        end
    endtask

    task request_status;
        real limit;
        begin
            send_frame(TYPE_STATUS_REQ, 0);
            limit = $realtime + 40000.0;
            wait_status(40000.0);
            while (status[0][4] !== 1'b1 && $realtime < limit) begin
                wait_status(limit - $realtime);
            end
            if (status[0][4] !== 1'b1) begin
                failure("no status packet with REQUESTED");
            end
        end
    endtask

    // A status request with its CRC broken, and a packet of unknown type
    task send_bad_packets;
        reg [15:0] crc;
        begin
            crc = crc_step(crc_step(16'hFFFF, TYPE_STATUS_REQ), 8'h00);
            send_byte(SYNC);
            send_byte(TYPE_STATUS_REQ);
            send_byte(8'h00);
            send_byte(crc[15:8] ^ 8'h01);
            send_byte(crc[7:0]);
            send_frame(8'h07, 0);
        end
    endtask

    task wait_link_status;
        real limit;
        begin
            limit = $realtime + 40000.0;
            wait_status(40000.0);
            while (status[0][1] !== 1'b1 && $realtime < limit) begin
                wait_status(limit - $realtime);
            end
            if (status[0][1] !== 1'b1) begin
                failure("no status packet with LINK_RESET after a host reset");
            end
        end
    endtask

    // Waits until a channel has more than count dumps, at most timeout_ns
    task wait_dumps;
        input integer channel;
        input integer count;
        input real    timeout_ns;
        real          limit;
        begin
            limit = $realtime + timeout_ns;
            while (dump_total[channel] <= count && $realtime < limit) begin
                @(posedge host_clk);
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Resets placed in a core cycle
    // ------------------------------------------------------------------

    // Offset of trial k of n after the rising edge, spread over the cycle
    function real trial_offset;
        input integer trial;
        input integer trials;
        trial_offset = 0.05 + trial * (CORE_PERIOD - 0.1) / (trials - 1);
    endfunction

    // host_rst_n low for the minimum length, from offset_ns into the
    // core cycle in which command_valid is 1 for the packet whose type
    // and first two payload bytes are given
    task host_reset_in_command;
        input real   offset_ns;
        input [1:0]  kind;
        input [15:0] address;
        real         limit;
        reg          found;
        begin
            found = 1'b0;
            limit = $realtime + 40000.0;
            while (!found && $realtime < limit) begin
                @(posedge core_clk);
                #0.001;
                found = dut.u_core.u_packet_unit.command_valid === 1'b1
                     && dut.u_core.u_packet_unit.command_type === kind
                     && dut.u_core.u_packet_unit.command_fields[47:32] === address;
            end
            if (!found) begin
                failure($sformatf("no command_valid for the packet to %h", address));
            end else begin
                #(offset_ns - 0.001);
                host_rst_n = 1'b0;
                #(RESET_NS);
                host_rst_n = 1'b1;
            end
        end
    endtask

    // smp_rst_n low for the minimum length, from offset_ns into a core
    // cycle in which sample_valid is 1
    task smp_reset_in_sample;
        input real offset_ns;
        real       limit;
        reg        found;
        begin
            found = 1'b0;
            limit = $realtime + 2000.0;
            while (!found && $realtime < limit) begin
                @(posedge core_clk);
                #0.001;
                found = dut.u_core.u_sample_port.sample_valid === 1'b1;
            end
            if (!found) begin
                failure("no cycle with sample_valid for the sample reset");
            end else begin
                #(offset_ns - 0.001);
                smp_rst_n = 1'b0;
                #(RESET_NS);
                smp_rst_n = 1'b1;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    localparam [1:0] COMMAND_WRITE = 2'd0;
    localparam [1:0] COMMAND_CODE  = 2'd1;

    integer trial;
    integer c;
    integer code_whole;
    integer code_none;
    integer code_part;
    integer write_whole;
    integer write_none;
    integer write_part;
    integer smp_resets;
    integer smp_checked;
    integer pair_faults;
    integer phase_faults;
    reg     first_code_valid;
    reg     on_after;
    integer base [0:7];

    // Code trials 1 to 5 write the new code over the old one in slots 3
    // to 7. Trial 0 writes it into slot 2 while CODE_VALID is still 0.
    task code_trials;
        begin
            fork
                send_code(2, SEED_NEW);
                host_reset_in_command(trial_offset(0, HOST_TRIALS), COMMAND_CODE, code_target(2));
            join
            wait_link_status;
            request_status;
            first_code_valid = status[1][0];

            send_code(0, SEED_NEW);
            send_code(1, SEED_OLD);
            for (c = 3; c < 8; c = c + 1) begin
                send_code(c, SEED_OLD);
            end
            request_status;
            if (status[1][0] !== 1'b1) begin
                failure("CODE_VALID is 0 after clean code loads");
            end

            for (trial = 1; trial < HOST_TRIALS; trial = trial + 1) begin
                fork
                    send_code(2 + trial, SEED_NEW);
                    host_reset_in_command(trial_offset(trial, HOST_TRIALS), COMMAND_CODE, code_target(2 + trial));
                join
                wait_link_status;
            end
        end
    endtask

    // Every channel runs on its own slot, all from the same sample, so
    // that their first dumps differ in the sums alone. Channel 0 holds
    // the new code and channel 1 the old one.
    task code_effects;
        reg [351:0] first [0:7];
        begin
            for (c = 0; c < 8; c = c + 1) begin
                configure(c, c);
            end
            smp_rst_n = 1'b0;
            for (c = 0; c < 8; c = c + 1) begin
                base[c] = dump_total[c];
                write_register(c, CONTROL, 32'h00000001);
            end
            #2000;
            smp_rst_n = 1'b1;
            for (c = 0; c < 8; c = c + 1) begin
                wait_dumps(c, base[c], 60000.0);
                if (dump_total[c] <= base[c]) begin
                    failure($sformatf("no dump from channel %0d in the code check", c));
                    first[c] = 352'd0;
                end else begin
                    first[c] = dumps[c][base[c]];
                    if (dump_flags(first[c]) != 8'h01) begin
                        failure($sformatf("first dump of channel %0d has flags %h, not FIRST alone", c,
                                          dump_flags(first[c])));
                    end
                end
            end
            if (first[0][343:192] != first[1][343:192]) begin
                failure("channels 0 and 1 differ in more than the sums in the code check");
            end
            if (first[0][191:0] == first[1][191:0]) begin
                failure("the new and old codes give the same sums, so the code check cannot tell them apart");
            end

            // Trial 0: new code and CODE_VALID together, or neither
            if (first_code_valid === 1'b1 && first[2][191:0] == first[0][191:0]) begin
                code_whole = code_whole + 1;
                $display("TRIAL code 0 offset %0.3f ns: written, CODE_VALID 1", trial_offset(0, HOST_TRIALS));
            end else if (first_code_valid === 1'b0 && first[2][191:0] != first[0][191:0]) begin
                code_none = code_none + 1;
                $display("TRIAL code 0 offset %0.3f ns: not written, CODE_VALID 0", trial_offset(0, HOST_TRIALS));
            end else begin
                code_part = code_part + 1;
                failure($sformatf("code trial 0: CODE_VALID %b but the slot %0s the new code, so the packet was executed in part",
                                  first_code_valid, first_code_valid ? "lacks" : "holds"));
            end

            for (trial = 1; trial < HOST_TRIALS; trial = trial + 1) begin
                if (first[2+trial][191:0] == first[0][191:0]) begin
                    code_whole = code_whole + 1;
                    $display("TRIAL code %0d offset %0.3f ns: written", trial, trial_offset(trial, HOST_TRIALS));
                end else if (first[2+trial][191:0] == first[1][191:0]) begin
                    code_none = code_none + 1;
                    $display("TRIAL code %0d offset %0.3f ns: not written", trial, trial_offset(trial, HOST_TRIALS));
                end else begin
                    code_part = code_part + 1;
                    failure($sformatf("code trial %0d: slot %0d holds neither code, so the packet was executed in part",
                                      trial, 2 + trial));
                end
            end

            for (c = 0; c < 8; c = c + 1) begin
                write_register(c, CONTROL, 32'h00000000);
            end
            request_status;
            if ({status[4], status[5]} != 16'h0000) begin
                failure("channels still on after the code check");
            end
            #20000;
        end
    endtask

    // CONTROL with ON = 1 to channel 2, which then runs or stays off.
    // Each trial follows a write of CODE_FRAC to channel 5 with bit 0
    // set. A trial write that mixes any of that write's channel, index
    // or data with its own then changes a register, and one that repeats
    // that write whole is seen by the write monitor.
    task write_trials;
        integer       faults;
        reg           part;
        reg    [31:0] prior_data;
        begin
            configure(2, 0);

            // Channel 2 runs once, so that a later start loads nothing
            base[2] = dump_total[2];
            write_register(2, CONTROL, 32'h00000001);
            wait_dumps(2, base[2], 30000.0);
            if (dump_total[2] <= base[2]) begin
                failure("no dump from channel 2 before the write trials");
            end
            write_register(2, CONTROL, 32'h00000000);
            #15000;

            for (trial = 0; trial < HOST_TRIALS; trial = trial + 1) begin
                prior_data = PRIOR_DATA + 16 * trial;
                write_register(PRIOR_CHANNEL, PRIOR_INDEX, prior_data);
                request_status;
                take_snapshot;
                if (reg_before[PRIOR_CHANNEL][FIELD_FRAC] !== prior_data || unit_before[1] !== PRIOR_CHANNEL
                        || unit_before[2] !== PRIOR_INDEX || unit_before[3] !== prior_data) begin
                    failure($sformatf("write trial %0d: the command unit does not hold the write before it", trial));
                end

                // Trial
                base[2]        = dump_total[2];
                write_trial    = trial;
                writes_seen    = 0;
                writes_foreign = 0;
                write_watch    = 1'b1;
                fork
                    write_register(2, CONTROL, 32'h00000001);
                    host_reset_in_command(trial_offset(trial, HOST_TRIALS), COMMAND_WRITE, {8'h12, CONTROL});
                join
                wait_link_status;
                request_status;
                write_watch = 1'b0;
                on_after    = status[5][2];

                // Registers and writes against the trial's outcome
                check_snapshot(trial, on_after === 1'b1, faults);
                if (writes_seen != (on_after === 1'b1 ? 1 : 0)) begin
                    failure($sformatf("write trial %0d: channel 2 is %0s with %0d register writes seen, expected %0d",
                                      trial, on_after ? "on" : "off", writes_seen, on_after === 1'b1 ? 1 : 0));
                end
                part = faults != 0 || writes_foreign != 0 || writes_seen != (on_after === 1'b1 ? 1 : 0);

                // Dumps
                if (on_after === 1'b1) begin
                    wait_dumps(2, base[2], 30000.0);
                    if (dump_total[2] <= base[2]) begin
                        failure($sformatf("write trial %0d: channel 2 is on but sends no dump", trial));
                    end else if ((dump_flags(dumps[2][base[2]]) & 8'hFD) != 8'h01) begin
                        failure($sformatf("write trial %0d: first dump has flags %h, not FIRST", trial,
                                          dump_flags(dumps[2][base[2]])));
                    end
                    write_register(2, CONTROL, 32'h00000000);
                    request_status;
                    if (status[5][2] !== 1'b0) begin
                        failure($sformatf("write trial %0d: channel 2 does not stop", trial));
                    end
                    #15000;
                end else begin
                    #15000;
                    if (dump_total[2] != base[2]) begin
                        failure($sformatf("write trial %0d: channel 2 is off but sent a dump", trial));
                    end
                end

                if (part) begin
                    write_part = write_part + 1;
                end else if (on_after === 1'b1) begin
                    write_whole = write_whole + 1;
                end else begin
                    write_none = write_none + 1;
                end
                $display("TRIAL write %0d offset %0.3f ns: channel 2 %0s, register writes %0d, snapshot differences %0d",
                         trial, trial_offset(trial, HOST_TRIALS), on_after ? "on" : "off", writes_seen, faults);
            end
        end
    endtask

    // Channels 0 and 1 track the same samples from the same start
    task smp_trials;
        real run_ns;
        begin
            write_register(1, 8'h06, CODE_LENGTH);
            smp_rst_n = 1'b0;
            base[0] = dump_total[0];
            base[1] = dump_total[1];
            write_register(0, CONTROL, 32'h00000001);
            write_register(1, CONTROL, 32'h00000001);
            #2000;
            smp_rst_n = 1'b1;
            wait_dumps(0, base[0], 30000.0);
            wait_dumps(1, base[1], 30000.0);
            for (trial = 0; trial < SMP_TRIALS; trial = trial + 1) begin
                run_ns = 300.0 + (1373 * trial) % 5000;
                #(run_ns);
                smp_reset_in_sample(trial_offset(trial, SMP_TRIALS));
                smp_resets = smp_resets + 1;
                $display("TRIAL sample %0d offset %0.3f ns: sample counter %0d after the release", trial,
                         trial_offset(trial, SMP_TRIALS), dut.u_core.u_sample_port.sample_time);
                c = dump_total[0];
                wait_dumps(0, c, 30000.0);
                if (dump_total[0] <= c) begin
                    failure($sformatf("no dump from channel 0 after sample reset %0d", trial));
                end
                c = dump_total[1];
                wait_dumps(1, c, 30000.0);
                if (dump_total[1] <= c) begin
                    failure($sformatf("no dump from channel 1 after sample reset %0d", trial));
                end
            end
            #5000;
            smp_compare;
        end
    endtask

    // Each dump against its partner, and its phases against sample_time
    task smp_compare;
        integer     k;
        integer     count;
        integer     shown;
        reg [351:0] first;
        reg [351:0] previous;
        reg [351:0] dump;
        reg [31:0]  elapsed;
        reg [63:0]  code_expected;
        reg [31:0]  carrier_expected;
        begin
            count = dump_total[0] - base[0];
            if (dump_total[1] - base[1] < count) begin
                count = dump_total[1] - base[1];
            end
            if (dump_total[0] - base[0] > count + 1 || dump_total[1] - base[1] > count + 1) begin
                failure($sformatf("channels 0 and 1 sent %0d and %0d dumps", dump_total[0] - base[0],
                                  dump_total[1] - base[1]));
            end
            if (count < SMP_TRIALS + 1) begin
                failure($sformatf("only %0d dump pairs in the sample reset trials", count));
            end
            shown = 0;
            for (k = 0; k < count; k = k + 1) begin
                smp_checked = smp_checked + 1;
                if (dumps[0][base[0] + k][343:0] != dumps[1][base[1] + k][343:0]) begin
                    failures    = failures + 1;
                    pair_faults = pair_faults + 1;
                    if (shown < FAIL_LINES) begin
                        $display("FAIL dump %0d differs between channels 0 and 1", k);
                        $display("  channel 0: %0s", dump_text(dumps[0][base[0] + k]));
                        $display("  channel 1: %0s", dump_text(dumps[1][base[1] + k]));
                    end
                    shown = shown + 1;
                end
            end
            for (c = 0; c < 2; c = c + 1) begin
                shown = 0;
                first = dumps[c][base[c]];
                for (k = 1; k < count; k = k + 1) begin
                    previous         = dumps[c][base[c] + k - 1];
                    dump             = dumps[c][base[c] + k];
                    elapsed          = dump_time(dump) - dump_time(first);
                    code_expected    = ({16'd0, dump_code(first)} + CODE_RATE * {32'd0, elapsed})
                                     % (64'd1 * CODE_LENGTH << 32);
                    carrier_expected = dump_carrier(first) + CARRIER_FREQ * elapsed;
                    if (dump_code(dump) != code_expected[47:0] || dump_carrier(dump) != carrier_expected
                            || dump_count(dump) != dump_time(dump) - dump_time(previous)) begin
                        failures     = failures + 1;
                        phase_faults = phase_faults + 1;
                        if (shown < FAIL_LINES) begin
                            $display("FAIL dump %0d of channel %0d: code %h carrier %h count %0d, expected %h %h %0d from sample_time",
                                     k, c, dump_code(dump), dump_carrier(dump), dump_count(dump),
                                     code_expected[47:0], carrier_expected, dump_time(dump) - dump_time(previous));
                        end
                        shown = shown + 1;
                    end
                end
            end
        end
    endtask

    // Channel 1 is off, so a forced copy that differs from the bus does
    // no harm. Channel 0 must still see the bus.
    task check_force;
        begin
            @(posedge core_clk);
            #1.0;
            skew_valid = ~dut.u_core.u_sample_port.sample_valid;
            #1.0;
            if (dut.u_core.g_channel[1].u_channel.sample_valid !== skew_valid
                    || dut.u_core.g_channel[0].u_channel.sample_valid !== dut.u_core.u_sample_port.sample_valid) begin
                failure("the copy forced on channel 1 does not reach channel 1 alone");
            end
            skew_valid = dut.u_core.u_sample_port.sample_valid;
        end
    endtask

    initial begin
        errors        = 0;
        failures      = 0;
        watching      = 1'b0;
        code_whole    = 0;
        code_none     = 0;
        code_part     = 0;
        write_whole   = 0;
        write_none    = 0;
        write_part    = 0;
        smp_resets    = 0;
        smp_checked   = 0;
        pair_faults   = 0;
        phase_faults  = 0;
        core_rst_n    = 1'b0;
        smp_rst_n     = 1'b0;
        host_rst_n    = 1'b0;
        host_rx_valid = 1'b0;
        host_rx_data  = 2'b00;
        for (c = 0; c < 8; c = c + 1) begin
            dump_total[c] = 0;
        end
        for (c = 0; c < NETS; c = c + 1) begin
            net_changes[c] = 0;
            net_faults[c]  = 0;
        end

        // Bring-up
        #(RESET_NS);
        core_rst_n = 1'b1;
        smp_rst_n  = 1'b1;
        host_rst_n = 1'b1;
        watching   = 1'b1;
        wait_status(20000.0);
        if (status[11] != 8'd8 || status[0][0] !== 1'b1 || status[1][0] !== 1'b0) begin
            failure("first status packet is not CORE_RESET with CODE_VALID 0 and 8 channels");
        end
        check_force;
        send_bad_packets;
        wait_status(20000.0);

        code_trials;
        code_effects;
        write_trials;
        smp_trials;
        report;
    end

    initial begin
        #3000000;
        failure("watchdog");
        report;
    end

    // ------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------

    task report;
        integer net;
        integer faults;
        integer changes;
        integer idle;
        begin
            faults  = 0;
            changes = 0;
            idle    = 0;
            for (net = 0; net < NETS; net = net + 1) begin
                faults  = faults + net_faults[net];
                changes = changes + net_changes[net];
                if (net_faults[net] != 0) begin
                    $display("EDGES %0s changed %0d times, %0d of them between edges", net_names[net],
                             net_changes[net], net_faults[net]);
                end
                if (net_changes[net] == 0) begin
                    idle = idle + 1;
                    $display("FAIL edge %0s never changed, so the monitor did not see it work", net_names[net]);
                end
            end
            failures = failures + idle;
            $display("RESULT nets %0d changes %0d between_edges %0d smp_resets %0d skew_holds %0d dump_pairs %0d (differing %0d, off sample_time %0d) code_trials %0d (written %0d, not %0d, in part %0d) command_skew_holds %0d write_trials %0d (executed %0d, not %0d, in part %0d) measurements %0d link_errors %0d failures %0d",
                     NETS, changes, faults, smp_resets, skew_holds, smp_checked, pair_faults, phase_faults,
                     code_whole + code_none + code_part, code_whole, code_none, code_part, skew_command_holds,
                     write_whole + write_none + write_part, write_whole, write_none, write_part, measurement_count, errors, failures);
            if (failures != 0 || errors != 0) begin
                $display("FAIL %0d failures, %0d link errors", failures, errors);
            end else if (smp_resets < SMP_TRIALS || code_whole + code_none < HOST_TRIALS
                    || write_whole + write_none < HOST_TRIALS) begin
                $display("FAIL fewer trials than planned");
            end else begin
                $display("PASS");
            end
            $finish;
        end
    endtask

endmodule
