// Complex multiply-accumulate lane. It keeps its columns in two SRAM banks,
// even rows in bank 0 and odd rows in bank 1, and runs the commands of qr_seq
// through one complex multiplier of three real multipliers. A dot pass
// accumulates conj(u) * a over each column and holds the column's w from its
// end, and an update pass writes a - w * u back three cycles after the read,
// so the write lands in the bank that the next read leaves free.
module qr_lane #(
  parameter int LANES = 4,
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        cmd_valid,
  input  logic        cmd_update,
  input  logic [4:0]  cmd_row,
  input  logic [1:0]  cmd_slot,
  input  logic [1:0]  cmd_position,
  input  logic        cmd_first,
  input  logic        cmd_last,
  input  logic        cmd_lookahead,
  input  logic        cmd_first_step,
  input  logic [12:0] sigma,

  input  logic        load_write,
  input  logic [5:0]  load_addr,
  input  logic [27:0] load_data0,
  input  logic [27:0] load_data1,

  input  logic        bc_valid,
  input  logic [31:0] bc_u,

  output logic        look_valid,
  output logic        look_first,
  output logic        look_last,
  output logic [4:0]  look_row,
  output logic [27:0] look_elem,
  output logic [1:0]  saturations,

  input  logic        reflector_due
);

  localparam int POSITIONS = (8 + LANES - 1) / LANES;
  localparam int POSITION_BITS = (POSITIONS > 2) ? 2 : 1;

  typedef struct packed {
    logic       update;
    logic [4:0] row;
    logic [1:0] slot;
    logic [1:0] position;
    logic       first;
    logic       last;
    logic       lookahead;
    logic       first_step;
  } command_t;

  function automatic logic [5:0] word_address(input logic [1:0] slot, input logic [4:0] row);
    return {slot, 3'b000} + {1'b0, slot, 2'b00} + {2'b00, row[4:1]};
  endfunction

  // Column held in a slot, dealt in snake order
  function automatic logic [4:0] slot_column(input logic [1:0] slot);
    int column;
    column = slot * LANES + ((slot % 2 == 0) ? LANE : LANES - 1 - LANE);
    return 5'(column);
  endfunction

  function automatic logic signed [13:0] saturate14(input logic signed [22:0] value);
    if (value > 23'sd8191)
      return 14'sd8191;
    if (value < -23'sd8192)
      return -14'sd8192;
    return value[13:0];
  endfunction

  function automatic logic signed [19:0] saturate20(input logic signed [23:0] value);
    if (value > 24'sd524287)
      return 20'sd524287;
    if (value < -24'sd524288)
      return -20'sd524288;
    return value[19:0];
  endfunction

  // Command pipeline, stage d holds the command issued d cycles ago
  command_t       incoming;
  command_t [8:1] stage;
  logic [8:1]     stage_valid;

  assign incoming.update = cmd_update;
  assign incoming.row = cmd_row;
  assign incoming.slot = cmd_slot;
  assign incoming.position = cmd_position;
  assign incoming.first = cmd_first;
  assign incoming.last = cmd_last;
  assign incoming.lookahead = cmd_lookahead;
  assign incoming.first_step = cmd_first_step;

  always_ff @(posedge clk) begin
    stage <= {stage[7:1], incoming};
    if (rst)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[7:1], cmd_valid};
  end

  // SRAM requests
  logic       dot_read;
  logic       update_read;
  command_t   read_command;
  logic       write_back;
  logic [5:0] read_addr;
  logic [5:0] write_addr;
  logic [27:0] update_value;

  assign dot_read = stage_valid[1] && !stage[1].update;
  assign update_read = stage_valid[4] && stage[4].update;
  assign read_command = dot_read ? stage[1] : stage[4];
  assign read_addr = word_address(read_command.slot, read_command.row);
  assign write_back = stage_valid[7] && stage[7].update;
  assign write_addr = word_address(stage[7].slot, stage[7].row);

  logic        bank_read [2];
  logic        bank_write [2];
  logic [5:0]  bank_addr [2];
  logic [27:0] bank_data [2];
  logic [27:0] bank_out [2];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b] <= (dot_read || update_read) && read_command.row[0] == b[0];
      bank_write[b] <= load_write || (write_back && stage[7].row[0] == b[0]);
      if (load_write)
        bank_addr[b] <= load_addr;
      else if (write_back && stage[7].row[0] == b[0])
        bank_addr[b] <= write_addr;
      else
        bank_addr[b] <= read_addr;
    end
    bank_data[0] <= load_write ? load_data0 : update_value;
    bank_data[1] <= load_write ? load_data1 : update_value;
    if (rst) begin
      for (int b = 0; b < 2; b++) begin
        bank_read[b] <= 1'b0;
        bank_write[b] <= 1'b0;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sram_64x28 u_sram (
      .clk      (clk),
      .read_in  (bank_read[b]),
      .write_in (bank_write[b]),
      .addr_in  (bank_addr[b]),
      .wd_in    (bank_data[b]),
      .rd_out   (bank_out[b])
    );
  end

  // Read data register
  // Regularization rows are not loaded. In the first step they still hold
  // sigma on the diagonal and zeros, so they are supplied here instead.
  command_t    data_command;
  logic        data_synthetic;
  logic        data_diagonal;
  logic [27:0] element;

  assign data_command = (stage_valid[3] && !stage[3].update) ? stage[3] : stage[6];
  assign data_synthetic = data_command.first_step && data_command.row[4];
  assign data_diagonal = data_command.row == 5'd16 + slot_column(data_command.slot);

  always_ff @(posedge clk) begin
    if (data_synthetic)
      element <= data_diagonal ? {15'd0, sigma} : 28'd0;
    else
      element <= data_command.row[0] ? bank_out[1] : bank_out[0];
  end

  logic signed [13:0] element_real;
  logic signed [13:0] element_imag;

  assign element_real = element[13:0];
  assign element_imag = element[27:14];

  // Broadcast register
  logic [31:0] u;

  always_ff @(posedge clk) begin
    u <= bc_u;
  end

  // Held w of every column of the pass
  logic signed [19:0] w_real [POSITIONS];
  logic signed [19:0] w_imag [POSITIONS];

  // Pre-adds
  // The dot pass multiplies u by conj(a) and the update pass u by w, so both
  // share x * u with x = conj(a) or w. The dot pass takes its imaginary part
  // negated, which the accumulator undoes.
  logic signed [19:0] x_real_next;
  logic signed [19:0] x_imag_next;
  logic signed [19:0] w_real_now;
  logic signed [19:0] w_imag_now;
  logic signed [15:0] u_real_now;
  logic signed [15:0] u_imag_now;

  logic signed [19:0] x_real;
  logic signed [19:0] x_imag;
  logic signed [20:0] x_sum;
  logic signed [15:0] u_real;
  logic signed [16:0] u_diff;
  logic signed [16:0] u_sum;

  assign w_real_now = w_real[stage[4].position[POSITION_BITS-1:0]];
  assign w_imag_now = w_imag[stage[4].position[POSITION_BITS-1:0]];
  assign x_real_next = stage[4].update ? w_real_now : 20'(element_real);
  assign x_imag_next = stage[4].update ? w_imag_now : -20'(element_imag);
  assign u_real_now = u[15:0];
  assign u_imag_now = u[31:16];

  always_ff @(posedge clk) begin
    x_real <= x_real_next;
    x_imag <= x_imag_next;
    x_sum <= 21'(x_real_next) + 21'(x_imag_next);
    u_real <= u_real_now;
    u_diff <= 17'(u_imag_now) - 17'(u_real_now);
    u_sum <= 17'(u_real_now) + 17'(u_imag_now);
  end

  // Multiplier stage one: Booth rows reduced to carry-save form
  // Each product is kept as a sum and a carry row, so no carry-propagate
  // adder sits in this stage. Sums are taken modulo 2^37, which holds every
  // exact product.
  function automatic logic [73:0] compress(input logic [36:0] a, input logic [36:0] b, input logic [36:0] c);
    logic [36:0] sum;
    logic [36:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Radix-4 Booth product of a 21-bit x and an 18-bit y, as two rows
  function automatic logic [73:0] booth_product(input logic signed [20:0] x, input logic signed [17:0] y);
    logic [36:0] row [10];
    logic [36:0] level1 [7];
    logic [36:0] level2 [5];
    logic [36:0] level3 [4];
    logic [36:0] level4 [3];
    logic [18:0] y_extended;
    logic [36:0] extra;
    y_extended = {y, 1'b0};
    extra = 37'd0;
    for (int j = 0; j < 9; j++) begin
      logic        negative;
      logic        one;
      logic        two;
      logic [21:0] magnitude;
      logic [21:0] selected;
      negative = y_extended[2 * j + 2];
      one = y_extended[2 * j + 1] ^ y_extended[2 * j];
      two = (y_extended[2 * j + 2] & !y_extended[2 * j + 1] & !y_extended[2 * j])
            | (!y_extended[2 * j + 2] & y_extended[2 * j + 1] & y_extended[2 * j]);
      if (one)
        magnitude = 22'(x);
      else if (two)
        magnitude = {x, 1'b0};
      else
        magnitude = 22'd0;
      selected = negative ? ~magnitude : magnitude;
      // Sign bit inverted, so the row needs no sign extension
      row[j] = 37'({!selected[21], selected[20:0]}) << (2 * j);
      extra = extra | (37'(negative) << (2 * j));
    end
    // Negation carries, less the sum of 2^(21 + 2j) that the inverted sign bits added
    row[9] = extra - (37'h15555 << 21);
    {level1[1], level1[0]} = compress(row[0], row[1], row[2]);
    {level1[3], level1[2]} = compress(row[3], row[4], row[5]);
    {level1[5], level1[4]} = compress(row[6], row[7], row[8]);
    level1[6] = row[9];
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    level3[3] = level2[4];
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    return compress(level4[0], level4[1], level4[2]);
  endfunction

  logic [36:0] m1_sum;
  logic [36:0] m1_carry;
  logic [36:0] m2_sum;
  logic [36:0] m2_carry;
  logic [36:0] m3_sum;
  logic [36:0] m3_carry;

  always_ff @(posedge clk) begin
    {m1_carry, m1_sum} <= booth_product(x_sum, 18'(u_real));
    {m2_carry, m2_sum} <= booth_product(21'(x_real), 18'(u_diff));
    {m3_carry, m3_sum} <= booth_product(21'(x_imag), 18'(u_sum));
  end

  // Multiplier stage two: real = m1 - m3 and imag = m1 + m2
  // The update pass adds the rounding half of rshr(P, 16) here.
  logic [36:0] rounding;
  logic [36:0] real_sum;
  logic [36:0] real_carry;
  logic [36:0] imag_sum;
  logic [36:0] imag_carry;
  logic signed [36:0] product_real;
  logic signed [36:0] product_imag;

  assign rounding = stage[6].update ? 37'd32768 : 37'd0;

  always_comb begin
    logic [36:0] real_row [4];
    logic [36:0] imag_row [4];
    {real_row[1], real_row[0]} = compress(m1_sum, m1_carry, ~m3_sum);
    {real_row[3], real_row[2]} = compress(real_row[0], real_row[1], ~m3_carry);
    {real_carry, real_sum} = compress(real_row[2], real_row[3], rounding + 37'd2);
    {imag_row[1], imag_row[0]} = compress(m1_sum, m1_carry, m2_sum);
    {imag_row[3], imag_row[2]} = compress(imag_row[0], imag_row[1], m2_carry);
    {imag_carry, imag_sum} = compress(imag_row[2], imag_row[3], rounding);
  end

  always_ff @(posedge clk) begin
    product_real <= real_sum + real_carry;
    product_imag <= imag_sum + imag_carry;
  end

  // Dot accumulation
  // The imaginary sum is kept as the sum of product_imag, the negated dot
  // product. Each sum starts from the rounding of rshr(W, 12): +2048 for
  // the real part, and -2049 for the imaginary part so that its one's
  // complement is 2048 - sum. w then needs no adder.
  logic signed [35:0] dot_real;
  logic signed [35:0] dot_imag;

  always_ff @(posedge clk) begin
    if (stage_valid[7] && !stage[7].update) begin
      dot_real <= (stage[7].first ? 36'sd2048 : dot_real) + 36'(product_real);
      dot_imag <= (stage[7].first ? -36'sd2049 : dot_imag) + 36'(product_imag);
    end
  end

  // Update subtraction
  logic signed [22:0] new_real;
  logic signed [22:0] new_imag;
  logic signed [13:0] clamped_real;
  logic signed [13:0] clamped_imag;

  assign new_real = 23'(element_real) - 23'($signed(product_real[36:16]));
  assign new_imag = 23'(element_imag) - 23'($signed(product_imag[36:16]));
  assign clamped_real = saturate14(new_real);
  assign clamped_imag = saturate14(new_imag);
  assign update_value = {clamped_imag, clamped_real};

  always_ff @(posedge clk) begin
    look_first <= stage[7].first;
    look_last <= stage[7].last;
    look_row <= stage[7].row;
    if (rst) begin
      look_valid <= 1'b0;
      saturations <= 2'd0;
    end else begin
      look_valid <= write_back && stage[7].lookahead;
      if (write_back)
        saturations <= 2'(clamped_real != new_real) + 2'(clamped_imag != new_imag);
      else
        saturations <= 2'd0;
    end
  end

  // Both bank data registers hold the new element during an update
  assign look_elem = bank_data[0];

  // w at the end of each column's dot pass
  logic signed [35:0] dot_imag_negated;

  assign dot_imag_negated = ~dot_imag;

  always_ff @(posedge clk) begin
    if (stage_valid[8] && !stage[8].update && stage[8].last) begin
      w_real[stage[8].position[POSITION_BITS-1:0]] <= saturate20(dot_real[35:12]);
      w_imag[stage[8].position[POSITION_BITS-1:0]] <= saturate20(dot_imag_negated[35:12]);
    end
  end

  // Reflector latency check
  // Counts from the cycle the next reflector became due (its last norm term,
  // or the end of the lane's previous pass if that is later) to the cycle
  // this lane registers u_k. Used by the assertion only.
  logic       pivot_capture;
  logic       reflector_waiting;
  logic [4:0] reflector_count;

  assign pivot_capture = stage_valid[3] && !stage[3].update && stage[3].first && stage[3].position == 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reflector_waiting <= 1'b0;
      reflector_count <= 5'd0;
    end else if (pivot_capture) begin
      reflector_waiting <= 1'b0;
    end else if (reflector_due) begin
      reflector_waiting <= 1'b1;
      reflector_count <= 5'd0;
    end else if (reflector_waiting && reflector_count != 5'd31) begin
      reflector_count <= reflector_count + 5'd1;
    end
  end

  reflector_bound : assert property (@(posedge clk) disable iff (rst) !(reflector_waiting && reflector_count >= 5'd22));

  logic broadcast_expected;

  assign broadcast_expected = stage_valid[3];

  broadcast_aligned : assert property (@(posedge clk) disable iff (rst) !(broadcast_expected && !bc_valid));

endmodule
