// ============================================================================
// icg_model.sv
// Simulation model of the kit's integrated clock gate
// ============================================================================

// The Liberty view describes this cell by a state table, which the model
// generator skips, so the gate is modelled here: a latch open while CLK is low
// holds ENA or SE, and GCLK is CLK and the latch.

module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @*
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

// The larger drive of the same gate, which the top's copies of the slice clock
// gates use (flow/gate_clones.tcl): the same function
module ICGx3_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  ICGx1_ASAP7_75t_R u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));

endmodule
