// Encoder slice: BCH and LDPC encoding of one channel's codewords at a time, with parked contexts and egress.
module cwa_slice
  import cwa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out,

  input  logic         pl_valid,
  input  logic [127:0] pl_data,

  input  logic         cmd_valid,
  input  logic [2:0]   cmd_op,
  input  logic [5:0]   cmd_channel,
  input  logic [3:0]   cmd_slot,
  input  logic [3:0]   cmd_offset,

  output logic         st_event_valid,
  output logic [2:0]   st_event,
  output logic [5:0]   st_event_channel,
  output logic [3:0]   st_event_slot,
  output logic         st_pl_credit,
  output logic         st_drain_valid,
  output logic [5:0]   st_drain_channel,
  output logic [4:0]   st_free_slots,
  output logic         st_clk_req,

  output logic         mig_valid,
  output logic [127:0] mig_data,

  output logic         eg_valid,
  output logic [31:0]  eg_data,
  output logic [5:0]   eg_channel,
  output logic         eg_first,
  output logic         eg_last,
  input  logic         eg_credit
);

  localparam int W = INFO_BITS_PER_CYCLE;

  // SCAN
  // The chain is stitched after placement. Until then scan_in only reaches
  // scan_out through one flop, and test_mode and scan_en have no load in
  // the netlist (test_mode drives only the input unit's port check).
  logic scan_q;

  always_ff @(posedge clk) begin
    scan_q <= scan_in;
  end

  assign scan_out = scan_q;

  // CONTEXT
  // Every context field sits in the flops of its unit. Park and restore shift
  // the whole 2048 bits down by 512 a cycle: the bottom 512 go to the SRAMs
  // and the top 512 come from them, or zeros.
  logic [CONTEXT_BITS-1:0] context_q;
  logic [CONTEXT_BITS-1:0] context_next;
  logic                    context_shift;
  logic [511:0]            context_top;

  assign context_next = {context_top, context_q[CONTEXT_BITS-1:512]};

  // UNIT WIRING
  logic                    word_valid;
  logic [127:0]            word_data;
  logic                    word_to_context;
  logic                    visit_start;
  logic [3:0]              start_offset;
  logic                    load_enable;
  logic                    payload_issue;
  logic                    payload_end;
  logic                    drop_words;
  logic                    chunk_available;
  logic [W-1:0]            chunk_data;
  logic                    words_held;
  logic                    credits_owed;
  logic                    parity_issue;
  logic                    info_valid;
  logic [W-1:0]            info_data;
  logic                    position_clear;
  logic                    position_load;
  logic [9:0]              progress;
  logic                    position_ready;
  logic                    ldpc_busy;
  logic                    ldpc_flush;
  logic                    parity_valid;
  logic [39:0]             parity_data;
  logic                    parity_last;
  logic                    parity_ready;
  logic                    info_ready;
  logic                    packer_quiet;
  logic                    codeword_end;
  logic                    egress_busy;
  logic                    egress_start;
  logic                    egress_start_first;
  logic [5:0]              channel;
  logic                    egress_discard;
  logic                    entry_valid;
  logic                    entry_marker;
  logic [5:0]              entry_channel;
  logic                    entry_ready;
  logic                    op_start;
  logic [2:0]              op_code;
  logic [3:0]              op_slot;
  logic                    clear_start;
  logic                    op_done;
  logic [3:0]              done_slot;
  logic [5:0]              done_channel;

  cwa_slice_control u_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .cmd_valid          (cmd_valid),
    .cmd_op             (cmd_op),
    .cmd_channel        (cmd_channel),
    .cmd_slot           (cmd_slot),
    .cmd_offset         (cmd_offset),
    .st_event_valid     (st_event_valid),
    .st_event           (st_event),
    .st_event_channel   (st_event_channel),
    .st_event_slot      (st_event_slot),
    .st_clk_req         (st_clk_req),
    .chunk_available    (chunk_available),
    .words_held         (words_held),
    .credits_owed       (credits_owed),
    .visit_start        (visit_start),
    .start_offset       (start_offset),
    .load_enable        (load_enable),
    .payload_issue      (payload_issue),
    .payload_end        (payload_end),
    .drop_words         (drop_words),
    .word_to_context    (word_to_context),
    .parity_issue       (parity_issue),
    .position_clear     (position_clear),
    .position_load      (position_load),
    .progress           (progress),
    .position_ready     (position_ready),
    .ldpc_busy          (ldpc_busy),
    .ldpc_flush         (ldpc_flush),
    .info_ready         (info_ready),
    .packer_quiet       (packer_quiet),
    .codeword_end       (codeword_end),
    .egress_busy        (egress_busy),
    .egress_start       (egress_start),
    .egress_start_first (egress_start_first),
    .channel            (channel),
    .egress_discard     (egress_discard),
    .entry_valid        (entry_valid),
    .entry_marker       (entry_marker),
    .entry_channel      (entry_channel),
    .entry_ready        (entry_ready),
    .op_start           (op_start),
    .op_code            (op_code),
    .op_slot            (op_slot),
    .clear_start        (clear_start),
    .op_done            (op_done),
    .done_slot          (done_slot),
    .done_channel       (done_channel),
    .context_shift      (context_shift),
    .context_in         (context_next[CTX_PROGRESS_LSB +: 16]),
    .context_out        (context_q[CTX_PROGRESS_LSB +: 16])
  );

  cwa_slice_input u_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .pl_valid        (pl_valid),
    .pl_data         (pl_data),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_to_context (word_to_context),
    .visit_start     (visit_start),
    .start_offset    (start_offset),
    .load_enable     (load_enable),
    .chunk_issue     (payload_issue),
    .payload_end     (payload_end),
    .drop_words      (drop_words),
    .chunk_available (chunk_available),
    .chunk_data      (chunk_data),
    .words_held      (words_held),
    .credits_owed    (credits_owed),
    .st_pl_credit    (st_pl_credit),
    .context_shift   (context_shift),
    .context_in      (context_next[CTX_INPUT_LSB +: 28]),
    .context_out     (context_q[CTX_INPUT_LSB +: 28])
  );

  cwa_bch_encoder u_bch (
    .clk           (clk),
    .payload_valid (payload_issue),
    .payload_data  (chunk_data),
    .parity_issue  (parity_issue),
    .info_valid    (info_valid),
    .info_data     (info_data),
    .context_shift (context_shift),
    .context_in    (context_next[CTX_BCH_LSB +: BCH_PARITY]),
    .context_out   (context_q[CTX_BCH_LSB +: BCH_PARITY])
  );

  cwa_ldpc_encoder u_ldpc (
    .clk            (clk),
    .rst_n          (rst_n),
    .position_clear (position_clear),
    .position_load  (position_load),
    .progress       (progress),
    .position_ready (position_ready),
    .info_valid     (info_valid),
    .info_data      (info_data),
    .flush          (ldpc_flush),
    .busy           (ldpc_busy),
    .parity_valid   (parity_valid),
    .parity_data    (parity_data),
    .parity_last    (parity_last),
    .parity_ready   (parity_ready),
    .context_shift  (context_shift),
    .context_in     (context_next[CTX_PARITY_LSB +: LDPC_PARITY]),
    .context_out    (context_q[CTX_PARITY_LSB +: LDPC_PARITY])
  );

  cwa_egress u_egress (
    .clk              (clk),
    .rst_n            (rst_n),
    .visit_start      (egress_start),
    .start_first      (egress_start_first),
    .channel          (channel),
    .info_valid       (info_valid),
    .info_data        (info_data),
    .info_ready       (info_ready),
    .parity_valid     (parity_valid),
    .parity_data      (parity_data),
    .parity_last      (parity_last),
    .parity_ready     (parity_ready),
    .discard          (egress_discard),
    .packer_quiet     (packer_quiet),
    .codeword_end     (codeword_end),
    .entry_valid      (entry_valid),
    .entry_marker     (entry_marker),
    .entry_channel    (entry_channel),
    .entry_ready      (entry_ready),
    .eg_valid         (eg_valid),
    .eg_data          (eg_data),
    .eg_channel       (eg_channel),
    .eg_first         (eg_first),
    .eg_last          (eg_last),
    .eg_credit        (eg_credit),
    .st_drain_valid   (st_drain_valid),
    .st_drain_channel (st_drain_channel),
    .busy             (egress_busy),
    .context_shift    (context_shift),
    .context_in       (context_next[CTX_EGRESS_LSB +: 36]),
    .context_out      (context_q[CTX_EGRESS_LSB +: 36])
  );

  cwa_context_store u_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .op_start         (op_start),
    .op_code          (op_code),
    .op_slot          (op_slot),
    .clear_start      (clear_start),
    .op_done          (op_done),
    .done_slot        (done_slot),
    .done_channel     (done_channel),
    .word_valid       (word_valid && word_to_context),
    .word_data        (word_data),
    .mig_valid        (mig_valid),
    .mig_data         (mig_data),
    .context_shift    (context_shift),
    .context_top      (context_top),
    .context_bottom   (context_q[511:0]),
    .st_free_slots    (st_free_slots)
  );

endmodule
