// Core side of the register crossing. The fab side raises a request with the
// address and write data held, this side performs the access once, holds the
// read data and raises the acknowledge, and both return to zero. The handshake
// is held idle while either domain is in reset, and the registers themselves
// are cleared only by the core reset.
module core_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        fab_active,

  input  logic        request,
  input  logic [9:0]  request_address,
  input  logic        request_write,
  input  logic [2:0]  request_wdata,
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic        core_ready,
  output logic        irq_level,

  output logic [2:0]  shift,
  output logic        snapshot,
  input  logic [47:0] cycles_snap,
  input  logic [31:0] counter_snap [14],

  input  logic        irq_malformed,
  input  logic        irq_saturation,
  input  logic        irq_incomplete
);

  localparam logic [9:0] WORD_SHIFT = 10'h002;
  localparam logic [9:0] WORD_SNAP = 10'h003;
  localparam logic [9:0] WORD_IRQ_EN = 10'h004;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h005;
  localparam logic [9:0] WORD_CYCLES_LO = 10'h040;
  localparam logic [9:0] WORD_CYCLES_HI = 10'h041;

  logic        request_sync;
  logic        fab_active_sync;
  logic        idle;
  logic        access;
  logic        write;
  logic        snap_taken;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_status;
  logic [2:0]  irq_set;
  logic [2:0]  irq_clear;
  logic [31:0] read_value;

  // Synchronizers
  sync_2ff u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (request),
    .q   (request_sync)
  );

  sync_2ff u_fab_active_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (fab_active),
    .q   (fab_active_sync)
  );

  // Four-phase handshake
  assign idle = rst | !fab_active_sync;
  assign access = !idle & request_sync & !acknowledge;
  assign write = access & request_write;

  always_ff @(posedge clk) begin
    if (idle) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // Registers
  assign irq_set = {irq_incomplete, irq_saturation, irq_malformed};
  assign irq_clear = (write && request_address == WORD_IRQ_STATUS) ? request_wdata[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      shift <= 3'd5;
      snap_taken <= 1'b0;
      snapshot <= 1'b0;
      irq_enable <= 3'd0;
      irq_status <= 3'd0;
      irq_level <= 1'b0;
    end else begin
      snapshot <= 1'b0;
      if (write && request_address == WORD_SHIFT && request_wdata[2:0] >= 3'd2 && request_wdata[2:0] <= 3'd5) begin
        shift <= request_wdata[2:0];
      end
      if (write && request_address == WORD_SNAP && request_wdata[0]) begin
        snapshot <= 1'b1;
        snap_taken <= 1'b1;
      end
      if (write && request_address == WORD_IRQ_EN) begin
        irq_enable <= request_wdata[2:0];
      end
      // An event in the cycle of a clear keeps its bit set
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // Read
  always_comb begin
    read_value = 32'd0;
    case (request_address)
      WORD_SHIFT: read_value = {29'd0, shift};
      WORD_SNAP: read_value = {31'd0, snap_taken};
      WORD_IRQ_EN: read_value = {29'd0, irq_enable};
      WORD_IRQ_STATUS: read_value = {29'd0, irq_status};
      WORD_CYCLES_LO: read_value = cycles_snap[31:0];
      WORD_CYCLES_HI: read_value = {16'd0, cycles_snap[47:32]};
      default: begin
        if (request_address >= 10'h042 && request_address <= 10'h04f) begin
          read_value = counter_snap[request_address[3:0] - 4'd2];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (access && !request_write) begin
      read_data <= read_value;
    end
  end

endmodule
