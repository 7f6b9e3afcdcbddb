#!/usr/bin/env bash
# Builds the top or bank testbench in Verilator and runs it: tb/simulate.sh top|bank FOLDER [RTL_ROOT] [RUN..]
# A top run is a +test= name (all of the design description's runs by default), a bank run a seed (1 to 3).
# PLUSARGS adds to every run.
set -euo pipefail

bench=$1
folder=$2
root=${3:-.}
shift $(( $# < 3 ? $# : 3 ))
threads=${THREADS:-4}
mkdir -p "$folder"

# Sources in the design description's order, with the RTL taken from RTL_ROOT
# The index checks are bound into the bank's modules, which the sign-off bench may not do, so they
# join both benches here.
sources=$(python3 - "$root" "$bench" <<'PYTHON'
import glob
import json
import os
import sys

root, bench = sys.argv[1:]
design = json.load(open("designs/mmc.json"))
files = [os.path.join(root, pattern) for pattern in design["files"]]
if bench == "top":
    files += design["bench"]["files"] + ["tb/cells/icg_cell_model.sv", "tb/mmc_index_checks.sv"]
else:
    files = [f for f in files if "/top/" not in f and not f.endswith("/mmc.sv")]
    files += ["tb/models/*.sv", "tb/cells/icg_cell_model.sv", "tb/mmc_index_checks.sv", "tb/bank/mmc_bank_tb.sv"]
for pattern in files:
    matches = sorted(glob.glob(pattern))
    if not matches:
        sys.exit(f"no file matches {pattern}")
    print("\n".join(matches))
PYTHON
)
top=mmc_tb
[ "$bench" = bank ] && top=mmc_bank_tb

verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module $top -j "$threads" \
  --Mdir "$folder/obj" -o bench $sources > "$folder/build.log" 2>&1 || { grep -m 5 -i error "$folder/build.log"; exit 1; }

# Runs
if [ $# -eq 0 ]; then
  if [ "$bench" = top ]; then
    set -- $(python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("designs/mmc.json"))["bench"]["plusargs"]))')
  else
    set -- 1 2 3
  fi
fi
failed=0
for run in "$@"; do
  if [ "$bench" = top ]; then
    log="$folder/test=$run.log"
    arguments="+test=$run +period_ns=1.04167"
  else
    log="$folder/seed=$run.log"
    arguments="+seed=$run"
  fi
  timeout 600 "$folder/obj/bench" +verilator+seed+1 +verilator+rand+reset+1 $arguments ${PLUSARGS:-} > "$log" 2>&1 || true
  if [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    echo "$(basename "$log" .log): pass"
  else
    echo "$(basename "$log" .log): FAIL, $(grep -m 1 -E 'BENCH FAIL|%Error|Assertion failed' "$log" || tail -1 "$log")"
    failed=$((failed + 1))
  fi
done
exit $(( failed > 0 ))
