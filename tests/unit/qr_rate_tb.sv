// Unit testbench of qr_rate against the model's group rates.
module qr_rate_tb;

  localparam int GROUPS = 3000;

  logic        clk;
  logic        rst;
  logic        grp_start;
  logic [31:0] hdr_x;
  logic [1:0]  hdr_shift;
  logic [15:0] hdr_gid;
  logic [7:0]  hdr_slot;
  logic [3:0]  hdr_k;
  logic        hdr_pad;
  logic        n2_valid;
  logic [31:0] n2;
  logic        res_valid;
  logic [48:0] res_data;

  qr_rate dut (.*);

  logic [383:0] vectors [GROUPS];
  int           errors;
  int           results;
  int           checked;
  logic [48:0]  expected;
  int           seed;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Result monitor
  always @(posedge clk) begin
    if (!rst && res_valid) begin
      results++;
      if (res_data !== expected) begin
        errors++;
        if (errors < 10)
          $display("MISMATCH group %0d: got %013x expected %013x", checked, res_data, expected);
      end
    end
  end

  initial begin
    $readmemh("rate_vectors.hex", vectors);
    seed = 1;
    errors = 0;
    results = 0;
    rst = 1'b1;
    grp_start = 1'b0;
    n2_valid = 1'b0;
    hdr_x = '0;
    hdr_shift = '0;
    hdr_gid = '0;
    hdr_slot = '0;
    hdr_k = '0;
    hdr_pad = 1'b0;
    n2 = '0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    for (checked = 0; checked < GROUPS; checked++) begin
      logic [383:0] word;
      word = vectors[checked];
      expected = word[368:320];
      grp_start <= 1'b1;
      hdr_x <= word[31:0];
      hdr_shift <= word[33:32];
      hdr_gid <= word[49:34];
      hdr_slot <= word[57:50];
      hdr_k <= word[61:58];
      hdr_pad <= word[62];
      @(posedge clk);
      grp_start <= 1'b0;
      hdr_x <= 32'hdead_beef;
      for (int layer = 0; layer < int'(word[61:58]); layer++) begin
        // Terms come back to back or with gaps
        if (($unsigned($random(seed)) & 3) != 0 || layer == 0) begin
          repeat ($unsigned($random(seed)) % 4) @(posedge clk);
        end
        n2_valid <= 1'b1;
        n2 <= word[64 + 32 * layer +: 32];
        @(posedge clk);
        n2_valid <= 1'b0;
        n2 <= 32'h5555_aaaa;
      end
      while (results != checked + 1)
        @(posedge clk);
    end
    repeat (10) @(posedge clk);
    if (results != GROUPS)
      errors++;
    $display("qr_rate: %0d groups, %0d results, %0d mismatches", GROUPS, results, errors);
    if (errors == 0)
      $display("PASS qr_rate");
    else
      $display("FAIL qr_rate");
    $finish;
  end

endmodule
