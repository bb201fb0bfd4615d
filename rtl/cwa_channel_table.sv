// Channel table: per-visit channel state in the two-port register file behind a read-modify-write pipeline.
module cwa_channel_table
  import cwa_pkg::*;
#(
  parameter int PORTS = 10
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // REQUESTS, held until ready
  input  logic [PORTS-1:0]      request_valid,
  input  logic [PORTS*2-1:0]    request_kind,
  input  logic [PORTS*6-1:0]    request_channel,
  input  logic [PORTS*7-1:0]    request_words,
  input  logic [PORTS*4-1:0]    request_offset,
  input  logic [PORTS-1:0]      request_parked,
  input  logic [PORTS*3-1:0]    request_slice,
  input  logic [PORTS*4-1:0]    request_slot,
  output logic [PORTS-1:0]      request_ready,

  // READ RESULT, the entry before this operation
  output logic [PORTS-1:0]      return_valid,
  output logic [6:0]            return_words,
  output logic [3:0]            return_offset,
  output logic [2:0]            return_slice,
  output logic [3:0]            return_slot,

  // APPLIED UPDATE, for the channel flags
  output logic                  update_valid,
  output logic [1:0]            update_kind,
  output logic [5:0]            update_channel,
  output logic [6:0]            update_words,
  output logic [3:0]            update_offset,
  output logic                  update_parked,
  output logic [2:0]            update_slice,

  output logic                  ready            // all entries written empty since reset
);

  // Operation codes, shared with the requesters.
  localparam logic [1:0] TABLE_READ    = 2'd0;   // return the entry
  localparam logic [1:0] TABLE_WRITE   = 2'd1;   // write the whole entry
  localparam logic [1:0] TABLE_MOVE    = 2'd2;   // new park slice and slot, progress kept
  // 2'd3 releases the channel: no table change, flags only

  localparam int PORT_BITS = $clog2(PORTS);

  // ENTRY LAYOUT
  // [6:0] words of the current codeword sent, [10:7] start offset in bytes,
  // [11] parked, [14:12] park slice, [18:15] park slot, [63:19] zero.
  typedef struct packed {
    logic [6:0] words;
    logic [3:0] offset;
    logic       parked;
    logic [2:0] slice;
    logic [3:0] slot;
  } entry_t;

  function automatic logic [63:0] pack_entry(entry_t entry);
    return {45'd0, entry.slot, entry.slice, entry.parked, entry.offset, entry.words};
  endfunction

  function automatic entry_t unpack_entry(logic [18:0] data);
    entry_t entry;
    entry.words  = data[6:0];
    entry.offset = data[10:7];
    entry.parked = data[11];
    entry.slice  = data[14:12];
    entry.slot   = data[18:15];
    return entry;
  endfunction

  // INITIALIZATION
  logic       init_active;
  logic [5:0] init_channel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active  <= 1'b1;
      init_channel <= '0;
    end else if (init_active) begin
      init_channel <= init_channel + 6'd1;
      if (init_channel == 6'd63)
        init_active <= 1'b0;
    end
  end

  // REQUEST ARBITRATION, round robin
  // The requests come late, so they go through one-hot picks and AND-OR
  // selects rather than a rotated priority chain and a binary index. The
  // lowest request at or after the pointer wins, else the lowest of all.
  logic [PORT_BITS-1:0] pointer;
  logic [PORTS-1:0]     pointer_mask;       // ports at or after the pointer
  logic [PORTS-1:0]     request_after;
  logic [PORTS-1:0]     below_after;
  logic [PORTS-1:0]     below_all;
  logic [PORTS-1:0]     accept_onehot;
  logic                 accept_valid;
  logic [PORT_BITS-1:0] accept_port;

  always_comb begin
    for (int p = 0; p < PORTS; p++)
      pointer_mask[p] = PORT_BITS'(p) >= pointer;
    request_after = request_valid & pointer_mask;

    below_after = request_after;
    below_all   = request_valid;
    for (int shift = 1; shift < PORTS; shift = shift * 2) begin
      below_after = below_after | (below_after << shift);
      below_all   = below_all | (below_all << shift);
    end

    if (request_after != '0)
      accept_onehot = request_after & ~(below_after << 1);
    else
      accept_onehot = request_valid & ~(below_all << 1);

    accept_port = '0;
    for (int p = 0; p < PORTS; p++)
      accept_port = accept_port | (PORT_BITS'(p) & {PORT_BITS{accept_onehot[p]}});

    accept_valid = request_valid != '0 && !init_active;
  end

  assign request_ready = init_active ? '0 : accept_onehot;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pointer <= '0;
    else if (accept_valid)
      pointer <= (accept_port == PORT_BITS'(PORTS - 1)) ? '0 : accept_port + 1'b1;
  end

  // ACCEPTED FIELDS
  logic [1:0] accept_kind;
  logic [5:0] accept_channel;
  entry_t     accept_fields;

  always_comb begin
    accept_kind    = '0;
    accept_channel = '0;
    accept_fields  = '0;
    for (int p = 0; p < PORTS; p++) begin
      accept_kind          = accept_kind | (request_kind[p*2 +: 2] & {2{accept_onehot[p]}});
      accept_channel       = accept_channel | (request_channel[p*6 +: 6] & {6{accept_onehot[p]}});
      accept_fields.words  = accept_fields.words | (request_words[p*7 +: 7] & {7{accept_onehot[p]}});
      accept_fields.offset = accept_fields.offset | (request_offset[p*4 +: 4] & {4{accept_onehot[p]}});
      accept_fields.parked = accept_fields.parked | (request_parked[p] & accept_onehot[p]);
      accept_fields.slice  = accept_fields.slice | (request_slice[p*3 +: 3] & {3{accept_onehot[p]}});
      accept_fields.slot   = accept_fields.slot | (request_slot[p*4 +: 4] & {4{accept_onehot[p]}});
    end
  end

  // S0: ACCEPTED OPERATION, READ ADDRESS PRESENTED
  logic                 s0_valid;
  logic                 s0_init;
  logic [1:0]           s0_kind;
  logic [PORT_BITS-1:0] s0_port;
  logic [5:0]           s0_channel;
  entry_t               s0_fields;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_init  <= 1'b0;
    end else begin
      s0_valid <= accept_valid || init_active;
      s0_init  <= init_active;
    end
  end

  always_ff @(posedge clk) begin
    if (init_active) begin
      s0_kind    <= TABLE_WRITE;
      s0_port    <= '0;
      s0_channel <= init_channel;
      s0_fields  <= '0;
    end else if (accept_valid) begin
      s0_kind    <= accept_kind;
      s0_port    <= accept_port;
      s0_channel <= accept_channel;
      s0_fields  <= accept_fields;
    end
  end

  // REGISTER FILE
  // A read and a write of one entry in the same cycle return the old entry, so
  // the two operations ahead of a read are forwarded (S2 and S3 below).
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] read_data;

  cwa_rf_64x64 u_table (
    .clk           (clk),
    .read_enable   (s0_valid && !s0_init),
    .read_address  (s0_channel),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // S1: READ DATA, FORWARDING
  logic                 s1_valid;
  logic                 s1_init;
  logic [1:0]           s1_kind;
  logic [PORT_BITS-1:0] s1_port;
  logic [5:0]           s1_channel;
  entry_t               s1_fields;

  logic                 s2_valid;
  logic                 s2_init;
  logic [1:0]           s2_kind;
  logic [PORT_BITS-1:0] s2_port;
  logic [5:0]           s2_channel;
  entry_t               s2_fields;
  entry_t               s2_old;
  entry_t               s2_new;
  logic                 s2_writes;

  logic                 s2_update;
  entry_t               s2_applied;       // copy of s2_new

  logic                 s3_valid;
  logic [5:0]           s3_channel;
  entry_t               s3_entry;

  entry_t               s1_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_init  <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s1_init  <= s0_init;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_valid) begin
      s1_kind    <= s0_kind;
      s1_port    <= s0_port;
      s1_channel <= s0_channel;
      s1_fields  <= s0_fields;
    end
  end

  always_comb begin
    if (s2_valid && s2_writes && s2_channel == s1_channel)
      s1_entry = s2_new;
    else if (s3_valid && s3_channel == s1_channel)
      s1_entry = s3_entry;
    else
      s1_entry = unpack_entry(read_data[18:0]);
  end

  // S2: MODIFY, WRITE PRESENTED
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_init  <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_init  <= s1_init;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_kind    <= s1_kind;
      s2_port    <= s1_port;
      s2_channel <= s1_channel;
      s2_fields  <= s1_fields;
    end
    if (s1_valid && !s1_init)
      s2_old <= s1_entry;
  end

  // UPDATE FOR THE FLAGS, FROM FLOPS
  // The flags decode the update into all 64 channels, so its valid and its new
  // entry are computed from the S1 values and registered beside s2_new.
  always_ff @(posedge clk) begin
    if (!rst_n)
      s2_update <= 1'b0;
    else
      s2_update <= s1_valid && !s1_init && s1_kind != TABLE_READ;
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_applied <= s1_entry;
      if (s1_init) begin
        s2_applied <= '0;
      end else if (s1_kind == TABLE_WRITE) begin
        s2_applied <= s1_fields;
      end else if (s1_kind == TABLE_MOVE) begin
        s2_applied.parked <= 1'b1;
        s2_applied.slice  <= s1_fields.slice;
        s2_applied.slot   <= s1_fields.slot;
      end
    end
  end

  always_comb begin
    s2_new    = s2_old;
    s2_writes = 1'b0;
    if (s2_init) begin
      s2_new    = '0;
      s2_writes = 1'b1;
    end else if (s2_kind == TABLE_WRITE) begin
      s2_new    = s2_fields;
      s2_writes = 1'b1;
    end else if (s2_kind == TABLE_MOVE) begin
      s2_new.parked = 1'b1;
      s2_new.slice  = s2_fields.slice;
      s2_new.slot   = s2_fields.slot;
      s2_writes     = 1'b1;
    end
  end

  assign write_enable  = s2_valid && s2_writes;
  assign write_address = s2_channel;
  assign write_data    = pack_entry(s2_new);

  // S3: WRITTEN ENTRY, KEPT FOR FORWARDING
  always_ff @(posedge clk) begin
    if (!rst_n)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid && s2_writes;
  end

  always_ff @(posedge clk) begin
    if (s2_valid && s2_writes) begin
      s3_channel <= s2_channel;
      s3_entry   <= s2_new;
    end
  end

  // RESULTS
  always_comb begin
    return_valid = '0;
    if (s2_valid && !s2_init && s2_kind == TABLE_READ)
      return_valid[s2_port] = 1'b1;
  end

  assign return_words  = s2_old.words;
  assign return_offset = s2_old.offset;
  assign return_slice  = s2_old.slice;
  assign return_slot   = s2_old.slot;

  assign update_valid   = s2_update;
  assign update_kind    = s2_kind;
  assign update_channel = s2_channel;
  assign update_words   = s2_applied.words;
  assign update_offset  = s2_applied.offset;
  assign update_parked  = s2_applied.parked;
  assign update_slice   = s2_applied.slice;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready <= 1'b0;
    else if (!init_active && !s0_valid && !s1_valid && !s2_valid)
      ready <= 1'b1;
  end

  // CHECKS
  update_valid_exact: assert property (@(posedge clk) disable iff (!rst_n)
    s2_update == (s2_valid && !s2_init && s2_kind != TABLE_READ));
  update_entry_exact: assert property (@(posedge clk) disable iff (!rst_n)
    !(s2_valid && s2_applied != s2_new));

endmodule
