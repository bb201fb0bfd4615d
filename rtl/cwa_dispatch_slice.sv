// Dispatch engine of one slice: commands, payload stream, events and the slice clock request.
module cwa_dispatch_slice
  import cwa_pkg::*;
#(
  parameter int TAIL_WAIT  = 56,   // cycles after a codeword's last word before the next grant is sought
  parameter int IDLE_LIMIT = 63,   // cycles without a grant before the slice counts as starved
  parameter int SHORT_WAIT = 32    // cycles of asking before a channel below the word threshold is taken
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 core_ready,

  // SLICE STATUS, from the spine-side port registers
  input  logic                 event_valid,
  input  logic [2:0]           event_kind,
  input  logic [5:0]           event_channel,
  input  logic [3:0]           event_slot,
  input  logic                 payload_credit,
  input  logic                 drain_valid,
  input  logic [5:0]           drain_channel,
  input  logic [4:0]           free_slots,
  input  logic                 clock_request,

  // SLICE COMMANDS AND PAYLOAD, to the port registers
  output logic                 command_valid,
  output logic [2:0]           command_op,
  output logic [5:0]           command_channel,
  output logic [3:0]           command_slot,
  output logic [3:0]           command_offset,
  output logic                 payload_load,
  output logic                 payload_send,

  // PAYLOAD STORE READ PORT
  output logic                 read_request,
  output logic [5:0]           read_channel,
  output logic                 read_pop,
  input  logic                 read_ack,
  input  logic                 read_data_valid,

  // CHANNEL STATE
  input  logic [CHANNELS-1:0]  ch_enable,
  input  logic [CHANNELS-1:0]  has_word,
  input  logic [CHANNELS*5-1:0] staged_words,     // read by the checks only
  // The payload store's count changes, as it counts them: a write of
  // count_write_channel and a pop of each count_pop_channel.
  input  logic                 count_write_valid,
  input  logic [5:0]           count_write_channel,
  input  logic [3:0]           count_pop_valid,
  input  logic [23:0]          count_pop_channel,
  input  logic [4:0]           grant_count,      // staged count of the channel granted in the previous cycle

  // ARBITER
  output logic                 want,
  output logic                 strict_only,      // only channels at the threshold, completing or urgent
  output logic                 early,
  output logic                 slot_ok,
  output logic [4:0]           bound,
  output logic                 slots_short,
  output logic                 occupied,
  output logic                 idle,
  output logic                 idle_long,
  input  logic                 idle_restart,
  input  logic                 grant_valid,
  input  logic [5:0]           grant_channel,
  input  logic [CHANNELS-1:0]  grant_onehot,     // grant_channel decoded
  input  logic                 grant_restore,
  input  logic                 grant_fresh,

  // CHANNEL TABLE PORT
  output logic                 table_valid,
  output logic [1:0]           table_kind,
  output logic [5:0]           table_channel,
  output logic [6:0]           table_words,
  output logic [3:0]           table_offset,
  output logic                 table_parked,
  output logic [3:0]           table_slot,
  input  logic                 table_ready,
  input  logic                 return_valid,
  input  logic [6:0]           return_words,
  input  logic [3:0]           return_offset,
  input  logic [3:0]           return_slot,

  // DRAIN PULSES TO THE CHANNEL FLAGS
  output logic                 drain_out_valid,
  output logic [5:0]           drain_out_channel,

  // DISCARDS AND MIGRATIONS
  input  logic                 discard_valid,
  input  logic [5:0]           discard_channel,
  input  logic [3:0]           discard_slot,
  output logic                 discard_ready,
  input  logic                 reserve,
  input  logic                 migrate_in_request,
  output logic                 migrate_in_sent,
  output logic                 migrate_in_done,
  output logic [3:0]           migrate_in_slot,
  input  logic                 migrate_out_request,
  input  logic [3:0]           migrate_out_slot,
  output logic                 migrate_out_sent,
  output logic                 migrate_out_done,

  // CLOCK AND STATUS
  output logic                 clock_enable,
  output logic                 running
);

  // Same codes as cwa_channel_table.
  localparam logic [1:0] TABLE_READ    = 2'd0;
  localparam logic [1:0] TABLE_WRITE   = 2'd1;
  localparam logic [1:0] TABLE_RELEASE = 2'd3;

  // CODEWORD GEOMETRY
  // A codeword is 1,779 bytes. Starting at byte offset o of its first word it
  // spans 112 words (113 for o = 14 or 15), its last word is shared with the
  // next codeword unless o = 13, and the next codeword starts at (o + 3) mod 16.
  function automatic logic [6:0] codeword_words(logic [3:0] offset);
    return (offset >= 4'd14) ? 7'd113 : 7'd112;
  endfunction

  // EVENTS
  logic event_restored;
  logic event_parked;
  logic event_migrated_out;
  logic event_migrated_in;
  logic event_discarded;
  logic event_aborted;
  logic event_done;
  logic event_answer;
  logic command_answer;

  assign event_restored     = event_valid && event_kind == EV_RESTORED;
  assign event_parked       = event_valid && event_kind == EV_PARKED;
  assign event_migrated_out = event_valid && event_kind == EV_MIGRATED_OUT;
  assign event_migrated_in  = event_valid && event_kind == EV_MIGRATED_IN;
  assign event_discarded    = event_valid && event_kind == EV_DISCARDED;
  assign event_aborted      = event_valid && event_kind == EV_ABORTED;
  assign event_done         = event_valid && event_kind == EV_DONE;
  assign event_answer       = event_valid && event_kind != EV_DONE;

  // STATE
  logic       command_pending;         // a command waits for its event
  logic [2:0] command_pending_op;

  logic       visit_active;            // from START or RESTORE to the event ending the visit
  logic [5:0] visit_channel;
  logic [CHANNELS-1:0] visit_onehot;   // visit_channel decoded
  logic [6:0] visit_words;             // words of the codeword requested from the store
  logic       visit_complete;          // visit_words has reached the codeword's length
  logic [3:0] visit_offset;
  logic       visit_parking;           // PARK sent
  logic       visit_killed;            // the channel was disabled during the visit
  logic       visit_closing;           // the next channel is picked, the visit takes only its capped words
  logic [4:0] visit_left;              // words the closing visit may still request
  logic       visit_left_zero;
  logic       handover;                // PARK_RESTORE sent, its EV_PARKED not yet back
  logic [5:0] park_channel;            // the visit being parked
  logic [6:0] park_words;
  logic [3:0] park_offset;
  logic [5:0] tail_count;

  logic       next_valid;              // granted, not yet issued
  logic [5:0] next_channel;
  logic [CHANNELS-1:0] next_onehot;    // next_channel decoded
  logic       next_restore;
  logic       next_fresh;
  logic       next_read_sent;
  logic       next_ready;
  logic       next_killed;             // the channel was disabled, or no grant since reset
  logic       next_prefetched;
  logic [6:0] next_words;
  logic [3:0] next_offset;
  logic [3:0] next_slot;

  logic [1:0] credits;
  logic       hold_full;               // the port's payload register holds an unsent word
  logic       hold_next;               // and it belongs to the next visit
  logic       read_waiting;            // read requested, not acked
  logic       read_flight;             // acked, data not yet back
  logic       read_next;
  logic       read_drop;

  logic       end_write_valid;         // table write for the visit that ended
  logic [5:0] end_write_channel;
  logic [6:0] end_write_words;
  logic [3:0] end_write_offset;
  logic       end_write_parked;
  logic [3:0] end_write_slot;
  logic       discard_write_valid;
  logic [5:0] discard_write_channel;
  logic       release_valid;           // a cancelled grant gives its channel back
  logic [5:0] release_channel;

  logic       discard_pending;
  logic [5:0] discard_pending_channel;
  logic [3:0] discard_pending_slot;
  logic       migrate_in_issued;

  logic       swallow_valid;           // one drain pulse of this channel was already counted
  logic [5:0] swallow_channel;

  logic [4:0] slot_count;              // contexts parked in the slice
  logic       clock_enable_q;
  logic [1:0] warm;
  logic [5:0] idle_count;

  // DERIVED
  logic [6:0] visit_total;
  logic       visit_enabled;
  logic       next_enabled;
  logic       visit_capped;
  logic       visit_dead;
  logic       visit_over_now;
  logic       visit_free;
  logic       visit_reading;
  logic       next_dead;
  logic       clock_ready;
  logic       command_free;
  logic       watch_visit;
  logic       visit_has_word;
  logic       next_has_word;
  logic       own_slot_free;

  // The channel lookups are AND-OR trees on the one-hot copies, so that no
  // decode of a binary channel register lies on the decision paths.
  assign visit_enabled  = |(ch_enable & visit_onehot);
  assign next_enabled   = |(ch_enable & next_onehot);

  assign visit_total    = codeword_words(visit_offset);
  assign visit_capped   = visit_closing && visit_left_zero;
  assign visit_dead     = visit_killed || !visit_enabled;
  assign visit_over_now = visit_active && ((event_parked && !handover) || event_aborted || event_done);
  assign visit_free     = !visit_active || visit_over_now;
  assign visit_reading  = visit_active && !visit_over_now && !visit_dead && !visit_parking && !visit_complete
                          && !visit_capped;
  assign next_dead      = next_killed || !next_enabled;
  assign clock_ready    = clock_enable_q && warm == 2'd2;
  assign command_answer = event_answer && !(handover && event_parked);
  assign command_free   = (!command_pending || command_answer) && clock_ready;

  // STAGED WORDS
  // One channel is watched: the visit's while it can still take words, else
  // the next grant's. One read is outstanding at a time, and the next decision
  // comes at least three cycles after an ack, by when staged_words shows the
  // pop (two cycles in the payload store).
  assign watch_visit    = visit_active && !visit_parking && !visit_complete && !visit_capped;
  assign own_slot_free  = ({1'b0, slot_count} + 6'(visit_parking)) < 6'd16;

  // EARLY PICK
  // The visit's staged count is registered once for the decision to ask and
  // once more for the request, so no path runs from the 64 counts to the
  // arbiter. A pick that lands while the visit still reads caps the visit at
  // the registered count, less a read whose pop the count may not show yet.
  logic [4:0] visit_count;
  logic [4:0] visit_count_q;
  logic       visit_count_zero;
  logic       visit_count_low;
  logic       early_ok_q;
  logic       pop_unseen;
  logic [4:0] visit_cap;
  logic       pick_closes;

  // The engine keeps its own copies of the staged counts of its visit's and
  // its next grant's channels, counted as the payload store counts them, so
  // that no selection of the 64 counts lies in any engine. The next grant's
  // copy starts from grant_count in the cycle after the grant, and the visit
  // takes the next grant's copy with the grant. Each copy equals the store's
  // count of its channel (checks visit_count_copied, next_count_copied).
  logic [4:0] next_count;              // the next grant's channel's count, from the second cycle of the grant
  logic [4:0] next_count_now;          // the same from the grant's first cycle
  logic [4:0] visit_count_next;
  logic [4:0] next_count_next;
  logic       grant_q;
  logic       take_next;
  logic       visit_written;
  logic       visit_popped;
  logic       next_written;
  logic       next_popped;

  always_comb begin
    visit_written = count_write_valid && count_write_channel == visit_channel;
    next_written  = count_write_valid && count_write_channel == next_channel;
    visit_popped  = 1'b0;
    next_popped   = 1'b0;
    for (int b = 0; b < 4; b++) begin
      visit_popped = visit_popped | (count_pop_valid[b] && count_pop_channel[b*6 +: 6] == visit_channel);
      next_popped  = next_popped  | (count_pop_valid[b] && count_pop_channel[b*6 +: 6] == next_channel);
    end
  end

  assign next_count_now   = grant_q ? grant_count : next_count;
  assign visit_count_next = visit_enabled ? visit_count + 5'(visit_written) - 5'(visit_popped) : 5'd0;
  assign next_count_next  = (next_valid && next_enabled) ? next_count_now + 5'(next_written) - 5'(next_popped)
                                                         : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q     <= 1'b0;
      visit_count <= '0;
      next_count  <= '0;
    end else begin
      grant_q     <= grant_valid;
      visit_count <= take_next ? next_count_next : visit_count_next;
      next_count  <= next_count_next;
    end
  end

  // The staged-word flags of the visit and the next grant come from the
  // copies. The next grant's flag is read only from its table entry's
  // return on, two cycles after the grant at the earliest (check
  // grant_not_requested).
  assign visit_has_word = visit_count != 5'd0;
  assign next_has_word  = next_count != 5'd0;

  always_ff @(posedge clk) begin
    visit_count_q    <= visit_count;
    visit_count_zero <= visit_count == 5'd0;
    visit_count_low  <= visit_count <= 5'd2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      early_ok_q <= 1'b0;
    else
      early_ok_q <= visit_reading && !visit_closing && visit_count_low
                    && {2'b00, visit_count_q} < visit_total - visit_words;
  end

  // Declared ahead of their first use, as Icarus requires.
  logic issue_park;
  logic issue_park_next;
  logic read_pop_q;

  assign pop_unseen  = (read_waiting || read_flight) && !read_next && read_pop_q;
  assign visit_cap   = visit_count_zero ? 5'd0 : visit_count_q - 5'(pop_unseen);
  assign pick_closes = grant_valid && visit_active && !visit_parking && !visit_complete && !issue_park
                       && !issue_park_next;

  // PAYLOAD WORDS
  // The port's payload register is the one-word buffer in front of the slice:
  // a word from the store waits there with pl_valid low until the slice has a
  // credit, or goes straight through when it has one.
  logic arriving;
  logic hold_alive;
  logic send_word;
  logic send_for_next;

  assign arriving      = read_data_valid && !read_drop
                         && (read_next ? !next_dead : !visit_dead);
  assign hold_alive    = hold_full && (hold_next ? !next_dead : !visit_dead);
  assign send_for_next = hold_full ? hold_next : read_next;

  // COMMAND CHOICE
  // One command at a time. The slice's own visit comes first, then context moves
  // and discards.
  logic issue_next;
  logic park_ready;
  logic visit_words_out;
  logic issue_migrate_in;
  logic issue_migrate_out;
  logic issue_discard;
  logic read_idle;

  assign read_idle = !read_waiting && !read_flight;

  // A visit ends when its channel has no staged word, and a closing visit
  // also when its capped words are out. Reads and a held word of the next
  // channel do not hold the park back.
  // A visit that can still park is the watched one unless capped, so its
  // own staged-word flag stands for the watched one here.
  assign park_ready       = visit_capped || !visit_has_word;
  assign visit_words_out  = (read_idle || read_next) && (!hold_full || hold_next);

  // EARLY TERMS OF THE CHOICE
  logic visit_open;
  logic park_open;
  logic next_open;
  logic migrate_in_open;
  logic discard_open;

  assign visit_open      = command_free && visit_active && !visit_over_now && !visit_parking && !end_write_valid;
  // The slice holds at most one word here, so PARK lands while it folds.
  assign park_open       = visit_open && !visit_complete && visit_words_out && credits != 2'd0;
  assign next_open       = command_free && next_valid && next_ready && visit_free && (next_restore || own_slot_free);
  assign migrate_in_open = reserve && migrate_in_request && !migrate_in_issued && !visit_active && !next_valid;
  assign discard_open    = discard_pending && !discard_write_valid;

  // ONE CHOICE PER VALUE OF THE LATE TERMS
  // The staged-word test and the two channel enables arrive last, so the
  // choice is made for all eight of their values and they select at the end.
  // Case k stands for park_ready = k[2], visit_dead = k[1], next_dead = k[0].
  localparam int CHOICE_BITS = 21;              // valid, take, six issues, op, channel, slot

  logic [7:0][CHOICE_BITS-1:0] case_choice;

  for (genvar k = 0; k < 8; k++) begin : g_case
    localparam bit READY      = (k / 4) % 2 == 1;
    localparam bit VISIT_DEAD = (k / 2) % 2 == 1;
    localparam bit NEXT_DEAD  = k % 2 == 1;

    logic       park_branch;
    logic       parked_here;
    logic       next_taken;
    logic       others;
    logic       abort;
    logic       park;
    logic       park_restore;
    logic       start_next;
    logic       migrate_in;
    logic       migrate_out;
    logic       discard;
    logic       valid;
    logic [2:0] op;
    logic [5:0] channel;
    logic [3:0] slot;

    assign parked_here = next_valid && next_restore && !NEXT_DEAD;
    assign park_branch = park_open && !VISIT_DEAD && READY;
    assign next_taken  = next_open && !NEXT_DEAD;
    assign abort       = visit_open && VISIT_DEAD;
    assign others      = command_free && !abort && !park_branch && !next_taken;

    // A picked channel parked here is restored by the same command, and one
    // whose table entry is still on its way is waited for.
    assign park         = park_branch && !parked_here;
    assign park_restore = park_branch && parked_here && next_ready;
    assign start_next   = !abort && !park_branch && next_taken;
    assign migrate_in   = others && migrate_in_open;
    assign migrate_out  = others && !migrate_in_open && migrate_out_request;
    assign discard      = others && !migrate_in_open && !migrate_out_request && discard_open;
    assign valid        = abort || park || park_restore || start_next || migrate_in || migrate_out || discard;

    always_comb begin
      op      = CMD_ABORT;
      channel = visit_channel;
      slot    = next_slot;
      if (park) begin
        op = CMD_PARK;
      end else if (park_restore) begin
        op      = CMD_PARK_RESTORE;
        channel = next_channel;
      end else if (start_next) begin
        op      = next_restore ? CMD_RESTORE : CMD_START;
        channel = next_channel;
      end else if (migrate_in) begin
        op = CMD_MIGRATE_IN;
      end else if (migrate_out) begin
        op   = CMD_MIGRATE_OUT;
        slot = migrate_out_slot;
      end else if (discard) begin
        op      = CMD_DISCARD;
        channel = discard_pending_channel;
        slot    = discard_pending_slot;
      end
    end

    assign case_choice[k] = {valid, park_restore || start_next, park, park_restore, start_next, migrate_in,
                             migrate_out, discard, op, channel, slot};
  end

  // Constant selects only, since a variable select of the packed cases puts
  // index arithmetic in front of the multiplexers.
  function automatic logic [CHOICE_BITS-1:0] late_pick(input logic [7:0][CHOICE_BITS-1:0] choices,
                                                       input logic [2:0] select);
    logic [3:0][CHOICE_BITS-1:0] half;
    logic [1:0][CHOICE_BITS-1:0] quarter;
    for (int i = 0; i < 4; i++)
      half[i] = select[0] ? choices[2*i+1] : choices[2*i];
    for (int i = 0; i < 2; i++)
      quarter[i] = select[1] ? half[2*i+1] : half[2*i];
    return select[2] ? quarter[1] : quarter[0];
  endfunction

  logic [2:0] late;

  assign late = {park_ready, visit_dead, next_dead};

  assign {command_valid, take_next, issue_park, issue_park_next, issue_next, issue_migrate_in,
          issue_migrate_out, issue_discard, command_op, command_channel, command_slot} = late_pick(case_choice, late);
  assign command_offset = next_offset;

  assign migrate_in_sent  = issue_migrate_in;
  assign migrate_out_sent = issue_migrate_out;

  // CANCEL OF A GRANT
  // A grant whose channel is disabled before its command goes out is given back,
  // after its table read has returned so that returns stay in order.
  logic cancel_next;
  logic table_take_read;

  // A dead grant sends no table read, so the read's take is left out here.
  assign cancel_next = next_valid && next_dead && !release_valid && (next_ready || !next_read_sent);

  // PAYLOAD SEND
  logic send_ready;
  logic send_visit;
  logic send_allowed;

  assign send_ready   = credits != 2'd0 && clock_ready;
  assign send_visit   = visit_active && !visit_dead && (!handover || event_parked);
  assign send_allowed = send_ready && (send_for_next ? issue_next : send_visit);
  assign send_word    = (hold_alive || arriving) && send_allowed;
  assign payload_send = send_word;
  assign payload_load = arriving;

  // READ REQUEST
  // One read is outstanding at a time, and its word must find the payload
  // register free when it arrives. The request is decided in one cycle and
  // goes out from flops in the next, held there until the store takes it.
  // Sent in the cycle of its decision, the decision and the store's lookup
  // made one path of 20 cells, 1,453 ps at SS against the 976.6 ps period,
  // in the pool's second clock-tree build.
  logic       read_free;
  logic       request_visit;
  logic       request_next;
  logic       visit_pop;
  logic       next_pop;
  logic       request_now;
  logic [5:0] request_channel;
  logic       request_pop;
  logic [5:0] read_channel_q;

  // The requests are formed for the four values of the two dead flags and
  // for both values of issue_next, which select at the end with the
  // staged-word flags. A reading visit is never free, so its request takes
  // the value without issue_next.
  logic [3:0] case_request_visit;
  logic [3:0] case_request_next;        // issue_next low
  logic [3:0] case_request_next_taken;  // issue_next high

  assign read_free = !read_waiting && (!read_flight || read_data_valid);

  for (genvar k = 0; k < 4; k++) begin : g_request
    localparam bit VISIT_DEAD = (k / 2) % 2 == 1;
    localparam bit NEXT_DEAD  = k % 2 == 1;

    logic word_arriving;
    logic word_held;
    logic word_sendable;
    logic reading;
    logic next_wanted;
    logic free_staying;
    logic free_taking;

    assign word_arriving = read_data_valid && !read_drop && (read_next ? !NEXT_DEAD : !VISIT_DEAD);
    assign word_held     = hold_full && (hold_next ? !NEXT_DEAD : !VISIT_DEAD);
    assign word_sendable = (word_held || word_arriving) && send_ready;
    assign reading       = visit_active && !visit_over_now && !VISIT_DEAD && !visit_parking && !visit_complete
                           && !visit_capped;
    assign next_wanted   = !watch_visit && next_valid && next_ready && !NEXT_DEAD && !next_prefetched;
    assign free_staying  = read_free
                           && (!(hold_full || word_arriving)
                               || (word_sendable && !send_for_next && visit_active && !VISIT_DEAD
                                   && (!handover || event_parked)));
    assign free_taking   = read_free
                           && (!(hold_full || word_arriving)
                               || (word_sendable && (send_for_next
                                                     || (visit_active && !VISIT_DEAD
                                                         && (!handover || event_parked)))));

    assign case_request_visit[k]      = free_staying && reading;
    assign case_request_next[k]       = free_staying && next_wanted;
    assign case_request_next_taken[k] = free_taking && next_wanted;
  end

  // SELECT BY THE LATE TERMS
  logic [1:0] request_visit_half;
  logic [1:0] request_next_half;
  logic [1:0] request_next_taken_half;
  logic       request_visit_case;
  logic       request_next_case;

  for (genvar k = 0; k < 2; k++) begin : g_request_half
    assign request_visit_half[k]      = next_dead ? case_request_visit[2*k+1] : case_request_visit[2*k];
    assign request_next_half[k]       = next_dead ? case_request_next[2*k+1] : case_request_next[2*k];
    assign request_next_taken_half[k] = next_dead ? case_request_next_taken[2*k+1]
                                                  : case_request_next_taken[2*k];
  end

  assign request_visit_case = visit_dead ? request_visit_half[1] : request_visit_half[0];
  assign request_next_case  = issue_next ? (visit_dead ? request_next_taken_half[1] : request_next_taken_half[0])
                                         : (visit_dead ? request_next_half[1] : request_next_half[0]);

  assign request_visit   = request_visit_case && visit_has_word;
  assign request_next    = request_next_case && next_has_word;
  assign request_now     = request_visit || request_next;
  assign request_channel = request_next ? next_channel : visit_channel;

  // The pop of either candidate is decided from flops alone and then chosen,
  // so that the late request_next only drives the last multiplexer.
  assign visit_pop       = !(visit_words == visit_total - 7'd1 && visit_offset != 4'd13);
  assign next_pop        = !(next_words == codeword_words(next_offset) - 7'd1 && next_offset != 4'd13);
  assign request_pop     = request_next ? next_pop : visit_pop;

  // TABLE REQUESTS
  logic end_write_held;
  logic table_take_discard;
  logic table_take_end;
  logic table_take_release;

  // A codeword that ended while an ABORT was on its way is written when the
  // abort answers, so that the channel is not granted again in between.
  assign end_write_held = command_pending && command_pending_op == CMD_ABORT;

  always_comb begin
    table_valid     = 1'b0;
    table_kind      = TABLE_READ;
    table_channel   = next_channel;
    table_words     = '0;
    table_offset    = '0;
    table_parked    = 1'b0;
    table_slot      = '0;
    table_take_discard = 1'b0;
    table_take_end     = 1'b0;
    table_take_release = 1'b0;
    table_take_read    = 1'b0;
    if (discard_write_valid) begin
      table_valid        = 1'b1;
      table_kind         = TABLE_WRITE;
      table_channel      = discard_write_channel;
      table_take_discard = table_ready;
    end else if (end_write_valid && !end_write_held) begin
      table_valid    = 1'b1;
      table_kind     = TABLE_WRITE;
      table_channel  = end_write_channel;
      table_words    = end_write_words;
      table_offset   = end_write_offset;
      table_parked   = end_write_parked;
      table_slot     = end_write_slot;
      table_take_end = table_ready;
    end else if (release_valid) begin
      table_valid        = 1'b1;
      table_kind         = TABLE_RELEASE;
      table_channel      = release_channel;
      table_take_release = table_ready;
    end else if (next_valid && !next_read_sent && !next_dead) begin
      table_valid     = 1'b1;
      table_take_read = table_ready;
    end
  end

  // DRAIN PULSES
  logic swallow_hit;

  assign swallow_hit       = drain_valid && swallow_valid && drain_channel == swallow_channel;
  assign drain_out_valid   = drain_valid && !swallow_hit;
  assign drain_out_channel = drain_channel;

  // SEQUENTIAL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_pending     <= 1'b0;
      visit_active        <= 1'b0;
      visit_parking       <= 1'b0;
      visit_killed        <= 1'b0;
      next_valid          <= 1'b0;
      next_read_sent      <= 1'b0;
      next_ready          <= 1'b0;
      next_prefetched     <= 1'b0;
      credits             <= 2'(PL_CREDITS);
      hold_full           <= 1'b0;
      read_waiting        <= 1'b0;
      read_flight         <= 1'b0;
      read_drop           <= 1'b0;
      end_write_valid     <= 1'b0;
      discard_write_valid <= 1'b0;
      release_valid       <= 1'b0;
      discard_pending     <= 1'b0;
      migrate_in_issued   <= 1'b0;
      swallow_valid       <= 1'b0;
      slot_count          <= '0;
      visit_closing       <= 1'b0;
      handover            <= 1'b0;
      tail_count          <= '0;
      // Don't-care while idle, but their gates reach the late select and
      // the word count's next value, so a gate-level four-state run would
      // carry their power-up value into them.
      visit_onehot        <= '0;
      next_words          <= '0;
      // Set, not cleared, so that next_dead is known while next_onehot still
      // holds its power-up value. An empty grant register counts as dead.
      next_killed         <= 1'b1;
    end else begin
      // commands
      if (command_valid) begin
        command_pending    <= 1'b1;
        command_pending_op <= command_op;
      end else if (command_answer) begin
        command_pending <= 1'b0;
      end

      // visit
      // visit_complete and visit_left_zero are written with visit_words and
      // visit_left, from the values those take, so each flag equals its compare.
      if (take_next) begin
        visit_active   <= 1'b1;
        visit_channel  <= next_channel;
        visit_onehot   <= next_onehot;
        visit_words    <= next_words + 7'(request_next);
        visit_complete <= request_next ? next_words == codeword_words(next_offset) - 7'd1
                                       : next_words == codeword_words(next_offset);
        visit_offset   <= next_offset;
        visit_parking  <= 1'b0;
        visit_killed   <= 1'b0;
        visit_closing  <= 1'b0;
      end else if (visit_over_now) begin
        visit_active  <= 1'b0;
        visit_parking <= 1'b0;
        visit_closing <= 1'b0;
      end else begin
        if (issue_park)
          visit_parking <= 1'b1;
        if (visit_active && !visit_enabled)
          visit_killed <= 1'b1;
        if (request_visit) begin
          visit_words    <= visit_words + 7'd1;
          visit_complete <= visit_words == visit_total - 7'd1;
        end
        if (pick_closes) begin
          visit_closing   <= 1'b1;
          visit_left      <= visit_cap;
          visit_left_zero <= visit_cap == 5'd0;
        end else if (request_visit && visit_closing) begin
          visit_left      <= visit_left - 5'd1;
          visit_left_zero <= visit_left == 5'd1;
        end
      end

      if (issue_park || issue_park_next) begin
        park_channel <= visit_channel;
        park_words   <= visit_words;
        park_offset  <= visit_offset;
      end

      if (issue_park_next)
        handover <= 1'b1;
      else if (event_parked)
        handover <= 1'b0;

      if (visit_active && visit_complete && !visit_over_now)
        tail_count <= (tail_count == 6'd63) ? tail_count : tail_count + 6'd1;
      else
        tail_count <= '0;

      // next grant
      if (grant_valid) begin
        next_valid      <= 1'b1;
        next_channel    <= grant_channel;
        next_restore    <= grant_restore;
        next_fresh      <= grant_fresh;
        next_read_sent  <= 1'b0;
        next_ready      <= 1'b0;
        next_killed     <= 1'b0;
        next_prefetched <= 1'b0;
      end else if (take_next || cancel_next) begin
        next_valid <= 1'b0;
      end else begin
        if (next_valid && !next_enabled)
          next_killed <= 1'b1;
        if (table_take_read)
          next_read_sent <= 1'b1;
        if (return_valid) begin
          next_ready <= 1'b1;
          next_slot  <= return_slot;
          if (next_fresh && !next_restore) begin
            next_words  <= '0;
            next_offset <= '0;
          end else begin
            next_words  <= return_words;
            next_offset <= return_offset;
          end
        end
        if (request_next) begin
          next_prefetched <= 1'b1;
          next_words      <= next_words + 7'd1;
        end
      end

      if (cancel_next) begin
        release_valid   <= 1'b1;
        release_channel <= next_channel;
      end else if (table_take_release) begin
        release_valid <= 1'b0;
      end

      // payload register and reads
      credits <= credits + 2'(payload_credit) - 2'(payload_send);

      // Words of the next visit become the visit's own when its command goes out.
      if (send_word || (hold_full && !hold_alive))
        hold_full <= 1'b0;
      else if (arriving)
        hold_full <= 1'b1;
      if (arriving)
        hold_next <= read_next && !take_next;
      else if (take_next)
        hold_next <= 1'b0;

      if (request_now) begin
        read_waiting   <= !read_ack;
        read_channel_q <= request_channel;
        read_pop_q     <= request_pop;
        read_next      <= request_next && !take_next;
        read_drop      <= 1'b0;
      end else begin
        if (read_ack)
          read_waiting <= 1'b0;
        if (take_next)
          read_next <= 1'b0;
        if ((read_waiting || read_flight) && (read_next ? (cancel_next || next_dead) : visit_dead))
          read_drop <= 1'b1;
      end

      if (read_ack)
        read_flight <= 1'b1;
      else if (read_data_valid)
        read_flight <= 1'b0;


      // table writes
      if (event_parked) begin
        end_write_valid   <= 1'b1;
        end_write_channel <= park_channel;
        end_write_words   <= park_words;
        end_write_offset  <= park_offset;
        end_write_parked  <= 1'b1;
        end_write_slot    <= event_slot;
      end else if (event_done && visit_active) begin
        end_write_valid   <= 1'b1;
        end_write_channel <= visit_channel;
        end_write_words   <= '0;
        end_write_offset  <= visit_offset + 4'd3;
        end_write_parked  <= 1'b0;
        end_write_slot    <= '0;
      end else if (event_aborted) begin
        end_write_valid   <= 1'b1;
        end_write_channel <= event_channel;
        end_write_words   <= '0;
        end_write_offset  <= '0;
        end_write_parked  <= 1'b0;
        end_write_slot    <= '0;
      end else if (table_take_end) begin
        end_write_valid <= 1'b0;
      end

      if (event_discarded) begin
        discard_write_valid   <= 1'b1;
        discard_write_channel <= discard_pending_channel;
      end else if (table_take_discard) begin
        discard_write_valid <= 1'b0;
      end

      // discards and migrations
      if (discard_valid && discard_ready) begin
        discard_pending         <= 1'b1;
        discard_pending_channel <= discard_channel;
        discard_pending_slot    <= discard_slot;
      end else if (issue_discard) begin
        discard_pending <= 1'b0;
      end

      if (issue_migrate_in)
        migrate_in_issued <= 1'b1;
      else if (!reserve)
        migrate_in_issued <= 1'b0;

      // An ABORT that crosses the codeword's end brings a second drain pulse for
      // one claim; the first of the two is dropped here.
      if (event_done && command_pending && command_pending_op == CMD_ABORT) begin
        swallow_valid   <= 1'b1;
        swallow_channel <= visit_channel;
      end else if (swallow_hit) begin
        swallow_valid <= 1'b0;
      end

      slot_count <= slot_count
                    + 5'(event_parked || event_migrated_in)
                    - 5'(event_restored || event_migrated_out || event_discarded);
    end
  end

  // GRANT COPY
  // Written outside the reset branch, so that neither a reset gate nor rst_n
  // in the enable lies on the grant's path into it, the spine's worst.
  always_ff @(posedge clk) begin
    if (grant_valid)
      next_onehot <= grant_onehot;
  end

  // The channel of a discard is kept until its table write has been taken.
  assign discard_ready = !discard_pending && !discard_write_valid
                         && !(command_pending && command_pending_op == CMD_DISCARD);
  assign migrate_in_done  = event_migrated_in;
  assign migrate_in_slot  = event_slot;
  assign migrate_out_done = event_migrated_out;

  // ARBITER VIEW
  // The next grant is sought while the slice is idle, while its PARK is on the
  // way, or near the end of a codeword's tail.
  logic reported_slot_free;

  // A START granted while a visit runs follows that visit's park, so it needs
  // a second free slot. The running visit counts from its start, which covers
  // the early pick as well as the pick at PARK.
  logic will_park;
  logic start_slot_free;

  assign will_park          = visit_active && !visit_complete;
  assign start_slot_free    = ({1'b0, slot_count} + 6'(will_park)) < 6'd16;
  assign reported_slot_free = free_slots > {4'd0, will_park};
  assign slot_ok     = start_slot_free && reported_slot_free;
  assign slots_short = slot_count >= 5'd15;
  assign bound       = slot_count + 5'(visit_active) + 5'(handover);
  assign occupied    = visit_active || next_valid || command_pending;
  assign want        = core_ready && !reserve && !next_valid && !release_valid
                       && (!visit_active
                           || (visit_parking && !visit_over_now)
                           || (visit_complete && !visit_dead && !visit_over_now && tail_count >= 6'(TAIL_WAIT))
                           || (early_ok_q && !visit_parking && !visit_closing && !visit_complete && !visit_dead
                               && !visit_over_now));
  assign idle        = core_ready && !visit_active && !next_valid && !command_pending && !reserve
                       && !hold_full && read_idle && credits == 2'(PL_CREDITS)
                       && !discard_pending && !migrate_out_request && !slots_short;

  always_ff @(posedge clk) begin
    if (!rst_n)
      idle_count <= '0;
    else if (want && !visit_active && !grant_valid && !idle_restart)
      idle_count <= (idle_count == 6'(IDLE_LIMIT)) ? idle_count : idle_count + 6'd1;
    else
      idle_count <= '0;
  end

  assign idle_long = idle_count == 6'(IDLE_LIMIT);
  assign early     = visit_active;

  // SHORT VISITS
  // An idle slice asks only for channels at the threshold, completing or
  // urgent until it has asked for SHORT_WAIT cycles, so that short visits
  // wait. An early pick does not wait, since its slice is still busy.
  logic [5:0] ask_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ask_count <= '0;
    else if (want && !grant_valid)
      ask_count <= (ask_count == 6'(SHORT_WAIT)) ? ask_count : ask_count + 6'd1;
    else
      ask_count <= '0;
  end

  assign strict_only = !visit_active && ask_count != 6'(SHORT_WAIT);

  // SLICE CLOCK
  // The enable is a flop and a command leaves only after it has been high for
  // two cycles, so that the root gate has opened before the slice sees it.
  logic work;

  assign work = visit_active || command_pending || next_valid || hold_full || !read_idle
                || credits != 2'(PL_CREDITS) || discard_pending || migrate_out_request || reserve;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clock_enable_q <= 1'b0;
      warm           <= '0;
    end else begin
      clock_enable_q <= clock_request || work;
      if (!clock_enable_q)
        warm <= '0;
      else if (warm != 2'd2)
        warm <= warm + 2'd1;
    end
  end

  assign clock_enable = clock_enable_q;
  assign running      = visit_active;

  assign read_request = read_waiting;
  assign read_channel = read_channel_q;
  assign read_pop     = read_pop_q;

  // CHECKS
  end_write_kept: assert property (@(posedge clk) disable iff (!rst_n)
    !(end_write_valid && !table_take_end && (event_parked || (event_done && visit_active))));
  credits_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    !(credits == 2'(PL_CREDITS) && payload_credit && !payload_send));
  start_has_slot: assert property (@(posedge clk) disable iff (!rst_n)
    !(next_valid && next_ready && !next_dead && !next_restore && visit_free && command_free && !own_slot_free));

  // Registers without reset hold power-up values until their first write, so
  // these are checked only while the visit or the grant is live.
  visit_onehot_decoded: assert property (@(posedge clk) disable iff (!rst_n)
    !(visit_active && visit_onehot != CHANNELS'(1) << visit_channel));
  next_onehot_decoded: assert property (@(posedge clk) disable iff (!rst_n)
    !(next_valid && next_onehot != CHANNELS'(1) << next_channel));
  visit_complete_exact: assert property (@(posedge clk) disable iff (!rst_n)
    !(visit_active && visit_complete != (visit_words == visit_total)));
  visit_left_zero_exact: assert property (@(posedge clk) disable iff (!rst_n)
    !(visit_closing && visit_left_zero != (visit_left == 5'd0)));
  visit_count_flags_exact: assert property (@(posedge clk) disable iff (!rst_n)
    !(visit_count_zero != (visit_count_q == 5'd0) || visit_count_low != (visit_count_q <= 5'd2)));

  // The count copies against the store's counts, read here by a selection
  // that synthesis drops with the checks.
  logic [4:0] visit_count_selected;
  logic [4:0] next_count_selected;
  always_comb begin
    visit_count_selected = '0;
    next_count_selected  = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      visit_count_selected = visit_count_selected | (staged_words[c*5 +: 5] & {5{visit_onehot[c]}});
      next_count_selected  = next_count_selected  | (staged_words[c*5 +: 5] & {5{next_onehot[c]}});
    end
  end
  visit_count_copied: assert property (@(posedge clk) disable iff (!rst_n)
    !(visit_count != visit_count_selected));
  next_count_copied: assert property (@(posedge clk) disable iff (!rst_n)
    !(next_valid && next_count_now != next_count_selected));
  visit_has_word_copied: assert property (@(posedge clk) disable iff (!rst_n)
    !(visit_has_word != |(has_word & visit_onehot)));
  next_has_word_copied: assert property (@(posedge clk) disable iff (!rst_n)
    !(next_valid && !grant_q && next_has_word != |(has_word & next_onehot)));
  grant_not_requested: assert property (@(posedge clk) disable iff (!rst_n)
    !(grant_q && request_next_case));

  // The late terms are used in reduced form where the state makes them equal.
  park_ready_watched: assert property (@(posedge clk) disable iff (!rst_n)
    !(park_open && park_ready != (visit_capped || !(watch_visit ? visit_has_word : next_has_word))));
  reading_visit_not_free: assert property (@(posedge clk) disable iff (!rst_n)
    !(visit_reading && issue_next));
  dead_grant_no_read: assert property (@(posedge clk) disable iff (!rst_n)
    !(next_dead && table_take_read));

endmodule
