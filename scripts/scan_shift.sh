#!/usr/bin/env bash
# scan_shift.sh NETLIST [WORK_DIR]
# Simulates shift mode on a gate netlist with Icarus, cells modelled from
# their Liberty functions, and fails unless every chain carries the pattern
# from scan_in to scan_out and the chains hold every scan flop once.
set -euo pipefail

netlist=${1:?netlist}
work=${2:-build/scan_shift}
root=$(cd "$(dirname "$0")/.." && pwd)
platform=$FLOW_HOME/platforms/asap7
mkdir -p "$work"

# CELL MODELS
# Yosys writes a model of each cell from its Liberty function. The clock
# gates have a state table that read_liberty leaves out, so a model is
# written by hand for each gate cell in the netlist, and the SRAMs take the
# kit's own models.
libs=()
for flavor in L R SL; do
  for group in AO_${flavor}VT_SS_nldm_211120 INVBUF_${flavor}VT_SS_nldm_220122 OA_${flavor}VT_SS_nldm_211120 \
               SIMPLE_${flavor}VT_SS_nldm_211120 SEQ_${flavor}VT_SS_nldm_220123; do
    file=$platform/lib/NLDM/asap7sc7p5t_$group.lib
    if [ -f "$file.gz" ]; then
      gunzip -c "$file.gz" > "$work/$group.lib"
    else
      cp "$file" "$work/$group.lib"
    fi
    libs+=("$work/$group.lib")
  done
done
{
  for lib in "${libs[@]}"; do
    echo "read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch $lib"
  done
  echo "delete ICG*"
  echo "write_verilog -noattr $work/cells.v"
} > "$work/cells.ys"
yosys -q -s "$work/cells.ys" > "$work/cells.log" 2>&1 || { tail -20 "$work/cells.log"; exit 1; }

: > "$work/icg.v"
for gate in $(grep -oE "^ *ICG[A-Za-z0-9_]+" "$netlist" | sort -u); do
  cat >> "$work/icg.v" <<MODEL
module $gate (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
MODEL
done
# Icarus does not parse the kit's specify blocks, which carry no delays.
for macro in fakeram_256x128 fakeram_256x64 fakeram7_256x32; do
  sed '/^ *specify/,/^ *endspecify/d' "$(ls "$platform/verilog/$macro".*v | head -1)" > "$work/$macro.v"
done

# SIMULATION
# OpenROAD names some buffers after the net they drive, which Verilog does
# not allow in one scope, so every instance gets a prefix in the copy that
# is simulated.
sed -E 's/^ ([A-Za-z0-9_]+) (\\?)([^ ]+ +\()/ \1 \2cell_\3/' "$netlist" > "$work/netlist.v"
iverilog -g2012 -o "$work/shift.vvp" -s scan_shift_tb "$root/scripts/scan_shift_tb.v" \
  "$work/cells.v" "$work/icg.v" "$work"/fakeram*.v "$work/netlist.v" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }
vvp -n "$work/shift.vvp" > "$work/shift.log" 2>&1 || { tail -20 "$work/shift.log"; exit 1; }
grep -q "SHIFT DONE" "$work/shift.log" || { echo "FAIL: simulation did not finish"; exit 1; }

# CHAINS
flops=$(grep -c "^ *SDF" "$netlist" || true)
python3 "$root/scripts/scan_chains_match.py" "$work/shift.log" "$flops"
