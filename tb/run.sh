#!/usr/bin/env bash
# Testbench build and runs
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
build="${BENCH_BUILD:-$root/build/bench}"
threads="${THREADS:-4}"
kit_sram="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

# Build with another header processor count for design review R1, apart from the default build
defines=()
if [ "${1:-}" = "--processors" ]; then
  if ! [[ "${2:-}" =~ ^[0-9]+$ ]]; then
    echo "Usage: tb/run.sh [--processors N] [test=NAME[,seed=N]] ..."
    exit 1
  fi
  if [ "$2" != 4 ]; then
    defines=("+define+BENCH_PROCESSORS=$2")
    build="$build/processors$2"
    echo "Header processors $2: the bench skips the expected-file compare and checks with its own scoreboard"
  fi
  shift 2
fi

# Runs of the bench, or those named on the command line
# The second reset run starts from random flip-flop and memory contents instead of zeros.
runs=("+test=smoke" "+test=workload" "+test=latency" "+test=flush" "+test=overflow" "+test=backpressure"
      "+test=control" "+test=reset" "+test=errors" "+test=random +seed=1" "+test=random +seed=2"
      "+test=reset +verilator+rand+reset+2 +verilator+seed+5" "+test=order" "+test=paths")
if [ $# -gt 0 ]; then
  runs=()
  for name in "$@"; do
    runs+=("+${name//,/ +}")
  done
fi

# Read the design's and the bench's files and the clock period from design.json
read_design() {
  python3 - "$root/design.json" "$1" <<'PYTHON'
import json, sys
design = json.load(open(sys.argv[1]))
if sys.argv[2] == "files":
    print("\n".join(design["files"] + design["bench"]["files"]))
elif sys.argv[2] == "macros":
    print("\n".join(design["macros"]))
else:
    print(design["clocks"][0]["period_ns"])
PYTHON
}
mapfile -t sources < <(read_design files)
mapfile -t macros < <(read_design macros)
period="$(read_design period)"
if [ ${#sources[@]} -eq 0 ] || [ -z "$period" ]; then
  echo "Cannot read design.json"
  exit 1
fi

# Add the kit's SRAM models and the bench's clock-gate model
models=("$root/tb/models/sg13g2_slgcp_1.v" "$kit_sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$kit_sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for macro in "${macros[@]}"; do
  [ -n "$macro" ] && models+=("$kit_sram/$macro.v")
done

# Build once, with initial values that a run can randomize
mkdir -p "$build"
echo "Building the testbench in $build"
start=$SECONDS
(cd "$root" && verilator --binary --timing --x-initial unique -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL "${defines[@]}" \
  --top-module shortcut_engine_tb --Mdir "$build/obj" -j "$threads" -o shortcut_engine_tb \
  "${sources[@]}" "${models[@]}") > "$build/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$build/obj/shortcut_engine_tb" ]; then
  grep -m 5 "%Error" "$build/build.log"
  echo "Build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "Built in $((SECONDS - start)) s"

# Run each case from the project's root
passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name="$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')"
  log="$build/$name.log"
  start=$SECONDS
  (cd "$root" && timeout 300 "$build/obj/shortcut_engine_tb" $plusargs "+period_ns=$period") > "$log" 2>&1
  status=$?
  last="$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)"
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s) $(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    reason="$(grep -m 1 -E '^(MISMATCH|ERROR)' "$log")"
    echo "FAIL $name ($((SECONDS - start)) s, exit $status) ${reason:-$last}"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
