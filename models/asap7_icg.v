// ASAP7 clock gate models

// Latch the enable while CLK is low and pass CLK while it is latched high.
// The Liberty view describes this cell by a state table, which read_liberty skips.
module asap7_icg (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enabled;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enabled = ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule

module ICGx1_ASAP7_75t_R (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  asap7_icg u_icg (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx1_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  asap7_icg u_icg (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx1_ASAP7_75t_SL (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  asap7_icg u_icg (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx1_ASAP7_75t_SRAM (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  asap7_icg u_icg (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
