// Delayed kit flops and watched macros

`timescale 1ps/1ps

// Report unknown values in the top's state
// The clamp check arms it. A flop or macro output that changes to a value
// with an X or Z bit while it is armed is reported here. Flops with a reset
// are watched from the end of reset on (reset_armed), the others only once
// traffic has written known data into them (armed).
module crg_watch;

  reg     armed = 1'b0;
  reg     reset_armed = 1'b0;
  integer events = 0;
  integer known_flops = 0;
  integer unknown_flops = 0;
  integer reset_flops = 0;
  integer unknown_reset_flops = 0;
  integer listed = 0;
  event   census;
  string  names [$];
  int     counts [$];

  // Decide what counts as unknown
  // Unknown is meant as in section 2.1 of "Simularea rapidă a defectelor
  // modelelor paralele pentru circuitele cu trei stări şi ieşiri
  // bidirecţionale". Icarus has X and Z but no U, so a bit that is X or Z
  // counts as unknown, and a Z at a clamp output is as bad as an X.
  function automatic bit unknown(input logic [255:0] value);
    return ^value === 1'bx;
  endfunction

  // Print the first time each signal goes unknown and count the rest
  task automatic report(input string name, input string value);
    int index;
    events = events + 1;
    index = -1;
    foreach (names[i])
      if (names[i] == name)
        index = i;
    if (index < 0) begin
      names.push_back(name);
      counts.push_back(1);
      if (names.size() <= 40)
        $display("UNKNOWN at %0t ps: %s = %s", $time, name, value);
    end else
      counts[index] = counts[index] + 1;
  endtask

  task automatic summary;
    foreach (names[i])
      if (i < 40)
        $display("  %s went unknown %0d times", names[i], counts[i]);
    if (names.size() > 40)
      $display("  and %0d more signals", names.size() - 40);
  endtask

  // Count the flops that hold a known value
  // Flops with a reset must all be known once the reset has acted, so a few
  // of those that are not are named.
  task automatic count_flops;
    known_flops = 0;
    unknown_flops = 0;
    reset_flops = 0;
    unknown_reset_flops = 0;
    listed = 0;
    -> census;
    #1;
  endtask

  task automatic count_flop(input string name, input reg value, input bit has_reset);
    if (has_reset)
      reset_flops = reset_flops + 1;
    if (!unknown(value))
      known_flops = known_flops + 1;
    else begin
      unknown_flops = unknown_flops + 1;
      if (has_reset) begin
        unknown_reset_flops = unknown_reset_flops + 1;
        listed = listed + 1;
        if (listed <= 10)
          $display("  unknown flop with a reset: %s", name);
      end
    end
  endtask

endmodule

// Give each flop 20 ps from clock to output
// The kit's models switch Q in the same time step as the clock edge, while
// the partitions' RTL flops are clocked a few delta cycles later through the
// clock gates. The delay keeps them from taking the value of an edge that
// they should miss, whatever order Icarus evaluates the two in.
module crg_sim_DFFHQNx1 #(
  parameter bit HAS_RESET = 1'b0
) (QN, D, CLK);
  output QN;
  input  D, CLK;

  wire cell_out;
  reg  state;

  DFFHQNx1_ASAP7_75t_R u_cell (
    .QN     (cell_out),
    .D      (D),
    .CLK    (CLK)
  );

  always @(cell_out)
    state <= #20 cell_out;

  assign QN = state;

  always @(state)
    if ((crg_watch.armed || HAS_RESET && crg_watch.reset_armed) && crg_watch.unknown(state))
      crg_watch.report($sformatf("%m"), $sformatf("%b", state));

  always @(crg_watch.census)
    crg_watch.count_flop($sformatf("%m"), state, HAS_RESET);
endmodule

// Other drive strengths
module crg_sim_DFFHQNx2 #(
  parameter bit HAS_RESET = 1'b0
) (QN, D, CLK);
  output QN;
  input  D, CLK;

  wire cell_out;
  reg  state;

  DFFHQNx2_ASAP7_75t_R u_cell (
    .QN     (cell_out),
    .D      (D),
    .CLK    (CLK)
  );

  always @(cell_out)
    state <= #20 cell_out;

  assign QN = state;

  always @(state)
    if ((crg_watch.armed || HAS_RESET && crg_watch.reset_armed) && crg_watch.unknown(state))
      crg_watch.report($sformatf("%m"), $sformatf("%b", state));

  always @(crg_watch.census)
    crg_watch.count_flop($sformatf("%m"), state, HAS_RESET);
endmodule

module crg_sim_DFFHQNx3 #(
  parameter bit HAS_RESET = 1'b0
) (QN, D, CLK);
  output QN;
  input  D, CLK;

  wire cell_out;
  reg  state;

  DFFHQNx3_ASAP7_75t_R u_cell (
    .QN     (cell_out),
    .D      (D),
    .CLK    (CLK)
  );

  always @(cell_out)
    state <= #20 cell_out;

  assign QN = state;

  always @(state)
    if ((crg_watch.armed || HAS_RESET && crg_watch.reset_armed) && crg_watch.unknown(state))
      crg_watch.report($sformatf("%m"), $sformatf("%b", state));

  always @(crg_watch.census)
    crg_watch.count_flop($sformatf("%m"), state, HAS_RESET);
endmodule

module crg_sim_DFFHQx4 #(
  parameter bit HAS_RESET = 1'b0
) (Q, D, CLK);
  output Q;
  input  D, CLK;

  wire cell_out;
  reg  state;

  DFFHQx4_ASAP7_75t_R u_cell (
    .Q      (cell_out),
    .D      (D),
    .CLK    (CLK)
  );

  always @(cell_out)
    state <= #20 cell_out;

  assign Q = state;

  always @(state)
    if ((crg_watch.armed || HAS_RESET && crg_watch.reset_armed) && crg_watch.unknown(state))
      crg_watch.report($sformatf("%m"), $sformatf("%b", state));

  always @(crg_watch.census)
    crg_watch.count_flop($sformatf("%m"), state, HAS_RESET);
endmodule

// Scan flops of the final netlist
module crg_sim_SDFHx1 #(
  parameter bit HAS_RESET = 1'b0
) (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;

  wire cell_out;
  reg  state;

  SDFHx1_ASAP7_75t_R u_cell (
    .QN     (cell_out),
    .D      (D),
    .SE     (SE),
    .SI     (SI),
    .CLK    (CLK)
  );

  always @(cell_out)
    state <= #20 cell_out;

  assign QN = state;

  always @(state)
    if ((crg_watch.armed || HAS_RESET && crg_watch.reset_armed) && crg_watch.unknown(state))
      crg_watch.report($sformatf("%m"), $sformatf("%b", state));

  always @(crg_watch.census)
    crg_watch.count_flop($sformatf("%m"), state, HAS_RESET);
endmodule

module crg_sim_SDFHx2 #(
  parameter bit HAS_RESET = 1'b0
) (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;

  wire cell_out;
  reg  state;

  SDFHx2_ASAP7_75t_R u_cell (
    .QN     (cell_out),
    .D      (D),
    .SE     (SE),
    .SI     (SI),
    .CLK    (CLK)
  );

  always @(cell_out)
    state <= #20 cell_out;

  assign QN = state;

  always @(state)
    if ((crg_watch.armed || HAS_RESET && crg_watch.reset_armed) && crg_watch.unknown(state))
      crg_watch.report($sformatf("%m"), $sformatf("%b", state));

  always @(crg_watch.census)
    crg_watch.count_flop($sformatf("%m"), state, HAS_RESET);
endmodule

module crg_sim_SDFHx3 #(
  parameter bit HAS_RESET = 1'b0
) (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;

  wire cell_out;
  reg  state;

  SDFHx3_ASAP7_75t_R u_cell (
    .QN     (cell_out),
    .D      (D),
    .SE     (SE),
    .SI     (SI),
    .CLK    (CLK)
  );

  always @(cell_out)
    state <= #20 cell_out;

  assign QN = state;

  always @(state)
    if ((crg_watch.armed || HAS_RESET && crg_watch.reset_armed) && crg_watch.unknown(state))
      crg_watch.report($sformatf("%m"), $sformatf("%b", state));

  always @(crg_watch.census)
    crg_watch.count_flop($sformatf("%m"), state, HAS_RESET);
endmodule

module crg_sim_SDFHx4 #(
  parameter bit HAS_RESET = 1'b0
) (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;

  wire cell_out;
  reg  state;

  SDFHx4_ASAP7_75t_R u_cell (
    .QN     (cell_out),
    .D      (D),
    .SE     (SE),
    .SI     (SI),
    .CLK    (CLK)
  );

  always @(cell_out)
    state <= #20 cell_out;

  assign QN = state;

  always @(state)
    if ((crg_watch.armed || HAS_RESET && crg_watch.reset_armed) && crg_watch.unknown(state))
      crg_watch.report($sformatf("%m"), $sformatf("%b", state));

  always @(crg_watch.census)
    crg_watch.count_flop($sformatf("%m"), state, HAS_RESET);
endmodule


// Set and reset flop of the TAP
module crg_sim_DFFASRHQNx1 #(
  parameter bit HAS_RESET = 1'b0
) (QN, D, RESETN, SETN, CLK);
  output QN;
  input  D, RESETN, SETN, CLK;

  wire cell_out;
  reg  state;

  DFFASRHQNx1_ASAP7_75t_R u_cell (
    .QN     (cell_out),
    .D      (D),
    .RESETN (RESETN),
    .SETN   (SETN),
    .CLK    (CLK)
  );

  always @(cell_out)
    state <= #20 cell_out;

  assign QN = state;

  always @(state)
    if ((crg_watch.armed || HAS_RESET && crg_watch.reset_armed) && crg_watch.unknown(state))
      crg_watch.report($sformatf("%m"), $sformatf("%b", state));

  always @(crg_watch.census)
    crg_watch.count_flop($sformatf("%m"), state, HAS_RESET);
endmodule

// Watch the cell buffer RAM
// A write with an unknown enable, address or word, and read data that
// changes to unknown, both leave unknown state in the top.
module crg_sim_fakeram7_64x256 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [255:0] rd_out;
  input [5:0] addr_in;
  input we_in;
  input [255:0] wd_in;
  input clk;
  input ce_in;

  fakeram7_64x256 u_model (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

  always @(rd_out)
    if (crg_watch.armed && crg_watch.unknown(rd_out))
      crg_watch.report($sformatf("%m.rd_out"), $sformatf("%h", rd_out));

  always @(posedge clk)
    if (crg_watch.armed && ce_in !== 1'b0
        && (crg_watch.unknown({ce_in, we_in, addr_in}) || (we_in === 1'b1 && crg_watch.unknown(wd_in))))
      crg_watch.report($sformatf("%m write"), $sformatf("ce %b we %b address %b", ce_in, we_in, addr_in));
endmodule

// Partition with forceable outputs
// Icarus cannot force the partition's output variables, which its RTL
// drives from processes, so the clamp check forces these nets instead.
module crg_sim_crg_part (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        enq0_valid,
  input  wire [21:0] enq0_data,
  output wire        enq0_credit,
  input  wire        enq1_valid,
  input  wire [21:0] enq1_data,
  output wire        enq1_credit,
  output wire        inc_valid,
  output wire [35:0] inc_data,
  input  wire        inc_credit,
  input  wire        gin0_valid,
  input  wire [29:0] gin0_data,
  output wire        gin0_credit,
  input  wire        gin1_valid,
  input  wire [29:0] gin1_data,
  output wire        gin1_credit,
  input  wire        csr_req,
  input  wire        csr_wr,
  input  wire [7:0]  csr_addr,
  input  wire [31:0] csr_wdata,
  output wire        csr_ack,
  output wire [31:0] csr_rdata,
  input  wire [27:0] cfg_size_thresh,
  input  wire [3:0]  cfg_age_thresh,
  input  wire        cfg_drain,
  output wire        stat_ready,
  output wire        stat_idle,
  input  wire        mbist_run,
  input  wire [3:0]  mbist_sel,
  output wire        mbist_done,
  output wire [3:0]  mbist_fail,
  input  wire        scan_en,
  input  wire        scan_mode,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out
);

  crg_part u_core (
    .clk             (clk),
    .rst_n           (rst_n),
    .enq0_valid      (enq0_valid),
    .enq0_data       (enq0_data),
    .enq0_credit     (enq0_credit),
    .enq1_valid      (enq1_valid),
    .enq1_data       (enq1_data),
    .enq1_credit     (enq1_credit),
    .inc_valid       (inc_valid),
    .inc_data        (inc_data),
    .inc_credit      (inc_credit),
    .gin0_valid      (gin0_valid),
    .gin0_data       (gin0_data),
    .gin0_credit     (gin0_credit),
    .gin1_valid      (gin1_valid),
    .gin1_data       (gin1_data),
    .gin1_credit     (gin1_credit),
    .csr_req         (csr_req),
    .csr_wr          (csr_wr),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .cfg_size_thresh (cfg_size_thresh),
    .cfg_age_thresh  (cfg_age_thresh),
    .cfg_drain       (cfg_drain),
    .stat_ready      (stat_ready),
    .stat_idle       (stat_idle),
    .mbist_run       (mbist_run),
    .mbist_sel       (mbist_sel),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

endmodule
