/* Bad case of the cell table: a flop named as a spare, but of another master than the mix's */

module crg_part(clk, rst_n, stat_ready);
  input clk;
  wire clk;
  input rst_n;
  wire rst_n;
  output stat_ready;
  wire stat_ready;
  wire _000_;
  wire _001_;
  wire spare_0_tie_low;
  INVx1_ASAP7_75t_L _002_ (
    .A(_000_),
    .Y(stat_ready)
  );
  AND2x2_ASAP7_75t_L _003_ (
    .A(rst_n),
    .B(_000_),
    .Y(_001_)
  );
  DFFHQNx1_ASAP7_75t_L \stat_ready$_SDFF_PN0_  (
    .CLK(clk),
    .D(_001_),
    .QN(_000_)
  );
  TIELOx1_ASAP7_75t_R spare_0_tie_low (
    .L(spare_0_tie_low)
  );
  INVx1_ASAP7_75t_R spare_0_inv_0 (
    .A(spare_0_tie_low),
    .Y()
  );
  DFFHQNx1_ASAP7_75t_L spare_0_flop (
    .CLK(clk),
    .D(spare_0_tie_low),
    .QN()
  );
endmodule
