#!/bin/bash
# Workload issue rate at one lane count: lane_rate.sh LANES RTL_FOLDER BUILD_FOLDER
set -euo pipefail
lanes=$1
rtl=$2
work=$3
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"

# The bench sets no parameter, so the top's default is changed in a copy
sed -E "s/^(  parameter int LANES = )[0-9]+$/\1$lanes/" "$rtl/algenib_cls.sv" > "$work/algenib_cls.sv"
grep -q "^  parameter int LANES = $lanes\$" "$work/algenib_cls.sv"

# The kit's SRAM models OR the write data into the row, so the copies write it plainly as the
# macros do. The sensor's stub gives way to its behavioural model.
for memory in fakeram_256x128 fakeram_256x64; do
  sed 's/<= (wd_in) | (mem\[addr_in\]);/<= (wd_in);/' "$FLOW_HOME/platforms/asap7/verilog/$memory.v" > "$work/$memory.v"
  grep -q "mem\[addr_in\] <= (wd_in);" "$work/$memory.v"
done
sources=$(python3 -c "
import json
for name in json.load(open('$root/design.json'))['files']:
    base = name.split('/')[-1]
    if base == 'algenib_cls.sv':
        print('$work/' + base)
    elif base != 'thermal_droop_sensor.sv':
        print('$rtl/' + base)
")

verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups 3 \
  --output-split-cfuncs 1000 --cc --main --exe --prefix Vbench --top-module algenib_cls_tb -o bench \
  --Mdir "$work/obj" -I"$root/tb" -I"$rtl" \
  "$work/fakeram_256x128.v" "$work/fakeram_256x64.v" "$root/tb/sensor_model_pkg.sv" \
  "$root/tb/thermal_droop_sensor_model.sv" $sources "$root/tb/pfcp_pkg.sv" "$root/tb/algenib_cls_tb.sv" \
  > "$work/verilate.log" 2>&1
make -s -C "$work/obj" -f Vbench.mk -j 3 OPT_FAST=-O0 OPT_GLOBAL=-O0 > "$work/make.log" 2>&1

cd "$root"
"$work/obj/bench" +verilator+seed+1 +test=workload +period_ns=1 > "$work/workload.log" 2>&1 || true
grep -E "^(workload|FIGURE|BENCH)" "$work/workload.log"
"$work/obj/bench" +verilator+seed+1 +test=workload +period_ns=1 +workload_commits=1 > "$work/commits.log" 2>&1 || true
grep -E "^(workload|FIGURE|BENCH)" "$work/commits.log"

# One descriptor every 16/LANES cycles, with the engine idle and while another session commits,
# with every result right
python3 - "$lanes" "$work/workload.log" "$work/commits.log" <<'EOF'
import sys

def run(log):
    text = open(log).read()
    figures = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = float(words[2])
    return text.count("\nBENCH PASS\n") == 1, figures

lanes = int(sys.argv[1])
passed, figures = run(sys.argv[2])
cycles = figures.get("descriptor_cycles", 0.0)
reported = int(figures.get("lanes", 0))
met = passed and reported == lanes and 0 < cycles * lanes <= 16
print("lane rate: %d lanes, %.3f cycles per descriptor, %.2f against 16, bench %s: %s" % (
    reported, cycles, cycles * reported, "PASS" if passed else "FAIL", "PASS" if met else "FAIL"))

passed, figures = run(sys.argv[3])
cycles = figures.get("commit_descriptor_cycles", 0.0)
commits = int(figures.get("stream_commits", 0))
reported = int(figures.get("lanes", 0))
met_commits = passed and reported == lanes and 0 < cycles * lanes <= 16
print("lane rate with commits: %d lanes, %.3f cycles per descriptor, %.2f against 16, %d commits during the stream, "
      "bench %s: %s" % (reported, cycles, cycles * reported, commits, "PASS" if passed else "FAIL",
                        "PASS" if met_commits else "FAIL"))
sys.exit(0 if met and met_commits else 1)
EOF
