// Delayed kit flops and watched macros

`timescale 1ps/1ps

// Report unknown values in the top's state
// The clamp check arms it. A flop or macro output that changes to a value
// with an X or Z bit while it is armed is reported here. Flops with a reset
// are watched from the end of reset on (reset_armed), the others only once
// traffic has written known data into them (armed). Once every flop of the
// top holds a known value, the value at each top flop's input at its clock
// edge is watched too (inputs_armed).
module crg_watch;

  reg     armed = 1'b0;
  reg     reset_armed = 1'b0;
  reg     inputs_armed = 1'b0;
  integer events = 0;
  integer faults = 0;
  integer known_flops = 0;
  integer unknown_flops = 0;
  integer reset_flops = 0;
  integer unknown_reset_flops = 0;
  integer spare_flops = 0;
  integer listed = 0;
  event   census;
  event   rail_off;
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

  // Name a block as in the design
  // Icarus gives escaped names with their backslash and closing space, and
  // the testbench adds its own top, dut and the partition wrapper's u_core.
  function automatic string design_path(input string scope);
    string plain;
    int    dots;
    plain = "";
    dots = 0;
    for (int i = 0; i < scope.len(); i++) begin
      if (dots < 2) begin
        if (scope[i] == ".")
          dots++;
      end else if (scope[i] != "\\" && scope[i] != " ")
        plain = $sformatf("%s%c", plain, scope[i]);
    end
    if (plain.len() > 14 && plain.substr(7, 13) == ".u_core")
      plain = {plain.substr(0, 6), plain.substr(14, plain.len() - 1)};
    return plain;
  endfunction

  // Tell whether a scope lies in u_part2 or u_part3
  function automatic bit on_switched_rail(input string scope);
    for (int i = 0; i + 8 < scope.len(); i++)
      if (scope.substr(i, i + 8) == ".u_part2." || scope.substr(i, i + 8) == ".u_part3.")
        return 1'b1;
    return 1'b0;
  endfunction

  // Read a stuck-at fault given as PATH:ROW:BIT:VALUE
  task automatic read_fault(input string spec, output string path, output int row,
                            output int index, output bit value);
    int    colon [3];
    int    found;
    string field;
    found = 0;
    for (int i = 0; i < spec.len() && found < 3; i++)
      if (spec[i] == ":") begin
        colon[found] = i;
        found++;
      end
    if (found < 3) begin
      $display("ERROR: cannot read the fault '%s', expected PATH:ROW:BIT:VALUE", spec);
      path = "";
      row = 0;
      index = 0;
      value = 1'b0;
      return;
    end
    path = spec.substr(0, colon[0] - 1);
    field = spec.substr(colon[0] + 1, colon[1] - 1);
    row = field.atoi();
    field = spec.substr(colon[1] + 1, colon[2] - 1);
    index = field.atoi();
    field = spec.substr(colon[2] + 1, spec.len() - 1);
    value = field.atoi() != 0;
  endtask

  // Count the flops that hold a known value
  // Flops with a reset must all be known once the reset has acted, so a few
  // of those that are not are named.
  task automatic count_flops;
    known_flops = 0;
    unknown_flops = 0;
    reset_flops = 0;
    unknown_reset_flops = 0;
    spare_flops = 0;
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
// An unused spare flop (SPARE, set by prepare_netlist.py by the spare rule
// for a spare flop whose D is on its cluster's tie net) is left out of the
// census: the top's spare flops with the asynchronous set and reset have
// their clock tied and stay unknown. A spare that an ECO uses counts as any
// other flop.
// The kit's models switch Q in the same time step as the clock edge, while
// RTL flops elsewhere in the testbench are clocked a few delta cycles later
// through the clock gates. The delay keeps them from taking the value of an
// edge that they should miss, whatever order Icarus evaluates the two in.
module crg_sim_flop #(
  parameter bit HAS_RESET = 1'b0,
  parameter bit IN_PARTITION = 1'b0,
  parameter bit SPARE = 1'b0
) (out, cell_out, clock, data, scan_enable, scan_data);
  output out;
  input  cell_out, clock, data, scan_enable, scan_data;

  reg state;

  always @(cell_out)
    state <= #20 cell_out;

  assign out = state;

  generate
    if (IN_PARTITION) begin : g_rail
      // Lose the value while VDD_SW is off
      // A flop of u_part2 or u_part3 reads X from the rail's turn-off until
      // its next clock edge, which is the first one after the turn-on. The
      // kit's model inside keeps its old value, so the edge's value is taken
      // from it afterwards even when it did not change.
      bit switched;

      initial switched = crg_watch.on_switched_rail($sformatf("%m"));

      always begin
        @(crg_watch.rail_off);
        if (switched) begin
          state = 1'bx;
          @(posedge clock);
          #20 state = cell_out;
        end
      end
    end else begin : g_watch
      always @(state)
        if ((crg_watch.armed || HAS_RESET && crg_watch.reset_armed) && crg_watch.unknown(state))
          crg_watch.report($sformatf("%m"), $sformatf("%b", state));

      // Check the value taken at each clock edge
      always @(posedge clock)
        if (crg_watch.inputs_armed && crg_watch.unknown({scan_enable, scan_enable ? scan_data : data}))
          crg_watch.report($sformatf("%m input"), $sformatf("D %b SE %b SI %b", data, scan_enable, scan_data));

      always @(crg_watch.census)
        if (SPARE)
          crg_watch.spare_flops = crg_watch.spare_flops + 1;
        else
          crg_watch.count_flop($sformatf("%m"), state, HAS_RESET);
    end
  endgenerate
endmodule

// Kit flops with the delay
module crg_sim_DFFHQNx1 #(
  parameter bit HAS_RESET = 1'b0,
  parameter bit IN_PARTITION = 1'b0,
  parameter bit SPARE = 1'b0
) (QN, D, CLK);
  output QN;
  input  D, CLK;

  wire cell_out;

  DFFHQNx1_ASAP7_75t_R u_cell (
    .QN     (cell_out),
    .D      (D),
    .CLK    (CLK)
  );

  crg_sim_flop #(.HAS_RESET(HAS_RESET), .IN_PARTITION(IN_PARTITION), .SPARE(SPARE)) u_flop (
    .out         (QN),
    .cell_out    (cell_out),
    .clock       (CLK),
    .data        (D),
    .scan_enable (1'b0),
    .scan_data   (1'b0)
  );
endmodule

module crg_sim_DFFHQNx2 #(
  parameter bit HAS_RESET = 1'b0,
  parameter bit IN_PARTITION = 1'b0,
  parameter bit SPARE = 1'b0
) (QN, D, CLK);
  output QN;
  input  D, CLK;

  wire cell_out;

  DFFHQNx2_ASAP7_75t_R u_cell (
    .QN     (cell_out),
    .D      (D),
    .CLK    (CLK)
  );

  crg_sim_flop #(.HAS_RESET(HAS_RESET), .IN_PARTITION(IN_PARTITION), .SPARE(SPARE)) u_flop (
    .out         (QN),
    .cell_out    (cell_out),
    .clock       (CLK),
    .data        (D),
    .scan_enable (1'b0),
    .scan_data   (1'b0)
  );
endmodule

module crg_sim_DFFHQNx3 #(
  parameter bit HAS_RESET = 1'b0,
  parameter bit IN_PARTITION = 1'b0,
  parameter bit SPARE = 1'b0
) (QN, D, CLK);
  output QN;
  input  D, CLK;

  wire cell_out;

  DFFHQNx3_ASAP7_75t_R u_cell (
    .QN     (cell_out),
    .D      (D),
    .CLK    (CLK)
  );

  crg_sim_flop #(.HAS_RESET(HAS_RESET), .IN_PARTITION(IN_PARTITION), .SPARE(SPARE)) u_flop (
    .out         (QN),
    .cell_out    (cell_out),
    .clock       (CLK),
    .data        (D),
    .scan_enable (1'b0),
    .scan_data   (1'b0)
  );
endmodule

module crg_sim_DFFHQx4 #(
  parameter bit HAS_RESET = 1'b0,
  parameter bit IN_PARTITION = 1'b0,
  parameter bit SPARE = 1'b0
) (Q, D, CLK);
  output Q;
  input  D, CLK;

  wire cell_out;

  DFFHQx4_ASAP7_75t_R u_cell (
    .Q      (cell_out),
    .D      (D),
    .CLK    (CLK)
  );

  crg_sim_flop #(.HAS_RESET(HAS_RESET), .IN_PARTITION(IN_PARTITION), .SPARE(SPARE)) u_flop (
    .out         (Q),
    .cell_out    (cell_out),
    .clock       (CLK),
    .data        (D),
    .scan_enable (1'b0),
    .scan_data   (1'b0)
  );
endmodule

// Scan flops of the final netlists
module crg_sim_SDFHx1 #(
  parameter bit HAS_RESET = 1'b0,
  parameter bit IN_PARTITION = 1'b0,
  parameter bit SPARE = 1'b0
) (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;

  wire cell_out;

  SDFHx1_ASAP7_75t_R u_cell (
    .QN     (cell_out),
    .D      (D),
    .SE     (SE),
    .SI     (SI),
    .CLK    (CLK)
  );

  crg_sim_flop #(.HAS_RESET(HAS_RESET), .IN_PARTITION(IN_PARTITION), .SPARE(SPARE)) u_flop (
    .out         (QN),
    .cell_out    (cell_out),
    .clock       (CLK),
    .data        (D),
    .scan_enable (SE),
    .scan_data   (SI)
  );
endmodule

module crg_sim_SDFHx2 #(
  parameter bit HAS_RESET = 1'b0,
  parameter bit IN_PARTITION = 1'b0,
  parameter bit SPARE = 1'b0
) (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;

  wire cell_out;

  SDFHx2_ASAP7_75t_R u_cell (
    .QN     (cell_out),
    .D      (D),
    .SE     (SE),
    .SI     (SI),
    .CLK    (CLK)
  );

  crg_sim_flop #(.HAS_RESET(HAS_RESET), .IN_PARTITION(IN_PARTITION), .SPARE(SPARE)) u_flop (
    .out         (QN),
    .cell_out    (cell_out),
    .clock       (CLK),
    .data        (D),
    .scan_enable (SE),
    .scan_data   (SI)
  );
endmodule

module crg_sim_SDFHx3 #(
  parameter bit HAS_RESET = 1'b0,
  parameter bit IN_PARTITION = 1'b0,
  parameter bit SPARE = 1'b0
) (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;

  wire cell_out;

  SDFHx3_ASAP7_75t_R u_cell (
    .QN     (cell_out),
    .D      (D),
    .SE     (SE),
    .SI     (SI),
    .CLK    (CLK)
  );

  crg_sim_flop #(.HAS_RESET(HAS_RESET), .IN_PARTITION(IN_PARTITION), .SPARE(SPARE)) u_flop (
    .out         (QN),
    .cell_out    (cell_out),
    .clock       (CLK),
    .data        (D),
    .scan_enable (SE),
    .scan_data   (SI)
  );
endmodule

module crg_sim_SDFHx4 #(
  parameter bit HAS_RESET = 1'b0,
  parameter bit IN_PARTITION = 1'b0,
  parameter bit SPARE = 1'b0
) (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;

  wire cell_out;

  SDFHx4_ASAP7_75t_R u_cell (
    .QN     (cell_out),
    .D      (D),
    .SE     (SE),
    .SI     (SI),
    .CLK    (CLK)
  );

  crg_sim_flop #(.HAS_RESET(HAS_RESET), .IN_PARTITION(IN_PARTITION), .SPARE(SPARE)) u_flop (
    .out         (QN),
    .cell_out    (cell_out),
    .clock       (CLK),
    .data        (D),
    .scan_enable (SE),
    .scan_data   (SI)
  );
endmodule

// Set and reset flop of the TAP
module crg_sim_DFFASRHQNx1 #(
  parameter bit HAS_RESET = 1'b0,
  parameter bit IN_PARTITION = 1'b0,
  parameter bit SPARE = 1'b0
) (QN, D, RESETN, SETN, CLK);
  output QN;
  input  D, RESETN, SETN, CLK;

  wire cell_out;

  DFFASRHQNx1_ASAP7_75t_R u_cell (
    .QN     (cell_out),
    .D      (D),
    .RESETN (RESETN),
    .SETN   (SETN),
    .CLK    (CLK)
  );

  crg_sim_flop #(.HAS_RESET(HAS_RESET), .IN_PARTITION(IN_PARTITION), .SPARE(SPARE)) u_flop (
    .out         (QN),
    .cell_out    (cell_out),
    .clock       (CLK),
    .data        (D),
    .scan_enable (1'b0),
    .scan_data   (1'b0)
  );
endmodule

// Watch the cell buffer RAM, and give it a stuck cell on request
// A write with an unknown enable, address or word, and read data that
// changes to unknown, both leave unknown state in the top. The plusarg
// +stuck_ram=PATH:ROW:BIT:VALUE names the macro by its design path and
// holds one bit of one word at VALUE after every write to that word.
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

  bit     stuck = 1'b0;
  string  path;
  string  spec;
  string  target;
  int     row;
  int     index;
  bit     value;
  reg [255:0] word;

  initial begin
    path = crg_watch.design_path($sformatf("%m"));
    if ($value$plusargs("stuck_ram=%s", spec)) begin
      crg_watch.read_fault(spec, target, row, index, value);
      if (target == path) begin
        stuck = 1'b1;
        crg_watch.faults = crg_watch.faults + 1;
        $display("Fault: %s word %0d bit %0d stuck at %0d", path, row, index, value);
      end
    end
  end

  always @(posedge clk)
    if (stuck) begin
      #1;
      word = u_model.memory[row];
      word[index] = value;
      u_model.memory[row] = word;
    end

  always @(rd_out)
    if (crg_watch.armed && crg_watch.unknown(rd_out))
      crg_watch.report($sformatf("%m.rd_out"), $sformatf("%h", rd_out));

  always @(posedge clk)
    if (crg_watch.armed && ce_in !== 1'b0
        && (crg_watch.unknown({ce_in, we_in, addr_in}) || (we_in === 1'b1 && crg_watch.unknown(wd_in))))
      crg_watch.report($sformatf("%m write"), $sformatf("ce %b we %b address %b", ce_in, we_in, addr_in));
endmodule

// Bank macro of the partition netlist
// The plusarg +stuck_regfile=PATH:ROW:BIT:VALUE gives one macro a stuck
// cell as for the cell buffer. The macro of u_part2 or u_part3 loses its
// words and its read register when VDD_SW goes off.
module crg_sim_fakeregfile_128x64 (rdata_out, wdata_in, raddr_in, waddr_in, wmask_in, wen_in, ren_in, wclk, rclk);
  output [63:0] rdata_out;
  input [63:0] wdata_in;
  input [6:0] raddr_in;
  input [6:0] waddr_in;
  input [63:0] wmask_in;
  input wen_in;
  input ren_in;
  input wclk;
  input rclk;

  fakeregfile_128x64 u_model (
    .rdata_out (rdata_out),
    .wdata_in  (wdata_in),
    .raddr_in  (raddr_in),
    .waddr_in  (waddr_in),
    .wmask_in  (wmask_in),
    .wen_in    (wen_in),
    .ren_in    (ren_in),
    .wclk      (wclk),
    .rclk      (rclk)
  );

  bit     stuck = 1'b0;
  bit     switched;
  string  path;
  string  spec;
  string  target;
  int     row;
  int     index;
  bit     value;
  reg [63:0] word;

  initial begin
    path = crg_watch.design_path($sformatf("%m"));
    switched = crg_watch.on_switched_rail($sformatf("%m"));
    if ($value$plusargs("stuck_regfile=%s", spec)) begin
      crg_watch.read_fault(spec, target, row, index, value);
      if (target == path) begin
        stuck = 1'b1;
        crg_watch.faults = crg_watch.faults + 1;
        $display("Fault: %s row %0d bit %0d stuck at %0d", path, row, index, value);
      end
    end
  end

  always @(posedge wclk)
    if (stuck) begin
      #1;
      word = u_model.memory[row];
      word[index] = value;
      u_model.memory[row] = word;
    end

  always begin
    @(crg_watch.rail_off);
    if (switched) begin
      for (int i = 0; i < 128; i++)
        u_model.memory[i] = {64{1'bx}};
      u_model.rdata_out = {64{1'bx}};
    end
  end
endmodule

// Partition with forceable outputs
// Icarus cannot force the partition's output variables, which its RTL
// drives from processes, so the clamp check forces these nets instead. The
// partition inside is its RTL or its netlist.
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
