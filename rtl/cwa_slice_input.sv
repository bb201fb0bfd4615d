// Payload intake of the slice: two word buffers and a bit pool that is cut into W-bit chunks.
module cwa_slice_input
  import cwa_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,         // drives only the port check

  input  logic                           pl_valid,
  input  logic [127:0]                   pl_data,
  output logic                           word_valid,        // registered port word
  output logic [127:0]                   word_data,
  input  logic                           word_to_context,   // the port word belongs to a MIGRATE_IN

  input  logic                           visit_start,
  input  logic [3:0]                     start_offset,      // bytes of the next word to skip
  input  logic                           load_enable,
  input  logic                           chunk_issue,
  input  logic                           payload_end,       // last payload chunk issued, drop the rest
  input  logic                           drop_words,

  output logic                           chunk_available,
  output logic [INFO_BITS_PER_CYCLE-1:0] chunk_data,        // bit W-1 first in time
  output logic                           words_held,
  output logic                           credits_owed,
  output logic                           st_pl_credit,

  input  logic                           context_shift,
  input  logic [27:0]                    context_in,
  output logic [27:0]                    context_out
);

  localparam int W           = INFO_BITS_PER_CYCLE;
  localparam int CHUNK_BYTES = W / 8;
  localparam int POOL_BYTES  = 16 + CHUNK_BYTES - 1;
  localparam int POOL_BITS   = 8 * POOL_BYTES;

  // WORD BUFFERS
  // The port register doubles as the second buffer, so it holds its word
  // while the first buffer is full. Two payload credits keep a third word away.
  logic         port_valid_q;
  logic [127:0] port_data_q;
  logic         buffer_valid_q;
  logic [127:0] buffer_data_q;
  logic         head_valid;
  logic [127:0] head_data;
  logic         load;
  logic         port_moves;
  logic         port_free;

  assign head_valid = buffer_valid_q || (port_valid_q && !word_to_context);
  assign head_data  = buffer_valid_q ? buffer_data_q : port_data_q;
  assign port_moves = port_valid_q && !word_to_context && !drop_words
                   && (!buffer_valid_q || load);
  assign port_free  = !port_valid_q || word_to_context || drop_words
                   || port_moves;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q   <= 1'b0;
      buffer_valid_q <= 1'b0;
    end else begin
      if (port_free)
        port_valid_q <= pl_valid;
      if (drop_words)
        buffer_valid_q <= 1'b0;
      else if (buffer_valid_q && load)
        buffer_valid_q <= port_moves;
      else if (!buffer_valid_q && port_moves && !load)
        buffer_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free)
      port_data_q <= pl_data;
    if ((buffer_valid_q && load) || (!buffer_valid_q && !load))
      buffer_data_q <= port_data_q;
  end

  assign word_valid = port_valid_q;
  assign word_data  = port_data_q;
  assign words_held = buffer_valid_q || (port_valid_q && !word_to_context);

  // the spine never has a third word in flight. The check starts once the
  // slice has seen its reset: at power-up the spine's reset register can
  // read high for a cycle before the reset reaches it, and the pool's
  // gate-level runs start so. The flag drives only the check, so synthesis
  // removes it with the check.
  // Test mode stops the check until the next reset: while the chains shift
  // and capture, the spine's port registers carry scan data, and the pool's
  // gate-level idle run (its scan shift) drove pl_valid against a busy port
  // in four of four seeds.
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (test_mode)
      reset_seen_q <= 1'b0;
    else if (!rst_n)
      reset_seen_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen_q && !test_mode)
      assert (!pl_valid || port_free);
  end

  // BIT POOL
  // Where the next word lands depends on whether a chunk leaves in the same
  // cycle. Both cases are decoded from flops, so the issue only picks one.
  // No word is held when the last payload chunk leaves, because the spine
  // sends the next codeword's words only after its START.
  logic [POOL_BITS-1:0] pool_q;
  logic [4:0]           pool_bytes_q;
  logic [2:0]           count_low_q;
  logic                 start_pending_q;
  logic [3:0]           start_offset_q;
  logic [3:0]           skip;
  logic [4:0]           remaining;
  logic [2:0]           place_stay;
  logic [2:0]           place_issue;
  logic [2:0]           place;
  logic [POOL_BITS-1:0] pool_kept;
  logic [127:0]         word_aligned;
  logic [POOL_BITS-1:0] word_placed;

  always_comb begin
    place_stay  = '0;
    place_issue = '0;
    for (int position = 0; position < CHUNK_BYTES; position++) begin
      place_stay[position]  = pool_bytes_q == 5'(position);
      place_issue[position] = pool_bytes_q == 5'(position + CHUNK_BYTES);
    end
  end

  assign place     = chunk_issue ? place_issue : place_stay;
  assign remaining = chunk_issue ? pool_bytes_q - 5'(CHUNK_BYTES) : pool_bytes_q;
  assign load      = load_enable && head_valid && !drop_words && (place != 3'b000);
  assign skip      = start_pending_q ? start_offset_q : 4'd0;
  assign pool_kept = chunk_issue ? pool_q << W : pool_q;

  always_comb begin
    word_aligned = head_data << (8 * skip);
    word_placed  = '0;
    for (int position = 0; position < CHUNK_BYTES; position++)
      if (place[position])
        word_placed = word_placed | ({word_aligned, {(POOL_BITS-128){1'b0}}} >> (8 * position));
  end

  always_ff @(posedge clk) begin
    if (visit_start)
      start_offset_q <= start_offset;
  end

  always_ff @(posedge clk) begin
    if (context_shift)
      pool_q <= {context_in[22:0], {(POOL_BITS-23){1'b0}}};
    else if (payload_end || drop_words)
      pool_q <= '0;
    else if (load)
      pool_q <= pool_kept | word_placed;
    else if (chunk_issue)
      pool_q <= pool_kept;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_bytes_q    <= '0;
      start_pending_q <= 1'b0;
    end else begin
      if (context_shift)
        pool_bytes_q <= {3'b000, context_in[27:26]};
      else if (payload_end || drop_words)
        pool_bytes_q <= '0;
      else if (load)
        pool_bytes_q <= remaining + 5'd16 - 5'(skip);
      else
        pool_bytes_q <= remaining;
      if (visit_start)
        start_pending_q <= 1'b1;
      else if (load || drop_words)
        start_pending_q <= 1'b0;
    end
  end

  // The residue length is kept in bits in the context, a whole number of
  // bytes. Its low three bits are zero outside a shift but still need flops,
  // because the context shifts through them.
  always_ff @(posedge clk) begin
    if (context_shift)
      count_low_q <= context_in[25:23];
  end

  assign chunk_available = pool_bytes_q >= 5'(CHUNK_BYTES);
  assign chunk_data      = pool_q[POOL_BITS-1 -: W];

  // Residue bits first in time at the top, then the residue length in bits.
  assign context_out = {pool_bytes_q[1:0], count_low_q, pool_q[POOL_BITS-1 -: 23]};

  // PAYLOAD CREDITS
  logic [1:0] owed_q;
  logic       credit_q;
  logic [1:0] dropped;

  assign dropped = drop_words ? 2'(buffer_valid_q) + 2'(port_valid_q && !word_to_context) : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q   <= '0;
      credit_q <= 1'b0;
    end else begin
      credit_q <= (owed_q != 2'd0) || load;
      owed_q   <= owed_q + 2'(load) + dropped - 2'((owed_q != 2'd0) || load);
    end
  end

  assign st_pl_credit = credit_q;
  assign credits_owed = owed_q != 2'd0;

endmodule
