// Simulation model of the kit's integrated clock gate, for the project's own simulator runs.
// The sign-off bench takes its kit cell models from the library instead, so this file is not in the design description.
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_latch;

  always_latch begin
    if (!CLK)
      open_latch = ENA | SE;
  end

  assign GCLK = CLK & open_latch;

endmodule
