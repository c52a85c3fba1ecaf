// Hardened QR partition. It takes one group at a time from the group bus,
// triangularizes it by Householder reflections in LANES multiply-accumulate
// lanes fed by one norm and reflector unit, and returns the group's rate.
// Every port is registered right behind its pin, so one set of port budgets
// serves every placement of the partition.
module qr_engine #(
  parameter int LANES = 4
) (
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic         grp_valid,
  input  logic         grp_first,
  input  logic         grp_last,
  input  logic [127:0] grp_data,
  output logic         grp_credit,

  output logic         rate_valid,
  input  logic         rate_ready,
  output logic [51:0]  rate_data,

  input  logic [2:0]   cfg_id,
  output logic [3:0]   stat_sat,
  output logic         stat_floor,

  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  logic clk;

  assign clk = clk_core;

  // Scan chains are stitched by the flow
  assign scan_out = 2'b00;

  // Input registers
  logic         rst_core_n_pin;
  logic         rst;
  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic [127:0] beat_data;
  logic         ready_pin;
  logic [2:0]   partition_id;

  always_ff @(posedge clk) begin
    rst_core_n_pin <= rst_core_n;
    rst <= !rst_core_n_pin;
    beat_valid <= grp_valid;
    beat_first <= grp_first;
    beat_last <= grp_last;
    beat_data <= grp_data;
    ready_pin <= rate_ready;
    partition_id <= cfg_id;
  end

  // Loader
  logic             header;
  logic [3:0]       layers;
  logic [31:0]      noise;
  logic [15:0]      gid;
  logic [7:0]       slot;
  logic             padded;
  logic [1:0]       shift_code;
  logic [12:0]      sigma;
  logic             load_done;
  logic [LANES-1:0] load_write;
  logic [5:0]       load_addr;
  logic [27:0]      load_data0;
  logic [27:0]      load_data1;
  logic             stream_valid0;
  logic             stream_valid1;
  logic             stream_first;
  logic             stream_last;
  logic [4:0]       stream_row;
  logic [27:0]      stream_elem0;
  logic [27:0]      stream_elem1;
  logic [3:0]       load_saturations;
  logic             floor_event;

  qr_loader #(
    .LANES (LANES)
  ) u_loader (
    .clk           (clk),
    .rst           (rst),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_data     (beat_data),
    .header        (header),
    .layers        (layers),
    .noise         (noise),
    .gid           (gid),
    .slot          (slot),
    .padded        (padded),
    .shift_code    (shift_code),
    .sigma         (sigma),
    .load_done     (load_done),
    .load_write    (load_write),
    .load_addr     (load_addr),
    .load_data0    (load_data0),
    .load_data1    (load_data1),
    .stream_valid0 (stream_valid0),
    .stream_valid1 (stream_valid1),
    .stream_first  (stream_first),
    .stream_last   (stream_last),
    .stream_row    (stream_row),
    .stream_elem0  (stream_elem0),
    .stream_elem1  (stream_elem1),
    .saturations   (load_saturations),
    .floor_event   (floor_event)
  );

  // Sequencer
  logic                  ref_ready;
  logic                  ref_take;
  logic                  bc_req;
  logic [4:0]            bc_row;
  logic                  norm_last;
  logic [LANES-1:0]      cmd_valid;
  logic                  cmd_update;
  logic [4:0]            cmd_row;
  logic [LANES-1:0][1:0] cmd_slot;
  logic [1:0]            cmd_position;
  logic                  cmd_first;
  logic                  cmd_last;
  logic [LANES-1:0]      cmd_lookahead;
  logic                  cmd_first_step;
  logic [LANES-1:0]      lane_enable;
  logic [LANES-1:0]      reflector_due;
  logic                  norm_enable;
  logic                  grp_start;
  logic                  result_sent;
  logic                  credit;

  qr_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk            (clk),
    .rst            (rst),
    .header         (header),
    .layers         (layers),
    .load_done      (load_done),
    .ref_ready      (ref_ready),
    .ref_take       (ref_take),
    .bc_req         (bc_req),
    .bc_row         (bc_row),
    .norm_last      (norm_last),
    .cmd_valid      (cmd_valid),
    .cmd_update     (cmd_update),
    .cmd_row        (cmd_row),
    .cmd_slot       (cmd_slot),
    .cmd_position   (cmd_position),
    .cmd_first      (cmd_first),
    .cmd_last       (cmd_last),
    .cmd_lookahead  (cmd_lookahead),
    .cmd_first_step (cmd_first_step),
    .lane_enable    (lane_enable),
    .reflector_due  (reflector_due),
    .norm_enable    (norm_enable),
    .grp_start      (grp_start),
    .result_sent    (result_sent),
    .credit         (credit)
  );

  // Clock gates, held open through reset so every flop behind them resets
  logic [LANES-1:0] lane_clk;
  logic             norm_clk;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_gate
    cg_icg u_gate (
      .clk         (clk),
      .enable      (lane_enable[l] || rst),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[l])
    );
  end

  cg_icg u_norm_gate (
    .clk         (clk),
    .enable      (norm_enable || rst),
    .test_enable (scan_en),
    .gated_clk   (norm_clk)
  );

  // Lanes
  logic             bc_valid;
  logic [31:0]      bc_u;
  logic [LANES-1:0] look_valid;
  logic [LANES-1:0] look_first;
  logic [LANES-1:0] look_last;
  logic [4:0]       look_row [LANES];
  logic [27:0]      look_elem [LANES];
  logic [1:0]       lane_saturations [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    qr_lane #(
      .LANES (LANES),
      .LANE  (l)
    ) u_lane (
      .clk            (lane_clk[l]),
      .rst            (rst),
      .cmd_valid      (cmd_valid[l]),
      .cmd_update     (cmd_update),
      .cmd_row        (cmd_row),
      .cmd_slot       (cmd_slot[l]),
      .cmd_position   (cmd_position),
      .cmd_first      (cmd_first),
      .cmd_last       (cmd_last),
      .cmd_lookahead  (cmd_lookahead[l]),
      .cmd_first_step (cmd_first_step),
      .sigma          (sigma),
      .load_write     (load_write[l]),
      .load_addr      (load_addr),
      .load_data0     (load_data0),
      .load_data1     (load_data1),
      .bc_valid       (bc_valid),
      .bc_u           (bc_u),
      .look_valid     (look_valid[l]),
      .look_first     (look_first[l]),
      .look_last      (look_last[l]),
      .look_row       (look_row[l]),
      .look_elem      (look_elem[l]),
      .saturations    (lane_saturations[l]),
      .reflector_due  (reflector_due[l])
    );
  end

  // Norm input, from the loader's column 0 or the look-ahead lane
  logic        nin_valid0;
  logic        nin_valid1;
  logic        nin_first;
  logic        nin_last;
  logic [4:0]  nin_row;
  logic [27:0] nin_elem0;
  logic [27:0] nin_elem1;
  logic        look_any_first;
  logic        look_any_last;
  logic [4:0]  look_any_row;
  logic [27:0] look_any_elem;

  always_comb begin
    look_any_first = 1'b0;
    look_any_last = 1'b0;
    look_any_row = 5'd0;
    look_any_elem = 28'd0;
    for (int l = 0; l < LANES; l++) begin
      if (look_valid[l]) begin
        look_any_first = look_any_first | look_first[l];
        look_any_last = look_any_last | look_last[l];
        look_any_row = look_any_row | look_row[l];
        look_any_elem = look_any_elem | look_elem[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    nin_row <= stream_valid0 ? stream_row : look_any_row;
    nin_elem0 <= stream_valid0 ? stream_elem0 : look_any_elem;
    nin_elem1 <= stream_elem1;
    if (rst) begin
      nin_valid0 <= 1'b0;
      nin_valid1 <= 1'b0;
      nin_first <= 1'b0;
      nin_last <= 1'b0;
    end else begin
      nin_valid0 <= stream_valid0 || (|look_valid);
      nin_valid1 <= stream_valid1;
      nin_first <= (stream_valid0 && stream_first) || look_any_first;
      nin_last <= (stream_valid0 && stream_last) || look_any_last;
    end
  end

  assign norm_last = nin_last;

  // Norm and reflector unit
  logic        n2_valid;
  logic [31:0] n2;

  qr_norm u_norm (
    .clk        (norm_clk),
    .rst        (rst),
    .nin_valid0 (nin_valid0),
    .nin_valid1 (nin_valid1),
    .nin_elem0  (nin_elem0),
    .nin_elem1  (nin_elem1),
    .nin_first  (nin_first),
    .nin_last   (nin_last),
    .nin_row    (nin_row),
    .ref_ready  (ref_ready),
    .ref_take   (ref_take),
    .bc_req     (bc_req),
    .bc_row     (bc_row),
    .bc_valid   (bc_valid),
    .bc_u       (bc_u),
    .n2_valid   (n2_valid),
    .n2         (n2)
  );

  // Rate unit
  logic        result_valid;
  logic [48:0] result;

  qr_rate u_rate (
    .clk       (norm_clk),
    .rst       (rst),
    .grp_start (grp_start),
    .hdr_x     (noise),
    .hdr_shift (shift_code),
    .hdr_gid   (gid),
    .hdr_slot  (slot),
    .hdr_k     (layers),
    .hdr_pad   (padded),
    .n2_valid  (n2_valid),
    .n2        (n2),
    .res_valid (result_valid),
    .res_data  (result)
  );

  // Result port
  // rate_valid pulses only after a cycle with rate_ready high at its input
  // register, so the collector's two-entry room covers the loop.
  logic        result_pending;
  logic [48:0] result_held;

  always_ff @(posedge clk) begin
    if (result_valid)
      result_held <= result;
    if (rst) begin
      result_pending <= 1'b0;
      rate_valid <= 1'b0;
    end else begin
      rate_valid <= result_pending && ready_pin;
      if (result_valid)
        result_pending <= 1'b1;
      else if (ready_pin)
        result_pending <= 1'b0;
    end
  end

  assign rate_data = {partition_id, result_held};
  assign result_sent = rate_valid;

  // Credit and counters
  logic [3:0] lane_saturation_sum;

  always_comb begin
    lane_saturation_sum = load_saturations;
    for (int l = 0; l < LANES; l++)
      lane_saturation_sum = lane_saturation_sum + 4'(lane_saturations[l]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grp_credit <= 1'b0;
      stat_sat <= 4'd0;
      stat_floor <= 1'b0;
    end else begin
      grp_credit <= credit;
      stat_sat <= lane_saturation_sum;
      stat_floor <= floor_event;
    end
  end

endmodule
