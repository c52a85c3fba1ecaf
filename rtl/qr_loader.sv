// Group loader. It takes a header and 4K data beats from the group bus, rounds
// each 16-bit component to the stored 14 bits, and writes each beat's four
// elements into its column's lane, two elements a cycle, one in each bank.
// Column 0 is never read by the lanes, so it goes only to qr_norm, followed by
// its regularization element sigma_s, which a bit-serial square root forms
// from the header's noise variance while the data arrives.
module qr_loader #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             beat_valid,
  input  logic             beat_first,
  input  logic             beat_last,
  input  logic [127:0]     beat_data,

  output logic             header,
  output logic [3:0]       layers,
  output logic [31:0]      noise,
  output logic [15:0]      gid,
  output logic [7:0]       slot,
  output logic             padded,
  output logic [1:0]       shift_code,
  output logic [12:0]      sigma,
  output logic             load_done,

  output logic [LANES-1:0] load_write,
  output logic [5:0]       load_addr,
  output logic [27:0]      load_data0,
  output logic [27:0]      load_data1,

  output logic             stream_valid0,
  output logic             stream_valid1,
  output logic             stream_first,
  output logic             stream_last,
  output logic [4:0]       stream_row,
  output logic [27:0]      stream_elem0,
  output logic [27:0]      stream_elem1,

  output logic [3:0]       saturations,
  output logic             floor_event
);

  function automatic int lane_of(input int column);
    int turn;
    int place;
    turn = column / LANES;
    place = column % LANES;
    return (turn % 2 == 0) ? place : LANES - 1 - place;
  endfunction

  function automatic logic [LANES-1:0] lane_select(input logic [2:0] column);
    logic [LANES-1:0] select;
    select = '0;
    for (int c = 0; c < 8; c++) begin
      if (column == 3'(c))
        select = LANES'(1) << lane_of(c);
    end
    return select;
  endfunction

  function automatic logic [5:0] column_base(input logic [2:0] column);
    logic [5:0] base;
    base = 6'd0;
    for (int c = 0; c < 8; c++) begin
      if (column == 3'(c))
        base = 6'((c / LANES) * 12);
    end
    return base;
  endfunction

  // Stored component: sat14(rshr(value, s))
  function automatic logic [14:0] scale(input logic [15:0] value, input logic [1:0] code);
    logic signed [16:0] sum;
    logic signed [16:0] shifted;
    logic               clamp;
    logic [13:0]        stored;
    sum = $signed({value[15], value}) + (17'sd2 <<< code);
    shifted = sum >>> ({1'b0, code} + 3'd2);
    clamp = shifted > 17'sd8191 || shifted < -17'sd8192;
    if (shifted > 17'sd8191)
      stored = 14'h1fff;
    else if (shifted < -17'sd8192)
      stored = 14'h2000;
    else
      stored = shifted[13:0];
    return {clamp, stored};
  endfunction

  // Beat counting
  logic       receiving;
  logic [4:0] beat;
  logic [4:0] last_beat;
  logic       data_beat;
  logic       header_beat;
  logic [2:0] column;
  logic [1:0] quad;

  assign header_beat = beat_valid && beat_first && !receiving;
  assign data_beat = beat_valid && receiving;
  assign column = beat[4:2];
  assign quad = beat[1:0];

  logic second_pending;

  always_ff @(posedge clk) begin
    if (header_beat) begin
      layers <= beat_data[59:56];
      noise <= beat_data[31:0];
      gid <= beat_data[47:32];
      slot <= beat_data[55:48];
      padded <= beat_data[61];
      shift_code <= beat_data[63:62];
      last_beat <= 5'(({1'b0, beat_data[59:56]} << 2) - 5'd1);
      beat <= 5'd0;
    end else if (data_beat) begin
      beat <= beat + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      receiving <= 1'b0;
      header <= 1'b0;
    end else begin
      header <= header_beat;
      if (header_beat)
        receiving <= 1'b1;
      else if (data_beat && beat == last_beat)
        receiving <= 1'b0;
    end
  end

  // Scaling, elements 0 and 1 in the beat's cycle and 2 and 3 in the next
  logic [63:0] second_raw;
  logic [63:0] scale_input;
  logic [27:0] element [2];
  logic [3:0]  pair_saturations;

  assign scale_input = data_beat ? beat_data[63:0] : second_raw;

  always_comb begin
    pair_saturations = 4'd0;
    for (int n = 0; n < 2; n++) begin
      logic [14:0] scaled_real;
      logic [14:0] scaled_imag;
      scaled_real = scale(scale_input[32 * n +: 16], shift_code);
      scaled_imag = scale(scale_input[32 * n + 16 +: 16], shift_code);
      element[n] = {scaled_imag[13:0], scaled_real[13:0]};
      pair_saturations = pair_saturations + 4'(scaled_real[14]) + 4'(scaled_imag[14]);
    end
  end

  // sigma_s follows column 0 into qr_norm once both are ready
  logic sigma_ready;
  logic sigma_sent;
  logic sigma_send;
  logic column_zero_done;
  logic second_stream;

  assign sigma_send = sigma_ready && !sigma_sent && column_zero_done && !(second_pending && second_stream);

  // SRAM writes, rows 4q and 4q + 1 first, then 4q + 2 and 4q + 3
  logic [LANES-1:0] second_write;
  logic [5:0]       second_addr;
  logic [4:0]       second_row;
  logic [5:0]       first_addr;
  logic [LANES-1:0] beat_lanes;

  assign first_addr = column_base(column) + {3'd0, quad, 1'b0};
  assign beat_lanes = (column == 3'd0) ? '0 : lane_select(column);

  always_ff @(posedge clk) begin
    if (data_beat) begin
      load_addr <= first_addr;
      load_data0 <= element[0];
      load_data1 <= element[1];
      second_write <= beat_lanes;
      second_addr <= first_addr + 6'd1;
      second_raw <= beat_data[127:64];
      second_stream <= column == 3'd0;
      second_row <= {1'b0, quad, 2'b10};
    end else if (second_pending) begin
      load_addr <= second_addr;
      load_data0 <= element[0];
      load_data1 <= element[1];
    end
  end

  // Column 0 to qr_norm, then sigma_s as its row 16 while later columns load
  always_ff @(posedge clk) begin
    if (sigma_send) begin
      stream_row <= 5'd16;
      stream_first <= 1'b0;
    end else if (data_beat) begin
      stream_row <= {1'b0, quad, 2'b00};
      stream_first <= quad == 2'd0;
    end else begin
      stream_row <= second_row;
      stream_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      second_pending <= 1'b0;
      load_write <= '0;
      stream_valid0 <= 1'b0;
      stream_valid1 <= 1'b0;
      stream_last <= 1'b0;
    end else begin
      second_pending <= data_beat;
      stream_last <= sigma_send;
      if (data_beat)
        load_write <= beat_lanes;
      else if (second_pending)
        load_write <= second_write;
      else
        load_write <= '0;
      if (sigma_send) begin
        stream_valid0 <= 1'b1;
        stream_valid1 <= 1'b0;
      end else if (data_beat) begin
        stream_valid0 <= column == 3'd0;
        stream_valid1 <= column == 3'd0;
      end else begin
        stream_valid0 <= second_pending && second_stream;
        stream_valid1 <= second_pending && second_stream;
      end
    end
  end

  assign stream_elem0 = stream_last ? {15'd0, sigma} : load_data0;
  assign stream_elem1 = load_data1;

  // Bit-serial square root of the noise variance
  logic [31:0] radicand;
  logic [17:0] remainder;
  logic [15:0] root;
  logic [4:0]  iterations;
  logic [19:0] trial_remainder;
  logic [19:0] trial;
  logic        root_step;

  assign trial_remainder = {remainder, radicand[31:30]};
  assign trial = {2'b00, root, 2'b01};
  assign root_step = trial_remainder >= trial;

  always_ff @(posedge clk) begin
    if (header_beat) begin
      radicand <= beat_data[31:0];
      remainder <= 18'd0;
      root <= 16'd0;
    end else if (iterations != 5'd0) begin
      radicand <= radicand << 2;
      remainder <= root_step ? 18'(trial_remainder - trial) : 18'(trial_remainder);
      root <= {root[14:0], root_step};
    end
  end

  // sigma_s from the root, with the floor and clamp events
  logic [16:0] rounded_sum;
  logic [16:0] rounded;
  logic        sigma_done;

  assign rounded_sum = {1'b0, root} + (17'd2 << shift_code);
  assign rounded = rounded_sum >> ({1'b0, shift_code} + 3'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      iterations <= 5'd0;
      sigma_done <= 1'b0;
      sigma_ready <= 1'b0;
      sigma_sent <= 1'b0;
      column_zero_done <= 1'b0;
      floor_event <= 1'b0;
      saturations <= 4'd0;
      load_done <= 1'b0;
    end else begin
      sigma_done <= iterations == 5'd1;
      floor_event <= sigma_done && {1'b0, root} < (17'd4 << shift_code);
      saturations <= ((data_beat || second_pending) ? pair_saturations : 4'd0) + 4'(sigma_done && rounded > 17'd8191);
      load_done <= sigma_sent && !receiving && !second_pending && !load_done && sigma_ready;
      if (header_beat) begin
        iterations <= 5'd16;
        sigma_ready <= 1'b0;
        sigma_sent <= 1'b0;
        column_zero_done <= 1'b0;
      end else begin
        if (data_beat && beat == 5'd3)
          column_zero_done <= 1'b1;
        if (iterations != 5'd0)
          iterations <= iterations - 5'd1;
        if (sigma_done)
          sigma_ready <= 1'b1;
        if (sigma_send)
          sigma_sent <= 1'b1;
        if (load_done)
          sigma_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sigma_done) begin
      if (rounded == 17'd0)
        sigma <= 13'd1;
      else if (rounded > 17'd8191)
        sigma <= 13'd8191;
      else
        sigma <= rounded[12:0];
    end
  end

  // The dispatcher keeps beats two cycles apart and sends exactly 1 + 4K
  beat_spacing : assert property (@(posedge clk) disable iff (rst) !(data_beat && second_pending));
  beat_count : assert property (@(posedge clk) disable iff (rst) !(data_beat && beat_last != (beat == last_beat)));
  header_alone : assert property (@(posedge clk) disable iff (rst) !(beat_valid && beat_first && receiving));

endmodule
