#!/bin/sh
# Writes a module that joins the top's lanes, occupancy counters and release logic to the crossbar and to the
# input register of each slice, as mbr_admission, mbr_top and mbr_slice wire them. The input register is all
# of a slice that reaches enq_credit, so the credit loop is the real one. What the ingress, park and buckets
# would drive are the module's own inputs, as are the releases from the slices. Prints the file's path.
#   lanes_credit.sh FOLDER
set -e
mkdir -p "$1"
out="$1/mbr_lanes_credit.v"
cat > "$out" <<'V'
module mbr_lanes_credit (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire          cfg_regulate,
  input  wire [63:0]   cfg_share,
  input  wire [1:0]    head_valid,
  input  wire [127:0]  head_data,
  input  wire [1:0]    next_valid,
  input  wire [5:0]    next_inst,
  input  wire [2:0]    older,
  input  wire [7:0]    park_nonempty,
  input  wire [7:0]    park_room_one,
  input  wire [7:0]    park_room_two,
  input  wire [7:0]    park_direct_one,
  input  wire [7:0]    park_direct_two,
  input  wire [1:0]    park_buffer_free,
  input  wire [15:0]   park_slot_valid,
  input  wire [1023:0] park_slot_word,
  input  wire [7:0]    park_oldest_slot,
  input  wire [255:0]  bucket_tokens,
  input  wire [1:0]    rel_valid,
  input  wire [5:0]    rel_inst,
  input  wire [3:0]    rel_slice,
  output wire [1:0]    pop,
  output wire [1:0]    push_valid,
  output wire [5:0]    push_inst,
  output wire [127:0]  push_data,
  output wire [1:0]    release_taken,
  output wire [1:0]    release_valid,
  output wire [15:0]   release_pick,
  output wire [1:0]    lane_valid,
  output wire [127:0]  lane_data,
  output wire [63:0]   charge_bucket,
  output wire [7:0]    charge_cost,
  output wire [1:0]    stat_admit_valid,
  output wire [5:0]    stat_admit_inst,
  output wire [1:0]    stat_park_valid,
  output wire [5:0]    stat_park_inst,
  output wire [7:0]    fifo_room,
  output wire [7:0]    slice_room,
  output wire [15:0]   port_room,
  output wire [63:0]   share_room,
  output wire [3:0]    xbar_pop,
  output wire [3:0]    enq_valid,
  output wire [255:0]  enq_data,
  output wire [3:0]    enq_credit,
  output wire [3:0]    in_valid,
  output wire [255:0]  in_data
);

  wire [127:0] release_data;
  wire [31:0]  release_slice;
  wire [7:0]   release_port;
  wire [63:0]  release_bucket;
  wire [7:0]   release_cost;

  // admission
  mbr_occupancy u_occupancy (
    .clk (clk), .rst_n (rst_n), .send_valid (lane_valid),
    .send_inst ({lane_data[102:100], lane_data[38:36]}),
    .send_slice ({lane_data[71:70] ^ lane_data[68:67], lane_data[7:6] ^ lane_data[4:3]}),
    .send_port ({lane_data[69], lane_data[5]}),
    .rel_valid (rel_valid), .rel_inst (rel_inst), .rel_slice (rel_slice), .xbar_pop (xbar_pop),
    .cfg_share (cfg_share), .fifo_room (fifo_room), .slice_room (slice_room), .port_room (port_room),
    .share_room (share_room)
  );

  mbr_release u_release (
    .clk (clk), .rst_n (rst_n), .cfg_regulate (cfg_regulate), .slot_valid (park_slot_valid),
    .slot_word (park_slot_word), .oldest_slot (park_oldest_slot), .bucket_tokens (bucket_tokens),
    .fifo_room (fifo_room), .slice_room (slice_room), .port_room (port_room), .share_room (share_room),
    .release_taken (release_taken), .release_valid (release_valid), .release_pick (release_pick),
    .release_data (release_data), .head_slice (release_slice), .head_port (release_port),
    .release_bucket (release_bucket), .release_cost (release_cost)
  );

  mbr_lanes u_lanes (
    .clk (clk), .rst_n (rst_n), .cfg_regulate (cfg_regulate), .head_valid (head_valid), .head_data (head_data),
    .next_valid (next_valid), .next_inst (next_inst), .older (older), .park_nonempty (park_nonempty),
    .park_room_one (park_room_one), .park_room_two (park_room_two), .park_direct_one (park_direct_one),
    .park_direct_two (park_direct_two), .park_buffer_free (park_buffer_free), .bucket_tokens (bucket_tokens),
    .fifo_room (fifo_room), .slice_room (slice_room), .port_room (port_room), .share_room (share_room),
    .release_valid (release_valid), .release_data (release_data), .release_pick (release_pick[7:0]),
    .release_slice (release_slice), .release_port (release_port), .release_bucket (release_bucket),
    .release_cost (release_cost), .pop (pop), .push_valid (push_valid), .push_inst (push_inst),
    .push_data (push_data), .release_taken (release_taken), .lane_valid (lane_valid), .lane_data (lane_data),
    .lane_charge_bucket (charge_bucket), .lane_charge_cost (charge_cost), .stat_admit_valid (stat_admit_valid),
    .stat_admit_inst (stat_admit_inst), .stat_park_valid (stat_park_valid), .stat_park_inst (stat_park_inst)
  );

  // crossbar and slice inputs
  mbr_crossbar u_crossbar (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .lane_valid (lane_valid), .lane_data (lane_data),
    .xbar_pop (xbar_pop), .enq_valid (enq_valid), .enq_data (enq_data), .enq_credit (enq_credit)
  );

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slice
      mbr_slice_input u_input (
        .clk (clk), .rst_n (rst_n), .enq_valid (enq_valid[s]), .enq_data (enq_data[64 * s +: 64]),
        .enq_credit (enq_credit[s]), .in_valid (in_valid[s]), .in_data (in_data[64 * s +: 64])
      );
    end
  endgenerate

endmodule
V
echo "$out"
