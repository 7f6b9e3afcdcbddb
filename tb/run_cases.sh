#!/usr/bin/env bash
# Bad inputs that the benches must refuse: tb/run_cases.sh [FOLDER]
# Each case patches a copy of the RTL with its file from tests/cases, and every bench named must
# fail with the expected message. A patched index can trip an RTL assertion in the same cycle, so
# a run goes on past its first errors to print them all.
set -uo pipefail

folder=${1:-build/tests/cases}
export PLUSARGS=+verilator+error+limit+20

# case                               patched file                 benches     message
cases="
index_pool_replay_slot_past_end      rtl/bank/mmc_bank_pool.sv    top,bank    pool_replay_slot_in_range
index_pool_extract_slot_past_end     rtl/bank/mmc_bank_lookup.sv  top,bank    pool_extract_slot_in_range
index_queue_read_past_end            rtl/bank/mmc_bank_queue.sv   top,bank    queue_read_index_in_range
pool_fill_wake_on_entry_lost         rtl/bank/mmc_bank_pool.sv    top         wake timing in bank
pool_release_wake_last_slot_any_set  rtl/bank/mmc_bank_pool.sv    top         release scope in bank
"

failed=0
while read -r name file benches message; do
  [ -z "$name" ] && continue
  copy="$folder/$name"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"
  sed -f "tests/cases/$name.sed" "$file" > "$copy/$file"
  if cmp -s "$file" "$copy/$file"; then
    echo "$name: FAIL, the patch changes nothing"
    failed=$((failed + 1))
    continue
  fi

  for bench in ${benches//,/ }; do
    if [ "$bench" = top ]; then
      tb/simulate.sh top "$copy/top" "$copy" misses > "$copy/top.txt" 2>&1
      log="$copy/top/test=misses.log"
    else
      tb/simulate.sh bank "$copy/bank" "$copy" 1 > "$copy/bank.txt" 2>&1
      log="$copy/bank/seed=1.log"
    fi
    if [ -f "$log" ] && ! grep -q -x "BENCH PASS" "$log" && grep -q "$message" "$log"; then
      echo "$name, $bench bench: refused, $(grep -m 1 "$message" "$log" | cut -c 1-160)"
    else
      echo "$name, $bench bench: FAIL, not refused with '$message'"
      failed=$((failed + 1))
    fi
  done
done <<< "$cases"
exit $(( failed > 0 ))
