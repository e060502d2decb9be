// Revision 2 patch logic

// Inputs named *_qn are the QN outputs of the base's registers, which hold
// the inverted value. The *_old inputs are the nets that drove the changed
// registers' D pins in the base.
module revision_2_logic (
  input  wire        state_0_qn,
  input  wire        state_1_qn,
  input  wire        access_wr_qn,
  input  wire [15:2] access_addr_qn,
  input  wire        access_wdata_9_qn,
  input  wire [1:0]  events_q_qn,
  input  wire        core_rst_n_qn,
  input  wire        drop_seen_qn,
  input  wire        read_data_0_old,
  input  wire        read_data_1_old,
  input  wire        read_data_9_old,
  output wire        read_data_0_new,
  output wire        read_data_1_new,
  output wire        read_data_9_new,
  output wire        drop_seen_next
);

  wire [15:2] address;
  wire        decode;
  wire        top_target;
  wire        read_id;
  wire        read_power;
  wire        clear;
  wire        drop;
  wire        drop_seen;

  assign address = ~access_addr_qn;
  assign drop_seen = ~drop_seen_qn;

  // Decode the captured access in DECODE
  // read_data holds through rst_n, so a read loads it only out of reset.
  assign decode = !state_0_qn && state_1_qn && !core_rst_n_qn;
  assign top_target = address[15:8] == 8'd0;
  assign read_id = decode && top_target && access_wr_qn && address[7:2] == 6'h00;
  assign read_power = decode && top_target && access_wr_qn && address[7:2] == 6'h05;
  assign clear = decode && top_target && !access_wr_qn && address[7:2] == 6'h05 && !access_wdata_9_qn;

  // Read ID as 0x5C460002
  assign read_data_0_new = read_data_0_old && !read_id;
  assign read_data_1_new = read_data_1_old || read_id;

  // Read DROP_SEEN at PWR_STATUS bit 9
  assign read_data_9_new = read_data_9_old || (read_power && drop_seen);

  // Set on a counted drop, clear on a write of 1
  assign drop = !events_q_qn[0] || !events_q_qn[1];
  assign drop_seen_next = !core_rst_n_qn && (drop || (drop_seen && !clear));

endmodule
