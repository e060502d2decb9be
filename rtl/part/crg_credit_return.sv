// Credit return for one input lane
module crg_credit_return (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic [1:0] events,
  output logic       credit,
  output logic       owed
);

  logic [3:0] count;
  logic       send;

  // Count credits owed to the top
  // A credit freed in this cycle leaves at the next edge. At most one pulse
  // leaves per cycle, and none while the partition is clearing or under
  // BIST. The count never passes the lane's 13 credits.
  assign send = enable && (count != 0 || events != 0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      credit <= 1'b0;
    end else begin
      count <= count + {2'b00, events} - {3'b000, send};
      credit <= send;
    end
  end

  // Report owed credits from the count alone
  // owed only matters once the queue and its lane are empty, and then no
  // event can arrive, so the long path from the queue's issue and merge
  // decisions stays out of it.
  assign owed = count != 0;

endmodule
