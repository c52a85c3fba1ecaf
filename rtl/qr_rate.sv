// Rate unit of the partition. Each squared diagonal of R passes a LOG2
// pipeline (normalize, table, interpolate), is referred to the group's noise
// level and floored at zero, and the K terms are summed into the group's
// rate. The noise level itself goes through the same pipeline at the start of
// the group, ahead of every term, so it is ready before the first term needs it.
module qr_rate (
  input  logic        clk,
  input  logic        rst,

  input  logic        grp_start,
  input  logic [31:0] hdr_x,
  input  logic [1:0]  hdr_shift,
  input  logic [15:0] hdr_gid,
  input  logic [7:0]  hdr_slot,
  input  logic [3:0]  hdr_k,
  input  logic        hdr_pad,

  input  logic        n2_valid,
  input  logic [31:0] n2,

  output logic        res_valid,
  output logic [48:0] res_data
);

  // Header
  logic [2:0]  shift;
  logic [15:0] gid;
  logic [7:0]  slot;
  logic [3:0]  layers;
  logic        padded;

  always_ff @(posedge clk) begin
    if (grp_start) begin
      shift <= 3'(hdr_shift) + 3'd2;
      gid <= hdr_gid;
      slot <= hdr_slot;
      layers <= hdr_k;
      padded <= hdr_pad;
    end
  end

  // Operand select
  // The noise floor 4^s is one stored LSB squared, in input units.
  logic [31:0] noise_floor;
  logic [31:0] operand;

  always_comb begin
    noise_floor = 32'd1 << (5'(hdr_shift) * 5'd2 + 5'd4);
    if (grp_start)
      operand = (hdr_x > noise_floor) ? hdr_x : noise_floor;
    else
      operand = n2;
  end

  // Normalize
  logic [4:0]  leading_zeros;
  logic [31:0] normalized;

  always_comb begin
    leading_zeros = 5'd31;
    for (int i = 0; i < 32; i++) begin
      if (operand[i])
        leading_zeros = 5'(31 - i);
    end
    normalized = operand << leading_zeros;
  end

  logic        norm_valid;
  logic        norm_level;
  logic        norm_zero;
  logic [4:0]  norm_exponent;
  logic [16:0] norm_fraction;

  always_ff @(posedge clk) begin
    norm_level <= grp_start;
    norm_zero <= operand == 32'd0;
    norm_exponent <= 5'd31 - leading_zeros;
    norm_fraction <= normalized[30:14];
    if (rst)
      norm_valid <= 1'b0;
    else
      norm_valid <= grp_start || n2_valid;
  end

  // Table
  logic [15:0] base;
  logic [9:0]  slope;

  qr_log2_table u_table (
    .index (norm_fraction[16:10]),
    .base  (base),
    .slope (slope)
  );

  logic        table_valid;
  logic        table_level;
  logic        table_zero;
  logic [4:0]  table_exponent;
  logic [15:0] table_base;
  logic [9:0]  table_slope;
  logic [9:0]  table_delta;

  always_ff @(posedge clk) begin
    table_level <= norm_level;
    table_zero <= norm_zero;
    table_exponent <= norm_exponent;
    table_base <= base;
    table_slope <= slope;
    table_delta <= norm_fraction[9:0];
    if (rst)
      table_valid <= 1'b0;
    else
      table_valid <= norm_valid;
  end

  // Interpolate
  logic        step_valid;
  logic        step_level;
  logic        step_zero;
  logic [4:0]  step_exponent;
  logic [15:0] step_base;
  logic [19:0] step_product;

  always_ff @(posedge clk) begin
    step_level <= table_level;
    step_zero <= table_zero;
    step_exponent <= table_exponent;
    step_base <= table_base;
    step_product <= table_slope * table_delta;
    if (rst)
      step_valid <= 1'b0;
    else
      step_valid <= table_valid;
  end

  // Logarithm, 6.16 format
  // LOG2 rounds up to exactly 32.0 just below 2^32, so it takes 22 bits.
  logic [21:0] logarithm;
  logic [20:0] interpolation;
  logic        log_valid;
  logic        log_level;
  logic        log_zero;
  logic [21:0] log_value;

  assign interpolation = 21'(step_product) + 21'd512;
  assign logarithm = {1'b0, step_exponent, 16'd0} + 22'(step_base) + 22'(interpolation[20:10]);

  always_ff @(posedge clk) begin
    log_level <= step_level;
    log_zero <= step_zero;
    log_value <= logarithm;
    if (rst)
      log_valid <= 1'b0;
    else
      log_valid <= step_valid;
  end

  // Noise level and term
  logic [21:0] level;
  logic [22:0] difference;
  logic        term_valid;
  logic [21:0] term;

  assign difference = {1'b0, log_value} - {1'b0, level};

  always_ff @(posedge clk) begin
    if (log_valid && log_level)
      level <= log_value - {2'b00, shift, 17'd0};
    if (log_zero || difference[22])
      term <= 22'd0;
    else
      term <= difference[21:0];
    if (rst)
      term_valid <= 1'b0;
    else
      term_valid <= log_valid && !log_level;
  end

  // Sum of terms
  logic [24:0] sum;
  logic [3:0]  terms;
  logic        group_done;

  always_ff @(posedge clk) begin
    if (grp_start) begin
      sum <= 25'd0;
      terms <= 4'd0;
    end else if (term_valid) begin
      sum <= sum + 25'(term);
      terms <= terms + 4'd1;
    end
    if (rst)
      group_done <= 1'b0;
    else
      group_done <= term_valid && terms + 4'd1 == layers;
  end

  // Result
  logic [24:0] rounded;

  assign rounded = sum + 25'd16;

  always_ff @(posedge clk) begin
    if (group_done)
      res_data <= {padded, gid, slot, layers, rounded[24:5]};
    if (rst)
      res_valid <= 1'b0;
    else
      res_valid <= group_done;
  end

  // A term must never meet the noise level at the pipeline input.
  start_apart : assert property (@(posedge clk) disable iff (rst) !(grp_start && n2_valid));

endmodule
