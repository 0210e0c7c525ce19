// Two-port 512x32 SRAM with port A writing and port B reading.
module rpt_sram_2p512x32 (
  input  logic        a_clk,
  input  logic        a_en,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_data,
  input  logic        b_clk,
  input  logic        b_en,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_data,
  input  logic        scan_en
);

  // Shift must never disturb the array, so both enables are held off while scan_en is high.
  logic a_access;
  logic b_access;
  logic [31:0] a_dout_unused;

  assign a_access = a_en & ~scan_en;
  assign b_access = b_en & ~scan_en;

  // The datasheet asks for A_DLY and B_DLY tied high.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_access),
    .A_WEN       (a_access),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout_unused),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (b_clk),
    .B_MEN       (b_access),
    .B_WEN       (1'b0),
    .B_REN       (b_access),
    .B_ADDR      (b_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_data),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
