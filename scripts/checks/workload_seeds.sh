#!/bin/sh
# workload_seeds.sh ROOT OUT FIRST LAST [JOBS] [PLUSARGS]
# Builds the top-level testbench on the RTL with Verilator and runs its workload test once for
# each seed from FIRST to LAST, JOBS at a time. Prints each seed's accesses a cycle, then the
# lowest and the mean, and "WORKLOAD PASS" only when every run ended with BENCH PASS and a
# figure of at least 2.4; a run without its figure or its pass line fails the check.
set -u
root=$1
out=$2
first=$3
last=$4
jobs=${5:-8}
plusargs=${6:-}
mkdir -p "$out"
rtl=$(python3 -c "import json,sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open(sys.argv[1] + '/designs/mdc_top.json'))['files']))" "$root") || exit 1
cd "$root" || exit 1
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module mdc_tb -o bench \
    -I"$root/model" -I"$root/tb" -I"$root/rtl" \
    "$root/scripts/checks/icg_model.v" "$root/sim/fakeram_256x128.sv" "$root/sim/fakeram7_128x64.sv" $rtl "$root/model/mdc_ref_model.sv" \
    "$root/tb/mdc_tb_scoreboard.sv" "$root/tb/mdc_tb_lsu.sv" "$root/tb/mdc_tb_l2.sv" "$root/tb/mdc_tb_ahb.sv" \
    "$root/tb/mdc_tb.sv" > "$out/build.log" 2>&1; then
  echo "workload: Verilator failed, see $out/build.log"
  echo "WORKLOAD FAIL"
  exit 1
fi
if ! make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$out/compile.log" 2>&1; then
  echo "workload: compile failed, see $out/compile.log"
  echo "WORKLOAD FAIL"
  exit 1
fi
seq "$first" "$last" | xargs -P "$jobs" -I{} sh -c \
  "timeout 1200 '$out/obj/bench' +test=workload +seed={} $plusargs > '$out/seed_{}.log' 2>&1"
python3 - "$out" "$first" "$last" <<'PY'
import re, sys
out, first, last = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
figures, failed = [], []
for seed in range(first, last + 1):
    try:
        text = open(f"{out}/seed_{seed}.log").read()
    except OSError:
        text = ""
    match = re.search(r"^FIGURE accesses_per_cycle ([0-9.]+)$", text, re.M)
    passed = re.search(r"^BENCH PASS$", text, re.M) is not None
    if match is None or not passed:
        print(f"seed {seed}: no figure or no BENCH PASS, see {out}/seed_{seed}.log")
        failed.append(seed)
        continue
    value = float(match.group(1))
    figures.append(value)
    print(f"seed {seed}: {value:.3f}" + ("  below 2.4" if value < 2.4 else ""))
    if value < 2.4:
        failed.append(seed)
if figures:
    print(f"workload: {len(figures)} seeds, lowest {min(figures):.3f}, mean {sum(figures) / len(figures):.3f}, "
          f"{sum(1 for v in figures if v < 2.4)} below 2.4")
print("WORKLOAD PASS" if not failed and figures else "WORKLOAD FAIL")
sys.exit(1 if failed or not figures else 0)
PY
