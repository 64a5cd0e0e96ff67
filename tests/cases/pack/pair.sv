module pair (
  input  logic din,
  input  logic sin,
  output logic rise_bit,
  output logic fall_bit
);

  logic rx_clk;

  assign rx_clk = din ^ sin;

  always_ff @(posedge rx_clk) rise_bit <= din;

  always_ff @(negedge rx_clk) fall_bit <= din;

endmodule
