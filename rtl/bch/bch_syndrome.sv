module bch_syndrome #(
  parameter int BITS = 8
) (
  input  logic                                    clk,
  input  logic                                    clear,
  input  logic                                    enable,
  input  logic [BITS-1:0]                         data,
  output logic [bch_pkg::BCH_T*bch_pkg::GF_M-1:0] remainders
);

  import bch_pkg::*;

  // slice j keeps the received polynomial modulo the minimal polynomial of alpha^(2j+1); the syndromes
  // of that class are this remainder evaluated at their own powers of alpha, which the key-equation
  // engine does once a sector
  for (genvar j = 0; j < BCH_T; j++) begin : odd
    localparam logic [GF_M:0] MINIMAL = minimal_polynomial(2 * j + 1);

    always_ff @(posedge clk) begin
      if (clear) remainders[j*GF_M +: GF_M] <= '0;
      else if (enable) remainders[j*GF_M +: GF_M] <= remainder_step(remainders[j*GF_M +: GF_M], 8'(data), BITS,
                                                                             MINIMAL[GF_M-1:0]);
    end
  end

endmodule
