#!/bin/bash
# Equivalence of one level's last netlist with its RTL
#
#   tools/eqcheck/prove.sh LEVEL RUN_DIR
#
# Make passes DESIGN_FILE, BLOCKS, THREADS and WALL_S. With BREAK_GATE=1 one
# NAND2 of the netlist becomes a NOR2 first.

set -uo pipefail

level=$1
flow=${FLOW_BUILD:-build}/$level
threads=${THREADS:-4}
wall=${WALL_S:-1800}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref

design() {
  python3 - "$DESIGN_FILE" "$1" <<'EOF'
import json
import sys
design = json.load(open(sys.argv[1]))
key = sys.argv[2]
if key == 'clocks':
    values = [clock['port'] for clock in design['clocks']]
elif key == 'resets':
    values = [reset['port'] for reset in [design['reset']] + design.get('more_resets', [])]
else:
    values = design.get(key) or []
print(' '.join(values))
EOF
}

# The checker refuses paths through symbolic links, and build/ is one.
mkdir -p "$2"
run=$(cd "$2" && pwd -P)
rm -rf "$run/in"
mkdir -p "$run/in"
start=$(date +%s)

# Last netlist of the flow
source=
for stage in 5_final 4_route 3_cts 2_place 1_floorplan; do
  if [ -f "$flow/$stage.odb" ]; then
    source=$flow/$stage.odb
    break
  fi
done
if [ -n "$source" ]; then
  NETLIST_DB=$source NETLIST_OUT=$run/netlist.v \
    laypnr -threads "$threads" -exit tools/eqcheck/write_netlist.tcl > "$run/netlist.log" 2>&1 \
    || { tail -20 "$run/netlist.log"; echo "$level: no netlist written from $source"; exit 5; }
elif [ -f "$flow/synth.v" ]; then
  source=$flow/synth.v
  cp "$source" "$run/netlist.v"
else
  echo "$level: no netlist in $flow (synth.v or a layout database)"
  exit 5
fi
echo "$level: proving $source against the RTL"

# Libraries
libraries=("$cells/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in $(design macros); do
  case " $BLOCKS " in
    *" $macro "*) continue ;;
  esac
  libraries+=("$cells/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done

# Reference
reference_options=(--top "$level" --threads "$threads" --remove-port scan_out)
for library in "${libraries[@]}"; do
  reference_options+=(--lib "$library")
done
for block in $BLOCKS; do
  reference_options+=(--blackbox "$block")
done
gatesyn ref "${reference_options[@]}" --findings "$run/in/ref.findings" -o "$run/in/ref.v" $(design files) \
  > "$run/reference.log" 2>&1 \
  || { tail -20 "$run/reference.log"; echo "$level: no reference written"; exit 5; }

# Scan ports
# Scan outputs leave both designs. A partition's scan inputs are tied to 0 in
# both, because the top stitches them to its own chain segments while the RTL
# joins the partition's chains directly. The partition's own proof holds
# scan_en at 0 as well, so it never reads them.
tie_options=()
for block in $BLOCKS; do
  tie_options+=(--tie-box-input "$block.scan_in")
done
if [ ${#tie_options[@]} -gt 0 ]; then
  python3 tools/eqcheck/netlist_ports.py "$run/in/ref.v" "$run/in/ref_tied.v" --top "$level" \
    --boxes "$run/in/ref.v.boxes" "${tie_options[@]}" || exit 5
  mv "$run/in/ref_tied.v" "$run/in/ref.v"
fi
python3 tools/eqcheck/netlist_ports.py "$run/netlist.v" "$run/in/net.v" --top "$level" \
  --remove-output scan_out --boxes "$run/in/ref.v.boxes" "${tie_options[@]}" || exit 5

if [ "${BREAK_GATE:-0}" = 1 ]; then
  gate=$(grep -m 1 -E '^\s*sg13g2_nand2_1\s' "$run/in/net.v" | awk '{print $2}')
  [ -n "$gate" ] || { echo "$level: no NAND2 to break"; exit 5; }
  sed -i -E "0,/^(\s*)sg13g2_nand2_1(\s)/s//\1sg13g2_nor2_1\2/" "$run/in/net.v"
  echo "$level: $gate changed from NAND2 to NOR2"
fi

# Synthesis stages guide the search and are not trusted
hints=
if [ -d "$flow/synth_stages" ]; then
  cp -r "$flow/synth_stages" "$run/in/stages"
  hints="hints: ['in/stages']"
fi

# Job
quoted() {
  local list=
  for item in "$@"; do
    list+="${list:+, }'$item'"
  done
  echo "[$list]"
}
reset_map=
for reset in $(design resets); do
  reset_map+="${reset_map:+, }$reset: 0"
done
clocks=($(design clocks))
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: $(quoted "${libraries[@]}")"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quoted "${clocks[@]}")"
  echo "reset: {$reset_map}"
  echo "reset_cycles: 4"
  echo "constants: {scan_en: 0}"
  # Crossings between clk and axi_clk are left to the clock-domain check
  if [ ${#clocks[@]} -gt 1 ]; then
    echo "control_rule: off"
  fi
  [ -n "$hints" ] && echo "$hints"
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$run/job.yaml"

# Proof
# The outer time-out only catches a run that overstays its own budget.
cd "$run"
timeout $((wall + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
verdict=$(grep -h 'Verdict:' eqcheck.out | tail -1 | sed 's/.*\] //')
echo "$level: ${verdict:-no verdict (exit $status)}"
echo "$level: exit $status after $(( $(date +%s) - start )) s, log in $run/eqcheck.out"
exit $status
