// Per-channel scheduling flags that the arbiter reads for all 64 channels in every cycle.
module cwa_channel_flags
  import cwa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [CHANNELS-1:0]     ch_enable,

  // CLAIM BY A GRANT, late in the cycle
  input  logic                    grant_valid,
  input  logic [CHANNELS-1:0]     grant_onehot,
  input  logic                    grant_drain,      // the claim ends in one drain pulse
  input  logic                    grant_home,       // the channel now belongs to grant_slice
  input  logic [2:0]              grant_slice,
  input  logic                    grant_start,      // a new codeword starts: forget the disable

  // CLAIM BY A DISCARD, taken when no grant comes; it ends in one drain pulse
  input  logic [CHANNELS-1:0]     cleanup_offer,

  // UPDATE APPLIED BY THE CHANNEL TABLE
  input  logic                    update_valid,
  input  logic [1:0]              update_kind,
  input  logic [5:0]              update_channel,
  input  logic [6:0]              update_words,
  input  logic [3:0]              update_offset,
  input  logic                    update_parked,
  input  logic [2:0]              update_slice,

  // DRAIN PULSES, one port per slice
  input  logic [SLICES-1:0]       drain_valid,
  input  logic [SLICES*6-1:0]     drain_channel,

  output logic [CHANNELS-1:0]     busy,
  output logic [CHANNELS-1:0]     parked,
  output logic [CHANNELS*3-1:0]   home,
  output logic [CHANNELS-1:0]     drain_zero,
  output logic [CHANNELS-1:0]     drain_ok,
  output logic [CHANNELS*4-1:0]   remaining,
  output logic [CHANNELS-1:0]     fresh
);

  // Same codes as cwa_channel_table.
  localparam logic [1:0] TABLE_WRITE   = 2'd1;
  localparam logic [1:0] TABLE_MOVE    = 2'd2;
  localparam logic [1:0] TABLE_RELEASE = 2'd3;

  // Drains owed stay below 4: a channel takes a new visit only with at most 1
  // owed, and a visit plus a discard add 2.
  localparam logic [1:0] DRAIN_LIMIT = 2'd1;

  // WORDS LEFT IN THE CODEWORD
  // A parked codeword with more than 11 words to go reads 15.
  logic [6:0] update_total;
  logic [6:0] update_left;
  logic [3:0] update_remaining;

  assign update_total     = (update_offset >= 4'd14) ? 7'd113 : 7'd112;
  assign update_left      = update_total - update_words;
  assign update_remaining = (!update_parked || update_left > 7'd15) ? 4'd15 : update_left[3:0];

  // DECODED UPDATE
  logic [CHANNELS-1:0] update_onehot;
  logic                update_write;
  logic                update_move;
  logic                update_release;

  assign update_onehot  = update_valid ? CHANNELS'(1) << update_channel : '0;
  assign update_write   = update_kind == TABLE_WRITE;
  assign update_move    = update_kind == TABLE_MOVE;
  assign update_release = update_kind == TABLE_RELEASE;

  // DECODED DRAIN PULSES
  logic [CHANNELS-1:0] drain_hit;

  always_comb begin
    drain_hit = '0;
    for (int s = 0; s < SLICES; s++)
      if (drain_valid[s])
        drain_hit[drain_channel[s*6 +: 6]] = 1'b1;
  end

  // FLAGS
  logic [CHANNELS*2-1:0] drain_count;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic       claim_hit;
    logic       claim_drain_hit;
    logic       grant_home_hit;
    logic       grant_start_hit;
    logic       update_hit;
    logic [1:0] count;
    logic [1:0] count_held;
    logic [1:0] count_next;

    assign claim_hit       = grant_valid ? grant_onehot[c] : cleanup_offer[c];
    assign claim_drain_hit = grant_valid ? grant_onehot[c] && grant_drain : cleanup_offer[c];
    assign grant_home_hit  = grant_valid && grant_onehot[c] && grant_home;
    assign grant_start_hit = grant_valid && grant_onehot[c] && grant_start;
    assign update_hit      = update_onehot[c];
    assign count           = drain_count[c*2 +: 2];

    // The claim and the drain pulse come late, so they pick among counts
    // prepared from the flops.
    assign count_held = count - 2'(update_hit && update_release);

    always_comb begin
      if (claim_drain_hit == drain_hit[c])
        count_next = count_held;
      else if (claim_drain_hit)
        count_next = count_held + 2'd1;
      else
        count_next = count_held - 2'd1;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[c]               <= 1'b0;
        parked[c]             <= 1'b0;
        home[c*3 +: 3]        <= '0;
        drain_count[c*2 +: 2] <= '0;
        remaining[c*4 +: 4]   <= 4'd15;
        fresh[c]              <= 1'b1;
      end else begin
        if (claim_hit)
          busy[c] <= 1'b1;
        else if (update_hit)
          busy[c] <= 1'b0;

        drain_count[c*2 +: 2] <= count_next;

        if (grant_home_hit)
          home[c*3 +: 3] <= grant_slice;
        else if (update_hit && (update_write || update_move))
          home[c*3 +: 3] <= update_slice;

        if (update_hit && update_write) begin
          parked[c]           <= update_parked;
          remaining[c*4 +: 4] <= update_remaining;
        end else if (update_hit && update_move) begin
          parked[c] <= 1'b1;
        end

        if (!ch_enable[c])
          fresh[c] <= 1'b1;
        else if (grant_start_hit)
          fresh[c] <= 1'b0;
      end
    end

    assign drain_zero[c] = count == 2'd0;
    assign drain_ok[c]   = count <= DRAIN_LIMIT;
  end

endmodule
