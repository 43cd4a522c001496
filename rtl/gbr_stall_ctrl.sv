// ----------------------------------------------------------------------------
// gbr_stall_ctrl.sv    Advance and root clock-gate enables
// ----------------------------------------------------------------------------

module gbr_stall_ctrl #(
  parameter int LANES = 5
) (
  input  logic             stop_q,
  input  logic             hold,
  output logic             advance,

  input  logic             writer_busy,
  input  logic             write_load,
  input  logic             generator_busy,
  input  logic             regs_busy,
  input  logic             read_busy,
  input  logic [LANES-1:0] lane_busy,
  input  logic             dose_busy,

  output logic             writer_enable,
  output logic             write_enable,
  output logic             generator_enable,
  output logic             regs_enable,
  output logic             read_enable,
  output logic [LANES-1:0] lane_enable,
  output logic             dose_enable
);

  // Both terms come straight from flip-flops
  assign advance = ~(stop_q | hold);

  // Regions that never wait for advance
  assign writer_enable    = writer_busy;
  assign write_enable     = write_load;
  assign generator_enable = generator_busy;
  assign regs_enable      = regs_busy;

  // Read pipeline regions
  assign read_enable = advance & read_busy;
  assign lane_enable = {LANES{advance}} & lane_busy;
  assign dose_enable = advance & dose_busy;

endmodule
