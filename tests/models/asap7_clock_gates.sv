// The kit's other clock gates, which differ from ICGx1 only in drive.
module ICGx2_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx1_ASAP7_75t_R gate (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx2p67DC_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx1_ASAP7_75t_R gate (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx3_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx1_ASAP7_75t_R gate (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx4_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx1_ASAP7_75t_R gate (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx4DC_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx1_ASAP7_75t_R gate (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx5_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx1_ASAP7_75t_R gate (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx5p33DC_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx1_ASAP7_75t_R gate (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx6p67DC_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx1_ASAP7_75t_R gate (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx8DC_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx1_ASAP7_75t_R gate (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx1_ASAP7_75t_R gate (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx2_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx1_ASAP7_75t_R gate (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx2p67DC_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx1_ASAP7_75t_R gate (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx3_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx1_ASAP7_75t_R gate (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx4_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx1_ASAP7_75t_R gate (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx4DC_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx1_ASAP7_75t_R gate (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx5_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx1_ASAP7_75t_R gate (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx5p33DC_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx1_ASAP7_75t_R gate (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx6p67DC_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx1_ASAP7_75t_R gate (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx8DC_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx1_ASAP7_75t_R gate (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx1_ASAP7_75t_SL (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx1_ASAP7_75t_R gate (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx2_ASAP7_75t_SL (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx1_ASAP7_75t_R gate (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx2p67DC_ASAP7_75t_SL (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx1_ASAP7_75t_R gate (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx3_ASAP7_75t_SL (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx1_ASAP7_75t_R gate (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx4_ASAP7_75t_SL (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx1_ASAP7_75t_R gate (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx4DC_ASAP7_75t_SL (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx1_ASAP7_75t_R gate (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx5_ASAP7_75t_SL (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx1_ASAP7_75t_R gate (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx5p33DC_ASAP7_75t_SL (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx1_ASAP7_75t_R gate (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx6p67DC_ASAP7_75t_SL (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx1_ASAP7_75t_R gate (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx8DC_ASAP7_75t_SL (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx1_ASAP7_75t_R gate (.CLK, .ENA, .SE, .GCLK);
endmodule
