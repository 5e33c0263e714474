#!/bin/sh
# Writes a module that joins the top's reset control and crossbar queue of slice POSITION to that slice's input
# register and enqueue pipeline, as mbr_top and mbr_slice wire them. The input register reaches nothing else,
# so the pipeline's outputs and SRAM pins are all that it can change. The pins of u_bst0 are the module's own,
# its read address shown only under the read enable, which is all the macro samples. Prints the file's path.
#   queue_input.sh FOLDER POSITION
set -e
mkdir -p "$1"
k=$2
out="$1/mbr_queue_input$k.v"
cat > "$out" <<V
module mbr_queue_input$k (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         apb_clk,
  input  wire         apb_rst_n,
  input  wire         scan_mode,
  output wire         rst_core_n,
  output wire         core_ready,
  output wire         apb_reset_n,
  input  wire         scan_en,
  input  wire [1:0]   lane_valid,
  input  wire [127:0] lane_data,
  output wire         pop,
  output wire         enq_credit,
  output wire         qdat_write_enable,
  output wire [6:0]   qdat_write_address,
  output wire [63:0]  qdat_write_data,
  output wire         qlnk_write_enable,
  output wire [6:0]   qlnk_write_address,
  output wire [63:0]  qlnk_write_data,
  input  wire [7:0]   qlnk_read_data,
  input  wire         link_valid,
  input  wire [6:0]   link_entry,
  input  wire [7:0]   link_queue,
  input  wire         link_successor,
  output wire [6:0]   link_next,
  output wire         link_same_row,
  output wire         stage_head,
  output wire         stage_maybe_head,
  output wire [63:0]  stage_data,
  output wire [6:0]   stage_entry,
  output wire [255:0] queue_nonempty,
  output wire         append,
  output wire [6:0]   tail,
  input  wire [6:0]   data_entry,
  output wire         data_linked,
  output wire         bst0_read_enable,
  output wire [6:0]   bst0_read_seen,
  input  wire [63:0]  bst0_read_data,
  output wire         bst0_write_enable,
  output wire [6:0]   bst0_write_address,
  output wire [63:0]  bst0_write_data,
  output wire [63:0]  bst0_write_mask
);
  wire        enq_valid;
  wire [63:0] enq_data;
  wire        in_valid;
  wire [63:0] in_data;
  wire [6:0]  bst0_read_address;
  mbr_reset_control u_reset (
    .clk (clk), .rst_n (rst_n), .apb_clk (apb_clk), .apb_rst_n (apb_rst_n), .scan_mode (scan_mode),
    .rst_core_n (rst_core_n), .core_ready (core_ready), .apb_reset_n (apb_reset_n)
  );
  mbr_crossbar_queue #(.SLICE ($k)) u_queue (
    .clk (clk), .rst_n (rst_core_n), .scan_en (scan_en), .lane_valid (lane_valid), .lane_data (lane_data),
    .enq_credit (enq_credit), .enq_valid (enq_valid), .enq_data (enq_data), .pop (pop)
  );
  mbr_slice_input u_input (
    .clk (clk), .rst_n (rst_core_n), .enq_valid (enq_valid), .enq_data (enq_data), .enq_credit (enq_credit),
    .in_valid (in_valid), .in_data (in_data)
  );
  assign bst0_read_seen = bst0_read_enable ? bst0_read_address : 7'd0;
  mbr_slice_enqueue u_enqueue (
    .clk (clk), .rst_n (rst_core_n), .in_valid (in_valid), .in_data (in_data),
    .bst0_read_enable (bst0_read_enable), .bst0_read_address (bst0_read_address),
    .bst0_read_states ({bst0_read_data[53:32], bst0_read_data[21:0]}),
    .bst0_write_enable (bst0_write_enable), .bst0_write_address (bst0_write_address),
    .bst0_write_data (bst0_write_data), .bst0_write_mask (bst0_write_mask),
    .qdat_write_enable (qdat_write_enable), .qdat_write_address (qdat_write_address),
    .qdat_write_data (qdat_write_data), .qlnk_write_enable (qlnk_write_enable),
    .qlnk_write_address (qlnk_write_address), .qlnk_write_data (qlnk_write_data), .qlnk_read_data (qlnk_read_data),
    .link_valid (link_valid), .link_entry (link_entry), .link_queue (link_queue), .link_successor (link_successor),
    .link_next (link_next), .link_same_row (link_same_row), .stage_head (stage_head),
    .stage_maybe_head (stage_maybe_head), .stage_data (stage_data), .stage_entry (stage_entry),
    .queue_nonempty (queue_nonempty), .append (append), .tail (tail), .data_entry (data_entry),
    .data_linked (data_linked)
  );
endmodule
V
echo "$out"
