// Result collector. Each partition's results land in a two-entry skid buffer
// at its spine, and a round-robin arbiter moves one result a cycle to the
// sorter. The dispatcher's messages tell which sorter bank each partition's
// outstanding groups belong to, so a slot number that is open twice is never
// confused. A bank closes when its last group has been dispatched or dropped,
// or it was closed as incomplete, and every dispatched group has finished.
module collector (
  input  logic        clk,
  input  logic        rst,

  input  logic [7:0]  rate_valid,
  input  logic [51:0] rate_data [8],
  output logic [7:0]  rate_ready,

  input  logic        msg_open,
  input  logic        msg_dispatch,
  input  logic        msg_drop,
  input  logic        msg_close,
  input  logic        msg_pad,
  input  logic        msg_bank,
  input  logic [2:0]  msg_partition,
  input  logic        msg_lastg,
  input  logic [7:0]  msg_slot,

  input  logic        release_valid,
  input  logic        release_bank,

  output logic        insert_valid,
  output logic        insert_bank,
  output logic [39:0] insert_record,

  output logic        close_valid,
  output logic        close_bank,
  output logic [7:0]  bank_slot [2],
  output logic [1:0]  bank_incomplete,

  output logic [7:0]  finished,
  output logic        event_incomplete
);

  // Skid buffers keep padded, K, gid and rate
  logic [7:0][1:0] skid_count;
  logic [40:0] skid_data [8][2];
  logic [40:0] arriving [8];

  // Bank tags of outstanding groups, entry 0 the oldest
  logic [7:0][1:0] tag_count;
  logic [1:0]  tag_bank [8];
  logic [1:0]  tag_padded [8];

  // Arbiter
  logic [7:0]  request;
  logic [7:0]  grant;
  logic [2:0]  pointer;
  logic        grant_found;
  logic [2:0]  grant_index;
  logic [2:0]  candidate;
  logic        granted;
  logic [2:0]  granted_index;

  // Arbitrated result
  logic        result_valid;
  logic        result_bank;
  logic        result_padded;
  logic [39:0] result_record;

  // Bank state
  logic [1:0]  bank_open;
  logic [1:0]  bank_lastg;
  logic [1:0]  bank_closed;
  logic [4:0]  outstanding [2];
  logic [1:0]  closing;
  logic        hold_close;

  assign finished = rate_valid;

  // Skid buffers at the spines
  for (genvar part = 0; part < 8; part++) begin : skid
    logic       pop;
    logic [1:0] count_next;

    assign pop = grant[part];
    assign arriving[part] = {rate_data[part][48], rate_data[part][23:20], rate_data[part][47:32], rate_data[part][19:0]};

    always_comb begin
      count_next = skid_count[part];
      if (pop) begin
        count_next = count_next - 2'd1;
      end
      if (rate_valid[part]) begin
        count_next = count_next + 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        skid_count[part] <= 2'd0;
        rate_ready[part] <= 1'b0;
      end else begin
        skid_count[part] <= count_next;
        rate_ready[part] <= (count_next == 2'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (pop && skid_count[part] == 2'd2) begin
        skid_data[part][0] <= skid_data[part][1];
      end
      if (rate_valid[part]) begin
        if (skid_count[part] == 2'd0 || (skid_count[part] == 2'd1 && pop)) begin
          skid_data[part][0] <= arriving[part];
        end else begin
          skid_data[part][1] <= arriving[part];
        end
      end
    end
  end

  // Bank tags
  for (genvar part = 0; part < 8; part++) begin : tag
    logic       push;
    logic       mark;
    logic       pop;
    logic [1:0] count_next;
    logic [1:0] bank_next;
    logic [1:0] padded_next;

    assign push = msg_dispatch & (msg_partition == part);
    assign mark = msg_pad & !msg_dispatch & (msg_partition == part);
    assign pop = grant[part];

    // The pad mark always lands on the newest group, which cannot be popped
    always_comb begin
      count_next = tag_count[part];
      bank_next = tag_bank[part];
      padded_next = tag_padded[part];
      if (mark) begin
        padded_next[tag_count[part][1]] = 1'b1;
      end
      if (pop) begin
        bank_next = {1'b0, bank_next[1]};
        padded_next = {1'b0, padded_next[1]};
        count_next = count_next - 2'd1;
      end
      if (push) begin
        bank_next[count_next[0]] = msg_bank;
        padded_next[count_next[0]] = msg_pad;
        count_next = count_next + 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        tag_count[part] <= 2'd0;
      end else begin
        tag_count[part] <= count_next;
      end
      tag_bank[part] <= bank_next;
      tag_padded[part] <= padded_next;
    end
  end

  // Round-robin arbiter, one grant a cycle. A partition granted in the last
  // cycle is skipped, since its skid count does not yet show the pop.
  always_comb begin
    for (int part = 0; part < 8; part++) begin
      request[part] = (skid_count[part] != 2'd0) & !grant[part];
    end
  end

  always_comb begin
    grant_found = 1'b0;
    grant_index = pointer;
    for (int step = 1; step <= 8; step++) begin
      candidate = pointer + step[2:0];
      if (!grant_found && request[candidate]) begin
        grant_found = 1'b1;
        grant_index = candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant <= 8'd0;
      granted <= 1'b0;
      pointer <= 3'd7;
    end else begin
      grant <= 8'd0;
      if (grant_found) begin
        grant[grant_index] <= 1'b1;
        pointer <= grant_index;
      end
      granted <= grant_found;
    end
    granted_index <= grant_index;
  end

  // Arbitrated result
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= granted;
    end
    result_record <= skid_data[granted_index][0][39:0];
    result_bank <= tag_bank[granted_index][0];
    result_padded <= tag_padded[granted_index][0] | skid_data[granted_index][0][40];
  end

  // Padded groups finish but are not sorted
  assign insert_valid = result_valid & !result_padded;
  assign insert_bank = result_bank;
  assign insert_record = result_record;

  // Bank state
  for (genvar index = 0; index < 2; index++) begin : bank
    logic add;
    logic remove;

    assign add = msg_dispatch & (msg_bank == index);
    assign remove = result_valid & (result_bank == index);
    assign closing[index] = bank_open[index] & bank_lastg[index] & !bank_closed[index] & (outstanding[index] == 5'd0);

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_open[index] <= 1'b0;
        bank_lastg[index] <= 1'b0;
        bank_closed[index] <= 1'b0;
        bank_incomplete[index] <= 1'b0;
        outstanding[index] <= 5'd0;
      end else begin
        if (msg_open && msg_bank == index) begin
          bank_open[index] <= 1'b1;
          bank_lastg[index] <= 1'b0;
          bank_closed[index] <= 1'b0;
          bank_incomplete[index] <= 1'b0;
        end
        if ((msg_dispatch || msg_drop) && msg_lastg && msg_bank == index) begin
          bank_lastg[index] <= 1'b1;
        end
        if (msg_close && msg_bank == index) begin
          bank_lastg[index] <= 1'b1;
          bank_incomplete[index] <= 1'b1;
        end
        if (add && !remove) begin
          outstanding[index] <= outstanding[index] + 5'd1;
        end
        if (remove && !add) begin
          outstanding[index] <= outstanding[index] - 5'd1;
        end
        if (closing[index]) begin
          bank_closed[index] <= 1'b1;
        end
        if (release_valid && release_bank == index) begin
          bank_open[index] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (msg_open && msg_bank == index) begin
        bank_slot[index] <= msg_slot;
      end
    end
  end

  // Both banks closing in one cycle go out bank 0 first
  always_ff @(posedge clk) begin
    if (rst) begin
      close_valid <= 1'b0;
      hold_close <= 1'b0;
      event_incomplete <= 1'b0;
    end else begin
      close_valid <= |closing | hold_close;
      hold_close <= &closing;
      event_incomplete <= msg_close;
    end
    close_bank <= hold_close | !closing[0];
  end

endmodule
