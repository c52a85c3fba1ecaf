// Unit testbench of qr_norm against the model's reflectors. Columns stream in
// while the previous reflector is broadcast, and every broadcast row, every N
// and the latency from the last element to ref_ready are checked.
module qr_norm_tb;

  localparam int MAX_COLUMNS = 4000;

  logic        clk;
  logic        rst;
  logic        nin_valid0;
  logic        nin_valid1;
  logic [27:0] nin_elem0;
  logic [27:0] nin_elem1;
  logic        nin_first;
  logic        nin_last;
  logic [4:0]  nin_row;
  logic        ref_ready;
  logic        ref_take;
  logic        bc_req;
  logic [4:0]  bc_row;
  logic        bc_valid;
  logic [31:0] bc_u;
  logic        n2_valid;
  logic [31:0] n2;

  qr_norm dut (.*);

  int          columns;
  int          pivot_row [MAX_COLUMNS];
  int          last_row [MAX_COLUMNS];
  longint      norm [MAX_COLUMNS];
  logic [27:0] element [MAX_COLUMNS][24];
  logic [31:0] expected_u [MAX_COLUMNS][24];

  longint      now;
  longint      last_cycle [MAX_COLUMNS];
  longint      take_cycle [MAX_COLUMNS];
  int          takes;
  int          errors;
  int          checked_u;
  int          checked_n2;
  int          latency_min;
  int          latency_max;
  int          seed;

  logic [31:0] queue_u [$];
  longint      queue_cycle [$];
  int          queue_column [$];
  int          queue_row [$];

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk)
    now <= now + 1;

  // Vectors
  initial begin
    int file;
    int count;
    int real_part;
    int imag_part;
    int u_real;
    int u_imag;
    longint value;
    file = $fopen("norm_vectors.txt", "r");
    count = $fscanf(file, "%d", columns);
    for (int c = 0; c < columns; c++) begin
      count = $fscanf(file, "%d %d %d", pivot_row[c], last_row[c], value);
      norm[c] = value;
      for (int r = 0; r < 24; r++) begin
        element[c][r] = '0;
        expected_u[c][r] = '0;
      end
      for (int r = pivot_row[c]; r <= last_row[c]; r++) begin
        count = $fscanf(file, "%d %d %d %d", real_part, imag_part, u_real, u_imag);
        element[c][r] = {imag_part[13:0], real_part[13:0]};
        expected_u[c][r] = {u_imag[15:0], u_real[15:0]};
      end
    end
    $fclose(file);
  end

  // Column stream, one or two elements a cycle with gaps
  initial begin
    seed = 3;
    rst = 1'b1;
    nin_valid0 = 1'b0;
    nin_valid1 = 1'b0;
    nin_first = 1'b0;
    nin_last = 1'b0;
    nin_row = '0;
    nin_elem0 = '0;
    nin_elem1 = '0;
    now = 0;
    repeat (5) @(negedge clk);
    rst = 1'b0;
    for (int c = 0; c < columns; c++) begin
      int row;
      if (c > 0) begin
        while (takes < c || now <= take_cycle[c - 1])
          @(negedge clk);
        repeat ($unsigned($random(seed)) % 3) @(negedge clk);
      end
      row = pivot_row[c];
      while (row <= last_row[c]) begin
        if (row != pivot_row[c] && ($unsigned($random(seed)) % 8) == 0) begin
          nin_valid0 = 1'b0;
          nin_valid1 = 1'b0;
          nin_first = 1'b0;
          nin_last = 1'b0;
        end else begin
          nin_valid0 = 1'b1;
          nin_first = row == pivot_row[c];
          nin_row = 5'(row);
          nin_elem0 = element[c][row];
          nin_valid1 = row < last_row[c] && ($unsigned($random(seed)) % 2) == 0;
          nin_elem1 = nin_valid1 ? element[c][row + 1] : 28'hbad_cafe;
          row = row + (nin_valid1 ? 2 : 1);
          nin_last = row > last_row[c];
          if (nin_last)
            last_cycle[c] = now;
        end
        @(negedge clk);
      end
      nin_valid0 = 1'b0;
      nin_valid1 = 1'b0;
      nin_first = 1'b0;
      nin_last = 1'b0;
      nin_elem0 = 28'h5a5_a5a5;
    end
  end

  // Take each reflector and broadcast it twice, in order and shuffled
  initial begin
    ref_take = 1'b0;
    bc_req = 1'b0;
    bc_row = '0;
    takes = 0;
    errors = 0;
    latency_min = 1000;
    latency_max = 0;
    @(negedge clk);
    while (rst)
      @(negedge clk);
    for (int c = 0; c < columns; c++) begin
      int rows [$];
      while (!ref_ready)
        @(negedge clk);
      repeat ($unsigned($random(seed)) % 3) @(negedge clk);
      ref_take = 1'b1;
      take_cycle[c] = now;
      takes = c + 1;
      rows = {};
      for (int r = pivot_row[c]; r < 24; r++)
        rows.push_back(r);
      for (int pass = 0; pass < 2; pass++) begin
        if (pass == 1) begin
          for (int i = rows.size() - 1; i > 0; i--) begin
            int j;
            int swap;
            j = $unsigned($random(seed)) % (i + 1);
            swap = rows[i];
            rows[i] = rows[j];
            rows[j] = swap;
          end
        end
        foreach (rows[i]) begin
          if (!ref_take && ($unsigned($random(seed)) % 6) == 0) begin
            bc_req = 1'b0;
            @(negedge clk);
          end
          bc_req = 1'b1;
          bc_row = 5'(rows[i]);
          queue_u.push_back(expected_u[c][rows[i]]);
          queue_cycle.push_back(now);
          queue_column.push_back(c);
          queue_row.push_back(rows[i]);
          @(negedge clk);
          ref_take = 1'b0;
        end
      end
      bc_req = 1'b0;
    end
    repeat (10) @(negedge clk);
    if (queue_u.size() != 0) begin
      errors++;
      $display("ERROR %0d broadcast results missing", queue_u.size());
    end
    if (checked_n2 != columns) begin
      errors++;
      $display("ERROR %0d of %0d norms seen", checked_n2, columns);
    end
    $display("qr_norm: %0d columns, %0d broadcast rows, %0d norms, latency nin_last to ref_ready %0d..%0d cycles, %0d mismatches",
             columns, checked_u, checked_n2, latency_min, latency_max, errors);
    if (errors == 0 && latency_max <= 15)
      $display("PASS qr_norm");
    else
      $display("FAIL qr_norm");
    $finish;
  end

  // Latency from the last element to the rising edge of ref_ready
  logic ready_seen;
  int   readies;

  always @(negedge clk) begin
    if (rst) begin
      ready_seen = 1'b0;
      readies = 0;
    end else begin
      if (ref_ready && !ready_seen) begin
        int latency;
        latency = int'(now - last_cycle[readies]);
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        readies++;
      end
      ready_seen = ref_ready;
    end
  end

  // Watchdog
  always @(negedge clk) begin
    if (now > 200 * longint'(columns) + 1000) begin
      $display("ERROR time-out at cycle %0d: %0d takes, %0d norms, %0d rows", now, takes, checked_n2, checked_u);
      $display("FAIL qr_norm");
      $finish;
    end
  end

  // Broadcast and norm checks
  always @(negedge clk) begin
    if (!rst && bc_valid) begin
      if (queue_u.size() == 0) begin
        errors++;
        $display("ERROR unexpected bc_valid");
      end else begin
        logic [31:0] expected;
        longint      issued;
        int          column;
        int          row;
        expected = queue_u.pop_front();
        issued = queue_cycle.pop_front();
        column = queue_column.pop_front();
        row = queue_row.pop_front();
        checked_u++;
        if (bc_u !== expected || now - issued != 3) begin
          errors++;
          if (errors < 20)
            $display("MISMATCH column %0d (k %0d, last %0d, N %0d) row %0d: got %08x expected %08x after %0d cycles",
                     column, pivot_row[column], last_row[column], norm[column], row, bc_u, expected, now - issued);
        end
      end
    end
    if (!rst && n2_valid) begin
      if (longint'(n2) != norm[checked_n2]) begin
        errors++;
        if (errors < 20)
          $display("MISMATCH norm of column %0d: got %0d expected %0d", checked_n2, n2, norm[checked_n2]);
      end
      checked_n2++;
    end
  end

endmodule
