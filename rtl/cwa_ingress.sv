// Ingress port of the pool: registered valid/ready, a two-word buffer, and drops for disabled channels.
module cwa_ingress
  import cwa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,            // core_rst_n
  input  logic                  rst_async_n,      // core_rst_async_n

  // PORT
  input  logic                  in_valid,
  input  logic [5:0]            in_channel,
  input  logic [127:0]          in_data,
  output logic                  in_ready,

  // CORE
  input  logic                  core_ready,
  input  logic [CHANNELS-1:0]   ch_enable,
  input  logic [CHANNELS*5-1:0] staged_words,
  input  logic                  drop_clear,
  output logic [31:0]           count_drop,

  // WRITE TO THE PAYLOAD STORE
  output logic                  wr_valid,
  output logic [5:0]            wr_channel,
  output logic [127:0]          wr_data
);

  logic                     ready_q;
  logic [1:0]               occupancy;
  logic [1:0]               occupancy_next;
  logic                     write_slot;
  logic                     read_slot;
  logic [1:0][5:0]          entry_channel;
  logic [1:0][CHANNELS-1:0] entry_select;     // one-hot entry_channel
  logic [1:0][127:0]        entry_data;
  logic [1:0]               entry_enabled;
  logic [1:0]               entry_taken_on;   // channel enabled since the word was taken
  logic [1:0]               entry_full;
  logic [1:0]               entry_last_write;
  logic [CHANNELS-1:0]      in_select;
  logic                     accept;
  logic                     head_valid;
  logic [5:0]               head_channel;
  logic                     head_enabled;
  logic                     in_enabled;
  logic                     head_full;
  logic                     drop;
  logic                     pop;
  logic                     last_write_valid;
  logic [5:0]               last_write_channel;
  logic [CHANNELS-1:0]      area_full;
  logic [CHANNELS-1:0]      area_one_left;

  // PORT REGISTERS
  // in_ready is high only while at most one word is held, so the word taken in the cycle
  // after the buffer stalls still has a slot.
  assign in_ready = ready_q & rst_async_n;
  assign accept   = in_valid & in_ready;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_select
    assign in_select[c] = in_channel == 6'(c);
  end

  // The slot at write_slot is written in every cycle with ready_q high, whether or not a
  // word is taken, so that the register enable comes from flops and not from in_valid.
  // ready_q is high only while at most one word is held, so that slot is free then, also
  // while rst_async_n holds in_ready low.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (ready_q && write_slot == 1'(i)) begin
        entry_channel[i] <= in_channel;
        entry_select[i]  <= in_select;
        entry_data[i]    <= in_data;
      end
    end
  end

  // A word's enable is judged in the cycle it is taken. The flag drops in any cycle in
  // which the channel is disabled while the word waits, so a disable and a new enable
  // during the wait still drop it.
  assign in_enabled = |(in_select & ch_enable);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (ready_q && write_slot == 1'(i))
        entry_taken_on[i] <= in_enabled;
      else if (!entry_enabled[i])
        entry_taken_on[i] <= 1'b0;
    end
  end

  // HEAD OF THE BUFFER
  // The store counts a write one cycle after it is issued, so a channel at 15 words
  // whose last write is still in flight is already full.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_area
    assign area_full[c]     = staged_words[c*5 + 4];
    assign area_one_left[c] = staged_words[c*5 +: 5] == 5'd15;
  end

  // lookups of both entries
  for (genvar i = 0; i < 2; i++) begin : g_lookup
    assign entry_last_write[i] = last_write_valid & last_write_channel == entry_channel[i];
    assign entry_enabled[i]    = |(entry_select[i] & ch_enable);
    assign entry_full[i]       = |(entry_select[i] & area_full)
                               | (|(entry_select[i] & area_one_left) & entry_last_write[i]);
  end

  assign head_valid   = occupancy != 2'd0;
  assign head_channel = entry_channel[read_slot];
  assign head_enabled = entry_enabled[read_slot] & entry_taken_on[read_slot];
  assign head_full    = entry_full[read_slot];

  assign drop     = head_valid & ~head_enabled;
  assign wr_valid = head_valid & head_enabled & ~head_full;
  assign pop      = drop | wr_valid;

  assign wr_channel = head_channel;
  assign wr_data    = entry_data[read_slot];

  assign occupancy_next = occupancy + 2'(accept) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q            <= 1'b0;
      occupancy          <= 2'd0;
      write_slot         <= 1'b0;
      read_slot          <= 1'b0;
      last_write_valid   <= 1'b0;
      last_write_channel <= '0;
    end else begin
      ready_q            <= core_ready & (occupancy_next <= 2'd1);
      occupancy          <= occupancy_next;
      write_slot         <= write_slot ^ accept;
      read_slot          <= read_slot ^ pop;
      last_write_valid   <= wr_valid;
      last_write_channel <= head_channel;
    end
  end

  // DROP COUNT
  // A clear is a level one AXI cycle long; its rising edge clears once, and a drop in
  // that cycle is counted after the clear. The count saturates. Its upper half takes the
  // carry from a flag that records whether the lower half is all ones.
  logic drop_q;
  logic clear_q;
  logic clear_edge;
  logic count_low_full;
  logic count_saturated;
  logic count_step;

  assign clear_edge = drop_clear & ~clear_q;
  assign count_step = drop_q & ~count_saturated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_q          <= 1'b0;
      clear_q         <= 1'b1;
      count_drop      <= '0;
      count_low_full  <= 1'b0;
      count_saturated <= 1'b0;
    end else begin
      drop_q  <= drop;
      clear_q <= drop_clear;
      if (clear_edge) begin
        count_drop      <= 32'(drop_q);
        count_low_full  <= 1'b0;
        count_saturated <= 1'b0;
      end else if (count_step) begin
        count_drop[15:0]  <= count_drop[15:0] + 16'd1;
        count_drop[31:16] <= count_drop[31:16] + 16'(count_low_full);
        count_low_full    <= count_drop[15:0] == 16'hfffe;
        count_saturated   <= count_drop[15:0] == 16'hfffe && count_drop[31:16] == 16'hffff;
      end
    end
  end

endmodule
