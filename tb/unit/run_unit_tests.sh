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
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_models=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
threads=${THREADS:-3}

if [ ! -f "$cell_models" ]; then
  echo "FAIL: cell models not found at $cell_models"
  exit 1
fi

# Testbench and the sources it needs, one per line
benches="
channel_lane_tb  rtl/clock_gate.sv rtl/channel_lane.sv
requantizer_tb   rtl/clock_gate.sv rtl/requantizer.sv
output_buffer_tb rtl/clock_gate.sv rtl/output_buffer.sv
wrappers_tb      rtl/clock_gate.sv rtl/bit_sync.sv rtl/reset_sync.sv rtl/row_sram.sv tb/models/fakeram_256x64.sv
ring_node_tb     rtl/bit_sync.sv rtl/ring_node.sv
ring_config_tb   rtl/clock_gate.sv rtl/bit_sync.sv rtl/reset_sync.sv rtl/ring_node.sv rtl/config_active.sv
control_smoke_tb rtl/clock_gate.sv rtl/bit_sync.sv rtl/reset_sync.sv rtl/row_sram.sv rtl/row_memory.sv rtl/stream_ingress.sv rtl/sequencer.sv rtl/window_crossbar.sv rtl/channel_lane.sv rtl/requantizer.sv rtl/output_buffer.sv rtl/ring_node.sv rtl/config_active.sv rtl/dwc_engine.sv tb/models/fakeram_256x64.sv
"

failures=0

for lanes in $lane_counts; do
  # Package copy with this lane count
  package_dir=$output/lanes$lanes
  mkdir -p "$package_dir"
  sed -E "s/(localparam int LANES += )[0-9]+;/\1$lanes;/" "$repo/rtl/dwc_pkg.sv" > "$package_dir/dwc_pkg.sv"
  if ! grep -qE "localparam int LANES += $lanes;" "$package_dir/dwc_pkg.sv"; then
    echo "FAIL: could not set LANES = $lanes in the package copy"
    exit 1
  fi

  while read -r bench sources; do
    [ -z "$bench" ] && continue
    build=$package_dir/$bench
    log=$build.log
    sources=$(for source in $sources; do echo "$repo/$source"; done)

    verilator --binary --timing --assert -j "$threads" \
      -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
      --top-module "$bench" -Mdir "$build" \
      "$package_dir/dwc_pkg.sv" $sources "$repo/tb/unit/$bench.sv" "$cell_models" \
      > "$log" 2>&1
    if [ $? -ne 0 ]; then
      echo "FAIL: $bench, LANES=$lanes, build (see $log)"
      failures=$((failures + 1))
      continue
    fi

    "$build/V$bench" +verilator+seed+${SEED:-1} >> "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q "$bench: PASSED" "$log"; then
      grep "$bench: PASSED" "$log"
    else
      echo "FAIL: $bench, LANES=$lanes, exit $status (see $log)"
      failures=$((failures + 1))
    fi
  done <<< "$benches"
done

if [ $failures -ne 0 ]; then
  echo "$failures unit test runs failed"
  exit 1
fi
echo "all unit test runs passed"
