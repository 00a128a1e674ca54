#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
depth=${WINDOW_DEPTH:-}
build=build/tb${depth:+-d$depth}
mkdir -p "$build/models"

read_design() {
  python3 -c "import json,sys; d=json.load(open('design.json')); print('\n'.join($1))"
}

# BENCH_TOP_FILES stands in for the RTL file list
rtl_files=${BENCH_TOP_FILES:-$(read_design "d['files']")}
bench_files=$(read_design "d['bench']['files']")
bench_top=$(read_design "[d['bench']['top']]")

# Kit models: fakeram with plain writes in place of its OR, and the clock
# gate. The kit's fakeram7_256x32 views are empty black boxes, so its model is
# made from the 256x64 one. A model is rewritten only when it changes, so an
# unchanged bench is not rebuilt.
install_model() {
  cat > "$1.new"
  if cmp -s "$1.new" "$1"; then rm "$1.new"; else mv "$1.new" "$1"; fi
}
for macro in fakeram_256x128 fakeram_256x64; do
  sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$FLOW_HOME/platforms/asap7/verilog/$macro.v" |
    install_model "$build/models/$macro.v"
done
sed -e 's/fakeram_256x64/fakeram7_256x32/g' -e 's/BITS = 64/BITS = 32/' "$build/models/fakeram_256x64.v" |
  install_model "$build/models/fakeram7_256x32.v"
install_model "$build/models/ICGx1_ASAP7_75t_L.sv" <<'MODEL'
module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latched;
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
MODEL

# Another WINDOW_DEPTH: the bench may not override the design's parameters,
# so the top is built from a copy with its default changed, and the bench
# gets the same depth through its own parameter.
depth_options=()
if [ -n "$depth" ]; then
  top_file=$(echo "$rtl_files" | grep '/beluga_stm\.sv$')
  sed -E "s/(parameter int WINDOW_DEPTH = )[0-9]+/\1$depth/" "$top_file" | install_model "$build/beluga_stm.sv"
  if ! grep -q "parameter int WINDOW_DEPTH = $depth\b" "$build/beluga_stm.sv"; then
    echo "no WINDOW_DEPTH default in $top_file"
    exit 1
  fi
  rtl_files=$(echo "$rtl_files" | sed "s|^$top_file\$|$build/beluga_stm.sv|")
  depth_options=(-GWINDOW_SLOTS="$depth")
fi

inputs=$(ls "$build"/models/* $rtl_files $bench_files scripts/bench.sh)
if [ -x "$build/obj/bench" ] && [ -z "$(find $inputs -newer "$build/obj/bench")" ]; then
  echo "bench is up to date"
else
  verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$bench_top" -Mdir "$build/obj" -o bench "${depth_options[@]}" \
    "$build"/models/*.v "$build"/models/*.sv $rtl_files $bench_files > "$build/build.log" 2>&1 || {
    tail -40 "$build/build.log"
    exit 1
  }
fi

# Plusargs of each run from the command line, else those of design.json
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(read_design "d['bench']['plusargs']")
fi

period=$(read_design "[str(d['clocks'][0]['period_ns'])]")
status=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/bench" $run +period_ns="$period" > "$build/$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v "^- " "$build/$name.log" | tail -1)
  printf '%-28s %6.2f s  %s\n' "$name" "$seconds" "$last"
  grep '^FIGURE' "$build/$name.log" | sed 's/^/    /' || true
  if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$build/$name.log"; then
    status=1
  fi
done
printf 'all runs: %.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $status
