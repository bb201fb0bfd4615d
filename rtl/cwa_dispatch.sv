// Dispatch: the eight slice engines, the channel flags, discards of disabled contexts and the core counters.
module cwa_dispatch
  import cwa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    core_ready,

  // CHANNEL INPUTS
  input  logic [CHANNELS-1:0]     ch_enable,
  input  logic [CHANNELS*5-1:0]   staged_words,
  input  logic                    count_write_valid,
  input  logic [5:0]              count_write_channel,
  input  logic [3:0]              count_pop_valid,
  input  logic [23:0]             count_pop_channel,

  // CHANNEL FLAGS FOR THE ARBITER
  output logic [CHANNELS-1:0]     busy,
  output logic [CHANNELS-1:0]     parked,
  output logic [CHANNELS*3-1:0]   home,
  output logic [CHANNELS-1:0]     drain_zero,
  output logic [CHANNELS-1:0]     drain_ok,
  output logic [CHANNELS*4-1:0]   remaining,
  output logic [CHANNELS-1:0]     fresh,

  // ARBITER
  output logic [SLICES-1:0]       want_normal,
  output logic [SLICES-1:0]       strict_only,
  output logic [SLICES-1:0]       early,
  output logic [SLICES-1:0]       slot_ok,
  output logic [SLICES-1:0]       slots_short,
  output logic [SLICES-1:0]       occupied,
  output logic [SLICES-1:0]       slice_idle,
  output logic [SLICES-1:0]       idle_long,
  input  logic [SLICES-1:0]       idle_restart,
  output logic [1:0]              side_has_context,
  input  logic [2:0]              result_slice,
  input  logic                    result_migrate,
  input  logic                    result_grant,
  input  logic [5:0]              result_channel,
  input  logic                    result_restore,
  input  logic                    result_fresh,

  // CHANNEL TABLE PORTS: slices 0 to 7, then the discard port
  output logic [SLICES:0]         table_valid,
  output logic [(SLICES+1)*2-1:0] table_kind,
  output logic [(SLICES+1)*6-1:0] table_channel,
  output logic [(SLICES+1)*7-1:0] table_words,
  output logic [(SLICES+1)*4-1:0] table_offset,
  output logic [SLICES:0]         table_parked,
  output logic [(SLICES+1)*3-1:0] table_slice,
  output logic [(SLICES+1)*4-1:0] table_slot,
  input  logic [SLICES:0]         table_ready,
  input  logic [SLICES:0]         return_valid,
  input  logic [6:0]              return_words,
  input  logic [3:0]              return_offset,
  input  logic [2:0]              return_slice,
  input  logic [3:0]              return_slot,

  // TABLE UPDATES APPLIED
  input  logic                    update_valid,
  input  logic [1:0]              update_kind,
  input  logic [5:0]              update_channel,
  input  logic [6:0]              update_words,
  input  logic [3:0]              update_offset,
  input  logic                    update_parked,
  input  logic [2:0]              update_slice,

  // SLICE PORT REGISTERS
  input  logic [SLICES-1:0]       event_valid,
  input  logic [SLICES*3-1:0]     event_kind,
  input  logic [SLICES*6-1:0]     event_channel,
  input  logic [SLICES*4-1:0]     event_slot,
  input  logic [SLICES-1:0]       payload_credit,
  input  logic [SLICES-1:0]       drain_valid,
  input  logic [SLICES*6-1:0]     drain_channel,
  input  logic [SLICES*5-1:0]     free_slots,
  input  logic [SLICES-1:0]       clock_request,
  output logic [SLICES-1:0]       command_valid,
  output logic [SLICES*3-1:0]     command_op,
  output logic [SLICES*6-1:0]     command_channel,
  output logic [SLICES*4-1:0]     command_slot,
  output logic [SLICES*4-1:0]     command_offset,
  output logic [SLICES-1:0]       payload_load,
  output logic [SLICES-1:0]       payload_send,

  // PAYLOAD STORE READ PORTS
  output logic [SLICES-1:0]       rd_req,
  output logic [SLICES*6-1:0]     rd_channel,
  output logic [SLICES-1:0]       rd_pop,
  input  logic [SLICES-1:0]       rd_ack,
  input  logic [SLICES-1:0]       rd_data_valid,

  // MIGRATOR
  input  logic [SLICES-1:0]       reserve,
  input  logic [SLICES-1:0]       migrate_in_request,
  output logic [SLICES-1:0]       migrate_in_sent,
  output logic [SLICES-1:0]       migrate_in_done,
  output logic [SLICES*4-1:0]     migrate_in_slot,
  input  logic [SLICES-1:0]       migrate_out_request,
  input  logic [3:0]              migrate_out_slot,
  output logic [SLICES-1:0]       migrate_out_sent,
  output logic [SLICES-1:0]       migrate_out_done,
  input  logic                    migrated,

  // CLOCKS, STATUS AND COUNTERS
  output logic [SLICES-1:0]       slice_clk_en,
  output logic [SLICES-1:0]       slice_busy,
  output logic [31:0]             count_codeword,
  output logic [31:0]             count_park,
  output logic [31:0]             count_migrate
);

  // Same codes as cwa_channel_table.
  localparam logic [1:0] TABLE_READ = 2'd0;
  localparam int         CLEANUP    = SLICES;

  // STAGED WORDS SEEN BY THE ENGINES
  logic [CHANNELS-1:0] has_word;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      has_word[c] = staged_words[c*5 +: 5] != 5'd0;
    end
  end

  // CLAIMS
  // A grant and a discard never take the same cycle; the discard waits.
  logic                cleanup_claim;
  logic [5:0]          cleanup_first;
  logic [5:0]          cleanup_channel;
  logic [CHANNELS-1:0] cleanup_onehot;
  logic [CHANNELS-1:0] cleanup_offer;
  logic [CHANNELS-1:0] result_onehot;
  logic [SLICES-1:0]   drain_out_valid;
  logic [SLICES*6-1:0] drain_out_channel;

  // The granted channel is decoded once here for the flags and all eight engines.
  assign result_onehot = CHANNELS'(1) << result_channel;

  // The staged count of the channel granted in the previous cycle, the one
  // selection of the 64 counts for all eight engines: each engine counts the
  // changes from there.
  logic [5:0] grant_channel_q;
  logic [4:0] grant_count;

  always_ff @(posedge clk) begin
    grant_channel_q <= result_channel;
  end

  assign grant_count = staged_words[grant_channel_q*5 +: 5];

  cwa_channel_flags u_flags (
    .clk            (clk),
    .rst_n          (rst_n),
    .ch_enable      (ch_enable),
    .grant_valid    (result_grant),
    .grant_onehot   (result_onehot),
    .grant_drain    (!result_migrate),
    .grant_home     (!result_migrate),
    .grant_slice    (result_slice),
    .grant_start    (!result_migrate && !result_restore),
    .cleanup_offer  (cleanup_offer),
    .update_valid   (update_valid),
    .update_kind    (update_kind),
    .update_channel (update_channel),
    .update_words   (update_words),
    .update_offset  (update_offset),
    .update_parked  (update_parked),
    .update_slice   (update_slice),
    .drain_valid    (drain_out_valid),
    .drain_channel  (drain_out_channel),
    .busy           (busy),
    .parked         (parked),
    .home           (home),
    .drain_zero     (drain_zero),
    .drain_ok       (drain_ok),
    .remaining      (remaining),
    .fresh          (fresh)
  );

  always_comb begin
    side_has_context = '0;
    for (int c = 0; c < CHANNELS; c++)
      if (parked[c])
        side_has_context[home[c*3 + 2]] = 1'b1;
  end

  // SLICE ENGINES
  logic [SLICES-1:0]   slot_ok_own;
  logic [SLICES*5-1:0] bound;
  logic [SLICES-1:0]   discard_valid;
  logic [SLICES-1:0]   discard_ready;
  logic [5:0]          discard_channel;
  logic [3:0]          discard_slot;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    cwa_dispatch_slice u_engine (
      .clk                 (clk),
      .rst_n               (rst_n),
      .core_ready          (core_ready),
      .event_valid         (event_valid[s]),
      .event_kind          (event_kind[s*3 +: 3]),
      .event_channel       (event_channel[s*6 +: 6]),
      .event_slot          (event_slot[s*4 +: 4]),
      .payload_credit      (payload_credit[s]),
      .drain_valid         (drain_valid[s]),
      .drain_channel       (drain_channel[s*6 +: 6]),
      .free_slots          (free_slots[s*5 +: 5]),
      .clock_request       (clock_request[s]),
      .command_valid       (command_valid[s]),
      .command_op          (command_op[s*3 +: 3]),
      .command_channel     (command_channel[s*6 +: 6]),
      .command_slot        (command_slot[s*4 +: 4]),
      .command_offset      (command_offset[s*4 +: 4]),
      .payload_load        (payload_load[s]),
      .payload_send        (payload_send[s]),
      .read_request        (rd_req[s]),
      .read_channel        (rd_channel[s*6 +: 6]),
      .read_pop            (rd_pop[s]),
      .read_ack            (rd_ack[s]),
      .read_data_valid     (rd_data_valid[s]),
      .ch_enable           (ch_enable),
      .has_word            (has_word),
      .staged_words        (staged_words),
      .count_write_valid   (count_write_valid),
      .count_write_channel (count_write_channel),
      .count_pop_valid     (count_pop_valid),
      .count_pop_channel   (count_pop_channel),
      .grant_count         (grant_count),
      .want                (want_normal[s]),
      .strict_only         (strict_only[s]),
      .early               (early[s]),
      .slot_ok             (slot_ok_own[s]),
      .bound               (bound[s*5 +: 5]),
      .slots_short         (slots_short[s]),
      .occupied            (occupied[s]),
      .idle                (slice_idle[s]),
      .idle_long           (idle_long[s]),
      .idle_restart        (idle_restart[s]),
      .grant_valid         (result_grant && !result_migrate && result_slice == 3'(s)),
      .grant_channel       (result_channel),
      .grant_onehot        (result_onehot),
      .grant_restore       (result_restore),
      .grant_fresh         (result_fresh),
      .table_valid         (table_valid[s]),
      .table_kind          (table_kind[s*2 +: 2]),
      .table_channel       (table_channel[s*6 +: 6]),
      .table_words         (table_words[s*7 +: 7]),
      .table_offset        (table_offset[s*4 +: 4]),
      .table_parked        (table_parked[s]),
      .table_slot          (table_slot[s*4 +: 4]),
      .table_ready         (table_ready[s]),
      .return_valid        (return_valid[s]),
      .return_words        (return_words),
      .return_offset       (return_offset),
      .return_slot         (return_slot),
      .drain_out_valid     (drain_out_valid[s]),
      .drain_out_channel   (drain_out_channel[s*6 +: 6]),
      .discard_valid       (discard_valid[s]),
      .discard_channel     (discard_channel),
      .discard_slot        (discard_slot),
      .discard_ready       (discard_ready[s]),
      .reserve             (reserve[s]),
      .migrate_in_request  (migrate_in_request[s]),
      .migrate_in_sent     (migrate_in_sent[s]),
      .migrate_in_done     (migrate_in_done[s]),
      .migrate_in_slot     (migrate_in_slot[s*4 +: 4]),
      .migrate_out_request (migrate_out_request[s]),
      .migrate_out_slot    (migrate_out_slot),
      .migrate_out_sent    (migrate_out_sent[s]),
      .migrate_out_done    (migrate_out_done[s]),
      .clock_enable        (slice_clk_en[s]),
      .running             (slice_busy[s])
    );

    assign table_slice[s*3 +: 3] = 3'(s);
  end

  // BALANCE OF NEW CODEWORDS
  // A new codeword binds its channel to the slice that starts it, so a START
  // goes only to a slice holding at most one context more than any other slice
  // of its side. The flag is a cycle old. A context on its way to its slot counts
  // as held until its EV_PARKED, when the slot count takes it over.
  logic [SLICES-1:0] slot_ok_d;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slot_ok_d[s] = slot_ok_own[s];
      for (int k = (s / 4) * 4; k < (s / 4) * 4 + 4; k++)
        if (k != s && {1'b0, bound[s*5 +: 5]} > {1'b0, bound[k*5 +: 5]} + 6'd1)
          slot_ok_d[s] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_ok <= '0;
    else
      slot_ok <= slot_ok_d;
  end

  // DISCARD OF DISABLED CONTEXTS
  // A parked context whose channel was disabled (even briefly) is claimed, its
  // slot is read from the table, and its slice is told to discard it.
  typedef enum logic [1:0] {
    CLEANUP_IDLE,
    CLEANUP_READ,
    CLEANUP_HAND
  } cleanup_state_t;

  cleanup_state_t      cleanup_state;
  logic [CHANNELS-1:0] cleanup_candidate;
  logic                cleanup_found;
  logic                cleanup_read_sent;
  logic [2:0]          cleanup_slice;
  logic [3:0]          cleanup_slot;

  // Lowest candidate by a tree of pairs, six levels deep.
  logic [CHANNELS-1:0] level_found [7];
  logic [5:0]          level_index [7][CHANNELS];

  always_comb begin
    cleanup_candidate = parked & ~busy & fresh;
    for (int c = 0; c < CHANNELS; c++) begin
      level_found[0][c] = cleanup_candidate[c];
      level_index[0][c] = '0;
    end
    for (int k = 1; k < 7; k++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        level_found[k][c] = 1'b0;
        level_index[k][c] = '0;
      end
      for (int c = 0; c < (CHANNELS >> k); c++) begin
        level_found[k][c] = level_found[k-1][2*c] || level_found[k-1][2*c+1];
        level_index[k][c] = level_found[k-1][2*c] ? level_index[k-1][2*c]
                                                  : (level_index[k-1][2*c+1] | 6'(1 << (k - 1)));
      end
    end
    cleanup_found = level_found[6][0];
    cleanup_first = level_index[6][0];
  end

  // The flags take the lowest candidate as a one-hot vector, found by a prefix
  // OR, so that the late grant only selects between it and the granted channel.
  logic [CHANNELS-1:0] cleanup_below;

  always_comb begin
    cleanup_below = cleanup_candidate;
    for (int shift = 1; shift < CHANNELS; shift = shift * 2)
      cleanup_below = cleanup_below | (cleanup_below << shift);
    cleanup_onehot = cleanup_candidate & ~(cleanup_below << 1);
  end

  assign cleanup_claim = core_ready && cleanup_state == CLEANUP_IDLE && cleanup_found && !result_grant;
  assign cleanup_offer = (core_ready && cleanup_state == CLEANUP_IDLE) ? cleanup_onehot : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cleanup_state     <= CLEANUP_IDLE;
      cleanup_read_sent <= 1'b0;
    end else begin
      case (cleanup_state)
        CLEANUP_IDLE: begin
          if (cleanup_claim) begin
            cleanup_state     <= CLEANUP_READ;
            cleanup_channel   <= cleanup_first;
            cleanup_read_sent <= 1'b0;
          end
        end
        CLEANUP_READ: begin
          if (table_ready[CLEANUP])
            cleanup_read_sent <= 1'b1;
          if (return_valid[CLEANUP]) begin
            cleanup_state <= CLEANUP_HAND;
            cleanup_slice <= return_slice;
            cleanup_slot  <= return_slot;
          end
        end
        CLEANUP_HAND: begin
          if (discard_ready[cleanup_slice])
            cleanup_state <= CLEANUP_IDLE;
        end
        default: begin
          cleanup_state <= CLEANUP_IDLE;
        end
      endcase
    end
  end

  always_comb begin
    discard_valid = '0;
    if (cleanup_state == CLEANUP_HAND)
      discard_valid[cleanup_slice] = 1'b1;
  end

  assign discard_channel = cleanup_channel;
  assign discard_slot    = cleanup_slot;

  assign table_valid[CLEANUP]             = cleanup_state == CLEANUP_READ && !cleanup_read_sent;
  assign table_kind[CLEANUP*2 +: 2]       = TABLE_READ;
  assign table_channel[CLEANUP*6 +: 6]    = cleanup_channel;
  assign table_words[CLEANUP*7 +: 7]      = '0;
  assign table_offset[CLEANUP*4 +: 4]     = '0;
  assign table_parked[CLEANUP]            = 1'b0;
  assign table_slice[CLEANUP*3 +: 3]      = '0;
  assign table_slot[CLEANUP*4 +: 4]       = '0;

  // COUNTERS
  // The events of one cycle are counted into a flop first. Each 32-bit counter
  // is two 16-bit halves, and the upper half takes its carry from a flag that
  // records whether the lower half is within 8 of wrapping, so no carry runs
  // through all 32 bits in one cycle and the value read is always whole.
  localparam int COUNTERS = 3;    // codewords, parks, migrations

  logic [SLICES-1:0]              done_flag;
  logic [SLICES-1:0]              park_flag;
  logic [3:0]                     done_events;
  logic [3:0]                     park_events;
  logic [COUNTERS-1:0][3:0]       increment_q;
  logic [COUNTERS-1:0][15:0]      count_low;
  logic [COUNTERS-1:0][15:0]      count_high;
  logic [COUNTERS-1:0]            low_near_wrap;

  for (genvar s = 0; s < SLICES; s++) begin : g_event_flag
    assign done_flag[s] = event_valid[s] && event_kind[s*3 +: 3] == EV_DONE;
    assign park_flag[s] = event_valid[s] && event_kind[s*3 +: 3] == EV_PARKED;
  end

  // Pairs, then quads, then all eight.
  function automatic logic [3:0] count_ones(input logic [SLICES-1:0] flags);
    logic [3:0][1:0] pair;
    logic [1:0][2:0] quad;
    for (int p = 0; p < 4; p++)
      pair[p] = {1'b0, flags[2*p]} + {1'b0, flags[2*p+1]};
    for (int q = 0; q < 2; q++)
      quad[q] = {1'b0, pair[2*q]} + {1'b0, pair[2*q+1]};
    return {1'b0, quad[0]} + {1'b0, quad[1]};
  endfunction

  assign done_events = count_ones(done_flag);
  assign park_events = count_ones(park_flag);

  always_ff @(posedge clk) begin
    if (!rst_n)
      increment_q <= '0;
    else
      increment_q <= {{3'd0, migrated}, park_events, done_events};
  end

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic [15:0] low_next;
    logic        carry;

    assign low_next = count_low[k] + 16'(increment_q[k]);
    assign carry    = low_near_wrap[k] && increment_q[k] > {1'b0, ~count_low[k][2:0]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_low[k]     <= '0;
        count_high[k]    <= '0;
        low_near_wrap[k] <= 1'b0;
      end else begin
        count_low[k]     <= low_next;
        count_high[k]    <= count_high[k] + 16'(carry);
        low_near_wrap[k] <= low_next[15:3] == '1;
      end
    end
  end

  assign count_codeword = {count_high[0], count_low[0]};
  assign count_park     = {count_high[1], count_low[1]};
  assign count_migrate  = {count_high[2], count_low[2]};

  // CHECKS
  cleanup_onehot_exact: assert property (@(posedge clk) disable iff (!rst_n)
    cleanup_onehot == (cleanup_found ? CHANNELS'(1) << cleanup_first : CHANNELS'(0)));

endmodule
