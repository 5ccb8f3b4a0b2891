#!/bin/sh
# Build and run the lane datapath testbench; extra arguments go to the simulation
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/lane/test}
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal --top-module lane_datapath_test -Mdir "$build" \
  "$root/model/lane_model.sv" \
  "$root/tests/lane/lane_stimulus_pkg.sv" \
  "$root/tb/cells/sg13g2_slgcp_1.v" \
  "$rtl/clock_gate.sv" \
  "$rtl/lane_multiplier.sv" \
  "$rtl/lane_projector.sv" \
  "$rtl/lane_normalizer.sv" \
  "$rtl/lane_isqrt.sv" \
  "$rtl/lane_datapath.sv" \
  "$root/tests/lane/lane_datapath_test.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }
"$build/Vlane_datapath_test" "$@"
