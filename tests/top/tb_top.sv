// Top-level harness with the partition stand-in: bus latency, credits, slots
// and sorting, malformed groups, registers over the crossing, and resets.
`timescale 1ps/1ps
module tb_top;

  logic         clk_core = 1'b0;
  logic         clk_fab = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fab_n = 1'b0;
  logic         ch_valid = 1'b0;
  logic         ch_ready;
  logic         ch_first = 1'b0;
  logic         ch_last = 1'b0;
  logic [127:0] ch_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic         res_last;
  logic [63:0]  res_data;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         irq;
  logic [18:0]  scan_out;
  logic         hready_override = 1'b0;

  always #471 clk_core = !clk_core;
  always #1000 clk_fab = !clk_fab;

  assign ahb_hready = hready_override | ahb_hreadyout;

  gre_top dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .ch_valid      (ch_valid),
    .ch_ready      (ch_ready),
    .ch_first      (ch_first),
    .ch_last       (ch_last),
    .ch_data       (ch_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_last      (res_last),
    .res_data      (res_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_in       (19'd0),
    .scan_out      (scan_out)
  );

  int errors = 0;
  int core_cycle = 0;
  int fab_cycle = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_fab) fab_cycle <= fab_cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  // Internal rules of the top, checked once the first reset is over
  logic checks_on = 1'b0;

  always @(posedge clk_core) begin
    if (checks_on && !dut.hub_reset) begin
      if (dut.u_ch_rx.port_keep && dut.u_ch_rx.skid_count == 2'd2 && !dut.u_ch_rx.head_pop) fail("receiver skid overflow");
      if ((dut.u_dispatcher.credit_return & dut.u_dispatcher.credit) != 8'd0) fail("credit returned to a free partition");
    end
    if (checks_on && !dut.result_reset) begin
      for (int part = 0; part < 8; part++) begin
        logic push;
        logic pop;
        push = dut.cross_dispatch && dut.cross_partition == part;
        pop = dut.u_collector.grant[part];
        if (dut.part_rate_valid[part] && dut.u_collector.skid_count[part] == 2'd2 && !pop) fail("result skid overflow");
        if (push && dut.u_collector.tag_count[part] == 2'd2 && !pop) fail("bank tag overflow");
        if (pop && dut.u_collector.tag_count[part] == 2'd0) fail("result without a bank tag");
      end
      if (dut.insert_valid && dut.sorter_shift[dut.insert_bank]) fail("insertion into a bank being read");
      if (dut.close_valid && dut.u_res_tx.queue_count == 2'd2) fail("close queue overflow");
    end
  end

  // Channel driver
  int gap_cycles = 0;
  logic sender_done;

  // Inputs change at the falling edge and a transfer is judged from the
  // registered ready seen there, so no input races the rising edge.
  task automatic send_beat(input logic first, input logic last, input logic [127:0] data);
    logic ready_now;
    ch_valid = 1'b1;
    ch_first = first;
    ch_last = last;
    ch_data = data;
    forever begin
      ready_now = ch_ready;
      @(negedge clk_core);
      if (ready_now) break;
    end
    ch_valid = 1'b0;
    repeat (gap_cycles) @(negedge clk_core);
  endtask

  function automatic logic [127:0] header(input int noise, input int gid, input int slot, input int layers, input logic lastg);
    header = '0;
    header[31:0] = noise;
    header[47:32] = gid[15:0];
    header[55:48] = slot[7:0];
    header[59:56] = layers[3:0];
    header[60] = lastg;
  endfunction

  // A group with data beats numbered from one; beats gives the count sent
  task automatic send_group(input int rate, input int gid, input int slot, input int layers, input logic lastg, input int beats);
    @(negedge clk_core);
    send_beat(1'b1, beats == 0, header(rate, gid, slot, layers, lastg));
    for (int beat = 1; beat <= beats; beat++) begin
      send_beat(1'b0, beat == beats, {96'd0, beat[31:0]});
    end
  endtask

  // Result monitor
  logic [63:0] current_list [$];
  typedef logic [63:0] record_list_t [$];
  record_list_t lists [$];

  // Transfers are seen at the rising edge; inputs only change at the falling one
  always @(posedge clk_core) begin
    if (res_valid && res_ready) begin
      current_list.push_back(res_data);
      if (res_last) begin
        lists.push_back(current_list);
        current_list = {};
      end
    end
  end

  // Expected list, sorted by rate down, gid up, arrival
  function automatic record_list_t sorted(input record_list_t records);
    record_list_t result;
    for (int index = 0; index < records.size(); index++) begin
      int place = result.size();
      for (int other = 0; other < result.size(); other++) begin
        if (records[index][19:0] > result[other][19:0] ||
            (records[index][19:0] == result[other][19:0] && records[index][47:32] < result[other][47:32])) begin
          place = other;
          break;
        end
      end
      result.insert(place, records[index]);
    end
    while (result.size() > 16) begin
      void'(result.pop_back());
    end
    return result;
  endfunction

  function automatic logic [63:0] record(input int rate, input int layers, input int slot, input int gid, input logic incomplete);
    record = '0;
    record[19:0] = rate[19:0];
    record[23:20] = layers[3:0];
    record[31:24] = slot[7:0];
    record[47:32] = gid[15:0];
    record[48] = incomplete;
  endfunction

  function automatic logic [63:0] empty_record(input int slot, input logic incomplete);
    empty_record = '0;
    empty_record[31:24] = slot[7:0];
    empty_record[48] = incomplete;
    empty_record[49] = 1'b1;
  endfunction

  task automatic check_list(input string name, input record_list_t expected);
    record_list_t got;
    int wait_cycles = 0;
    while (lists.size() == 0 && wait_cycles < 20000) begin
      @(posedge clk_core);
      wait_cycles++;
    end
    if (lists.size() == 0) begin
      fail($sformatf("%s: no list", name));
      return;
    end
    got = lists.pop_front();
    if (got.size() != expected.size()) begin
      fail($sformatf("%s: %0d records, expected %0d", name, got.size(), expected.size()));
    end
    for (int index = 0; index < got.size() && index < expected.size(); index++) begin
      if (got[index] !== expected[index]) begin
        fail($sformatf("%s: record %0d is %h, expected %h", name, index, got[index], expected[index]));
      end
    end
  endtask

  // AHB master, hready from the slave unless overridden
  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata, input logic [2:0] size,
                            output logic [31:0] rdata, output logic response, output int cycles);
    logic ready_now;
    @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    forever begin
      ready_now = ahb_hready;
      @(negedge clk_fab);
      if (ready_now) break;
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    cycles = 0;
    forever begin
      ready_now = ahb_hreadyout;
      rdata = ahb_hrdata;
      response = ahb_hresp;
      cycles++;
      @(negedge clk_fab);
      if (ready_now) break;
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] rdata, output logic response, output int cycles);
    ahb_access(1'b0, address, 32'd0, 3'b010, rdata, response, cycles);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] wdata, output logic response, output int cycles);
    logic [31:0] unused;
    ahb_access(1'b1, address, wdata, 3'b010, unused, response, cycles);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] rdata;
    logic response;
    int cycles;
    ahb_read(address, rdata, response, cycles);
    if (response || rdata !== value) begin
      fail($sformatf("%s: read %h resp %0d, expected %h", name, rdata, response, value));
    end
  endtask

  task automatic wait_idle();
    // Every partition has finished and every list has gone
    repeat (400) @(posedge clk_core);
  endtask

  // The slave is out of reset from the third clk_fab edge after the pin rises
  task automatic fab_release();
    rst_fab_n = 1'b1;
    repeat (2) @(posedge clk_fab);
  endtask

  task automatic reset_both();
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    repeat (40) @(posedge clk_core);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    repeat (10) @(posedge clk_fab);
    checks_on = 1'b1;
    @(negedge clk_core);
    lists = {};
    current_list = {};
  endtask

  // Group bus latency: pins to the partition's input register
  int accept_cycle;
  int arrive_cycle;
  logic [7:0] arrived;

  always @(negedge clk_core) begin
    if (ch_valid && ch_ready && ch_first) begin
      accept_cycle = core_cycle + 1;
    end
  end

  assign arrived = {dut.u_qr_7.valid_q, dut.u_qr_6.valid_q, dut.u_qr_5.valid_q, dut.u_qr_4.valid_q,
                    dut.u_qr_3.valid_q, dut.u_qr_2.valid_q, dut.u_qr_1.valid_q, dut.u_qr_0.valid_q};

  task automatic test_latency();
    int stages;
    reset_both();
    sender_done = 1'b0;
    fork
      begin
        send_group(100, 1, 1, 1, 1'b1, 4);
        sender_done = 1'b1;
      end
    join_none
    @(negedge clk_core);
    while (arrived == 8'd0) @(negedge clk_core);
    // The edge that fills the port register counts as stage 1
    stages = core_cycle - accept_cycle + 1;
    $display("latency: header in the partition input register after %0d register stages", stages);
    if (stages != 5) begin
      fail($sformatf("latency %0d stages", stages));
    end
    wait (sender_done);
    check_list("latency", '{record(100, 1, 1, 1, 1'b0)});
  endtask

  // Eight 8-layer groups into free partitions at one beat every two cycles
  task automatic test_rate();
    int start;
    int cycles;
    record_list_t expected;
    reset_both();
    start = core_cycle;
    for (int group = 0; group < 8; group++) begin
      send_group(group, group, 1, 8, group == 7, 32);
      expected.push_back(record(group, 8, 1, group, 1'b0));
    end
    cycles = core_cycle - start;
    $display("rate: 8 groups of 33 beats accepted in %0d cycles", cycles);
    if (cycles > 8 * 33 * 2 + 8 * 2) fail($sformatf("rate: %0d cycles", cycles));
    check_list("rate", sorted(expected));
  endtask

  // Many groups in one slot with random rates: credits and sorting
  task automatic test_sorting(input int groups, input int slot, input int seed);
    record_list_t expected;
    int rate;
    int layers;
    int state = seed;
    for (int group = 0; group < groups; group++) begin
      state = state * 1103515245 + 12345;
      rate = (state >>> 8) & 32'h3f;
      layers = ((state >>> 20) & 7) + 1;
      send_group(rate, group & 15, slot, layers, group == groups - 1, 4 * layers);
      expected.push_back(record(rate, layers, slot, group & 15, 1'b0));
    end
    check_list($sformatf("sorting slot %0d", slot), sorted(expected));
  endtask

  // Malformed groups in one slot
  task automatic test_malformed();
    record_list_t expected;
    logic [31:0] rdata;
    logic response;
    int cycles;
    reset_both();
    send_group(50, 1, 7, 0, 1'b0, 3);            // K = 0, dropped with its beats
    send_group(51, 2, 7, 9, 1'b0, 0);            // K = 9, header only
    send_group(52, 3, 7, 2, 1'b0, 5);            // short: padded
    send_group(53, 4, 7, 1, 1'b0, 7);            // three extra beats
    send_beat(1'b0, 1'b1, 128'd9);                // data outside a group
    send_group(54, 5, 7, 2, 1'b0, 0);            // header with ch_last: padded
    // Cut short by a new header
    send_beat(1'b1, 1'b0, header(55, 6, 7, 3, 1'b0));
    send_beat(1'b0, 1'b0, 128'd1);
    send_group(56, 7, 7, 1, 1'b0, 4);
    send_group(57, 8, 7, 5, 1'b1, 20);           // good, last of slot
    expected.push_back(record(53, 1, 7, 4, 1'b0));
    expected.push_back(record(56, 1, 7, 7, 1'b0));
    expected.push_back(record(57, 5, 7, 8, 1'b0));
    check_list("malformed", sorted(expected));

    // A slot whose only group is dropped sends the empty record
    send_group(58, 9, 8, 12, 1'b1, 4);
    check_list("empty slot", '{empty_record(8, 1'b0)});

    // A slot whose only group is padded is empty too
    send_group(59, 10, 9, 2, 1'b1, 3);
    check_list("padded slot", '{empty_record(9, 1'b0)});

    wait_idle();
    ahb_write(12'h00c, 32'd1, response, cycles);
    expect_read(12'h108, 32'd3, "BAD_HEADER");
    expect_read(12'h10c, 32'd4, "PADDED");
    expect_read(12'h110, 32'd4, "EXTRA_BEATS");
    expect_read(12'h11c, 32'd0, "INCOMPLETE");
    expect_read(12'h014, 32'd1, "IRQ_STATUS malformed");
  endtask

  // Third slot: a header that opens a slot while a closed slot still holds a
  // bank waits for that bank and closes nothing; only a header that opens a
  // slot while both banks hold open slots closes the older one as incomplete
  task automatic test_third_slot();
    int ready_low;
    reset_both();
    @(negedge clk_core);
    res_ready = 1'b0;
    send_group(10, 1, 1, 1, 1'b0, 4);            // slot 1 stays open
    send_group(20, 2, 2, 1, 1'b1, 4);            // slot 2 complete, its list held
    // Slot 2 again opens a new slot while slot 2's list holds its bank: the
    // header waits and slot 1 stays open. Slot 3 then opens a slot while
    // slot 1 and the second slot 2 are open, so slot 1 closes incomplete
    sender_done = 1'b0;
    fork
      begin
        send_group(30, 3, 2, 1, 1'b0, 4);
        send_group(40, 4, 3, 1, 1'b1, 4);
        sender_done = 1'b1;
      end
    join_none
    repeat (300) @(posedge clk_core);
    if (lists.size() != 0) fail("third slot: list sent while res_ready low");
    ready_low = 0;
    repeat (50) begin
      @(posedge clk_core);
      ready_low += int'(!ch_ready);
    end
    if (ready_low != 50) fail("third slot: ch_ready not held low while the header waits");
    @(negedge clk_core);
    res_ready = 1'b1;
    wait (sender_done);
    check_list("third slot, slot 2", '{record(20, 1, 2, 2, 1'b0)});
    check_list("third slot, slot 1", '{record(10, 1, 1, 1, 1'b1)});
    check_list("third slot, slot 3", '{record(40, 1, 3, 4, 1'b0)});
    wait_idle();
    // Slot 4 takes the free bank; slot 5 then closes the older of the two
    // open slots, the second slot 2, and waits for its bank
    send_group(50, 5, 4, 1, 1'b0, 4);
    send_group(60, 6, 5, 1, 1'b1, 4);
    check_list("third slot, slot 2 again", '{record(30, 1, 2, 3, 1'b1)});
    check_list("third slot, slot 5", '{record(60, 1, 5, 6, 1'b0)});
    send_group(70, 7, 4, 1, 1'b1, 4);
    check_list("third slot, slot 4", sorted('{record(50, 1, 4, 5, 1'b0), record(70, 1, 4, 7, 1'b0)}));
  endtask

  // Registers over the crossing
  task automatic test_registers();
    logic [31:0] rdata;
    logic response;
    int cycles;
    reset_both();
    ahb_read(12'h000, rdata, response, cycles);
    if (rdata !== 32'h4752_4501 || response) fail("ID");
    $display("registers: ID read in %0d fab cycles of data phase", cycles);
    expect_read(12'h004, 32'd1, "STATUS");
    ahb_read(12'h008, rdata, response, cycles);
    $display("registers: SHIFT read in %0d fab cycles of data phase", cycles);
    if (rdata !== 32'd5 || response) fail("SHIFT reset");
    ahb_write(12'h008, 32'd3, response, cycles);
    $display("registers: SHIFT write in %0d fab cycles of data phase", cycles);
    begin
      int start = fab_cycle;
      for (int index = 0; index < 10; index++) begin
        ahb_read(12'h010, rdata, response, cycles);
      end
      $display("registers: ten back-to-back core reads in %0d fab cycles", fab_cycle - start);
    end
    expect_read(12'h008, 32'd3, "SHIFT write 3");
    ahb_write(12'h008, 32'd6, response, cycles);
    expect_read(12'h008, 32'd3, "SHIFT write 6 ignored");
    ahb_write(12'h008, 32'd1, response, cycles);
    expect_read(12'h008, 32'd3, "SHIFT write 1 ignored");
    expect_read(12'h00c, 32'd0, "SNAP before");
    expect_read(12'h010, 32'd0, "IRQ_EN reset");
    ahb_write(12'h010, 32'd7, response, cycles);
    expect_read(12'h010, 32'd7, "IRQ_EN");
    expect_read(12'h200, 32'd0, "unmapped");

    // Shift stamped into the next header
    send_group(5, 1, 3, 1, 1'b1, 4);
    check_list("shift group", '{record(5, 1, 3, 1, 1'b0)});
    if (dut.u_qr_0.shift_seen !== 2'd1) fail($sformatf("stamped shift %0d", dut.u_qr_0.shift_seen));

    // Sizes other than word
    ahb_access(1'b0, 12'h000, 32'd0, 3'b001, rdata, response, cycles);
    if (!response) fail("halfword not ERROR");

    // Snapshot of the counters
    send_group({3'd0, 1'b1, 4'd3, 4'd0, 20'd7}, 2, 4, 1, 1'b1, 4);
    check_list("snapshot group", '{record(7, 1, 4, 2, 1'b0)});
    wait_idle();
    ahb_write(12'h00c, 32'd1, response, cycles);
    expect_read(12'h00c, 32'd1, "SNAP taken");
    expect_read(12'h114, 32'd1, "FLOOR");
    expect_read(12'h118, 32'd3, "SATURATION");
    expect_read(12'h120, 32'd1, "GROUPS0");
    expect_read(12'h124, 32'd1, "GROUPS1");
    ahb_read(12'h100, rdata, response, cycles);
    if (rdata < 32'd100) fail("CYCLES_LO");
    expect_read(12'h014, 32'd2, "IRQ_STATUS saturation");
    if (!irq) fail("irq not set");
    ahb_write(12'h014, 32'd2, response, cycles);
    expect_read(12'h014, 32'd0, "IRQ_STATUS cleared");
    repeat (10) @(posedge clk_fab);
    if (irq) fail("irq not cleared");
  endtask

  // Resets
  task automatic test_resets();
    logic [31:0] rdata;
    logic response;
    int cycles;
    reset_both();

    // Core reset: STATUS falls and core registers answer ERROR
    ahb_write(12'h008, 32'd2, response, cycles);
    rst_core_n = 1'b0;
    repeat (2) @(posedge clk_core);
    #1;
    if (ch_ready || res_valid) fail("ports not closed two edges into the core reset");
    repeat (8) @(posedge clk_fab);
    expect_read(12'h004, 32'd0, "STATUS in core reset");
    ahb_read(12'h008, rdata, response, cycles);
    if (!response) fail("core register in core reset not ERROR");
    repeat (32) @(posedge clk_core);
    rst_core_n = 1'b1;
    repeat (8) @(posedge clk_fab);
    expect_read(12'h008, 32'd5, "SHIFT after core reset");

    // Core reset in mid-traffic, then traffic again
    fork
      send_group(1, 1, 5, 8, 1'b1, 32);
    join_none
    repeat (20) @(posedge clk_core);
    rst_core_n = 1'b0;
    repeat (32) @(posedge clk_core);
    disable fork;
    ch_valid = 1'b0;
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_core);
    lists = {};
    current_list = {};
    send_group(2, 2, 6, 1, 1'b1, 4);
    check_list("after core reset", '{record(2, 1, 6, 2, 1'b0)});

    // Fab reset alone keeps the core registers
    ahb_write(12'h008, 32'd4, response, cycles);
    rst_fab_n = 1'b0;
    repeat (16) @(posedge clk_fab);
    fab_release();
    expect_read(12'h008, 32'd4, "SHIFT kept over fab reset");

    // Fab reset in each cycle of a register write
    for (int delay = 0; delay < 14; delay++) begin
      fork
        ahb_write(12'h010, 32'd5, response, cycles);
      join_none
      repeat (delay) @(posedge clk_fab);
      rst_fab_n = 1'b0;
      repeat (16) @(posedge clk_fab);
      disable fork;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      fab_release();
      expect_read(12'h008, 32'd4, $sformatf("SHIFT after fab reset at %0d", delay));
      ahb_write(12'h010, 32'd0, response, cycles);
      expect_read(12'h010, 32'd0, $sformatf("IRQ_EN after fab reset at %0d", delay));
    end

    // Core reset in each cycle of a register read
    for (int delay = 0; delay < 14; delay++) begin
      sender_done = 1'b0;
      fork
        begin
          ahb_read(12'h008, rdata, response, cycles);
          sender_done = 1'b1;
        end
      join_none
      repeat (delay) @(posedge clk_fab);
      rst_core_n = 1'b0;
      repeat (32) @(posedge clk_core);
      rst_core_n = 1'b1;
      wait (sender_done);
      repeat (8) @(posedge clk_fab);
      expect_read(12'h008, 32'd5, $sformatf("SHIFT after core reset at %0d", delay));
    end

    // In the fab reset the slave is ready with OKAY, and an address phase taken on another
    // slave's HREADY gets the two-cycle ERROR at once
    rst_fab_n = 1'b0;
    repeat (4) @(posedge clk_fab);
    @(negedge clk_fab);
    if (!ahb_hreadyout || ahb_hresp) fail("not ready with OKAY in fab reset");
    hready_override = 1'b1;
    ahb_hsel = 1'b1;
    ahb_haddr = 12'h000;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(negedge clk_fab);
    hready_override = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    if (ahb_hreadyout || !ahb_hresp) fail("access in fab reset without the first ERROR cycle");
    @(negedge clk_fab);
    if (!ahb_hreadyout || !ahb_hresp) fail("access in fab reset without the second ERROR cycle");
    repeat (10) @(negedge clk_fab);
    if (!ahb_hreadyout || ahb_hresp) fail("not ready with OKAY in fab reset after an ERROR");
    fab_release();
    expect_read(12'h000, 32'h4752_4501, "ID after fab reset");
  endtask

  // Random stream, logged for the model check
  int log_file = 0;
  logic random_ready = 1'b0;
  int ready_state = 7;

  always @(posedge clk_core) begin
    if (log_file != 0) begin
      if (ch_valid && ch_ready) begin
        $fwrite(log_file, "B %0d %0d %0d %h\n", core_cycle, ch_first, ch_last, ch_data);
      end
      if (res_valid && res_ready) begin
        $fwrite(log_file, "R %0d %0d %h\n", core_cycle, res_last, res_data);
      end
    end
  end

  always @(negedge clk_core) begin
    if (random_ready) begin
      ready_state = ready_state * 1103515245 + 12345;
      res_ready = ((ready_state >>> 16) & 3) != 0;
    end
  end

  task automatic test_random(input int seed, input int groups, input string path);
    int state = seed;
    int slot = 1;
    int kind;
    int layers;
    int gid;
    int beats;
    int rate;
    logic lastg;
    logic [31:0] rdata;
    logic response;
    int cycles;
    reset_both();
    log_file = $fopen(path, "w");
    random_ready = 1'b1;
    for (int group = 0; group < groups; group++) begin
      state = state * 1103515245 + 12345;
      kind = (state >>> 8) % 24;
      gid = (state >>> 14) & 7;
      layers = gid + 1;
      rate = ((state >>> 18) & 15) | (((state >>> 3) & 1) << 28) | (((state >>> 4) & 3) << 24);
      lastg = ((state >>> 22) & 3) == 0;
      beats = 4 * layers;
      gap_cycles = (state >>> 25) & 1;
      case (kind)
        0: send_group(rate, gid, slot, 0, lastg, (state >>> 5) & 3);
        1: send_group(rate, gid, slot, 9 + ((state >>> 5) & 3), lastg, (state >>> 5) & 7);
        2: send_group(rate, gid, slot, layers, lastg, 1 + ((state >>> 5) & 3));
        3: send_group(rate, gid, slot, layers, lastg, beats + 1 + ((state >>> 5) & 3));
        4: send_group(rate, gid, slot, layers, lastg, 0);
        5: begin
          @(negedge clk_core);
          send_beat(1'b1, 1'b0, header(rate, gid, slot, layers, lastg));
          send_beat(1'b0, 1'b0, 128'd5);
        end
        6: begin
          @(negedge clk_core);
          send_beat(1'b0, ((state >>> 5) & 1) != 0, 128'd7);
          send_group(rate, gid, slot, layers, lastg, beats);
        end
        default: send_group(rate, gid, slot, layers, lastg, beats);
      endcase
      if (lastg || kind == 7) begin
        slot = (slot + 1) & 255;
      end
    end
    gap_cycles = 0;
    repeat (4000) @(posedge clk_core);
    random_ready = 1'b0;
    @(negedge clk_core);
    res_ready = 1'b1;
    repeat (200) @(posedge clk_core);
    ahb_write(12'h00c, 32'd1, response, cycles);
    for (int index = 0; index < 14; index++) begin
      ahb_read(12'h108 + 12'(4 * index), rdata, response, cycles);
      $fwrite(log_file, "C %0d %0d\n", index, rdata);
    end
    $fclose(log_file);
    log_file = 0;
  endtask

  initial begin
    string path;
    int seed;
    int groups;
    if ($value$plusargs("random=%s", path)) begin
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      if (!$value$plusargs("groups=%d", groups)) groups = 200;
      test_random(seed, groups, path);
      $display("DONE");
      $finish;
    end
    test_latency();
    test_rate();
    reset_both();
    test_sorting(40, 2, 1);
    test_sorting(5, 3, 2);
    test_sorting(17, 4, 3);
    test_malformed();
    test_third_slot();
    test_registers();
    test_resets();
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL timeout");
    $finish;
  end

endmodule
