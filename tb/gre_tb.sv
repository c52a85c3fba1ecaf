`timescale 1ns/1ps

// Self-checking testbench of gre_top; +test=NAME selects the run
module gre_tb;

  // Register map
  localparam logic [11:0] ID_ADDR          = 12'h000;
  localparam logic [11:0] STATUS_ADDR      = 12'h004;
  localparam logic [11:0] SHIFT_ADDR       = 12'h008;
  localparam logic [11:0] SNAP_ADDR        = 12'h00C;
  localparam logic [11:0] IRQ_EN_ADDR      = 12'h010;
  localparam logic [11:0] IRQ_STATUS_ADDR  = 12'h014;
  localparam logic [11:0] COUNTER_ADDR     = 12'h100;
  localparam logic [31:0] ID_VALUE         = 32'h4752_4501;

  // Snapshot words from COUNTER_ADDR on
  localparam int CYCLES_LO   = 0;
  localparam int CYCLES_HI   = 1;
  localparam int BAD_HEADER  = 2;
  localparam int PADDED      = 3;
  localparam int EXTRA_BEATS = 4;
  localparam int FLOOR       = 5;
  localparam int SATURATION  = 6;
  localparam int INCOMPLETE  = 7;
  localparam int GROUPS0     = 8;
  localparam int SNAP_WORDS  = 16;

  localparam int AHB_OKAY  = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORT = 2;
  localparam int AHB_TIMEOUT = 400;

  // Minimum reset lengths of the specification
  localparam int CORE_RESET_CYCLES = 32;
  localparam int FAB_RESET_CYCLES  = 16;

  // clk_fab starts at an odd offset so that the two clocks never share an edge early on
  localparam int FAB_PERIOD_PS = 2000;
  localparam int FAB_PHASE_PS  = 337;

  localparam int BEAT_DEPTH   = 4096;
  localparam int RECORD_DEPTH = 1024;
  localparam int CASE_COUNTS  = 7;

  localparam int READY_HIGH    = 0;
  localparam int READY_RANDOM  = 1;
  localparam int READY_STRETCH = 2;
  localparam int READY_LOW     = 3;

  // Ports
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
  logic         res_ready = 1'b0;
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
  logic         scan_en = 1'b0;
  logic [18:0]  scan_in = '0;
  logic [18:0]  scan_out;

  // Another slave's HREADY reaches the bus only when a test asks for it
  logic other_slave_ready = 1'b0;
  assign ahb_hready = other_slave_ready ? 1'b1 : ahb_hreadyout;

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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run state
  string  test_name = "workload";
  int     seed = 1;
  int     errors = 0;
  real    core_period = 0.941;
  real    last_core_rise = 0.0;
  real    last_fab_rise = 0.0;
  longint core_cycle = 0;
  longint fab_cycle = 0;
  longint core_release_cycle = 0;

  // Failure report
  function automatic void fail(input string reason);
    if (errors >= 12)
      return;
    errors++;
    $display("BENCH FAIL %0.3f ns %s: %s", $realtime, test_name, reason);
    if (errors >= 12) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, errors);
      $finish;
    end
  endfunction

  // Clocks
  task automatic run_core_clock();
    int total_ps;
    int high_ps;
    total_ps = int'(core_period * 1000.0);
    high_ps = total_ps / 2;
    forever begin
      #(real'(total_ps - high_ps) / 1000.0);
      clk_core = 1'b1;
      last_core_rise = $realtime;
      #(real'(high_ps) / 1000.0);
      clk_core = 1'b0;
    end
  endtask

  task automatic run_fab_clock();
    #(real'(FAB_PHASE_PS) / 1000.0);
    forever begin
      #(real'(FAB_PERIOD_PS / 2) / 1000.0);
      clk_fab = 1'b1;
      last_fab_rise = $realtime;
      #(real'(FAB_PERIOD_PS / 2) / 1000.0);
      clk_fab = 1'b0;
    end
  endtask

  // Channel port

  // Queued beats: flag nibble (bit 0 ch_first, bit 1 ch_last) above the data
  logic [131:0] send_queue[$];
  int     gap_percent = 0;
  bit     measure_dry = 1'b0;
  longint dry_cycles = 0;
  longint beats_accepted = 0;
  int     lists_at_beat[$];

  // Receiver as the specification's malformed-group table describes it
  localparam int RX_IDLE  = 0;
  localparam int RX_GROUP = 1;
  localparam int RX_EXTRA = 2;
  localparam int RX_DROP  = 3;
  int     rx_state = RX_IDLE;
  int     rx_remaining = 0;
  longint rx_bad_header = 0;
  longint rx_padded = 0;
  longint rx_extra = 0;
  longint rx_groups = 0;

  function automatic void classify_beat(input bit first, input bit last, input logic [127:0] data);
    int layers;
    if (first) begin
      if (rx_state == RX_GROUP)
        rx_padded++;
      layers = int'(data[59:56]);
      if (layers == 0 || layers > 8) begin
        rx_bad_header++;
        rx_state = last ? RX_IDLE : RX_DROP;
      end else begin
        rx_groups++;
        if (last) begin
          rx_padded++;
          rx_state = RX_IDLE;
        end else begin
          rx_state = RX_GROUP;
          rx_remaining = 4 * layers;
        end
      end
    end else begin
      case (rx_state)
        RX_GROUP: begin
          rx_remaining--;
          if (rx_remaining == 0)
            rx_state = last ? RX_IDLE : RX_EXTRA;
          else if (last) begin
            rx_padded++;
            rx_state = RX_IDLE;
          end
        end
        RX_DROP: begin
          if (last)
            rx_state = RX_IDLE;
        end
        default: begin
          rx_extra++;
          rx_state = last ? RX_IDLE : RX_EXTRA;
        end
      endcase
    end
  endfunction

  function automatic void clear_receiver();
    rx_state = RX_IDLE;
    rx_remaining = 0;
    rx_bad_header = 0;
    rx_padded = 0;
    rx_extra = 0;
    rx_groups = 0;
  endfunction

  // Expected lists

  logic [63:0] pool_record[$];
  int  list_first[$];
  int  list_length[$];
  int  list_batch[$];
  bit  list_ordered[$];
  bit  list_done[$];
  int  batches = 0;
  bit  lenient = 1'b0;
  int  lists_received = 0;
  int  lists_matched = 0;
  int  lists_lenient = 0;
  int  lists_cut = 0;
  int  incomplete_lists = 0;
  longint records_received = 0;

  logic [63:0] current_list[$];

  function automatic string record_text(input logic [63:0] record);
    return $sformatf("%016h (rate %0d K %0d slot %0d gid %0d%s%s)", record, record[19:0], record[23:20],
                     record[31:24], record[47:32], record[48] ? " incomplete" : "", record[49] ? " empty" : "");
  endfunction

  function automatic void report_list(input string title);
    $display("  %s, %0d records:", title, current_list.size());
    foreach (current_list[i])
      $display("    %s", record_text(current_list[i]));
  endfunction

  function automatic void report_expected(input int slot);
    for (int l = 0; l < list_first.size(); l++) begin
      if (list_done[l] || pool_record[list_first[l]][31:24] != slot[7:0])
        continue;
      $display("  expected list %0d (batch %0d), %0d records:", l, list_batch[l], list_length[l]);
      for (int i = 0; i < list_length[l]; i++)
        $display("    %s", record_text(pool_record[list_first[l] + i]));
    end
  endfunction

  // Well-formed list: one slot, one incomplete flag, best first, at most 16 records
  function automatic bit list_well_formed();
    logic [63:0] head;
    logic [63:0] record;
    logic [63:0] previous;
    head = current_list[0];
    if (current_list.size() > 16) begin
      fail($sformatf("list of slot %0d has %0d records", head[31:24], current_list.size()));
      return 1'b0;
    end
    for (int i = 0; i < current_list.size(); i++) begin
      record = current_list[i];
      if (record[63:50] != 0) begin
        fail($sformatf("record bits 63:50 are not zero: %s", record_text(record)));
        return 1'b0;
      end
      if (record[49]) begin
        // The empty flag leaves every field but slot (and the incomplete flag) zero
        if (current_list.size() != 1 || record[47:32] != 0 || record[23:0] != 0) begin
          fail($sformatf("malformed empty record in a list of %0d: %s", current_list.size(), record_text(record)));
          return 1'b0;
        end
        continue;
      end
      if (record[23:20] == 0 || record[23:20] > 8 || record[31:24] != head[31:24] || record[48] != head[48]) begin
        fail($sformatf("record %0d disagrees with its list: %s", i, record_text(record)));
        return 1'b0;
      end
      if (i > 0) begin
        previous = current_list[i - 1];
        if (record[19:0] > previous[19:0] || (record[19:0] == previous[19:0] && record[47:32] < previous[47:32])) begin
          fail($sformatf("list of slot %0d out of order at record %0d", head[31:24], i));
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic int find_expected_list();
    bit same;
    for (int l = 0; l < list_first.size(); l++) begin
      if (list_done[l] || list_length[l] != current_list.size())
        continue;
      same = 1'b1;
      for (int i = 0; i < list_length[l]; i++)
        if (pool_record[list_first[l] + i] != current_list[i])
          same = 1'b0;
      if (same)
        return l;
    end
    return -1;
  endfunction

  // A record of a run whose lists the resets cut: its group's own result, flags aside
  function automatic bit record_known(input logic [63:0] record);
    logic [63:0] mask;
    mask = ~(64'h1 << 48);
    foreach (pool_record[i])
      if ((pool_record[i] & mask) == (record & mask))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_list();
    int l;
    logic [63:0] head;
    lists_received++;
    records_received += current_list.size();
    head = current_list[0];
    if (!list_well_formed()) begin
      report_list("received");
      return;
    end
    if (head[48])
      incomplete_lists++;
    l = find_expected_list();
    if (l >= 0) begin
      list_done[l] = 1'b1;
      lists_matched++;
      if (list_ordered[l])
        for (int e = 0; e < l; e++)
          if (list_batch[e] == list_batch[l] && !list_done[e]) begin
            fail($sformatf("list of slot %0d arrived before list %0d, which opened before it", head[31:24], e));
            break;
          end
      return;
    end
    if (lenient) begin
      lists_lenient++;
      foreach (current_list[i])
        if (!current_list[i][49] && !record_known(current_list[i])) begin
          fail($sformatf("after a reset, record %s is no group's result", record_text(current_list[i])));
          report_list("received");
        end
      return;
    end
    fail($sformatf("list of slot %0d matches no expected list", head[31:24]));
    report_list("received");
    report_expected(int'(head[31:24]));
  endfunction

  function automatic int lists_pending();
    int count;
    count = 0;
    foreach (list_done[l])
      if (!list_done[l])
        count++;
    return count;
  endfunction

  // Lists still expected from a run that a reset cut are given up
  function automatic void retire_lists();
    foreach (list_done[l])
      list_done[l] = 1'b1;
  endfunction

  // Core-domain monitor and drivers

  logic [2:0]  core_sync = 3'b111;
  logic [2:0]  fab_sync = 3'b111;
  bit          res_pending = 1'b0;
  logic [64:0] res_held = '0;
  int          ready_mode = READY_HIGH;
  int          ready_percent = 100;
  int          stretch_left = 0;
  int          stretch_phase = 0;

  always @(posedge clk_core) begin
    logic [131:0] beat;
    core_cycle++;

    // In reset from the third edge after the pin falls
    if (core_sync[2] == 1'b0) begin
      if (ch_ready !== 1'b0)
        fail("ch_ready is high while the core domain is in reset");
      if (res_valid !== 1'b0)
        fail("res_valid is high while the core domain is in reset");
      if (current_list.size() != 0) begin
        lists_cut++;
        current_list.delete();
      end
    end

    // Results
    if (rst_core_n && core_sync == 3'b111) begin
      if (res_pending && (res_valid !== 1'b1 || {res_last, res_data} !== res_held))
        fail($sformatf("res_ changed before it was accepted: held %017h, now valid %b %017h",
                       res_held, res_valid, {res_last, res_data}));
      if (res_valid && res_ready) begin
        current_list.push_back(res_data);
        if (res_last) begin
          check_list();
          current_list.delete();
        end
      end
      res_pending = res_valid && !res_ready;
      res_held = {res_last, res_data};
    end else
      res_pending = 1'b0;

    // Channel beats
    if (!rst_core_n)
      clear_receiver();
    else if (ch_valid && ch_ready) begin
      beats_accepted++;
      classify_beat(ch_first, ch_last, ch_data);
      lists_at_beat.push_back(lists_received);
    end
    if (measure_dry && !ch_valid)
      dry_cycles++;
    if (!ch_valid || ch_ready) begin
      if (send_queue.size() != 0 && $urandom_range(99) >= gap_percent) begin
        beat = send_queue.pop_front();
        ch_valid <= 1'b1;
        ch_first <= beat[128];
        ch_last <= beat[129];
        ch_data <= beat[127:0];
      end else begin
        ch_valid <= 1'b0;
        ch_first <= 1'b0;
        ch_last <= 1'b0;
      end
    end

    // Result back-pressure
    case (ready_mode)
      READY_RANDOM:
        res_ready <= $urandom_range(99) < ready_percent;
      READY_STRETCH: begin
        // Random toggling, long stretches low, short ones high, and ready in every other cycle,
        // which fills and empties the port's skid stage in turn
        if (stretch_left == 0) begin
          stretch_phase = int'($urandom_range(3));
          case (stretch_phase)
            0: stretch_left = int'($urandom_range(800, 200));
            1: stretch_left = int'($urandom_range(3000, 800));
            2: stretch_left = int'($urandom_range(300, 50));
            default: stretch_left = int'($urandom_range(400, 100));
          endcase
        end
        stretch_left--;
        case (stretch_phase)
          0: res_ready <= $urandom_range(1) == 1;
          1: res_ready <= 1'b0;
          2: res_ready <= 1'b1;
          default: res_ready <= stretch_left[0];
        endcase
      end
      READY_LOW:
        res_ready <= 1'b0;
      default:
        res_ready <= 1'b1;
    endcase

    core_sync = {core_sync[1:0], rst_core_n};
  end

  // Fab domain: in reset from the third edge after the pin falls to the second after it rises.
  // After such an edge the slave is ready with OKAY, unless the edge took a selecting address
  // phase (first ERROR cycle) or followed one (second ERROR cycle). fab_sync[2] is the pin at the
  // edge three back, so it tells whether the edge that set the outputs seen now was in reset.
  bit     fab_judged = 1'b0;
  bit     fab_phase_taken = 1'b0;
  bit     fab_first_error = 1'b0;
  longint fab_release_cycle = 0;

  always @(posedge clk_fab) begin
    logic expect_ready;
    logic expect_error;
    fab_cycle++;
    if (fab_sync[2] == 1'b0) begin
      expect_ready = !fab_phase_taken;
      expect_error = fab_phase_taken | fab_first_error;
      if (ahb_hreadyout !== expect_ready || ahb_hresp !== expect_error)
        fail($sformatf("in the fab reset HREADYOUT/HRESP are %b/%b, expected %b/%b (address phase taken %b, first ERROR cycle before %b)",
                       ahb_hreadyout, ahb_hresp, expect_ready, expect_error, fab_phase_taken, fab_first_error));
      if (irq !== 1'b0)
        fail("irq is high while the fab domain is in reset");
    end else if (fab_judged) begin
      if (fab_first_error && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1))
        fail($sformatf("first ERROR cycle followed by HREADYOUT/HRESP %b/%b", ahb_hreadyout, ahb_hresp));
      if (!fab_first_error && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1)
        fail("second ERROR cycle without the first");
    end

    // A random start is judged only from the first edge in reset on
    if (fab_sync[2] == 1'b0)
      fab_judged = 1'b1;
    fab_first_error = ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1;
    fab_phase_taken = (ahb_hsel & ahb_hready & ahb_htrans[1]) === 1'b1;
    fab_sync = {fab_sync[1:0], rst_fab_n};
  end

  // AHB-Lite master

  bit     ahb_busy = 1'b0;
  int     ahb_address_count = 0;

  // Tasks sample at the rising edge and drive a little after it: Verilator lets a coroutine's
  // nonblocking write made at the edge reach the design's flops at that same edge
  localparam real DRIVE_DELAY = 0.05;

  task automatic ahb_release();
    #(DRIVE_DELAY);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    other_slave_ready = 1'b0;
    ahb_busy = 1'b0;
  endtask

  // One transfer; a fab reset aborts it as it resets the master. With immediate set the address
  // phase is driven at once (between edges), else from the next rising edge, and never before
  // the third edge after rst_fab_n rises, as the master is released by the same reset. The
  // master process below does the work, so that the many calls stay small. The last transfer's
  // edges are kept: address phase edges before it was taken, and data phase edges.
  bit          request_pending = 1'b0;
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic [2:0]  request_size;
  bit          request_immediate;
  bit          request_other_slave;
  logic [31:0] request_rdata;
  int          request_result;
  int          address_waits = 0;
  int          data_edges = 0;

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, input bit immediate, input bit from_other_slave,
                              output logic [31:0] rdata, output int result);
    if (ahb_busy)
      fail("bench error: two AHB transfers at once");
    ahb_busy = 1'b1;
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_size = size;
    request_immediate = immediate;
    request_other_slave = from_other_slave;
    request_pending = 1'b1;
    wait (!request_pending);
    rdata = request_rdata;
    result = request_result;
  endtask

  task automatic ahb_serve(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                           input logic [2:0] size, input bit immediate, input bit from_other_slave,
                           output logic [31:0] rdata, output int result);
    int  waits;
    bit  error_cycle;
    result = AHB_ABORT;
    rdata = '0;
    address_waits = 0;
    data_edges = 0;
    if (!immediate) begin
      while (!rst_fab_n || fab_cycle <= fab_release_cycle) begin
        @(posedge clk_fab);
        #(DRIVE_DELAY);
      end
      @(posedge clk_fab);
      #(DRIVE_DELAY);
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    other_slave_ready = from_other_slave;

    // Address phase
    waits = 0;
    forever begin
      @(posedge clk_fab);
      if (!rst_fab_n && !from_other_slave) begin
        ahb_release();
        return;
      end
      if (ahb_hready)
        break;
      waits++;
      if (waits > AHB_TIMEOUT) begin
        fail($sformatf("address phase to 0x%03h never taken (HREADY low)", address));
        ahb_release();
        return;
      end
    end
    ahb_address_count++;
    address_waits = waits;
    #(DRIVE_DELAY);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    other_slave_ready = 1'b0;
    ahb_hwdata = write ? wdata : 32'h0;

    // Data phase, ending OKAY or with the two-cycle ERROR
    waits = 0;
    error_cycle = 1'b0;
    forever begin
      @(posedge clk_fab);
      if (!rst_fab_n && !from_other_slave) begin
        ahb_release();
        return;
      end
      data_edges++;
      if (ahb_hreadyout) begin
        if (ahb_hresp) begin
          if (!error_cycle)
            fail($sformatf("ERROR to 0x%03h without its first cycle", address));
          result = AHB_ERROR;
        end else begin
          if (error_cycle)
            fail($sformatf("first ERROR cycle to 0x%03h ended OKAY", address));
          result = AHB_OKAY;
          rdata = ahb_hrdata;
        end
        break;
      end
      if (ahb_hresp)
        error_cycle = 1'b1;
      else if (error_cycle)
        fail($sformatf("ERROR to 0x%03h withdrawn after its first cycle", address));
      waits++;
      if (waits > AHB_TIMEOUT) begin
        fail($sformatf("%s of 0x%03h never ended (HREADYOUT low)", write ? "write" : "read", address));
        break;
      end
    end
    ahb_release();
  endtask

  initial
    forever begin
      wait (request_pending);
      ahb_serve(request_write, request_address, request_wdata, request_size, request_immediate,
                request_other_slave, request_rdata, request_result);
      request_pending = 1'b0;
    end

  function automatic string response_name(input int result);
    return result == AHB_OKAY ? "OKAY" : result == AHB_ERROR ? "ERROR" : "no response";
  endfunction

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int result;
    ahb_transfer(1'b0, address, 32'h0, 3'b010, 1'b0, 1'b0, data, result);
    if (result != AHB_OKAY)
      fail($sformatf("read of 0x%03h ended with %s", address, response_name(result)));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int result;
    ahb_transfer(1'b1, address, data, 3'b010, 1'b0, 1'b0, unused, result);
    if (result != AHB_OKAY)
      fail($sformatf("write of 0x%08h to 0x%03h ended with %s", data, address, response_name(result)));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string name);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", name, data, expected, mask));
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(STATUS_ADDR, status);
      polls++;
      if (polls > 100) begin
        fail("STATUS[0] never rose after the core reset");
        return;
      end
    end while (!status[0]);
  endtask

  // Counters

  logic [31:0] snap_value[SNAP_WORDS];
  longint snap_start_cycle = 0;
  longint snap_end_cycle = 0;
  longint expect_counts[CASE_COUNTS];
  longint irq_base[3];
  int     shift_now = 5;

  // Snapshot bounds on the cycle counter: the copy happens inside the SNAP write, and the counter
  // starts when the domain leaves reset, within the reset's own minimum length of the pin rising
  task automatic snapshot();
    snap_start_cycle = core_cycle - core_release_cycle;
    reg_write(SNAP_ADDR, 32'h1);
    snap_end_cycle = core_cycle - core_release_cycle;
  endtask

  task automatic read_snapshot(input bit all_words);
    longint cycles;
    for (int i = 0; i < SNAP_WORDS; i++)
      if (all_words || i < 2 || i >= GROUPS0)
        reg_read(COUNTER_ADDR + 12'(4 * i), snap_value[i]);
    cycles = {snap_value[CYCLES_HI][15:0], snap_value[CYCLES_LO]};
    if (snap_value[CYCLES_HI][31:16] != 0)
      fail($sformatf("CYCLES_HI bits 31:16 are 0x%04h", snap_value[CYCLES_HI][31:16]));
    if (cycles > snap_end_cycle || cycles + CORE_RESET_CYCLES < snap_start_cycle)
      fail($sformatf("cycle counter %0d outside the SNAP write's cycles %0d to %0d since the reset",
                     cycles, snap_start_cycle, snap_end_cycle));
  endtask

  function automatic longint snap_groups();
    longint total;
    total = 0;
    for (int p = 0; p < 8; p++)
      total += snap_value[GROUPS0 + p];
    return total;
  endfunction

  function automatic void clear_expected_counts();
    for (int i = 0; i < CASE_COUNTS; i++)
      expect_counts[i] = 0;
    for (int b = 0; b < 3; b++)
      irq_base[b] = 0;
  endfunction

  function automatic logic [2:0] expected_irq_status();
    return {expect_counts[5] > irq_base[2], expect_counts[4] > irq_base[1],
            expect_counts[0] + expect_counts[1] + expect_counts[2] > irq_base[0]};
  endfunction

  // Every counter against the traffic sent: the cases' own counts and the receiver table above
  task automatic check_counters(input string when);
    string names[CASE_COUNTS] = '{"BAD_HEADER", "PADDED", "EXTRA_BEATS", "FLOOR", "SATURATION", "INCOMPLETE",
                                  "GROUPS0..7"};
    longint got[CASE_COUNTS];
    snapshot();
    read_snapshot(1'b1);
    for (int i = 0; i < 6; i++)
      got[i] = snap_value[BAD_HEADER + i];
    got[6] = snap_groups();
    for (int i = 0; i < CASE_COUNTS; i++)
      if (got[i] != expect_counts[i])
        fail($sformatf("%s: %s is %0d, expected %0d", when, names[i], got[i], expect_counts[i]));
    if (rx_bad_header != expect_counts[0] || rx_padded != expect_counts[1] || rx_extra != expect_counts[2]
        || rx_groups != expect_counts[6])
      fail($sformatf("%s: bench receiver counts %0d/%0d/%0d/%0d disagree with the cases' %0d/%0d/%0d/%0d",
                     when, rx_bad_header, rx_padded, rx_extra, rx_groups,
                     expect_counts[0], expect_counts[1], expect_counts[2], expect_counts[6]));
    reg_expect(IRQ_STATUS_ADDR, 32'h7, {29'h0, expected_irq_status()}, {when, ": IRQ_STATUS"});
  endtask

  // After a reset in mid-traffic the counters follow the beats accepted since then
  task automatic check_counters_after_cut(input string when);
    snapshot();
    read_snapshot(1'b1);
    if (snap_value[BAD_HEADER] != rx_bad_header || snap_value[PADDED] != rx_padded
        || snap_value[EXTRA_BEATS] != rx_extra || snap_groups() != rx_groups)
      fail($sformatf("%s: BAD_HEADER/PADDED/EXTRA_BEATS/GROUPS %0d/%0d/%0d/%0d, beats since the reset give %0d/%0d/%0d/%0d",
                     when, snap_value[BAD_HEADER], snap_value[PADDED], snap_value[EXTRA_BEATS], snap_groups(),
                     rx_bad_header, rx_padded, rx_extra, rx_groups));
    if (snap_value[INCOMPLETE] < incomplete_lists)
      fail($sformatf("%s: INCOMPLETE is %0d with %0d incomplete lists received", when, snap_value[INCOMPLETE],
                     incomplete_lists));
    reg_expect(IRQ_STATUS_ADDR, 32'h7, {29'h0, snap_value[INCOMPLETE] != 0, snap_value[SATURATION] != 0,
                                        rx_bad_header + rx_padded + rx_extra != 0}, {when, ": IRQ_STATUS"});
  endtask

  // Every counter but the cycle counter reads zero
  task automatic check_counters_zero(input string when);
    snapshot();
    read_snapshot(1'b1);
    for (int i = BAD_HEADER; i < SNAP_WORDS; i++)
      if (snap_value[i] != 0)
        fail($sformatf("%s: counter word %0d is %0d", when, i, snap_value[i]));
  endtask

  // irq follows IRQ_STATUS and IRQ_EN once the level has crossed
  task automatic check_irq(input string when);
    logic [31:0] enable;
    logic [31:0] status;
    reg_read(IRQ_EN_ADDR, enable);
    reg_read(IRQ_STATUS_ADDR, status);
    repeat (12) @(posedge clk_fab);
    if (irq !== |(enable[2:0] & status[2:0]))
      fail($sformatf("%s: irq is %b with IRQ_EN %03b and IRQ_STATUS %03b", when, irq, enable[2:0], status[2:0]));
  endtask

  task automatic clear_irq_status(input logic [2:0] bits);
    reg_write(IRQ_STATUS_ADDR, {29'h0, bits});
    if (bits[0])
      irq_base[0] = expect_counts[0] + expect_counts[1] + expect_counts[2];
    if (bits[1])
      irq_base[1] = expect_counts[4];
    if (bits[2])
      irq_base[2] = expect_counts[5];
  endtask

  // Cases

  logic [131:0] beat_image[BEAT_DEPTH];
  logic [67:0]  record_image[RECORD_DEPTH];
  logic [31:0]  word_image[8];
  logic [131:0] case_beats[$];
  int           case_shift = 5;
  int           case_boundary = -1;
  int           case_second_shift = 5;

  function automatic bit file_present(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("missing case file %s", path));
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // Loads a case into case_beats and the expected lists; slot_offset renumbers its slots, and
  // slot_limit keeps only the beats and lists of the first slots, for a case that counts nothing else
  task automatic load_case(input string name, input int slot_offset, input int slot_limit = 0);
    string stem;
    logic [131:0] beat;
    logic [63:0] record;
    bit kept_slot[int];
    bit keep_list;
    int first;
    int count;
    int headers;
    stem = {"tests/cases/", name};
    if (!file_present({stem, "_beats.hex"}) || !file_present({stem, "_expect.hex"})
        || !file_present({stem, "_counts.hex"}) || !file_present({stem, "_config.hex"}))
      $finish;

    // Beats
    foreach (beat_image[i])
      beat_image[i] = {4'h8, 128'h0};
    $readmemh({stem, "_beats.hex"}, beat_image);
    case_beats.delete();
    headers = 0;
    for (int i = 0; i < BEAT_DEPTH && !beat_image[i][131]; i++) begin
      beat = beat_image[i];
      if (beat[128]) begin
        if (slot_limit != 0 && !kept_slot.exists(int'(beat[55:48]))) begin
          if (kept_slot.size() == slot_limit)
            break;
          kept_slot[int'(beat[55:48])] = 1'b1;
        end
        beat[55:48] = beat[55:48] + 8'(slot_offset);
        headers++;
      end
      case_beats.push_back(beat);
    end
    if (case_beats.size() == 0 || case_beats.size() == BEAT_DEPTH)
      fail($sformatf("case %s has no end to its beats", name));

    // Lists
    foreach (record_image[i])
      record_image[i] = {4'h8, 64'h0};
    $readmemh({stem, "_expect.hex"}, record_image);
    first = pool_record.size();
    count = 0;
    for (int i = 0; i < RECORD_DEPTH && !record_image[i][67]; i++) begin
      record = record_image[i][63:0];
      keep_list = slot_limit == 0 || kept_slot.exists(int'(record[31:24]));
      record[31:24] = record[31:24] + 8'(slot_offset);
      if (!keep_list) begin
        if (record_image[i][64])
          first = pool_record.size();
        continue;
      end
      pool_record.push_back(record);
      count++;
      if (record_image[i][64]) begin
        list_first.push_back(first);
        list_length.push_back(count);
        list_batch.push_back(batches);
        list_ordered.push_back(record_image[i][65]);
        list_done.push_back(1'b0);
        first = pool_record.size();
        count = 0;
      end
    end
    if (count != 0)
      fail($sformatf("case %s ends inside a list", name));
    batches++;

    // Counts and shifts
    foreach (word_image[i])
      word_image[i] = '0;
    $readmemh({stem, "_counts.hex"}, word_image);
    if (slot_limit != 0) begin
      for (int i = 0; i < CASE_COUNTS - 1; i++)
        if (word_image[i] != 0)
          fail($sformatf("bench error: case %s counts more than groups and cannot be cut", name));
      word_image[CASE_COUNTS - 1] = headers;
    end
    for (int i = 0; i < CASE_COUNTS; i++)
      expect_counts[i] += word_image[i];
    foreach (word_image[i])
      word_image[i] = '0;
    $readmemh({stem, "_config.hex"}, word_image);
    case_shift = int'(word_image[0]);
    case_boundary = word_image[1] == 32'hFFFF_FFFF ? -1 : int'(word_image[1]);
    case_second_shift = int'(word_image[2]);
  endtask

  task automatic wait_beats_sent();
    wait (send_queue.size() == 0);
    @(posedge clk_core);
    while (ch_valid)
      @(posedge clk_core);
  endtask

  task automatic set_shift(input int shift);
    reg_write(SHIFT_ADDR, shift);
    shift_now = shift;
  endtask

  // Sends a case; the second SHIFT write waits until every earlier beat has gone and the groups
  // have been dispatched, and the beats after it wait for the write to end
  task automatic send_case(input string name, input int slot_offset, input bit program_shift,
                           input int slot_limit = 0);
    load_case(name, slot_offset, slot_limit);
    if (program_shift)
      set_shift(case_shift);
    for (int i = 0; i < case_beats.size(); i++) begin
      if (i == case_boundary) begin
        wait_beats_sent();
        repeat (64) @(posedge clk_core);
        set_shift(case_second_shift);
      end
      send_queue.push_back(case_beats[i]);
    end
  endtask

  task automatic wait_lists(input string when, input longint timeout_cycles);
    longint start;
    start = core_cycle;
    while (lists_pending() != 0 && core_cycle - start < timeout_cycles)
      @(posedge clk_core);
    if (lists_pending() != 0) begin
      fail($sformatf("%s: %0d expected lists missing after %0d cycles (%0d received)", when, lists_pending(),
                     timeout_cycles, lists_received));
      for (int l = 0; l < list_first.size(); l++)
        if (!list_done[l])
          $display("  missing list of slot %0d, %0d records, first %s", pool_record[list_first[l]][31:24],
                   list_length[l], record_text(pool_record[list_first[l]]));
      retire_lists();
    end
    repeat (8) @(posedge clk_core);
    if (current_list.size() != 0 || res_valid)
      fail($sformatf("%s: results beyond the expected lists", when));
  endtask

  // Waits until the result port has been idle for a while after the input ran out
  task automatic drain(input int quiet_cycles);
    int quiet;
    wait_beats_sent();
    quiet = 0;
    while (quiet < quiet_cycles) begin
      @(posedge clk_core);
      quiet = res_valid ? 0 : quiet + 1;
    end
  endtask

  // Resets

  function automatic bit near_clock_edge();
    real since_core;
    real since_fab;
    since_core = $realtime - last_core_rise;
    since_fab = $realtime - last_fab_rise;
    return since_core < 0.06 || since_core > core_period - 0.06 || since_fab < 0.06 || since_fab > 1.94;
  endfunction

  task automatic wait_between_edges();
    do
      #(real'($urandom_range(400, 13)) / 1000.0);
    while (near_clock_edge());
  endtask

  // The core reset clears every counter
  function automatic void core_reset_effects();
    clear_expected_counts();
    incomplete_lists = 0;
    shift_now = 5;
  endfunction

  // Beats queued from the next header on are given up, so no group is left half sent
  function automatic void trim_queue();
    for (int i = 0; i < send_queue.size(); i++)
      if (send_queue[i][128]) begin
        while (send_queue.size() > i)
          void'(send_queue.pop_back());
        return;
      end
  endfunction

  // Both pins may fall together; each is held for exactly its own minimum
  task automatic pulse_resets(input bit core, input bit fab, input int core_cycles, input int fab_cycles);
    wait_between_edges();
    if (core) begin
      $display("%0.3f ns: core reset for %0d cycles after %0d beats, %0d lists received, %0d pending, %0d beats queued",
               $realtime, core_cycles, beats_accepted, lists_received, lists_pending(), send_queue.size());
      rst_core_n = 1'b0;
      core_reset_effects();
    end
    if (fab) begin
      $display("%0.3f ns: fab reset for %0d cycles, %0d AHB address phases so far", $realtime, fab_cycles,
               ahb_address_count);
      rst_fab_n = 1'b0;
    end
    fork
      if (core) begin
        #(real'(core_cycles) * real'(int'(core_period * 1000.0)) / 1000.0);
        rst_core_n = 1'b1;
        core_release_cycle = core_cycle;
      end
      if (fab) begin
        #(real'(fab_cycles * FAB_PERIOD_PS) / 1000.0);
        rst_fab_n = 1'b1;
        fab_release_cycle = fab_cycle;
      end
    join
  endtask

  // An access to a core register while the core domain is in reset is refused
  task automatic fab_view_of_core_reset();
    logic [31:0] data;
    int result;
    wait (!rst_core_n);
    repeat (6) @(posedge clk_fab);
    ahb_transfer(1'b0, STATUS_ADDR, 32'h0, 3'b010, 1'b0, 1'b0, data, result);
    if (result != AHB_OKAY || data[0])
      fail($sformatf("STATUS read %s 0x%08h during the core reset", response_name(result), data));
    ahb_transfer(1'b1, SHIFT_ADDR, 32'h2, 3'b010, 1'b0, 1'b0, data, result);
    if (result != AHB_ERROR)
      fail($sformatf("SHIFT write during the core reset ended %s", response_name(result)));
  endtask

  // An access in the first cycle after the core pin rises: STATUS[0] is still low, so ERROR
  task automatic first_access_after_core_reset(input bit write);
    logic [31:0] data;
    int result;
    wait (!rst_core_n);
    wait (rst_core_n);
    if (ahb_busy)
      wait (!ahb_busy);
    ahb_transfer(write, SHIFT_ADDR, 32'h3, 3'b010, 1'b1, 1'b0, data, result);
    if (result != AHB_ERROR)
      fail($sformatf("%s of SHIFT right after the core reset ended %s, STATUS[0] cannot be high yet",
                     write ? "write" : "read", response_name(result)));
  endtask

  // Register values that a core reset restores
  // Beats still arriving after the reset may set IRQ_STATUS again, so it is left out then
  task automatic check_core_reset_values(input string when, input bit traffic = 1'b0);
    reg_expect(ID_ADDR, 32'hFFFF_FFFF, ID_VALUE, {when, ": ID"});
    reg_expect(STATUS_ADDR, 32'h1, 32'h1, {when, ": STATUS"});
    reg_expect(SHIFT_ADDR, 32'h7, 32'h5, {when, ": SHIFT"});
    reg_expect(SNAP_ADDR, 32'h1, 32'h0, {when, ": SNAP"});
    reg_expect(IRQ_EN_ADDR, 32'h7, 32'h0, {when, ": IRQ_EN"});
    if (!traffic)
      reg_expect(IRQ_STATUS_ADDR, 32'h7, 32'h0, {when, ": IRQ_STATUS"});
  endtask

  // Runs

  task automatic test_workload();
    localparam int LOOPS = 3;
    logic [31:0] first_snapshot[SNAP_WORDS];
    longint cycles_first;
    longint cycles_second;
    longint group_delta;
    longint worst;
    longint figure;
    bit all_started;
    int polls;
    longint sustained_from_ns;
    string mixed[2] = '{"sigma", "squares"};

    // Three passes of the 48-group workload, each pass in three slots of its own
    gap_percent = 0;
    ready_mode = READY_HIGH;
    for (int pass = 0; pass < LOOPS; pass++) begin
      send_case("workload", 3 * pass, 1'b1);
      foreach (case_beats[i])
        if (case_beats[i][128] && case_beats[i][59:56] != 8)
          fail("the workload holds a group that is not 8-layer");
    end
    wait (ch_valid);
    measure_dry = 1'b1;

    // First snapshot once every partition has finished a group
    polls = 0;
    do begin
      snapshot();
      read_snapshot(1'b0);
      all_started = 1'b1;
      for (int p = 0; p < 8; p++)
        if (snap_value[GROUPS0 + p] == 0)
          all_started = 1'b0;
      polls++;
      if (polls > 40) begin
        fail("some partition never finished a group");
        return;
      end
    end while (!all_started);
    first_snapshot = snap_value;
    cycles_first = {snap_value[CYCLES_HI][15:0], snap_value[CYCLES_LO]};
    sustained_from_ns = longint'($realtime);

    // Second snapshot just before the input runs out
    wait (send_queue.size() <= 100);
    snapshot();
    measure_dry = 1'b0;
    read_snapshot(1'b0);
    cycles_second = {snap_value[CYCLES_HI][15:0], snap_value[CYCLES_LO]};
    if (dry_cycles != 0)
      fail($sformatf("the input ran dry for %0d cycles before the second snapshot", dry_cycles));

    // Mean cycles per group, worst partition
    worst = 0;
    for (int p = 0; p < 8; p++) begin
      group_delta = snap_value[GROUPS0 + p] - first_snapshot[GROUPS0 + p];
      $display("partition %0d: %0d groups in %0d cycles", p, group_delta, cycles_second - cycles_first);
      if (group_delta <= 0) begin
        fail($sformatf("partition %0d finished no group between the snapshots", p));
        continue;
      end
      figure = (cycles_second - cycles_first + group_delta - 1) / group_delta;
      if (figure > worst)
        worst = figure;
    end
    $display("FIGURE group_cycles %0d", worst);
    $display("FIGURE sustained_from_ns %0d", sustained_from_ns);
    $display("FIGURE sustained_to_ns %0d", longint'($realtime));

    wait_lists("workload", 20000);
    check_counters("workload");

    // After the measurement, every layer count, shift and noise case, so that this run alone
    // reaches them in the partitions
    gap_percent = 10;
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    foreach (mixed[i]) begin
      send_case(mixed[i], 0, 1'b1);
      wait_lists({mixed[i], " after the workload"}, 20000);
    end
    check_counters("mixed traffic after the workload");

    // The squares case ends the traffic, so each partition's last group had a perfect-square
    // noise variance. A core reset with the partitions idle leaves every counter at zero until
    // new traffic arrives.
    pulse_resets(1'b1, 1'b0, CORE_RESET_CYCLES, 0);
    wait_core_ready();
    repeat (100) @(posedge clk_core);
    check_core_reset_values("after the core reset that follows the workload");
    check_counters_zero("after the core reset that follows the workload");
  endtask

  task automatic test_cases(input string name, input int gap, input int ready);
    gap_percent = gap;
    ready_mode = ready == 100 ? READY_HIGH : READY_RANDOM;
    ready_percent = ready;
    send_case(name, 0, 1'b1);
    wait_lists(name, 20000);
    check_counters(name);
  endtask

  task automatic test_sigma();
    reg_write(IRQ_EN_ADDR, 32'h2);
    test_cases("sigma", 30, 70);
    check_irq("after the sigma case");
    if (expect_counts[4] == 0)
      fail("the sigma case saturates nothing");
    clear_irq_status(3'b010);
    reg_expect(IRQ_STATUS_ADDR, 32'h7, {29'h0, expected_irq_status()}, "IRQ_STATUS after clearing [1]");
    check_irq("after clearing IRQ_STATUS[1]");
  endtask

  task automatic test_backpressure();
    gap_percent = 0;

    // Ready in every other cycle first, while the first lists go out
    stretch_phase = 3;
    stretch_left = 3000;
    ready_mode = READY_STRETCH;
    send_case("slots", 0, 1'b1);
    send_case("layers", 0, 1'b1);
    wait_lists("back-pressure", 60000);
    check_counters("back-pressure");
  endtask

  task automatic test_malformed();
    logic [31:0] groups_before[SNAP_WORDS];
    reg_write(IRQ_EN_ADDR, 32'h7);
    test_cases("malformed", 10, 90);
    check_irq("after the malformed case");
    if (expected_irq_status() != 3'b101 && expected_irq_status() != 3'b111)
      fail("the malformed case sets no malformed or incomplete status");
    clear_irq_status(3'b001);
    reg_expect(IRQ_STATUS_ADDR, 32'h7, {29'h0, expected_irq_status()}, "IRQ_STATUS after clearing [0]");
    check_irq("after clearing IRQ_STATUS[0]");
    clear_irq_status(3'b110);
    reg_expect(IRQ_STATUS_ADDR, 32'h7, 32'h0, "IRQ_STATUS after clearing [2:1]");
    check_irq("after clearing IRQ_STATUS");

    // Every partition still takes groups: one slot of sixteen 8-layer groups
    groups_before = snap_value;
    gap_percent = 0;
    ready_mode = READY_HIGH;
    send_case("workload", 0, 1'b1, 1);
    wait_lists("workload slot 0", 20000);
    check_counters("after the malformed case");
    for (int p = 0; p < 8; p++)
      if (snap_value[GROUPS0 + p] == groups_before[GROUPS0 + p])
        fail($sformatf("partition %0d took no group after the malformed case", p));
  endtask

  // A header that opens a slot while one bank holds a closed slot and the other the only open
  // slot waits for a bank and closes nothing (interface specification, Slots and result lists).
  // The case's headers: slot 10 (K = 8, lastg), slot 11 (K = 1), slot 12 (K = 1, lastg), slot 11
  // (K = 1, lastg). Slot 12's header comes while slot 10 still holds its bank: its group still
  // computing, or with stall set, its list waiting at the port with res_ready low; slot_offset
  // renumbers the slots.
  task automatic bankwait_form(input bit stall, input int slot_offset);
    int third;
    int fourth;
    int headers;
    longint accepted;
    longint start;
    int lists_before;
    gap_percent = 0;
    ready_mode = stall ? READY_LOW : READY_HIGH;
    lists_before = lists_received;
    load_case("bankwait", slot_offset);
    set_shift(case_shift);
    headers = 0;
    third = -1;
    fourth = -1;
    foreach (case_beats[i])
      if (case_beats[i][128]) begin
        if (headers == 2)
          third = i;
        if (headers == 3)
          fourth = i;
        headers++;
      end
    if (third < 0 || fourth < 0) begin
      fail("bench error: the bankwait case has fewer than four headers");
      return;
    end

    // Slots 10 and 11 open; both banks are held
    for (int i = 0; i < third; i++)
      send_queue.push_back(case_beats[i]);
    wait_beats_sent();
    if (stall) begin
      start = core_cycle;
      while (!res_valid && core_cycle - start < 4000)
        @(posedge clk_core);
      if (!res_valid)
        fail($sformatf("slot %0d's list never reached the port", 10 + slot_offset));
      repeat (50) @(posedge clk_core);
    end else if (res_valid || lists_received != lists_before)
      fail($sformatf("bench error: slot %0d's group finished before slot %0d's header was sent", 10 + slot_offset,
                     12 + slot_offset));

    // Slot 12's header is taken into the receiver and waits there for slot 10's bank, with ch_ready
    // low; its first data beat is taken once slot 10's list has been accepted
    accepted = beats_accepted;
    for (int i = third; i < fourth; i++)
      send_queue.push_back(case_beats[i]);
    if (stall) begin
      repeat (200) @(posedge clk_core);
      if (beats_accepted > accepted + 1)
        fail($sformatf("%0d beats of slot %0d were taken while both banks were held", beats_accepted - accepted,
                       12 + slot_offset));
      ready_mode = READY_HIGH;
    end
    while (beats_accepted < accepted + 2)
      @(posedge clk_core);
    if (lists_at_beat[accepted + 1] != lists_before + 1)
      fail($sformatf("slot %0d's first data beat was taken with %0d lists received, expected slot %0d's alone",
                     12 + slot_offset, lists_at_beat[accepted + 1] - lists_before, 10 + slot_offset));

    // Slot 11's last group
    for (int i = fourth; i < case_beats.size(); i++)
      send_queue.push_back(case_beats[i]);
    wait_lists(stall ? "bankwait with res_ready low" : "bankwait", 20000);
    check_counters(stall ? "bankwait with res_ready low" : "bankwait");
  endtask

  // Both forms, the second with slots 20 to 22
  task automatic test_bankwait();
    bankwait_form(1'b0, 0);
    bankwait_form(1'b1, 10);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] cycles_a;
    int result;
    longint start_a;
    longint end_a;
    longint advance;
    logic [11:0] unmapped[6] = '{12'h018, 12'h0FC, 12'h140, 12'h200, 12'h7FC, 12'hFFC};
    logic [2:0] sizes[3] = '{3'b000, 3'b001, 3'b011};

    // Reset values and every register readable
    check_core_reset_values("after reset");
    for (int i = 0; i < SNAP_WORDS; i++)
      reg_read(COUNTER_ADDR + 12'(4 * i), data);

    // Read-only and unmapped offsets
    ahb_transfer(1'b1, ID_ADDR, 32'h0, 3'b010, 1'b0, 1'b0, data, result);
    reg_expect(ID_ADDR, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    ahb_transfer(1'b1, STATUS_ADDR, 32'h0, 3'b010, 1'b0, 1'b0, data, result);
    reg_expect(STATUS_ADDR, 32'h1, 32'h1, "STATUS after a write");
    foreach (unmapped[i]) begin
      reg_expect(unmapped[i], 32'hFFFF_FFFF, 32'h0, $sformatf("unmapped 0x%03h", unmapped[i]));
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'hFFFF_FFFF, 32'h0, $sformatf("unmapped 0x%03h after a write", unmapped[i]));
    end
    reg_expect(SHIFT_ADDR, 32'h7, 32'h5, "SHIFT after the unmapped writes");
    reg_expect(IRQ_EN_ADDR, 32'h7, 32'h0, "IRQ_EN after the unmapped writes");

    // Sizes other than word
    foreach (sizes[i]) begin
      ahb_transfer(1'b0, ID_ADDR, 32'h0, sizes[i], 1'b0, 1'b0, data, result);
      if (result != AHB_ERROR)
        fail($sformatf("ID read with HSIZE %03b ended %s", sizes[i], response_name(result)));
      ahb_transfer(1'b1, SHIFT_ADDR, 32'h3, sizes[i], 1'b0, 1'b0, data, result);
      if (result != AHB_ERROR)
        fail($sformatf("SHIFT write with HSIZE %03b ended %s", sizes[i], response_name(result)));
      ahb_transfer(1'b0, SHIFT_ADDR, 32'h0, sizes[i], 1'b0, 1'b0, data, result);
      if (result != AHB_ERROR)
        fail($sformatf("SHIFT read with HSIZE %03b ended %s", sizes[i], response_name(result)));
    end
    reg_expect(SHIFT_ADDR, 32'h7, 32'h5, "SHIFT after writes of the wrong size");

    // SHIFT takes 2 to 5 and ignores other values
    for (int value = 0; value < 8; value++) begin
      reg_write(SHIFT_ADDR, value);
      if (value >= 2 && value <= 5)
        shift_now = value;
      reg_expect(SHIFT_ADDR, 32'h7, shift_now, $sformatf("SHIFT after writing %0d", value));
    end

    // IRQ_EN and IRQ_STATUS with nothing to report
    reg_write(IRQ_EN_ADDR, 32'h7);
    reg_expect(IRQ_EN_ADDR, 32'h7, 32'h7, "IRQ_EN");
    reg_write(IRQ_STATUS_ADDR, 32'h7);
    reg_expect(IRQ_STATUS_ADDR, 32'h7, 32'h0, "IRQ_STATUS with no events");
    check_irq("with no events");
    reg_write(IRQ_EN_ADDR, 32'h5);
    reg_expect(IRQ_EN_ADDR, 32'h7, 32'h5, "IRQ_EN");

    // SNAP: the first snapshot sets [0]; writing 0 and reading take none
    reg_write(SNAP_ADDR, 32'h0);
    reg_expect(SNAP_ADDR, 32'h1, 32'h0, "SNAP after writing 0");
    snapshot();
    reg_expect(SNAP_ADDR, 32'h1, 32'h1, "SNAP after a snapshot");
    read_snapshot(1'b1);
    cycles_a = snap_value[CYCLES_LO];
    start_a = snap_start_cycle;
    end_a = snap_end_cycle;
    for (int i = BAD_HEADER; i < SNAP_WORDS; i++)
      if (snap_value[i] != 0)
        fail($sformatf("counter word %0d is %0d before any traffic", i, snap_value[i]));
    repeat (300) @(posedge clk_core);
    reg_write(SNAP_ADDR, 32'h0);
    reg_expect(COUNTER_ADDR, 32'hFFFF_FFFF, cycles_a, "CYCLES_LO after writing SNAP = 0 and reading");
    snapshot();
    read_snapshot(1'b0);
    advance = longint'(snap_value[CYCLES_LO]) - longint'(cycles_a);
    if (advance < snap_start_cycle - end_a || advance > snap_end_cycle - start_a)
      fail($sformatf("cycle counter advanced %0d between snapshots %0d to %0d cycles apart",
                     advance, snap_start_cycle - end_a, snap_end_cycle - start_a));

    // SHIFT written while groups are in flight, then more traffic
    gap_percent = 20;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    send_case("shiftwrite", 0, 1'b1);
    wait_lists("shiftwrite", 20000);
    send_case("layers", 0, 1'b1);
    wait_lists("layers after shiftwrite", 20000);
    check_counters("registers");
    check_irq("after the traffic");

    // Every register once more
    reg_expect(ID_ADDR, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_expect(STATUS_ADDR, 32'h1, 32'h1, "STATUS");
    reg_expect(SHIFT_ADDR, 32'h7, shift_now, "SHIFT");
    reg_expect(SNAP_ADDR, 32'h1, 32'h1, "SNAP");
    reg_expect(IRQ_EN_ADDR, 32'h7, 32'h5, "IRQ_EN");
  endtask

  // Transfer length in cycles of the given clock, from the address phase to the end of the data phase
  task automatic measure_transfer(output int core_cycles, output int fab_cycles);
    longint core_start;
    longint fab_start;
    logic [31:0] data;
    core_start = core_cycle;
    fab_start = fab_cycle;
    reg_read(SHIFT_ADDR, data);
    core_cycles = int'(core_cycle - core_start);
    fab_cycles = int'(fab_cycle - fab_start);
  endtask

  task automatic test_reset_core();
    longint beats_mark;
    int core_cycles;
    int fab_cycles;
    int result;
    logic [31:0] data;

    // In mid-traffic, with the fab side looking on
    gap_percent = 20;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    lenient = 1'b1;
    beats_mark = beats_accepted;
    send_case("layers", 0, 1'b1);
    beats_mark += $urandom_range(330, 130);
    wait (beats_accepted >= beats_mark);
    fork
      pulse_resets(1'b1, 1'b0, CORE_RESET_CYCLES, 0);
      fab_view_of_core_reset();
    join
    wait_core_ready();
    reg_expect(SHIFT_ADDR, 32'h7, 32'h5, "SHIFT after the core reset");
    drain(2500);
    check_counters_after_cut("after a core reset in mid-traffic");
    retire_lists();
    lenient = 1'b0;

    // In every cycle of a register transfer
    measure_transfer(core_cycles, fab_cycles);
    for (int offset = 0; offset <= core_cycles + 1; offset++)
      for (int write = 0; write < 2; write++) begin
        int address_mark;
        reg_write(SHIFT_ADDR, 32'h3);
        reg_write(IRQ_EN_ADDR, 32'h5);
        address_mark = ahb_address_count;
        fork
          begin
            ahb_transfer(write[0], write ? SHIFT_ADDR : IRQ_EN_ADDR, 32'h4, 3'b010, 1'b0, 1'b0, data, result);
            if (result == AHB_ABORT)
              fail($sformatf("transfer cut by a core reset %0d cycles in got no response", offset));
            if (!write && result == AHB_OKAY && data[2:0] != 3'h5 && data[2:0] != 3'h0)
              fail($sformatf("IRQ_EN read across a core reset %0d cycles in gave 0x%08h", offset, data));
          end
          begin
            wait (ahb_address_count != address_mark);
            repeat (offset) @(posedge clk_core);
            pulse_resets(1'b1, 1'b0, CORE_RESET_CYCLES, 0);
          end
          first_access_after_core_reset(write[0] ^ offset[0]);
        join
        wait_core_ready();
        check_core_reset_values($sformatf("core reset %0d cycles into a %s", offset, write ? "write" : "read"));
      end

    // Once more with SHIFT changed and a group waiting at the port
    reg_write(SHIFT_ADDR, 32'h3);
    reg_write(IRQ_EN_ADDR, 32'h7);
    fork
      pulse_resets(1'b1, 1'b0, CORE_RESET_CYCLES, 0);
      begin
        wait (!rst_core_n);
        repeat (3) @(posedge clk_core);
        send_case("layers", 0, 1'b0);
      end
      first_access_after_core_reset(1'b0);
    join
    wait_core_ready();
    check_core_reset_values("after the last core reset");
    wait_lists("layers at the reset shift", 20000);
    check_counters("after the last core reset");
  endtask

  // Another slave's transfers on the bus until the second edge after rst_fab_n rises: HREADY
  // from that slave, and address phases that never select this one
  task automatic other_slave_traffic();
    if (ahb_busy)
      fail("bench error: other slave traffic during a transfer");
    ahb_busy = 1'b1;
    #(DRIVE_DELAY);
    do begin
      other_slave_ready = 1'b1;
      ahb_haddr = 12'($urandom);
      ahb_hwrite = 1'($urandom);
      case ($urandom_range(2))
        0: begin
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b10 | 2'($urandom_range(1));
        end
        1: begin
          ahb_hsel = 1'b1;
          ahb_htrans = 2'b00;
        end
        default: begin
          ahb_hsel = 1'b1;
          ahb_htrans = 2'b01;
        end
      endcase
      @(posedge clk_fab);
      #(DRIVE_DELAY);
    end while (!rst_fab_n || fab_cycle < fab_release_cycle + 2);
    ahb_release();
  endtask

  // One access taken at the given clk_fab edge after rst_fab_n falls, in a fab reset of its own.
  // Edges 3 to FAB_RESET_CYCLES + 2 are in reset: ERROR at once and no effect. The third edge
  // after the rise is served normally. An access at the first or second edge is served as usual
  // if it ends by the second edge, else the third edge ends it with OKAY, and a core write there
  // may or may not land.
  logic [2:0] shift_kept = 3'h5;
  logic [2:0] irq_en_kept = 3'h0;

  task automatic access_in_fab_reset(input int fab_edge, input bit write);
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] data;
    logic [2:0]  written;
    logic [2:0]  kept;
    bit          core_register;
    bit          in_reset;
    bit          landed;
    int          result;
    int          waits;
    int          edges;
    string       what;

    // Writes alternate between SHIFT and IRQ_EN, reads between ID and SHIFT
    if (write) begin
      address = fab_edge[0] ? IRQ_EN_ADDR : SHIFT_ADDR;
      written = fab_edge[0] ? 3'h1 : 3'h4;
    end else begin
      address = fab_edge[0] ? ID_ADDR : SHIFT_ADDR;
      written = 3'h0;
    end
    wdata = {29'h0, written};
    core_register = address != ID_ADDR;
    in_reset = fab_edge >= 3 && fab_edge <= FAB_RESET_CYCLES + 2;
    what = $sformatf("%s of 0x%03h taken at clk_fab edge %0d after rst_fab_n falls", write ? "write" : "read",
                     address, fab_edge);

    // Known values first
    if (shift_kept != 3'h3)
      set_shift(3);
    shift_kept = 3'h3;
    if (irq_en_kept != 3'h6)
      reg_write(IRQ_EN_ADDR, 32'h6);
    irq_en_kept = 3'h6;

    fork
      pulse_resets(1'b0, 1'b1, 0, FAB_RESET_CYCLES);
      begin
        wait (!rst_fab_n);
        if (fab_edge > 1) begin
          repeat (fab_edge - 1) @(posedge clk_fab);
          #(DRIVE_DELAY);
        end
        ahb_transfer(write, address, wdata, 3'b010, 1'b1, fab_edge <= FAB_RESET_CYCLES, data, result);
        waits = address_waits;
        edges = data_edges;
      end
    join

    // Response
    if (result == AHB_ABORT || waits != 0) begin
      fail($sformatf("%s: %s, address phase waited %0d edges", what, response_name(result), waits));
    end else if (in_reset) begin
      if (result != AHB_ERROR || edges != 2)
        fail($sformatf("%s: %s after %0d edges, not the two-cycle ERROR at once", what, response_name(result),
                       edges));
    end else if (result != AHB_OKAY) begin
      fail($sformatf("%s: %s", what, response_name(result)));
    end else if (fab_edge < 3 && edges != (core_register ? 4 - fab_edge : 1)) begin
      fail($sformatf("%s: OKAY after %0d edges, not at the third edge after the fall", what, edges));
    end else if (!write && !core_register && data != ID_VALUE) begin
      fail($sformatf("%s: ID reads 0x%08h", what, data));
    end else if (!write && core_register && fab_edge > FAB_RESET_CYCLES + 2 && data[2:0] != shift_kept) begin
      fail($sformatf("%s: SHIFT reads %0d, expected %0d", what, data[2:0], shift_kept));
    end

    // Effect, read back: none in reset, and either at the first two edges
    wait_core_ready();
    reg_read(SHIFT_ADDR, data);
    kept = shift_kept;
    landed = data[2:0] == written && data[2:0] != kept;
    if (write && address == SHIFT_ADDR && ((fab_edge < 3 && landed) || fab_edge > FAB_RESET_CYCLES + 2))
      kept = written;
    if (data[2:0] != kept)
      fail($sformatf("%s: SHIFT is %0d afterwards, expected %0d", what, data[2:0], kept));
    shift_kept = data[2:0];
    reg_read(IRQ_EN_ADDR, data);
    kept = irq_en_kept;
    landed = data[2:0] == written && data[2:0] != kept;
    if (write && address == IRQ_EN_ADDR && ((fab_edge < 3 && landed) || fab_edge > FAB_RESET_CYCLES + 2))
      kept = written;
    if (data[2:0] != kept)
      fail($sformatf("%s: IRQ_EN is %0d afterwards, expected %0d", what, data[2:0], kept));
    irq_en_kept = data[2:0];
  endtask

  task automatic test_reset_fab();
    longint beats_mark;
    int core_cycles;
    int fab_cycles;
    int result;
    logic [31:0] data;
    logic [31:0] first_data;
    int first_result;
    int first_waits;
    int first_edges;
    int first_edge;

    // The fab side alone in mid-traffic, with another slave's transfers on the bus through the
    // reset: every result still exact, SHIFT = 2 kept by the core, and an access at the third
    // edge after the rise served at once
    reg_write(IRQ_EN_ADDR, 32'h6);
    gap_percent = 20;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    beats_mark = beats_accepted;
    send_case("sigma", 0, 1'b1);
    beats_mark += $urandom_range(260, 160);
    wait (beats_accepted >= beats_mark);
    fork
      pulse_resets(1'b0, 1'b1, 0, FAB_RESET_CYCLES);
      begin
        ahb_transfer(1'b0, IRQ_EN_ADDR, 32'h0, 3'b010, 1'b0, 1'b0, data, result);
        if (result == AHB_OKAY && data[2:0] != 3'h6)
          fail($sformatf("IRQ_EN read before a fab reset gave 0x%08h", data));
        wait (!rst_fab_n);
        if (ahb_busy)
          wait (!ahb_busy);
        repeat (3) @(posedge clk_fab);
        other_slave_traffic();
        ahb_transfer(1'b0, SHIFT_ADDR, 32'h0, 3'b010, 1'b1, 1'b0, data, result);
        if (result != AHB_OKAY || address_waits != 0 || data[2:0] != 3'h2)
          fail($sformatf("SHIFT read at the third edge after the fab reset: %s 0x%08h, address phase waited %0d edges",
                         response_name(result), data, address_waits));
      end
    join
    wait_core_ready();
    reg_expect(SHIFT_ADDR, 32'h7, 32'h2, "SHIFT after a fab reset");
    reg_expect(IRQ_EN_ADDR, 32'h7, 32'h6, "IRQ_EN after a fab reset");
    wait_lists("sigma across a fab reset", 20000);
    check_counters("sigma across a fab reset");
    check_irq("after a fab reset");

    // An access taken at each edge of the reset, one reset each
    shift_kept = 3'h2;
    irq_en_kept = 3'h6;
    for (int fab_edge = 1; fab_edge <= FAB_RESET_CYCLES + 3; fab_edge++)
      for (int write = 0; write < 2; write++)
        access_in_fab_reset(fab_edge, write[0]);

    // In every cycle of a register transfer, then an access at the first or second edge after
    // the rise, which is refused at once and has no effect
    if (irq_en_kept != 3'h6)
      reg_write(IRQ_EN_ADDR, 32'h6);
    measure_transfer(core_cycles, fab_cycles);
    for (int offset = 0; offset <= fab_cycles + 1; offset++)
      for (int write = 0; write < 2; write++) begin
        int address_mark;
        reg_write(SHIFT_ADDR, 32'h3);
        address_mark = ahb_address_count;
        first_edge = 1 + offset % 2;
        fork
          begin
            ahb_transfer(write[0], write ? SHIFT_ADDR : IRQ_EN_ADDR, 32'h4, 3'b010, 1'b0, 1'b0, data, result);
            if (result == AHB_ERROR)
              fail($sformatf("transfer %0d fab cycles before a fab reset ended ERROR", offset));
            if (!write && result == AHB_OKAY && data[2:0] != 3'h6)
              fail($sformatf("IRQ_EN read before a fab reset gave 0x%08h", data));
          end
          begin
            wait (ahb_address_count != address_mark);
            repeat (offset) @(posedge clk_fab);
            pulse_resets(1'b0, 1'b1, 0, FAB_RESET_CYCLES);
          end
          begin
            wait (!rst_fab_n);
            wait (rst_fab_n);
            if (ahb_busy)
              fail("transfer still running when rst_fab_n rises");
            if (first_edge > 1) begin
              @(posedge clk_fab);
              #(DRIVE_DELAY);
            end
            ahb_transfer(offset[0] ^ write[0], SHIFT_ADDR, 32'h5, 3'b010, 1'b1, 1'b0, first_data, first_result);
            first_waits = address_waits;
            first_edges = data_edges;
          end
        join

        if (first_result != AHB_ERROR || first_waits != 0 || first_edges != 2)
          fail($sformatf("access at edge %0d after a fab reset %0d cycles into a %s: %s after %0d and %0d edges",
                         first_edge, offset, write ? "write" : "read", response_name(first_result), first_waits,
                         first_edges));
        wait_core_ready();
        reg_read(SHIFT_ADDR, data);
        if (data[2:0] != 3'h3 && !(write && data[2:0] == 3'h4))
          fail($sformatf("SHIFT is %0d after a fab reset %0d cycles into a %s", data[2:0], offset,
                         write ? "write of 4 over 3" : "read"));
        reg_expect(IRQ_EN_ADDR, 32'h7, 32'h6, $sformatf("IRQ_EN after a fab reset %0d cycles in", offset));
        reg_expect(IRQ_STATUS_ADDR, 32'h7, {29'h0, expected_irq_status()}, "IRQ_STATUS after a fab reset");
        reg_expect(SNAP_ADDR, 32'h1, 32'h1, "SNAP after a fab reset");
      end

    // The core side still serves traffic and registers
    send_case("layers", 0, 1'b1);
    wait_lists("layers after the fab resets", 20000);
    check_counters("after the fab resets");
    check_irq("after the fab resets");
  endtask

  task automatic test_reset_both();
    longint beats_mark;
    int core_cycles;
    int fab_cycles;
    int result;
    logic [31:0] data;

    // From a random start (the run's plusargs randomize every flop) to the reset values
    check_core_reset_values("after reset from a random start");
    check_counters_zero("after reset from a random start");

    // Both in mid-traffic
    gap_percent = 10;
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    lenient = 1'b1;
    reg_write(IRQ_EN_ADDR, 32'h7);
    beats_mark = beats_accepted;
    send_case("workload", 0, 1'b1);
    beats_mark += $urandom_range(1200, 400);
    wait (beats_accepted >= beats_mark);
    trim_queue();
    pulse_resets(1'b1, 1'b1, CORE_RESET_CYCLES, FAB_RESET_CYCLES);
    wait_core_ready();
    check_core_reset_values("after both resets in mid-traffic", 1'b1);
    drain(2500);
    check_counters_after_cut("after both resets in mid-traffic");
    retire_lists();
    lenient = 1'b0;

    // Both in every cycle of a register transfer
    measure_transfer(core_cycles, fab_cycles);
    for (int offset = 0; offset <= core_cycles + 1; offset++) begin
      int address_mark;
      reg_write(SHIFT_ADDR, 32'h3);
      address_mark = ahb_address_count;
      fork
        ahb_transfer(1'b1, SHIFT_ADDR, 32'h4, 3'b010, 1'b0, 1'b0, data, result);
        begin
          wait (ahb_address_count != address_mark);
          repeat (offset) @(posedge clk_core);
          pulse_resets(1'b1, 1'b1, CORE_RESET_CYCLES, FAB_RESET_CYCLES);
        end
      join
      wait_core_ready();
      check_core_reset_values($sformatf("both resets %0d cycles into a write", offset));
    end

    // A group waiting at the port and an access in the first cycle after both
    reg_write(SHIFT_ADDR, 32'h2);
    fork
      pulse_resets(1'b1, 1'b1, CORE_RESET_CYCLES, FAB_RESET_CYCLES);
      begin
        wait (!rst_core_n);
        repeat (3) @(posedge clk_core);
        send_case("layers", 0, 1'b0);
      end
      begin
        // Taken at the first edge after the pin rises, still in the fab reset, so refused at
        // once; the master then repeats it
        wait (!rst_fab_n);
        wait (rst_fab_n);
        ahb_transfer(1'b0, ID_ADDR, 32'h0, 3'b010, 1'b1, 1'b0, data, result);
        if (result != AHB_ERROR || address_waits != 0 || data_edges != 2)
          fail($sformatf("ID read at the first edge after both resets: %s after %0d and %0d edges",
                         response_name(result), address_waits, data_edges));
        ahb_transfer(1'b0, ID_ADDR, 32'h0, 3'b010, 1'b0, 1'b0, data, result);
        if (result != AHB_OKAY || data != ID_VALUE)
          fail($sformatf("ID read repeated after both resets: %s 0x%08h", response_name(result), data));
      end
    join
    wait_core_ready();
    check_core_reset_values("after both resets");
    wait_lists("layers after both resets", 20000);
    check_counters("after both resets");
  endtask

  // Main

  initial begin
    longint limit_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    clear_expected_counts();

    // A random start can put any value on the design's assertions, so they
    // are judged only once the first reset has acted
    $assertoff;
    fork
      run_core_clock();
      run_fab_clock();
    join_none

    // Watchdog
    limit_ns = 150_000;
    fork
      begin
        #(real'(limit_ns));
        fail($sformatf("watchdog: run still going after %0d ns (%0d lists pending, %0d beats queued)",
                       limit_ns, lists_pending(), send_queue.size()));
        $finish;
      end
    join_none

    // Both resets low from the start, each for exactly its minimum length
    fork
      begin
        #(real'(CORE_RESET_CYCLES * int'(core_period * 1000.0)) / 1000.0);
        rst_core_n = 1'b1;
        core_release_cycle = core_cycle;
      end
      begin
        #(real'(FAB_RESET_CYCLES * FAB_PERIOD_PS) / 1000.0);
        rst_fab_n = 1'b1;
        fab_release_cycle = fab_cycle;
      end
    join
    $asserton;
    wait_core_ready();

    case (test_name)
      "workload":     test_workload();
      "layers":       test_cases("layers", 30, 80);
      "sigma":        test_sigma();
      "slots":        test_cases("slots", 20, 90);
      "backpressure": test_backpressure();
      "bankwait":     test_bankwait();
      "registers":    test_registers();
      "malformed":    test_malformed();
      "reset_core":   test_reset_core();
      "reset_fab":    test_reset_fab();
      "reset_both":   test_reset_both();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    if (lists_pending() != 0)
      fail($sformatf("%0d expected lists never arrived", lists_pending()));
    $display("%s: %0d lists (%0d exact, %0d after resets, %0d cut), %0d records, %0d beats, %0d core cycles",
             test_name, lists_received, lists_matched, lists_lenient, lists_cut, records_received,
             beats_accepted, core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, errors);
    $finish;
  end

endmodule
