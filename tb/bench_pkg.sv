// ------------------------------------------------------------------
// bench_pkg.sv   packet framing, code image and sample log
// ------------------------------------------------------------------

`timescale 1ns/1ps

package bench_pkg;

  // ------------------------------------------------------------------
  // Packet framing
  // ------------------------------------------------------------------

  localparam byte unsigned SYNC               = 8'hC5;
  localparam byte unsigned TYPE_WRITE         = 8'h01;
  localparam byte unsigned TYPE_CODE          = 8'h02;
  localparam byte unsigned TYPE_BIST          = 8'h03;
  localparam byte unsigned TYPE_STATUS_REQ    = 8'h04;
  localparam byte unsigned TYPE_MEASUREMENT   = 8'h81;
  localparam byte unsigned TYPE_STATUS        = 8'h82;

  localparam int           MEASUREMENT_LENGTH = 44;
  localparam int           STATUS_LENGTH      = 12;

  // status reasons
  localparam int           CORE_RESET         = 0;
  localparam int           LINK_RESET         = 1;
  localparam int           BIST_DONE          = 2;
  localparam int           ERROR              = 3;
  localparam int           REQUESTED          = 4;

  // status state bits
  localparam int           CODE_VALID         = 0;
  localparam int           BIST_RUNNING       = 1;
  localparam int           BIST_RESULT        = 2;

  // measurement flags
  localparam int           FIRST              = 0;
  localparam int           LOST               = 1;
  localparam int           UPDATED            = 2;
  localparam int           STARVED            = 3;

  // channel register indices
  localparam int           CARRIER_FREQ       = 0;
  localparam int           CODE_RATE          = 1;
  localparam int           SPACING            = 2;
  localparam int           CARRIER_PHASE      = 3;
  localparam int           CODE_PHASE         = 4;
  localparam int           CODE_FRAC          = 5;
  localparam int           CODE_SETUP         = 6;
  localparam int           SEC_PHASE          = 7;
  localparam int           CONTROL            = 8;

  typedef byte unsigned bytes_t[$];

  typedef struct {
    real        start_ns;
    real        arrival_ns;
    bit [7:0]   reasons;
    bit [7:0]   state;
    bit [15:0]  bist_fail;
    bit [15:0]  on_mask;
    int         crc_errors;
    int         format_errors;
    int         refused;
    int         last_refusal;
    int         lost_total;
    int         channels;
    int         lost_carried;
  } status_t;

  // lost counts of the measurement packets since core reset, as the status total must hold them
  int lost_carried;

  function automatic bit [15:0] crc16(bytes_t data);
    bit [15:0] crc;
    crc = 16'hFFFF;
    foreach (data[i]) begin
      crc = crc ^ {data[i], 8'h00};
      for (int b = 0; b < 8; b++)
        crc = crc[15] ? ({crc[14:0], 1'b0} ^ 16'h1021) : {crc[14:0], 1'b0};
    end
    return crc;
  endfunction

  // whole frame, whose CRC a nonzero crc_flip corrupts
  function automatic bytes_t frame(byte unsigned kind, bytes_t payload,
                                   int length_override = -1, bit [15:0] crc_flip = 16'h0000);
    bytes_t    body;
    bytes_t    packet;
    bit [15:0] crc;
    body.push_back(kind);
    body.push_back(length_override >= 0 ? byte'(length_override) : byte'(payload.size()));
    foreach (payload[i]) body.push_back(payload[i]);
    crc = crc16(body) ^ crc_flip;
    packet.push_back(SYNC);
    foreach (body[i]) packet.push_back(body[i]);
    packet.push_back(crc[15:8]);
    packet.push_back(crc[7:0]);
    return packet;
  endfunction

  // packet without payload
  function automatic bytes_t bare_frame(byte unsigned kind);
    bytes_t none;
    return frame(kind, none);
  endfunction

  function automatic void put32(ref bytes_t q, input bit [31:0] value);
    q.push_back(value[31:24]);
    q.push_back(value[23:16]);
    q.push_back(value[15:8]);
    q.push_back(value[7:0]);
  endfunction

  function automatic void put64(ref bytes_t q, input bit [63:0] value);
    put32(q, value[63:32]);
    put32(q, value[31:0]);
  endfunction

  function automatic bit [31:0] get32(bytes_t q, int at);
    return {q[at], q[at+1], q[at+2], q[at+3]};
  endfunction

  function automatic status_t decode_status(bytes_t p, real start_ns, real arrival_ns);
    status_t s;
    s.start_ns      = start_ns;
    s.arrival_ns    = arrival_ns;
    s.reasons       = p[0];
    s.state         = p[1];
    s.bist_fail     = {p[2], p[3]};
    s.on_mask       = {p[4], p[5]};
    s.crc_errors    = p[6];
    s.format_errors = p[7];
    s.refused       = p[8];
    s.last_refusal  = p[9];
    s.lost_total    = p[10];
    s.channels      = p[11];
    s.lost_carried  = lost_carried;
    return s;
  endfunction

  function automatic string status_text(status_t s);
    return $sformatf("reasons %02h state %02h bist_fail %03h on %04h crc %0d format %0d refused %0d last %0d lost %0d channels %0d",
                     s.reasons, s.state, s.bist_fail, s.on_mask, s.crc_errors, s.format_errors,
                     s.refused, s.last_refusal, s.lost_total, s.channels);
  endfunction

  // 2-bit symbols, bits 7:6 first
  function automatic void symbols_of(bytes_t b, ref bit [1:0] s[$]);
    foreach (b[i]) begin
      s.push_back(b[i][7:6]);
      s.push_back(b[i][5:4]);
      s.push_back(b[i][3:2]);
      s.push_back(b[i][1:0]);
    end
  endfunction

  // SYNC bytes found at any symbol offset
  function automatic int sync_count(bit [1:0] s[$], int from, int upto);
    int hits;
    hits = 0;
    for (int i = from; i + 3 < upto && i + 3 < s.size(); i++)
      if ({s[i], s[i+1], s[i+2], s[i+3]} == SYNC) hits++;
    return hits;
  endfunction

  // ------------------------------------------------------------------
  // Pseudo-random source
  // ------------------------------------------------------------------

  // xorshift64, independent of $urandom so that a reseed elsewhere changes nothing
  class prng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
      void'(next64());
    endfunction

    function bit [63:0] next64();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function bit [31:0] next32();
      bit [63:0] v;
      v = next64();
      return v[63:32];
    endfunction

    // uniform in [low, high]
    function int range(int low, int high);
      bit [31:0] v;
      v = next32();
      return low + int'(v % (high - low + 1));
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Reporting
  // ------------------------------------------------------------------

  int errors;
  int checks;
  bit trace;

  // counters the chip must not exceed: each step raises them before the chip can answer
  int expect_crc;
  int expect_format;
  int expect_refused;

  function automatic void fail(string what);
    errors++;
    if (errors <= 60)
      $display("CHECK FAIL  %12.1f ns  %s", $realtime, what);
  endfunction

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) fail(what);
  endfunction

  function automatic void note(string what);
    $display("NOTE        %12.1f ns  %s", $realtime, what);
  endfunction

  // ------------------------------------------------------------------
  // Code memory image
  // ------------------------------------------------------------------

  localparam int PRIMARY_WORDS   = 3840;
  localparam int SECONDARY_WORDS = 384;

  bit [63:0] primary_word    [PRIMARY_WORDS];
  bit        primary_valid   [PRIMARY_WORDS];
  bit [63:0] secondary_word  [SECONDARY_WORDS];
  bit        secondary_valid [SECONDARY_WORDS];
  int        image_faults;

  function automatic void clear_image();
    for (int g = 0; g < PRIMARY_WORDS; g++) begin
      primary_word[g]  = '0;
      primary_valid[g] = 1'b0;
    end
    for (int a = 0; a < SECONDARY_WORDS; a++) begin
      secondary_word[a]  = '0;
      secondary_valid[a] = 1'b0;
    end
  endfunction

  // ------------------------------------------------------------------
  // Sample log
  // ------------------------------------------------------------------

  // every sample driven, {i, q}, with its drive time; sample k follows edge k
  bit [3:0] sample_value [$];
  real      sample_ns    [$];
  longint   smp_edges;

  function automatic void clear_samples();
    sample_value.delete();
    sample_ns.delete();
  endfunction

  // last sample driven at or before t, -1 when none
  function automatic longint sample_at(real t);
    longint low;
    longint high;
    longint middle;
    if (sample_ns.size() == 0 || sample_ns[0] > t) return -1;
    low  = 0;
    high = sample_ns.size() - 1;
    while (low < high) begin
      middle = (low + high + 1) / 2;
      if (sample_ns[middle] <= t) low = middle;
      else high = middle - 1;
    end
    return low;
  endfunction

  function automatic int level(bit [1:0] s);
    int magnitude;
    magnitude = s[0] ? 3 : 1;
    return s[1] ? -magnitude : magnitude;
  endfunction

  // ------------------------------------------------------------------
  // Clocks and pins shared with the top
  // ------------------------------------------------------------------

  real  core_period_ns;
  real  smp_period_ns;
  real  host_period_ns;

  // sample drive after each smp_clk edge, and the forwarded clock's allowed offset
  localparam real SAMPLE_DRIVE_NS = 1.1;
  localparam real FORWARD_SKEW_NS = 2.0;

  // resets and test mode as the sequences drive them
  bit   core_reset_pin;
  bit   smp_reset_pin;
  bit   host_reset_pin;
  bit   test_mode_pin;
  real  test_change_ns;
  event pins_changed;

  // host_rx_ready as read at the falling host edge
  bit   ready_seen;

  event host_rise;
  event host_fall;
  event smp_rise;
  event tx_edge;

  // ------------------------------------------------------------------
  // Receive stream
  // ------------------------------------------------------------------

  bit [1:0] rx_symbols [$];
  int       rx_owner   [$];
  bit       rx_last    [$];
  int       rx_allowance;
  bit       rx_stopped;
  int       rx_left;
  int       rx_stops;
  int       rx_after_stop;
  int       packets_queued;
  real      packet_start_ns [int];
  real      packet_done_ns  [int];
  bit       packet_cut      [int];
  bit       packet_flushed  [int];

  function automatic int queue_bytes(bytes_t b);
    bit [1:0] s [$];
    packets_queued++;
    symbols_of(b, s);
    foreach (s[i]) begin
      rx_symbols.push_back(s[i]);
      rx_owner.push_back(packets_queued);
      rx_last.push_back(i == s.size() - 1);
    end
    return packets_queued;
  endfunction

  function automatic void queue_filler(bit [1:0] s [$]);
    foreach (s[i]) begin
      rx_symbols.push_back(s[i]);
      rx_owner.push_back(-1);
      rx_last.push_back(1'b0);
    end
  endfunction

  // the host drops what it has not sent, as after its own reset
  function automatic void flush_receive();
    foreach (rx_owner[i])
      if (rx_owner[i] >= 0) packet_flushed[rx_owner[i]] = 1'b1;
    rx_symbols.delete();
    rx_owner.delete();
    rx_last.delete();
  endfunction

  // ------------------------------------------------------------------
  // Transmit monitor state
  // ------------------------------------------------------------------

  bit        monitor_armed;
  real       link_reset_ns;
  real       quiet_until_ns;
  real       link_release_ns;
  bit        rise_pending;
  bit [3:0]  tx_high;
  bit        tx_have_high;
  bytes_t    tx_frame;
  real       tx_frame_first_ns;
  real       tx_last_nibble_ns;
  bit [7:0]  first_reasons;
  bit [7:0]  cut_reasons;
  bit        first_expected;
  int        measurement_packets;
  int        status_packets;
  status_t   status_log [$];
  int        host_edges;
  int        forwarded_edges;
  real       host_rise_ns;
  int        core_edges;
  int        test_edges;
  real       core_rise_ns;
  int        phase_violations;

  // measurement packets cut by host_rst_n, by channel
  bytes_t    resend_frame   [16];
  bit        resend_pending [16];
  bit        tail_pending   [16];
  bit [31:0] tail_time      [16];
  int        head_cuts;
  int        tail_cuts;

  // a reset cuts the packet on the wire; the next nibble starts a SYNC
  function automatic void monitor_cut(bit [7:0] reasons);
    tx_frame.delete();
    tx_have_high   = 1'b0;
    first_reasons  = first_reasons | reasons;
    first_expected = 1'b1;
  endfunction

  function automatic bit transmit_idle(real for_ns);
    return tx_frame.size() == 0 && !tx_have_high && $realtime - tx_last_nibble_ns > for_ns;
  endfunction

  // ------------------------------------------------------------------
  // Random sources and synthetic satellite
  // ------------------------------------------------------------------

  prng       random;
  prng       noise;
  bit        signal_on;
  int        signal_slot;
  longint    signal_full;
  longint    signal_phase;
  bit [31:0] signal_rate;
  bit [31:0] signal_carrier;
  bit [31:0] signal_freq;
  real       signal_amplitude;

  function automatic real gauss();
    real u1;
    real u2;
    u1 = (real'(noise.next32()) + 1.0) / 4294967297.0;
    u2 = real'(noise.next32()) / 4294967296.0;
    return $sqrt(-2.0 * $ln(u1)) * $cos(6.283185307179586 * u2);
  endfunction

  function automatic bit [1:0] quantize(real x);
    return {x < 0.0, (x > 1.0) || (x < -1.0)};
  endfunction

  // pilot chip with its subcarrier on the carrier, in unit noise
  function automatic bit [3:0] next_sample();
    int     k;
    int     g;
    real    chip;
    real    angle;
    longint next;
    if (!signal_on) return noise.next32() >> 28;
    k = int'(signal_phase >> 32);
    g = 320 * signal_slot + k / 32;
    chip = (primary_word[g][2*(k%32)] ^ signal_phase[31]) ? -1.0 : 1.0;
    if (!primary_valid[g]) chip = 0.0;
    angle = 6.283185307179586 * real'(signal_carrier) / 4294967296.0;
    next = signal_phase + longint'(signal_rate);
    signal_phase   = next >= signal_full ? next - signal_full : next;
    signal_carrier = signal_carrier + signal_freq;
    return {quantize(signal_amplitude * chip * $cos(angle) + gauss()),
            quantize(signal_amplitude * chip * $sin(angle) + gauss())};
  endfunction

endpackage
