#!/usr/bin/env bash
set -u
root=${1:?usage: survivors.sh ROOT WORK}
work=${2:?usage: survivors.sh ROOT WORK}
cd "$root"

# The sign-off's mutants that the top-level bench leaves alive on the mended
# RTL (run event-07061c4), planted one at a time in a copy of rtl/ and
# run through the rules bench. A planted change stands for its mutant in
# every instance of the module, and in every index where the mutant named
# one. Each line is: name, file, line, sed expression.
plants=(
  "cdp_clear|rtl/sdp_fb_queue.sv|260|s/cdp_flag\[i\]  <= cdp_now\[i\];/cdp_flag[i]  <= 1'b0;/"
  "skid_reset|rtl/sdp_fb_tx.sv|132|s/skid_valid  <= 1'b0;/skid_valid  <= 1'b1;/"
  "shut_ignored|rtl/sdp_fb.sv|223|s/ \&\& !shut;/ \&\& 1'b1;/"
  "all_rx_13|rtl/sdp_sched.sv|728|s/c_all_rx | all_rx\[t\];/c_all_rx | all_rx[t] | (t == 13);/"
  "bound_inverted|rtl/sdp_sched_choose.sv|44|s/bound_lane\[t\] == lane/bound_lane[t] != lane/"
  "fence_off|rtl/sdp_fb.sv|269|s/if (fence_valid \&\& fence <= 5'(sent) \&\& /if (1'b0 \&\& /"
  "nak_kept|rtl/sdp_fb.sv|258|s/if (rst || !live) begin/if (rst || 1'b0) begin/"
  "resend_open|rtl/sdp_sched_lane.sv|130|s/if (lq_wait_valid) begin/if (1'b0) begin/"
)

if [ -z "${SDP_RULES:-}" ]; then
  echo "survivors: SDP_RULES must hold the rules bench's make command (make survivors sets it)"
  exit 1
fi

rm -rf "$work"
mkdir -p "$work"
caught=0
missed=()
broken=0
for plant in "${plants[@]}"; do
  IFS='|' read -r name file line expression <<< "$plant"
  dir=$work/$name
  mkdir -p "$dir"
  cp -r rtl "$dir/rtl"
  sed -i "${line}${expression}" "$dir/$file"
  changed=$(diff "$file" "$dir/$file" | grep -c '^>')
  if [ "$changed" != 1 ]; then
    echo "$name: $changed lines of $file changed, expected one at line $line"
    broken=$((broken + 1))
    continue
  fi
  # A planted change can keep the bench waiting and printing without end, so
  # each run has two minutes and its files 200 MB at most.
  (ulimit -f 204800; timeout 120 $SDP_RULES RULES_RTL="$dir/rtl" RULES_WORK="$dir/run") > "$dir/make.log" 2>&1
  summary=$(grep -h '^RULES ' "$dir/run/rules.log" 2>/dev/null | tail -1)
  if [ -z "$summary" ]; then
    summary="no summary line: the run stopped or timed out"
  fi
  case $summary in
    "RULES PASS"*)
      if grep -q 'Assertion\|ERROR' "$dir/run/rules.log"; then
        echo "$name: caught by an assertion of the block"
        caught=$((caught + 1))
      else
        echo "$name: not caught ($summary)"
        missed+=("$name")
      fi ;;
    "RULES FAIL"*)
      echo "$name: caught, $(grep -h '^CASE .* FAIL' "$dir/run/rules.log" | head -2 | tr '\n' ' ')"
      caught=$((caught + 1)) ;;
    *)
      echo "$name: no verdict (${summary:-no summary line}), see $dir"
      broken=$((broken + 1)) ;;
  esac
done

echo "survivors: ${#plants[@]} planted, $caught caught, ${#missed[@]} not caught${missed:+ (${missed[*]})}, $broken without a verdict"
[ "$caught" -eq ${#plants[@]} ]
