module fhc_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic rst
);

  logic first_stage;

  // reset_n is sampled like any asynchronous input, so assertion also waits two clock edges
  always_ff @(posedge clk) begin
    first_stage <= ~reset_n;
    rst <= first_stage;
  end

endmodule
