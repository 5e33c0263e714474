#!/bin/sh
# Writes a module that joins one slice's mbr_slice_rows to the top's mbr_reweight as mbr_top wires them, the
# rows' cnt_conflict in the place of slice POSITION and the other three slices' counts as inputs: everything
# the slice's conflict counts reach in mbr_top (the slice passes them to its pin, the top only to u_reweight).
# Prints the file's path. rows_reweight.sh FOLDER POSITION
set -e
mkdir -p "$1"
k=$2
out="$1/mbr_rows_reweight$k.v"
cat > "$out" <<V
module mbr_rows_reweight$k (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [3:0]   cfg_batch,
  input  wire         iss_valid,
  input  wire [4:0]   iss_bank,
  input  wire [14:0]  iss_row,
  input  wire [2:0]   iss_instance,
  input  wire         iss_hit,
  output wire         count_ok,
  input  wire         link_successor,
  input  wire         link_same_row,
  input  wire         link_yield,
  output wire         hold_valid,
  output wire [4:0]   hold_bank,
  input  wire [4:0]   direct_bank,
  input  wire [14:0]  direct_row,
  output wire         direct_hit,
  output wire         direct_preferred,
  input  wire [4:0]   data_bank,
  input  wire [14:0]  data_row,
  output wire         data_hit,
  output wire         data_preferred,
  input  wire [383:0] other_conflict,
  input  wire [31:0]  weight_base,
  input  wire [3:0]   shift,
  output wire         epoch,
  output wire [31:0]  wgt_value,
  output wire [143:0] conflicts,
  output wire [31:0]  epoch_count
);
  wire [127:0] cnt_conflict;
  wire [511:0] all_conflict;
V
case $k in
  0) echo "  assign all_conflict = {other_conflict, cnt_conflict};" >> "$out" ;;
  1) echo "  assign all_conflict = {other_conflict[383:128], cnt_conflict, other_conflict[127:0]};" >> "$out" ;;
  2) echo "  assign all_conflict = {other_conflict[383:256], cnt_conflict, other_conflict[255:0]};" >> "$out" ;;
  3) echo "  assign all_conflict = {cnt_conflict, other_conflict};" >> "$out" ;;
esac
cat >> "$out" <<V
  mbr_slice_rows u_rows (
    .clk (clk), .rst_n (rst_n), .cfg_batch (cfg_batch), .epoch (epoch), .cnt_conflict (cnt_conflict),
    .iss_valid (iss_valid), .iss_bank (iss_bank), .iss_row (iss_row), .iss_instance (iss_instance),
    .iss_hit (iss_hit), .count_ok (count_ok), .link_successor (link_successor), .link_same_row (link_same_row),
    .link_yield (link_yield), .hold_valid (hold_valid), .hold_bank (hold_bank), .direct_bank (direct_bank),
    .direct_row (direct_row), .direct_hit (direct_hit), .direct_preferred (direct_preferred),
    .data_bank (data_bank), .data_row (data_row), .data_hit (data_hit), .data_preferred (data_preferred)
  );
  mbr_reweight u_reweight (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .weight_base (weight_base), .shift (shift),
    .cnt_conflict (all_conflict), .epoch (epoch), .wgt_value (wgt_value), .conflicts (conflicts),
    .epoch_count (epoch_count)
  );
endmodule
V
echo "$out"
