#!/bin/sh
# Writes a module that holds one mbr_rf_128x64 and shows only the read bits that mbr_slice takes from u_bst1
# (the heads in 38:32 and 6:0), every other pin free. Prints the file's path. bst1_heads.sh FOLDER
set -e
mkdir -p "$1"
out="$1/mbr_bst1_heads.v"
cat > "$out" <<'V'
module mbr_bst1_heads (
  input  wire        clk,
  input  wire        read_enable,
  input  wire [6:0]  read_address,
  output wire [13:0] read_heads,
  input  wire        write_enable,
  input  wire [6:0]  write_address,
  input  wire [63:0] write_data,
  input  wire [63:0] write_mask
);

  wire [63:0] read_data;

  mbr_rf_128x64 u_bst1 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  assign read_heads = {read_data[38:32], read_data[6:0]};

endmodule
V
echo "$out"
