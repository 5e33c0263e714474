#!/bin/sh
# Proofs that survivors of the mutant check change no output, controls that the same proofs must find different,
# and the survivors that no proof settles. run.sh [OUT [WHICH...]], OUT under build/ (default
# build/mutant_proofs), WHICH among slice26 top26 top98 controls slice7 slice22 top107 (default the first four).
# Exit 0 only when every verdict is the one expected.
root=$(cd "$(dirname "$0")/../.." && pwd -P)
cd "$root" || exit 3
out=${1:-build/mutant_proofs}
[ $# -gt 0 ] && shift
which=${*:-slice26 top26 top98 controls}
here=tools/mutant_proofs
src=$out/units
mkdir -p "$out" "$src" || exit 3
status=0

# copy of rtl/FILE with one edit, which must change it
mutate() {
  mkdir -p "$out/$1/rtl"
  perl -0pe "$3" "rtl/$2" > "$out/$1/rtl/$2"
  if cmp -s "rtl/$2" "$out/$1/rtl/$2"; then
    echo "$1: the edit left rtl/$2 as it was"
    exit 3
  fi
}

# prove EXPECTED NAME TOP MUTANT_FILE WALL CYCLES -- FILE...
prove() {
  expected=$1
  name=$2
  shift 2
  printf "%-28s " "$name"
  rc=0
  "$here/prove.sh" "$out/eq/$name" "$@" > "$out/eq_$name.out" 2>&1 || rc=$?
  head -1 "$out/eq_$name.out" | cut -c1-100
  if [ $rc -ne $expected ]; then
    echo "  exit $rc, expected $expected: see $out/eq_$name.out"
    status=1
  fi
}

# mutants as the sign-off's mutated.v has them
mutate slice7 mbr_slice_input.v 's/\n\s*in_data <= 64.d0;//; s/\n\s*in_data <= enq_data;//; s/(enq_credit <= in_valid;\n    end\n)/$1    in_data <= enq_data;\n/'
mutate slice26 mbr_slice_rows.v 's/cnt_conflict\[16 \* inst \+: 16\] <= 16.d0;/cnt_conflict[16 * inst +: 16] <= (inst == 2) ? 16'"'"'d2 : 16'"'"'d0;/'
mutate top26 mbr_rf_128x64.v 's/\.wmask_in  \(write_mask\)/.wmask_in  (write_mask ^ 64'"'"'h0000_1000_0000_0000)/'
mutate slice22 mbr_slice_window.v 's/fetch_pointer <= \{SLOT_BITS\{1.b0\}\};/fetch_pointer <= 4'"'"'d4;/; s/(fetch_pointer <= )(fetch_slot \+ \{\{\(SLOT_BITS - 1\)\{1.b0\}\}, 1.b1\});/$1($2) | 4'"'"'d4;/'
mutate top98 mbr_park.v 's/(\n\s*)grant_word\[q\] <= 5.d0;/$1if (q != 0) begin$1  grant_word[q] <= 5'"'"'d0;$1end/'
mutate top107 mbr_lanes.v 's/(first_to_park & fifo_room\[2 \* )first_slice\]/$1(first_slice ^ 2'"'"'d2)]/'

# controls: in_data reset to 1 (run with slice7), instance 2's count one too high, mask bit 32 inverted, a wrong grant word,
# the pair room bit of the first request taken from the other half (run with top107)
mutate control_slice7 mbr_slice_input.v 's/in_data <= 64.d0;/in_data <= 64'"'"'d1;/'
mutate control_slice26 mbr_slice_rows.v 's/cnt_conflict\[16 \* inst \+: 16\] <= count;/cnt_conflict[16 * inst +: 16] <= (inst == 2) ? count + 16'"'"'d1 : count;/'
mutate control_top26 mbr_rf_128x64.v 's/\.wmask_in  \(write_mask\)/.wmask_in  (write_mask ^ 64'"'"'h0000_0001_0000_0000)/'
mutate control_top107 mbr_lanes.v 's/(first_pair_room   = fifo_room\[2 \* )first_slice( \+ 1\])/$1(first_slice ^ 2'"'"'d2)$2/'
mutate control_top98 mbr_park.v 's/grant_word\[m\]   <= fetch_ptr\[refill_inst\[m\]\]\[5:1\];/grant_word[m]   <= fetch_ptr[refill_inst[m]][5:1] ^ {4'"'"'d0, m == 0};/'

heads=$("$here/bst1_heads.sh" "$src") || exit 3
queue=$("$here/queue_input.sh" "$src" 0) || exit 3
queue="$queue rtl/mbr_reset_control.v rtl/mbr_reset_sync.v rtl/mbr_crossbar_queue.v rtl/mbr_slice_input.v
  rtl/mbr_slice_enqueue.v rtl/mbr_slice_first.v rtl/mbr_clock_gate.v"
window="rtl/mbr_slice_window.v rtl/mbr_slice_slot.v rtl/mbr_slice_pick.v rtl/mbr_slice_first.v rtl/mbr_slice_rr.v
  rtl/mbr_clock_gate.v"
rows="rtl/mbr_slice_rows.v rtl/mbr_reweight.v rtl/mbr_clock_gate.v"
park="rtl/mbr_park.v rtl/mbr_sp_256x64.v rtl/mbr_clock_gate.v"
rf="$heads rtl/mbr_rf_128x64.v tb/macros/fakeregfile_128x64.v"
credit="rtl/mbr_lanes.v rtl/mbr_occupancy.v rtl/mbr_release.v rtl/mbr_crossbar.v rtl/mbr_crossbar_queue.v
  rtl/mbr_slice_input.v rtl/mbr_clock_gate.v"

for w in $which; do
  case $w in
    # undecided: no relation between the registers is found
    slice7)
      RESET="{rst_n: 0, apb_rst_n: 0}" CLOCKS="'clk', 'apb_clk'" EXTRA="control_rule: off" \
        prove 1 control_slice7 mbr_queue_input0 "$out/control_slice7/rtl/mbr_slice_input.v" 900 8 -- $queue
      RESET="{rst_n: 0, apb_rst_n: 0}" CLOCKS="'clk', 'apb_clk'" EXTRA="control_rule: off" \
        prove 0 slice7 mbr_queue_input0 "$out/slice7/rtl/mbr_slice_input.v" 1800 8 -- $queue ;;
    # undecided: the room bit is always set, but no relation between the registers is found
    top107)
      unit=$("$here/lanes_credit.sh" "$src") || exit 3
      CONSTANTS="{scan_en: 0}" prove 1 control_top107 mbr_lanes_credit "$out/control_top107/rtl/mbr_lanes.v" 900 1 \
        -- "$unit" $credit
      CONSTANTS="{scan_en: 0}" prove 0 top107 mbr_lanes_credit "$out/top107/rtl/mbr_lanes.v" 1800 1 -- "$unit" $credit ;;
    slice26)
      for k in 0 1 2 3; do
        unit=$("$here/rows_reweight.sh" "$src" $k) || exit 3
        CONSTANTS="{scan_en: 0}" prove 0 slice26_position$k mbr_rows_reweight$k "$out/slice26/rtl/mbr_slice_rows.v" \
          1800 1 -- "$unit" $rows
      done ;;
    top26)
      SRAM_MODELS=1 MODE=replace RESET=none CONSTANTS="{}" \
        prove 0 top26 mbr_bst1_heads "$out/top26/rtl/mbr_rf_128x64.v" 1800 0 -- $rf ;;
    top98)
      CONSTANTS="{scan_en: 0}" prove 0 top98 mbr_park "$out/top98/rtl/mbr_park.v" 3600 1 -- $park ;;
    # the window's qdat reads change order, so the survivor is real at the window, whatever the ports show
    slice22)
      unit=$("$here/window16.sh" "$src") || exit 3
      CONSTANTS="{scan_en: 0}" prove 1 slice22_window mbr_slice_window16 "$out/slice22/rtl/mbr_slice_window.v" 600 1 \
        -- "$unit" $window ;;
    controls)
      unit=$("$here/rows_reweight.sh" "$src" 0) || exit 3
      CONSTANTS="{scan_en: 0}" prove 1 control_slice26 mbr_rows_reweight0 \
        "$out/control_slice26/rtl/mbr_slice_rows.v" 900 1 -- "$unit" $rows
      SRAM_MODELS=1 MODE=replace RESET=none CONSTANTS="{}" \
        prove 1 control_top26 mbr_bst1_heads "$out/control_top26/rtl/mbr_rf_128x64.v" 900 0 -- $rf
      CONSTANTS="{scan_en: 0}" prove 1 control_top98 mbr_park "$out/control_top98/rtl/mbr_park.v" 900 1 -- $park ;;
    *)
      echo "unknown proof $w"
      exit 3 ;;
  esac
done
exit $status
