// Per-channel payload staging in four interleaved single-port banks, one write and up to four reads a cycle.
module cwa_payload_store
  import cwa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,              // core_rst_n
  input  logic [CHANNELS-1:0]   ch_enable,

  // WRITE FROM THE INGRESS
  input  logic                  wr_valid,
  input  logic [5:0]            wr_channel,
  input  logic [127:0]          wr_data,

  output logic [CHANNELS*5-1:0] staged_words,
  // The changes of the counts, in the cycle in which they are counted.
  output logic                  count_write_valid,
  output logic [5:0]            count_write_channel,
  output logic [3:0]            count_pop_valid,
  output logic [23:0]           count_pop_channel,

  // READS FOR THE SLICES
  input  logic [SLICES-1:0]     rd_req,
  input  logic [SLICES*6-1:0]   rd_channel,
  input  logic [SLICES-1:0]     rd_pop,
  output logic [SLICES-1:0]     rd_ack,
  output logic [SLICES-1:0]     rd_data_valid,
  output logic [SLICES*128-1:0] rd_data
);

  localparam int BANKS = 4;

  // Word n of channel c (n counted from the last time the area was emptied, modulo 16)
  // lies in bank (n + c) mod 4 at address 4c + n div 4. Consecutive words of one channel,
  // and the same word of consecutive channels, land in different banks.
  function automatic logic [1:0] bank_of(input logic [1:0] channel_low, input logic [1:0] position_low);
    return position_low + channel_low;
  endfunction

  logic [CHANNELS-1:0][3:0] read_pointer;
  logic [CHANNELS-1:0][4:0] staged;
  logic [CHANNELS-1:0][3:0] staged_low;

  // WRITE STAGES
  // The first stage holds the word and its channel, and counts it. The second holds its bank
  // and address, formed from the channel's read position and staged count, which already
  // count the word before it.
  // The second stage takes its bank in the next cycle ahead of every read, so the ingress
  // never waits for a bank and a read never passes a write.
  logic         incoming_valid;
  logic [5:0]   incoming_channel;
  logic [127:0] incoming_data;
  logic [3:0]   incoming_position;
  logic         placed_valid;
  logic [1:0]   placed_bank;
  logic [7:0]   placed_address;
  logic [127:0] placed_data;

  // The write position is the read position plus the staged count, modulo 16.
  assign incoming_position = read_pointer[incoming_channel] + staged_low[incoming_channel];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      incoming_valid <= 1'b0;
      placed_valid   <= 1'b0;
    end else begin
      incoming_valid <= wr_valid;
      placed_valid   <= incoming_valid;
    end
  end

  // The incoming word is taken every cycle and used only behind incoming_valid. With
  // wr_valid as its enable, the ingress head's lookups reached a clock gate's enable.
  always_ff @(posedge clk) begin
    incoming_channel <= wr_channel;
    incoming_data    <= wr_data;
    if (incoming_valid) begin
      placed_bank    <= bank_of(incoming_channel[1:0], incoming_position[1:0]);
      placed_address <= {incoming_channel, incoming_position[3:2]};
      placed_data    <= incoming_data;
    end
  end

  // READ LOOKUP
  // A slice that reads the channel of its previous grant again finds the word position in
  // its own cache and can be granted in the next cycle. Other requests go to one of two
  // lookup units, each serving four slices round robin: the unit takes the request in one
  // cycle and reads the channel's read pointer in the next, in time for the pointer move
  // of a pop granted two cycles before. A cache is dropped when another slice pops its
  // channel, and every cache is dropped when any channel is disabled or enabled, so that
  // no cached position outlives the emptying of its area.
  localparam int UNITS       = 2;
  localparam int UNIT_SLICES = SLICES / UNITS;

  logic [SLICES-1:0]      lookup_open;
  logic [SLICES-1:0]      lookup_hit;
  logic [SLICES-1:0]      lookup_wanted;
  logic [SLICES-1:0]      lookup_busy;
  logic [SLICES-1:0]      lookup_valid;
  logic [SLICES-1:0][1:0] target_bank;
  logic [SLICES-1:0][5:0] target_channel;
  logic [SLICES-1:0][3:0] target_position;
  logic [SLICES-1:0]      target_pop;
  logic [SLICES-1:0]      cache_valid;
  logic [SLICES-1:0][5:0] cache_channel;
  logic [SLICES-1:0][3:0] cache_position;
  logic [SLICES-1:0]      cache_stale;
  logic [CHANNELS-1:0]    enable_q;
  logic                   enable_changed;

  assign enable_changed = enable_q != ch_enable;

  always_ff @(posedge clk) begin
    if (!rst_n)
      enable_q <= '0;
    else
      enable_q <= ch_enable;
  end

  assign lookup_open   = rd_req & ~lookup_valid & ~lookup_busy;
  assign lookup_wanted = lookup_open & ~lookup_hit;

  for (genvar s = 0; s < SLICES; s++) begin : g_cache
    logic [5:0] channel;

    assign channel       = rd_channel[s*6 +: 6];
    assign lookup_hit[s] = cache_valid[s] && !cache_stale[s] && channel == cache_channel[s];

    always_ff @(posedge clk) begin
      if (!rst_n || enable_changed)
        cache_valid[s] <= 1'b0;
      else if (rd_ack[s])
        cache_valid[s] <= 1'b1;
      else if (cache_stale[s])
        cache_valid[s] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (rd_ack[s]) begin
        cache_channel[s]  <= target_channel[s];
        cache_position[s] <= target_position[s] + 4'(target_pop[s]);
      end
    end
  end

  for (genvar u = 0; u < UNITS; u++) begin : g_lookup_unit
    logic [UNIT_SLICES-1:0] wanted;
    logic [UNIT_SLICES-1:0] masked;
    logic [UNIT_SLICES-1:0] pick;
    logic [UNIT_SLICES-1:0] taken;
    logic [UNIT_SLICES-1:0] priority_mask;
    logic [UNIT_SLICES-1:0] serving;
    logic [5:0]             taken_channel;
    logic                   taken_pop;
    logic [5:0]             channel;
    logic                   pop;
    logic [3:0]             position;

    assign wanted = lookup_wanted[u*UNIT_SLICES +: UNIT_SLICES];
    assign masked = wanted & priority_mask;
    assign pick   = (masked != '0) ? masked : wanted;
    assign taken  = pick & (~pick + 1'b1);

    always_comb begin
      taken_channel = '0;
      taken_pop     = 1'b0;
      for (int i = 0; i < UNIT_SLICES; i++) begin
        taken_channel = taken_channel | (taken[i] ? rd_channel[(u*UNIT_SLICES + i)*6 +: 6] : 6'd0);
        taken_pop     = taken_pop | (taken[i] & rd_pop[u*UNIT_SLICES + i]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_mask <= '1;
        serving       <= '0;
      end else begin
        if (wanted != '0)
          priority_mask <= ~((taken << 1) - 1'b1);
        serving <= taken;
      end
    end

    always_ff @(posedge clk) begin
      if (wanted != '0) begin
        channel <= taken_channel;
        pop     <= taken_pop;
      end
    end

    assign position = read_pointer[channel];
    assign lookup_busy[u*UNIT_SLICES +: UNIT_SLICES] = serving;

    for (genvar i = 0; i < UNIT_SLICES; i++) begin : g_target
      localparam int S = u*UNIT_SLICES + i;

      always_ff @(posedge clk) begin
        if (serving[i]) begin
          target_channel[S]  <= channel;
          target_position[S] <= position;
          target_bank[S]     <= bank_of(channel[1:0], position[1:0]);
          target_pop[S]      <= pop;
        end else if (lookup_open[S] && lookup_hit[S]) begin
          target_channel[S]  <= cache_channel[S];
          target_position[S] <= cache_position[S];
          target_bank[S]     <= bank_of(cache_channel[S][1:0], cache_position[S][1:0]);
          target_pop[S]      <= rd_pop[S];
        end
      end
    end
  end

  // The target's bank is registered with its position, off the bank arbitration's path.
  for (genvar s = 0; s < SLICES; s++) begin : g_lookup_valid
    always_ff @(posedge clk) begin
      if (!rst_n)
        lookup_valid[s] <= 1'b0;
      else if (rd_ack[s] || !rd_req[s])
        lookup_valid[s] <= 1'b0;
      else if (lookup_busy[s] || (lookup_open[s] && lookup_hit[s]))
        lookup_valid[s] <= 1'b1;
    end
  end

  // BANK ARBITRATION
  // Each free bank grants one of the slices that want it, round robin from the slice
  // after its last grant. rd_ack depends on flops only.
  logic [BANKS-1:0][SLICES-1:0] grant;
  logic [BANKS-1:0][SLICES-1:0] priority_mask;
  logic [BANKS-1:0]             bank_write;
  logic [BANKS-1:0]             bank_chip_enable;
  logic [BANKS-1:0]             bank_write_enable;
  logic [BANKS-1:0][7:0]        bank_address;
  logic [BANKS-1:0][127:0]      bank_read_data;
  logic [127:0]                 write_data_q;
  logic [BANKS-1:0][SLICES-1:0] read_slice_first;
  logic [BANKS-1:0][SLICES-1:0] read_slice_second;
  logic [BANKS-1:0]             pop_valid;
  logic [BANKS-1:0][5:0]        pop_channel;

  logic [SLICES-1:0][7:0] target_address;

  for (genvar s = 0; s < SLICES; s++) begin : g_target_address
    assign target_address[s] = {target_channel[s], target_position[s][3:2]};
  end

  // A bank that writes grants nothing. The write is applied after the arbitration
  // rather than to its requests, so that it stays off the long path to the pop registers.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [SLICES-1:0] request;
    logic [SLICES-1:0] masked;
    logic [SLICES-1:0] pick;
    logic [SLICES-1:0] winner;
    logic              requested;
    logic [7:0]        read_address;
    logic              winner_pop;
    logic              read_pop;

    assign bank_write[b] = placed_valid && placed_bank == 2'(b);

    for (genvar s = 0; s < SLICES; s++) begin : g_request
      assign request[s] = lookup_valid[s] && target_bank[s] == 2'(b);
    end

    assign masked    = request & priority_mask[b];
    assign pick      = (masked != '0) ? masked : request;
    assign winner    = pick & (~pick + 1'b1);
    assign requested = request != '0 && !bank_write[b];
    assign grant[b]  = bank_write[b] ? '0 : winner;

    always_comb begin
      read_address = '0;
      winner_pop   = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        read_address = read_address | (winner[s] ? target_address[s] : 8'd0);
        winner_pop   = winner_pop | (winner[s] & target_pop[s]);
      end
    end

    assign read_pop = winner_pop && !bank_write[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_mask[b]     <= '1;
        bank_chip_enable[b]  <= 1'b0;
        bank_write_enable[b] <= 1'b0;
        read_slice_first[b]  <= '0;
        read_slice_second[b] <= '0;
        pop_valid[b]         <= 1'b0;
      end else begin
        if (requested)
          priority_mask[b] <= ~((winner << 1) - 1'b1);
        bank_chip_enable[b]  <= bank_write[b] | requested;
        bank_write_enable[b] <= bank_write[b];
        read_slice_first[b]  <= grant[b];
        read_slice_second[b] <= read_slice_first[b];
        pop_valid[b]         <= read_pop;
      end
    end

    always_ff @(posedge clk) begin
      if (bank_write[b])
        bank_address[b] <= placed_address;
      else if (requested)
        bank_address[b] <= read_address;
      if (read_pop)
        pop_channel[b] <= read_address[7:2];
    end

    cwa_sram_256x128 u_bank (
      .clk          (clk),
      .chip_enable  (bank_chip_enable[b]),
      .write_enable (bank_write_enable[b]),
      .address      (bank_address[b]),
      .write_data   (write_data_q),
      .read_data    (bank_read_data[b])
    );
  end

  // A pop granted to another slice in the previous cycle makes a cached position stale.
  for (genvar s = 0; s < SLICES; s++) begin : g_cache_stale
    logic [BANKS-1:0] own_read;

    for (genvar b = 0; b < BANKS; b++) begin : g_own_read
      assign own_read[b] = read_slice_first[b][s];
    end

    always_comb begin
      cache_stale[s] = 1'b0;
      for (int b = 0; b < BANKS; b++)
        cache_stale[s] = cache_stale[s]
                       | (pop_valid[b] && !own_read[b] && pop_channel[b] == cache_channel[s]);
    end
  end

  // Only one bank writes in a cycle, so all four share one data register.
  always_ff @(posedge clk) begin
    if (placed_valid)
      write_data_q <= placed_data;
  end

  always_comb begin
    rd_ack = '0;
    for (int b = 0; b < BANKS; b++)
      rd_ack = rd_ack | grant[b];
  end

  // READ DATA
  // Granted in cycle A, the bank is read at the end of A+1 and its output registered at the
  // end of A+2. In A+3 each slice sees the register of its bank through a select held in flops.
  logic [BANKS-1:0][127:0]      bank_output;
  logic [SLICES-1:0][BANKS-1:0] read_select;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_output
    always_ff @(posedge clk) begin
      if (read_slice_second[b] != '0)
        bank_output[b] <= bank_read_data[b];
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_read_data
    logic [BANKS-1:0] delivered;

    for (genvar b = 0; b < BANKS; b++) begin : g_delivered
      assign delivered[b] = read_slice_second[b][s];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_select[s]   <= '0;
        rd_data_valid[s] <= 1'b0;
      end else begin
        read_select[s]   <= delivered;
        rd_data_valid[s] <= delivered != '0;
      end
    end

    always_comb begin
      rd_data[s*128 +: 128] = '0;
      for (int b = 0; b < BANKS; b++)
        rd_data[s*128 +: 128] = rd_data[s*128 +: 128] | (read_select[s][b] ? bank_output[b] : 128'd0);
    end
  end

  assign count_write_valid   = incoming_valid;
  assign count_write_channel = incoming_channel;
  for (genvar b = 0; b < BANKS; b++) begin : g_count_pop
    assign count_pop_valid[b]           = pop_valid[b];
    assign count_pop_channel[b*6 +: 6]  = pop_channel[b];
  end

  // POINTERS AND COUNTS
  // A disabled channel is held empty. Writes count one cycle after the ingress issues
  // them, pops one cycle after their grant.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic written;
    logic popped;

    assign written = incoming_valid && incoming_channel == 6'(c);

    always_comb begin
      popped = 1'b0;
      for (int b = 0; b < BANKS; b++)
        popped = popped | (pop_valid[b] && pop_channel[b] == 6'(c));
    end

    always_ff @(posedge clk) begin
      if (!rst_n || !ch_enable[c]) begin
        read_pointer[c]  <= '0;
        staged[c]        <= '0;
      end else begin
        read_pointer[c]  <= read_pointer[c] + 4'(popped);
        staged[c]        <= staged[c] + 5'(written) - 5'(popped);
      end
    end

    assign staged_words[c*5 +: 5] = staged[c];
    assign staged_low[c]          = staged[c][3:0];

    always @(posedge clk) begin
      if (rst_n)
        pop_of_empty_area: assert (!(popped && ch_enable[c]) || staged[c] != 5'd0);
    end
  end

  // PROTOCOL CHECKS
  // A request is held until granted, and one channel is read by one slice at a time.
  for (genvar s = 0; s < SLICES; s++) begin : g_check
    always @(posedge clk) begin
      if (rst_n)
        request_dropped: assert (!lookup_valid[s] || rd_req[s]);
    end

    always @(posedge clk) begin
      if (rst_n)
        target_bank_exact: assert (!lookup_valid[s]
                                   || target_bank[s] == bank_of(target_channel[s][1:0], target_position[s][1:0]));
    end

    for (genvar t = s + 1; t < SLICES; t++) begin : g_pair
      always @(posedge clk) begin
        if (rst_n)
          channel_requested_twice: assert (!(lookup_valid[s] && lookup_valid[t])
                                           || target_channel[s] != target_channel[t]);
      end
    end
  end

endmodule
