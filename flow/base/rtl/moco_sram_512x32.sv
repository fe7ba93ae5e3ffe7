// Snapshot SRAM macro

module moco_sram_512x32 (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din
);

  logic macro_men;
  logic macro_bist_men;

  // Keep both ports idle through a scan shift. Shift loads the enables with
  // chain data, which would access the array at random and break the idle
  // cycle around A_BIST_EN.
  assign macro_men = men && !scan_en;
  assign macro_bist_men = bist_men && !scan_en;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clock),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clock),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}})
  );

  // Arm the check at the first reset. Before it the simulation starts from a
  // random state, which the macro's rule does not cover.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(negedge reset_n) begin
    reset_seen <= 1'b1;
  end

  // The macro needs an idle cycle on both ports before and after each change
  // of A_BIST_EN, so check the last cycle with the old and the first with the new value.
  assert property (@(posedge clock) disable iff (!reset_n || !reset_seen)
                   (bist_en == $past(bist_en))
                   || (!macro_men && !macro_bist_men && !$past(macro_men) && !$past(macro_bist_men)));

endmodule
