// Sequencer of the partition. After the loader has written a group, each step
// k takes the reflector from qr_norm and runs a dot pass and then an update
// pass over the remaining columns, all lanes in lockstep, each lane taking its
// own columns in ascending order. One broadcast request is issued per row and
// column position, and the same cycle's command tells every lane which of its
// columns that row belongs to.
module qr_seq #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  header,
  input  logic [3:0]            layers,
  input  logic                  load_done,

  input  logic                  ref_ready,
  output logic                  ref_take,
  output logic                  bc_req,
  output logic [4:0]            bc_row,
  input  logic                  norm_last,

  output logic [LANES-1:0]      cmd_valid,
  output logic                  cmd_update,
  output logic [4:0]            cmd_row,
  output logic [LANES-1:0][1:0] cmd_slot,
  output logic [1:0]            cmd_position,
  output logic                  cmd_first,
  output logic                  cmd_last,
  output logic [LANES-1:0]      cmd_lookahead,
  output logic                  cmd_first_step,
  output logic [LANES-1:0]      lane_enable,
  output logic [LANES-1:0]      reflector_due,

  output logic                  norm_enable,
  output logic                  grp_start,
  input  logic                  result_sent,
  output logic                  credit
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    STEP,
    WAIT,
    DOT,
    UPDATE,
    FINAL,
    RESULT
  } state_t;

  // Columns are dealt in snake order, lane l taking columns l and 7 - l with four lanes
  function automatic int lane_of(input int column);
    int turn;
    int place;
    turn = column / LANES;
    place = column % LANES;
    return (turn % 2 == 0) ? place : LANES - 1 - place;
  endfunction

  function automatic logic [LANES-1:0] lane_select(input logic [2:0] column);
    logic [LANES-1:0] select;
    select = '0;
    for (int c = 0; c < 8; c++) begin
      if (column == 3'(c))
        select = LANES'(1) << lane_of(c);
    end
    return select;
  endfunction

  // After the last update request a dot read must wait for the update reads,
  // and with one column per lane the update must wait for w.
  localparam logic [2:0] UPDATE_TO_DOT_GAP = 3'd3;
  localparam logic [2:0] DOT_TO_UPDATE_GAP = 3'd4;
  localparam logic [2:0] WRITE_WINDOW = 3'd6;
  localparam logic [3:0] LANE_DRAIN = 4'd8;

  state_t                  state;
  logic [3:0]              layer_count;
  logic [4:0]              last_row;
  logic [2:0]              step;
  logic [LANES-1:0][2:0]   total;
  logic [LANES-1:0][2:0]   done;
  logic [LANES-1:0][2:0]   remaining;
  logic [2:0]              positions;
  logic [LANES-1:0]        participate;
  logic [LANES-1:0]        look_lane;
  logic [1:0]              position;
  logic [4:0]              row;
  logic                    parity;
  logic                    phase;
  logic [2:0]              write_due;
  logic [2:0]              gap;
  logic [LANES-1:0][3:0]   hold;
  logic                    norm_seen;
  logic                    delivered;
  logic                    wait_first;

  state_t                  state_next;
  logic [LANES-1:0][2:0]   total_next;
  logic [LANES-1:0][2:0]   done_next;
  logic [LANES-1:0][2:0]   remaining_next;
  logic [2:0]              positions_next;
  logic [LANES-1:0]        participate_next;
  logic [LANES-1:0]        look_lane_next;

  // Step entry
  logic [LANES-1:0] pivot_lane;

  assign pivot_lane = lane_select(step);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      total_next[l] = 3'd0;
      for (int c = 0; c < 8; c++) begin
        if (lane_of(c) == l && 4'(c) < layers)
          total_next[l] = total_next[l] + 3'd1;
      end
    end
  end

  always_comb begin
    positions_next = 3'd0;
    for (int l = 0; l < LANES; l++) begin
      done_next[l] = done[l] + 3'(pivot_lane[l]);
      remaining_next[l] = total[l] - done_next[l];
      participate_next[l] = remaining_next[l] != 3'd0;
      if (remaining_next[l] > positions_next)
        positions_next = remaining_next[l];
    end
    look_lane_next = lane_select(step + 3'd1);
  end

  // Bank parity
  // A read of row r happens two cycles after its request in a dot pass and
  // five in an update pass, and its write-back three cycles after the read.
  // While write-backs are due, every read keeps the parity relation of the
  // previous one, so reads and writes never meet in one bank.
  logic update_pass;
  logic read_key;
  logic parity_ok;

  assign update_pass = state == UPDATE;
  assign read_key = ~parity ^ update_pass ^ row[0];
  assign parity_ok = write_due == 3'd0 || read_key == phase;

  // Request issue
  logic issue;
  logic row_end;
  logic pass_end;

  always_comb begin
    case (state)
      WAIT: issue = ref_ready && gap == 3'd0 && parity_ok;
      DOT: issue = parity_ok;
      UPDATE: issue = gap == 3'd0 && parity_ok;
      default: issue = 1'b0;
    endcase
  end

  assign row_end = row == last_row;
  assign pass_end = row_end && 3'(position) == positions - 3'd1;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: if (header) state_next = LOAD;
      LOAD: begin
        if (load_done && layer_count == 4'd1)
          state_next = FINAL;
        else if (load_done)
          state_next = STEP;
      end
      STEP: state_next = WAIT;
      WAIT: if (issue) state_next = DOT;
      DOT: if (issue && pass_end) state_next = UPDATE;
      UPDATE: begin
        if (issue && pass_end && 4'(step) + 4'd2 < layer_count)
          state_next = STEP;
        else if (issue && pass_end)
          state_next = FINAL;
      end
      FINAL: if (ref_ready) state_next = RESULT;
      RESULT: if (result_sent || delivered) state_next = IDLE;
      default: state_next = IDLE;
    endcase
  end

  // Control state
  always_ff @(posedge clk) begin
    parity <= ~parity;

    if (header && state == IDLE) begin
      layer_count <= layers;
      last_row <= 5'd15 + 5'(layers);
      total <= total_next;
      done <= '0;
      step <= 3'd0;
    end

    if (state == STEP) begin
      done <= done_next;
      remaining <= remaining_next;
      positions <= positions_next;
      participate <= participate_next;
      look_lane <= look_lane_next;
      position <= 2'd0;
      row <= 5'(step);
    end

    if (issue) begin
      phase <= read_key;
      if (row_end) begin
        position <= position + 2'd1;
        row <= update_pass ? 5'(step) + 5'd1 : 5'(step);
      end else begin
        row <= row + 5'd1;
      end
      if (pass_end) begin
        position <= 2'd0;
        if (update_pass) begin
          step <= step + 3'd1;
        end else begin
          row <= 5'(step) + 5'd1;
        end
      end
    end

    if (issue && update_pass)
      write_due <= WRITE_WINDOW;
    else if (write_due != 3'd0)
      write_due <= write_due - 3'd1;

    if (issue && pass_end)
      gap <= update_pass ? UPDATE_TO_DOT_GAP : ((positions == 3'd1) ? DOT_TO_UPDATE_GAP : 3'd0);
    else if (gap != 3'd0)
      gap <= gap - 3'd1;

    if (rst) begin
      parity <= 1'b0;
      phase <= 1'b0;
      write_due <= 3'd0;
      gap <= 3'd0;
      participate <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      state <= IDLE;
    else
      state <= state_next;
  end

  // Commands to the lanes and requests to qr_norm
  always_ff @(posedge clk) begin
    cmd_update <= update_pass;
    cmd_row <= row;
    cmd_position <= position;
    cmd_first <= row == (update_pass ? 5'(step) + 5'd1 : 5'(step));
    cmd_last <= row_end;
    cmd_first_step <= step == 3'd0;
    bc_row <= row;
    for (int l = 0; l < LANES; l++) begin
      cmd_slot[l] <= 2'(done[l]) + position;
      cmd_valid[l] <= issue && 3'(position) < remaining[l];
      cmd_lookahead[l] <= update_pass && position == 2'd0 && look_lane[l];
    end
    bc_req <= issue;
    ref_take <= (issue && state == WAIT) || (state == FINAL && ref_ready);
    if (rst) begin
      cmd_valid <= '0;
      bc_req <= 1'b0;
      ref_take <= 1'b0;
    end
  end

  // Clock enables
  // A lane's clock runs from its command to the last stage of its pipeline,
  // through the load, and while it waits for the next reflector.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (issue && 3'(position) < remaining[l])
        hold[l] <= LANE_DRAIN;
      else if (state == LOAD)
        hold[l] <= 4'd2;
      else if (hold[l] != 4'd0)
        hold[l] <= hold[l] - 4'd1;
      if (state_next == LOAD || (issue && 3'(position) < remaining[l]) || hold[l] != 4'd0)
        lane_enable[l] <= 1'b1;
      else if (state == STEP)
        lane_enable[l] <= participate_next[l];
      else
        lane_enable[l] <= state_next == WAIT && participate[l];
    end
    norm_enable <= state_next != IDLE;
    if (rst) begin
      hold <= '0;
      lane_enable <= '0;
      norm_enable <= 1'b0;
    end
  end

  // Group start and credit
  always_ff @(posedge clk) begin
    if (rst) begin
      grp_start <= 1'b0;
      credit <= 1'b0;
    end else begin
      grp_start <= header && state == IDLE;
      credit <= state == RESULT && (result_sent || delivered);
    end
  end

  // The result can leave before or after the last reflector is taken
  always_ff @(posedge clk) begin
    if (rst || state == IDLE)
      delivered <= 1'b0;
    else if (result_sent)
      delivered <= 1'b1;
  end

  // Reflector due for the latency check
  always_ff @(posedge clk) begin
    if (rst || ref_take)
      norm_seen <= 1'b0;
    else if (norm_last)
      norm_seen <= 1'b1;
    wait_first <= state_next == WAIT && state != WAIT;
  end

  assign reflector_due = participate & {LANES{state == WAIT && (norm_last || (norm_seen && wait_first))}};

endmodule
