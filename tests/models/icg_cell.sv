// the module carries the kit cell name that dmc_clock_gate instantiates
/* verilator lint_off DECLFILENAME */
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  // latch open while CLK is low
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
/* verilator lint_on DECLFILENAME */
