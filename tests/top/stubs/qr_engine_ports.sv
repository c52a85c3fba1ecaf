// Port list of qr_engine as a black box, for synthesis of the top alone
(* blackbox *)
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
endmodule
