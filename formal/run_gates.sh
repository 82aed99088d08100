#!/bin/bash
# Clock gate proofs

set -u
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 OUTPUT_DIR [RTL_FILE]" >&2
  exit 2
fi
output_dir=$1
replacement=${2:-}
formal_dir=$(cd "$(dirname "$0")" && pwd)
rtl_dir=$formal_dir/../rtl
macro_dir=$formal_dir/../sim/macros
job=gates

# A replacement file runs only the proofs that read it, besides the wiring.
tasks="wiring binning config sequencer result scoreboard lane"
if [ -n "$replacement" ]; then
  case $(basename "$replacement") in
    bq_binning.sv) tasks="wiring binning" ;;
    bq_config_sync.sv) tasks="wiring config" ;;
    bq_sequencer.sv) tasks="wiring sequencer" ;;
    bq_result_buffer.sv) tasks="wiring result" ;;
    bq_scoreboard.sv) tasks="wiring scoreboard" ;;
    bq_lane.sv) tasks="wiring lane" ;;
    *) tasks="wiring" ;;
  esac
fi

# copy the RTL, the macro models and the job
echo "gate_proof: ${replacement:-rtl}, tasks $tasks, job in $output_dir"
mkdir -p "$output_dir"
for file in "$rtl_dir"/*.sv "$macro_dir"/*.v "$formal_dir/icg_model.sv" "$formal_dir/bq_gate_open.sv" \
    "$formal_dir/bq_gate_clock.v" "$formal_dir/bq_gate_properties.sv" "$formal_dir/$job.sby" $replacement; do
  if ! cp "$file" "$output_dir/"; then
    echo "gate_proof: FAIL error, cannot copy $file"
    exit 2
  fi
done

# run the proofs, two at a time
echo "gate_proof: running sby on $job.sby"
start=$(date +%s)
(cd "$output_dir" && TMPDIR=/tmp sby -j 4 -f "$job.sby" $tasks) > "$output_dir/sby.log" 2>&1
seconds=$(( $(date +%s) - start ))

# Judge each task from its status file and log. A counterexample shows as FAIL
# with a failed assertion, and an error, a time-out or an undecided induction
# as anything else.
proved=0
failed=0
undecided=0
for task in $tasks; do
  log=$output_dir/${job}_$task/logfile.txt
  verdict=$(awk '{print $1}' "$output_dir/${job}_$task/status" 2>/dev/null)
  elapsed=$(grep -o "Elapsed clock time.*(\([0-9]*\))" "$log" 2>/dev/null | sed 's/.*(\([0-9]*\))/\1/')
  if [ "$verdict" = PASS ] && grep -q "successful proof by k-induction" "$log"; then
    echo "gate_proof: $task PASS, proved by k-induction in ${elapsed} s"
    proved=$((proved + 1))
    continue
  fi
  assertions=$(grep -o "failed assertion [^ ]*" "$log" 2>/dev/null | sed 's/.*\.//' | sort -u | tr '\n' ' ')
  if [ "$verdict" = FAIL ] && [ -n "$assertions" ]; then
    echo "gate_proof: $task FAIL counterexample for $assertions(traces in $output_dir/${job}_$task/engine_0)"
    failed=$((failed + 1))
  else
    echo "gate_proof: $task FAIL error or undecided, sby status '${verdict:-none}' (see $log)"
    undecided=$((undecided + 1))
  fi
done

if [ "$undecided" -gt 0 ]; then
  echo "gate_proof: FAIL, $undecided of $(echo $tasks | wc -w) proofs ended on an error or undecided, in $seconds s"
  exit 2
fi
if [ "$failed" -gt 0 ]; then
  echo "gate_proof: FAIL, $failed of $(echo $tasks | wc -w) proofs ended on a counterexample, in $seconds s"
  exit 1
fi
echo "gate_proof: PASS, $proved proofs by k-induction in $seconds s"
exit 0
