#!/bin/bash
# Event counter proof of bq_config_sync

set -u
if [ $# -ne 2 ]; then
  echo "usage: $0 CONFIG_SYNC_RTL OUTPUT_DIR" >&2
  exit 2
fi
config_sync=$1
output_dir=$2
formal_dir=$(cd "$(dirname "$0")" && pwd)
rtl_dir=$formal_dir/../rtl
job=counters

# copy the RTL under proof and the job
echo "counter_proof: $config_sync, job in $output_dir"
mkdir -p "$output_dir"
for file in "$rtl_dir/bq_pkg.sv" "$rtl_dir/bq_synchronizer.sv" "$rtl_dir/bq_clock_gate.sv" "$config_sync" \
    "$formal_dir/icg_model.sv" "$formal_dir/bq_counter_properties.sv" "$formal_dir/$job.sby"; do
  if ! cp "$file" "$output_dir/"; then
    echo "counter_proof: FAIL error, cannot copy $file"
    exit 2
  fi
done

# run the proof
echo "counter_proof: running sby on $job.sby"
start=$(date +%s)
(cd "$output_dir" && TMPDIR=/tmp sby -f "$job.sby") > "$output_dir/sby.log" 2>&1
sby_status=$?
seconds=$(( $(date +%s) - start ))
grep -E "summary:|DONE" "$output_dir/sby.log" | sed 's/^SBY [0-9:]* /counter_proof: /'

# Judge from the status file and the log as well as the exit code. A counterexample
# exits 1, and an error, a time-out or an undecided proof exits 2.
verdict=$(awk '{print $1}' "$output_dir/$job/status" 2>/dev/null)
if [ "$sby_status" -eq 0 ] && [ "$verdict" = PASS ] && grep -q "successful proof by k-induction" "$output_dir/sby.log"; then
  echo "counter_proof: PASS, proved by k-induction in $seconds s"
  exit 0
fi
failed=$(grep -o "failed assertion [^ ]*" "$output_dir/sby.log" | sed 's/.*\.//' | sort -u | tr '\n' ' ')
if [ "$verdict" = FAIL ] && [ -n "$failed" ]; then
  echo "counter_proof: FAIL counterexample for $failed(traces in $output_dir/$job/engine_0)"
  exit 1
fi
echo "counter_proof: FAIL error or undecided, sby status '${verdict:-none}', exit $sby_status (see $output_dir/sby.log)"
exit 2
