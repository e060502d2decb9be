// Grant cell buffer and copy lanes
module crg_gnt_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             credit_enable,

  // Fabric
  input  logic             fab_gnt_valid,
  input  logic [63:0]      fab_gnt_data,
  output logic             fab_gnt_credit,

  // West output registers
  output logic [1:0]       west_valid,
  output logic [1:0][31:0] west_data,
  input  logic [1:0]       west_take,

  // Copy lanes
  input  logic [3:0]       copy_on,
  input  logic [3:0]       lane_hold,
  output logic [1:0][3:0]  copy_valid,
  output logic [1:0][29:0] copy_data,
  input  logic [1:0][3:0]  copy_credit,
  output logic [3:0]       copy_credits_full,
  output logic             empty
);

  localparam int ENTRIES = 16;

  logic             pin_valid;
  logic [63:0]      pin_data;
  logic             cell_valid;
  logic [63:0]      cell_data;
  logic [63:0]      storage [ENTRIES];
  logic [4:0]       write_pointer;
  logic [4:0]       free_pointer;
  logic [1:0][4:0]  west_pointer;
  logic [1:0][4:0]  copy_pointer;
  logic             free;
  logic [4:0]       owed;
  logic             credit_pulse;
  logic             credit_far;
  logic [1:0][3:0]  lane_copy_full;

  // Sample the pins
  always_ff @(posedge clk) begin
    if (!rst_n)
      pin_valid <= 1'b0;
    else
      pin_valid <= fab_gnt_valid;
  end

  always_ff @(posedge clk) begin
    pin_data <= fab_gnt_data;
  end

  // Carry the cell west
  // The fabric pins are at the east end and the buffer sits by the queue
  // manager pins at the west end, so the cell gets a register halfway.
  crg_lane_stage #(
    .WIDTH (64)
  ) u_west_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (pin_valid),
    .in_data   (pin_data),
    .out_valid (cell_valid),
    .out_data  (cell_data)
  );

  // Store grant cells
  // The fabric sends only against a credit, so the buffer has room for every
  // cell that arrives.
  always_ff @(posedge clk) begin
    if (cell_valid)
      storage[write_pointer[3:0]] <= cell_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_pointer <= 5'd0;
    else if (cell_valid)
      write_pointer <= write_pointer + 5'd1;
  end

  for (genvar k = 0; k < 2; k++) begin : gen_slot
    logic [4:0]  west_read;
    logic [31:0] west_slot;
    logic        west_entry;
    logic        west_nonempty;
    logic [4:0]  copy_read;
    logic [31:0] copy_slot;
    logic        copy_entry;
    logic        copy_nonempty;
    logic [1:0]  copy_partition;
    logic [3:0]  copy_available;
    logic [3:0]  copy_full;
    logic        copy_drop;
    logic        copy_send;
    logic [3:0]  copy_lane;
    logic [3:0]  copy_valid_q;
    logic [29:0] copy_data_q;

    // Offer slot k to the west output register
    // An empty slot is stepped over without being offered.
    assign west_slot = storage[west_read[3:0]][32 * k +: 32];
    assign west_entry = west_read != write_pointer;
    assign west_nonempty = west_slot[21:0] != 22'd0;

    always_ff @(posedge clk) begin
      if (!rst_n)
        west_read <= 5'd0;
      else if (west_entry && (!west_nonempty || west_take[k]))
        west_read <= west_read + 5'd1;
    end

    // Copy slot k to its partition
    // A copy for a partition that does not take copies is dropped, since the
    // grant itself still goes west.
    assign copy_slot = storage[copy_read[3:0]][32 * k +: 32];
    assign copy_entry = copy_read != write_pointer;
    assign copy_nonempty = copy_slot[21:0] != 22'd0;
    assign copy_partition = copy_slot[31:30];
    assign copy_drop = copy_entry && (!copy_nonempty || !copy_on[copy_partition]);
    assign copy_send = copy_entry && copy_nonempty && copy_on[copy_partition] && copy_available[copy_partition];
    assign copy_lane = copy_send ? 4'b0001 << copy_partition : 4'b0000;

    for (genvar p = 0; p < 4; p++) begin : gen_copy_credit
      crg_credit_counter #(
        .CREDITS (8)
      ) u_credit (
        .clk       (clk),
        .rst_n     (rst_n),
        .hold      (lane_hold[p]),
        .give_back (copy_credit[k][p]),
        .take      (copy_lane[p]),
        .available (copy_available[p]),
        .full      (copy_full[p])
      );
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        copy_read <= 5'd0;
      else if (copy_drop || copy_send)
        copy_read <= copy_read + 5'd1;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        copy_valid_q <= 4'b0000;
      else
        copy_valid_q <= copy_lane;
    end

    // Send the local index and bytes
    always_ff @(posedge clk) begin
      copy_data_q <= {copy_slot[24:22], copy_slot[29:25], copy_slot[21:0]};
    end

    assign west_pointer[k] = west_read;
    assign copy_pointer[k] = copy_read;
    assign west_valid[k] = west_entry && west_nonempty;
    assign west_data[k] = west_slot;
    assign copy_valid[k] = copy_valid_q;
    assign copy_data[k] = copy_data_q;
    assign lane_copy_full[k] = copy_full;
  end

  assign copy_credits_full = lane_copy_full[0] & lane_copy_full[1];

  // Free entries
  // An entry is free once both west pointers and both copy pointers have
  // left it. Pointers never pass the write pointer, so "left" is "not equal".
  assign free = free_pointer != west_pointer[0]
             && free_pointer != west_pointer[1]
             && free_pointer != copy_pointer[0]
             && free_pointer != copy_pointer[1];

  always_ff @(posedge clk) begin
    if (!rst_n)
      free_pointer <= 5'd0;
    else if (free)
      free_pointer <= free_pointer + 5'd1;
  end

  assign empty = free_pointer == write_pointer;

  // Return grant-cell credits
  // owed starts at the buffer size, which gives the initial credits, and
  // grows by one for each freed entry. Pulses wait while credit_enable is 0.
  // The pulse crosses back east through a halfway register.
  assign credit_pulse = credit_enable && owed != 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      owed <= 5'd16;
    else
      owed <= owed + {4'd0, free} - {4'd0, credit_pulse};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_far <= 1'b0;
      fab_gnt_credit <= 1'b0;
    end else begin
      credit_far <= credit_pulse;
      fab_gnt_credit <= credit_far;
    end
  end

endmodule
