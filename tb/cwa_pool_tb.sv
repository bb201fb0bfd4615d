`timescale 1ns/1ps

// REFERENCE ENCODER
// Bit-serial BCH and LDPC parity accumulation, from the code tables that
// tests/cases/ holds.
package cwa_pool_reference;

  localparam int PAYLOAD_BITS = 14232;
  localparam int BCH_BITS     = 168;
  localparam int INFO_BITS    = 14400;
  localparam int PARITY_BITS  = 1800;
  localparam int CODED_BITS   = 16200;

  // CODE TABLES
  logic [168:0] bch_generator;
  logic [11:0]  ldpc_table [0:159];
  bit           tables_loaded = 1'b0;

  function automatic bit load_tables();
    logic [168:0] generator_file [0:0];
    generator_file[0] = 'x;
    for (int i = 0; i < 160; i++)
      ldpc_table[i] = 'x;
    $readmemh("tests/cases/bch_generator.hex", generator_file);
    $readmemh("tests/cases/ldpc_table.hex", ldpc_table);
    bch_generator = generator_file[0];
    tables_loaded = !$isunknown(bch_generator) && bch_generator[168] && bch_generator[0];
    for (int i = 0; i < 160; i++)
      if ($isunknown(ldpc_table[i]))
        tables_loaded = 1'b0;
    return tables_loaded;
  endfunction

  // Payload bits in time order go in, coded bits in time order come out.
  function automatic void encode(ref bit payload [PAYLOAD_BITS], ref bit coded [CODED_BITS]);
    logic [167:0] remainder;
    bit           info [INFO_BITS];
    bit           parity [PARITY_BITS];
    bit           feedback;
    int           row;
    int           position;

    // BCH
    remainder = '0;
    for (int i = 0; i < PAYLOAD_BITS; i++) begin
      feedback  = payload[i] ^ remainder[167];
      remainder = {remainder[166:0], 1'b0};
      if (feedback)
        remainder = remainder ^ bch_generator[167:0];
    end
    for (int i = 0; i < PAYLOAD_BITS; i++)
      info[i] = payload[i];
    for (int i = 0; i < BCH_BITS; i++)
      info[PAYLOAD_BITS + i] = remainder[167 - i];

    // LDPC
    for (int i = 0; i < PARITY_BITS; i++)
      parity[i] = 1'b0;
    for (int m = 0; m < INFO_BITS; m++) begin
      if (info[m]) begin
        row = m / 360;
        for (int e = 0; e < 4; e++) begin
          if (ldpc_table[row * 4 + e][11]) begin
            position = (int'(ldpc_table[row * 4 + e][10:0]) + (m % 360) * 5) % PARITY_BITS;
            parity[position] = !parity[position];
          end
        end
      end
    end
    for (int i = 1; i < PARITY_BITS; i++)
      parity[i] = parity[i] ^ parity[i - 1];

    for (int i = 0; i < INFO_BITS; i++)
      coded[i] = info[i];
    for (int i = 0; i < PARITY_BITS; i++)
      coded[INFO_BITS + i] = parity[i];
  endfunction

  // Egress word n of a codeword, bit 31 first, the last word padded with zeros
  function automatic logic [31:0] coded_word(ref bit coded [CODED_BITS], input int n);
    logic [31:0] word;
    for (int b = 0; b < 32; b++)
      word[31 - b] = (n * 32 + b < CODED_BITS) ? coded[n * 32 + b] : 1'b0;
    return word;
  endfunction

endpackage

module cwa_pool_tb;
  import cwa_pool_reference::*;

  localparam int CHANNELS       = 64;
  localparam int PORTS          = 8;
  localparam int MAPPER_CREDITS = 16;
  localparam int CREDIT_SLOTS   = 32;      // above the longest credit delay of a pattern
  localparam int TAIL_FIRST     = 444;     // first egress word holding parity bits
  localparam int LAST_WORD      = 506;

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_STATUS    = 12'h004;
  localparam logic [11:0] ADDR_URGENCY   = 12'h008;
  localparam logic [11:0] ADDR_NOW       = 12'h00C;
  localparam logic [11:0] ADDR_DROP      = 12'h010;
  localparam logic [11:0] ADDR_CODEWORDS = 12'h014;
  localparam logic [11:0] ADDR_PARKS     = 12'h018;
  localparam logic [11:0] ADDR_MIGRATES  = 12'h01C;
  localparam logic [11:0] ADDR_ENABLE_LO = 12'h020;
  localparam logic [11:0] ADDR_ENABLE_HI = 12'h024;
  localparam logic [11:0] ADDR_SIDE_LO   = 12'h028;
  localparam logic [11:0] ADDR_SIDE_HI   = 12'h02C;
  localparam logic [11:0] ADDR_OFFSET    = 12'h100;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // PORTS OF THE POOL
  logic         clk;
  logic         rst_n;
  logic         axi_rst_n;
  logic         axi_clk_sync;
  logic         test_mode;
  logic         scan_en;
  logic [9:0]   scan_in;
  wire  [9:0]   scan_out;

  logic         in_valid;
  logic [5:0]   in_channel;
  logic [127:0] in_data;
  wire          in_ready;

  logic         ev_valid;
  logic [5:0]   ev_channel;
  logic [19:0]  ev_time;

  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  wire          s_axi_rvalid;
  logic         s_axi_rready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;

  wire  [7:0]   eg_valid;
  wire  [31:0]  eg_data [PORTS];
  wire  [5:0]   eg_channel [PORTS];
  wire  [7:0]   eg_first;
  wire  [7:0]   eg_last;
  logic [7:0]   eg_credit;

  cwa_pool dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .axi_clk_sync  (axi_clk_sync),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_channel    (in_channel),
    .in_data       (in_data),
    .in_ready      (in_ready),
    .ev_valid      (ev_valid),
    .ev_channel    (ev_channel),
    .ev_time       (ev_time),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .eg0_valid     (eg_valid[0]),
    .eg0_data      (eg_data[0]),
    .eg0_channel   (eg_channel[0]),
    .eg0_first     (eg_first[0]),
    .eg0_last      (eg_last[0]),
    .eg0_credit    (eg_credit[0]),
    .eg1_valid     (eg_valid[1]),
    .eg1_data      (eg_data[1]),
    .eg1_channel   (eg_channel[1]),
    .eg1_first     (eg_first[1]),
    .eg1_last      (eg_last[1]),
    .eg1_credit    (eg_credit[1]),
    .eg2_valid     (eg_valid[2]),
    .eg2_data      (eg_data[2]),
    .eg2_channel   (eg_channel[2]),
    .eg2_first     (eg_first[2]),
    .eg2_last      (eg_last[2]),
    .eg2_credit    (eg_credit[2]),
    .eg3_valid     (eg_valid[3]),
    .eg3_data      (eg_data[3]),
    .eg3_channel   (eg_channel[3]),
    .eg3_first     (eg_first[3]),
    .eg3_last      (eg_last[3]),
    .eg3_credit    (eg_credit[3]),
    .eg4_valid     (eg_valid[4]),
    .eg4_data      (eg_data[4]),
    .eg4_channel   (eg_channel[4]),
    .eg4_first     (eg_first[4]),
    .eg4_last      (eg_last[4]),
    .eg4_credit    (eg_credit[4]),
    .eg5_valid     (eg_valid[5]),
    .eg5_data      (eg_data[5]),
    .eg5_channel   (eg_channel[5]),
    .eg5_first     (eg_first[5]),
    .eg5_last      (eg_last[5]),
    .eg5_credit    (eg_credit[5]),
    .eg6_valid     (eg_valid[6]),
    .eg6_data      (eg_data[6]),
    .eg6_channel   (eg_channel[6]),
    .eg6_first     (eg_first[6]),
    .eg6_last      (eg_last[6]),
    .eg6_credit    (eg_credit[6]),
    .eg7_valid     (eg_valid[7]),
    .eg7_data      (eg_data[7]),
    .eg7_channel   (eg_channel[7]),
    .eg7_first     (eg_first[7]),
    .eg7_last      (eg_last[7]),
    .eg7_credit    (eg_credit[7])
  );

  // RUN SETTINGS
  real         period_ns;
  string       test_name;
  int unsigned seed;
  int unsigned watchdog_cycles = 0;
  int          errors = 0;
  int unsigned cycle = 0;

  // Every input is driven on the falling edge and every output sampled on the
  // rising edge, so the bench never races the pool's clock or its divided AXI
  // clock, whose edges fall a delta after clk.
  initial begin
    clk = 1'b0;
    period_ns = 0.9765625;
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 0.9765625;
    forever #(period_ns / 2.0) clk = !clk;
  end

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // RANDOM NUMBERS (own generator, so that every run is reproducible)
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    logic [63:0] value;
    value = random64();
    return int'(value[40:8] % 33'(limit));
  endfunction

  // CHANNEL STATE AS THE BENCH SEES IT
  // A channel is CHANGING while an enable change is on its way to the core, and
  // no word is offered to it then, because its fate is not specified.
  typedef enum logic [1:0] {CH_OFF, CH_ON, CH_CHANGING} channel_mode_t;

  channel_mode_t channel_mode [CHANNELS];
  bit            channel_side [CHANNELS];     // 1 = west
  logic [63:0]   enable_mask;
  logic [63:0]   side_mask;

  // streams of accepted words, the current one and the one retired by a disable
  logic [127:0]  stream       [CHANNELS][$];
  logic [127:0]  retired      [CHANNELS][$];
  bit            stream_side  [CHANNELS];
  bit            retired_side [CHANNELS];
  bit            retired_live [CHANNELS];
  int            stream_next  [CHANNELS];     // next codeword of the stream to begin
  int            retired_next [CHANNELS];

  // the codeword of a channel that is open on the egress side
  bit            open_busy    [CHANNELS];
  bit            open_retired [CHANNELS];
  int            open_index   [CHANNELS];
  int            open_word    [CHANNELS];
  int            open_port    [CHANNELS];
  int            open_errors  [CHANNELS];     // wrong words in the open codeword
  bit            unchecked    [CHANNELS];     // egress of the channel only counted
  logic [31:0]   open_tail    [CHANNELS][LAST_WORD - TAIL_FIRST + 1];

  // COUNTS
  longint        accepted_words;
  int            drops_low;                   // DROP_COUNT lies between these
  int            drops_high;
  bit            drop_clear_pending;
  int            completed_since_reset;
  int            completed_total;
  int            aborts_seen;
  int            stray_aborts;
  int            port_moves;                  // codewords that went on on another port since the core reset
  int            port_words   [PORTS];
  int            port_credits [PORTS];
  int            credit_owed  [PORTS];
  int            credit_mode  [PORTS];        // 0 prompt, 1 withheld, 2 random, 3 after the pattern's delay
  int            credit_due   [PORTS][CREDIT_SLOTS];  // cycle in which a scheduled credit goes back
  bit            credit_in_reset;             // pulse every credit while rst_n is low
  int            words_out    [CHANNELS];     // egress words per channel since the last mark
  int            aborts_of    [CHANNELS];
  int            first_out    [CHANNELS];     // cycle of its first egress word since the mark
  int            last_out     [CHANNELS];     // cycle of its latest egress word since the mark
  int            port_of      [CHANNELS];     // port of the channel's last egress word
  logic [127:0]  opening      [CHANNELS];     // first 128 bits of its latest codeword since the mark
  int            opening_words [CHANNELS];

  // INGRESS TRAFFIC
  int            urgent_plan  [$];            // channels offered first, -1 for an idle cycle
  int            plan         [$];
  int            traffic_mode;                // 0 none, 1 round robin, 2 the workload's pattern
  int            rr_list      [$];
  int            offer_percent;
  bit            in_taken;
  bit            in_planned;                  // the word offered came from urgent_plan
  int            in_waiting;                  // cycles the offered word has waited
  int            watch_channel;               // its accepted words are kept with their cycles
  logic [127:0]  watch_data   [$];
  int unsigned   watch_cycle  [$];
  longint        window_words;
  bit            window_open;                 // first window after the warm-up
  bit            measuring;                   // every measured cycle of a pattern
  longint        measured_payload_bits;       // payload bits of the measured cycles that left on egress
  int            measured_codewords;

  // TIMING EVENTS
  logic [26:0]   event_plan   [$];            // {valid, channel, time}
  bit            event_background;
  int            event_period;
  int            event_list   [$];
  int            event_index;
  int            event_ahead;
  int            now_base;
  int unsigned   now_base_cycle;

  // RESETS
  bit            judging;
  bit            shifting;                    // scan shift under way, outputs not judged
  bit            core_reset_seen;
  int            core_up;                     // rising edges since rst_n rose
  int            core_low;                    // rising edges with rst_n low
  bit            in_ready_risen;
  bit            expect_in_ready;
  bit            expect_quiet;

  // AXI MASTER
  bit            axi_high;                    // modelled divider output
  bit            axi_edge_before;
  bit            sync_request;
  bit            axi_judging;
  int            axi_edges_since_release;
  bit            ready_seen_aw;
  bit            ready_seen_w;
  bit            ready_seen_ar;
  bit            write_outstanding;
  bit            read_outstanding;
  logic [38:0]   axi_outputs_before;
  bit            last_edge_bvalid;
  bit            last_edge_bready;
  logic [1:0]    last_edge_bresp;
  bit            last_edge_rvalid;
  bit            last_edge_rready;
  logic [33:0]   last_edge_r;
  int unsigned   last_b_cycle;
  int unsigned   b_offered_cycle;             // first edge that saw the latest write response
  bit            bvalid_before;
  int            ready_delay;                 // AXI cycles of B and R back-pressure

  // INITIAL VALUES
  // Gate-level runs fill uninitialised bench variables at random, so all of them
  // are set here, before the first clock edge.
  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    axi_clk_sync = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_channel = '0;
    in_data = '0;
    ev_valid = 1'b0;
    ev_channel = '0;
    ev_time = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b0;
    eg_credit = '0;
    enable_mask = '0;
    side_mask = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      channel_mode[c] = CH_OFF;
      channel_side[c] = 1'b0;
      stream_side[c] = 1'b0;
      retired_side[c] = 1'b0;
      retired_live[c] = 1'b0;
      stream_next[c] = 0;
      retired_next[c] = 0;
      open_busy[c] = 1'b0;
      open_retired[c] = 1'b0;
      open_index[c] = 0;
      open_word[c] = 0;
      open_port[c] = 0;
      open_errors[c] = 0;
      unchecked[c] = 1'b0;
      words_out[c] = 0;
      aborts_of[c] = 0;
      first_out[c] = -1;
      last_out[c] = -1;
      port_of[c] = -1;
      opening[c] = '0;
      opening_words[c] = 0;
    end
    accepted_words = 0;
    drops_low = 0;
    drops_high = 0;
    drop_clear_pending = 1'b0;
    completed_since_reset = 0;
    completed_total = 0;
    aborts_seen = 0;
    stray_aborts = 0;
    port_moves = 0;
    for (int k = 0; k < PORTS; k++) begin
      port_words[k] = 0;
      port_credits[k] = 0;
      credit_owed[k] = 0;
      credit_mode[k] = 0;
      for (int i = 0; i < CREDIT_SLOTS; i++)
        credit_due[k][i] = -1;
    end
    credit_in_reset = 1'b0;
    traffic_mode = 0;
    offer_percent = 100;
    in_taken = 1'b0;
    in_planned = 1'b0;
    in_waiting = 0;
    watch_channel = -1;
    window_words = 0;
    window_open = 1'b0;
    measuring = 1'b0;
    measured_payload_bits = 0;
    measured_codewords = 0;
    event_background = 1'b0;
    event_period = 4;
    event_index = 0;
    event_ahead = 2048;
    now_base = 0;
    now_base_cycle = 0;
    judging = 1'b0;
    shifting = 1'b0;
    core_reset_seen = 1'b0;
    core_up = 0;
    core_low = 0;
    in_ready_risen = 1'b0;
    expect_in_ready = 1'b0;
    expect_quiet = 1'b0;
    axi_high = 1'b0;
    axi_edge_before = 1'b0;
    sync_request = 1'b0;
    axi_judging = 1'b0;
    axi_edges_since_release = 0;
    ready_seen_aw = 1'b0;
    ready_seen_w = 1'b0;
    ready_seen_ar = 1'b0;
    write_outstanding = 1'b0;
    read_outstanding = 1'b0;
    axi_outputs_before = '0;
    last_edge_bvalid = 1'b0;
    last_edge_bready = 1'b0;
    last_edge_bresp = '0;
    last_edge_rvalid = 1'b0;
    last_edge_rready = 1'b0;
    last_edge_r = '0;
    last_b_cycle = 0;
    b_offered_cycle = 0;
    bvalid_before = 1'b0;
    ready_delay = 0;
  end

  // STREAM HELPERS
  function automatic void restart_stream(input int c);
    stream[c].delete();
    stream_side[c] = channel_side[c];
    stream_next[c] = 0;
  endfunction

  function automatic void retire_stream(input int c);
    retired[c] = stream[c];
    retired_side[c] = stream_side[c];
    retired_next[c] = stream_next[c];
    retired_live[c] = 1'b1;
    if (open_busy[c] && !open_retired[c])
      open_retired[c] = 1'b1;
    stream[c].delete();
    stream_next[c] = 0;
  endfunction

  function automatic bit stream_bit(input bit from_retired, input int c, input longint position);
    int word;
    word = int'(position / 128);
    if (from_retired)
      return retired[c][word][127 - int'(position % 128)];
    return stream[c][word][127 - int'(position % 128)];
  endfunction

  function automatic longint stream_bits(input bit from_retired, input int c);
    if (from_retired)
      return longint'(retired[c].size()) * 128;
    return longint'(stream[c].size()) * 128;
  endfunction

  // EGRESS CHECKER
  function automatic void egress_word(input int port, input logic [31:0] data, input int c,
                                      input bit first, input bit last);
    bit          gen_retired;
    bit          side;
    longint      base;
    logic [31:0] expected;
    bit          payload [PAYLOAD_BITS];
    bit          coded [CODED_BITS];

    words_out[c] = words_out[c] + 1;
    if (first_out[c] < 0)
      first_out[c] = int'(cycle);
    last_out[c] = int'(cycle);
    port_of[c] = port;
    if (first && !last) begin
      opening[c] = {data, 96'h0};
      opening_words[c] = 1;
    end else if (!first && opening_words[c] > 0 && opening_words[c] < 4) begin
      opening[c][127 - 32 * opening_words[c] -: 32] = data;
      opening_words[c] = opening_words[c] + 1;
    end
    if (unchecked[c])
      return;

    // abort word
    if (first && last) begin
      aborts_seen = aborts_seen + 1;
      aborts_of[c] = aborts_of[c] + 1;
      if (data != 32'h0)
        fail($sformatf("abort word of channel %0d on port %0d carries data %h", c, port, data));
      if (open_busy[c]) begin
        if (open_errors[c] > 1)
          fail($sformatf("channel %0d codeword %0d: %0d words wrong before its abort", c, open_index[c],
                         open_errors[c]));
        side = open_retired[c] ? retired_side[c] : stream_side[c];
        if (side != (port >= 4))
          fail($sformatf("abort word of channel %0d on port %0d of the wrong side", c, port));
        if (!open_retired[c])
          fail($sformatf("abort word for enabled channel %0d on port %0d", c, port));
        open_busy[c] = 1'b0;
        if (open_retired[c])
          retired_next[c] = retired_next[c] + 1;
      end else if (retired_live[c] || channel_mode[c] != CH_ON) begin
        stray_aborts = stray_aborts + 1;
        if (retired_side[c] != (port >= 4))
          fail($sformatf("abort word of channel %0d on port %0d of the wrong side", c, port));
      end else begin
        fail($sformatf("abort word for channel %0d on port %0d with no codeword open", c, port));
      end
      return;
    end

    // first word of a codeword
    if (first) begin
      if (open_busy[c]) begin
        fail($sformatf("channel %0d begins a codeword on port %0d while one is open on port %0d (word %0d)",
                       c, port, open_port[c], open_word[c]));
        open_busy[c] = 1'b0;
      end
      gen_retired = retired_live[c];
      open_errors[c] = 0;
      open_busy[c] = 1'b1;
      open_retired[c] = gen_retired;
      open_index[c] = gen_retired ? retired_next[c] : stream_next[c];
      open_word[c] = 0;
      open_port[c] = port;
    end else begin
      if (!open_busy[c]) begin
        fail($sformatf("word of channel %0d on port %0d with no codeword open", c, port));
        return;
      end
      if (port != open_port[c]) begin
        port_moves = port_moves + 1;
        open_port[c] = port;
      end
      if (open_word[c] == 0)
        fail($sformatf("channel %0d: first word without first flag on port %0d", c, port));
    end

    gen_retired = open_retired[c];
    side = gen_retired ? retired_side[c] : stream_side[c];
    if (side != (port >= 4))
      fail($sformatf("channel %0d (side %0d) sent on port %0d", c, side, port));

    if (last && open_word[c] != LAST_WORD)
      fail($sformatf("channel %0d: last flag on word %0d", c, open_word[c]));
    if (!last && open_word[c] == LAST_WORD)
      fail($sformatf("channel %0d: word %0d without last flag", c, LAST_WORD));
    if (first && open_word[c] != 0)
      fail($sformatf("channel %0d: first flag on word %0d", c, open_word[c]));

    // expected data
    base = longint'(open_index[c]) * PAYLOAD_BITS;
    if (open_word[c] < TAIL_FIRST) begin
      if (stream_bits(gen_retired, c) < base + 32 * open_word[c] + 32) begin
        if (open_errors[c] == 0)
          fail($sformatf("channel %0d: egress word %0d of codeword %0d before its payload was accepted",
                         c, open_word[c], open_index[c]));
        open_errors[c] = open_errors[c] + 1;
        expected = data;
      end else begin
        for (int b = 0; b < 32; b++)
          expected[31 - b] = stream_bit(gen_retired, c, base + 32 * open_word[c] + b);
      end
    end else begin
      if (open_word[c] == TAIL_FIRST) begin
        if (stream_bits(gen_retired, c) < base + PAYLOAD_BITS) begin
          if (open_errors[c] == 0)
            fail($sformatf("channel %0d: parity of codeword %0d before its payload was accepted",
                           c, open_index[c]));
          open_errors[c] = open_errors[c] + 1;
          for (int i = 0; i <= LAST_WORD - TAIL_FIRST; i++)
            open_tail[c][i] = 'x;
        end else begin
          for (int i = 0; i < PAYLOAD_BITS; i++)
            payload[i] = stream_bit(gen_retired, c, base + i);
          encode(payload, coded);
          for (int i = 0; i <= LAST_WORD - TAIL_FIRST; i++)
            open_tail[c][i] = coded_word(coded, TAIL_FIRST + i);
        end
      end
      expected = open_tail[c][open_word[c] - TAIL_FIRST];
    end
    if (measuring && open_word[c] < TAIL_FIRST)
      measured_payload_bits = measured_payload_bits + 32;
    else if (measuring && open_word[c] == TAIL_FIRST)
      measured_payload_bits = measured_payload_bits + PAYLOAD_BITS - 32 * TAIL_FIRST;
    if (data !== expected) begin
      if (open_errors[c] == 0)
        fail($sformatf("channel %0d codeword %0d word %0d on port %0d: got %h, expected %h",
                       c, open_index[c], open_word[c], port, data, expected));
      open_errors[c] = open_errors[c] + 1;
    end

    // close or advance
    if (open_word[c] >= LAST_WORD || last) begin
      if (open_errors[c] > 1)
        fail($sformatf("channel %0d codeword %0d: %0d words wrong in all", c, open_index[c], open_errors[c]));
      open_busy[c] = 1'b0;
      if (gen_retired)
        retired_next[c] = retired_next[c] + 1;
      else
        stream_next[c] = stream_next[c] + 1;
      completed_since_reset = completed_since_reset + 1;
      completed_total = completed_total + 1;
      if (measuring)
        measured_codewords = measured_codewords + 1;
    end else begin
      open_word[c] = open_word[c] + 1;
    end
  endfunction

  // A core reset loses every stream, and the mappers drop what they hold.
  function automatic void core_reset_streams();
    for (int c = 0; c < CHANNELS; c++) begin
      stream[c].delete();
      retired[c].delete();
      retired_live[c] = 1'b0;
      stream_next[c] = 0;
      retired_next[c] = 0;
      stream_side[c] = channel_side[c];
      open_busy[c] = 1'b0;
    end
    drops_low = 0;
    drops_high = 0;
    completed_since_reset = 0;
    port_moves = 0;                           // MIGRATE_COUNT restarts with the core
    for (int k = 0; k < PORTS; k++) begin
      port_words[k] = 0;
      port_credits[k] = 0;
      credit_owed[k] = 0;
    end
  endfunction

  // RISING EDGE: SAMPLE AND CHECK
  logic [38:0] axi_outputs;
  bit          channel_seen [CHANNELS];
  bit          edge_now;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    edge_now = !axi_high;

    // core reset
    if (!rst_n) begin
      if (core_low == 0)
        core_reset_streams();
      core_low = core_low + 1;
      core_up = 0;
      in_ready_risen = 1'b0;
      if (core_low >= 3)
        core_reset_seen = 1'b1;
      for (int k = 0; k < PORTS; k++) begin
        port_words[k] = 0;
        port_credits[k] = 0;
        credit_owed[k] = 0;
      end
    end else begin
      core_low = 0;
      core_up = core_up + 1;
    end
    judging = core_reset_seen && !shifting;

    // ingress
    in_taken = 1'b0;
    if (judging) begin
      if (!rst_n && in_ready)
        fail("in_ready high while rst_n is low");
      if (rst_n && core_up <= 64 && in_ready)
        fail($sformatf("in_ready high %0d cycles after rst_n rose, before the channel table can be written",
                       core_up));
      if (rst_n && in_ready)
        in_ready_risen = 1'b1;
      if (rst_n && core_up == 82 && !in_ready_risen)
        fail("in_ready not up 80 cycles after rst_n rose");
      if (rst_n && core_up > 81 && expect_in_ready && !in_ready)
        fail("in_ready low while every word should be taken");
    end
    if (in_valid && !in_ready && rst_n && in_ready_risen) begin
      in_waiting = in_waiting + 1;
      if (in_waiting == 1000)
        $display("note cycle %0d: a word for channel %0d has waited 1000 cycles", cycle, in_channel);
    end else begin
      in_waiting = 0;
    end
    if (in_valid && in_ready && rst_n) begin
      in_taken = 1'b1;
      accepted_words = accepted_words + 1;
      if (window_open)
        window_words = window_words + 1;
      if (int'(in_channel) == watch_channel) begin
        watch_data.push_back(in_data);
        watch_cycle.push_back(cycle);
      end
      case (channel_mode[in_channel])
        CH_ON: stream[in_channel].push_back(in_data);
        CH_OFF: begin
          drops_high = drops_high + 1;
          if (!drop_clear_pending)
            drops_low = drops_low + 1;
        end
        default: begin
          // Taken while a disable was on its way: either dropped, or staged in
          // the stream that the disable retires.
          drops_high = drops_high + 1;
          if (retired_live[in_channel])
            retired[in_channel].push_back(in_data);
        end
      endcase
    end

    // egress
    for (int c = 0; c < CHANNELS; c++)
      channel_seen[c] = 1'b0;
    for (int k = 0; k < PORTS; k++) begin
      if (judging && rst_n && eg_credit[k])
        port_credits[k] = port_credits[k] + 1;
      if (eg_valid[k] && judging) begin
        if (!rst_n) begin
          if (core_low > 8)
            fail($sformatf("egress port %0d valid while rst_n is low", k));
        end else begin
          port_words[k] = port_words[k] + 1;
          credit_owed[k] = credit_owed[k] + 1;
          if (credit_mode[k] == 3)
            credit_schedule(k);
          if (port_words[k] > MAPPER_CREDITS + port_credits[k] - (eg_credit[k] ? 1 : 0))
            fail($sformatf("egress port %0d sent word %0d with only %0d credits returned",
                           k, port_words[k], port_credits[k]));
          if (expect_quiet)
            fail($sformatf("egress word on port %0d while the pool should be idle", k));
          if (channel_seen[eg_channel[k]])
            fail($sformatf("channel %0d on two ports in one cycle", eg_channel[k]));
          channel_seen[eg_channel[k]] = 1'b1;
          egress_word(k, eg_data[k], int'(eg_channel[k]), eg_first[k], eg_last[k]);
        end
      end
    end

    // AXI outputs change only after an AXI clock edge
    axi_outputs = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                   s_axi_bvalid ? s_axi_bresp : 2'b00, s_axi_rvalid,
                   s_axi_rvalid ? {s_axi_rresp, s_axi_rdata} : 34'h0};
    if (!axi_rst_n) begin
      axi_edges_since_release = 0;
      if (axi_judging && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
        fail("AXI ready or valid high while axi_rst_n is low");
    end else begin
      if (axi_judging && axi_outputs != axi_outputs_before && !axi_edge_before)
        fail("AXI outputs changed away from an edge of the divided clock");
      if (axi_judging && edge_now) begin
        axi_edges_since_release = axi_edges_since_release + 1;
        if (s_axi_awready)
          ready_seen_aw = 1'b1;
        if (s_axi_wready)
          ready_seen_w = 1'b1;
        if (s_axi_arready)
          ready_seen_ar = 1'b1;
        if (axi_edges_since_release == 6 && !(ready_seen_aw && ready_seen_w && ready_seen_ar))
          fail("AXI ready outputs not up 4 AXI cycles after axi_rst_n rose");
        if (last_edge_bvalid && !last_edge_bready && !(s_axi_bvalid && s_axi_bresp == last_edge_bresp))
          fail("write response dropped or changed before it was taken");
        if (last_edge_rvalid && !last_edge_rready && !(s_axi_rvalid && {s_axi_rresp, s_axi_rdata} == last_edge_r))
          fail("read data dropped or changed before it was taken");
        if (s_axi_bvalid && !write_outstanding)
          fail("write response with no write outstanding");
        if (s_axi_rvalid && !read_outstanding)
          fail("read data with no read outstanding");
        last_edge_bvalid = s_axi_bvalid;
        last_edge_bready = s_axi_bready;
        last_edge_bresp = s_axi_bresp;
        last_edge_rvalid = s_axi_rvalid;
        last_edge_rready = s_axi_rready;
        last_edge_r = {s_axi_rresp, s_axi_rdata};
      end
    end
    axi_outputs_before = axi_outputs;
    if (s_axi_bvalid && !bvalid_before)
      b_offered_cycle = cycle;
    bvalid_before = s_axi_bvalid;
    axi_edge_before = edge_now;
    axi_high <= axi_clk_sync || !axi_high;

    if (cycle > watchdog_cycles && watchdog_cycles != 0) begin
      $display("ERROR cycle %0d: watchdog", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // FALLING EDGE: DRIVE
  function automatic int pick_channel();
    int c;
    if (urgent_plan.size() > 0) begin
      c = urgent_plan[0];
      if (c < 0) begin
        void'(urgent_plan.pop_front());
        return -1;
      end
      if (channel_mode[c] == CH_CHANGING)
        return -1;
      void'(urgent_plan.pop_front());
      return c;
    end
    if (traffic_mode == 0)
      return -1;
    if (traffic_mode == 2)
      return workload_channel();
    if (random_below(100) >= offer_percent)
      return -1;
    for (int tries = 0; tries < 256; tries++) begin
      if (plan.size() == 0)
        foreach (rr_list[i])
          plan.push_back(rr_list[i]);
      c = plan.pop_front();
      if (channel_mode[c] != CH_CHANGING)
        return c;
    end
    return -1;
  endfunction

  always @(negedge clk) begin
    int c;

    // ingress
    if (in_valid && in_taken)
      in_valid = 1'b0;
    in_taken = 1'b0;
    if (!in_valid) begin
      in_planned = urgent_plan.size() > 0;
      c = pick_channel();
      if (c >= 0) begin
        in_valid = 1'b1;
        in_channel = 6'(c);
        in_data = {random64(), random64()};
      end
    end

    // timing events
    ev_valid = 1'b0;
    if (event_plan.size() > 0) begin
      {ev_valid, ev_channel, ev_time} = event_plan.pop_front();
    end else if (event_background && event_list.size() > 0 && (cycle % event_period) == 0) begin
      c = event_list[event_index % event_list.size()];
      event_index = event_index + 1;
      ev_valid = 1'b1;
      ev_channel = 6'(c);
      ev_time = 20'(now_estimate() + event_ahead + 16 * c);
    end

    // credits
    for (int k = 0; k < PORTS; k++) begin
      eg_credit[k] = !rst_n && credit_in_reset;
      if (rst_n && credit_owed[k] > 0) begin
        if (credit_mode[k] == 0 || (credit_mode[k] == 2 && random_below(4) == 0)
            || (credit_mode[k] == 3 && credit_due[k][cycle % CREDIT_SLOTS] == int'(cycle))) begin
          eg_credit[k] = 1'b1;
          credit_owed[k] = credit_owed[k] - 1;
        end
      end
    end

    // clock phase
    axi_clk_sync = sync_request;
    sync_request = 1'b0;
  end

  function automatic int now_estimate();
    return (now_base + int'((cycle - now_base_cycle) / 5)) & 20'hFFFFF;
  endfunction

  // CYCLE HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_axi_edge();
    @(posedge clk);
    while (axi_high)
      @(posedge clk);
  endtask

  // AXI MASTER
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit address_done;
    bit data_done;
    int waited;
    @(negedge clk);
    write_outstanding = 1'b1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_bready = (ready_delay == 0);
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    response = 2'bxx;
    while (!(address_done && data_done)) begin
      wait_axi_edge();
      if (s_axi_awvalid && s_axi_awready)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready)
        data_done = 1'b1;
      @(negedge clk);
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
      waited = waited + 1;
      if (waited > 64) begin
        fail($sformatf("AXI write to %h not taken", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        write_outstanding = 1'b0;
        return;
      end
    end
    waited = 0;
    forever begin
      wait_axi_edge();
      if (s_axi_bvalid && s_axi_bready) begin
        response = s_axi_bresp;
        last_b_cycle = cycle;
        break;
      end
      @(negedge clk);
      waited = waited + 1;
      if (waited >= ready_delay)
        s_axi_bready = 1'b1;
      if (waited > 64) begin
        fail($sformatf("AXI write to %h got no response", address));
        break;
      end
    end
    @(negedge clk);
    s_axi_bready = 1'b0;
    write_outstanding = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_done;
    int waited;
    @(negedge clk);
    read_outstanding = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = (ready_delay == 0);
    address_done = 1'b0;
    waited = 0;
    data = 'x;
    response = 2'bxx;
    while (!address_done) begin
      wait_axi_edge();
      if (s_axi_arready)
        address_done = 1'b1;
      @(negedge clk);
      if (address_done)
        s_axi_arvalid = 1'b0;
      waited = waited + 1;
      if (waited > 64) begin
        fail($sformatf("AXI read of %h not taken", address));
        s_axi_arvalid = 1'b0;
        read_outstanding = 1'b0;
        return;
      end
    end
    waited = 0;
    forever begin
      wait_axi_edge();
      if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        break;
      end
      @(negedge clk);
      waited = waited + 1;
      if (waited >= ready_delay)
        s_axi_rready = 1'b1;
      if (waited > 64) begin
        fail($sformatf("AXI read of %h got no data", address));
        break;
      end
    end
    @(negedge clk);
    s_axi_rready = 1'b0;
    read_outstanding = 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response !== OKAY)
      fail($sformatf("write of %h to %h answered %b", data, address, response));
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY)
      fail($sformatf("read of %h answered %b", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_ok(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_ok(ADDR_STATUS, status);
    if ((status & 32'hFF00_00FE) != 0)
      fail($sformatf("STATUS reads %h with undefined bits set", status));
  endtask

  // ENABLE AND SIDE
  task automatic set_sides(input logic [63:0] mask);
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c] != side_mask[c] && channel_mode[c] != CH_OFF)
        fail($sformatf("bench: side of channel %0d changed while enabled", c));
    write_ok(ADDR_SIDE_LO, mask[31:0]);
    write_ok(ADDR_SIDE_HI, mask[63:32]);
    side_mask = mask;
    for (int c = 0; c < CHANNELS; c++)
      channel_side[c] = mask[c];
  endtask

  // An enable change reaches the core some cycles after the write response;
  // the channels it changes get no words until then.
  task automatic set_enables(input logic [63:0] mask);
    logic [63:0] changed;
    changed = mask ^ enable_mask;
    for (int c = 0; c < CHANNELS; c++) begin
      if (changed[c]) begin
        if (!mask[c]) begin
          retire_stream(c);
        end else begin
          while (in_valid && in_channel == 6'(c))
            @(negedge clk);
          if (retired_live[c] && open_busy[c])
            fail($sformatf("channel %0d enabled again before its old codeword was closed", c));
          retired_live[c] = 1'b0;
        end
        channel_mode[c] = CH_CHANGING;
      end
    end
    if (changed[31:0] != 0)
      write_ok(ADDR_ENABLE_LO, mask[31:0]);
    if (changed[63:32] != 0)
      write_ok(ADDR_ENABLE_HI, mask[63:32]);
    wait_cycles(8);
    for (int c = 0; c < CHANNELS; c++) begin
      if (changed[c]) begin
        if (mask[c]) begin
          restart_stream(c);
          channel_mode[c] = CH_ON;
        end else begin
          channel_mode[c] = CH_OFF;
        end
      end
    end
    enable_mask = mask;
  endtask

  task automatic clear_drops();
    drop_clear_pending = 1'b1;
    drops_low = 0;
    drops_high = 0;
    write_ok(ADDR_DROP, 32'h0);
    wait_cycles(8);
    drop_clear_pending = 1'b0;
  endtask

  // Drops may go on during the read, so the range runs from the count at its
  // start to the count at its end.
  task automatic check_drops(input string what);
    logic [31:0] count;
    int          low;
    low = drops_low;
    read_ok(ADDR_DROP, count);
    if (int'(count) < low || int'(count) > drops_high)
      fail($sformatf("%s: DROP_COUNT %0d, expected %0d to %0d", what, count, low, drops_high));
    else
      $display("%s: DROP_COUNT %0d (expected %0d to %0d)", what, count, low, drops_high);
  endtask

  task automatic set_offset(input int c, input int value);
    write_ok(ADDR_OFFSET + 12'(4 * c), 32'(value));
  endtask

  task automatic read_now(output int value);
    logic [31:0] data;
    read_ok(ADDR_NOW, data);
    value = int'(data[19:0]);
    now_base = value;
    now_base_cycle = cycle;
  endtask

  task automatic send_event(input int c, input int time_value);
    event_plan.push_back({1'b1, 6'(c), 20'(time_value)});
  endtask

  // RESETS
  task automatic axi_align();
    @(negedge clk);
    sync_request = 1'b1;
    repeat (3) @(negedge clk);
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    sync_request = 1'b1;
    repeat (3) @(negedge clk);
    axi_judging = 1'b1;
    axi_edges_since_release = 0;
    ready_seen_aw = 1'b0;
    ready_seen_w = 1'b0;
    ready_seen_ar = 1'b0;
    wait_in_ready();
    expect_register(ADDR_ID, 32'h4357_4131, "identifier");
  endtask

  task automatic wait_in_ready();
    int waited;
    waited = 0;
    while (!in_ready_risen && waited < 200) begin
      @(negedge clk);
      waited = waited + 1;
    end
  endtask

  // Drain: credits flow until no port has sent for a while.
  task automatic drain(input int quiet_cycles, input int limit);
    int quiet;
    int waited;
    for (int k = 0; k < PORTS; k++)
      credit_mode[k] = 0;
    quiet = 0;
    waited = 0;
    while (quiet < quiet_cycles && waited < limit) begin
      @(negedge clk);
      waited = waited + 1;
      if (eg_valid != 0)
        quiet = 0;
      else
        quiet = quiet + 1;
    end
    if (quiet < quiet_cycles)
      fail("egress did not settle");
  endtask

  task automatic wait_retired_closed(input int limit);
    int waited;
    bit busy;
    waited = 0;
    do begin
      busy = 1'b0;
      for (int c = 0; c < CHANNELS; c++)
        if (open_busy[c] && open_retired[c])
          busy = 1'b1;
      if (busy)
        @(negedge clk);
      waited = waited + 1;
    end while (busy && waited < limit);
    for (int c = 0; c < CHANNELS; c++)
      if (open_busy[c] && open_retired[c])
        fail($sformatf("codeword %0d of disabled channel %0d left open at word %0d",
                       open_index[c], c, open_word[c]));
  endtask

  task automatic mark_egress();
    for (int c = 0; c < CHANNELS; c++) begin
      words_out[c] = 0;
      first_out[c] = -1;
      last_out[c] = -1;
      opening_words[c] = 0;
    end
  endtask

  // Closing checks on the counters, with egress drained.
  task automatic check_counters(input string what);
    logic [31:0] value;
    read_ok(ADDR_CODEWORDS, value);
    if (int'(value) != completed_since_reset)
      fail($sformatf("%s: CODEWORD_COUNT %0d, %0d codewords completed at egress", what, value,
                     completed_since_reset));
    read_ok(ADDR_MIGRATES, value);
    if (int'(value) < port_moves)
      fail($sformatf("%s: MIGRATE_COUNT %0d, but %0d codewords changed port", what, value, port_moves));
    check_drops(what);
    for (int c = 0; c < CHANNELS; c++)
      if (channel_mode[c] == CH_OFF && open_busy[c])
        fail($sformatf("%s: disabled channel %0d has codeword %0d open", what, c, open_index[c]));
  endtask

  task automatic offer_words(input int c, input int count);
    for (int i = 0; i < count; i++)
      urgent_plan.push_back(c);
  endtask

  task automatic wait_plan_empty(input int limit);
    int waited;
    waited = 0;
    while ((urgent_plan.size() > 0 || (in_valid && in_planned)) && waited < limit) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (waited >= limit)
      fail("ingress did not take the planned words");
  endtask

  // TESTS
  task automatic channel_list(output int list [$], input int first, input int last, input int step);
    list.delete();
    for (int c = first; c <= last; c += step)
      list.push_back(c);
  endtask

  task automatic expect_served(input int c, input int words, input string what);
    if (words_out[c] != words)
      fail($sformatf("%s: channel %0d sent %0d egress words, expected %0d", what, c, words_out[c], words));
  endtask

  // Polls STATUS until the running bits of the slices under the mask read value.
  task automatic wait_slices(input logic [7:0] mask, input logic [7:0] value, input string what);
    logic [31:0] status;
    int          reads;
    reads = 0;
    do begin
      read_status(status);
      reads = reads + 1;
    end while ((status[15:8] & mask) != value && reads < 60);
    if ((status[15:8] & mask) != value)
      fail($sformatf("%s: slices running %b, waited for %b under %b", what, status[15:8], value, mask));
  endtask

  // With the egress drained and nothing staged, every slice clock stops.
  task automatic expect_clocks_stop(input string what);
    logic [31:0] status;
    int          reads;
    reads = 0;
    do begin
      read_status(status);
      reads = reads + 1;
    end while (status[23:8] != 0 && reads < 60);
    if (status[23:8] != 0)
      fail($sformatf("%s: STATUS %h with the pool drained, slice clocks still on", what, status));
    else
      expect_gates_closed(what);
  endtask

  // Chain k runs through slice k alone, so while the root gate of slice k is
  // closed no flop of the chain moves and scan_out[k] holds, whatever scan_in
  // does. This is the one place where a closed gate shows at the ports.
  task automatic expect_gates_closed(input string what);
    logic [31:0] status;
    logic [7:0]  held;
    logic [7:0]  moved;
    @(negedge clk);
    held = scan_out[7:0];
    moved = '0;
    for (int i = 0; i < 40; i++) begin
      scan_in = 10'(random64());
      @(negedge clk);
      moved = moved | (scan_out[7:0] ^ held);
    end
    scan_in = '0;
    read_status(status);
    if (status[23:16] != 0)
      fail($sformatf("%s: slice clocks %b enabled again in an idle pool", what, status[23:16]));
    else if (moved != 0)
      fail($sformatf("%s: scan_out %b moved with test_mode low and the slice clocks stopped", what, moved));
  endtask

  // The first egress words since the mark come in the order given. Four
  // cycles are allowed for two slices that take their channels together.
  task automatic check_rank_order(input int ranked [], input int count, input string what);
    int    waited;
    bit    all_out;
    string order;
    waited = 0;
    do begin
      @(negedge clk);
      waited = waited + 1;
      all_out = 1'b1;
      for (int r = 0; r < count; r++)
        if (first_out[ranked[r]] < 0)
          all_out = 1'b0;
    end while (!all_out && waited < 4000);
    order = "";
    for (int r = 0; r < count; r++)
      order = {order, $sformatf(" %0d@%0d", ranked[r], first_out[ranked[r]])};
    $display("%s: first egress word by rank:%s", what, order);
    for (int r = 0; r < count; r++) begin
      if (first_out[ranked[r]] < 0)
        fail($sformatf("%s: channel %0d of rank %0d never served", what, ranked[r], r + 1));
      for (int later = r + 1; later < count; later++)
        if (first_out[ranked[later]] >= 0 && first_out[ranked[r]] > first_out[ranked[later]] + 4)
          fail($sformatf("%s: channel %0d (rank %0d) served after channel %0d (rank %0d)",
                         what, ranked[r], r + 1, ranked[later], later + 1));
    end
  endtask

  // VISIT COST
  // A visit costs the slice cycles with the slice clock enabled that fold no
  // payload bit, less 75 a codeword for its BCH parity and read-out, divided
  // by the visits ended (parks and codewords done).
  localparam int CODEWORD_TAIL_CYCLES = 75;   // codeword period of 668 less 593 payload chunks
  localparam int FOLD_BITS            = 24;

  int slice_samples;                          // STATUS reads, times 8 slices
  int slice_clocked;                          // slice clock enables seen in them

  task automatic read_visits(output int count);
    logic [31:0] parks;
    logic [31:0] codewords;
    read_ok(ADDR_PARKS, parks);
    read_ok(ADDR_CODEWORDS, codewords);
    count = int'(parks) + int'(codewords);
  endtask

  // Reads STATUS back to back for the clock enables until the cycle given,
  // then waits for it exactly.
  task automatic sample_slices(input int unsigned end_cycle);
    logic [31:0] status;
    while (cycle + 16 < end_cycle) begin
      read_status(status);
      for (int k = 0; k < PORTS; k++) begin
        slice_samples = slice_samples + 1;
        if (status[16 + k])
          slice_clocked = slice_clocked + 1;
      end
    end
    while (cycle < end_cycle)
      @(negedge clk);
  endtask

  function automatic real visit_cost(input string what, input int cycles, input int clocked, input int samples,
                                     input longint payload_bits, input int codewords, input int visits);
    real clocked_cycles;
    real cost;
    clocked_cycles = real'(PORTS) * real'(cycles) * real'(clocked) / real'(samples);
    cost = (clocked_cycles - real'(payload_bits) / real'(FOLD_BITS) - real'(CODEWORD_TAIL_CYCLES * codewords))
           / real'(visits);
    $display("workload, %s: slice clocks on %0.1f%% of %0d samples, %0d payload bits out, %0d codewords, %0d visits, %0.2f words and %0.2f cycles a visit",
             what, 100.0 * real'(clocked) / real'(samples), samples, payload_bits, codewords, visits,
             real'(payload_bits) / 128.0 / real'(visits), cost);
    return cost;
  endfunction

  // TRAFFIC RULE
  // At most 5 words in a row for one channel, and in any 1,000 cycles at most
  // 500 words for each side and 32 for each channel. The workload's generator
  // skips a channel that a word would take past a bound, and every word
  // accepted while the rule is on is checked against them. A word judged when
  // it is offered keeps the rule however long it waits, because only older
  // words leave the count meanwhile.
  localparam int RULE_CYCLES        = 1000;
  localparam int RULE_RUN_WORDS     = 5;
  localparam int RULE_SIDE_WORDS    = 500;
  localparam int RULE_CHANNEL_WORDS = 32;

  bit rule_on;
  int rule_cycle      [$];                    // words accepted in the last 1,000 cycles
  int rule_channel    [$];
  int rule_words      [CHANNELS];
  int rule_side_words [2];
  int rule_last;                              // channel of the latest word
  int rule_run;                               // its words in a row

  function automatic void rule_clear();
    rule_cycle.delete();
    rule_channel.delete();
    for (int c = 0; c < CHANNELS; c++)
      rule_words[c] = 0;
    rule_side_words[0] = 0;
    rule_side_words[1] = 0;
    rule_last = -1;
    rule_run = 0;
  endfunction

  function automatic void rule_forget(input int now);
    int c;
    while (rule_cycle.size() > 0 && rule_cycle[0] + RULE_CYCLES <= now) begin
      void'(rule_cycle.pop_front());
      c = rule_channel.pop_front();
      rule_words[c] = rule_words[c] - 1;
      rule_side_words[channel_side[c]] = rule_side_words[channel_side[c]] - 1;
    end
  endfunction

  function automatic bit rule_allows(input int c);
    rule_forget(int'(cycle));
    return (c != rule_last || rule_run < RULE_RUN_WORDS) && rule_words[c] < RULE_CHANNEL_WORDS
           && rule_side_words[channel_side[c]] < RULE_SIDE_WORDS;
  endfunction

  function automatic void rule_accept(input int c);
    rule_forget(int'(cycle));
    rule_cycle.push_back(int'(cycle));
    rule_channel.push_back(c);
    rule_words[c] = rule_words[c] + 1;
    rule_side_words[channel_side[c]] = rule_side_words[channel_side[c]] + 1;
    if (c == rule_last) begin
      rule_run = rule_run + 1;
    end else begin
      rule_last = c;
      rule_run = 1;
    end
    if (rule_run > RULE_RUN_WORDS)
      fail($sformatf("traffic rule: %0d words in a row for channel %0d", rule_run, c));
    if (rule_words[c] > RULE_CHANNEL_WORDS)
      fail($sformatf("traffic rule: %0d words for channel %0d in %0d cycles", rule_words[c], c, RULE_CYCLES));
    if (rule_side_words[channel_side[c]] > RULE_SIDE_WORDS)
      fail($sformatf("traffic rule: %0d words for the %s side in %0d cycles", rule_side_words[channel_side[c]],
                     channel_side[c] ? "west" : "east", RULE_CYCLES));
  endfunction

  // WORKLOAD
  // All 64 channels, 32 a side, under each traffic pattern in turn. Every
  // pattern starts from a reset and warms up, and then runs 20,000 measured
  // cycles under each of its seeds in turn, with the generators reseeded
  // where a seed begins. The rate of a pattern is the lowest over every
  // 12,000-cycle window inside its measured cycles, whatever its start, and
  // the lowest over all patterns is the run's figure.
  localparam int EVENT_PERIOD   = 7;
  localparam int EVENT_AHEAD    = 3000;      // ticks; up to 1,024 is urgent at the reset URGENCY
  localparam int OFFSET_LIMIT   = 4095;

  typedef struct {
    string name;
    bit    random_order;                      // else each channel in turn
    bit    alternate;                         // a random run goes to the side that the last did not
    int    shortest;                          // run length in words
    int    longest;
    bit    events;
    int    nearest;                           // event time ahead of NOW, ticks
    int    farthest;
    int    offset_limit;                      // each OFFSET drawn from 0 to this
    int    credit_first;                      // cycles from an egress word to its credit
    int    credit_last;
  } pattern_t;

  pattern_t    pattern;
  bit          pattern_events;
  int          run_channel;
  int          run_left;
  int          skipped;                       // channels passed over for the rule
  int          low_cycles;                    // in_ready low in a row
  int          longest_low;
  int          stalled_cycles;                // a word offered and not taken
  logic [63:0] credit_random;                 // credit delays, apart from the traffic's generator
  bit          taken_at [];                   // a word accepted, for each measured cycle
  int          measured_cycle;

  initial begin
    pattern = '{"none", 1'b0, 1'b0, 1, 1, 1'b0, 0, 0, 0, 1, 1};
    pattern_events = 1'b0;
    run_channel = -1;
    run_left = 0;
    skipped = 0;
    low_cycles = 0;
    longest_low = 0;
    stalled_cycles = 0;
    credit_random = 64'hC2B2_AE3D_27D4_EB4F;
    measured_cycle = 0;
    rule_on = 1'b0;
    rule_clear();
  end

  function automatic void reseed(input int number, input int unsigned seed_value);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'(seed_value), 32'(number)};
    void'(random64());
    credit_random = 64'hC2B2_AE3D_27D4_EB4F ^ {32'(seed_value), 32'(number)};
  endfunction

  function automatic int credit_delay();
    credit_random = credit_random ^ (credit_random << 13);
    credit_random = credit_random ^ (credit_random >> 7);
    credit_random = credit_random ^ (credit_random << 17);
    return pattern.credit_first + int'(credit_random[40:8] % 33'(pattern.credit_last - pattern.credit_first + 1));
  endfunction

  // A port takes back one credit a cycle, so a delay whose cycle is already
  // taken moves to the next free cycle of the pattern's range. One is always
  // free, because a port sends at most one word a cycle.
  function automatic void credit_schedule(input int k);
    int now;
    int due;
    now = int'(cycle);
    due = now + credit_delay();
    for (int tries = 0; tries < CREDIT_SLOTS && credit_due[k][due % CREDIT_SLOTS] > now; tries++)
      due = due < now + pattern.credit_last ? due + 1 : now + pattern.credit_first;
    if (credit_due[k][due % CREDIT_SLOTS] > now)
      fail($sformatf("bench: no free cycle for the credit of port %0d", k));
    credit_due[k][due % CREDIT_SLOTS] = due;
  endfunction

  function automatic string credit_text(input pattern_t shape);
    if (shape.credit_first != shape.credit_last)
      return $sformatf("credits after %0d to %0d cycles", shape.credit_first, shape.credit_last);
    if (shape.credit_first == 1)
      return "credits after 1 cycle";
    return $sformatf("credits after %0d cycles", shape.credit_first);
  endfunction

  function automatic int random_other(input int last);
    int c;
    if (last < 0)
      return random_below(CHANNELS);
    c = random_below(CHANNELS - 1);
    return c >= last ? c + 1 : c;
  endfunction

  function automatic int random_across(input int last);
    int c;
    do
      c = random_below(CHANNELS);
    while (channel_side[c] == channel_side[last]);
    return c;
  endfunction

  // The next word of the pattern, or -1 when the rule allows none. A pattern
  // that alternates sides takes either side once half its tries have
  // failed, since the other side may have reached its bound.
  function automatic int workload_channel();
    int c;
    if (run_left > 0 && rule_allows(run_channel)) begin
      run_left = run_left - 1;
      return run_channel;
    end
    c = run_channel;
    for (int tries = 0; tries < CHANNELS; tries++) begin
      if (pattern.random_order && pattern.alternate && run_channel >= 0 && tries < CHANNELS / 2)
        c = random_across(run_channel);
      else if (pattern.random_order)
        c = random_other(run_channel);
      else
        c = (c + 1) % CHANNELS;
      if (rule_allows(c)) begin
        run_channel = c;
        run_left = pattern.shortest + random_below(pattern.longest - pattern.shortest + 1) - 1;
        return c;
      end
      skipped = skipped + 1;
    end
    run_left = 0;
    return -1;
  endfunction

  // events for random channels, at times in the pattern's range ahead of NOW
  always @(negedge clk)
    if (pattern_events && cycle % EVENT_PERIOD == 0)
      event_plan.push_back({1'b1, 6'(random_below(CHANNELS)),
                            20'(now_estimate() + pattern.nearest + random_below(pattern.farthest - pattern.nearest + 1))});

  always @(posedge clk) begin
    if (rule_on && rst_n && in_valid && in_ready)
      rule_accept(int'(in_channel));
    if (measuring) begin
      if (measured_cycle < taken_at.size())
        taken_at[measured_cycle] = rst_n && in_valid && in_ready;
      measured_cycle = measured_cycle + 1;
      low_cycles = in_ready ? 0 : low_cycles + 1;
      if (low_cycles > longest_low)
        longest_low = low_cycles;
      if (in_valid && !in_ready)
        stalled_cycles = stalled_cycles + 1;
    end
  end

  // The fewest words in any window of the given length inside the measured
  // cycles, and the first window start that gives them. Each seed's own
  // fewest counts only the windows that lie inside its own cycles.
  function automatic void fewest_words(input int window, input int seed_cycles, output int fewest,
                                       output int fewest_start, ref int seed_fewest []);
    int count;
    count = 0;
    for (int i = 0; i < window; i++)
      count = count + int'(taken_at[i]);
    fewest = count;
    fewest_start = 0;
    foreach (seed_fewest[s])
      seed_fewest[s] = window + 1;
    for (int i = 0; i + window <= taken_at.size(); i++) begin
      if (i > 0)
        count = count + int'(taken_at[i + window - 1]) - int'(taken_at[i - 1]);
      if (count < fewest) begin
        fewest = count;
        fewest_start = i;
      end
      if (i % seed_cycles + window <= seed_cycles && count < seed_fewest[i / seed_cycles])
        seed_fewest[i / seed_cycles] = count;
    end
  endfunction

  task automatic test_workload();
    pattern_t    patterns [];
    int          chosen [$];
    real         rate [];                     // lowest window of each pattern
    real         first_rate [];               // its first window after the warm-up
    int          lowest_start [];             // start of the lowest window, in measured cycles
    int unsigned lowest_cycle [];             // the same in cycles of the run
    int          low [];
    int          stalls [];
    int          skips [];
    real         cost [];
    real         words [];
    int          seed_fewest [];
    int          lowest;
    int          visits [2];
    int unsigned start;
    logic [31:0] value;
    int          now;
    int          warm_up;
    int          window;
    int          seed_cycles;
    int          seeds;
    int          count;
    int          fewest;
    int          fewest_start;
    int          p;
    int          first_seed;
    int          last_seed;

    if ($value$plusargs("warm_up=%d", warm_up) == 0)
      warm_up = 4000;
    if ($value$plusargs("window=%d", window) == 0)
      window = 12000;
    if ($value$plusargs("seed_cycles=%d", seed_cycles) == 0)
      seed_cycles = 20000;
    if (seed_cycles < window)
      seed_cycles = window;

    // The power scripts trace the first window alone, so the plain round
    // robin gives the activity for power. The last six patterns add runs
    // that change side every time, deadline offsets, far events and credits
    // held back up to the 20 cycles that the mappers may take.
    patterns = '{
      '{"one word to each channel in turn", 1'b0, 1'b0, 1, 1, 1'b0, 0, 0, 0, 1, 1},
      '{"runs of 5 to each channel in turn", 1'b0, 1'b0, 5, 5, 1'b0, 0, 0, 0, 1, 1},
      '{"runs of 1 to 5 to each channel in turn", 1'b0, 1'b0, 1, 5, 1'b0, 0, 0, 0, 1, 1},
      '{"runs of 5 on random channels", 1'b1, 1'b0, 5, 5, 1'b0, 0, 0, 0, 1, 1},
      '{"runs of 1 to 5 on random channels", 1'b1, 1'b0, 1, 5, 1'b0, 0, 0, 0, 1, 1},
      '{"one word to each channel in turn, with events", 1'b0, 1'b0, 1, 1, 1'b1, 0, EVENT_AHEAD, 0, 1, 1},
      '{"runs of 5 to each channel in turn, with events", 1'b0, 1'b0, 5, 5, 1'b1, 0, EVENT_AHEAD, 0, 1, 1},
      '{"runs of 1 to 5 to each channel in turn, with events", 1'b0, 1'b0, 1, 5, 1'b1, 0, EVENT_AHEAD, 0, 1, 1},
      '{"runs of 5 on random channels, with events", 1'b1, 1'b0, 5, 5, 1'b1, 0, EVENT_AHEAD, 0, 1, 1},
      '{"runs of 1 to 5 on random channels, with events", 1'b1, 1'b0, 1, 5, 1'b1, 0, EVENT_AHEAD, 0, 1, 1},
      '{"runs of 1 to 5 on random channels of alternate sides, with events", 1'b1, 1'b1, 1, 5, 1'b1,
        0, EVENT_AHEAD, 0, 1, 1},
      '{"runs of 1 to 5 on random channels of alternate sides, with events", 1'b1, 1'b1, 1, 5, 1'b1,
        0, EVENT_AHEAD, 0, 1, 4},
      '{"runs of 1 to 5 on random channels of alternate sides, with events and offsets", 1'b1, 1'b1, 1, 5, 1'b1,
        0, EVENT_AHEAD, OFFSET_LIMIT, 10, 20},
      '{"runs of 1 to 5 to each channel in turn, with events and offsets", 1'b0, 1'b0, 1, 5, 1'b1,
        0, EVENT_AHEAD, OFFSET_LIMIT, 10, 20},
      '{"runs of 5 on random channels of alternate sides, with events 5,000 to 9,000 ticks ahead and offsets",
        1'b1, 1'b1, 5, 5, 1'b1, 5000, 9000, OFFSET_LIMIT, 1, 4},
      '{"runs of 1 to 5 on random channels of alternate sides, with events and offsets", 1'b1, 1'b1, 1, 5, 1'b1,
        0, EVENT_AHEAD, OFFSET_LIMIT, 20, 20}
    };

    // Power runs take the first patterns alone, with one seed each, and a
    // single pattern can be run again by its number.
    if ($value$plusargs("patterns=%d", count) == 0 || count <= 0 || count > patterns.size())
      count = patterns.size();
    for (int i = 0; i < count; i++)
      chosen.push_back(i);
    if ($value$plusargs("pattern=%d", p) && p >= 1 && p <= patterns.size())
      chosen = '{p - 1};
    if ($value$plusargs("seeds=%d", seeds) == 0 || seeds <= 0)
      seeds = $test$plusargs("patterns=") ? 1 : 3;
    rate = new[chosen.size()];
    first_rate = new[chosen.size()];
    lowest_start = new[chosen.size()];
    lowest_cycle = new[chosen.size()];
    low = new[chosen.size()];
    stalls = new[chosen.size()];
    skips = new[chosen.size()];
    cost = new[chosen.size()];
    words = new[chosen.size()];
    seed_fewest = new[seeds];
    watchdog_cycles = chosen.size() * (warm_up + seeds * seed_cycles + 10000);
    lowest = 0;

    foreach (chosen[i]) begin
      p = chosen[i];
      pattern = patterns[p];
      if (i > 0)
        restart();
      start_up();
      set_sides(64'hAAAA_AAAA_AAAA_AAAA);
      set_enables('1);
      reseed(p + 1, seed);
      for (int c = 0; c < CHANNELS && pattern.offset_limit > 0; c++)
        set_offset(c, random_below(pattern.offset_limit + 1));
      read_now(now);
      run_channel = -1;
      run_left = 0;
      rule_clear();
      rule_on = 1'b1;
      pattern_events = pattern.events;
      for (int k = 0; k < PORTS; k++)
        credit_mode[k] = 3;
      traffic_mode = 2;
      wait_cycles(warm_up);

      // measured cycles; the visit counters are read just after each of
      // their edges, which can move one visit across an edge
      start = cycle;
      taken_at = new[seeds * seed_cycles];
      measured_cycle = 0;
      slice_samples = 0;
      slice_clocked = 0;
      window_words = 0;
      measured_payload_bits = 0;
      measured_codewords = 0;
      low_cycles = 0;
      longest_low = 0;
      stalled_cycles = 0;
      skipped = 0;
      measuring = 1'b1;
      window_open = 1'b1;
      if (i == 0)
        $display("FIGURE workload_start_ns %0.1f", $realtime);
      read_visits(visits[0]);
      sample_slices(start + window);
      window_open = 1'b0;
      if (i == 0)
        $display("FIGURE workload_end_ns %0.1f", $realtime);
      for (int s = 0; s < seeds; s++) begin
        if (s > 0)
          reseed(p + 1, seed + s);
        sample_slices(start + (s + 1) * seed_cycles);
      end
      measuring = 1'b0;
      read_visits(visits[1]);

      // every window, each start cycle
      fewest_words(window, seed_cycles, fewest, fewest_start, seed_fewest);
      rate[i] = real'(fewest) * 128.0 / real'(window);
      first_rate[i] = real'(window_words) * 128.0 / real'(window);
      lowest_start[i] = fewest_start;
      lowest_cycle[i] = start + fewest_start;
      for (int s = 0; s < seeds; s++)
        $display("workload, pattern %0d, seed %0d: %6.2f bits a cycle in the lowest window inside the seed's own cycles",
                 p + 1, seed + s, real'(seed_fewest[s]) * 128.0 / real'(window));
      low[i] = longest_low;
      stalls[i] = stalled_cycles;
      skips[i] = skipped;
      cost[i] = visit_cost(pattern.name, seeds * seed_cycles, slice_clocked, slice_samples, measured_payload_bits,
                           measured_codewords, visits[1] - visits[0]);
      words[i] = real'(measured_payload_bits) / 128.0 / real'(visits[1] - visits[0]);
      if (rate[i] < rate[lowest])
        lowest = i;

      // stop and check
      traffic_mode = 0;
      pattern_events = 1'b0;
      while (in_valid)
        @(negedge clk);
      rule_on = 1'b0;
      drain(400, 6000);
      check_counters(pattern.name);
      read_ok(ADDR_PARKS, value);
      $display("workload, %s: %0d parks, %0d codewords", pattern.name, value, completed_since_reset);
      if (value == 0)
        fail($sformatf("workload, %s: no park although every channel trickles", pattern.name));
      if (completed_since_reset < 64)
        fail($sformatf("workload, %s: only %0d codewords completed", pattern.name, completed_since_reset));
      for (int c = 0; c < CHANNELS; c++)
        if (stream_next[c] == 0)
          fail($sformatf("workload, %s: channel %0d finished no codeword", pattern.name, c));
      expect_clocks_stop(pattern.name);
    end

    // results
    $display("workload: each pattern measured over %0d cycles after %0d of warm-up (seeds %0d to %0d, %0d cycles each), in %0d windows of %0d cycles",
             seeds * seed_cycles, warm_up, seed, seed + seeds - 1, seed_cycles, seeds * seed_cycles - window + 1,
             window);
    foreach (chosen[i])
      $display("workload: %6.2f bits a cycle from cycle %0d (%6.2f in the first window), in_ready low up to %0d cycles, %0d stalled cycles, %0d channels skipped, %0.2f cycles and %0.2f words a visit, %s, pattern %0d, %s",
               rate[i], lowest_cycle[i], first_rate[i], low[i], stalls[i], skips[i], cost[i], words[i],
               credit_text(patterns[chosen[i]]), chosen[i] + 1, patterns[chosen[i]].name);
    first_seed = seed + lowest_start[lowest] / seed_cycles;
    last_seed = seed + (lowest_start[lowest] + window - 1) / seed_cycles;
    $display("workload: lowest rate under pattern %0d, %s, %s, seed %0d%s, in the window from cycle %0d to %0d",
             chosen[lowest] + 1, patterns[chosen[lowest]].name, credit_text(patterns[chosen[lowest]]), first_seed,
             last_seed == first_seed ? "" : $sformatf(" running into seed %0d", last_seed),
             lowest_cycle[lowest], lowest_cycle[lowest] + window - 1);
    // The 128-bit limit is sign-off's goal on this figure, not a bench failure.
    $display("FIGURE ingress_bits_per_cycle %0.2f", rate[lowest]);
    $display("FIGURE visit_cost_cycles %0.2f", cost[lowest]);
    $display("FIGURE visit_words %0.2f", words[lowest]);
  endtask

  // SCAN SHIFT
  // Random bits are shifted into every chain with test_mode and scan_en high.
  // The length and inversion of a chain are not known here, so after every
  // 64 shifts each delay up to 8,191 cycles is tried in both polarities
  // against the last 64 bits out. A chain passes at the first delay that
  // matches all of them. The spine's two chains hold 6,414 flops each in the
  // tenth pool run, past the 6,144 that the search first allowed.
  localparam int SHIFT_DEPTH    = 8192;
  localparam int SHIFT_EVIDENCE = 64;

  bit shift_in  [10][SHIFT_DEPTH + SHIFT_EVIDENCE];
  bit shift_out [10][SHIFT_DEPTH + SHIFT_EVIDENCE];

  // The delay at which the last 64 bits out of chain k match the bits in, or -1.
  function automatic int shift_match(input int k, input int shifts, output bit inverted);
    bit same;
    bit opposite;
    int t;
    /* verilator unroll_disable */
    for (int d = 0; d <= shifts - SHIFT_EVIDENCE; d++) begin
      same = 1'b1;
      opposite = 1'b1;
      /* verilator unroll_disable */
      for (int i = 1; i <= SHIFT_EVIDENCE && (same || opposite); i++) begin
        t = shifts - i;
        if (shift_out[k][t] != shift_in[k][t - d])
          same = 1'b0;
        if (shift_out[k][t] == shift_in[k][t - d])
          opposite = 1'b0;
      end
      if (same || opposite) begin
        inverted = opposite;
        return d;
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  task automatic test_scan_shift();
    logic [9:0] bits;
    logic [9:0] found;
    int         delay [10];
    bit         polarity [10];
    int         shifts;

    shifting = 1'b1;
    axi_judging = 1'b0;
    traffic_mode = 0;
    event_background = 1'b0;
    @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int k = 0; k < 10; k++) begin
      delay[k] = -1;
      polarity[k] = 1'b0;
    end
    found = '0;
    shifts = 0;
    while (found != '1 && shifts < SHIFT_DEPTH + SHIFT_EVIDENCE) begin
      bits = 10'(random64());
      scan_in = bits;
      @(posedge clk);
      for (int k = 0; k < 10; k++) begin
        shift_in[k][shifts] = bits[k];
        shift_out[k][shifts] = scan_out[k];
      end
      @(negedge clk);
      shifts = shifts + 1;
      if (shifts % SHIFT_EVIDENCE == 0)
        for (int k = 0; k < 10; k++)
          if (!found[k]) begin
            delay[k] = shift_match(k, shifts, polarity[k]);
            found[k] = delay[k] >= 0;
          end
    end
    for (int k = 0; k < 10; k++) begin
      if (!found[k])
        fail($sformatf("scan chain %0d: scan_out follows scan_in at no delay up to %0d cycles", k, SHIFT_DEPTH));
      else if (polarity[k])
        $display("scan chain %0d: %0d cycles from scan_in to scan_out, inverted", k, delay[k]);
      else
        $display("scan chain %0d: %0d cycles from scan_in to scan_out", k, delay[k]);
    end

    // back to functional mode through both resets
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(4);
    shifting = 1'b0;
    start_up();
  endtask

  // IDLE
  // Clocks on, channels enabled, urgent deadlines, no payload.
  task automatic test_idle();
    logic [31:0] status;
    int          now;
    int unsigned start;

    // the idle window, then the scan shift of up to SHIFT_DEPTH + 64 cycles
    watchdog_cycles = 4400 + SHIFT_DEPTH + SHIFT_EVIDENCE + 2000;
    start_up();
    set_sides(64'hAAAA_AAAA_AAAA_AAAA);
    set_enables('1);
    read_now(now);
    channel_list(event_list, 0, 63, 1);
    event_ahead = 50;
    event_period = 4;
    event_background = 1'b1;
    expect_quiet = 1'b1;
    expect_in_ready = 1'b1;
    start = cycle;
    while (cycle - start < 4000) begin
      read_status(status);
      if (status[0] !== 1'b1)
        fail("STATUS core ready low in an idle pool");
      if (status[15:8] != 8'h00)
        fail($sformatf("STATUS shows slices %b running with no payload", status[15:8]));
      if (cycle - start > 300 && status[23:16] != 8'h00)
        fail($sformatf("STATUS shows slice clocks %b on in an idle pool", status[23:16]));
      wait_cycles(40);
    end
    $display("idle: window from %0.1f ns to %0.1f ns", real'(start) * period_ns, $realtime);
    // The idle power run takes its window from these two figures.
    $display("FIGURE idle_start_ns %0.1f", real'(start) * period_ns);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    event_background = 1'b0;
    expect_register(ADDR_PARKS, 32'h0, "idle");
    expect_register(ADDR_CODEWORDS, 32'h0, "idle");
    expect_register(ADDR_MIGRATES, 32'h0, "idle");
    check_drops("idle");
    expect_gates_closed("idle");
    expect_quiet = 1'b0;
    expect_in_ready = 1'b0;
    test_scan_shift();
  endtask

  // CORE RESET
  task automatic test_core_reset();
    int          blockers [4] = '{32, 34, 36, 38};
    int          ranked [4] = '{42, 44, 46, 48};
    localparam int TAKEN   = 42;      // event from the 8th cycle on
    localparam int IGNORED = 48;      // events in the first cycles after the reset
    logic [63:0] mask;
    logic [31:0] status;
    int          now;
    int          held;
    int          moved;
    int          runner;
    int          waited;

    watchdog_cycles = 20000;
    start_up();
    mask = 64'h0001_5455_0000_FFFF;
    set_sides(64'h0000_0000_0000_AAAA);
    set_enables(mask);
    set_offset(3, 20'h00777);
    read_now(now);
    channel_list(event_list, 0, 15, 1);
    event_ahead = 3000;
    event_background = 1'b1;
    channel_list(rr_list, 0, 15, 1);
    traffic_mode = 1;
    wait_cycles(2500);
    if (completed_since_reset == 0 && aborts_seen == 0)
      $display("core_reset: no codeword finished before the reset");

    // Reset in mid-traffic, with AXI accesses during it. The credit pulses
    // while rst_n is low must be lost: after the reset each port may send 16
    // words until the first credit comes back.
    @(negedge clk);
    rst_n = 1'b0;
    event_background = 1'b0;
    traffic_mode = 0;
    credit_in_reset = 1'b1;
    for (int k = 0; k < PORTS; k++)
      credit_mode[k] = 1;
    wait_cycles(4);
    if (!in_valid)
      offer_words(1, 1);
    expect_register(ADDR_DROP, 32'h0, "core reset");
    expect_register(ADDR_CODEWORDS, 32'h0, "core reset");
    expect_register(ADDR_PARKS, 32'h0, "core reset");
    expect_register(ADDR_MIGRATES, 32'h0, "core reset");
    read_status(status);
    if (status[0] !== 1'b0)
      fail("STATUS core ready high during a core reset");
    expect_register(ADDR_ENABLE_LO, mask[31:0], "core reset");
    expect_register(ADDR_ENABLE_HI, mask[63:32], "core reset");
    expect_register(ADDR_SIDE_LO, 32'h0000_AAAA, "core reset");
    expect_register(ADDR_OFFSET + 12, 32'h0000_0777, "core reset");
    write_ok(ADDR_URGENCY, 32'h0004_0000);
    expect_register(ADDR_URGENCY, 32'h0004_0000, "core reset");
    read_now(now);
    credit_in_reset = 1'b0;

    // release, with a word waiting and events in the first cycles
    @(posedge clk);
    for (int i = 0; i < 5; i++)
      event_plan.push_back({1'b1, 6'(IGNORED), 20'(now + 500)});
    for (int i = 0; i < 6; i++)
      event_plan.push_back({1'b0, 6'(0), 20'(0)});
    event_plan.push_back({1'b1, 6'(TAKEN), 20'(now + 1000)});
    @(negedge clk);
    rst_n = 1'b1;
    if (!in_valid)
      fail("bench: no word waiting when the core reset ended");
    wait_in_ready();
    read_status(status);
    if (status[0] !== 1'b1)
      fail("STATUS core ready low after in_ready rose");

    // The east slices stall on their egress with the blockers; then the four
    // ranked channels wait with 12 words each. Only the event from the 8th
    // cycle counts, so the channel of the early events ranks by its number.
    for (int i = 0; i < 16; i++)
      foreach (blockers[b])
        offer_words(blockers[b], 1);
    wait_plan_empty(400);
    wait_slices(8'h0F, 8'h0F, "setup of core_reset");
    mark_egress();
    for (int i = 0; i < 12; i++)
      foreach (ranked[r])
        offer_words(ranked[r], 1);
    wait_plan_empty(400);
    wait_cycles(50);
    read_status(status);
    if (status[11:8] != 4'hF)
      fail($sformatf("setup: east slices %b freed with their egress held", status[11:8]));
    for (int k = 0; k < PORTS; k++)
      credit_mode[k] = 0;
    check_rank_order(ranked, 4, "core_reset");
    wait_cycles(300);

    // a migration after the reset
    held = -1;
    foreach (ranked[r])
      foreach (blockers[b])
        if (held < 0 && port_of[ranked[r]] >= 0 && port_of[ranked[r]] == port_of[blockers[b]]) begin
          held = port_of[ranked[r]];
          moved = ranked[r];
          runner = blockers[b];
        end
    if (held < 0) begin
      fail("setup of core_reset: no east slice holds a blocker and a ranked channel");
    end else begin
      credit_mode[held] = 1;
      offer_words(runner, 16);
      wait_plan_empty(400);
      wait_cycles(300);
      mark_egress();
      offer_words(moved, 12);
      waited = 0;
      while (words_out[moved] == 0 && waited < 3000) begin
        @(negedge clk);
        waited = waited + 1;
      end
      if (words_out[moved] == 0)
        fail($sformatf("core_reset: channel %0d stayed parked behind slice %0d", moved, held));
      else if (port_of[moved] == held)
        fail("bench: the held slice sent a word");
      credit_mode[held] = 0;
      $display("core_reset: channel %0d went on on port %0d after a migration, %0d port changes since the reset",
               moved, port_of[moved], port_moves);
    end

    // traffic again
    traffic_mode = 1;
    wait_cycles(2600);
    traffic_mode = 0;
    drain(400, 6000);
    check_counters("core reset");
    if (completed_since_reset < 16)
      fail($sformatf("only %0d codewords completed after the core reset", completed_since_reset));
    expect_register(ADDR_URGENCY, 32'h0004_0000, "after core reset");

    // A second reset in a quiet pool. The migration above lies before it, and
    // MIGRATE_COUNT and the bench's port changes both start again from 0.
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
    wait_in_ready();
    expect_register(ADDR_MIGRATES, 32'h0, "second core reset");
    expect_register(ADDR_PARKS, 32'h0, "second core reset");
    check_counters("second core reset");
    expect_clocks_stop("core_reset");
  endtask

  // RESETS IN TEST MODE
  // With test_mode high the reset synchronizers pass both pins straight
  // through. in_ready must then rise at least the synchronizer's two stages
  // earlier after rst_n than in functional mode. The AXI ready outputs, whose
  // 4 AXI cycles after axi_rst_n include those two stages, must be up within
  // 2 cycles, since clk also clocks the AXI domain in test mode. test_mode is
  // a static input, so it changes here only while both resets are low.
  task automatic hold_resets();
    @(negedge clk);
    axi_judging = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(8);
  endtask

  // Cycles from a release at this falling edge until in_ready is high and
  // until the three AXI ready outputs are high, -1 where that never happened.
  task automatic time_release(output int core_cycles, output int axi_cycles);
    core_cycles = -1;
    axi_cycles = -1;
    for (int n = 1; n <= 100 && (core_cycles < 0 || axi_cycles < 0); n++) begin
      @(negedge clk);
      if (core_cycles < 0 && in_ready)
        core_cycles = n;
      if (axi_cycles < 0 && s_axi_awready && s_axi_wready && s_axi_arready)
        axi_cycles = n;
    end
  endtask

  // Releases both resets with a word waiting, which must be the one word
  // taken at the first edge with in_ready high.
  task automatic release_resets(input string what, output int core_cycles, output int axi_cycles);
    longint taken;
    if (!in_valid)
      fail($sformatf("bench: no word waiting when the resets ended (%s)", what));
    taken = accepted_words;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    sync_request = !test_mode;
    time_release(core_cycles, axi_cycles);
    @(negedge clk);
    if (accepted_words != taken + 1)
      fail($sformatf("%s: %0d words taken up to the first edge with in_ready high, expected the one waiting",
                     what, accepted_words - taken));
  endtask

  task automatic test_mode_resets();
    int function_core;
    int function_axi;
    int test_core;
    int test_axi;
    int core_cycles;
    int axi_cycles;

    watchdog_cycles = cycle + 10000;

    // functional release for reference
    hold_resets();
    offer_words(9, 1);
    wait_cycles(4);
    release_resets("functional mode", function_core, function_axi);
    if (function_core < 0 || function_axi < 0)
      fail("functional mode: in_ready or the AXI ready outputs not up 100 cycles after the resets rose");

    // test mode, entered with both resets low
    hold_resets();
    test_mode = 1'b1;
    expect_quiet = 1'b1;
    offer_words(9, 1);
    wait_cycles(4);
    release_resets("test mode", test_core, test_axi);
    $display("test_mode: in_ready up %0d cycles and AXI ready %0d cycles after the resets rose (%0d and %0d in functional mode)",
             test_core, test_axi, function_core, function_axi);
    if (test_core < 0 || test_core > function_core - 2)
      fail($sformatf("test mode: in_ready up %0d cycles after rst_n rose, %0d in functional mode, so the core synchronizer was not bypassed",
                     test_core, function_core));
    if (test_axi < 0 || test_axi > 2)
      fail($sformatf("test mode: AXI ready outputs up %0d cycles after axi_rst_n rose, so the AXI synchronizer was not bypassed",
                     test_axi));

    // core reset alone, with words offered
    channel_list(rr_list, 0, 15, 1);
    traffic_mode = 1;
    wait_cycles(100);
    rst_n = 1'b0;
    #(period_ns / 4.0);
    if (in_ready !== 1'b0)
      fail("test mode: in_ready high after rst_n fell");
    if (!(s_axi_awready && s_axi_wready && s_axi_arready))
      fail("test mode: AXI ready outputs fell with a core reset alone");
    wait_cycles(4);
    rst_n = 1'b1;
    time_release(core_cycles, axi_cycles);
    if (core_cycles < 0 || core_cycles > function_core - 2)
      fail($sformatf("test mode: in_ready up %0d cycles after a core reset alone, %0d in functional mode",
                     core_cycles, function_core));

    // AXI reset alone; the ingress goes on taking words
    expect_in_ready = 1'b1;
    wait_cycles(100);
    axi_rst_n = 1'b0;
    #(period_ns / 4.0);
    if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
      fail("test mode: AXI ready or valid high after axi_rst_n fell");
    wait_cycles(4);
    axi_rst_n = 1'b1;
    time_release(core_cycles, axi_cycles);
    if (axi_cycles < 0 || axi_cycles > 2)
      fail($sformatf("test mode: AXI ready outputs up %0d cycles after an AXI reset alone", axi_cycles));
    wait_cycles(20);
    expect_in_ready = 1'b0;
    traffic_mode = 0;
    while (in_valid)
      @(negedge clk);

    // back to functional mode through both resets
    hold_resets();
    test_mode = 1'b0;
    expect_quiet = 1'b0;
    start_up();

    // function after test mode
    set_sides(64'h0000_0000_0000_00AA);
    set_enables(64'h0000_0000_0000_00FF);
    channel_list(rr_list, 0, 7, 1);
    traffic_mode = 1;
    wait_cycles(1000);
    traffic_mode = 0;
    drain(400, 6000);
    check_counters("after test mode");
    if (completed_since_reset < 8)
      fail($sformatf("only %0d codewords completed after test mode", completed_since_reset));
  endtask

  // AXI RESET
  task automatic test_axi_reset();
    logic [63:0] mask;
    int          completed;
    longint      taken;
    logic [31:0] value;
    int          now;

    watchdog_cycles = 20000;
    start_up();
    mask = 64'h0000_0000_0000_FFFF;
    set_sides(64'h0000_0000_0000_AAAA);
    set_enables(mask);
    set_offset(5, 20'h12345);
    write_ok(ADDR_URGENCY, 32'h0000_0100);
    clear_drops();
    read_now(now);
    channel_list(event_list, 0, 15, 1);
    event_ahead = 3000;
    event_background = 1'b1;
    channel_list(rr_list, 0, 15, 1);
    rr_list.push_back(62);
    rr_list.push_back(63);
    traffic_mode = 1;
    wait_cycles(2000);

    // reset in the middle of a read
    @(negedge clk);
    read_outstanding = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = ADDR_OFFSET + 20;
    s_axi_rready = 1'b1;
    wait_axi_edge();
    @(negedge clk);
    axi_rst_n = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    read_outstanding = 1'b0;
    event_background = 1'b0;
    for (int c = 0; c < 16; c++) begin
      retire_stream(c);
      channel_mode[c] = CH_CHANGING;
    end
    wait_cycles(24);
    for (int c = 0; c < 16; c++)
      channel_mode[c] = CH_OFF;
    enable_mask = '0;
    expect_in_ready = 1'b1;
    wait_cycles(16);

    // release, and an access in the first AXI cycle
    @(negedge clk);
    axi_rst_n = 1'b1;
    sync_request = 1'b1;
    ready_seen_aw = 1'b0;
    ready_seen_w = 1'b0;
    ready_seen_ar = 1'b0;
    @(posedge clk);
    set_sides(64'h0000_0000_0000_AAAA);
    expect_register(ADDR_ENABLE_LO, 32'h0, "after AXI reset");
    expect_register(ADDR_ENABLE_HI, 32'h0, "after AXI reset");
    expect_register(ADDR_SIDE_HI, 32'h0, "after AXI reset");
    expect_register(ADDR_URGENCY, 32'd1024, "after AXI reset");
    expect_register(ADDR_OFFSET + 20, 32'h0, "after AXI reset");
    expect_register(ADDR_ID, 32'h4357_4131, "after AXI reset");

    wait_retired_closed(3000);
    for (int c = 0; c < 16; c++)
      if (words_out[c] > 0 && aborts_of[c] == 0 && stream_next[c] == 0 && retired_next[c] == 0)
        $display("axi_reset: channel %0d had begun no codeword", c);
    wait_cycles(300);
    check_drops("AXI reset");
    expect_in_ready = 1'b0;

    // traffic again
    set_enables(mask);
    read_now(now);
    event_background = 1'b1;
    completed = completed_since_reset;
    taken = accepted_words;
    wait_cycles(2600);
    $display("axi_reset: %0d words taken and %0d codewords completed after the channels came back",
             accepted_words - taken, completed_since_reset - completed);
    if (completed_since_reset - completed < 16) begin
      fail($sformatf("only %0d codewords completed after the AXI reset", completed_since_reset - completed));
      read_ok(ADDR_STATUS, value);
      $display("axi_reset: STATUS %h", value);
    end
    traffic_mode = 0;
    event_background = 1'b0;
    drain(400, 6000);
    check_counters("AXI reset");
    if (aborts_seen == 0)
      fail("no abort word after the AXI reset disabled every channel");
    expect_clocks_stop("axi_reset");
  endtask

  // DISABLE
  task automatic test_disable();
    localparam int VICTIM = 6;
    logic [63:0] mask;
    logic [31:0] status;
    int          now;
    int          waited;
    int unsigned start;
    longint      taken;
    real         rate;

    watchdog_cycles = 20000;
    start_up();
    mask = 64'h0000_0000_0000_FFFF;
    set_sides(64'h0000_0000_0000_AAAA);
    set_enables(mask);
    clear_drops();
    read_now(now);
    channel_list(event_list, 0, 15, 1);
    event_ahead = 3000;
    event_background = 1'b1;
    channel_list(rr_list, 0, 15, 1);
    traffic_mode = 1;

    waited = 0;
    while (!(open_busy[VICTIM] && open_word[VICTIM] >= 60 && open_word[VICTIM] <= 400) && waited < 6000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (waited >= 6000)
      fail("bench: the channel to disable never had a codeword under way");

    set_enables(mask & ~(64'h1 << VICTIM));
    start = cycle;
    taken = accepted_words;
    wait_cycles(1000);
    rate = real'(accepted_words - taken) * 128.0 / real'(cycle - start);
    $display("disable: %0.2f payload bits a cycle with channel %0d disabled", rate, VICTIM);
    if (rate < 126.0) begin
      fail($sformatf("ingress fell to %0.2f bits a cycle with one channel disabled", rate));
      read_status(status);
      $display("disable: STATUS %h", status);
    end

    // a long run for the disabled channel must pass at full rate
    start = cycle;
    taken = accepted_words;
    offer_words(VICTIM, 30);
    wait_plan_empty(200);
    if (accepted_words - taken < 30 || cycle - start > 34)
      fail($sformatf("30 words for a disabled channel took %0d cycles", cycle - start));

    wait_retired_closed(3000);
    if (aborts_of[VICTIM] == 0)
      fail($sformatf("no abort word for channel %0d after its disable", VICTIM));
    check_drops("disable");

    // enabled again, with a larger share
    set_enables(mask);
    rr_list.push_back(VICTIM);
    rr_list.push_back(VICTIM + 1);
    rr_list.push_back(VICTIM);
    rr_list.push_back(VICTIM + 1);
    rr_list.push_back(VICTIM);
    rr_list.push_back(VICTIM + 1);
    waited = 0;
    while (stream_next[VICTIM] == 0 && waited < 6000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (stream_next[VICTIM] == 0)
      fail($sformatf("channel %0d finished no codeword after it was enabled again", VICTIM));
    traffic_mode = 0;
    event_background = 1'b0;
    drain(400, 6000);
    check_counters("disable");
    expect_clocks_stop("disable");
  endtask

  // DEADLINES
  task automatic test_deadlines();
    // Expected service order. Channel 22 has 3 words and an urgent deadline;
    // 26, 24, 28 and 54 have 3 words and no urgency, so only an idle slice
    // with no channel at 12 words takes them, best first. 28 and 54 have no
    // deadline: 54 is the channel that a deadline written to the wrong
    // channel reaches last, and it must still rank behind 28. Channel 5's
    // deadline falls 2^18 behind only when a later event alone moves the
    // newest event time forward across the wrap.
    int          blockers [4] = '{32, 33, 34, 35};
    int          ranked [16] = '{14, 12, 22, 10, 18, 20, 8, 2, 4, 5, 6, 16, 26, 24, 28, 54};
    localparam int OFFSET_CHANNEL = 14;
    localparam int URGENT  = 22;
    localparam int CLEARED = 4;         // deadline cleared by a disable
    localparam int STALE   = 6;         // deadline left 2^18 behind
    localparam int STALE_LATER = 5;     // left behind by a lone later event
    localparam int IGNORED = 16;        // event while disabled
    localparam int NEAR    = 26;        // inside the default margin, outside the one written
    localparam int LATE    = 24;
    localparam int NONE    = 28;
    localparam int NONE_HIGH = 54;      // no deadline either, the higher channel number
    localparam int EMPTY   = 30;
    logic [63:0] mask;
    logic [31:0] status;
    logic [31:0] parks;
    int          now;

    watchdog_cycles = 20000;
    start_up();
    write_ok(ADDR_NOW, 32'((1 << 20) - 200));
    write_ok(ADDR_URGENCY, 32'd600);
    set_offset(OFFSET_CHANNEL, 5000);
    mask = '0;
    foreach (blockers[i])
      mask[blockers[i]] = 1'b1;
    foreach (ranked[i])
      mask[ranked[i]] = 1'b1;
    mask[IGNORED] = 1'b0;
    mask[EMPTY] = 1'b1;
    set_enables(mask);

    // the east slices stall on their egress with the blockers
    for (int k = 0; k < 4; k++)
      credit_mode[k] = 1;
    for (int i = 0; i < 16; i++)
      foreach (blockers[b])
        offer_words(blockers[b], 1);
    wait_plan_empty(400);
    wait_slices(8'h0F, 8'h0F, "setup of deadlines");

    // deadlines
    read_now(now);
    send_event(STALE, now - 300000);
    send_event(CLEARED, now + 20);
    send_event(IGNORED, now + 10);
    wait_cycles(6);
    set_enables(mask & ~(64'h1 << CLEARED));
    mask[IGNORED] = 1'b1;
    set_enables(mask);
    read_now(now);

    // behind the newest time, then ahead of it after a gap
    send_event(STALE_LATER, now - 260000);
    wait_cycles(4);
    send_event(OFFSET_CHANNEL, now + 100 + 5000);
    send_event(12, now + 150);
    send_event(URGENT, now + 200);
    send_event(10, now + 250);
    send_event(18, now + 300);
    send_event(20, now + 300);
    send_event(8, now + 400);
    send_event(NEAR, now + 1000);
    send_event(LATE, now + 5000);
    wait_cycles(12);
    mark_egress();
    for (int i = 0; i < 12; i++)
      foreach (ranked[r])
        if (i < 3 || (ranked[r] != URGENT && ranked[r] != NEAR && ranked[r] != LATE && ranked[r] != NONE &&
                      ranked[r] != NONE_HIGH))
          offer_words(ranked[r], 1);
    wait_plan_empty(400);
    wait_cycles(50);
    read_status(status);
    if (status[11:8] != 4'hF)
      fail($sformatf("setup: east slices %b freed before the credits came back", status[11:8]));
    foreach (ranked[r])
      if (words_out[ranked[r]] != 0)
        fail($sformatf("setup: channel %0d served while every east slice was busy", ranked[r]));

    // credits back: the slices take the channels in order
    for (int k = 0; k < 4; k++)
      credit_mode[k] = 0;
    check_rank_order(ranked, 16, "deadlines");
    wait_cycles(300);
    foreach (ranked[r])
      expect_served(ranked[r], (ranked[r] == URGENT || ranked[r] == NEAR || ranked[r] == LATE || ranked[r] == NONE ||
                                ranked[r] == NONE_HIGH) ? 12 : 48, "deadlines");

    // an urgent channel with nothing staged is not granted
    wait_slices(8'hFF, 8'h00, "deadlines");
    read_ok(ADDR_PARKS, parks);
    read_now(now);
    send_event(EMPTY, now + 30);
    for (int i = 0; i < 8; i++) begin
      read_status(status);
      if (status[15:8] != 8'h00)
        fail($sformatf("slices %b running with only an urgent empty channel", status[15:8]));
      wait_cycles(30);
    end
    expect_register(ADDR_PARKS, parks, "urgent empty channel");
    expect_served(EMPTY, 0, "urgent channel with no payload");
    drain(400, 6000);
    check_counters("deadlines");
    expect_clocks_stop("deadlines");
  endtask

  // CREDITS
  task automatic test_credits();
    int          east [6] = '{40, 41, 42, 43, 44, 45};
    int          held_port;
    int          parked_first;
    int          parked_second;
    int          waited;
    int          count [4];
    logic [31:0] status;
    logic [31:0] migrates;

    watchdog_cycles = 30000;
    start_up();
    set_sides(64'h0000_C000_0000_0000);
    set_enables(64'h0000_FF00_0000_0000);

    // one visit per channel, to learn where each one is parked
    foreach (east[i]) begin
      offer_words(east[i], 12);
      waited = 0;
      while (words_out[east[i]] < 48 && waited < 1500) begin
        @(negedge clk);
        waited = waited + 1;
      end
      if (words_out[east[i]] < 48)
        fail($sformatf("setup: channel %0d sent %0d words of 48", east[i], words_out[east[i]]));
      wait_cycles(60);
    end
    for (int k = 0; k < 4; k++)
      count[k] = 0;
    held_port = -1;
    foreach (east[i])
      if (port_of[east[i]] >= 0 && port_of[east[i]] < 4) begin
        count[port_of[east[i]]]++;
        if (count[port_of[east[i]]] == 2 && held_port < 0)
          held_port = port_of[east[i]];
      end
    parked_first = -1;
    parked_second = -1;
    foreach (east[i])
      if (port_of[east[i]] == held_port) begin
        if (parked_first < 0)
          parked_first = east[i];
        else if (parked_second < 0)
          parked_second = east[i];
      end
    if (held_port < 0) begin
      fail("setup: no east slice holds two parked channels");
      return;
    end
    $display("credits: channels %0d and %0d parked in slice %0d", parked_first, parked_second, held_port);

    // the slice stalls on its egress with the first channel running
    credit_mode[held_port] = 1;
    offer_words(parked_first, 16);
    wait_plan_empty(400);
    wait_cycles(300);
    read_status(status);
    if (!status[8 + held_port])
      fail($sformatf("setup: slice %0d not running with its egress held", held_port));

    // the second channel is eligible only in the stalled slice until it moves
    mark_egress();
    offer_words(parked_second, 12);
    waited = 0;
    while (words_out[parked_second] == 0 && waited < 3000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    read_ok(ADDR_MIGRATES, migrates);
    if (words_out[parked_second] == 0) begin
      fail($sformatf("channel %0d stayed parked behind slice %0d for %0d cycles", parked_second, held_port, waited));
    end else begin
      $display("credits: channel %0d went on on port %0d after %0d cycles, MIGRATE_COUNT %0d",
               parked_second, port_of[parked_second], waited, migrates);
      if (port_of[parked_second] == held_port)
        fail("bench: the held slice sent a word");
      if (migrates == 0)
        fail("a parked context moved to another slice without a migration counted");
    end
    credit_mode[held_port] = 0;
    wait_cycles(600);

    // mixed traffic, random credits and one held port at a time
    channel_list(rr_list, 40, 47, 1);
    offer_percent = 60;
    traffic_mode = 1;
    for (int round = 0; round < 10; round++) begin
      for (int k = 0; k < PORTS; k++)
        credit_mode[k] = 2;
      credit_mode[round % PORTS] = 1;
      wait_cycles(400);
    end
    traffic_mode = 0;
    drain(400, 8000);
    check_counters("credits");
    expect_clocks_stop("credits");
  endtask

  // A second part of a run clears the bench's view of the channels, and then
  // starts from both resets.
  task automatic restart();
    traffic_mode = 0;
    offer_percent = 100;
    event_background = 1'b0;
    expect_in_ready = 1'b0;
    expect_quiet = 1'b0;
    wait_plan_empty(400);
    while (in_valid)
      @(negedge clk);
    for (int k = 0; k < PORTS; k++)
      credit_mode[k] = 0;
    drain(100, 6000);
    for (int c = 0; c < CHANNELS; c++) begin
      channel_mode[c] = CH_OFF;
      channel_side[c] = 1'b0;
      retired_live[c] = 1'b0;
      unchecked[c] = 1'b0;
      aborts_of[c] = 0;
      port_of[c] = -1;
    end
    enable_mask = '0;
    side_mask = '0;
    port_moves = 0;
    mark_egress();
  endtask

  // RANKS
  // Deadlines that only one channel's write may change: channel 3 keeps its
  // own while later events go to other channels, channel 6 takes the one sent
  // to it, and channel 54 gets none although events keep coming. Channel 55
  // has the earliest deadline, so it goes first.
  task automatic test_ranks();
    int          blockers [4] = '{32, 34, 36, 38};
    int          ranked [6] = '{55, 3, 6, 1, 52, 54};
    localparam int LAST = 9;            // enabled, no payload, the last event
    logic [63:0] mask;
    logic [31:0] status;
    int          now;

    watchdog_cycles = cycle + 12000;
    start_up();
    mask = '0;
    foreach (blockers[i])
      mask[blockers[i]] = 1'b1;
    foreach (ranked[i])
      mask[ranked[i]] = 1'b1;
    mask[LAST] = 1'b1;
    set_enables(mask);

    // the east slices stall on their egress with the blockers
    for (int k = 0; k < 4; k++)
      credit_mode[k] = 1;
    for (int i = 0; i < 16; i++)
      foreach (blockers[b])
        offer_words(blockers[b], 1);
    wait_plan_empty(400);
    wait_slices(8'h0F, 8'h0F, "setup of ranks");

    // deadlines, the last one for a channel that is never served
    read_now(now);
    send_event(55, now + 50);
    send_event(3, now + 100);
    send_event(6, now + 200);
    send_event(1, now + 300);
    send_event(LAST, now + 5000);
    wait_cycles(12);
    mark_egress();
    for (int i = 0; i < 12; i++)
      foreach (ranked[r])
        offer_words(ranked[r], 1);
    wait_plan_empty(400);
    wait_cycles(50);
    read_status(status);
    if (status[11:8] != 4'hF)
      fail($sformatf("setup: east slices %b freed before the credits came back", status[11:8]));

    for (int k = 0; k < 4; k++)
      credit_mode[k] = 0;
    check_rank_order(ranked, 6, "ranks");
    wait_cycles(300);
    foreach (ranked[r])
      expect_served(ranked[r], 48, "ranks");
    expect_served(LAST, 0, "ranks");
    drain(400, 6000);
    check_counters("ranks");
    expect_clocks_stop("ranks");
  endtask

  // TAIL PICK
  // A visit whose staged words complete its codeword asks for the next
  // channel only by the tail rule, 56 cycles after its last word, so a
  // deadline that arrives before then must still count. Three west slices
  // are held on their egress, and slice 5 encodes a whole codeword of A. Its
  // egress is then held while the visit still has A's last words to read, and
  // C gets a deadline earlier than B's during the hold, so slice 5 must take
  // C before B.
  localparam int TAIL_A     = 44;
  localparam int TAIL_B     = 45;
  localparam int TAIL_C     = 46;
  localparam int TAIL_SLICE = 5;
  // The hold stops A's reads with 111 of its 112 words requested, a window
  // of about one payload word, so a change of the slice's egress latency
  // moves it.
  localparam int TAIL_HOLD  = 405;        // A's egress words when slice 5's egress is held
  localparam int TAIL_HOLD_CYCLES = 40;

  task automatic test_tail_pick();
    int          blockers [4] = '{40, 41, 42, 43};
    int          ranked [2] = '{TAIL_C, TAIL_B};
    logic [63:0] mask;
    int          waited;
    int          now;
    bit          all_out;

    watchdog_cycles = cycle + 12000;
    start_up();
    mask = '0;
    foreach (blockers[i])
      mask[blockers[i]] = 1'b1;
    mask[TAIL_A] = 1'b1;
    mask[TAIL_B] = 1'b1;
    mask[TAIL_C] = 1'b1;
    set_sides(mask);
    set_enables(mask);

    // the west slices stall on their egress with the blockers
    for (int k = 4; k < 8; k++)
      credit_mode[k] = 1;
    for (int i = 0; i < 16; i++)
      foreach (blockers[b])
        offer_words(blockers[b], 1);
    wait_plan_empty(400);
    waited = 0;
    do begin
      @(negedge clk);
      waited = waited + 1;
      all_out = 1'b1;
      foreach (blockers[b])
        if (words_out[blockers[b]] == 0)
          all_out = 1'b0;
    end while (!all_out && waited < 1000);
    if (!all_out)
      fail("setup of tail pick: the blockers did not take the west slices");

    // B and C wait at 12 words, and A fills its area
    read_now(now);
    send_event(TAIL_B, now + 3000);
    offer_words(TAIL_B, 12);
    offer_words(TAIL_C, 12);
    offer_words(TAIL_A, 112);
    wait_cycles(80);
    mark_egress();
    credit_mode[TAIL_SLICE] = 0;

    // C's deadline, while A's last words wait
    waited = 0;
    while (words_out[TAIL_A] < TAIL_HOLD && waited < 2000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (words_out[TAIL_A] < TAIL_HOLD)
      fail($sformatf("tail pick: channel %0d sent %0d egress words, expected %0d", TAIL_A, words_out[TAIL_A],
                     TAIL_HOLD));
    credit_mode[TAIL_SLICE] = 1;
    wait_cycles(TAIL_HOLD_CYCLES);
    send_event(TAIL_C, now_estimate() + 2000);
    wait_cycles(8);
    credit_mode[TAIL_SLICE] = 0;
    if (port_of[TAIL_A] != TAIL_SLICE)
      fail($sformatf("tail pick: channel %0d on port %0d, not %0d", TAIL_A, port_of[TAIL_A], TAIL_SLICE));

    check_rank_order(ranked, 2, "tail pick");
    wait_cycles(300);
    expect_served(TAIL_B, 48, "tail pick");
    expect_served(TAIL_C, 48, "tail pick");
    drain(400, 6000);
    check_counters("tail pick");
  endtask

  // OWN DEADLINE
  // An event sets the deadline of its own channel and of no other. Channel 54
  // gets the earliest deadline and two other channels later ones, and 54 and
  // 50 then wait at 12 words while a single east slice is free. The slice
  // must take 54 a whole visit ahead of 50, which would win a tie by its
  // lower number.
  localparam int OWN_FIRST  = 54;
  localparam int OWN_SECOND = 50;
  localparam int OWN_LAST   = 9;          // enabled, no payload, the last event

  task automatic test_own_deadline();
    int          blockers [4] = '{32, 33, 34, 35};
    int          ranked [2] = '{OWN_FIRST, OWN_SECOND};
    int          free_port;
    int          waited;
    int          now;
    bit          all_out;
    logic [63:0] mask;

    watchdog_cycles = cycle + 12000;
    start_up();
    mask = '0;
    foreach (blockers[i])
      mask[blockers[i]] = 1'b1;
    foreach (ranked[i])
      mask[ranked[i]] = 1'b1;
    mask[OWN_LAST] = 1'b1;
    set_enables(mask);

    // the east slices stall on their egress with the blockers
    for (int k = 0; k < 4; k++)
      credit_mode[k] = 1;
    for (int i = 0; i < 16; i++)
      foreach (blockers[b])
        offer_words(blockers[b], 1);
    wait_plan_empty(400);
    waited = 0;
    do begin
      @(negedge clk);
      waited = waited + 1;
      all_out = 1'b1;
      foreach (blockers[b])
        if (words_out[blockers[b]] == 0)
          all_out = 1'b0;
    end while (!all_out && waited < 1000);
    free_port = port_of[blockers[0]];
    if (!all_out || free_port < 0 || free_port > 3) begin
      fail("setup of own deadline: the blockers did not take the east slices");
      free_port = 0;
    end

    // the earliest deadline first, then later ones for other channels
    read_now(now);
    send_event(OWN_FIRST, now + 100);
    send_event(OWN_SECOND, now + 300);
    send_event(OWN_LAST, now + 5000);
    wait_cycles(12);
    mark_egress();
    offer_words(OWN_SECOND, 12);
    offer_words(OWN_FIRST, 12);
    wait_plan_empty(400);
    wait_cycles(50);
    foreach (ranked[r])
      if (words_out[ranked[r]] != 0)
        fail($sformatf("setup: channel %0d served while every east slice was busy", ranked[r]));

    // one slice freed
    credit_mode[free_port] = 0;
    check_rank_order(ranked, 2, "own deadline");
    wait_cycles(300);
    foreach (ranked[r]) begin
      expect_served(ranked[r], 48, "own deadline");
      if (port_of[ranked[r]] != free_port)
        fail($sformatf("own deadline: channel %0d on port %0d, the free slice is %0d", ranked[r],
                       port_of[ranked[r]], free_port));
    end
    expect_served(OWN_LAST, 0, "own deadline");
    drain(400, 6000);
    check_counters("own deadline");
    expect_clocks_stop("own deadline");
  endtask

  // ABORTS
  // Every slice has a visit under way when its channel is disabled. Each slice
  // then encodes at least one whole codeword from a fresh start.
  task automatic test_aborts();
    int          sent_before [PORTS];
    int          waited;
    bit          finished;

    watchdog_cycles = cycle + 12000;
    start_up();
    set_sides(64'h0000_0000_0000_00AA);
    set_enables(64'h0000_0000_0000_00FF);

    // one stalled visit in each slice
    for (int k = 0; k < PORTS; k++)
      credit_mode[k] = 1;
    for (int c = 0; c < 8; c++)
      offer_words(c, 14);
    wait_plan_empty(400);
    wait_slices(8'hFF, 8'hFF, "setup of aborts");

    set_enables('0);
    for (int k = 0; k < PORTS; k++)
      credit_mode[k] = 0;
    wait_retired_closed(3000);
    for (int c = 0; c < 8; c++)
      if (aborts_of[c] == 0)
        fail($sformatf("aborts: no abort word for running channel %0d", c));

    // fresh codewords on every slice
    for (int k = 0; k < PORTS; k++)
      sent_before[k] = port_words[k];
    set_enables(64'h0000_0000_0000_00FF);
    channel_list(rr_list, 0, 7, 1);
    traffic_mode = 1;
    waited = 0;
    do begin
      @(negedge clk);
      waited = waited + 1;
      finished = 1'b1;
      for (int c = 0; c < 8; c++)
        if (stream_next[c] == 0)
          finished = 1'b0;
    end while (!finished && waited < 5000);
    traffic_mode = 0;
    if (!finished)
      fail("aborts: not every channel finished a codeword after the aborts");
    drain(400, 6000);
    for (int k = 0; k < PORTS; k++)
      if (port_words[k] - sent_before[k] <= LAST_WORD)
        fail($sformatf("aborts: port %0d sent %0d words after the aborts, less than a codeword",
                       k, port_words[k] - sent_before[k]));
    check_counters("aborts");
    expect_clocks_stop("aborts");
  endtask

  // Waits until every channel of the list has sent an egress word.
  task automatic wait_first_words(input int channels [4], input string what);
    bit all_out;
    int waited;
    waited = 0;
    do begin
      all_out = 1'b1;
      foreach (channels[i])
        if (words_out[channels[i]] == 0)
          all_out = 1'b0;
      if (!all_out)
        @(negedge clk);
      waited = waited + 1;
    end while (!all_out && waited < 1000);
    if (!all_out)
      fail($sformatf("%s: a held visit sent no egress word", what));
  endtask

  // DISCARD AFTER AN ABORTED TAIL
  // Every slice but the one on port 1 is held on its egress by a visit, and
  // that slice keeps one parked codeword. There a whole codeword runs into
  // its tail with the egress held, long enough for the slice to pick a second
  // channel that waits with 12 words, and both channels are disabled. The
  // aborted channel comes back on the west side, where every slice is held,
  // so its words stay staged. A disable of the parked codeword must then
  // still bring its abort word.
  localparam int DISCARD_PORT  = 1;
  localparam int TAIL_HOLD_OUT = 460;       // egress words of the codeword before its credits stop

  task automatic test_discard();
    int          east [4] = '{32, 34, 36, 38};
    int          west [4] = '{33, 35, 37, 39};
    localparam int RUNNER  = 42;
    localparam int WAITING = 44;
    int          parked;
    int          waited;
    int          runner_words;
    logic [63:0] mask;
    logic [63:0] sides;

    watchdog_cycles = cycle + 12000;
    start_up();
    mask = '0;
    sides = '0;
    foreach (east[i])
      mask[east[i]] = 1'b1;
    foreach (west[i]) begin
      mask[west[i]] = 1'b1;
      sides[west[i]] = 1'b1;
    end
    mask[RUNNER] = 1'b1;
    mask[WAITING] = 1'b1;
    set_sides(sides);
    set_enables(mask);

    // every slice held on its egress by a visit
    // Each blocker gets its 16 words in a row, so that its visit does not run
    // dry. A visit that runs dry sends PARK, which the held egress stalls, and
    // a parking slice counts one context less when a START elsewhere is
    // weighed against the contexts of its side.
    for (int k = 0; k < PORTS; k++)
      credit_mode[k] = 1;
    for (int b = 0; b < 4; b++) begin
      offer_words(east[b], 16);
      offer_words(west[b], 16);
    end
    wait_plan_empty(400);
    wait_slices(8'hFF, 8'hFF, "setup of discard");
    wait_first_words(east, "setup of discard");
    parked = -1;
    foreach (east[i])
      if (port_of[east[i]] == DISCARD_PORT)
        parked = east[i];
    if (parked < 0) begin
      fail($sformatf("setup of discard: no east visit on port %0d", DISCARD_PORT));
      return;
    end

    // the visit on the port parks there
    credit_mode[DISCARD_PORT] = 0;
    wait_slices(8'(1 << DISCARD_PORT), 8'h00, "setup of discard");

    // a whole codeword in the same slice, with its tail held on the egress
    offer_words(RUNNER, 112);
    offer_words(WAITING, 12);
    waited = 0;
    while (words_out[RUNNER] < TAIL_HOLD_OUT && waited < 2000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    credit_mode[DISCARD_PORT] = 1;
    wait_plan_empty(200);
    wait_cycles(150);
    if (port_of[RUNNER] != DISCARD_PORT || !open_busy[RUNNER] || open_word[RUNNER] >= LAST_WORD ||
        words_out[WAITING] != 0)
      fail($sformatf("setup of discard: channel %0d at word %0d on port %0d, channel %0d sent %0d words",
                     RUNNER, open_word[RUNNER], port_of[RUNNER], WAITING, words_out[WAITING]));

    // both channels disabled while the tail is held
    mask[RUNNER] = 1'b0;
    mask[WAITING] = 1'b0;
    set_enables(mask);
    wait_cycles(20);
    credit_mode[DISCARD_PORT] = 0;
    wait_retired_closed(1000);
    if (aborts_of[RUNNER] != 1 || port_of[RUNNER] != DISCARD_PORT)
      fail($sformatf("discard: %0d abort words for channel %0d, the last on port %0d", aborts_of[RUNNER], RUNNER,
                     port_of[RUNNER]));

    // the aborted channel on the west side, with words staged
    sides[RUNNER] = 1'b1;
    set_sides(sides);
    mask[RUNNER] = 1'b1;
    set_enables(mask);
    runner_words = words_out[RUNNER];
    offer_words(RUNNER, 5);
    wait_plan_empty(100);
    wait_cycles(40);

    // the parked codeword disabled
    mask[parked] = 1'b0;
    set_enables(mask);
    wait_retired_closed(1000);
    if (aborts_of[parked] != 1)
      fail($sformatf("discard: %0d abort words for parked channel %0d", aborts_of[parked], parked));
    else if (port_of[parked] != DISCARD_PORT)
      fail($sformatf("discard: abort word of channel %0d on port %0d, not %0d", parked, port_of[parked],
                     DISCARD_PORT));
    if (words_out[RUNNER] != runner_words)
      fail($sformatf("setup of discard: channel %0d served while every west slice was held", RUNNER));

    for (int k = 0; k < PORTS; k++)
      credit_mode[k] = 0;
    drain(400, 6000);
    check_counters("discard");
    expect_clocks_stop("discard");
  endtask

  // WORDS AROUND AN ENABLE
  // The watched channel's accepted words are matched against the opening 128
  // bits of its codeword, which are its first payload word at offset 0.
  function automatic int watch_index(input logic [127:0] data);
    foreach (watch_data[i])
      if (watch_data[i] === data)
        return i;
    return -1;
  endfunction

  function automatic int watch_after(input int unsigned edge_cycle);
    foreach (watch_cycle[i])
      if (watch_cycle[i] >= edge_cycle)
        return i;
    return -1;
  endfunction

  // ENABLE WHILE A WORD IS HELD
  // Every east slice is held on its egress by a visit, so channel A's area
  // fills and its 17th word waits in the ingress register. The word for X
  // taken in the next cycle waits behind it, and X's ENABLE is written while
  // both wait. In the first trial X is disabled when its word is taken, in the
  // second it is enabled, then disabled and enabled again. Either way the
  // word belongs to no stream that starts after the write response, so X's
  // first codeword must begin with the first word taken after it.
  localparam int HELD_A = 20;
  localparam int HELD_X = 22;

  task automatic test_held_enable();
    int          blockers [4] = '{24, 26, 28, 30};
    int          gap;
    int          waited;
    int          first;
    int          expected;
    int unsigned enabled_cycle;
    logic [63:0] mask;
    string       what;

    for (int trial = 0; trial < 2; trial++) begin
      if (trial == 0)
        what = $sformatf("held enable, channel %0d enabled while its word waited", HELD_X);
      else
        what = $sformatf("held enable, channel %0d disabled and enabled again while its word waited", HELD_X);
      if (trial > 0)
        restart();
      watchdog_cycles = cycle + 8000;
      start_up();
      mask = '0;
      foreach (blockers[i])
        mask[blockers[i]] = 1'b1;
      mask[HELD_A] = 1'b1;
      mask[HELD_X] = trial == 1;
      set_enables(mask);
      clear_drops();

      // every east slice held on its egress by a visit
      for (int k = 0; k < 4; k++)
        credit_mode[k] = 1;
      foreach (blockers[b])
        offer_words(blockers[b], 16);
      wait_plan_empty(400);
      wait_slices(8'h0F, 8'h0F, "setup of held enable");
      wait_first_words(blockers, "setup of held enable");

      // A fills its area, and X's word waits behind A's 17th
      watch_data.delete();
      watch_cycle.delete();
      watch_channel = HELD_X;
      offer_words(HELD_A, 17);
      offer_words(HELD_X, 1);
      wait_plan_empty(100);
      wait_cycles(2);
      if (watch_data.size() != 1 || in_ready) begin
        fail($sformatf("setup of %s: %0d words of channel %0d taken, in_ready %b, expected 1 word and in_ready low",
                       what, watch_data.size(), HELD_X, in_ready));
        watch_channel = -1;
        return;
      end
      wait_cycles(80);

      if (trial == 0) begin
        mask[HELD_X] = 1'b1;
        set_enables(mask);
      end else begin
        toggle_channel(HELD_X, gap);
        drops_high = drops_high + 1;
      end
      enabled_cycle = b_offered_cycle;
      if (in_ready)
        fail($sformatf("setup of %s: in_ready rose before the enable, so the word no longer waited", what));

      // credits back, and a codeword of X
      offer_words(HELD_X, 112);
      for (int k = 0; k < 4; k++)
        credit_mode[k] = 0;
      waited = 0;
      while (stream_next[HELD_X] == 0 && waited < 4000) begin
        @(negedge clk);
        waited = waited + 1;
      end
      watch_channel = -1;
      first = opening_words[HELD_X] == 4 ? watch_index(opening[HELD_X]) : -2;
      expected = watch_after(enabled_cycle);
      if (first == -2)
        fail($sformatf("%s: channel %0d sent no codeword after its enable", what, HELD_X));
      else if (first < 0)
        fail($sformatf("%s: channel %0d's first codeword begins with %h, which is no word taken for it", what,
                       HELD_X, opening[HELD_X]));
      else if (first != expected)
        fail($sformatf("%s: channel %0d's first codeword begins with the word taken at cycle %0d, %0d cycles before the write response was offered at %0d; expected the word taken at cycle %0d, the first after it",
                       what, HELD_X, watch_cycle[first], int'(enabled_cycle) - int'(watch_cycle[first]),
                       enabled_cycle, watch_cycle[expected]));
      else
        $display("%s: first codeword of channel %0d begins with the word taken at cycle %0d, response at %0d",
                 what, HELD_X, watch_cycle[first], enabled_cycle);
      drain(400, 6000);
      check_drops(what);
    end
    check_counters("held enable");
    expect_clocks_stop("held enable");
  endtask

  // ENABLE ACROSS A STREAM
  // One word a cycle for a disabled channel while its ENABLE bit is written.
  // The codeword that follows must begin with a word taken no earlier than
  // the cycle in which the write response is offered, and DROP_COUNT must
  // count every word before that one.
  localparam int EDGE_CHANNEL = 11;

  task automatic test_enable_edge();
    logic [31:0] drops;
    logic [1:0]  response;
    int          first;
    int          waited;

    watchdog_cycles = cycle + 6000;
    start_up();
    clear_drops();

    // The channel stays off in the bench's model, so the drops are judged
    // here and its egress only counted.
    unchecked[EDGE_CHANNEL] = 1'b1;
    watch_data.delete();
    watch_cycle.delete();
    watch_channel = EDGE_CHANNEL;
    offer_words(EDGE_CHANNEL, 32);
    wait_cycles(6);
    axi_write(ADDR_ENABLE_LO, 32'h1 << EDGE_CHANNEL, 4'hF, response);
    wait_plan_empty(400);
    wait_cycles(8);
    watch_channel = -1;
    read_ok(ADDR_DROP, drops);

    waited = 0;
    while (opening_words[EDGE_CHANNEL] < 4 && waited < 2000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    first = watch_index(opening[EDGE_CHANNEL]);
    if (opening_words[EDGE_CHANNEL] < 4)
      fail($sformatf("enable across a stream: channel %0d sent no codeword after its enable", EDGE_CHANNEL));
    else if (first < 0)
      fail($sformatf("enable across a stream: channel %0d's codeword begins with %h, which is no word taken for it",
                     EDGE_CHANNEL, opening[EDGE_CHANNEL]));
    else if (watch_cycle[first] < b_offered_cycle)
      fail($sformatf("enable across a stream: channel %0d's codeword begins with the word taken at cycle %0d, before s_axi_bvalid rose at %0d; expected a word taken at %0d or later, and the earlier ones dropped",
                     EDGE_CHANNEL, watch_cycle[first], b_offered_cycle, b_offered_cycle));
    else
      $display("enable across a stream: codeword begins with the word taken at cycle %0d, s_axi_bvalid rose at %0d",
               watch_cycle[first], b_offered_cycle);
    if (first >= 0 && int'(drops) != first)
      fail($sformatf("enable across a stream: DROP_COUNT %0d, expected %0d, the words taken before the one that begins the codeword",
                     drops, first));

    enable_mask[EDGE_CHANNEL] = 1'b1;
    channel_mode[EDGE_CHANNEL] = CH_ON;
    drain(400, 4000);
    clear_drops();
    check_counters("enable across a stream");
    expect_clocks_stop("enable across a stream");
  endtask

  // MIGRATION INTO A GIVEN SLICE
  // On each side every slice but the last is held on its egress by a visit,
  // so a channel parked in a held slice can go on only in the last slice.
  // Channels 19 and 51 are the ones moved when they are parked in a held slice.
  task automatic test_migrate();
    int          channels [2][8] = '{'{19, 16, 17, 18, 20, 21, 22, 23}, '{51, 48, 49, 50, 52, 53, 54, 55}};
    int          preferred [2] = '{19, 51};
    int          target [2] = '{3, 7};
    int          moved [2];
    int          holder;
    int          waited;
    logic [7:0]  held;
    logic [31:0] status;
    logic [31:0] migrates;

    watchdog_cycles = cycle + 20000;
    start_up();
    set_sides(64'h00FF_0000_0000_0000);
    set_enables(64'h00FF_0000_00FF_0000);

    // one visit per channel, to learn where each one is parked
    for (int i = 0; i < 8; i++) begin
      offer_words(channels[0][i], 12);
      offer_words(channels[1][i], 12);
      waited = 0;
      while ((words_out[channels[0][i]] < 48 || words_out[channels[1][i]] < 48) && waited < 1500) begin
        @(negedge clk);
        waited = waited + 1;
      end
      if (waited >= 1500)
        fail($sformatf("setup: channels %0d and %0d not served", channels[0][i], channels[1][i]));
      wait_cycles(60);
    end

    // the channel to move, and one holder for every other slice of its side
    held = '0;
    for (int side = 0; side < 2; side++) begin
      moved[side] = -1;
      for (int i = 0; i < 8; i++)
        if (port_of[channels[side][i]] != target[side])
          for (int j = 0; j < 8; j++)
            if (j != i && port_of[channels[side][j]] == port_of[channels[side][i]])
              if (moved[side] < 0 || channels[side][i] == preferred[side])
                moved[side] = channels[side][i];
      if (moved[side] < 0) begin
        fail($sformatf("setup: no slice of side %0d holds two parked channels", side));
        return;
      end
      for (int s = 4 * side; s < 4 * side + 4; s++) begin
        if (s == target[side])
          continue;
        holder = -1;
        for (int i = 0; i < 8; i++)
          if (port_of[channels[side][i]] == s && channels[side][i] != moved[side])
            holder = channels[side][i];
        if (holder < 0) begin
          fail($sformatf("setup: no channel parked in slice %0d", s));
          return;
        end
        held[s] = 1'b1;
        credit_mode[s] = 1;
        offer_words(holder, 16);
      end
      $display("migrate: channel %0d parked in slice %0d, to go on in slice %0d", moved[side],
               port_of[moved[side]], target[side]);
    end
    wait_plan_empty(400);
    wait_slices(held, held, "setup of migrate");

    // the parked channels get payload
    mark_egress();
    offer_words(moved[0], 12);
    offer_words(moved[1], 12);
    waited = 0;
    while ((words_out[moved[0]] == 0 || words_out[moved[1]] == 0) && waited < 3000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    read_ok(ADDR_MIGRATES, migrates);
    for (int side = 0; side < 2; side++) begin
      if (words_out[moved[side]] == 0)
        fail($sformatf("migrate: channel %0d stayed parked behind a held slice for %0d cycles", moved[side], waited));
      else if (port_of[moved[side]] != target[side])
        fail($sformatf("migrate: channel %0d went on on port %0d, the only free slice is %0d", moved[side],
                       port_of[moved[side]], target[side]));
    end
    if (migrates < 2)
      fail($sformatf("migrate: MIGRATE_COUNT %0d after two moves", migrates));
    read_status(status);
    if ((status[15:8] & held) != held)
      fail($sformatf("migrate: held slices %b not all running", status[15:8]));

    for (int k = 0; k < PORTS; k++)
      credit_mode[k] = 0;
    drain(400, 6000);
    check_counters("migrate");
    expect_clocks_stop("migrate");
  endtask

  // MIGRATED CODEWORD TO ITS END
  // A codeword begins in slice 5 while the other west slices are held on
  // their egress and parks there. Slice 5 is then held by a visit of its own
  // and slice 4 is freed, so slice 4 pulls the context and folds the rest of
  // the codeword. Its parity words rest on the accumulator and the remainder
  // that crossed over in the migration.
  localparam int MOVE_FROM = 5;
  localparam int MOVE_TO   = 4;

  task automatic test_moved_codeword();
    int          west [4] = '{49, 51, 53, 55};
    localparam int MOVED = 57;
    int          holder [PORTS];                // blocker running on each port
    int          waited;
    logic [63:0] mask;
    logic [31:0] migrates;

    watchdog_cycles = cycle + 12000;
    start_up();
    mask = '0;
    foreach (west[i])
      mask[west[i]] = 1'b1;
    mask[MOVED] = 1'b1;
    set_sides(mask);
    set_enables(mask);

    // every west slice held on its egress by a visit
    for (int k = 4; k < PORTS; k++)
      credit_mode[k] = 1;
    foreach (west[b])
      offer_words(west[b], 16);
    wait_plan_empty(400);
    wait_slices(8'hF0, 8'hF0, "setup of moved codeword");
    wait_first_words(west, "setup of moved codeword");
    for (int k = 0; k < PORTS; k++)
      holder[k] = -1;
    foreach (west[b])
      if (port_of[west[b]] >= 0)
        holder[port_of[west[b]]] = west[b];
    if (holder[MOVE_FROM] < 0 || holder[MOVE_TO] < 0) begin
      fail($sformatf("setup of moved codeword: no visit on port %0d or %0d", MOVE_FROM, MOVE_TO));
      return;
    end

    // the codeword begins on MOVE_FROM and parks there
    credit_mode[MOVE_FROM] = 0;
    wait_slices(8'(1 << MOVE_FROM), 8'h00, "setup of moved codeword");
    offer_words(MOVED, 12);
    waited = 0;
    while (words_out[MOVED] < 47 && waited < 1500) begin
      @(negedge clk);
      waited = waited + 1;
    end
    wait_cycles(60);
    if (port_of[MOVED] != MOVE_FROM) begin
      fail($sformatf("setup of moved codeword: channel %0d sent %0d words, the last on port %0d", MOVED,
                     words_out[MOVED], port_of[MOVED]));
      return;
    end

    // MOVE_FROM held again and MOVE_TO freed
    credit_mode[MOVE_FROM] = 1;
    offer_words(holder[MOVE_FROM], 16);
    wait_plan_empty(100);
    wait_slices(8'(1 << MOVE_FROM), 8'(1 << MOVE_FROM), "setup of moved codeword");
    credit_mode[MOVE_TO] = 0;
    wait_slices(8'(1 << MOVE_TO), 8'h00, "setup of moved codeword");

    // the rest of the codeword, which only the idle slice can take on
    offer_words(MOVED, 100);
    waited = 0;
    while (stream_next[MOVED] == 0 && waited < 3000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    read_ok(ADDR_MIGRATES, migrates);
    if (stream_next[MOVED] == 0)
      fail($sformatf("moved codeword: channel %0d did not finish its codeword, %0d words out", MOVED,
                     words_out[MOVED]));
    else if (port_of[MOVED] != MOVE_TO || port_moves != 1 || migrates != 1)
      fail($sformatf("moved codeword: channel %0d finished on port %0d after %0d port changes, MIGRATE_COUNT %0d",
                     MOVED, port_of[MOVED], port_moves, migrates));

    for (int k = 0; k < PORTS; k++)
      credit_mode[k] = 0;
    drain(400, 6000);
    check_counters("moved codeword");
    expect_clocks_stop("moved codeword");
  endtask

  // STARTS SPREAD OVER A SIDE
  // Three east slices are held on their egress by visits and hold no parked
  // context, and two channels start in the fourth slice and park there. Six
  // more channels then wait with 4 words each, below the threshold, so only
  // the fourth slice can take them. Whether or not a running visit counts as
  // a context of its slice, the fourth may start at most one of them.
  localparam int SPREAD_WINDOW = 800;      // cycles the six channels wait with the slices held

  task automatic test_start_spread();
    int          blockers [3] = '{32, 34, 36};
    int          parked [2] = '{38, 40};
    int          waiting [6] = '{42, 44, 46, 48, 50, 52};
    int          free_slice;
    int          waited;
    int          parks;
    int          started;
    string       names;
    logic [63:0] mask;
    bit          used [4];

    watchdog_cycles = cycle + 12000;
    start_up();
    mask = '0;
    foreach (blockers[i])
      mask[blockers[i]] = 1'b1;
    foreach (parked[i])
      mask[parked[i]] = 1'b1;
    foreach (waiting[i])
      mask[waiting[i]] = 1'b1;
    set_enables(mask);

    // three east slices held on their egress by visits
    for (int k = 0; k < 4; k++)
      credit_mode[k] = 1;
    foreach (blockers[i])
      offer_words(blockers[i], 16);
    wait_plan_empty(400);
    waited = 0;
    while ((words_out[blockers[0]] == 0 || words_out[blockers[1]] == 0 || words_out[blockers[2]] == 0) &&
           waited < 1000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    for (int k = 0; k < 4; k++)
      used[k] = 1'b0;
    foreach (blockers[i])
      if (port_of[blockers[i]] >= 0 && port_of[blockers[i]] < 4)
        used[port_of[blockers[i]]] = 1'b1;
    free_slice = -1;
    for (int k = 0; k < 4; k++)
      if (!used[k])
        free_slice = k;
    if (waited >= 1000 || free_slice < 0) begin
      fail("setup of start spread: the blockers did not take three east slices");
      return;
    end
    credit_mode[free_slice] = 0;

    // two codewords begun in the free slice, each parked there
    foreach (parked[i]) begin
      offer_words(parked[i], 12);
      waited = 0;
      while (words_out[parked[i]] < 48 && waited < 1500) begin
        @(negedge clk);
        waited = waited + 1;
      end
      wait_cycles(60);
    end
    read_parks(parks);
    if (port_of[parked[0]] != free_slice || port_of[parked[1]] != free_slice || parks != 2) begin
      fail($sformatf("setup of start spread: channels %0d and %0d on ports %0d and %0d, PARK_COUNT %0d; expected both on port %0d and 2 parks",
                     parked[0], parked[1], port_of[parked[0]], port_of[parked[1]], parks, free_slice));
      return;
    end

    // six short channels, which only the free slice can start
    mark_egress();
    foreach (waiting[i])
      offer_words(waiting[i], 4);
    wait_plan_empty(200);
    wait_cycles(SPREAD_WINDOW);
    read_parks(parks);
    started = 0;
    names = "";
    foreach (waiting[i])
      if (words_out[waiting[i]] > 0) begin
        started = started + 1;
        names = {names, $sformatf(" %0d", waiting[i])};
      end
    if (started > 1)
      fail($sformatf("start spread: slice %0d, holding 2 parked contexts while each other east slice held none, started %0d more channels (%s) in %0d cycles; expected at most 1",
                     free_slice, started, names.substr(1, names.len() - 1), SPREAD_WINDOW));
    if (parks > 3)
      fail($sformatf("start spread: PARK_COUNT %0d with three east slices held, expected at most 3", parks));
    $display("start spread: slice %0d started %0d of the six channels, PARK_COUNT %0d", free_slice, started, parks);

    // every channel started once the held slices are free
    for (int k = 0; k < 4; k++)
      credit_mode[k] = 0;
    waited = 0;
    do begin
      @(negedge clk);
      waited = waited + 1;
      started = 0;
      foreach (waiting[i])
        if (words_out[waiting[i]] > 0)
          started = started + 1;
    end while (started < 6 && waited < 3000);
    if (started < 6)
      fail($sformatf("start spread: %0d of the six channels started after the slices were freed, expected 6", started));
    drain(400, 6000);
    check_counters("start spread");
    expect_clocks_stop("start spread");
  endtask

  // HANDOVER
  // Three east slices are held on their egress, so that channels A and B both
  // park in the fourth. B then gets 12 words while a visit of A runs dry, and
  // the spine picks B early and hands the slice over with PARK_RESTORE. The
  // ports do not show the pick, so each case sweeps its event over the cycles
  // around the handover, one fresh start per step. A trial repeats the
  // undisturbed one exactly up to its event, so the egress of the undisturbed
  // trial tells where in the handover each event landed.
  localparam int HANDOVER_A = 40;
  localparam int HANDOVER_B = 42;

  // A asks for its next channel once at most 2 of its 12 words are staged,
  // and the slice then holds at most 3 more, so at least 7 are folded: A's
  // 28th egress word of the trial leaves at about the early request. The
  // grant follows about 8 cycles later, and B's first word about 5 cycles
  // after its restore, which bounds the pick window.
  localparam int PICK_WORDS      = 28;
  localparam int GRANT_CYCLES    = 8;
  localparam int FIRST_WORD      = 5;
  localparam int HANDOVER_TOGGLE = 21;      // kind 5: toggle of B after the mark
  localparam int HANDOVER_MORE   = 1;       // kind 7: A's second 12 words after the mark

  // A freed slice asks for a context 63 idle cycles after its drain pulse,
  // which reaches dispatch about 10 cycles after the slice's last egress
  // word, and the pull is decided about 8 cycles after it asks.
  localparam int IDLE_PULL       = 81;

  int handover_blockers [3] = '{32, 34, 36};
  int handover_moved;                         // trials in which B went on in another slice
  int handover_mark;                          // B's first egress word, undisturbed
  int handover_pick;                          // A's 28th egress word, undisturbed
  int handover_trials [8];
  int handover_hits [8];                      // trials that met the case aimed at
  int handover_late [8];                      // kind 4: trials in which B's first word came first
  int handover_capped;                        // and B's first word came later than undisturbed

  task automatic handover_setup(output int free_slice);
    int          waited;
    logic [63:0] mask;
    bit          used [4];

    restart();
    start_up();
    mask = '0;
    mask[HANDOVER_A] = 1'b1;
    mask[HANDOVER_B] = 1'b1;
    foreach (handover_blockers[i])
      mask[handover_blockers[i]] = 1'b1;
    set_sides('0);
    set_enables(mask);

    for (int k = 0; k < 4; k++)
      credit_mode[k] = 1;
    foreach (handover_blockers[i])
      offer_words(handover_blockers[i], 16);
    wait_plan_empty(400);
    waited = 0;
    while ((words_out[handover_blockers[0]] == 0 || words_out[handover_blockers[1]] == 0 ||
            words_out[handover_blockers[2]] == 0) && waited < 1000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    for (int k = 0; k < 4; k++)
      used[k] = 1'b0;
    foreach (handover_blockers[i])
      if (port_of[handover_blockers[i]] >= 0 && port_of[handover_blockers[i]] < 4)
        used[port_of[handover_blockers[i]]] = 1'b1;
    free_slice = -1;
    for (int k = 0; k < 4; k++)
      if (!used[k])
        free_slice = k;
    if (waited >= 1000 || free_slice < 0) begin
      fail("setup of handover: the blockers did not take three east slices");
      free_slice = 0;
      return;
    end
    credit_mode[free_slice] = 0;

    // A and B park in the free slice
    offer_words(HANDOVER_A, 12);
    waited = 0;
    while (words_out[HANDOVER_A] < 48 && waited < 1500) begin
      @(negedge clk);
      waited = waited + 1;
    end
    wait_cycles(60);
    offer_words(HANDOVER_B, 12);
    waited = 0;
    while (words_out[HANDOVER_B] < 48 && waited < 1500) begin
      @(negedge clk);
      waited = waited + 1;
    end
    wait_cycles(60);
    if (port_of[HANDOVER_A] != free_slice || port_of[HANDOVER_B] != free_slice)
      fail($sformatf("setup of handover: channels %0d and %0d on ports %0d and %0d, the free slice is %0d",
                     HANDOVER_A, HANDOVER_B, port_of[HANDOVER_A], port_of[HANDOVER_B], free_slice));
  endtask

  // A's codeword is taken on to 97 words in parked visits (12 in the setup,
  // six of 12 and one of 13), so that the 12 words of the trial leave 3 to
  // its end.
  task automatic advance_a();
    int taken;
    int count;
    int waited;
    taken = 12;
    for (int visit = 0; visit < 7; visit++) begin
      count = (visit == 6) ? 13 : 12;
      offer_words(HANDOVER_A, count);
      taken = taken + count;
      waited = 0;
      while (words_out[HANDOVER_A] < 4 * taken - 1 && waited < 1500) begin
        @(negedge clk);
        waited = waited + 1;
      end
      wait_cycles(60);
    end
    if (words_out[HANDOVER_A] < 4 * taken - 1)
      fail($sformatf("setup of handover: channel %0d sent %0d words of %0d", HANDOVER_A, words_out[HANDOVER_A],
                     4 * taken));
  endtask

  // Disables a channel and enables it again with two writes back to back, so
  // that both reach the core within a few cycles.
  task automatic toggle_channel(input int c, output int gap);
    logic [63:0] off;
    int unsigned first;
    off = enable_mask & ~(64'h1 << c);
    while (in_valid && in_channel == 6'(c))
      @(negedge clk);
    retire_stream(c);
    channel_mode[c] = CH_CHANGING;
    first = cycle;
    if (c < 32) begin
      write_ok(ADDR_ENABLE_LO, off[31:0]);
      gap = int'(cycle - first);
      write_ok(ADDR_ENABLE_LO, enable_mask[31:0]);
    end else begin
      write_ok(ADDR_ENABLE_HI, off[63:32]);
      gap = int'(cycle - first);
      write_ok(ADDR_ENABLE_HI, enable_mask[63:32]);
    end
    wait_cycles(8);
    retired_live[c] = 1'b0;
    restart_stream(c);
    channel_mode[c] = CH_ON;
  endtask

  task automatic read_parks(output int count);
    logic [31:0] value;
    read_ok(ADDR_PARKS, value);
    count = int'(value);
  endtask

  // kind 0: no event, 1: disable of B, 2: AXI reset, 3: a held slice freed,
  // so that it asks for a migration 63 cycles after it goes idle, 4: the 3
  // words that complete A's codeword, 5: B disabled and enabled again while
  // the free slice is held on its egress, 6: disable of A, 7: as 3, with 12
  // more words for A during B's visit. The offset is the cycle of the event
  // from the start of the trial.
  //
  // Only the blockers, A and B are enabled, and the blocked slices cannot end
  // their visits, so every park and every codeword in a trial is A's or B's
  // in the free slice until a held slice is freed.
  task automatic handover_trial(input int kind, input int offset);
    int          free_slice;
    int          held;
    int          waited;
    int          aborts_a;
    int          aborts_b;
    int          parks_start;
    int          parks;
    int          gap;
    int          b_words;
    int          a_words;
    int          a_end;
    int          a_pick;
    int          event_at;
    bit          parks_read;
    bit          met;
    int unsigned start;
    logic [63:0] mask;
    logic [31:0] migrates;
    string       what;

    what = $sformatf("handover kind %0d at %0d", kind, offset);
    met = 1'b0;
    watchdog_cycles = cycle + 12000;
    handover_setup(free_slice);
    if (kind == 4)
      advance_a();
    mask = enable_mask;
    aborts_a = aborts_of[HANDOVER_A];
    aborts_b = aborts_of[HANDOVER_B];
    read_parks(parks_start);
    mark_egress();
    held = port_of[handover_blockers[0]];
    if ((kind == 3 || kind == 7) && offset <= 0) begin
      credit_mode[held] = 0;
      wait_cycles(-offset);
    end
    start = cycle;
    handover_trials[kind]++;
    event_at = offset;
    offer_words(HANDOVER_A, 12);
    offer_words(HANDOVER_B, 12);

    // B keeps 12 staged words after its first read, so that a pull can still
    // choose it while it is picked.
    if (kind == 3)
      offer_words(HANDOVER_B, 3);
    while (cycle < start + offset)
      @(negedge clk);
    if (kind == 3 || kind == 7)
      credit_mode[held] = 0;

    // An enable write reaches the core within 3 cycles of its response, and
    // an AXI reset disables every channel 2 to 4 AXI cycles after it falls.
    case (kind)
      1: begin
        set_enables(mask & ~(64'h1 << HANDOVER_B));
        event_at = int'(last_b_cycle - start);
        wait_retired_closed(3000);
        if (aborts_of[HANDOVER_B] == aborts_b)
          fail($sformatf("%s: no abort word for channel %0d", what, HANDOVER_B));
        else if (port_of[HANDOVER_B] != free_slice)
          fail($sformatf("%s: abort word of channel %0d on port %0d, not %0d", what, HANDOVER_B,
                         port_of[HANDOVER_B], free_slice));
      end
      2: begin
        axi_rst_n = 1'b0;
        event_at = offset + 6;
        for (int c = 0; c < CHANNELS; c++) begin
          if (channel_mode[c] == CH_ON) begin
            retire_stream(c);
            channel_mode[c] = CH_CHANGING;
          end
        end
        for (int k = 0; k < PORTS; k++)
          credit_mode[k] = 0;
        wait_cycles(24);
        for (int c = 0; c < CHANNELS; c++)
          if (channel_mode[c] == CH_CHANGING)
            channel_mode[c] = CH_OFF;
        enable_mask = '0;
        wait_cycles(16);
        @(negedge clk);
        axi_rst_n = 1'b1;
        sync_request = 1'b1;
        ready_seen_aw = 1'b0;
        ready_seen_w = 1'b0;
        ready_seen_ar = 1'b0;
        wait_retired_closed(3000);
        if (aborts_of[HANDOVER_B] == aborts_b)
          fail($sformatf("%s: no abort word for channel %0d", what, HANDOVER_B));
        if (aborts_of[HANDOVER_A] == aborts_a)
          fail($sformatf("%s: no abort word for channel %0d", what, HANDOVER_A));
        set_sides('0);
        set_enables(mask);
      end
      4: offer_words(HANDOVER_A, 3);
      5: begin
        // With the egress held, A's words stop at the credits left. From 24
        // words out, at most 2 of A's words can be staged, so B has been
        // picked. Up to 30, the slice still holds two unfolded words and A's
        // visit cannot end, so no command has left for B.
        credit_mode[free_slice] = 1;
        while (cycle < start + handover_mark + HANDOVER_TOGGLE)
          @(negedge clk);
        read_parks(parks);
        a_words = words_out[HANDOVER_A];
        toggle_channel(HANDOVER_B, gap);
        met = parks == parks_start && a_words >= 24 && a_words <= 30;
        $display("%s: B disabled and enabled again %0d cycles apart with %0d words of A out%s", what, gap,
                 a_words, met ? ", B picked and its command held" : "");
        credit_mode[free_slice] = 0;
        b_words = words_out[HANDOVER_B];
        offer_words(HANDOVER_B, 12);
      end
      6: begin
        set_enables(mask & ~(64'h1 << HANDOVER_A));
        event_at = int'(last_b_cycle - start);
        wait_retired_closed(3000);
      end
      7: begin
        while (cycle < start + handover_mark + HANDOVER_MORE)
          @(negedge clk);
        offer_words(HANDOVER_A, 12);
      end
      default: ;
    endcase

    // A goes on with its words, and B with its own unless disabled. In kind 4,
    // PARK_COUNT is read 40 cycles after A's codeword has closed, before B can
    // have folded its 12 words.
    a_end = -1;
    a_pick = -1;
    parks_read = 1'b0;
    waited = 0;
    while (((kind == 0 || kind == 1 || kind == 3 || kind == 5) && words_out[HANDOVER_A] < 48) ||
           (kind == 7 && words_out[HANDOVER_A] < 96) ||
           (kind == 4 && (stream_next[HANDOVER_A] == 0 || !parks_read)) ||
           ((kind == 0 || kind == 3 || kind == 4 || kind == 6 || kind == 7) && words_out[HANDOVER_B] < 48) ||
           (kind == 5 && (aborts_of[HANDOVER_B] == aborts_b || words_out[HANDOVER_B] - b_words < 48))) begin
      @(negedge clk);
      waited = waited + 1;
      if (words_out[HANDOVER_A] == PICK_WORDS && a_pick < 0)
        a_pick = int'(cycle - start);
      if (kind == 4 && a_end < 0 && stream_next[HANDOVER_A] > 0)
        a_end = int'(cycle);
      if (kind == 4 && a_end >= 0 && !parks_read && int'(cycle) >= a_end + 40) begin
        read_parks(parks);
        parks_read = 1'b1;
      end
      if (waited > 3000) begin
        fail($sformatf("%s: channels %0d and %0d sent %0d and %0d words, and %0d codewords of %0d", what,
                       HANDOVER_A, HANDOVER_B, words_out[HANDOVER_A], words_out[HANDOVER_B],
                       stream_next[HANDOVER_A], HANDOVER_A));
        break;
      end
    end

    if (kind == 0) begin
      handover_pick = a_pick;
      handover_mark = first_out[HANDOVER_B] - int'(start);
      $display("handover: A's egress word %0d at %0d cycles, B's first word at %0d", PICK_WORDS, handover_pick,
               handover_mark);
    end
    if ((kind == 0 || kind == 3) && port_of[HANDOVER_B] != free_slice)
      handover_moved = handover_moved + 1;
    if (kind == 1 && words_out[HANDOVER_B] > 49)
      fail($sformatf("%s: channel %0d sent %0d words, more than its 12 payload words give", what, HANDOVER_B,
                     words_out[HANDOVER_B]));

    // Kinds 1 and 2 land in the pick window when their event reaches the core
    // between the pick and the restore. A freed slice pulls B when B is not
    // picked, so in kind 3 a pull in that span that leaves B in the free slice
    // met a picked B. The freed slice moves the pick and the restore by some
    // cycles, so there the window is taken from the trial's own egress. In
    // kind 6, A's 48 words followed by its abort word show that A's visit had
    // ended with PARK_RESTORE before the disable.
    case (kind)
      1, 2: met = event_at >= handover_pick + GRANT_CYCLES && event_at < handover_mark - FIRST_WORD;
      3: begin
        event_at = last_out[handover_blockers[0]] + IDLE_PULL - int'(start);
        met = port_of[HANDOVER_B] == free_slice && a_pick >= 0 && event_at >= a_pick + GRANT_CYCLES &&
              event_at < first_out[HANDOVER_B] - int'(start) - FIRST_WORD;
      end
      6: met = words_out[HANDOVER_A] == 49 && event_at < handover_mark;
      default: ;
    endcase
    if ((kind >= 1 && kind <= 3) || kind == 6)
      $display("%s: event at %0d, %0d words of A and %0d of B, B on port %0d%s", what, event_at,
               words_out[HANDOVER_A], words_out[HANDOVER_B], port_of[HANDOVER_B],
               met ? ", inside the pick window" : "");

    // A's codeword closed in its own visit when it closed before B's first
    // word, since B is restored only after that visit ends. No park may then
    // have been counted.
    if (kind == 4 && parks_read) begin
      $display("%s: A's codeword closed at %0d, B's first word at %0d, %0d parks", what, a_end - int'(start),
               first_out[HANDOVER_B] - int'(start), parks - parks_start);
      if (first_out[HANDOVER_B] >= 0 && first_out[HANDOVER_B] <= a_end) begin
        handover_late[kind]++;
        if (first_out[HANDOVER_B] - int'(start) > handover_mark)
          handover_capped++;
      end else begin
        met = 1'b1;
        if (parks != parks_start)
          fail($sformatf("%s: channel %0d's codeword closed in its visit, before channel %0d's first word, but PARK_COUNT went from %0d to %0d",
                         what, HANDOVER_A, HANDOVER_B, parks_start, parks));
      end
    end

    // The word that ends A's codeword also starts its next one, which must
    // begin with the bits that follow.
    if (kind == 4) begin
      offer_words(HANDOVER_A, 12);
      waited = 0;
      while (!(open_busy[HANDOVER_A] && open_index[HANDOVER_A] == 1 && open_word[HANDOVER_A] >= 40) &&
             waited < 1500) begin
        @(negedge clk);
        waited = waited + 1;
      end
      if (waited >= 1500)
        fail($sformatf("%s: channel %0d's next codeword did not reach its 40th word", what, HANDOVER_A));
    end

    // a disable closes the open codeword with one abort word
    if (kind == 5 && aborts_of[HANDOVER_B] - aborts_b != 1)
      fail($sformatf("%s: %0d abort words for channel %0d, expected 1", what, aborts_of[HANDOVER_B] - aborts_b,
                     HANDOVER_B));
    if (kind == 6) begin
      if (aborts_of[HANDOVER_A] - aborts_a != 1)
        fail($sformatf("%s: %0d abort words for channel %0d, expected 1", what, aborts_of[HANDOVER_A] - aborts_a,
                       HANDOVER_A));
      else if (port_of[HANDOVER_A] != free_slice)
        fail($sformatf("%s: abort word of channel %0d on port %0d, not %0d", what, HANDOVER_A, port_of[HANDOVER_A],
                       free_slice));
    end
    if (kind == 7)
      met = port_of[HANDOVER_A] != free_slice;
    if (kind != 0 && met)
      handover_hits[kind]++;

    for (int k = 0; k < PORTS; k++)
      credit_mode[k] = 0;
    drain(200, 6000);
    check_counters(what);

    // Only B, and in kind 7 A, can be pulled here, and a pull moves the rest
    // of an open codeword to the freed slice's port, so each migration shows
    // as one port change.
    if (kind == 3 || kind == 7) begin
      read_ok(ADDR_MIGRATES, migrates);
      if (int'(migrates) != port_moves)
        fail($sformatf("%s: MIGRATE_COUNT %0d with %0d codewords moved to another port", what, migrates,
                       port_moves));
    end
  endtask

  // The undisturbed trial gives the cycles of A's egress and of B's first
  // word. A disable or AXI reset takes effect about 8 cycles after it starts
  // here, so the sweeps of kinds 1 and 2 run from 80 and 72 cycles before
  // B's first word to 8 after it. A freed slice asks for a migration 63 idle
  // cycles after its held visit drains, which is swept over a wider range.
  // Every kind from 1 to 7 must meet its case in at least one trial, and the
  // run stops at the first trial that fails. +kind=N keeps the undisturbed
  // trial and the sweep of kind N alone.
  task automatic test_handover();
    int    kinds [$];
    int    offsets [$];
    int    only_kind;
    string aims [8];
    if ($value$plusargs("kind=%d", only_kind) == 0)
      only_kind = -1;
    aims = '{"", "B disabled inside the pick window", "AXI reset inside the pick window",
             "B pulled for migration inside the pick window, kept", "A's codeword closed in its visit",
             "B toggled while picked", "A disabled after its PARK_RESTORE", "A moved to another slice"};
    handover_moved = 0;
    handover_mark = 0;
    handover_pick = -1;
    handover_capped = 0;
    for (int kind = 0; kind < 8; kind++) begin
      handover_trials[kind] = 0;
      handover_hits[kind] = 0;
      handover_late[kind] = 0;
    end

    // One call site keeps the bench small, since each call of a task with
    // delays is expanded in place. The sweeps are listed once the first trial
    // has given its cycles.
    kinds.push_back(0);
    offsets.push_back(0);
    for (int i = 0; i < kinds.size(); i++) begin
      handover_trial(kinds[i], offsets[i]);
      if (errors > 0) begin
        $display("handover: stopped after the first failing trial");
        break;
      end
      if (i > 0)
        continue;
      if (handover_mark < 100 || handover_pick < 0) begin
        fail($sformatf("handover: undisturbed trial gave B's first word at %0d cycles, A's word %0d at %0d",
                       handover_mark, PICK_WORDS, handover_pick));
        break;
      end
      for (int offset = handover_mark - 80; offset <= handover_mark + 8; offset += 4) begin
        kinds.push_back(1);
        offsets.push_back(offset);
      end
      for (int offset = handover_mark - 72; offset <= handover_mark + 8; offset += 4) begin
        kinds.push_back(2);
        offsets.push_back(offset);
      end
      for (int offset = -180; offset <= -100; offset += 20) begin
        kinds.push_back(3);
        offsets.push_back(offset);
      end
      for (int offset = -99; offset <= 30; offset += 3) begin
        kinds.push_back(3);
        offsets.push_back(offset);
      end
      for (int offset = handover_mark - 48; offset <= handover_mark - 30; offset++) begin
        kinds.push_back(4);
        offsets.push_back(offset);
      end
      for (int offset = handover_mark - 80; offset <= handover_mark - 48; offset += 2) begin
        kinds.push_back(5);
        offsets.push_back(offset);
      end
      for (int offset = handover_mark - 60; offset <= handover_mark - 4; offset += 2) begin
        kinds.push_back(6);
        offsets.push_back(offset);
      end
      for (int offset = -195; offset <= 45; offset += 12) begin
        kinds.push_back(7);
        offsets.push_back(offset);
      end
      for (int j = kinds.size() - 1; j > 0; j--)
        if (only_kind >= 0 && kinds[j] != only_kind) begin
          kinds.delete(j);
          offsets.delete(j);
        end
    end

    $display("handover: channel %0d went on in another slice in %0d of %0d trials", HANDOVER_B, handover_moved,
             handover_trials[0] + handover_trials[3]);
    if (errors > 0)
      return;
    for (int kind = 1; kind < 8; kind++) begin
      if (handover_trials[kind] == 0)
        continue;
      $display("handover kind %0d: %s in %0d of %0d trials", kind, aims[kind], handover_hits[kind],
               handover_trials[kind]);
      if (handover_hits[kind] == 0)
        fail($sformatf("handover kind %0d: no trial met its case (%s)", kind, aims[kind]));
    end
    if (handover_trials[4] > 0)
      $display("handover kind 4: A parked before its codeword closed in %0d trials, %0d of them after a cap that took some of its last words",
               handover_late[4], handover_capped);
    if (handover_trials[4] > 0 && handover_late[4] == 0)
      fail("handover kind 4: no trial parked A before its codeword closed, so the sweep missed the pick");
  endtask

  // HANDOVER ON A WEST SLICE
  // Channel A, parked in slice 4, is fed one word every 6 cycles, a little
  // slower than the slice folds, so that the visit reads each word as it
  // comes and A's area empties for a cycle while the read of the latest word
  // is still on its way. One word of channel B, also parked in slice 4, makes
  // the visit ask for B early. Every trial repeats the setup exactly, and the
  // sweep of A's second word and of B's word moves the pick over the cycles of
  // one word of A and over two scans of the lone asking slice.
  //
  // However the pick lands, the visit takes at most the words that A's area
  // holds at the pick, and A's later words wait for its next visit. Only slice
  // 4 asks here, so the pick follows B's word within a scan or two, and every
  // word of A that leaves before B's first egress word must have been taken
  // within PICK_BOUND cycles of B's word.
  localparam int WEST_A          = 44;
  localparam int WEST_B          = 46;
  localparam int WEST_SLICE      = 4;
  localparam int TRICKLE_WORDS   = 24;
  localparam int TRICKLE_SPACING = 6;
  localparam int PICK_BOUND      = 64;

  int west_blockers [3] = '{48, 50, 52};
  int west_trials;
  int west_cut;                               // trials in which B's visit began while A still had words coming
  int west_latest;                            // latest word of A carried before B, in cycles after B's word

  // A takes slice 4, the first west slice to ask after the reset, and the
  // blockers the other three, which are held on their egress.
  task automatic west_setup();
    int          waited;
    logic [63:0] mask;

    restart();
    start_up();
    mask = '0;
    mask[WEST_A] = 1'b1;
    mask[WEST_B] = 1'b1;
    foreach (west_blockers[i])
      mask[west_blockers[i]] = 1'b1;
    set_sides(mask);
    set_enables(mask);

    for (int k = WEST_SLICE + 1; k < PORTS; k++)
      credit_mode[k] = 1;
    offer_words(WEST_A, 12);
    foreach (west_blockers[i])
      offer_words(west_blockers[i], 16);
    waited = 0;
    while ((words_out[WEST_A] < 48 || words_out[west_blockers[0]] == 0 || words_out[west_blockers[1]] == 0 ||
            words_out[west_blockers[2]] == 0) && waited < 1500) begin
      @(negedge clk);
      waited = waited + 1;
    end
    wait_cycles(60);
    offer_words(WEST_B, 12);
    waited = 0;
    while (words_out[WEST_B] < 48 && waited < 1500) begin
      @(negedge clk);
      waited = waited + 1;
    end
    wait_cycles(60);

    if (port_of[WEST_A] != WEST_SLICE || port_of[WEST_B] != WEST_SLICE)
      fail($sformatf("setup of west handover: channels %0d and %0d on ports %0d and %0d, not %0d", WEST_A, WEST_B,
                     port_of[WEST_A], port_of[WEST_B], WEST_SLICE));
    foreach (west_blockers[i])
      if (port_of[west_blockers[i]] <= WEST_SLICE)
        fail($sformatf("setup of west handover: channel %0d on port %0d", west_blockers[i],
                       port_of[west_blockers[i]]));
  endtask

  // payload bits of a channel's stream that have left on egress
  function automatic longint payload_out(input int c);
    if (open_busy[c] && !open_retired[c])
      return longint'(open_index[c]) * PAYLOAD_BITS
             + ((open_word[c] < TAIL_FIRST) ? 32 * open_word[c] : PAYLOAD_BITS);
    return longint'(stream_next[c]) * PAYLOAD_BITS;
  endfunction

  task automatic west_trial(input int second, input int b_offset);
    int          slots [$];
    int          first_a;
    int          first_b;
    int          b_taken;
    int          b_first;
    int          carried;
    int          allowed;
    int          waited;
    int unsigned start;
    string       what;

    what = $sformatf("west handover, A's second word at %0d, B's word at %0d", second, b_offset);
    watchdog_cycles = cycle + 12000;
    west_setup();
    mark_egress();

    // one ingress entry a cycle, -1 for none
    for (int i = 0; i < second + TRICKLE_SPACING * (TRICKLE_WORDS - 2) + 1; i++)
      slots.push_back(-1);
    slots[0] = WEST_A;
    for (int n = 1; n < TRICKLE_WORDS; n++)
      slots[second + TRICKLE_SPACING * (n - 1)] = WEST_A;
    for (int i = b_offset; i < slots.size(); i++)
      if (slots[i] < 0) begin
        slots[i] = WEST_B;
        break;
      end

    first_a = stream[WEST_A].size();
    first_b = stream[WEST_B].size();
    watch_data.delete();
    watch_cycle.delete();
    watch_channel = WEST_A;
    start = cycle;
    foreach (slots[i])
      urgent_plan.push_back(slots[i]);

    // The words of A that left before B's first word are read at the edge of
    // that word, before A can send again on the same port.
    b_taken = -1;
    b_first = -1;
    carried = -1;
    waited = 0;
    while ((b_first < 0 || words_out[WEST_A] < 4 * TRICKLE_WORDS - 4) && waited < 3000) begin
      @(negedge clk);
      waited = waited + 1;
      if (b_taken < 0 && stream[WEST_B].size() > first_b)
        b_taken = int'(cycle) - 1;
      if (b_first < 0 && first_out[WEST_B] >= 0) begin
        b_first = first_out[WEST_B];
        carried = int'((payload_out(WEST_A) - 1) / 128) - first_a;
      end
    end
    watch_channel = -1;
    west_trials++;

    if (b_first < 0 || b_taken < 0 || carried >= watch_cycle.size()) begin
      fail($sformatf("%s: channels %0d and %0d sent %0d and %0d words", what, WEST_A, WEST_B, words_out[WEST_A],
                     words_out[WEST_B]));
    end else begin
      allowed = 0;
      foreach (watch_cycle[i])
        if (int'(watch_cycle[i]) <= b_taken + PICK_BOUND)
          allowed = i + 1;
      if (carried >= 0 && int'(watch_cycle[carried]) - b_taken > west_latest)
        west_latest = int'(watch_cycle[carried]) - b_taken;
      if (carried + 1 < TRICKLE_WORDS)
        west_cut++;
      $display("%s: B's word taken at %0d and its first egress word at %0d, %0d of A's %0d words before it",
               what, b_taken - int'(start), b_first - int'(start), carried + 1, TRICKLE_WORDS);
      if (carried >= allowed)
        fail($sformatf("%s: A's word %0d, taken %0d cycles after B's word, left before B's first word", what,
                       carried, int'(watch_cycle[carried]) - b_taken));
    end

    for (int k = 0; k < PORTS; k++)
      credit_mode[k] = 0;
    drain(200, 6000);
    check_counters(what);
  endtask

  // A's words come every 6 cycles and the scans every 9, so three values of
  // A's second word meet every phase between the two, and 18 values of B's
  // word cover two scans.
  task automatic test_west_handover();
    int seconds [$];
    int offsets [$];
    west_trials = 0;
    west_cut = 0;
    west_latest = -1000;
    for (int second = 40; second <= 42; second++)
      for (int offset = 38; offset <= 55; offset++) begin
        seconds.push_back(second);
        offsets.push_back(offset);
      end
    foreach (seconds[i]) begin
      west_trial(seconds[i], offsets[i]);
      if (errors > 0) begin
        $display("west handover: stopped after the first failing trial");
        return;
      end
    end
    $display("west handover: B's visit began while A still had words coming in %0d of %0d trials, latest word of A before it taken %0d cycles after B's word",
             west_cut, west_trials, west_latest);
    if (west_cut == 0)
      fail("west handover: no trial picked B while A's visit ran");
  endtask

  // AXI REGISTERS
  task automatic axi_same_cycle(input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    int waited;
    @(negedge clk);
    write_outstanding = 1'b1;
    read_outstanding = 1'b1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    {aw_done, w_done, ar_done, b_done, r_done} = '0;
    read_data = 'x;
    waited = 0;
    while (!(b_done && r_done) && waited < 64) begin
      wait_axi_edge();
      if (s_axi_awvalid && s_axi_awready)
        aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready)
        w_done = 1'b1;
      if (s_axi_arvalid && s_axi_arready)
        ar_done = 1'b1;
      if (s_axi_bvalid && !b_done) begin
        b_done = 1'b1;
        if (s_axi_bresp !== OKAY)
          fail("same-cycle write not OKAY");
      end
      if (s_axi_rvalid && !r_done) begin
        r_done = 1'b1;
        read_data = s_axi_rdata;
        if (s_axi_rresp !== OKAY)
          fail("same-cycle read not OKAY");
      end
      @(negedge clk);
      if (aw_done)
        s_axi_awvalid = 1'b0;
      if (w_done)
        s_axi_wvalid = 1'b0;
      if (ar_done)
        s_axi_arvalid = 1'b0;
      if (b_done)
        s_axi_bready = 1'b0;
      if (r_done)
        s_axi_rready = 1'b0;
      if (b_done)
        write_outstanding = 1'b0;
      if (r_done)
        read_outstanding = 1'b0;
      waited = waited + 1;
    end
    if (!(b_done && r_done))
      fail("same-cycle write and read did not both finish");
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    write_outstanding = 1'b0;
    read_outstanding = 1'b0;
  endtask

  // Words for one channel every cycle across an enable write: the count of
  // drops shows the cycle from which the write applied.
  task automatic enable_timing(input int c, input bit enable, input int step);
    int unsigned accepted [$];
    logic [31:0] drops_before;
    logic [31:0] count_after;
    logic [1:0]  response;
    int          dropped;
    int          applied;
    int unsigned response_cycle;

    read_ok(ADDR_DROP, drops_before);
    traffic_mode = 0;
    unchecked[c] = 1'b1;
    if (enable)
      words_out[c] = 0;
    accepted.delete();
    fork
      begin
        axi_write(ADDR_ENABLE_LO, enable ? (32'h1 << c) : 32'h0, 4'hF, response);
        response_cycle = last_b_cycle;
        wait_cycles(10);
      end
      begin
        for (int i = 0; i < 60; i++) begin
          @(posedge clk);
          if (in_valid && in_ready && in_channel == 6'(c))
            accepted.push_back(cycle);
          if (write_outstanding || last_b_cycle + 8 > cycle)
            if (i % step == 0)
              urgent_plan.push_back(c);
        end
      end
    join
    wait_plan_empty(100);
    read_ok(ADDR_DROP, count_after);
    dropped = int'(count_after - drops_before);
    if (enable) begin
      applied = (dropped < accepted.size()) ? int'(accepted[dropped]) : -1;
      $display("enable applied from cycle %0d, write response at %0d (%0d words, %0d dropped)",
               applied, response_cycle, accepted.size(), dropped);
    end else begin
      applied = (accepted.size() - dropped < accepted.size() && accepted.size() >= dropped)
                ? int'(accepted[accepted.size() - dropped]) : -1;
      $display("disable applied from cycle %0d, write response at %0d (%0d words, %0d dropped)",
               applied, response_cycle, accepted.size(), dropped);
    end
    // The response is offered one AXI cycle (two core cycles) before the edge
    // that takes it here, since bready is already high.
    if (applied < int'(response_cycle) - 2 || applied > int'(response_cycle) + 4 + step)
      fail($sformatf("%s of channel %0d applied from cycle %0d, the write response was at %0d",
                     enable ? "enable" : "disable", c, applied, response_cycle));

  endtask

  task automatic test_axi();
    logic [11:0] unmapped [12] = '{12'h030, 12'h034, 12'h0FC, 12'h200, 12'h204, 12'h2FC,
                                   12'h300, 12'h400, 12'h800, 12'h900, 12'h920, 12'hFFC};
    logic [31:0] value;
    logic [31:0] status;
    logic [1:0]  response;
    int          now;
    int          later;
    int unsigned written_cycle;

    watchdog_cycles = 20000;
    start_up();

    // reset values
    read_status(status);
    if (status[0] !== 1'b1)
      fail("STATUS core ready low after in_ready rose");
    if (status[15:8] != 0)
      fail("STATUS shows slices running after reset");
    expect_register(ADDR_URGENCY, 32'd1024, "reset value");
    expect_register(ADDR_DROP, 32'h0, "reset value");
    expect_register(ADDR_CODEWORDS, 32'h0, "reset value");
    expect_register(ADDR_PARKS, 32'h0, "reset value");
    expect_register(ADDR_MIGRATES, 32'h0, "reset value");
    expect_register(ADDR_ENABLE_LO, 32'h0, "reset value");
    expect_register(ADDR_ENABLE_HI, 32'h0, "reset value");
    expect_register(ADDR_SIDE_LO, 32'h0, "reset value");
    expect_register(ADDR_SIDE_HI, 32'h0, "reset value");
    read_ok(ADDR_NOW, value);
    if (value > (cycle / 5) || value[31:20] != 0)
      fail($sformatf("NOW reads %h, %0d cycles after reset", value, cycle));
    for (int c = 0; c < CHANNELS; c++)
      expect_register(ADDR_OFFSET + 12'(4 * c), 32'h0, "reset value");
    wait_cycles(200);
    read_status(status);
    if (status[23:16] != 0)
      fail($sformatf("STATUS shows slice clocks %b on after reset with no work", status[23:16]));

    // read and write
    write_ok(ADDR_URGENCY, 32'hFFFF_FFFF);
    expect_register(ADDR_URGENCY, 32'h000F_FFFF, "URGENCY");
    write_ok(ADDR_URGENCY, 32'h0001_2345);
    expect_register(ADDR_URGENCY, 32'h0001_2345, "URGENCY");
    write_ok(ADDR_SIDE_LO, 32'h1234_5678);
    write_ok(ADDR_SIDE_HI, 32'h9ABC_DEF0);
    write_ok(ADDR_ENABLE_LO, 32'hA5A5_5A5A);
    write_ok(ADDR_ENABLE_HI, 32'h0FF0_F00F);
    expect_register(ADDR_ENABLE_LO, 32'hA5A5_5A5A, "ENABLE_LO");
    expect_register(ADDR_ENABLE_HI, 32'h0FF0_F00F, "ENABLE_HI");
    expect_register(ADDR_SIDE_LO, 32'h1234_5678, "SIDE_LO");
    expect_register(ADDR_SIDE_HI, 32'h9ABC_DEF0, "SIDE_HI");
    for (int c = 0; c < CHANNELS; c++)
      write_ok(ADDR_OFFSET + 12'(4 * c), 32'hFFF0_0000 | ((32'h0_5A5A5 + 32'(c) * 32'h1_1111) & 32'hF_FFFF));
    for (int c = 0; c < CHANNELS; c++)
      expect_register(ADDR_OFFSET + 12'(4 * c), (32'h0_5A5A5 + 32'(c) * 32'h1_1111) & 32'hF_FFFF, "OFFSET");

    // write strobes
    write_ok(ADDR_ENABLE_LO, 32'h0);
    axi_write(ADDR_ENABLE_LO, 32'h1122_3344, 4'b0101, response);
    expect_register(ADDR_ENABLE_LO, 32'h0022_0044, "strobes 0101");
    axi_write(ADDR_ENABLE_LO, 32'hFFFF_FFFF, 4'b1000, response);
    expect_register(ADDR_ENABLE_LO, 32'hFF22_0044, "strobes 1000");
    write_ok(ADDR_OFFSET + 28, 32'h0);
    axi_write(ADDR_OFFSET + 28, 32'h000A_BCDE, 4'b0001, response);
    expect_register(ADDR_OFFSET + 28, 32'h0000_00DE, "strobes 0001");
    axi_write(ADDR_OFFSET + 28, 32'h00FA_BCDE, 4'b0100, response);
    expect_register(ADDR_OFFSET + 28, 32'h000A_00DE, "strobes 0100");
    axi_write(ADDR_OFFSET + 28, 32'h1234_5678, 4'b0000, response);
    expect_register(ADDR_OFFSET + 28, 32'h000A_00DE, "strobes 0000");
    axi_write(ADDR_URGENCY, 32'h0000_7700, 4'b0010, response);
    expect_register(ADDR_URGENCY, 32'h0001_7745, "URGENCY strobes 0010");
    write_ok(ADDR_ENABLE_LO, 32'h0);
    write_ok(ADDR_ENABLE_HI, 32'h0);
    write_ok(ADDR_SIDE_LO, 32'h0);
    write_ok(ADDR_SIDE_HI, 32'h0);

    // read-only registers answer OKAY and keep their value
    write_ok(ADDR_ID, 32'h0);
    write_ok(ADDR_STATUS, 32'hFFFF_FFFF);
    write_ok(ADDR_CODEWORDS, 32'hFFFF_FFFF);
    write_ok(ADDR_PARKS, 32'hFFFF_FFFF);
    write_ok(ADDR_MIGRATES, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, 32'h4357_4131, "ID after write");
    expect_register(ADDR_CODEWORDS, 32'h0, "CODEWORD_COUNT after write");
    expect_register(ADDR_PARKS, 32'h0, "PARK_COUNT after write");
    expect_register(ADDR_MIGRATES, 32'h0, "MIGRATE_COUNT after write");
    read_status(status);
    if (status[15:8] != 0 || status[0] != 1'b1)
      fail($sformatf("STATUS %h after a write to it", status));

    // drops, and a write clears them
    offer_words(9, 5);
    wait_plan_empty(100);
    wait_cycles(8);
    expect_register(ADDR_DROP, 32'd5, "DROP_COUNT after 5 words");
    write_ok(ADDR_DROP, 32'h0000_1234);
    expect_register(ADDR_DROP, 32'h0, "DROP_COUNT after a write");
    drops_low = 0;
    drops_high = 0;

    // NOW: loaded by a write, one tick every 5 cycles, wraps at 2^20
    write_ok(ADDR_NOW, 32'h000F_FFF0);
    written_cycle = last_b_cycle;
    read_ok(ADDR_NOW, value);
    now = int'(value);
    if (value[31:20] != 0 || ((now - 32'hF_FFF0) & 20'hFFFFF) > int'((cycle - written_cycle) / 5) + 2)
      fail($sformatf("NOW reads %h %0d cycles after 0xFFFF0 was written", value, cycle - written_cycle));
    written_cycle = cycle;
    wait_cycles(500);
    read_ok(ADDR_NOW, value);
    later = int'(value);
    if (((later - now) & 20'hFFFFF) < int'((cycle - written_cycle) / 5) - 2 ||
        ((later - now) & 20'hFFFFF) > int'((cycle - written_cycle) / 5) + 2)
      fail($sformatf("NOW went from %h to %h in %0d cycles", now, later, cycle - written_cycle));

    // unmapped addresses
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, response);
      if (response !== SLVERR)
        fail($sformatf("write to unmapped %h answered %b", unmapped[i], response));
      axi_read(unmapped[i], value, response);
      if (response !== SLVERR || value !== 32'h0)
        fail($sformatf("read of unmapped %h answered %b with %h", unmapped[i], response, value));
    end
    expect_register(ADDR_OFFSET, 32'h0_5A5A5, "OFFSET[0] after unmapped writes");
    expect_register(ADDR_OFFSET + 4, (32'h0_5A5A5 + 32'h1_1111) & 32'hF_FFFF, "OFFSET[1] after unmapped writes");
    expect_register(ADDR_OFFSET + 12'h0FC, (32'h0_5A5A5 + 32'd63 * 32'h1_1111) & 32'hF_FFFF, "OFFSET[63] after unmapped writes");
    expect_register(ADDR_ENABLE_LO, 32'h0, "ENABLE_LO after unmapped writes");
    expect_register(ADDR_ID, 32'h4357_4131, "ID after unmapped writes");
    expect_register(ADDR_URGENCY, 32'h0001_7745, "URGENCY after unmapped writes");

    // a write and a read in the same cycle: the write goes first
    axi_same_cycle(ADDR_URGENCY, 32'h0000_0777, value);
    if (value !== 32'h0000_0777)
      fail($sformatf("read beside a write of URGENCY returned %h, not the value written", value));
    axi_same_cycle(ADDR_OFFSET + 36, 32'h000C_0FFE, value);
    if (value !== 32'h000C_0FFE)
      fail($sformatf("read beside a write of OFFSET[9] returned %h", value));

    // back-pressure on the responses
    ready_delay = 3;
    write_ok(ADDR_OFFSET + 40, 32'h0003_1337);
    expect_register(ADDR_OFFSET + 40, 32'h0003_1337, "read with back-pressure");
    ready_delay = 0;

    // phase pulses in and out of phase, with accesses between them
    // A pulse reaches the divider two edges after the decision, where the
    // divider goes high anyway if it is high now.
    for (int i = 0; i < 12; i++) begin
      @(negedge clk);
      if ((i % 2 == 0) != axi_high)
        @(negedge clk);
      @(posedge clk);
      sync_request = 1'b1;
      write_ok(ADDR_OFFSET + 44, 32'(i * 4099));
      expect_register(ADDR_OFFSET + 44, 32'(i * 4099), "access after a phase pulse");
    end

    // when an enable reaches the core
    enable_timing(5, 1'b1, 1);
    enable_timing(5, 1'b0, 3);
    drops_low = 0;
    drops_high = 0;
    write_ok(ADDR_DROP, 32'h0);
    expect_register(ADDR_DROP, 32'h0, "DROP_COUNT cleared");
    expect_register(ADDR_ID, 32'h4357_4131, "identifier at the end");
  endtask

  // MAIN
  initial begin
    bit ok;
    logic [127:0] payload_words [0:111];
    logic [31:0]  coded_words [0:506];
    bit payload [PAYLOAD_BITS];
    bit coded [CODED_BITS];
    int mismatches;

    watchdog_cycles = 0;
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed) == 0)
      seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'(seed), 32'(seed * 2654435761)};
    void'(random64());

    // reference against the model's vectors
    ok = load_tables();
    if (!ok)
      fail("code tables in tests/cases/ are missing or unreadable");
    for (int i = 0; i < 112; i++)
      payload_words[i] = 'x;
    for (int i = 0; i < 507; i++)
      coded_words[i] = 'x;
    $readmemh("tests/cases/codeword_2_payload.hex", payload_words);
    $readmemh("tests/cases/codeword_2_coded.hex", coded_words);
    for (int i = 0; i < PAYLOAD_BITS; i++)
      payload[i] = payload_words[i / 128][127 - i % 128];
    encode(payload, coded);
    mismatches = 0;
    for (int w = 0; w < 507; w++)
      if (coded_word(coded, w) !== coded_words[w])
        mismatches = mismatches + 1;
    if (mismatches != 0)
      fail($sformatf("bench reference differs from tests/cases/codeword_2 in %0d words", mismatches));

    $display("test %s, period %f ns, seed %0d", test_name, period_ns, seed);
    case (test_name)
      "workload":   test_workload();
      "idle":       test_idle();
      "core_reset": begin
        test_core_reset();
        restart();
        test_mode_resets();
      end
      "axi_reset":  test_axi_reset();
      "disable": begin
        test_disable();
        restart();
        test_aborts();
        restart();
        test_discard();
        restart();
        test_held_enable();
        restart();
        test_enable_edge();
      end
      "deadlines": begin
        test_deadlines();
        restart();
        test_ranks();
        restart();
        test_tail_pick();
        restart();
        test_own_deadline();
      end
      "credits": begin
        test_credits();
        restart();
        test_migrate();
        restart();
        test_moved_codeword();
        restart();
        test_start_spread();
      end
      "axi":        test_axi();
      "handover": begin
        test_handover();
        test_west_handover();
      end
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    $display("cycles %0d, words accepted %0d, codewords checked %0d, abort words %0d (%0d with no codeword open), port changes %0d",
             cycle, accepted_words, completed_total, aborts_seen, stray_aborts, port_moves);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
