// Codeword encoder pool: the spine and the eight encoder slices.
module cwa_pool
  import cwa_pkg::*;
(
  // CLOCK, RESETS, TEST
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        axi_rst_n,
  input  logic                        axi_clk_sync,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [POOL_SCAN_CHAINS-1:0] scan_in,
  output logic [POOL_SCAN_CHAINS-1:0] scan_out,

  // INGRESS
  input  logic                        in_valid,
  input  logic [5:0]                  in_channel,
  input  logic [127:0]                in_data,
  output logic                        in_ready,

  // TIMING EVENTS
  input  logic                        ev_valid,
  input  logic [5:0]                  ev_channel,
  input  logic [19:0]                 ev_time,

  // AXI4-LITE
  input  logic                        s_axi_awvalid,
  output logic                        s_axi_awready,
  input  logic [11:0]                 s_axi_awaddr,
  input  logic [2:0]                  s_axi_awprot,
  input  logic                        s_axi_wvalid,
  output logic                        s_axi_wready,
  input  logic [31:0]                 s_axi_wdata,
  input  logic [3:0]                  s_axi_wstrb,
  output logic                        s_axi_bvalid,
  input  logic                        s_axi_bready,
  output logic [1:0]                  s_axi_bresp,
  input  logic                        s_axi_arvalid,
  output logic                        s_axi_arready,
  input  logic [11:0]                 s_axi_araddr,
  input  logic [2:0]                  s_axi_arprot,
  output logic                        s_axi_rvalid,
  input  logic                        s_axi_rready,
  output logic [31:0]                 s_axi_rdata,
  output logic [1:0]                  s_axi_rresp,

  // EGRESS 0 TO 7
  output logic                        eg0_valid,
  output logic [31:0]                 eg0_data,
  output logic [5:0]                  eg0_channel,
  output logic                        eg0_first,
  output logic                        eg0_last,
  input  logic                        eg0_credit,
  output logic                        eg1_valid,
  output logic [31:0]                 eg1_data,
  output logic [5:0]                  eg1_channel,
  output logic                        eg1_first,
  output logic                        eg1_last,
  input  logic                        eg1_credit,
  output logic                        eg2_valid,
  output logic [31:0]                 eg2_data,
  output logic [5:0]                  eg2_channel,
  output logic                        eg2_first,
  output logic                        eg2_last,
  input  logic                        eg2_credit,
  output logic                        eg3_valid,
  output logic [31:0]                 eg3_data,
  output logic [5:0]                  eg3_channel,
  output logic                        eg3_first,
  output logic                        eg3_last,
  input  logic                        eg3_credit,
  output logic                        eg4_valid,
  output logic [31:0]                 eg4_data,
  output logic [5:0]                  eg4_channel,
  output logic                        eg4_first,
  output logic                        eg4_last,
  input  logic                        eg4_credit,
  output logic                        eg5_valid,
  output logic [31:0]                 eg5_data,
  output logic [5:0]                  eg5_channel,
  output logic                        eg5_first,
  output logic                        eg5_last,
  input  logic                        eg5_credit,
  output logic                        eg6_valid,
  output logic [31:0]                 eg6_data,
  output logic [5:0]                  eg6_channel,
  output logic                        eg6_first,
  output logic                        eg6_last,
  input  logic                        eg6_credit,
  output logic                        eg7_valid,
  output logic [31:0]                 eg7_data,
  output logic [5:0]                  eg7_channel,
  output logic                        eg7_first,
  output logic                        eg7_last,
  input  logic                        eg7_credit
);

  // CLOCKS AND RESETS
  logic              axi_clk;
  logic              core_rst_n;
  logic              core_rst_async_n;
  logic              axi_rst_n_sync;
  logic              axi_rst_async_n;
  logic [SLICES-1:0] slice_clk;
  logic [SLICES-1:0] slice_clk_en;

  cwa_clock_root u_clock_root (
    .clk              (clk),
    .rst_n            (rst_n),
    .axi_rst_n        (axi_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .axi_clk_sync     (axi_clk_sync),
    .slice_clk_en     (slice_clk_en),
    .axi_clk          (axi_clk),
    .core_rst_n       (core_rst_n),
    .core_rst_async_n (core_rst_async_n),
    .axi_rst_n_sync   (axi_rst_n_sync),
    .axi_rst_async_n  (axi_rst_async_n),
    .slice_clk        (slice_clk)
  );

  // AXI REGISTERS
  logic [CHANNELS-1:0]    reg_enable;
  logic [CHANNELS-1:0]    reg_side;
  logic [CHANNELS*20-1:0] ch_offset;
  logic [19:0]            urgency;
  logic                   now_load;
  logic [19:0]            now_value;
  logic                   drop_clear;
  logic [19:0]            now_tick;
  logic                   core_ready;
  logic [SLICES-1:0]      slice_busy;
  logic [31:0]            count_drop;
  logic [31:0]            count_codeword;
  logic [31:0]            count_park;
  logic [31:0]            count_migrate;

  cwa_axi_regs u_axi_regs (
    .axi_clk             (axi_clk),
    .rst_n               (axi_rst_n_sync),
    .rst_async_n         (axi_rst_async_n),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awprot        (s_axi_awprot),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arprot        (s_axi_arprot),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .ch_enable           (reg_enable),
    .ch_side             (reg_side),
    .ch_offset           (ch_offset),
    .urgency             (urgency),
    .now_load            (now_load),
    .now_value           (now_value),
    .drop_clear          (drop_clear),
    .now_tick            (now_tick),
    .status_core_ready   (core_ready),
    .status_slice_busy   (slice_busy),
    .status_slice_clk_en (slice_clk_en),
    .count_drop          (count_drop),
    .count_codeword      (count_codeword),
    .count_park          (count_park),
    .count_migrate       (count_migrate)
  );

  // CORE COPY OF ENABLE AND SIDE
  // The core reads both registers from a copy taken on the core clock, one
  // core cycle after the AXI register. The channel enables reach every
  // channel's scheduling flags through the arbiter's pick, and the copy
  // starts those paths at a core flop beside the spine's logic, not at an
  // AXI register behind the clock divider. The copy has no reset: it follows
  // the AXI registers in every cycle, through either reset.
  logic [CHANNELS-1:0]    ch_enable;
  logic [CHANNELS-1:0]    ch_side;

  always_ff @(posedge clk) begin
    ch_enable <= reg_enable;
    ch_side   <= reg_side;
  end

  // INGRESS AND PAYLOAD STORE
  logic [CHANNELS*5-1:0] staged_words;
  logic                  count_write_valid;
  logic [5:0]            count_write_channel;
  logic [3:0]            count_pop_valid;
  logic [23:0]           count_pop_channel;
  logic [SLICES-1:0]     rd_req;
  logic [SLICES*6-1:0]   rd_channel;
  logic [SLICES-1:0]     rd_pop;
  logic [SLICES-1:0]     rd_ack;
  logic [SLICES-1:0]     rd_data_valid;
  logic [SLICES*128-1:0] rd_data;
  logic                  wr_valid;
  logic [5:0]            wr_channel;
  logic [127:0]          wr_data;

  cwa_ingress u_ingress (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .rst_async_n         (core_rst_async_n),
    .in_valid            (in_valid),
    .in_channel          (in_channel),
    .in_data             (in_data),
    .in_ready            (in_ready),
    .core_ready          (core_ready),
    .ch_enable           (ch_enable),
    .drop_clear          (drop_clear),
    .staged_words        (staged_words),
    .count_drop          (count_drop),
    .wr_valid            (wr_valid),
    .wr_channel          (wr_channel),
    .wr_data             (wr_data)
  );

  cwa_payload_store u_payload_store (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .ch_enable           (ch_enable),
    .wr_valid            (wr_valid),
    .wr_channel          (wr_channel),
    .wr_data             (wr_data),
    .staged_words        (staged_words),
    .count_write_valid   (count_write_valid),
    .count_write_channel (count_write_channel),
    .count_pop_valid     (count_pop_valid),
    .count_pop_channel   (count_pop_channel),
    .rd_req              (rd_req),
    .rd_channel          (rd_channel),
    .rd_pop              (rd_pop),
    .rd_ack              (rd_ack),
    .rd_data_valid       (rd_data_valid),
    .rd_data             (rd_data)
  );

  // DEADLINES
  logic [CHANNELS-1:0]    dl_valid;
  logic [CHANNELS*20-1:0] dl_time;
  logic [CHANNELS-1:0]    dl_urgent;

  cwa_deadline_tracker u_deadline_tracker (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .ev_valid            (ev_valid),
    .ev_channel          (ev_channel),
    .ev_time             (ev_time),
    .ch_enable           (ch_enable),
    .ch_offset           (ch_offset),
    .urgency             (urgency),
    .now_load            (now_load),
    .now_value           (now_value),
    .dl_valid            (dl_valid),
    .dl_time             (dl_time),
    .dl_urgent           (dl_urgent),
    .now_tick            (now_tick)
  );

  // CHANNEL TABLE
  // Ports 0 to 7 belong to the slice engines, 8 to the migrator, 9 to discards.
  localparam int TABLE_PORTS = SLICES + 2;

  logic [TABLE_PORTS-1:0]   table_valid;
  logic [TABLE_PORTS*2-1:0] table_kind;
  logic [TABLE_PORTS*6-1:0] table_channel;
  logic [TABLE_PORTS*7-1:0] table_words;
  logic [TABLE_PORTS*4-1:0] table_offset;
  logic [TABLE_PORTS-1:0]   table_parked;
  logic [TABLE_PORTS*3-1:0] table_slice;
  logic [TABLE_PORTS*4-1:0] table_slot;
  logic [TABLE_PORTS-1:0]   table_ready;
  logic [TABLE_PORTS-1:0]   return_valid;
  logic [6:0]               return_words;
  logic [3:0]               return_offset;
  logic [2:0]               return_slice;
  logic [3:0]               return_slot;
  logic                     update_valid;
  logic [1:0]               update_kind;
  logic [5:0]               update_channel;
  logic [6:0]               update_words;
  logic [3:0]               update_offset;
  logic                     update_parked;
  logic [2:0]               update_slice;

  logic [SLICES:0]          dispatch_table_valid;
  logic [(SLICES+1)*2-1:0]  dispatch_table_kind;
  logic [(SLICES+1)*6-1:0]  dispatch_table_channel;
  logic [(SLICES+1)*7-1:0]  dispatch_table_words;
  logic [(SLICES+1)*4-1:0]  dispatch_table_offset;
  logic [SLICES:0]          dispatch_table_parked;
  logic [(SLICES+1)*3-1:0]  dispatch_table_slice;
  logic [(SLICES+1)*4-1:0]  dispatch_table_slot;
  logic                     migrator_table_valid;
  logic [1:0]               migrator_table_kind;
  logic [5:0]               migrator_table_channel;
  logic [2:0]               migrator_table_slice;
  logic [3:0]               migrator_table_slot;

  assign table_valid   = {dispatch_table_valid[SLICES], migrator_table_valid, dispatch_table_valid[SLICES-1:0]};
  assign table_kind    = {dispatch_table_kind[SLICES*2 +: 2], migrator_table_kind, dispatch_table_kind[SLICES*2-1:0]};
  assign table_channel = {dispatch_table_channel[SLICES*6 +: 6], migrator_table_channel, dispatch_table_channel[SLICES*6-1:0]};
  assign table_words   = {dispatch_table_words[SLICES*7 +: 7], 7'd0, dispatch_table_words[SLICES*7-1:0]};
  assign table_offset  = {dispatch_table_offset[SLICES*4 +: 4], 4'd0, dispatch_table_offset[SLICES*4-1:0]};
  assign table_parked  = {dispatch_table_parked[SLICES], 1'b1, dispatch_table_parked[SLICES-1:0]};
  assign table_slice   = {dispatch_table_slice[SLICES*3 +: 3], migrator_table_slice, dispatch_table_slice[SLICES*3-1:0]};
  assign table_slot    = {dispatch_table_slot[SLICES*4 +: 4], migrator_table_slot, dispatch_table_slot[SLICES*4-1:0]};

  cwa_channel_table #(.PORTS(TABLE_PORTS)) u_channel_table (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .request_valid   (table_valid),
    .request_kind    (table_kind),
    .request_channel (table_channel),
    .request_words   (table_words),
    .request_offset  (table_offset),
    .request_parked  (table_parked),
    .request_slice   (table_slice),
    .request_slot    (table_slot),
    .request_ready   (table_ready),
    .return_valid    (return_valid),
    .return_words    (return_words),
    .return_offset   (return_offset),
    .return_slice    (return_slice),
    .return_slot     (return_slot),
    .update_valid    (update_valid),
    .update_kind     (update_kind),
    .update_channel  (update_channel),
    .update_words    (update_words),
    .update_offset   (update_offset),
    .update_parked   (update_parked),
    .update_slice    (update_slice),
    .ready           (core_ready)
  );

  // ARBITER
  logic [CHANNELS-1:0]   busy;
  logic [CHANNELS-1:0]   parked;
  logic [CHANNELS*3-1:0] home;
  logic [CHANNELS-1:0]   drain_zero;
  logic [CHANNELS-1:0]   drain_ok;
  logic [CHANNELS*4-1:0] remaining;
  logic [CHANNELS-1:0]   fresh;
  logic [SLICES-1:0]     want_normal;
  logic [SLICES-1:0]     strict_only;
  logic [SLICES-1:0]     want_migrate;
  logic [SLICES-1:0]     early;
  logic [SLICES-1:0]     slot_ok;
  logic [SLICES-1:0]     slots_short;
  logic [SLICES-1:0]     occupied;
  logic [SLICES-1:0]     slice_idle;
  logic [SLICES-1:0]     idle_long;
  logic [SLICES-1:0]     idle_restart;
  logic [1:0]            side_has_context;
  logic                  result_valid;
  logic [2:0]            result_slice;
  logic                  result_migrate;
  logic                  result_grant;
  logic [5:0]            result_channel;
  logic                  result_restore;
  logic                  result_fresh;

  cwa_edf_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .want_normal    (want_normal),
    .want_migrate   (want_migrate),
    .early          (early),
    .strict_only    (strict_only),
    .slot_ok        (slot_ok),
    .slots_short    (slots_short),
    .occupied       (occupied),
    .slice_idle     (slice_idle),
    .ch_enable      (ch_enable),
    .ch_enable_next (reg_enable),
    .ch_side        (ch_side),
    .staged_words   (staged_words),
    .dl_valid       (dl_valid),
    .dl_time        (dl_time),
    .now_tick       (now_tick),
    .dl_urgent      (dl_urgent),
    .busy           (busy),
    .parked         (parked),
    .home           (home),
    .drain_zero     (drain_zero),
    .drain_ok       (drain_ok),
    .remaining      (remaining),
    .fresh          (fresh),
    .result_valid   (result_valid),
    .result_slice   (result_slice),
    .result_migrate (result_migrate),
    .result_grant   (result_grant),
    .result_channel (result_channel),
    .result_restore (result_restore),
    .result_fresh   (result_fresh)
  );

  // SLICE PORT SIGNALS, SPINE SIDE
  logic [SLICES-1:0]     event_valid;
  logic [SLICES*3-1:0]   event_kind;
  logic [SLICES*6-1:0]   event_channel;
  logic [SLICES*4-1:0]   event_slot;
  logic [SLICES-1:0]     payload_credit;
  logic [SLICES-1:0]     drain_valid;
  logic [SLICES*6-1:0]   drain_channel;
  logic [SLICES*5-1:0]   free_slots;
  logic [SLICES-1:0]     clock_request;
  logic [SLICES-1:0]     mig_valid_q;
  logic [SLICES*128-1:0] mig_data_q;
  logic [SLICES-1:0]     command_valid;
  logic [SLICES*3-1:0]   command_op;
  logic [SLICES*6-1:0]   command_channel;
  logic [SLICES*4-1:0]   command_slot;
  logic [SLICES*4-1:0]   command_offset;
  logic [SLICES-1:0]     payload_load;
  logic [SLICES-1:0]     payload_send;

  // MIGRATOR
  logic [SLICES-1:0]     reserve;
  logic [SLICES-1:0]     migrate_in_request;
  logic [SLICES-1:0]     migrate_in_sent;
  logic [SLICES-1:0]     migrate_in_done;
  logic [SLICES*4-1:0]   migrate_in_slot;
  logic [SLICES-1:0]     migrate_out_request;
  logic [3:0]            migrate_out_slot;
  logic [SLICES-1:0]     migrate_out_sent;
  logic [SLICES-1:0]     migrate_out_done;
  logic                  forward_valid;
  logic [127:0]          forward_data;
  logic                  migrated;

  cwa_migrator u_migrator (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .core_ready          (core_ready),
    .idle                (slice_idle),
    .idle_long           (idle_long),
    .slots_short         (slots_short),
    .side_has_context    (side_has_context),
    .idle_restart        (idle_restart),
    .want_migrate        (want_migrate),
    .result_valid        (result_valid),
    .result_slice        (result_slice),
    .result_migrate      (result_migrate),
    .result_grant        (result_grant),
    .result_channel      (result_channel),
    .table_valid         (migrator_table_valid),
    .table_kind          (migrator_table_kind),
    .table_channel       (migrator_table_channel),
    .table_slice         (migrator_table_slice),
    .table_slot          (migrator_table_slot),
    .table_ready         (table_ready[SLICES]),
    .return_valid        (return_valid[SLICES]),
    .return_slice        (return_slice),
    .return_slot         (return_slot),
    .reserve             (reserve),
    .migrate_in_request  (migrate_in_request),
    .migrate_in_sent     (migrate_in_sent),
    .migrate_in_done     (migrate_in_done),
    .migrate_in_slot     (migrate_in_slot),
    .migrate_out_request (migrate_out_request),
    .migrate_out_slot    (migrate_out_slot),
    .migrate_out_sent    (migrate_out_sent),
    .migrate_out_done    (migrate_out_done),
    .mig_valid           (mig_valid_q),
    .mig_data            (mig_data_q),
    .forward_valid       (forward_valid),
    .forward_data        (forward_data),
    .migrated            (migrated)
  );

  // DISPATCH
  cwa_dispatch u_dispatch (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .core_ready          (core_ready),
    .ch_enable           (ch_enable),
    .staged_words        (staged_words),
    .count_write_valid   (count_write_valid),
    .count_write_channel (count_write_channel),
    .count_pop_valid     (count_pop_valid),
    .count_pop_channel   (count_pop_channel),
    .busy                (busy),
    .parked              (parked),
    .home                (home),
    .drain_zero          (drain_zero),
    .drain_ok            (drain_ok),
    .remaining           (remaining),
    .fresh               (fresh),
    .want_normal         (want_normal),
    .strict_only         (strict_only),
    .early               (early),
    .slot_ok             (slot_ok),
    .slots_short         (slots_short),
    .occupied            (occupied),
    .slice_idle          (slice_idle),
    .idle_long           (idle_long),
    .idle_restart        (idle_restart),
    .side_has_context    (side_has_context),
    .result_slice        (result_slice),
    .result_migrate      (result_migrate),
    .result_grant        (result_grant),
    .result_channel      (result_channel),
    .result_restore      (result_restore),
    .result_fresh        (result_fresh),
    .table_valid         (dispatch_table_valid),
    .table_kind          (dispatch_table_kind),
    .table_channel       (dispatch_table_channel),
    .table_words         (dispatch_table_words),
    .table_offset        (dispatch_table_offset),
    .table_parked        (dispatch_table_parked),
    .table_slice         (dispatch_table_slice),
    .table_slot          (dispatch_table_slot),
    .table_ready         ({table_ready[SLICES+1], table_ready[SLICES-1:0]}),
    .return_valid        ({return_valid[SLICES+1], return_valid[SLICES-1:0]}),
    .return_words        (return_words),
    .return_offset       (return_offset),
    .return_slice        (return_slice),
    .return_slot         (return_slot),
    .update_valid        (update_valid),
    .update_kind         (update_kind),
    .update_channel      (update_channel),
    .update_words        (update_words),
    .update_offset       (update_offset),
    .update_parked       (update_parked),
    .update_slice        (update_slice),
    .event_valid         (event_valid),
    .event_kind          (event_kind),
    .event_channel       (event_channel),
    .event_slot          (event_slot),
    .payload_credit      (payload_credit),
    .drain_valid         (drain_valid),
    .drain_channel       (drain_channel),
    .free_slots          (free_slots),
    .clock_request       (clock_request),
    .command_valid       (command_valid),
    .command_op          (command_op),
    .command_channel     (command_channel),
    .command_slot        (command_slot),
    .command_offset      (command_offset),
    .payload_load        (payload_load),
    .payload_send        (payload_send),
    .rd_req              (rd_req),
    .rd_channel          (rd_channel),
    .rd_pop              (rd_pop),
    .rd_ack              (rd_ack),
    .rd_data_valid       (rd_data_valid),
    .reserve             (reserve),
    .migrate_in_request  (migrate_in_request),
    .migrate_in_sent     (migrate_in_sent),
    .migrate_in_done     (migrate_in_done),
    .migrate_in_slot     (migrate_in_slot),
    .migrate_out_request (migrate_out_request),
    .migrate_out_slot    (migrate_out_slot),
    .migrate_out_sent    (migrate_out_sent),
    .migrate_out_done    (migrate_out_done),
    .migrated            (migrated),
    .slice_clk_en        (slice_clk_en),
    .slice_busy          (slice_busy),
    .count_codeword      (count_codeword),
    .count_park          (count_park),
    .count_migrate       (count_migrate)
  );

  // SLICES
  logic [SLICES-1:0]    eg_valid;
  logic [SLICES*32-1:0] eg_data;
  logic [SLICES*6-1:0]  eg_channel;
  logic [SLICES-1:0]    eg_first;
  logic [SLICES-1:0]    eg_last;
  logic [SLICES-1:0]    eg_credit;

  // SLICE PORTS
  logic [SLICES-1:0]        slice_pl_valid;
  logic [SLICES-1:0][127:0] slice_pl_data;
  logic [SLICES-1:0]        slice_cmd_valid;
  logic [SLICES-1:0][2:0]   slice_cmd_op;
  logic [SLICES-1:0][5:0]   slice_cmd_channel;
  logic [SLICES-1:0][3:0]   slice_cmd_slot;
  logic [SLICES-1:0][3:0]   slice_cmd_offset;
  logic [SLICES-1:0]        slice_st_event_valid;
  logic [SLICES-1:0][2:0]   slice_st_event;
  logic [SLICES-1:0][5:0]   slice_st_event_channel;
  logic [SLICES-1:0][3:0]   slice_st_event_slot;
  logic [SLICES-1:0]        slice_st_pl_credit;
  logic [SLICES-1:0]        slice_st_drain_valid;
  logic [SLICES-1:0][5:0]   slice_st_drain_channel;
  logic [SLICES-1:0][4:0]   slice_st_free_slots;
  logic [SLICES-1:0]        slice_st_clk_req;
  logic [SLICES-1:0]        slice_mig_valid;
  logic [SLICES-1:0][127:0] slice_mig_data;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    cwa_slice_port u_port (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .command_valid    (command_valid[s]),
      .command_op       (command_op[s*3 +: 3]),
      .command_channel  (command_channel[s*6 +: 6]),
      .command_slot     (command_slot[s*4 +: 4]),
      .command_offset   (command_offset[s*4 +: 4]),
      .payload_load     (payload_load[s]),
      .payload_data     (rd_data[s*128 +: 128]),
      .payload_send     (payload_send[s]),
      .forward_select   (reserve[s]),
      .forward_valid    (forward_valid),
      .forward_data     (forward_data),
      .event_valid      (event_valid[s]),
      .event_kind       (event_kind[s*3 +: 3]),
      .event_channel    (event_channel[s*6 +: 6]),
      .event_slot       (event_slot[s*4 +: 4]),
      .payload_credit   (payload_credit[s]),
      .drain_valid      (drain_valid[s]),
      .drain_channel    (drain_channel[s*6 +: 6]),
      .free_slots       (free_slots[s*5 +: 5]),
      .clock_request    (clock_request[s]),
      .mig_valid_q      (mig_valid_q[s]),
      .mig_data_q       (mig_data_q[s*128 +: 128]),
      .pl_valid         (slice_pl_valid[s]),
      .pl_data          (slice_pl_data[s]),
      .cmd_valid        (slice_cmd_valid[s]),
      .cmd_op           (slice_cmd_op[s]),
      .cmd_channel      (slice_cmd_channel[s]),
      .cmd_slot         (slice_cmd_slot[s]),
      .cmd_offset       (slice_cmd_offset[s]),
      .st_event_valid   (slice_st_event_valid[s]),
      .st_event         (slice_st_event[s]),
      .st_event_channel (slice_st_event_channel[s]),
      .st_event_slot    (slice_st_event_slot[s]),
      .st_pl_credit     (slice_st_pl_credit[s]),
      .st_drain_valid   (slice_st_drain_valid[s]),
      .st_drain_channel (slice_st_drain_channel[s]),
      .st_free_slots    (slice_st_free_slots[s]),
      .st_clk_req       (slice_st_clk_req[s]),
      .mig_valid        (slice_mig_valid[s]),
      .mig_data         (slice_mig_data[s])
    );
  end

  // SLICES
  // Named one by one, so that each hardened copy keeps the name the floorplan and the
  // sign-off views use.
  cwa_slice u_slice0 (
    .clk              (slice_clk[0]),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[0]),
    .scan_out         (scan_out[0]),
    .pl_valid         (slice_pl_valid[0]),
    .pl_data          (slice_pl_data[0]),
    .cmd_valid        (slice_cmd_valid[0]),
    .cmd_op           (cmd_op_t'(slice_cmd_op[0])),
    .cmd_channel      (slice_cmd_channel[0]),
    .cmd_slot         (slice_cmd_slot[0]),
    .cmd_offset       (slice_cmd_offset[0]),
    .st_event_valid   (slice_st_event_valid[0]),
    .st_event         (slice_st_event[0]),
    .st_event_channel (slice_st_event_channel[0]),
    .st_event_slot    (slice_st_event_slot[0]),
    .st_pl_credit     (slice_st_pl_credit[0]),
    .st_drain_valid   (slice_st_drain_valid[0]),
    .st_drain_channel (slice_st_drain_channel[0]),
    .st_free_slots    (slice_st_free_slots[0]),
    .st_clk_req       (slice_st_clk_req[0]),
    .mig_valid        (slice_mig_valid[0]),
    .mig_data         (slice_mig_data[0]),
    .eg_valid         (eg_valid[0]),
    .eg_data          (eg_data[0*32 +: 32]),
    .eg_channel       (eg_channel[0*6 +: 6]),
    .eg_first         (eg_first[0]),
    .eg_last          (eg_last[0]),
    .eg_credit        (eg_credit[0])
  );

  cwa_slice u_slice1 (
    .clk              (slice_clk[1]),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1]),
    .scan_out         (scan_out[1]),
    .pl_valid         (slice_pl_valid[1]),
    .pl_data          (slice_pl_data[1]),
    .cmd_valid        (slice_cmd_valid[1]),
    .cmd_op           (cmd_op_t'(slice_cmd_op[1])),
    .cmd_channel      (slice_cmd_channel[1]),
    .cmd_slot         (slice_cmd_slot[1]),
    .cmd_offset       (slice_cmd_offset[1]),
    .st_event_valid   (slice_st_event_valid[1]),
    .st_event         (slice_st_event[1]),
    .st_event_channel (slice_st_event_channel[1]),
    .st_event_slot    (slice_st_event_slot[1]),
    .st_pl_credit     (slice_st_pl_credit[1]),
    .st_drain_valid   (slice_st_drain_valid[1]),
    .st_drain_channel (slice_st_drain_channel[1]),
    .st_free_slots    (slice_st_free_slots[1]),
    .st_clk_req       (slice_st_clk_req[1]),
    .mig_valid        (slice_mig_valid[1]),
    .mig_data         (slice_mig_data[1]),
    .eg_valid         (eg_valid[1]),
    .eg_data          (eg_data[1*32 +: 32]),
    .eg_channel       (eg_channel[1*6 +: 6]),
    .eg_first         (eg_first[1]),
    .eg_last          (eg_last[1]),
    .eg_credit        (eg_credit[1])
  );

  cwa_slice u_slice2 (
    .clk              (slice_clk[2]),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[2]),
    .scan_out         (scan_out[2]),
    .pl_valid         (slice_pl_valid[2]),
    .pl_data          (slice_pl_data[2]),
    .cmd_valid        (slice_cmd_valid[2]),
    .cmd_op           (cmd_op_t'(slice_cmd_op[2])),
    .cmd_channel      (slice_cmd_channel[2]),
    .cmd_slot         (slice_cmd_slot[2]),
    .cmd_offset       (slice_cmd_offset[2]),
    .st_event_valid   (slice_st_event_valid[2]),
    .st_event         (slice_st_event[2]),
    .st_event_channel (slice_st_event_channel[2]),
    .st_event_slot    (slice_st_event_slot[2]),
    .st_pl_credit     (slice_st_pl_credit[2]),
    .st_drain_valid   (slice_st_drain_valid[2]),
    .st_drain_channel (slice_st_drain_channel[2]),
    .st_free_slots    (slice_st_free_slots[2]),
    .st_clk_req       (slice_st_clk_req[2]),
    .mig_valid        (slice_mig_valid[2]),
    .mig_data         (slice_mig_data[2]),
    .eg_valid         (eg_valid[2]),
    .eg_data          (eg_data[2*32 +: 32]),
    .eg_channel       (eg_channel[2*6 +: 6]),
    .eg_first         (eg_first[2]),
    .eg_last          (eg_last[2]),
    .eg_credit        (eg_credit[2])
  );

  cwa_slice u_slice3 (
    .clk              (slice_clk[3]),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3]),
    .scan_out         (scan_out[3]),
    .pl_valid         (slice_pl_valid[3]),
    .pl_data          (slice_pl_data[3]),
    .cmd_valid        (slice_cmd_valid[3]),
    .cmd_op           (cmd_op_t'(slice_cmd_op[3])),
    .cmd_channel      (slice_cmd_channel[3]),
    .cmd_slot         (slice_cmd_slot[3]),
    .cmd_offset       (slice_cmd_offset[3]),
    .st_event_valid   (slice_st_event_valid[3]),
    .st_event         (slice_st_event[3]),
    .st_event_channel (slice_st_event_channel[3]),
    .st_event_slot    (slice_st_event_slot[3]),
    .st_pl_credit     (slice_st_pl_credit[3]),
    .st_drain_valid   (slice_st_drain_valid[3]),
    .st_drain_channel (slice_st_drain_channel[3]),
    .st_free_slots    (slice_st_free_slots[3]),
    .st_clk_req       (slice_st_clk_req[3]),
    .mig_valid        (slice_mig_valid[3]),
    .mig_data         (slice_mig_data[3]),
    .eg_valid         (eg_valid[3]),
    .eg_data          (eg_data[3*32 +: 32]),
    .eg_channel       (eg_channel[3*6 +: 6]),
    .eg_first         (eg_first[3]),
    .eg_last          (eg_last[3]),
    .eg_credit        (eg_credit[3])
  );

  cwa_slice u_slice4 (
    .clk              (slice_clk[4]),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[4]),
    .scan_out         (scan_out[4]),
    .pl_valid         (slice_pl_valid[4]),
    .pl_data          (slice_pl_data[4]),
    .cmd_valid        (slice_cmd_valid[4]),
    .cmd_op           (cmd_op_t'(slice_cmd_op[4])),
    .cmd_channel      (slice_cmd_channel[4]),
    .cmd_slot         (slice_cmd_slot[4]),
    .cmd_offset       (slice_cmd_offset[4]),
    .st_event_valid   (slice_st_event_valid[4]),
    .st_event         (slice_st_event[4]),
    .st_event_channel (slice_st_event_channel[4]),
    .st_event_slot    (slice_st_event_slot[4]),
    .st_pl_credit     (slice_st_pl_credit[4]),
    .st_drain_valid   (slice_st_drain_valid[4]),
    .st_drain_channel (slice_st_drain_channel[4]),
    .st_free_slots    (slice_st_free_slots[4]),
    .st_clk_req       (slice_st_clk_req[4]),
    .mig_valid        (slice_mig_valid[4]),
    .mig_data         (slice_mig_data[4]),
    .eg_valid         (eg_valid[4]),
    .eg_data          (eg_data[4*32 +: 32]),
    .eg_channel       (eg_channel[4*6 +: 6]),
    .eg_first         (eg_first[4]),
    .eg_last          (eg_last[4]),
    .eg_credit        (eg_credit[4])
  );

  cwa_slice u_slice5 (
    .clk              (slice_clk[5]),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5]),
    .scan_out         (scan_out[5]),
    .pl_valid         (slice_pl_valid[5]),
    .pl_data          (slice_pl_data[5]),
    .cmd_valid        (slice_cmd_valid[5]),
    .cmd_op           (cmd_op_t'(slice_cmd_op[5])),
    .cmd_channel      (slice_cmd_channel[5]),
    .cmd_slot         (slice_cmd_slot[5]),
    .cmd_offset       (slice_cmd_offset[5]),
    .st_event_valid   (slice_st_event_valid[5]),
    .st_event         (slice_st_event[5]),
    .st_event_channel (slice_st_event_channel[5]),
    .st_event_slot    (slice_st_event_slot[5]),
    .st_pl_credit     (slice_st_pl_credit[5]),
    .st_drain_valid   (slice_st_drain_valid[5]),
    .st_drain_channel (slice_st_drain_channel[5]),
    .st_free_slots    (slice_st_free_slots[5]),
    .st_clk_req       (slice_st_clk_req[5]),
    .mig_valid        (slice_mig_valid[5]),
    .mig_data         (slice_mig_data[5]),
    .eg_valid         (eg_valid[5]),
    .eg_data          (eg_data[5*32 +: 32]),
    .eg_channel       (eg_channel[5*6 +: 6]),
    .eg_first         (eg_first[5]),
    .eg_last          (eg_last[5]),
    .eg_credit        (eg_credit[5])
  );

  cwa_slice u_slice6 (
    .clk              (slice_clk[6]),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[6]),
    .scan_out         (scan_out[6]),
    .pl_valid         (slice_pl_valid[6]),
    .pl_data          (slice_pl_data[6]),
    .cmd_valid        (slice_cmd_valid[6]),
    .cmd_op           (cmd_op_t'(slice_cmd_op[6])),
    .cmd_channel      (slice_cmd_channel[6]),
    .cmd_slot         (slice_cmd_slot[6]),
    .cmd_offset       (slice_cmd_offset[6]),
    .st_event_valid   (slice_st_event_valid[6]),
    .st_event         (slice_st_event[6]),
    .st_event_channel (slice_st_event_channel[6]),
    .st_event_slot    (slice_st_event_slot[6]),
    .st_pl_credit     (slice_st_pl_credit[6]),
    .st_drain_valid   (slice_st_drain_valid[6]),
    .st_drain_channel (slice_st_drain_channel[6]),
    .st_free_slots    (slice_st_free_slots[6]),
    .st_clk_req       (slice_st_clk_req[6]),
    .mig_valid        (slice_mig_valid[6]),
    .mig_data         (slice_mig_data[6]),
    .eg_valid         (eg_valid[6]),
    .eg_data          (eg_data[6*32 +: 32]),
    .eg_channel       (eg_channel[6*6 +: 6]),
    .eg_first         (eg_first[6]),
    .eg_last          (eg_last[6]),
    .eg_credit        (eg_credit[6])
  );

  cwa_slice u_slice7 (
    .clk              (slice_clk[7]),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7]),
    .scan_out         (scan_out[7]),
    .pl_valid         (slice_pl_valid[7]),
    .pl_data          (slice_pl_data[7]),
    .cmd_valid        (slice_cmd_valid[7]),
    .cmd_op           (cmd_op_t'(slice_cmd_op[7])),
    .cmd_channel      (slice_cmd_channel[7]),
    .cmd_slot         (slice_cmd_slot[7]),
    .cmd_offset       (slice_cmd_offset[7]),
    .st_event_valid   (slice_st_event_valid[7]),
    .st_event         (slice_st_event[7]),
    .st_event_channel (slice_st_event_channel[7]),
    .st_event_slot    (slice_st_event_slot[7]),
    .st_pl_credit     (slice_st_pl_credit[7]),
    .st_drain_valid   (slice_st_drain_valid[7]),
    .st_drain_channel (slice_st_drain_channel[7]),
    .st_free_slots    (slice_st_free_slots[7]),
    .st_clk_req       (slice_st_clk_req[7]),
    .mig_valid        (slice_mig_valid[7]),
    .mig_data         (slice_mig_data[7]),
    .eg_valid         (eg_valid[7]),
    .eg_data          (eg_data[7*32 +: 32]),
    .eg_channel       (eg_channel[7*6 +: 6]),
    .eg_first         (eg_first[7]),
    .eg_last          (eg_last[7]),
    .eg_credit        (eg_credit[7])
  );

  // EGRESS PORTS
  assign eg_credit = {eg7_credit, eg6_credit, eg5_credit, eg4_credit, eg3_credit, eg2_credit, eg1_credit, eg0_credit};

  assign eg0_valid   = eg_valid[0];
  assign eg0_data    = eg_data[0*32 +: 32];
  assign eg0_channel = eg_channel[0*6 +: 6];
  assign eg0_first   = eg_first[0];
  assign eg0_last    = eg_last[0];
  assign eg1_valid   = eg_valid[1];
  assign eg1_data    = eg_data[1*32 +: 32];
  assign eg1_channel = eg_channel[1*6 +: 6];
  assign eg1_first   = eg_first[1];
  assign eg1_last    = eg_last[1];
  assign eg2_valid   = eg_valid[2];
  assign eg2_data    = eg_data[2*32 +: 32];
  assign eg2_channel = eg_channel[2*6 +: 6];
  assign eg2_first   = eg_first[2];
  assign eg2_last    = eg_last[2];
  assign eg3_valid   = eg_valid[3];
  assign eg3_data    = eg_data[3*32 +: 32];
  assign eg3_channel = eg_channel[3*6 +: 6];
  assign eg3_first   = eg_first[3];
  assign eg3_last    = eg_last[3];
  assign eg4_valid   = eg_valid[4];
  assign eg4_data    = eg_data[4*32 +: 32];
  assign eg4_channel = eg_channel[4*6 +: 6];
  assign eg4_first   = eg_first[4];
  assign eg4_last    = eg_last[4];
  assign eg5_valid   = eg_valid[5];
  assign eg5_data    = eg_data[5*32 +: 32];
  assign eg5_channel = eg_channel[5*6 +: 6];
  assign eg5_first   = eg_first[5];
  assign eg5_last    = eg_last[5];
  assign eg6_valid   = eg_valid[6];
  assign eg6_data    = eg_data[6*32 +: 32];
  assign eg6_channel = eg_channel[6*6 +: 6];
  assign eg6_first   = eg_first[6];
  assign eg6_last    = eg_last[6];
  assign eg7_valid   = eg_valid[7];
  assign eg7_data    = eg_data[7*32 +: 32];
  assign eg7_channel = eg_channel[7*6 +: 6];
  assign eg7_first   = eg_first[7];
  assign eg7_last    = eg_last[7];

  // The spine chains are stitched by the scan insertion step of the flow.
  assign scan_out[POOL_SCAN_CHAINS-1:SLICES] = scan_in[POOL_SCAN_CHAINS-1:SLICES];

endmodule
