#!/usr/bin/env bash
# Plants one change at a time in the LANE_MAP guard logic of the ingress and
# runs the ingress unit testbench on it. Every change must make the bench
# fail; a change that survives, or one that does not apply, fails the run.
set -u
root=${1:?usage: guard_mutants.sh ROOT WORK}
work=${2:?usage: guard_mutants.sh ROOT WORK}
verilator=${VERILATOR:-verilator}
cd "$root"
mkdir -p "$work"
survivors=0
index=0
while IFS='@' read -r name from to; do
  index=$((index + 1))
  dir=$work/m$index
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! python3 - rtl/sdp_ingress.sv "$dir/sdp_ingress.sv" "$from" "$to" <<'PY'
import sys
text = open(sys.argv[1]).read()
if text.count(sys.argv[3]) != 1:
    sys.exit(1)
open(sys.argv[2], 'w').write(text.replace(sys.argv[3], sys.argv[4]))
PY
  then
    echo "m$index $name: the change does not apply"
    survivors=$((survivors + 1))
    continue
  fi
  sed "s|^rtl/sdp_ingress.sv$|$dir/sdp_ingress.sv|" tests/unit/sdp_ingress.f > "$dir/files.f"
  if ! grep -qx "$dir/sdp_ingress.sv" "$dir/files.f" \
      || ! "$verilator" --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module sdp_ingress_tb \
           -f "$dir/files.f" -Mdir "$dir/obj" -o sim > "$dir/build.log" 2>&1; then
    echo "m$index $name: no build"
    survivors=$((survivors + 1))
    continue
  fi
  "$dir/obj/sim" +verilator+seed+1 > "$dir/run.log" 2>&1
  if grep -q '^UNIT FAIL' "$dir/run.log"; then
    echo "m$index $name: caught ($(grep -c '^ERROR' "$dir/run.log") errors)"
  else
    echo "m$index $name: SURVIVED"
    survivors=$((survivors + 1))
  fi
done <<'LIST'
pulse at the take lost@pin_any_q  <= accept ? pulse_now : pin_any;@pin_any_q  <= accept ? 1'b0 : pin_any;
pin record not kept@pin_any_q  <= accept ? pulse_now : pin_any;@pin_any_q  <= pulse_now;
skid record loses its pulses@skid_any_q <= skid_valid ? skid_any : pin_any;@skid_any_q <= skid_valid ? pulse_now : pin_any;
skid record follows the pin@skid_any_q <= skid_valid ? skid_any : pin_any;@skid_any_q <= pin_any;
lookup record lost@beat_any         <= head_any;@beat_any         <= 1'b0;
skid record ignored at lookup@assign head_any = skid_valid ? skid_any : pin_any;@assign head_any = pin_any;
pulse of the decode cycle left out@assign map_live  = beat_any || pulse_now || (|tag_live);@assign map_live  = beat_any || (|tag_live);
live bits left out@assign map_live  = beat_any || pulse_now || (|tag_live);@assign map_live  = beat_any || pulse_now;
forced value 2@cfg_wr_data[1:0] <= 2'd3;@cfg_wr_data[1:0] <= 2'd2;
address 2@assign map_write = beat.data[7:0] == 8'h03;@assign map_write = beat.data[7:0] == 8'h02;
LIST
echo "guard mutants: $index planted, $((index - survivors)) caught"
[ "$index" -gt 0 ] && [ "$survivors" -eq 0 ]
