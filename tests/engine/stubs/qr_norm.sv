// Behavioural stand-in for qr_norm, used by the partition bench until the RTL exists
module qr_norm #(
  parameter int BC_LATENCY = 3,
  parameter int REFLECTOR_LATENCY = 15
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

  longint table_y [256];
  longint table_c [256];

  initial begin
    string path;
    int    handle;
    int    first;
    int    second;
    if (!$value$plusargs("tables=%s", path))
      path = ".";
    handle = $fopen({path, "/rsqrt_table.hex"}, "r");
    for (int i = 64; i < 256; i++) begin
      void'($fscanf(handle, "%x %x", first, second));
      table_y[i] = first;
      table_c[i] = second;
    end
    $fclose(handle);
  end

  function automatic longint rshr(input longint value, input int shift);
    if (shift == 0)
      return value;
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat16(input longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic int clz32(input longint value);
    for (int b = 31; b >= 0; b--)
      if (value[b])
        return 31 - b;
    return 32;
  endfunction

  task automatic rsq(input longint value, output longint y1, output int t);
    longint mantissa;
    longint index;
    longint m;
    t = clz32(value) / 2;
    mantissa = (value << (2 * t)) & 64'hffff_ffff;
    index = mantissa >> 24;
    m = mantissa >> 14;
    y1 = rshr(3 * table_y[index] * (64'sd1 <<< 17) - m * table_c[index], 18);
  endtask

  longint elem_real [24];
  longint elem_imag [24];
  int     pivot;
  longint u_real [2][24];
  longint u_imag [2][24];
  int     fill;
  int     countdown;
  logic   ready [2];
  logic   broadcast;
  longint pending_norm;
  logic   [31:0] pipe_u [BC_LATENCY];
  logic   pipe_valid [BC_LATENCY];

  task automatic form(input int buffer);
    longint norm;
    longint power;
    longint y_norm;
    int     t_norm;
    longint y_pivot;
    int     t_pivot;
    longint pivot_root;
    longint phase_real;
    longint phase_imag;
    longint rho;
    longint s_value;
    longint y_s;
    int     t_s;
    longint q;
    longint scale;
    norm = 0;
    for (int i = pivot; i < 24; i++)
      norm += elem_real[i] * elem_real[i] + elem_imag[i] * elem_imag[i];
    pending_norm = norm;
    for (int i = 0; i < 24; i++) begin
      u_real[buffer][i] = 0;
      u_imag[buffer][i] = 0;
    end
    if (norm != 0) begin
      power = elem_real[pivot] * elem_real[pivot] + elem_imag[pivot] * elem_imag[pivot];
      rsq(norm, y_norm, t_norm);
      if (power > 0) begin
        rsq(power, y_pivot, t_pivot);
        pivot_root = rshr(((power << (2 * t_pivot)) >> 14) * y_pivot, 18);
        phase_real = rshr(elem_real[pivot] * y_pivot, 16 - t_pivot);
        phase_imag = rshr(elem_imag[pivot] * y_pivot, 16 - t_pivot);
        rho = rshr(pivot_root * y_norm, 14 + t_pivot - t_norm);
        if (rho > (64'sd1 <<< 18))
          rho = 64'sd1 <<< 18;
      end else begin
        phase_real = 65536;
        phase_imag = 0;
        rho = 0;
      end
      s_value = (64'sd1 <<< 18) + rho;
      rsq(s_value << 12, y_s, t_s);
      q = rshr(s_value * y_s, 17);
      scale = rshr(y_s * y_norm, 17);
      u_real[buffer][pivot] = sat16(rshr(phase_real * q, 20));
      u_imag[buffer][pivot] = sat16(rshr(phase_imag * q, 20));
      for (int i = pivot + 1; i < 24; i++) begin
        u_real[buffer][i] = sat16(rshr(elem_real[i] * scale, 18 - t_norm));
        u_imag[buffer][i] = sat16(rshr(elem_imag[i] * scale, 18 - t_norm));
      end
    end
  endtask

  assign ref_ready = ready[fill];

  always_ff @(posedge clk) begin
    int selected;
    n2_valid <= 1'b0;
    if (rst) begin
      fill <= 0;
      broadcast <= 1'b0;
      ready[0] <= 1'b0;
      ready[1] <= 1'b0;
      countdown <= 0;
      for (int s = 0; s < BC_LATENCY; s++)
        pipe_valid[s] <= 1'b0;
    end else begin
      if (nin_valid0) begin
        if (nin_first) begin
          for (int i = 0; i < 24; i++) begin
            elem_real[i] = 0;
            elem_imag[i] = 0;
          end
          pivot = int'(nin_row);
        end
        elem_real[nin_row] = longint'($signed(nin_elem0[13:0]));
        elem_imag[nin_row] = longint'($signed(nin_elem0[27:14]));
        if (nin_valid1) begin
          elem_real[nin_row + 1] = longint'($signed(nin_elem1[13:0]));
          elem_imag[nin_row + 1] = longint'($signed(nin_elem1[27:14]));
        end
        if (nin_last) begin
          form(fill);
          countdown <= REFLECTOR_LATENCY - 1;
        end
      end
      // n2 leaves early, well ahead of the reflector
      if (countdown == REFLECTOR_LATENCY - 2) begin
        n2_valid <= 1'b1;
        n2 <= 32'(pending_norm);
      end
      if (countdown == 1)
        ready[fill] <= 1'b1;
      if (countdown != 0)
        countdown <= countdown - 1;
      selected = ref_take ? fill : 1 - fill;
      if (ref_take) begin
        fill <= 1 - fill;
        ready[fill] <= 1'b0;
      end
      pipe_valid[0] <= bc_req;
      pipe_u[0] <= {16'(u_imag[selected][bc_row]), 16'(u_real[selected][bc_row])};
      for (int s = 1; s < BC_LATENCY; s++) begin
        pipe_valid[s] <= pipe_valid[s - 1];
        pipe_u[s] <= pipe_u[s - 1];
      end
    end
  end

  assign bc_valid = pipe_valid[BC_LATENCY - 1];
  assign bc_u = pipe_u[BC_LATENCY - 1];

endmodule
