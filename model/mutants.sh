#!/bin/bash
# Protocol model mutants
set -u

model_dir=$1
work=$2
mkdir -p "$work"
passed=0
failed=0

# Each line: model, mutant name, sed expression, text the verifier must report
mutants=$(cat <<'LIST'
messages|orphan_write|s/!accepting \& writeback.state != WB_ORPHAN/!accepting/|memory matches the reference
messages|fill_before_write|s/\& stale\[l\] = 0 \& writeback.state != WB_LOADED/\& stale[l] = 0/|lookup answered with the wrong bias
messages|stale_data_kept|s/^  if stale\[l\] > 0 then$/  if false then/|read data for a fill that is not outstanding
messages|done_before_wdone|s/^  writeback.state := WB_ISSUED;$/  writeback.state := WB_ISSUED; mark_ready(writeback.number);/|flip reported done before its bit is in memory
messages|fill_not_reissued|s/^      lines\[l\].fill := FILL_WAITING;$/      lines[l].fill := lines[l].fill;/|liveness property "every request is answered" violated
pipeline|victim_tag_kept|/tags\[victim\].valid := false;/d|a cached bit matches the reference
pipeline|held_way_evicted|s/writeback.state != WB_LOADED \& !way_held(victim) \& !tag_read/writeback.state != WB_LOADED \& !tag_read/|no two entries hold one way
pipeline|flip_hold_released|s/^    . (flip_unit.state != FLIP_IDLE \& flip_unit.entry = e);$/;/;s/^    . (flip_unit.state != FLIP_IDLE \& flip_unit.way = w);$/;/|a cached bit matches the reference
pipeline|parked_entry_released|s/^  return (exists s: slot_t do$/  return false \& (exists s: slot_t do/|lookup answered with the wrong bias
LIST
)

# Run each mutant and expect its check to fail
while IFS='|' read -r model name expression expected; do
  source_file="$model_dir/$model.m"
  mutant="$work/$name.m"
  sed "$expression" "$source_file" > "$mutant"
  if cmp -s "$source_file" "$mutant"; then
    echo "mutant $name: FAIL (edit matched nothing)"
    failed=$((failed + 1))
    continue
  fi
  echo "mutant $name: running"
  rumur --threads 1 --deadlock-detection off --output "$work/$name.c" "$mutant" > /dev/null \
    && cc -std=c11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread \
    && timeout 600 "$work/$name" > "$work/$name.log" 2>&1
  if grep -q 'error(s) found' "$work/$name.log" 2>/dev/null \
     && grep -qF "$expected" "$work/$name.log"; then
    echo "mutant $name: caught"
    passed=$((passed + 1))
  else
    echo "mutant $name: FAIL (not caught as \"$expected\")"
    failed=$((failed + 1))
  fi
done <<< "$mutants"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
