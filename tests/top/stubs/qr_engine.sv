// Behavioural stand-in for qr_engine in the top-level harness. It checks the
// group bus protocol and returns a result some cycles after the last beat:
// the rate is the low 20 bits of the noise field, so a test sets the order.
module qr_engine #(
  parameter int LANES = 4
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         grp_valid,
  input  logic         grp_first,
  input  logic         grp_last,
  input  logic [127:0] grp_data,
  output logic         grp_credit,
  output logic         rate_valid,
  input  logic         rate_ready,
  output logic [51:0]  rate_data,
  input  logic [2:0]   cfg_id,
  output logic [3:0]   stat_sat,
  output logic         stat_floor,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // Port registers
  logic         reset_q;
  logic         valid_q;
  logic         first_q;
  logic         last_q;
  logic [127:0] data_q;
  logic         ready_q;

  always_ff @(posedge clk_core) begin
    reset_q <= !rst_core_n;
    valid_q <= grp_valid;
    first_q <= grp_first;
    last_q <= grp_last;
    data_q <= grp_data;
    ready_q <= rate_ready;
  end

  // Group reception
  logic [5:0]   beats;
  logic [5:0]   expected;
  logic         receiving;
  logic         has_credit;
  logic [51:0]  pending;
  logic [127:0] header;
  int           last_cycle;
  int           cycle;
  int           finish_at;
  logic         computing;
  logic [51:0]  queue [$];
  logic         credit_pulse;
  logic         valid_pulse;
  logic [3:0]   sat_pulse;
  logic         floor_pulse;
  int           latency;
  bit           seen_reset = 1'b0;

  initial begin
    if (!$value$plusargs("stub_latency=%d", latency)) begin
      latency = 40;
    end
  end

  always_ff @(posedge clk_core) begin
    cycle <= cycle + 1;
    credit_pulse <= 1'b0;
    valid_pulse <= 1'b0;
    sat_pulse <= 4'd0;
    floor_pulse <= 1'b0;
    if (reset_q) begin
      seen_reset <= 1'b1;
      receiving <= 1'b0;
      has_credit <= 1'b1;
      computing <= 1'b0;
      queue.delete();
      last_cycle <= -10;
    end else if (seen_reset) begin
      if (valid_q) begin
        if (cycle - last_cycle < 2) begin
          $error("u_qr_%0d: beats %0d cycles apart", cfg_id, cycle - last_cycle);
        end
        last_cycle <= cycle;
        if (first_q) begin
          if (receiving) begin
            $error("u_qr_%0d: header inside a group", cfg_id);
          end
          if (!has_credit) begin
            $error("u_qr_%0d: header without a credit", cfg_id);
          end
          if (data_q[59:56] == 0 || data_q[59:56] > 8) begin
            $error("u_qr_%0d: bad K reached the partition", cfg_id);
          end
          has_credit <= 1'b0;
          receiving <= 1'b1;
          header <= data_q;
          beats <= 0;
          expected <= {data_q[59:56], 2'b00};
          if (last_q) begin
            $error("u_qr_%0d: header marked last", cfg_id);
          end
        end else begin
          if (!receiving) begin
            $error("u_qr_%0d: data beat outside a group", cfg_id);
          end
          beats <= beats + 1;
          if (last_q != (beats + 1 == expected)) begin
            $error("u_qr_%0d: grp_last %0d at beat %0d of %0d", cfg_id, last_q, beats + 1, expected);
          end
          if (last_q) begin
            receiving <= 1'b0;
            computing <= 1'b1;
            finish_at <= cycle + latency + 3 * cfg_id;
          end
        end
      end

      // Result, credit a few cycles before it so two groups can overlap
      if (computing && cycle == finish_at - 6) begin
        credit_pulse <= 1'b1;
        has_credit <= 1'b1;
      end
      if (computing && cycle == finish_at) begin
        computing <= 1'b0;
        queue.push_back({cfg_id, header[61], header[47:32], header[55:48], header[59:56], header[19:0]});
        sat_pulse <= header[27:24];
        floor_pulse <= header[28];
      end
      if (queue.size() != 0 && ready_q && !valid_pulse) begin
        valid_pulse <= 1'b1;
        pending <= queue.pop_front();
      end
    end
  end

  // Output registers
  assign grp_credit = credit_pulse;
  assign rate_valid = valid_pulse;
  assign rate_data = pending;
  assign stat_sat = sat_pulse;
  assign stat_floor = floor_pulse;
  assign scan_out = 2'b00;

  // Last stamped shift, seen by the harness
  logic [1:0] shift_seen;
  always_ff @(posedge clk_core) begin
    if (valid_q && first_q) begin
      shift_seen <= data_q[63:62];
    end
  end

endmodule
