#!/usr/bin/env bash
set -u
root=${1:?usage: guard_mutants.sh ROOT WORK}
work=${2:?usage: guard_mutants.sh ROOT WORK}
jobs=${GUARD_JOBS:-4}
cd "$root"

# The simulator commands come from make. SDP_UNIT_SIMULATE is given the unit
# bench's top and file list, SDP_TOP_SIMULATE the top's file and the cases,
# and SDP_MAP_RUNS holds the runs of the product's bench with LANE_MAP cases.
if [ -z "${SDP_UNIT_SIMULATE:-}" ] || [ -z "${SDP_TOP_SIMULATE:-}" ] || [ -z "${SDP_MAP_RUNS:-}" ]; then
  echo "guard mutants: SDP_UNIT_SIMULATE, SDP_TOP_SIMULATE and SDP_MAP_RUNS must be set (make guard-mutants sets them)"
  exit 1
fi
map_cases=
for name in map_open map_close map_reset map_gap; do
  if ! tr ' ,' '\n\n' <<< "$SDP_MAP_RUNS" | grep -qx "$name"; then
    echo "guard mutants: no bench run holds the case $name"
    exit 1
  fi
  map_cases=${map_cases:+$map_cases,}$name
done

# BENCHES
# Each changed file has its own bench: the ingress unit bench, the scheduler
# unit bench, or the top-level bench's LANE_MAP cases. run_bench DIR BENCH
# FILE RTL runs the bench with FILE in place of RTL and leaves pass, fail or
# broken in DIR/verdict.
bench_of() {
  case $1 in
    rtl/sdp_ingress.sv) echo sdp_ingress ;;
    rtl/sdp_sched_lane.sv) echo sdp_sched ;;
    rtl/sdp_top.sv) echo top ;;
    *) return 1 ;;
  esac
}

run_bench() {
  local dir=$1 bench=$2 file=$3 rtl=$4
  if [ "$bench" = top ]; then
    # shellcheck disable=SC2086
    (cd "$dir" && $SDP_TOP_SIMULATE "$file" +test=$map_cases > run.log 2>&1)
    if grep -q '^BENCH FAIL\|^CASE .* FAIL' "$dir/run.log"; then
      echo fail > "$dir/verdict"
    elif [ "$(grep -v '^- ' "$dir/run.log" | tail -1)" = "BENCH PASS" ]; then
      echo pass > "$dir/verdict"
    else
      echo broken > "$dir/verdict"
    fi
    return
  fi
  sed "s|^$rtl\$|$file|" "tests/unit/$bench.f" > "$dir/files.f"
  if ! grep -qx "$file" "$dir/files.f"; then
    echo broken > "$dir/verdict"
    return
  fi
  # shellcheck disable=SC2086
  $SDP_UNIT_SIMULATE "${bench}_tb" -f "$dir/files.f" > "$dir/run.log" 2>&1
  if grep -q '^UNIT FAIL' "$dir/run.log"; then
    echo fail > "$dir/verdict"
  elif grep -q '^UNIT PASS' "$dir/run.log"; then
    echo pass > "$dir/verdict"
  else
    echo broken > "$dir/verdict"
  fi
}

# Waits while JOBS runs are under way.
throttle() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
}

# UNCHANGED BENCHES
rm -rf "$work"
mkdir -p "$work"
for rtl in rtl/sdp_ingress.sv rtl/sdp_sched_lane.sv rtl/sdp_top.sv; do
  bench=$(bench_of "$rtl")
  dir=$work/plain_$bench
  mkdir -p "$dir"
  throttle
  run_bench "$dir" "$bench" "$root/$rtl" "$rtl" < /dev/null &
done

# PLANTED CHANGES
# FILE@NAME@TEXT@CHANGED TEXT, where TEXT stands exactly once in FILE and \n
# is a line break
index=0
names=()
while IFS='@' read -r rtl name from to; do
  index=$((index + 1))
  dir=$work/m$index
  names+=("$name")
  mkdir -p "$dir"
  if ! bench=$(bench_of "$rtl") || ! python3 - "$rtl" "$dir/$(basename "$rtl")" "$from" "$to" <<'PY'
import sys
text = open(sys.argv[1]).read()
old, new = (word.replace('\\n', '\n') for word in sys.argv[3:5])
if text.count(old) != 1:
    sys.exit(1)
open(sys.argv[2], 'w').write(text.replace(old, new))
PY
  then
    echo "does not apply" > "$dir/verdict"
    continue
  fi
  echo "$bench" > "$dir/bench"
  throttle
  run_bench "$dir" "$bench" "$dir/$(basename "$rtl")" "$rtl" < /dev/null &
done <<'LIST'
rtl/sdp_ingress.sv@pulse at the take lost@pin_any_q  <= accept ? any_now : pin_any;@pin_any_q  <= accept ? 1'b0 : pin_any;
rtl/sdp_ingress.sv@pin record not kept@pin_any_q  <= accept ? any_now : pin_any;@pin_any_q  <= any_now;
rtl/sdp_ingress.sv@skid record loses its pulses@skid_any_q <= skid_valid ? skid_any : pin_any;@skid_any_q <= skid_valid ? any_now : pin_any;
rtl/sdp_ingress.sv@skid record follows the pin@skid_any_q <= skid_valid ? skid_any : pin_any;@skid_any_q <= pin_any;
rtl/sdp_ingress.sv@lookup record lost@beat_any         <= head_any;@beat_any         <= 1'b0;
rtl/sdp_ingress.sv@skid record ignored at lookup@assign head_any = skid_valid ? skid_any : pin_any;@assign head_any = pin_any;
rtl/sdp_ingress.sv@pulse of the decode cycle left out@assign map_live  = beat_any || pulse_now || (|tag_live);@assign map_live  = beat_any || (|tag_live);
rtl/sdp_ingress.sv@live bits left out@assign map_live  = beat_any || pulse_now || (|tag_live);@assign map_live  = beat_any || pulse_now;
rtl/sdp_ingress.sv@forced value 2@assign map_low  = (map_write && map_live) ? 2'd3 : beat.data[33:32];@assign map_low  = (map_write && map_live) ? 2'd2 : beat.data[33:32];
rtl/sdp_ingress.sv@address 2@assign map_write = beat.data[7:0] == 8'h03;@assign map_write = beat.data[7:0] == 8'h02;
rtl/sdp_ingress.sv@busy left out@assign any_now  = pulse_now || conn_busy;@assign any_now  = pulse_now;
rtl/sdp_ingress.sv@pulses left out@assign any_now  = pulse_now || conn_busy;@assign any_now  = conn_busy;
rtl/sdp_ingress.sv@busy only with a pulse@assign any_now  = pulse_now || conn_busy;@assign any_now  = pulse_now && conn_busy;
rtl/sdp_ingress.sv@busy inverted@assign any_now  = pulse_now || conn_busy;@assign any_now  = pulse_now || !conn_busy;
rtl/sdp_ingress.sv@busy at the take lost@pin_any_q  <= accept ? any_now : pin_any;@pin_any_q  <= accept ? pulse_now : pin_any;
rtl/sdp_ingress.sv@record of the beat before kept at the take@pin_any_q  <= accept ? any_now : pin_any;@pin_any_q  <= accept ? pin_any : pin_any;
rtl/sdp_ingress.sv@busy in the pin register left out@assign pin_any  = pin_any_q || any_now;@assign pin_any  = pin_any_q || pulse_now;
rtl/sdp_ingress.sv@busy in the skid register left out@assign skid_any = skid_any_q || any_now;@assign skid_any = skid_any_q || pulse_now;
rtl/sdp_ingress.sv@busy of the decode cycle left out@assign map_busy = map_write && conn_busy;@assign map_busy = 1'b0;
rtl/sdp_ingress.sv@busy forces bit 1 only@cfg_wr_data[1:0] <= map_low | {2{map_busy}};@cfg_wr_data[1:0] <= map_low | {map_busy, 1'b0};
rtl/sdp_ingress.sv@busy refuses every register@assign map_busy = map_write && conn_busy;@assign map_busy = conn_busy;
rtl/sdp_ingress.sv@pin record lost at the move to the skid register@skid_any_q <= skid_valid ? skid_any : pin_any;@skid_any_q <= skid_valid ? skid_any : any_now;
rtl/sdp_sched_lane.sv@busy while opening and open only@assign conn_busy   = state[1] || state[2];@assign conn_busy   = state[1];
rtl/sdp_sched_lane.sv@busy while closing only@assign conn_busy   = state[1] || state[2];@assign conn_busy   = state[2];
rtl/sdp_sched_lane.sv@busy from both state bits at once@assign conn_busy   = state[1] || state[2];@assign conn_busy   = state[1] && state[2];
rtl/sdp_sched_lane.sv@busy inverted@assign conn_busy   = state[1] || state[2];@assign conn_busy   = !(state[1] || state[2]);
rtl/sdp_sched_lane.sv@busy from state bits 0 and 2@assign conn_busy   = state[1] || state[2];@assign conn_busy   = state[0] || state[2];
rtl/sdp_sched_lane.sv@busy from state bits 0 and 1@assign conn_busy   = state[1] || state[2];@assign conn_busy   = state[0] || state[1];
rtl/sdp_sched_lane.sv@busy while open only@assign conn_busy   = state[1] || state[2];@assign conn_busy   = state[0] && state[1];
rtl/sdp_sched_lane.sv@opening kept while the lane is down@OPENING: begin\n          if (!lane_ok) begin@OPENING: begin\n          if (1'b0) begin
rtl/sdp_top.sv@lane 0 alone@.conn_busy     (|conn_busy),@.conn_busy     (conn_busy[0]),
rtl/sdp_top.sv@lane 1 alone@.conn_busy     (|conn_busy),@.conn_busy     (conn_busy[1]),
rtl/sdp_top.sv@lane 3 left out@.conn_busy     (|conn_busy),@.conn_busy     (|conn_busy[2:0]),
rtl/sdp_top.sv@lane 0 left out@.conn_busy     (|conn_busy),@.conn_busy     (|conn_busy[3:1]),
rtl/sdp_top.sv@lane 1 left out@.conn_busy     (|conn_busy),@.conn_busy     (|{conn_busy[3:2], conn_busy[0]}),
rtl/sdp_top.sv@lane 2 left out@.conn_busy     (|conn_busy),@.conn_busy     (|{conn_busy[3], conn_busy[1:0]}),
rtl/sdp_top.sv@every lane at once@.conn_busy     (|conn_busy),@.conn_busy     (&conn_busy),
rtl/sdp_top.sv@no lane busy@.conn_busy     (|conn_busy),@.conn_busy     (1'b0),
LIST
wait

# VERDICTS
# Every bench must pass unchanged. A change that survives or does not apply,
# and a bench that was not built or not run to its end, fail the run.
status=0
for bench in sdp_ingress sdp_sched top; do
  verdict=$(cat "$work/plain_$bench/verdict" 2> /dev/null || echo broken)
  echo "unchanged $bench: $verdict"
  [ "$verdict" = pass ] || status=1
done
caught=0
for ((i = 1; i <= index; i++)); do
  dir=$work/m$i
  verdict=$(cat "$dir/verdict" 2> /dev/null || echo broken)
  bench=$(cat "$dir/bench" 2> /dev/null || echo none)
  case $verdict in
    fail)
      caught=$((caught + 1))
      if [ "$bench" = top ]; then
        echo "m$i ${names[i - 1]}: caught by $(grep -m1 -o '^CASE [a-z_]* FAIL' "$dir/run.log" || echo 'the bench')"
      else
        echo "m$i ${names[i - 1]}: caught by $bench ($(grep -c '^ERROR' "$dir/run.log") errors)"
      fi
      ;;
    pass) echo "m$i ${names[i - 1]}: SURVIVED $bench" ;;
    broken) echo "m$i ${names[i - 1]}: $bench not built or not run to its end (see $dir)" ;;
    *) echo "m$i ${names[i - 1]}: the change $verdict" ;;
  esac
done
echo "guard mutants: $index planted, $caught caught"
[ "$status" -eq 0 ] && [ "$index" -gt 0 ] && [ "$caught" -eq "$index" ]
