/* Bad case of the cell table: two instances on one line, so the line count misses one */

module crg_part(clk, rst_n, stat_ready);
  input clk;
  wire clk;
  input rst_n;
  wire rst_n;
  output stat_ready;
  wire stat_ready;
  wire _000_;
  wire _001_;
  INVx1_ASAP7_75t_L _002_ (
    .A(_000_),
    .Y(stat_ready)
  );
  AND2x2_ASAP7_75t_L _003_ ( .A(rst_n), .B(_000_), .Y(_001_) ); BUFx2_ASAP7_75t_L _004_ ( .A(_001_), .Y() );
  DFFHQNx1_ASAP7_75t_L \stat_ready$_SDFF_PN0_  (
    .CLK(clk),
    .D(_001_),
    .QN(_000_)
  );
endmodule
