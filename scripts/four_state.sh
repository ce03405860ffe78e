#!/usr/bin/env bash
# Four-state simulation of the npe_slice netlist after reset: scripts/four_state.sh [--self-test] [NETLIST]
set -u -o pipefail

cd "$(dirname "$0")/.."
self_test=0
if [ "${1:-}" = --self-test ]; then
  self_test=1
  shift
fi
netlist=${1:-${NETLIST:-build/flow/6_final.v}}
build=${NETSIM_BUILD:-build/netsim}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$build/logs"
start=$SECONDS

give_up() {
  echo "four state: FAIL $1"
  exit 1
}

[ -s "$netlist" ] || give_up "netlist $netlist is missing or empty"

# cell models
# Yosys turns the Liberty functions into plain Verilog. It skips the clock gate, whose state table it cannot read,
# so that cell takes the project's own model.
liberty=()
for vt in LVT RVT SLVT; do
  liberty+=("$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_TT_nldm_2*.lib.gz "$lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib")
done
cells=$build/cells.v
if [ ! -s "$cells" ]; then
  TMPDIR=/tmp yosys -q -p "$(printf 'read_liberty -ignore_miss_func -ignore_buses %s; ' "${liberty[@]}") write_verilog -noattr $cells.new" \
    > "$build/logs/cells.log" 2>&1 || give_up "yosys could not write the cell models, see $build/logs/cells.log"
  mv "$cells.new" "$cells"
fi

# simulator
sources=("$cells" tb/cells/ICGx1_ASAP7_75t_R.sv tb/cells/ICGx5_ASAP7_75t_R.sv tb/macros/*.sv "$netlist" tb/netlist/four_state_tb.sv)
program=$build/four_state.vvp
cat "${sources[@]}" | sha256sum > "$build/four_state.hash.new"
if ! cmp -s "$build/four_state.hash.new" "$build/four_state.hash" || [ ! -s "$program" ]; then
  rm -f "$program" "$build/four_state.hash"
  iverilog -g2012 -s four_state_tb -o "$program" "${sources[@]}" > "$build/logs/four_state_iverilog.log" 2>&1 \
    || give_up "Icarus could not build the simulation, see $build/logs/four_state_iverilog.log"
  mv "$build/four_state.hash.new" "$build/four_state.hash"
fi
echo "cell models and Icarus build: $((SECONDS - start)) s"

# One run prints its log name, then fails unless the testbench passed.
simulate() {
  local label=$1 log=$build/logs/four_state_$1.log
  shift
  vvp -n "$program" "$@" > "$log" 2>&1
  local status=$?
  echo "$log"
  [ $status -eq 0 ] && grep -q '^FOUR STATE PASS' "$log"
}

if [ $self_test = 0 ]; then
  start=$SECONDS
  log=$(simulate run)
  status=$?
  grep -e '^note: result' -e '^note: [0-9]* core cycles' -e '^unknown:' -e '^ERROR:' "$log"
  grep -m 8 '^ERROR at' "$log"
  echo "simulation: $((SECONDS - start)) s"
  verdict=$(grep -m 1 '^FOUR STATE' "$log")
  unknown=$(awk '$1 == "unknown:" {printf "%s%s", separator, $2; separator = ", "}' "$log")
  if [ $status -eq 0 ]; then
    echo "four state: ${verdict#FOUR STATE PASS: }, no control output unknown, PASS"
  elif [ -n "$unknown" ]; then
    echo "four state: FAIL, unknown after reset: $unknown"
  else
    echo "four state: FAIL, ${verdict:-the simulation stopped, see $log}"
  fi
  exit $status
fi

# self-test
# Each reset pin is left floating in a run of its own. The outputs of its own domain must then be reported unknown.
caught=0
start=$SECONDS
for domain in core ring; do
  simulate "self_test_$domain" "+float=$domain" > /dev/null &
done
wait
for case in core:in_tready ring:ring_out_valid; do
  domain=${case%:*}
  output=${case#*:}
  log=$build/logs/four_state_self_test_$domain.log
  if grep -q '^FOUR STATE PASS' "$log"; then
    echo "self-test $domain reset floating: NOT caught, the run passed (see $log)"
  elif grep -q "^unknown: $output " "$log"; then
    echo "self-test $domain reset floating: caught, $(grep -m 1 "^unknown: $output " "$log")"
    caught=$((caught + 1))
  else
    echo "self-test $domain reset floating: NOT caught, $output was never unknown (see $log)"
  fi
done
echo "self-test runs: $((SECONDS - start)) s"
if [ $caught -eq 2 ]; then
  echo "four state self-test: 2 of 2 floating resets caught, PASS"
else
  echo "four state self-test: $caught of 2 floating resets caught, FAIL"
  exit 1
fi
