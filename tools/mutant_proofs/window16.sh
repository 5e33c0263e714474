#!/bin/sh
# Writes a module that holds mbr_slice_window with the parameters the slice gives it (W = 16), so that the
# window can be proved on its own: prints the file's path. window16.sh FOLDER
set -e
mkdir -p "$1"
out="$1/mbr_slice_window16.v"
{
  echo "module mbr_slice_window16 #("
  echo "  parameter WINDOW = 16,"
  echo "  parameter SLOT_BITS = 4,"
  echo "  parameter HALF_BITS = 3"
  echo ") ("
  sed -n '/^module mbr_slice_window/,/^);/p' rtl/mbr_slice_window.v | sed '1,/^) (/d; /^);/d' | sed 's/output reg /output wire/'
  echo ");"
  echo "  mbr_slice_window #(.WINDOW(WINDOW), .SLOT_BITS(SLOT_BITS), .HALF_BITS(HALF_BITS)) u_window ("
  sed -n '/^module mbr_slice_window/,/^);/p' rtl/mbr_slice_window.v | sed '1,/^) (/d; /^);/d' \
    | grep -o '\b[a-z_0-9]*,\?\s*$' | sed 's/,\?\s*$//' | grep -v '^$' \
    | awk '{ line[NR] = "    ." $1 " (" $1 ")" } END { for (i = 1; i <= NR; i++) print line[i] (i < NR ? "," : "") }'
  echo "  );"
  echo "endmodule"
} > "$out"
echo "$out"
