// Simulation models of the kit's larger clock gates, which act as ICGx2

module ICGx3_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx2_ASAP7_75t_L gate (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx4_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx2_ASAP7_75t_L gate (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx5_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx2_ASAP7_75t_L gate (.CLK, .ENA, .SE, .GCLK);
endmodule
