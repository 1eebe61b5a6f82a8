#!/usr/bin/env bash
# Copy of the RTL with one gate or load enable changed

set -euo pipefail

if [ $# -lt 3 ]; then
  echo "gating mutant: usage: gating_mutant.sh NAME OUT_DIR RTL_FILE..."
  exit 1
fi
name=$1
out_dir=$2
shift 2

# Pick the file and the edit
case $name in
  pipe_load)
    file=cal_slot_ctrl.v
    edit="s/pipe_load <= rx_valid | (|valid);/pipe_load <= 1'b1;/" ;;
  capture)
    file=cal_lane.v
    edit="s/if (capture) begin/if (1'b1) begin/" ;;
  fetch_load)
    file=cal_est_seq.v
    edit="s/fetch_load <= run_next ||/fetch_load <= 1'b1 ||/" ;;
  stage_load)
    file=cal_slot_ctrl.v
    edit="s/stage_load <= chan_en_write;/stage_load <= 1'b1;/" ;;
  line_live)
    # Shift lane 0's lines for disabled channels too, as release 1.0 did (DR-14)
    file=cal_slot_ctrl.v
    edit="s/lane0_shift_next = {SLOTS{rx_valid}} \\& slot_next \\& lane0_live;/lane0_shift_next = {SLOTS{rx_valid}} \\& slot_next;/" ;;
  state_clock)
    file=cal_sram_128x64.v
    edit="s/\\.enable    (ce),/.enable    (1'b1),/" ;;
  number_load)
    file=cal_history.v
    edit="s/number_load <= ~rst_n | .*;/number_load <= 1'b1;/" ;;
  dump_load)
    file=cal_csr.v
    edit="s/dump_load <= ~rst_n | dump_done_next;/dump_load <= 1'b1;/" ;;
  late_wake)
    # Take the wake-up from the present est_en, which opens the gate a cycle late (DR-17, R2)
    file=cal_est_seq.v
    edit="s/(mode_next == MODE_OFF \\&\\& est_en_next)/(mode_next == MODE_OFF \\&\\& est_en)/" ;;
  active_load)
    file=cal_slot_ctrl.v
    edit="s/active_load <= chirp_start;/active_load <= 1'b1;/" ;;
  round_tag)
    file=cal_slot_ctrl.v
    edit="s/\\.enable    (first\\[stage-1\\]),/.enable    (1'b1),/" ;;
  record_all)
    # Load the record's slot and dump for every sample, counted round or not
    file=cal_slot_ctrl.v
    edit="s/\\.enable    (counted\\[5\\]),/.enable    (valid[5]),/" ;;
  seq_awake)
    file=cal_est_seq.v
    edit="s/awake    <= run_next || run || draining != 2'b00;/awake    <= 1'b1;/" ;;
  *)
    echo "gating mutant: no mutant named $name"
    exit 1 ;;
esac

# Copy the sources
source=""
for path in "$@"; do
  if [ "$(basename "$path")" = "$file" ]; then
    source=$path
  fi
done
if [ -z "$source" ]; then
  echo "gating mutant $name: $file is not among the RTL files"
  exit 1
fi
rm -rf "$out_dir"
mkdir -p "$out_dir"
cp "$@" "$out_dir/"

# Apply the edit, which must match exactly one line
matches=$(sed -n "${edit}p" "$source" | wc -l)
if [ "$matches" -ne 1 ]; then
  echo "gating mutant $name: the edit of $file matches $matches lines, not one"
  exit 1
fi
sed -i "$edit" "$out_dir/$file"
echo "gating mutant $name: $file now has$(diff "$source" "$out_dir/$file" | sed -n 's/^> */ /p')"
