// Behavioural stand-in for qr_rate, used by the partition bench until the RTL exists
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

  longint table_l [129];

  initial begin
    string path;
    int    handle;
    int    value;
    if (!$value$plusargs("tables=%s", path))
      path = ".";
    handle = $fopen({path, "/log2_table.hex"}, "r");
    for (int i = 0; i < 129; i++) begin
      void'($fscanf(handle, "%x", value));
      table_l[i] = value;
    end
    $fclose(handle);
  end

  function automatic longint rshr(input longint value, input int shift);
    if (shift == 0)
      return value;
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint log2_fixed(input longint value);
    int     exponent;
    longint fraction;
    longint index;
    longint delta;
    exponent = 0;
    for (int b = 0; b < 32; b++)
      if (value[b])
        exponent = b;
    fraction = (value << (31 - exponent)) & 64'h7fff_ffff;
    index = fraction >> 24;
    delta = (fraction >> 14) & 1023;
    return (longint'(exponent) << 16) + table_l[index] + rshr((table_l[index + 1] - table_l[index]) * delta, 10);
  endfunction

  longint level;
  longint total;
  int     seen;
  int     layers;
  logic   [28:0] fields;
  int     countdown;

  always_ff @(posedge clk) begin
    longint noise;
    longint term;
    res_valid <= 1'b0;
    if (rst) begin
      countdown <= 0;
      seen <= 0;
    end else begin
      if (grp_start) begin
        noise = longint'(hdr_x);
        if (noise < (64'sd1 <<< (2 * (hdr_shift + 2))))
          noise = 64'sd1 <<< (2 * (hdr_shift + 2));
        level = log2_fixed(noise) - 2 * (hdr_shift + 2) * 65536;
        total = 0;
        seen = 0;
        layers = int'(hdr_k);
        fields = {hdr_pad, hdr_gid, hdr_slot, hdr_k};
      end
      if (n2_valid) begin
        if (n2 != 0) begin
          term = log2_fixed(longint'(n2)) - level;
          if (term > 0)
            total = total + term;
        end
        seen = seen + 1;
        if (seen == layers)
          countdown <= 4;
      end
      if (countdown == 1) begin
        res_valid <= 1'b1;
        res_data <= {fields, 20'(rshr(total, 5))};
      end
      if (countdown != 0)
        countdown <= countdown - 1;
    end
  end

endmodule
