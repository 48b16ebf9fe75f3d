// Planted case: an empty tile for the flat timing cases
module cpe_tile (
  input clk
);
endmodule
