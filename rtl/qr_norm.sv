// Norm and reflector unit. It accumulates the squared norm N of each pivot
// column while storing the column in one half of a double buffer, and runs the
// reflector chain of the arithmetic specification on one shared two-stage
// multiplier, the pivot terms as soon as the pivot row arrives and the rest
// once N is complete. The other half is broadcast with a fixed latency, each
// row times G and the pivot row as its phasor times q.
module qr_norm #(
  parameter int BC_LATENCY = 3
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        nin_valid0,
  input  logic        nin_valid1,
  input  logic [27:0] nin_elem0,
  input  logic [27:0] nin_elem1,
  input  logic        nin_first,
  input  logic        nin_last,
  input  logic [4:0]  nin_row,

  output logic        ref_ready,
  input  logic        ref_take,

  input  logic        bc_req,
  input  logic [4:0]  bc_row,
  output logic        bc_valid,
  output logic [31:0] bc_u,

  output logic        n2_valid,
  output logic [31:0] n2
);

  localparam int WIDTH = 38;
  localparam int ROWS = 30;

  typedef logic [WIDTH-1:0] row_t;
  typedef logic [ROWS-1:0][WIDTH-1:0] rows_t;

  // Radix-4 Booth rows of x * y (x signed 20 bits, y signed 21 bits), or of
  // -x * y when negate is set, in rows 0 to digits. Each row carries its sign
  // as an inverted top bit, and one constant row undoes those offsets and
  // adds the +1 of every negative digit.
  function automatic rows_t booth_rows(
    input logic [19:0] x,
    input logic [20:0] y,
    input int          digits,
    input logic        negate
  );
    rows_t       rows;
    logic [21:0] multiple;
    logic [21:0] value;
    logic        high;
    logic        middle;
    logic        low;
    logic        minus;
    row_t        offset;
    row_t        corrections;

    rows = '0;
    offset = '0;
    corrections = '0;
    for (int j = 0; j < digits; j++) begin
      high = x[2 * j + 1];
      middle = x[2 * j];
      low = (j == 0) ? 1'b0 : x[2 * j - 1];
      multiple = {y[20], y};
      if (high == middle && middle == low)
        multiple = '0;
      else if (high != middle && middle == low)
        multiple = {y, 1'b0};
      minus = high ^ negate;
      value = minus ? ~multiple : multiple;
      rows[j] = row_t'({~value[21], value[20:0]}) << (2 * j);
      corrections[2 * j] = minus;
      offset = offset - (row_t'(1) << (2 * j + 21));
    end
    rows[digits] = offset | corrections;
    return rows;
  endfunction

  // Carry-save reduction of count rows to two, returned as {carry, sum}
  function automatic logic [2*WIDTH-1:0] compress(input rows_t rows, input int count);
    rows_t level;
    rows_t next;
    int    size;
    int    groups;

    level = rows;
    size = count;
    for (int step = 0; step < 9; step++) begin
      if (size > 2) begin
        next = level;
        groups = size / 3;
        for (int i = 0; i < ROWS / 3; i++) begin
          if (i < groups) begin
            next[2 * i] = level[3 * i] ^ level[3 * i + 1] ^ level[3 * i + 2];
            next[2 * i + 1] = ((level[3 * i] & level[3 * i + 1])
                               | (level[3 * i] & level[3 * i + 2])
                               | (level[3 * i + 1] & level[3 * i + 2])) << 1;
          end
        end
        for (int i = 0; i < ROWS; i++) begin
          if (i >= 3 * groups && i < size)
            next[i - groups] = level[i];
        end
        size = size - groups;
        level = next;
      end
    end
    return {level[1], level[0]};
  endfunction

  // Folded square of a signed 14-bit value in rows 0 to 13: the square of
  // the low 13 bits, and one row subtracting the sign's cross term. The
  // sign's own 2^26 and the +1 of that row are left to the caller.
  function automatic rows_t square_terms(input logic [13:0] x);
    rows_t rows;
    row_t  low;
    row_t  sign_term;

    rows = '0;
    low = row_t'(x[12:0]);
    sign_term = x[13] ? low : '0;
    for (int i = 0; i < 13; i++) begin
      if (low[i])
        rows[i] = ((low >> (i + 1)) << (2 * i + 2)) | (row_t'(1) << (2 * i));
    end
    rows[13] = ~sign_term << 14;
    return rows;
  endfunction

  // Buffer pointers
  // bc_buffer broadcasts, the other half fills and receives the chain results.
  logic bc_buffer;
  logic fill;

  assign fill = ~bc_buffer;

  always_ff @(posedge clk) begin
    if (rst)
      bc_buffer <= 1'b0;
    else if (ref_take)
      bc_buffer <= ~bc_buffer;
  end

  // Element buffer
  // Row 0 is only ever a pivot row, which is broadcast from its phasor, so
  // it is not stored. Elements arrive in row order, so the even-row element
  // of a cycle is one of the two inputs whatever the alignment.
  logic [1:0][23:1][27:0] elements;
  logic [27:0] even_element;
  logic [27:0] odd_element;
  logic [4:0]  second_row;

  assign even_element = nin_row[0] ? nin_elem1 : nin_elem0;
  assign odd_element = nin_row[0] ? nin_elem0 : nin_elem1;
  assign second_row = nin_row + 5'd1;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar r = 1; r < 24; r++) begin : g_row
      always_ff @(posedge clk) begin
        if (fill == 1'(b) && ((nin_valid0 && nin_row == 5'(r)) || (nin_valid1 && second_row == 5'(r))))
          elements[b][r] <= (r % 2 == 1) ? odd_element : even_element;
      end
    end
  end

  // Column bounds and pivot element
  logic [1:0][4:0] pivot_row;
  logic [1:0][4:0] last_row;
  logic [27:0] pivot;

  always_ff @(posedge clk) begin
    if (nin_valid0 && nin_first) begin
      pivot_row[fill] <= nin_row;
      pivot <= nin_elem0;
    end
    if (nin_valid0 && nin_last)
      last_row[fill] <= nin_valid1 ? second_row : nin_row;
  end

  // Element squares, carry-save
  // The two rows of a square are only meaningful as a sum modulo their
  // width, so they are kept at the full 32 bits of the accumulator.
  logic [1:0][27:0] element;
  logic [1:0][31:0] square_save;
  logic [1:0][31:0] square_keep;
  logic [1:0]       square_valid;
  logic             square_first;
  logic             square_last;

  assign element = {nin_elem1, nin_elem0};

  for (genvar e = 0; e < 2; e++) begin : g_square
    rows_t real_rows;
    rows_t imag_rows;
    rows_t rows;
    row_t  sum;
    row_t  carry;

    always_comb begin
      real_rows = square_terms(element[e][13:0]);
      imag_rows = square_terms(element[e][27:14]);
      rows = '0;
      for (int i = 0; i < 14; i++) begin
        rows[i] = real_rows[i];
        rows[14 + i] = imag_rows[i];
      end
      rows[28] = (row_t'(1) << 15) | ((row_t'(element[e][13]) + row_t'(element[e][27])) << 26);
      {carry, sum} = compress(rows, 29);
    end

    always_ff @(posedge clk) begin
      square_save[e] <= sum[31:0];
      square_keep[e] <= carry[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 2'b00;
      square_first <= 1'b0;
      square_last <= 1'b0;
    end else begin
      square_valid <= {nin_valid1 && nin_valid0, nin_valid0};
      square_first <= nin_valid0 && nin_first;
      square_last <= nin_valid0 && nin_last;
    end
  end

  // Norm accumulation
  logic [31:0] norm;
  rows_t       norm_rows;
  row_t        norm_sum;
  row_t        norm_carry;
  logic [31:0] norm_next;
  logic [27:0] pivot_power;

  always_comb begin
    norm_rows = '0;
    norm_rows[0] = square_first ? '0 : row_t'(norm);
    norm_rows[1] = row_t'(square_save[0]);
    norm_rows[2] = row_t'(square_keep[0]);
    norm_rows[3] = square_valid[1] ? row_t'(square_save[1]) : '0;
    norm_rows[4] = square_valid[1] ? row_t'(square_keep[1]) : '0;
    {norm_carry, norm_sum} = compress(norm_rows, 5);
    norm_next = norm_sum[31:0] + norm_carry[31:0];
  end

  always_ff @(posedge clk) begin
    if (square_valid[0])
      norm <= norm_next;
    if (square_first)
      pivot_power <= square_save[0][27:0] + square_keep[0][27:0];
  end

  // Chain schedule
  // ahead[i] is cycle i after the pivot row entered, chain[i] cycle i after
  // the last element entered. The pivot terms leave the normalizer, table and
  // multiplier by ahead[9]. Every column has at least 17 rows, so even at two
  // a cycle chain[2] comes no earlier than ahead[10].
  logic [10:2] ahead;
  logic [14:2] chain;

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead <= '0;
      chain <= '0;
    end else begin
      ahead <= {ahead[9:2], square_first};
      chain <= {chain[13:2], square_last};
    end
  end

  assign n2_valid = chain[2];
  assign n2 = norm;

  // Normalize and table
  // One normalizer serves RSQ(p) and RSQ(N), which never meet.
  logic [31:0] radicand;
  logic [3:0]  half_shift;
  logic [31:0] normalized;
  logic [17:0] mantissa;
  logic [31:0] shifted [4];
  logic [3:0]  exponent;
  logic        zero_value;
  logic        pivot_zero;
  logic        norm_zero;

  assign radicand = ahead[2] ? 32'(pivot_power) : norm;

  // Normalize by an even shift, 16, 8, 4 and then 2 bits at a time
  always_comb begin
    half_shift[3] = radicand[31:16] == 16'd0;
    shifted[0] = half_shift[3] ? radicand << 16 : radicand;
    half_shift[2] = shifted[0][31:24] == 8'd0;
    shifted[1] = half_shift[2] ? shifted[0] << 8 : shifted[0];
    half_shift[1] = shifted[1][31:28] == 4'd0;
    shifted[2] = half_shift[1] ? shifted[1] << 4 : shifted[1];
    half_shift[0] = shifted[2][31:30] == 2'd0;
    shifted[3] = half_shift[0] ? shifted[2] << 2 : shifted[2];
    normalized = shifted[3];
  end

  always_ff @(posedge clk) begin
    if (ahead[2] || chain[2]) begin
      mantissa <= normalized[31:14];
      exponent <= half_shift;
      zero_value <= radicand == 32'd0;
    end
  end

  logic [7:0]  table_index;
  logic [16:0] table_seed;
  logic [17:0] table_coefficient;
  logic [19:0] scale;

  // One table serves RSQ(p), RSQ(N) and RSQ(S), each from a register
  assign table_index = chain[9] ? scale[19:12] : mantissa[17:10];

  qr_rsqrt_table u_table (
    .index (table_index),
    .y0    (table_seed),
    .c     (table_coefficient)
  );

  // Scaled ratio and the seed registers
  logic [3:0]  pivot_exponent;
  logic [1:0][3:0] norm_exponent;
  logic [4:0]  ratio_shift;
  logic [37:0] ratio_product;
  logic [20:0] ratio_scaled;
  logic        ratio_full;
  logic [19:0] scale_sum;
  logic [16:0] seed;
  logic [17:0] coefficient;

  assign ratio_scaled = 21'(ratio_product >> ratio_shift);
  assign ratio_full = ratio_scaled[20:18] != 3'd0;

  // S = 2^18 + min(2^18, rho)
  always_comb begin
    if (pivot_zero)
      scale_sum = 20'h40000;
    else if (ratio_full)
      scale_sum = 20'h80000;
    else
      scale_sum = {2'b01, ratio_scaled[17:0]};
  end

  always_ff @(posedge clk) begin
    if (ahead[3]) begin
      pivot_exponent <= exponent;
      pivot_zero <= zero_value;
    end
    if (chain[3]) begin
      norm_exponent[fill] <= exponent;
      norm_zero <= zero_value;
      ratio_shift <= 5'd14 + 5'(pivot_exponent) - 5'(exponent);
    end
    if (ahead[3] || chain[3] || chain[9]) begin
      seed <= table_seed;
      coefficient <= table_coefficient;
    end
    if (chain[8])
      scale <= scale_sum;
  end

  // Multiplier operands
  logic [16:0] root_pivot;
  logic [16:0] root_norm;
  logic [16:0] root_scale;
  logic [16:0] pivot_root;
  logic [31:0] phase_product;
  logic [19:0] factor;
  logic [20:0] multiplicand;
  logic        newton;
  row_t        addend;

  always_comb begin
    newton = ahead[4] || chain[4] || chain[10];
    factor = 20'(mantissa);
    if (ahead[7] || ahead[8])
      factor = 20'(root_pivot);
    if (chain[6])
      factor = 20'(pivot_root);
    if (chain[10])
      factor = 20'(scale[19:2]);
    if (chain[12] || chain[13])
      factor = 20'(root_scale);

    multiplicand = 21'(coefficient);
    if (ahead[6])
      multiplicand = 21'(root_pivot);
    if (ahead[7])
      multiplicand = 21'(signed'(pivot[13:0]));
    if (ahead[8])
      multiplicand = 21'(signed'(pivot[27:14]));
    if (chain[6] || chain[12])
      multiplicand = 21'(root_norm);
    if (chain[13])
      multiplicand = 21'(scale);

    // Rounding half of each result's shift
    addend = row_t'(1) << 16;
    if (ahead[6])
      addend = row_t'(1) << 17;
    if (ahead[7] || ahead[8])
      addend = row_t'(1) << (5'd15 - 5'(pivot_exponent));
    if (chain[6])
      addend = row_t'(1) << (ratio_shift - 5'd1);
    if (newton)
      addend = (row_t'(seed) << 18) + (row_t'(seed) << 17) + (row_t'(1) << 17);
  end

  // Multiplier, first stage: Booth rows reduced to carry-save
  rows_t chain_rows;
  row_t  chain_sum;
  row_t  chain_carry;
  row_t  product_sum;
  row_t  product_carry;

  always_comb begin
    chain_rows = booth_rows(factor, multiplicand, 10, newton);
    chain_rows[11] = addend;
    {chain_carry, chain_sum} = compress(chain_rows, 12);
  end

  always_ff @(posedge clk) begin
    product_sum <= chain_sum;
    product_carry <= chain_carry;
  end

  // Multiplier, second stage: carry-propagate into the result registers
  row_t product;

  assign product = product_sum + product_carry;

  logic [1:0][16:0] gain;
  logic [1:0][18:0] pivot_gain;

  always_ff @(posedge clk) begin
    if (ahead[5])
      root_pivot <= product[34:18];
    if (ahead[7])
      pivot_root <= product[34:18];
    if (ahead[8] || ahead[9])
      phase_product <= product[31:0];
    if (chain[5])
      root_norm <= product[34:18];
    if (chain[7])
      ratio_product <= product;
    if (chain[11])
      root_scale <= product[34:18];
    if (chain[13])
      gain[fill] <= norm_zero ? 17'd0 : product[33:17];
    if (chain[14])
      pivot_gain[fill] <= norm_zero ? 19'd0 : product[35:17];
  end

  // Pivot phasor
  logic [31:0] phase_scaled;
  logic [1:0][17:0] phase_real;
  logic [1:0][17:0] phase_imag;

  assign phase_scaled = 32'(signed'(phase_product) >>> (5'd16 - 5'(pivot_exponent)));

  always_ff @(posedge clk) begin
    if (ahead[9])
      phase_real[fill] <= pivot_zero ? 18'd65536 : phase_scaled[17:0];
    if (ahead[10])
      phase_imag[fill] <= pivot_zero ? 18'd0 : phase_scaled[17:0];
  end

  // Reflector ready
  // ref_ready rises while q is still in the multiplier. G is registered at
  // the end of chain[13] and q at the end of chain[14], and a request reads
  // them only in its second stage, so even a request in the first cycle of
  // ref_ready finds both.
  always_ff @(posedge clk) begin
    if (rst)
      ref_ready <= 1'b0;
    else if (chain[13])
      ref_ready <= 1'b1;
    else if (ref_take)
      ref_ready <= 1'b0;
  end

  // Broadcast, first stage: element read
  // A request in the cycle of ref_take reads the reflector just taken.
  logic        read_buffer;
  logic [27:0] read_element;
  logic        read_pivot;
  logic        read_beyond;

  assign read_buffer = ref_take ? fill : bc_buffer;

  for (genvar b = 0; b < 2; b++) begin : g_read
    logic [27:0] word;

    always_comb begin
      word = '0;
      for (int r = 1; r < 24; r++) begin
        if (bc_row == 5'(r))
          word = word | elements[b][r];
      end
    end
  end

  assign read_element = read_buffer ? g_read[1].word : g_read[0].word;

  assign read_pivot = bc_row == pivot_row[read_buffer];
  assign read_beyond = bc_row > last_row[read_buffer];

  logic        fetch_valid;
  logic        fetch_buffer;
  logic        fetch_pivot;
  logic [17:0] fetch_real;
  logic [17:0] fetch_imag;
  logic [1:0]  fetch_coarse;
  logic [3:0]  read_exponent;
  logic [1:0]  align;
  logic [17:0] aligned_real;
  logic [17:0] aligned_imag;

  // Pre-shift by tn mod 4
  // rshr(x G, 18 - tn) equals rshr((x << a) G, 18 - tn + a), so shifting the
  // element left by a = tn mod 4 here leaves the last stage only the shifts
  // 6, 10, 14, 18 (by tn / 4) and 20 (pivot row).
  assign read_exponent = norm_exponent[read_buffer];
  assign align = read_exponent[1:0];
  assign aligned_real = 18'(signed'(read_element[13:0])) << align;
  assign aligned_imag = 18'(signed'(read_element[27:14])) << align;

  always_ff @(posedge clk) begin
    fetch_buffer <= read_buffer;
    fetch_pivot <= read_pivot;
    fetch_coarse <= read_exponent[3:2];
    if (read_pivot) begin
      fetch_real <= phase_real[read_buffer];
      fetch_imag <= phase_imag[read_buffer];
    end else begin
      fetch_real <= read_beyond ? 18'd0 : aligned_real;
      fetch_imag <= read_beyond ? 18'd0 : aligned_imag;
    end
    if (rst)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= bc_req;
  end

  // Broadcast, second stage: gain select
  logic [18:0]      scale_factor;
  logic [1:0][17:0] fetch_part;
  row_t             rounding;
  logic             stage_valid;

  assign scale_factor = fetch_pivot ? pivot_gain[fetch_buffer] : 19'(gain[fetch_buffer]);
  assign fetch_part = {fetch_imag, fetch_real};

  // Half of the final shift
  always_comb begin
    if (fetch_pivot)
      rounding = row_t'(1) << 19;
    else
      rounding = row_t'(1) << (5'd17 - {1'b0, fetch_coarse, 2'b00});
  end

  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= 1'b0;
    else
      stage_valid <= fetch_valid;
  end

  // Broadcast, second and third stages of each component
  for (genvar c = 0; c < 2; c++) begin : g_component
    rows_t       rows;
    row_t        sum;
    row_t        carry;
    row_t        stage_sum;
    row_t        stage_carry;
    logic        stage_pivot;
    logic [1:0]  stage_coarse;
    row_t        total;
    row_t        scaled;
    logic [15:0] value;

    // Booth rows of the gain, carry-save
    always_comb begin
      rows = booth_rows(20'(scale_factor), 21'(signed'(fetch_part[c])), 10, 1'b0);
      rows[11] = rounding;
      {carry, sum} = compress(rows, 12);
    end

    always_ff @(posedge clk) begin
      stage_sum <= sum;
      stage_carry <= carry;
      stage_pivot <= fetch_pivot;
      stage_coarse <= fetch_coarse;
    end

    // Shift and saturate
    always_comb begin
      total = stage_sum + stage_carry;
      if (stage_pivot)
        scaled = row_t'(signed'(total) >>> 20);
      else begin
        case (stage_coarse)
          2'd0: scaled = row_t'(signed'(total) >>> 18);
          2'd1: scaled = row_t'(signed'(total) >>> 14);
          2'd2: scaled = row_t'(signed'(total) >>> 10);
          default: scaled = row_t'(signed'(total) >>> 6);
        endcase
      end
      if (scaled[WIDTH-1:15] == '0 || scaled[WIDTH-1:15] == '1)
        value = scaled[15:0];
      else
        value = {scaled[WIDTH-1], {15{~scaled[WIDTH-1]}}};
    end
  end

  always_ff @(posedge clk) begin
    bc_u <= {g_component[1].value, g_component[0].value};
    if (rst)
      bc_valid <= 1'b0;
    else
      bc_valid <= stage_valid;
  end

  // Protocol checks
  shared_multiplier : assert property (@(posedge clk) disable iff (rst) !(|ahead[9:2] && |chain[14:2]));
  column_into_free_buffer : assert property (@(posedge clk) disable iff (rst) !(nin_valid0 && nin_first && ref_ready));
  broadcast_latency : assert property (@(posedge clk) disable iff (rst) bc_valid == $past(bc_req, BC_LATENCY));
  take_when_ready : assert property (@(posedge clk) disable iff (rst) !(ref_take && !ref_ready));

endmodule
