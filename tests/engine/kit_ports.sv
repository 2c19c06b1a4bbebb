// Port lists of the kit cells that the engine instantiates, for lint only
/* verilator lint_off UNUSEDSIGNAL */
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  assign GCLK = CLK;
endmodule
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input logic A_CLK, input logic A_MEN, input logic A_WEN, input logic A_REN,
  input logic [7:0] A_ADDR, input logic [63:0] A_DIN, input logic A_DLY,
  output logic [63:0] A_DOUT, input logic [63:0] A_BM,
  input logic A_BIST_CLK, input logic A_BIST_EN, input logic A_BIST_MEN, input logic A_BIST_WEN,
  input logic A_BIST_REN, input logic [7:0] A_BIST_ADDR, input logic [63:0] A_BIST_DIN, input logic [63:0] A_BIST_BM);
  assign A_DOUT = '0;
endmodule
/* verilator lint_on UNUSEDSIGNAL */
