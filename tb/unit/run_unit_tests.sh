#!/bin/bash
# ============================================================================
# run_unit_tests.sh
# Build and run the unit testbenches in Verilator
# ============================================================================

set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
output=$(realpath -m "${1:-$repo/build/unit}")
shift || true
lane_counts=${*:-4 8}
design_files=${DESIGNS:-design.json w256/design.json}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_dir=$flow_home/platforms/asap7/verilog/stdcell
cell_models="$cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v $cell_dir/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
threads=${THREADS:-3}

for model in $cell_models; do
  if [ ! -f "$model" ]; then
    echo "FAIL: cell models not found at $model"
    exit 1
  fi
done

# Testbench and the sources it needs, one per line. SRAM_MODEL stands for
# the model of the macro's row memory.
benches="
channel_lane_tb  rtl/clock_gate.sv rtl/channel_lane.sv
requantizer_tb   rtl/clock_gate.sv rtl/requantizer.sv
output_buffer_tb rtl/clock_gate.sv rtl/output_buffer.sv
wrappers_tb      rtl/clock_gate.sv rtl/bit_sync.sv rtl/reset_sync.sv rtl/row_sram.sv SRAM_MODEL
ring_node_tb     rtl/clock_gate.sv rtl/revision_tie.sv rtl/bit_sync.sv rtl/ring_node.sv
ring_config_tb   rtl/clock_gate.sv rtl/revision_tie.sv rtl/bit_sync.sv rtl/reset_sync.sv rtl/ring_node.sv rtl/config_active.sv
control_smoke_tb rtl/clock_gate.sv rtl/revision_tie.sv rtl/bit_sync.sv rtl/reset_sync.sv rtl/row_sram.sv rtl/row_memory.sv rtl/stream_ingress.sv rtl/sequencer.sv rtl/window_crossbar.sv rtl/channel_lane.sv rtl/requantizer.sv rtl/output_buffer.sv rtl/ring_node.sv rtl/config_active.sv rtl/dwc_engine.sv SRAM_MODEL
"

failures=0

for design_file in $design_files; do
  # Top, package, row memory macro and defines of this macro. The bench's
  # defines give the derivative's part code and revision.
  read -r top package macro defines < <(python3 - "$repo/$design_file" <<'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))
package = [name for name in design["files"] if name.endswith("_pkg.sv")][0]
defines = {**(design.get("defines") or {}), **(design["bench"].get("defines") or {})}
print(design["top"], package, design["macros"][0], " ".join(f"-D{name}={value}" for name, value in defines.items()))
EOF
  )
  sram_model=tb/models/$macro.sv
  if [ -z "${top:-}" ] || [ ! -f "$repo/$package" ] || [ ! -f "$repo/$sram_model" ]; then
    echo "FAIL: no package or SRAM model found for $design_file"
    exit 1
  fi

  for lanes in $lane_counts; do
    # Package copy with this lane count
    package_dir=$output/$top/lanes$lanes
    mkdir -p "$package_dir"
    sed -E "s/(localparam int LANES += )[0-9]+;/\1$lanes;/" "$repo/$package" > "$package_dir/dwc_pkg.sv"
    if ! grep -qE "localparam int LANES += $lanes;" "$package_dir/dwc_pkg.sv"; then
      echo "FAIL: could not set LANES = $lanes in the package copy of $top"
      exit 1
    fi

    while read -r bench sources; do
      [ -z "$bench" ] && continue
      build=$package_dir/$bench
      log=$build.log
      sources=$(for source in ${sources//SRAM_MODEL/$sram_model}; do echo "$repo/$source"; done)

      verilator --binary --timing --assert -j "$threads" \
        -Wno-SPECIFYIGN -Wno-TIMESCALEMOD $defines \
        --top-module "$bench" -Mdir "$build" \
        "$package_dir/dwc_pkg.sv" $sources "$repo/tb/unit/$bench.sv" $cell_models \
        > "$log" 2>&1
      if [ $? -ne 0 ]; then
        echo "FAIL: $bench, $top, LANES=$lanes, build (see $log)"
        failures=$((failures + 1))
        continue
      fi

      "$build/V$bench" +verilator+seed+${SEED:-1} >> "$log" 2>&1
      status=$?
      if [ $status -eq 0 ] && grep -q "$bench: PASSED" "$log"; then
        echo "$top: $(grep "$bench: PASSED" "$log")"
      else
        echo "FAIL: $bench, $top, LANES=$lanes, exit $status (see $log)"
        failures=$((failures + 1))
      fi
    done <<< "$benches"
  done
done

if [ $failures -ne 0 ]; then
  echo "$failures unit test runs failed"
  exit 1
fi
echo "all unit test runs passed"
