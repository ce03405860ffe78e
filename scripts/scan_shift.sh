#!/usr/bin/env bash
# Scan shift simulation of the npe_slice netlist: scripts/scan_shift.sh [--self-test] [NETLIST [CHAINS]]
set -u -o pipefail

cd "$(dirname "$0")/.."
self_test=0
if [ "${1:-}" = --self-test ]; then
  self_test=1
  shift
fi
netlist=${1:-${NETLIST:-build/flow/6_final.v}}
chains=${2:-${CHAINS:-build/flow/scan_chains.txt}}
build=${NETSIM_BUILD:-build/netsim}
threads=${THREADS:-4}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$build/logs"
start=$SECONDS

give_up() {
  echo "scan shift: FAIL $1"
  exit 1
}

[ -s "$netlist" ] || give_up "netlist $netlist is missing or empty"
[ -f "$chains" ] || give_up "chain file $chains is missing"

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
sources=("$cells" tb/cells/ICGx1_ASAP7_75t_R.sv tb/cells/ICGx5_ASAP7_75t_R.sv tb/macros/*.sv "$netlist" tb/netlist/scan_shift_tb.sv)
object=$build/scan_shift_obj
cat "${sources[@]}" | sha256sum > "$build/scan_shift.hash.new"
if ! cmp -s "$build/scan_shift.hash.new" "$build/scan_shift.hash" || [ ! -x "$object/scan_shift_tb" ]; then
  rm -rf "$object" "$build/scan_shift.hash"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "$threads" \
    --top-module scan_shift_tb --Mdir "$object" -o scan_shift_tb "${sources[@]}" \
    > "$build/logs/scan_shift_verilator.log" 2>&1 \
    || give_up "Verilator could not build the simulation, see $build/logs/scan_shift_verilator.log"
  mv "$build/scan_shift.hash.new" "$build/scan_shift.hash"
fi
echo "cell models and simulator: $((SECONDS - start)) s"

# Each chain is traced in the netlist from scan_out[N] back to scan_in[N], through buffers and inverters, and must
# list exactly the flops of line N + 1 of the chain file in the same order. The trace prints one CHAIN line a
# chain: number, flops listed, flops traced, inverting cells, verdict.
trace() {
  awk -v chain_file="$2" '
    function strip(name) {
      gsub(/^[ \\]+|[ ]+$/, "", name)
      return name
    }

    function record(text,    pins, pin, net) {
      if (type !~ /^(SDFH|BUF|HB|INV|CKINV)/) return
      cell_type[name] = type
      while (match(text, /\.[A-Za-z0-9_]+\([^()]*\)/)) {
        pins = substr(text, RSTART + 1, RLENGTH - 2)
        text = substr(text, RSTART + RLENGTH)
        pin = substr(pins, 1, index(pins, "(") - 1)
        net = strip(substr(pins, index(pins, "(") + 1))
        if (pin == "QN" || pin == "Y") {
          driver[net] = name
        } else if (pin == "SI" || pin == "A") {
          input_net[name] = net
        }
      }
    }

    BEGIN {
      chain_count = 0
      while ((getline line < chain_file) > 0) {
        listed[chain_count++] = line
      }
    }

    /^ *[A-Za-z][A-Za-z0-9_]* +[^ (]+ *\(/ && $1 !~ /^(module|input|output|wire|assign)$/ {
      type = $1
      name = strip($2)
      text = $0
      if (text !~ /\);[ ]*$/) {
        while ((getline line) > 0) {
          text = text line
          if (line ~ /\);[ ]*$/) break
        }
      }
      record(text)
    }

    END {
      for (chain = 0; chain < 8; chain++) {
        count = 0
        steps = 0
        inverters = 0
        problem = ""
        net = "scan_out[" chain "]"
        while (net != "scan_in[" chain "]") {
          if (net ~ /^scan_in\[/) {
            problem = sprintf("the chain starts at %s", net)
            break
          }
          if (!(net in driver)) {
            problem = sprintf("net %s has no buffer, inverter or scan flop driving it", net)
            break
          }
          inst = driver[net]
          if (cell_type[inst] ~ /^SDFH/) {
            traced[++count] = inst
          } else if (cell_type[inst] ~ /^(INV|CKINV)/) {
            inverters++
          }
          net = input_net[inst]
          if (++steps > 1000000) {
            problem = "the trace runs in a loop"
            break
          }
        }

        total = 0
        if (chain < chain_count) total = split(listed[chain], names, " ")
        if (problem == "" && chain >= chain_count) {
          problem = "no line for it in the chain file"
        } else if (problem == "" && total == 0) {
          problem = "its line in the chain file is empty"
        }
        for (position = 1; problem == "" && position <= total && position <= count; position++) {
          if (names[position] != traced[count - position + 1]) {
            problem = sprintf("flop %d is %s in the netlist but %s in the chain file", position,
                              traced[count - position + 1], names[position])
          }
        }
        if (problem == "" && total != count) {
          problem = sprintf("%d flops in the netlist, %d in the chain file", count, total)
        }
        printf "CHAIN %d %d %d %d %s\n", chain, total, count, inverters, problem == "" ? "ok" : problem
      }
      if (chain_count > 8) printf "EXTRA %d lines in the chain file\n", chain_count
    }
  ' "$1"
}

# One check: the trace, then the simulation with the lengths of the chain file and the polarity that its flops and
# the traced inverters give. A flip names a chain whose expected polarity is inverted, for the self-test.
check() {
  local netlist=$1 chains=$2 label=$3 flip=${4:--1}
  local log=$build/logs/scan_shift_$label.log
  local failed=0 total=0 plusargs=()

  trace "$netlist" "$chains" > "$build/scan_trace_$label.txt" 2> "$log" || {
    echo "FAIL trace: awk stopped, see $log"
    return 1
  }
  [ "$(grep -c '^CHAIN ' "$build/scan_trace_$label.txt")" = 8 ] || {
    echo "FAIL trace: no result for every chain"
    return 1
  }
  if grep -q '^EXTRA ' "$build/scan_trace_$label.txt"; then
    echo "FAIL trace: $(grep '^EXTRA ' "$build/scan_trace_$label.txt" | cut -d' ' -f2-), only 8 chains exist"
    failed=1
  fi
  while read -r _ chain listed traced inverters verdict; do
    if [ "$verdict" = ok ]; then
      echo "trace chain $chain: $listed flops in order from scan_in[$chain] to scan_out[$chain]," \
        "$inverters inverting cells between them"
    else
      echo "FAIL trace chain $chain: $verdict"
      failed=1
    fi
    polarity=$(((listed + inverters) % 2))
    [ "$chain" = "$flip" ] && polarity=$((1 - polarity))
    plusargs+=("+length$chain=$listed" "+inverted$chain=$polarity")
    total=$((total + listed))
  done < <(grep '^CHAIN ' "$build/scan_trace_$label.txt")

  "$object/scan_shift_tb" "${plusargs[@]}" >> "$log" 2>&1
  local status=$?
  grep '^chain ' "$log" | sed 's/^/shift /'
  if [ $status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$log"; then
    echo "FAIL shift: $(grep -m 1 -e '^SCAN SHIFT' -e '%Error' "$log" || echo "the simulation stopped, see $log")"
    failed=1
  fi
  echo "FLOPS $total"
  return $failed
}

if [ $self_test = 0 ]; then
  begin=$EPOCHREALTIME
  result=$(check "$netlist" "$chains" run)
  status=$?
  echo "$result" | grep -v '^FLOPS '
  awk -v begin="$begin" -v end="$EPOCHREALTIME" 'BEGIN {printf "trace and shift: %.1f s\n", end - begin}'
  flops=$(echo "$result" | awk '$1 == "FLOPS" {print $2}')
  flops=${flops:-0}
  if [ $status -eq 0 ]; then
    echo "scan shift: 8 chains, $flops flops, PASS"
  else
    echo "scan shift: 8 chains, $flops flops, FAIL"
  fi
  exit $status
fi

# self-test
# Each damaged input must fail, and at the step meant to catch it: two flops swapped in chain 2 at the trace, a
# flop dropped from chain 5 in the shift as well, chain 7 left out of the file, and chain 0 expected with the wrong
# polarity in the shift.
damaged=$build/self_test
mkdir -p "$damaged"
awk 'NR == 3 {swap = $101; $101 = $102; $102 = swap} {print}' "$chains" > "$damaged/swapped.txt"
awk 'NR == 6 {sub(/ [^ ]+$/, "")} {print}' "$chains" > "$damaged/dropped.txt"
head -n 7 "$chains" > "$damaged/missing.txt"

caught=0
expect_failure() {
  local label=$1 pattern=$2 chain_file=$3 flip=${4:--1} result status
  result=$(check "$netlist" "$chain_file" "self_test_$label" "$flip")
  status=$?
  if [ $status -ne 0 ] && grep -q -e "$pattern" <<< "$result"; then
    echo "self-test $label: caught, $(grep -m 1 -e "$pattern" <<< "$result")"
    caught=$((caught + 1))
  else
    echo "self-test $label: NOT caught, see $build/logs/scan_shift_self_test_$label.log"
  fi
}
begin=$EPOCHREALTIME
length5=$(awk 'NR == 6 {print NF}' "$chains")
expect_failure swapped '^FAIL trace chain 2: flop 101 ' "$damaged/swapped.txt"
expect_failure dropped "^shift chain 5 (core_clk): FAIL, measured $length5 flops" "$damaged/dropped.txt"
expect_failure missing '^FAIL trace chain 7: no line' "$damaged/missing.txt"
expect_failure flipped '^shift chain 0 (core_clk): FAIL, measured [0-9]* flops [a-z ]*, expected' "$chains" 0
awk -v begin="$begin" -v end="$EPOCHREALTIME" 'BEGIN {printf "self-test runs: %.1f s\n", end - begin}'
if [ $caught -eq 4 ]; then
  echo "scan shift self-test: 4 of 4 damaged inputs fail, PASS"
else
  echo "scan shift self-test: $caught of 4 damaged inputs fail, FAIL"
  exit 1
fi
