#!/usr/bin/env bash
# Self-test of flow/handoff/check.tcl on damaged copies of the hand-off views
set -euo pipefail

views=$HANDOFF_DIR
damaged=$HANDOFF_WORK/damaged
log=$HANDOFF_WORK/logs/check_self_test.log
rm -rf "$damaged"
mkdir -p "$damaged" "$(dirname "$log")"

# untouched views
for file in "$views"/npe_slice*; do
  ln -s "$(realpath "$file")" "$damaged/$(basename "$file")"
done

# damages
# Each one is written to its own view, so every FAIL line below can only come from its damage.
rm "$damaged"/npe_slice.gds
head -c 4096 "$views/npe_slice.gds" > "$damaged/npe_slice.gds"

rm "$damaged"/npe_slice_func.sdc
sed '0,/^set_max_delay /s//\nset_max_delay /' "$views/npe_slice_func.sdc" > "$damaged/npe_slice_func.sdc"

rm "$damaged"/npe_slice_shift.sdc
sed 's/^set_propagated_clock \[get_clocks {core_clk ring_clk}\]$/set_propagated_clock [get_clocks core_clk]/' \
  "$views/npe_slice_shift.sdc" > "$damaged/npe_slice_shift.sdc"

rm "$damaged"/npe_slice.lef
sed '/^  PIN ring_out_valid$/,/^  END ring_out_valid$/d' "$views/npe_slice.lef" > "$damaged/npe_slice.lef"

rm "$damaged"/npe_slice.v
sed '/^ *output ring_out_valid;$/d' "$views/npe_slice.v" > "$damaged/npe_slice.v"

rm "$damaged"/npe_slice_slow.spef
sed '0,/^\*D_NET /s//*X_NET /' "$views/npe_slice_slow.spef" > "$damaged/npe_slice_slow.spef"

rm "$damaged"/npe_slice_fast.lib
sed '0,/related_pin : "core_clk"/s//related_pin : "ring_clk"/' "$views/npe_slice_fast.lib" > "$damaged/npe_slice_fast.lib"

for file in npe_slice.gds npe_slice_func.sdc npe_slice_shift.sdc npe_slice.lef npe_slice.v npe_slice_slow.spef \
            npe_slice_fast.lib; do
  if cmp -s "$views/$file" "$damaged/$file"; then
    echo "FAIL check self-test: the damage to $file changed nothing"
    exit 1
  fi
done

# check on the damaged views
status=0
HANDOFF_DIR=$damaged openroad -no_init -exit -threads "$HANDOFF_THREADS" flow/handoff/check.tcl > "$log" 2>&1 || status=$?
expected=(
  "FAIL npe_slice.gds differs from "
  "FAIL npe_slice_func.sdc: set_max_delay without a written reason above it"
  "FAIL npe_slice_shift.sdc: clocks not propagated"
  "FAIL npe_slice.lef: "
  "FAIL npe_slice.v: module npe_slice with "
  "FAIL npe_slice_slow.spef: "
  "FAIL npe_slice_fast.lib: "
)
missed=0
for line in "${expected[@]}"; do
  if grep -q -F -- "$line" "$log"; then
    echo "check self-test: caught '$line'"
  else
    echo "FAIL check self-test: no '$line' on the damaged views"
    missed=$((missed + 1))
  fi
done
if [ "$status" -ne 1 ]; then
  echo "FAIL check self-test: exit status $status on the damaged views, 1 expected"
  missed=$((missed + 1))
fi
if ! grep -q "^handoff check: [1-9][0-9]* failures$" "$log"; then
  echo "FAIL check self-test: no failure count in $log"
  missed=$((missed + 1))
fi

# corners mixed
# A fast model written with the slow corner loaded takes the slow clock-to-output and hides hold misses at the
# chip. Its stand-in is the slow model under the fast model's library name, in a folder of its own, so that the
# corner comparison is the only check that can fail there.
mixed=$HANDOFF_WORK/damaged_corner
mixed_log=$HANDOFF_WORK/logs/check_self_test_corner.log
rm -rf "$mixed"
mkdir -p "$mixed"
for file in "$views"/npe_slice*; do
  ln -s "$(realpath "$file")" "$mixed/$(basename "$file")"
done
rm "$mixed"/npe_slice_fast.lib
sed '1s/^library (npe_slice_slow) {$/library (npe_slice_fast) {/' "$views/npe_slice_slow.lib" > "$mixed/npe_slice_fast.lib"
if [ "$(head -1 "$mixed/npe_slice_fast.lib")" != "library (npe_slice_fast) {" ]; then
  echo "FAIL check self-test: the slow model's first line is not its library name"
  missed=$((missed + 1))
fi
status=0
HANDOFF_DIR=$mixed openroad -no_init -exit -threads "$HANDOFF_THREADS" flow/handoff/check.tcl > "$mixed_log" 2>&1 || status=$?
if grep -q "^FAIL npe_slice_fast.lib: [1-9][0-9]* clock arcs not faster than at SS$" "$mixed_log"; then
  echo "check self-test: caught the fast model with the slow delays"
else
  echo "FAIL check self-test: no corner failure on the fast model with the slow delays"
  missed=$((missed + 1))
fi
if [ "$status" -ne 1 ] || ! grep -q "^handoff check: 1 failures$" "$mixed_log"; then
  echo "FAIL check self-test: exit status $status and '$(grep '^handoff check:' "$mixed_log")' on the mixed corners, 1 and 1 failure expected"
  missed=$((missed + 1))
fi

echo "check self-test: $missed damages missed"
[ "$missed" -eq 0 ]
