#!/usr/bin/env bash
# Bad inputs that the benches must refuse: tb/run_cases.sh [FOLDER]
# Each case patches a copy of the RTL with its file from tests/cases, and every bench named must
# fail with the expected message. The top bench runs its misses test unless the case names
# another (top:RUN). A patched index can trip an RTL assertion in the same cycle, so a run goes
# on past its first errors to print them all.
set -uo pipefail

folder=${1:-build/tests/cases}
export PLUSARGS=+verilator+error+limit+20

# case                               patched file                   benches         message
cases="
index_pool_replay_slot_past_end      rtl/bank/mmc_bank_pool.sv      top,bank        pool_replay_slot_in_range
index_pool_extract_slot_past_end     rtl/bank/mmc_bank_lookup.sv    top,bank        pool_extract_slot_in_range
index_queue_read_past_end            rtl/bank/mmc_bank_queue.sv     top,bank        queue_read_index_in_range
pool_fill_wake_on_entry_lost         rtl/bank/mmc_bank_pool.sv      top             wake timing in bank
pool_release_wake_lost               rtl/bank/mmc_bank_pool.sv      top             wake timing in bank
pool_release_wake_last_slot_any_set  rtl/bank/mmc_bank_pool.sv      top             release scope in bank
two_state_clear_removed              rtl/top/mmc_response_merge.sv  top:two_state   expected one of
two_state_other_slot                 rtl/top/mmc_response_merge.sv  top:two_state   expected one of
two_state_strobe_ignored             rtl/top/mmc_slot_registers.sv  top:two_state   expected 0x0000000b
two_state_reset_lost                 rtl/top/mmc_slot_registers.sv  top:two_state   expected 0x00000000
shadow_index_size_inverted           rtl/bank/mmc_bank_shadow.sv    top:special     expected one of
tracker_entry_22_merge_lost          rtl/bank/mmc_bank_tracker.sv   top:misses      requested again while the first request is outstanding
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
    run=misses
    if [ "${bench#top:}" != "$bench" ]; then
      run=${bench#top:}
      bench=top
    fi
    if [ "$bench" = top ]; then
      tb/simulate.sh top "$copy/top" "$copy" "$run" > "$copy/top.txt" 2>&1
      log="$copy/top/test=$run.log"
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
