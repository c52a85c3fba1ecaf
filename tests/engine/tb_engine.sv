// Partition bench: groups on the group bus, results checked against the model
module tb_engine;

  parameter int LANES = 4;

  logic         clk_core;
  logic         rst_core_n;
  logic         grp_valid;
  logic         grp_first;
  logic         grp_last;
  logic [127:0] grp_data;
  logic         grp_credit;
  logic         rate_valid;
  logic         rate_ready;
  logic [51:0]  rate_data;
  logic [2:0]   cfg_id;
  logic [3:0]   stat_sat;
  logic         stat_floor;
  logic         scan_en;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;

  qr_engine #(
    .LANES (LANES)
  ) dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .grp_valid  (grp_valid),
    .grp_first  (grp_first),
    .grp_last   (grp_last),
    .grp_data   (grp_data),
    .grp_credit (grp_credit),
    .rate_valid (rate_valid),
    .rate_ready (rate_ready),
    .rate_data  (rate_data),
    .cfg_id     (cfg_id),
    .stat_sat   (stat_sat),
    .stat_floor (stat_floor),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  initial clk_core = 1'b0;
  always #1 clk_core = ~clk_core;

  // Vectors
  localparam int MAX_GROUPS = 512;

  logic [127:0] header_of [MAX_GROUPS];
  logic [51:0]  expect_of [MAX_GROUPS];
  int           layers_of [MAX_GROUPS];
  int           saturations_of [MAX_GROUPS];
  int           floor_of [MAX_GROUPS];
  logic [127:0] beats_of [MAX_GROUPS][32];
  logic [31:0]  norms_of [MAX_GROUPS][8];
  int           group_count;

  initial begin
    string path;
    int    handle;
    int    beats;
    logic [127:0] beat;
    logic [31:0]  norm;
    if (!$value$plusargs("vectors=%s", path))
      path = ".";
    handle = $fopen({path, "/groups.txt"}, "r");
    if (handle == 0) begin
      $display("FAIL cannot open %s/groups.txt", path);
      $finish;
    end
    void'($fscanf(handle, "%d", group_count));
    for (int g = 0; g < group_count; g++) begin
      void'($fscanf(handle, "%x %x %x %x %d %d", header_of[g], expect_of[g], layers_of[g], saturations_of[g],
                    floor_of[g], beats));
      for (int b = 0; b < beats; b++) begin
        void'($fscanf(handle, "%x", beat));
        beats_of[g][b] = beat;
      end
      for (int k = 0; k < layers_of[g]; k++) begin
        void'($fscanf(handle, "%x", norm));
        norms_of[g][k] = norm;
      end
    end
    $fclose(handle);
  end

  // Bench state
  int      cycle;
  int      credits;
  int      sent;
  int      checked;
  int      errors;
  int      header_cycle;
  int      group_saturations;
  int      group_floors;
  int      norm_index;
  int      figure_cycles;
  int      longest_eight;
  int      shortest_eight;
  bit      ready_random;
  bit      bus_noise;
  int      resets;

  always @(posedge clk_core) cycle <= cycle + 1;

  // Result checks
  always @(posedge clk_core) begin
    if (rst_core_n && !dut.rst) begin
      group_saturations <= group_saturations + int'(stat_sat);
      group_floors <= group_floors + int'(stat_floor);
      if (dut.u_norm.n2_valid) begin
        if (dut.u_norm.n2 !== norms_of[checked][norm_index]) begin
          $display("ERROR group %0d step %0d n2 %h expected %h", checked, norm_index, dut.u_norm.n2,
                   norms_of[checked][norm_index]);
          errors <= errors + 1;
        end
        norm_index <= norm_index + 1;
      end
      if (grp_credit)
        credits <= credits + 1;
      if (rate_valid) begin
        int latency;
        latency = cycle - header_cycle;
        if (rate_data !== (expect_of[checked] | (52'(cfg_id) << 49))) begin
          $display("ERROR group %0d K=%0d rate_data %h expected %h", checked, layers_of[checked], rate_data,
                   expect_of[checked]);
          errors <= errors + 1;
        end
        if (group_saturations + int'(stat_sat) != saturations_of[checked]) begin
          $display("ERROR group %0d saturations %0d expected %0d", checked, group_saturations + int'(stat_sat),
                   saturations_of[checked]);
          errors <= errors + 1;
        end
        if (group_floors + int'(stat_floor) != floor_of[checked]) begin
          $display("ERROR group %0d floor %0d expected %0d", checked, group_floors + int'(stat_floor),
                   floor_of[checked]);
          errors <= errors + 1;
        end
        if (layers_of[checked] == 8) begin
          if (latency > longest_eight)
            longest_eight <= latency;
          if (latency < shortest_eight)
            shortest_eight <= latency;
        end
        if (checked == group_count - 1)
          figure_cycles <= latency;
        group_saturations <= 0;
        group_floors <= 0;
        norm_index <= 0;
        checked <= checked + 1;
      end
    end
  end

  // Step schedule of the figure group, with +trace
  bit trace;
  int trace_group;
  initial begin
    trace = $test$plusargs("trace");
    if (!$value$plusargs("trace_group=%d", trace_group))
      trace_group = -1;
  end

  always @(posedge clk_core) begin
    if (trace && checked == ((trace_group < 0) ? group_count - 1 : trace_group) && header_cycle > 0) begin
      if (dut.u_seq.ref_take)
        $display("TRACE %0d ref_take", cycle - header_cycle);
      if (dut.u_seq.bc_req)
        $display("TRACE %0d bc %0d %0d %0d", cycle - header_cycle, dut.u_seq.cmd_update, dut.u_seq.cmd_position,
                 dut.u_seq.cmd_row);
      if (dut.nin_valid0 && dut.nin_last)
        $display("TRACE %0d nin_last", cycle - header_cycle);
      if (dut.ref_ready)
        $display("TRACE %0d ref_ready", cycle - header_cycle);
      if (dut.u_seq.load_done)
        $display("TRACE %0d load_done", cycle - header_cycle);
      if (dut.n2_valid)
        $display("TRACE %0d n2", cycle - header_cycle);
      if (dut.result_valid)
        $display("TRACE %0d result", cycle - header_cycle);
    end
  end

  // Back-pressure: the collector holds rate_ready low at random, never for the figure group
  always @(posedge clk_core) begin
    if (ready_random && sent < group_count)
      rate_ready <= ($urandom_range(0, 3) != 0);
    else
      rate_ready <= 1'b1;
  end

  // Reset at the specification's minimum length. Once it has passed the pin
  // register and the reset register, nothing may leave the partition.
  task automatic core_reset();
    rst_core_n <= 1'b0;
    for (int i = 0; i < 32; i++) begin
      @(posedge clk_core);
      if (i >= 3 && (rate_valid || grp_credit)) begin
        $display("ERROR output pulse during reset at cycle %0d", cycle);
        errors++;
      end
    end
    rst_core_n <= 1'b1;
    @(posedge clk_core);
    group_saturations = 0;
    group_floors = 0;
    norm_index = 0;
    credits = 1;
  endtask

  task automatic idle_bus();
    grp_valid <= 1'b0;
    if (bus_noise) begin
      grp_first <= 1'($urandom);
      grp_last <= 1'($urandom);
      grp_data <= {$urandom, $urandom, $urandom, $urandom};
    end
  endtask

  task automatic send_group(input int g, input int stop_after);
    int beats;
    int start;
    start = cycle;
    beats = 4 * layers_of[g];
    grp_valid <= 1'b1;
    grp_first <= 1'b1;
    grp_last <= 1'b0;
    grp_data <= header_of[g];
    @(posedge clk_core);
    header_cycle = cycle;
    for (int b = 0; b < beats; b++) begin
      int spacing;
      spacing = ($urandom_range(0, 7) == 0 && g != group_count - 1) ? $urandom_range(2, 5) : 2;
      for (int i = 1; i < spacing; i++) begin
        idle_bus();
        @(posedge clk_core);
      end
      if (cycle - start > stop_after)
        break;
      grp_valid <= 1'b1;
      grp_first <= 1'b0;
      grp_last <= (b == beats - 1);
      grp_data <= beats_of[g][b];
      @(posedge clk_core);
    end
    idle_bus();
  endtask

  initial begin
    int timeout;
    cycle = 0;
    credits = 1;
    sent = 0;
    checked = 0;
    errors = 0;
    resets = 0;
    group_saturations = 0;
    group_floors = 0;
    norm_index = 0;
    longest_eight = 0;
    shortest_eight = 1 << 30;
    figure_cycles = 0;
    ready_random = 1'b1;
    bus_noise = 1'b1;
    cfg_id = 3'd5;
    scan_en = 1'b0;
    scan_in = 2'b00;
    grp_valid = 1'b0;
    grp_first = 1'b0;
    grp_last = 1'b0;
    grp_data = '0;
    rate_ready = 1'b1;
    rst_core_n = 1'b0;
    repeat (32) @(posedge clk_core);
    rst_core_n <= 1'b1;
    repeat (3) @(posedge clk_core);

    for (int g = 0; g < group_count; g++) begin
      timeout = 0;
      while (credits == 0 || checked != g) begin
        @(posedge clk_core);
        timeout++;
        if (timeout > 20000) begin
          $display("FAIL timeout waiting for group %0d", g);
          $finish;
        end
      end
      // The figure group goes alone with the collector always ready
      if (g == group_count - 1)
        ready_random = 1'b0;
      credits = credits - 1;
      repeat ($urandom_range(0, 3)) @(posedge clk_core);
      // Two groups are cut by a core reset, in the load and in the passes, then sent again
      if (g == group_count / 3 || g == 2 * group_count / 3) begin
        int stop_after;
        int wait_after;
        stop_after = (g == group_count / 3) ? $urandom_range(4, 40) : 1000;
        wait_after = (g == group_count / 3) ? $urandom_range(0, 20) : $urandom_range(20, 500);
        send_group(g, stop_after);
        for (int i = 0; i < wait_after && checked == g; i++)
          @(posedge clk_core);
        core_reset();
        resets++;
        credits = credits - 1;
      end
      // A group that finished before its reset is not sent again
      if (checked == g)
        send_group(g, 1 << 30);
      else
        credits = credits + 1;
      sent = sent + 1;
    end

    timeout = 0;
    while (checked != group_count) begin
      @(posedge clk_core);
      timeout++;
      if (timeout > 20000) begin
        $display("FAIL timeout waiting for the last result");
        $finish;
      end
    end
    repeat (20) @(posedge clk_core);
    if (credits != 1) begin
      $display("ERROR credits %0d after the last group, expected 1", credits);
      errors++;
    end

    $display("LANES %0d groups %0d checked %0d resets %0d errors %0d", LANES, group_count, checked, resets, errors);
    $display("eight-layer header to rate_valid: figure group %0d cycles, range %0d to %0d", figure_cycles,
             shortest_eight, longest_eight);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
