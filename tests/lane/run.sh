#!/bin/sh
# Build and run the lane datapath testbench; extra arguments go to the simulation
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/lane/test}
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal --top-module lane_datapath_test -Mdir "$build" \
  "$root/model/lane_model.sv" \
  "$root/tests/lane/lane_stimulus_pkg.sv" \
  "$root/tb/cells/sg13g2_slgcp_1.v" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/lane_multiplier.sv" \
  "$root/rtl/lane_projector.sv" \
  "$root/rtl/lane_normalizer.sv" \
  "$root/rtl/lane_isqrt.sv" \
  "$root/rtl/lane_datapath.sv" \
  "$root/tests/lane/lane_datapath_test.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }
"$build/Vlane_datapath_test" "$@"
