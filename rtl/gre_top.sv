// Group rate evaluator. Channel beats pass the receiver and the dispatcher at
// the hub, a register in the cross channel and one in each spine, and reach
// the partitions' input registers five cycles after the pins. Results return
// through skid buffers at the spines to the collector, the sorter and the
// result port. The core reset is synchronized once and pipelined to the
// partitions beside the group bus, and clk_fab reaches the core registers
// only through the handshake between regs and core_regs.
module gre_top (
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,

  input  logic         ch_valid,
  output logic         ch_ready,
  input  logic         ch_first,
  input  logic         ch_last,
  input  logic [127:0] ch_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic         res_last,
  output logic [63:0]  res_data,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         irq,

  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // Resets
  logic         core_active;
  logic         core_reset;
  logic         fab_active;
  logic         fab_reset;
  logic         hub_reset;
  logic         cross_reset;
  logic         result_reset;
  logic [3:0]   spine_reset;

  // Receiver to dispatcher
  logic         beat_valid;
  logic         beat_header;
  logic         beat_bad;
  logic         beat_last;
  logic         beat_pad;
  logic [127:0] beat_data;
  logic         beat_take;
  logic         pad_late;
  logic         event_bad_header;
  logic         event_padded;
  logic         event_extra_beat;

  // Group bus stages
  logic [7:0]   hub_valid;
  logic         hub_first;
  logic         hub_last;
  logic [127:0] hub_data;
  logic [7:0]   cross_valid;
  logic         cross_first;
  logic         cross_last;
  logic [127:0] cross_data;
  logic [1:0]   spine_valid [4];
  logic [3:0]   spine_first;
  logic [3:0]   spine_last;
  logic [127:0] spine_data [4];

  // Dispatcher messages
  logic         hub_open;
  logic         hub_dispatch;
  logic         hub_drop;
  logic         hub_close;
  logic         hub_pad;
  logic         hub_bank;
  logic [2:0]   hub_partition;
  logic         hub_lastg;
  logic [7:0]   hub_slot;
  logic         cross_open;
  logic         cross_dispatch;
  logic         cross_drop;
  logic         cross_close;
  logic         cross_pad;
  logic         cross_bank;
  logic [2:0]   cross_partition;
  logic         cross_lastg;
  logic [7:0]   cross_slot;

  // Return paths
  logic         hub_bad_header;
  logic         hub_padded;
  logic         hub_extra_beat;
  logic         cross_bad_header;
  logic         cross_padded;
  logic         cross_extra_beat;
  logic [7:0]   spine_credit;
  logic [7:0]   cross_credit;
  logic [3:0]   spine_sat [8];
  logic [7:0]   spine_floor;
  logic         cross_release_valid;
  logic         cross_release_bank;
  logic [2:0]   cross_shift;

  // Partition ports
  logic [7:0]   part_credit;
  logic [7:0]   part_rate_valid;
  logic [51:0]  part_rate_data [8];
  logic [7:0]   part_rate_ready;
  logic [3:0]   part_stat_sat [8];
  logic [7:0]   part_stat_floor;
  logic [7:0]   part_reset_n;
  logic [7:0]   part_valid;
  logic [127:0] part_data [8];
  logic [7:0]   part_first;
  logic [7:0]   part_last;

  // Collector, sorter and sender
  logic         insert_valid;
  logic         insert_bank;
  logic [39:0]  insert_record;
  logic         close_valid;
  logic         close_bank;
  logic [7:0]   bank_slot [2];
  logic [1:0]   bank_incomplete;
  logic [1:0]   sorter_shift;
  logic [1:0]   head_valid;
  logic [39:0]  head_record [2];
  logic [1:0]   second_valid;
  logic         release_valid;
  logic         release_bank;
  logic [7:0]   finished;
  logic         event_incomplete;

  // Registers
  logic [2:0]   shift;
  logic         snapshot;
  logic [47:0]  cycles_snap;
  logic [31:0]  counter_snap [14];
  logic         irq_malformed;
  logic         irq_saturation;
  logic         irq_incomplete;
  logic         request;
  logic [9:0]   request_address;
  logic         request_write;
  logic [2:0]   request_wdata;
  logic         acknowledge;
  logic [31:0]  read_data;
  logic         core_ready;
  logic         irq_level;

  // Reset synchronizers
  sync_2ff u_core_reset_sync (
    .clk (clk_core),
    .rst (1'b0),
    .d   (rst_core_n),
    .q   (core_active)
  );

  sync_2ff u_fab_reset_sync (
    .clk (clk_fab),
    .rst (1'b0),
    .d   (rst_fab_n),
    .q   (fab_active)
  );

  assign core_reset = !core_active;
  assign fab_reset = !fab_active;

  always_ff @(posedge clk_core) begin : result_reset_stage
    result_reset <= core_reset;
  end

  // Receiver and dispatcher
  ch_rx u_ch_rx (
    .clk              (clk_core),
    .rst              (hub_reset),
    .core_active      (core_active),
    .ch_valid         (ch_valid),
    .ch_ready         (ch_ready),
    .ch_first         (ch_first),
    .ch_last          (ch_last),
    .ch_data          (ch_data),
    .beat_valid       (beat_valid),
    .beat_header      (beat_header),
    .beat_bad         (beat_bad),
    .beat_last        (beat_last),
    .beat_pad         (beat_pad),
    .beat_data        (beat_data),
    .beat_take        (beat_take),
    .pad_late         (pad_late),
    .event_bad_header (event_bad_header),
    .event_padded     (event_padded),
    .event_extra_beat (event_extra_beat)
  );

  dispatcher u_dispatcher (
    .clk           (clk_core),
    .rst           (hub_reset),
    .shift         (cross_shift),
    .beat_valid    (beat_valid),
    .beat_header   (beat_header),
    .beat_bad      (beat_bad),
    .beat_last     (beat_last),
    .beat_pad      (beat_pad),
    .beat_data     (beat_data),
    .beat_take     (beat_take),
    .pad_late      (pad_late),
    .credit_return (cross_credit),
    .release_valid (cross_release_valid),
    .release_bank  (cross_release_bank),
    .hub_valid     (hub_valid),
    .hub_first     (hub_first),
    .hub_last      (hub_last),
    .hub_data      (hub_data),
    .msg_open      (hub_open),
    .msg_dispatch  (hub_dispatch),
    .msg_drop      (hub_drop),
    .msg_close     (hub_close),
    .msg_pad       (hub_pad),
    .msg_bank      (hub_bank),
    .msg_partition (hub_partition),
    .msg_lastg     (hub_lastg),
    .msg_slot      (hub_slot)
  );

  // Hub stage: reset and receiver events beside the dispatcher's bus registers
  always_ff @(posedge clk_core) begin : hub_stage
    hub_reset <= core_reset;
    hub_bad_header <= event_bad_header;
    hub_padded <= event_padded;
    hub_extra_beat <= event_extra_beat;
  end

  // Cross channel stage
  always_ff @(posedge clk_core) begin : cross_stage
    cross_reset <= hub_reset;
    cross_valid <= hub_valid;
    cross_first <= hub_first;
    cross_last <= hub_last;
    cross_data <= hub_data;
  end

  always_ff @(posedge clk_core) begin : cross_messages
    cross_open <= hub_open;
    cross_dispatch <= hub_dispatch;
    cross_drop <= hub_drop;
    cross_close <= hub_close;
    cross_pad <= hub_pad;
    cross_bank <= hub_bank;
    cross_partition <= hub_partition;
    cross_lastg <= hub_lastg;
    cross_slot <= hub_slot;
    cross_bad_header <= hub_bad_header;
    cross_padded <= hub_padded;
    cross_extra_beat <= hub_extra_beat;
  end

  always_ff @(posedge clk_core) begin : cross_return
    cross_credit <= spine_credit;
    cross_release_valid <= release_valid;
    cross_release_bank <= release_bank;
    cross_shift <= shift;
  end

  // Spine stages: A serves u_qr_0 and u_qr_1, B u_qr_2 and u_qr_3, C u_qr_4
  // and u_qr_5, D u_qr_6 and u_qr_7
  always_ff @(posedge clk_core) begin : spine_a
    spine_reset[0] <= cross_reset;
    spine_valid[0] <= cross_valid[1:0];
    spine_first[0] <= cross_first;
    spine_last[0] <= cross_last;
    spine_data[0] <= cross_data;
    spine_credit[1:0] <= part_credit[1:0];
    spine_floor[1:0] <= part_stat_floor[1:0];
    spine_sat[0] <= part_stat_sat[0];
    spine_sat[1] <= part_stat_sat[1];
  end

  always_ff @(posedge clk_core) begin : spine_b
    spine_reset[1] <= cross_reset;
    spine_valid[1] <= cross_valid[3:2];
    spine_first[1] <= cross_first;
    spine_last[1] <= cross_last;
    spine_data[1] <= cross_data;
    spine_credit[3:2] <= part_credit[3:2];
    spine_floor[3:2] <= part_stat_floor[3:2];
    spine_sat[2] <= part_stat_sat[2];
    spine_sat[3] <= part_stat_sat[3];
  end

  always_ff @(posedge clk_core) begin : spine_c
    spine_reset[2] <= cross_reset;
    spine_valid[2] <= cross_valid[5:4];
    spine_first[2] <= cross_first;
    spine_last[2] <= cross_last;
    spine_data[2] <= cross_data;
    spine_credit[5:4] <= part_credit[5:4];
    spine_floor[5:4] <= part_stat_floor[5:4];
    spine_sat[4] <= part_stat_sat[4];
    spine_sat[5] <= part_stat_sat[5];
  end

  always_ff @(posedge clk_core) begin : spine_d
    spine_reset[3] <= cross_reset;
    spine_valid[3] <= cross_valid[7:6];
    spine_first[3] <= cross_first;
    spine_last[3] <= cross_last;
    spine_data[3] <= cross_data;
    spine_credit[7:6] <= part_credit[7:6];
    spine_floor[7:6] <= part_stat_floor[7:6];
    spine_sat[6] <= part_stat_sat[6];
    spine_sat[7] <= part_stat_sat[7];
  end

  // Spine outputs by partition
  always_comb begin
    for (int part = 0; part < 8; part++) begin
      part_reset_n[part] = !spine_reset[part / 2];
      part_valid[part] = spine_valid[part / 2][part % 2];
      part_first[part] = spine_first[part / 2];
      part_last[part] = spine_last[part / 2];
      part_data[part] = spine_data[part / 2];
    end
  end

  // Partitions
  qr_engine u_qr_0 (
    .clk_core    (clk_core),
    .rst_core_n  (part_reset_n[0]),
    .grp_valid   (part_valid[0]),
    .grp_first   (part_first[0]),
    .grp_last    (part_last[0]),
    .grp_data    (part_data[0]),
    .grp_credit  (part_credit[0]),
    .rate_valid  (part_rate_valid[0]),
    .rate_ready  (part_rate_ready[0]),
    .rate_data   (part_rate_data[0]),
    .cfg_id      (3'd0),
    .stat_sat    (part_stat_sat[0]),
    .stat_floor  (part_stat_floor[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  qr_engine u_qr_1 (
    .clk_core    (clk_core),
    .rst_core_n  (part_reset_n[1]),
    .grp_valid   (part_valid[1]),
    .grp_first   (part_first[1]),
    .grp_last    (part_last[1]),
    .grp_data    (part_data[1]),
    .grp_credit  (part_credit[1]),
    .rate_valid  (part_rate_valid[1]),
    .rate_ready  (part_rate_ready[1]),
    .rate_data   (part_rate_data[1]),
    .cfg_id      (3'd1),
    .stat_sat    (part_stat_sat[1]),
    .stat_floor  (part_stat_floor[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  qr_engine u_qr_2 (
    .clk_core    (clk_core),
    .rst_core_n  (part_reset_n[2]),
    .grp_valid   (part_valid[2]),
    .grp_first   (part_first[2]),
    .grp_last    (part_last[2]),
    .grp_data    (part_data[2]),
    .grp_credit  (part_credit[2]),
    .rate_valid  (part_rate_valid[2]),
    .rate_ready  (part_rate_ready[2]),
    .rate_data   (part_rate_data[2]),
    .cfg_id      (3'd2),
    .stat_sat    (part_stat_sat[2]),
    .stat_floor  (part_stat_floor[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  qr_engine u_qr_3 (
    .clk_core    (clk_core),
    .rst_core_n  (part_reset_n[3]),
    .grp_valid   (part_valid[3]),
    .grp_first   (part_first[3]),
    .grp_last    (part_last[3]),
    .grp_data    (part_data[3]),
    .grp_credit  (part_credit[3]),
    .rate_valid  (part_rate_valid[3]),
    .rate_ready  (part_rate_ready[3]),
    .rate_data   (part_rate_data[3]),
    .cfg_id      (3'd3),
    .stat_sat    (part_stat_sat[3]),
    .stat_floor  (part_stat_floor[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  qr_engine u_qr_4 (
    .clk_core    (clk_core),
    .rst_core_n  (part_reset_n[4]),
    .grp_valid   (part_valid[4]),
    .grp_first   (part_first[4]),
    .grp_last    (part_last[4]),
    .grp_data    (part_data[4]),
    .grp_credit  (part_credit[4]),
    .rate_valid  (part_rate_valid[4]),
    .rate_ready  (part_rate_ready[4]),
    .rate_data   (part_rate_data[4]),
    .cfg_id      (3'd4),
    .stat_sat    (part_stat_sat[4]),
    .stat_floor  (part_stat_floor[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8])
  );

  qr_engine u_qr_5 (
    .clk_core    (clk_core),
    .rst_core_n  (part_reset_n[5]),
    .grp_valid   (part_valid[5]),
    .grp_first   (part_first[5]),
    .grp_last    (part_last[5]),
    .grp_data    (part_data[5]),
    .grp_credit  (part_credit[5]),
    .rate_valid  (part_rate_valid[5]),
    .rate_ready  (part_rate_ready[5]),
    .rate_data   (part_rate_data[5]),
    .cfg_id      (3'd5),
    .stat_sat    (part_stat_sat[5]),
    .stat_floor  (part_stat_floor[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:10]),
    .scan_out    (scan_out[11:10])
  );

  qr_engine u_qr_6 (
    .clk_core    (clk_core),
    .rst_core_n  (part_reset_n[6]),
    .grp_valid   (part_valid[6]),
    .grp_first   (part_first[6]),
    .grp_last    (part_last[6]),
    .grp_data    (part_data[6]),
    .grp_credit  (part_credit[6]),
    .rate_valid  (part_rate_valid[6]),
    .rate_ready  (part_rate_ready[6]),
    .rate_data   (part_rate_data[6]),
    .cfg_id      (3'd6),
    .stat_sat    (part_stat_sat[6]),
    .stat_floor  (part_stat_floor[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[13:12]),
    .scan_out    (scan_out[13:12])
  );

  qr_engine u_qr_7 (
    .clk_core    (clk_core),
    .rst_core_n  (part_reset_n[7]),
    .grp_valid   (part_valid[7]),
    .grp_first   (part_first[7]),
    .grp_last    (part_last[7]),
    .grp_data    (part_data[7]),
    .grp_credit  (part_credit[7]),
    .rate_valid  (part_rate_valid[7]),
    .rate_ready  (part_rate_ready[7]),
    .rate_data   (part_rate_data[7]),
    .cfg_id      (3'd7),
    .stat_sat    (part_stat_sat[7]),
    .stat_floor  (part_stat_floor[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:14]),
    .scan_out    (scan_out[15:14])
  );

  // The top's own chains are stitched by the flow
  assign scan_out[16] = 1'b0;

  // Results
  collector u_collector (
    .clk              (clk_core),
    .rst              (result_reset),
    .rate_valid       (part_rate_valid),
    .rate_data        (part_rate_data),
    .rate_ready       (part_rate_ready),
    .msg_open         (cross_open),
    .msg_dispatch     (cross_dispatch),
    .msg_drop         (cross_drop),
    .msg_close        (cross_close),
    .msg_pad          (cross_pad),
    .msg_bank         (cross_bank),
    .msg_partition    (cross_partition),
    .msg_lastg        (cross_lastg),
    .msg_slot         (cross_slot),
    .release_valid    (release_valid),
    .release_bank     (release_bank),
    .insert_valid     (insert_valid),
    .insert_bank      (insert_bank),
    .insert_record    (insert_record),
    .close_valid      (close_valid),
    .close_bank       (close_bank),
    .bank_slot        (bank_slot),
    .bank_incomplete  (bank_incomplete),
    .finished         (finished),
    .event_incomplete (event_incomplete)
  );

  sorter u_sorter (
    .clk           (clk_core),
    .rst           (result_reset),
    .insert_valid  (insert_valid),
    .insert_bank   (insert_bank),
    .insert_record (insert_record),
    .shift         (sorter_shift),
    .head_valid    (head_valid),
    .head_record   (head_record),
    .second_valid  (second_valid)
  );

  res_tx u_res_tx (
    .clk             (clk_core),
    .rst             (result_reset),
    .core_active     (core_active),
    .close_valid     (close_valid),
    .close_bank      (close_bank),
    .bank_slot       (bank_slot),
    .bank_incomplete (bank_incomplete),
    .head_valid      (head_valid),
    .head_record     (head_record),
    .second_valid    (second_valid),
    .shift           (sorter_shift),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_last        (res_last),
    .res_data        (res_data),
    .release_valid   (release_valid),
    .release_bank    (release_bank)
  );

  // Counters and registers
  counters u_counters (
    .clk              (clk_core),
    .rst              (result_reset),
    .snapshot         (snapshot),
    .event_bad_header (cross_bad_header),
    .event_padded     (cross_padded),
    .event_extra_beat (cross_extra_beat),
    .event_incomplete (event_incomplete),
    .stat_sat         (spine_sat),
    .stat_floor       (spine_floor),
    .finished         (finished),
    .cycles_snap      (cycles_snap),
    .counter_snap     (counter_snap),
    .irq_malformed    (irq_malformed),
    .irq_saturation   (irq_saturation),
    .irq_incomplete   (irq_incomplete)
  );

  core_regs u_core_regs (
    .clk             (clk_core),
    .rst             (result_reset),
    .fab_active      (fab_active),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .core_ready      (core_ready),
    .irq_level       (irq_level),
    .shift           (shift),
    .snapshot        (snapshot),
    .cycles_snap     (cycles_snap),
    .counter_snap    (counter_snap),
    .irq_malformed   (irq_malformed),
    .irq_saturation  (irq_saturation),
    .irq_incomplete  (irq_incomplete)
  );

  regs u_regs (
    .clk             (clk_fab),
    .rst             (fab_reset),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .irq             (irq),
    .core_ready      (core_ready),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .irq_level       (irq_level),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata)
  );

endmodule
