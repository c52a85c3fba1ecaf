// Dispatcher. A good header goes to the next free partition in round-robin
// order, stamped with the input shift and the pad flag, and its data beats
// follow to the same partition at least two cycles apart. Each header first
// finds the sorter bank of its slot, opening one for a new slot, closing the
// older open slot as incomplete when both banks hold open slots, and waiting
// while no bank is free; every decision is passed on to the collector as one
// message.
module dispatcher (
  input  logic         clk,
  input  logic         rst,
  input  logic [2:0]   shift,

  input  logic         beat_valid,
  input  logic         beat_header,
  input  logic         beat_bad,
  input  logic         beat_last,
  input  logic         beat_pad,
  input  logic [127:0] beat_data,
  output logic         beat_take,
  input  logic         pad_late,

  input  logic [7:0]   credit_return,
  input  logic         release_valid,
  input  logic         release_bank,

  output logic [7:0]   hub_valid,
  output logic         hub_first,
  output logic         hub_last,
  output logic [127:0] hub_data,

  output logic         msg_open,
  output logic         msg_dispatch,
  output logic         msg_drop,
  output logic         msg_close,
  output logic         msg_pad,
  output logic         msg_bank,
  output logic [2:0]   msg_partition,
  output logic         msg_lastg,
  output logic [7:0]   msg_slot
);

  // Bank state
  logic [1:0]   held;
  logic [1:0]   lastg_seen;
  logic [7:0]   bank_slot [2];
  logic         older;
  logic         closed_for_header;

  // Partition state
  logic [7:0]   credit;
  logic [2:0]   pointer;
  logic [2:0]   current;
  logic         sent;
  logic [1:0]   shift_stamp;

  logic [7:0]   header_slot;
  logic         header_lastg;
  logic [1:0]   match;
  logic [1:0]   open_unseen;
  logic         opening;
  logic         bank_ok;
  logic         bank;
  logic         close_bank;
  logic         force_close;

  logic         choice_found;
  logic [2:0]   choice;
  logic [2:0]   candidate;

  logic         take_good;
  logic         take_bad;
  logic         take_data;
  logic [127:0] stamped;

  assign header_slot = beat_data[55:48];
  assign header_lastg = beat_data[60];

  // Bank for the header
  assign match[0] = held[0] & !lastg_seen[0] & (bank_slot[0] == header_slot);
  assign match[1] = held[1] & !lastg_seen[1] & (bank_slot[1] == header_slot);
  assign opening = !(|match);
  assign bank_ok = (|match) | !(&held);
  assign bank = (|match) ? !match[0] : held[0];

  // Third slot: only a header that opens a slot while both banks hold open slots closes the
  // older of them; a bank that holds a closed slot is not open, and a header that finds no free
  // bank otherwise waits for one
  assign open_unseen = held & ~lastg_seen;
  assign close_bank = older;
  assign force_close = beat_valid & beat_header & opening & (&open_unseen) & !closed_for_header;

  // Round robin among free partitions
  always_comb begin
    choice_found = 1'b0;
    choice = pointer;
    for (int step = 1; step <= 8; step++) begin
      candidate = pointer + step[2:0];
      if (!choice_found && credit[candidate]) begin
        choice_found = 1'b1;
        choice = candidate;
      end
    end
  end

  // Take
  assign take_good = beat_valid & beat_header & !beat_bad & bank_ok & choice_found & !sent;
  assign take_bad = beat_valid & beat_header & beat_bad & bank_ok;
  assign take_data = beat_valid & !beat_header & !sent;
  assign beat_take = take_good | take_bad | take_data;

  // Header stamp
  assign stamped = {beat_data[127:64], shift_stamp, beat_pad, beat_data[60:0]};

  // Hub stage
  always_ff @(posedge clk) begin
    if (rst) begin
      hub_valid <= 8'd0;
      sent <= 1'b0;
    end else begin
      hub_valid <= 8'd0;
      if (take_good) begin
        hub_valid[choice] <= 1'b1;
      end
      if (take_data) begin
        hub_valid[current] <= 1'b1;
      end
      sent <= take_good | take_data;
    end
  end

  always_ff @(posedge clk) begin
    if (take_good || take_data) begin
      hub_first <= take_good;
      hub_last <= take_data & beat_last;
      hub_data <= take_good ? stamped : beat_data;
    end
  end

  // Messages to the collector
  always_ff @(posedge clk) begin
    if (rst) begin
      msg_open <= 1'b0;
      msg_dispatch <= 1'b0;
      msg_drop <= 1'b0;
      msg_close <= 1'b0;
      msg_pad <= 1'b0;
    end else begin
      msg_open <= (take_good | take_bad) & opening;
      msg_dispatch <= take_good;
      msg_drop <= take_bad;
      msg_close <= force_close;
      msg_pad <= (take_good & beat_pad) | pad_late;
    end
    msg_bank <= force_close ? close_bank : bank;
    msg_partition <= take_good ? choice : current;
    msg_lastg <= header_lastg;
    msg_slot <= header_slot;
  end

  // Bank state
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 2'b00;
      lastg_seen <= 2'b00;
      older <= 1'b0;
      closed_for_header <= 1'b0;
    end else begin
      if (take_good || take_bad) begin
        closed_for_header <= 1'b0;
        if (opening) begin
          held[bank] <= 1'b1;
          lastg_seen[bank] <= header_lastg;
          older <= held[!bank] ? !bank : bank;
        end else if (header_lastg) begin
          lastg_seen[bank] <= 1'b1;
        end
      end
      if (force_close) begin
        lastg_seen[close_bank] <= 1'b1;
        closed_for_header <= 1'b1;
      end
      if (release_valid) begin
        held[release_bank] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((take_good || take_bad) && opening) begin
      bank_slot[bank] <= header_slot;
    end
  end

  // Partition credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 8'hff;
      pointer <= 3'd7;
      current <= 3'd0;
      shift_stamp <= 2'd3;
    end else begin
      credit <= credit | credit_return;
      if (take_good) begin
        credit[choice] <= credit_return[choice];
        pointer <= choice;
        current <= choice;
      end
      shift_stamp <= shift[1:0] - 2'd2;
    end
  end

endmodule
