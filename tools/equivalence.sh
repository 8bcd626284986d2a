#!/bin/bash
# ----------------------------------------------------------------------
# equivalence.sh    Netlist of a level against its RTL reference
# ----------------------------------------------------------------------

# tools/equivalence.sh LEVEL DATABASE [CLOCK..]
# Writes the netlist of DATABASE (the router's database after scan
# stitching), the RTL reference without the scan outputs, and the job,
# then runs the checker in build/LEVEL/equivalence. Only exit 0 passes.
set -euo pipefail

level=$1
database=$2
shift 2
clocks=${*:-clk}

root=$(pwd)
mapfile -t rtl < <(python3 -c "import json,sys; print('\n'.join(json.load(open('designs/$level.json'))['files']))")
work=$(realpath -m build/$level)/equivalence
rm -rf "$work"
mkdir -p "$work/in"

# Netlist of the database, scan outputs as plain wires
cat > "$work/write_netlist.tcl" <<TCL
read_db $(realpath "$database")
write_verilog $work/in/netlist_ports.v
TCL
laypnr -exit -no_splash "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
python3 - "$work/in/netlist_ports.v" "$work/in/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header_end = text.index(";")
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[:header_end])
body = re.sub(r"^(\s*)output (\[\d+:0\] )?scan_out;", r"\1wire \2scan_out;", text[header_end:], flags=re.M)
open(sys.argv[2], "w").write(header + body)
PY
grep -q 'wire .*scan_out;' "$work/in/netlist.v" || { echo "equivalence: no scan_out in the netlist of $database"; exit 1; }

# Reference of the RTL without the scan outputs
mapfile -t lib_files < <(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{SEQ,AO,OA,SIMPLE,INVBUF}_{R,L,SL}VT_SS_nldm_*.lib*)
boxes=()
if [ "$level" = annex_sdd ]; then
  lib_files+=("$root/build/sdd_tile/views/sdd_tile_slow.lib" "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib")
  boxes=(--blackbox sdd_tile --blackbox fakeregfile_128x64)
fi
lib_flags=()
for lib in "${lib_files[@]}"; do lib_flags+=(--lib "$lib"); done
gatesyn ref --top "$level" --remove-port scan_out -o "$work/in/ref.v" "${lib_flags[@]}" "${boxes[@]}" \
  --findings "$work/in/ref.found" "${rtl[@]}" > "$work/ref.log" 2>&1 || { tail -5 "$work/ref.log"; exit 1; }
libs=$(printf "'%s'," "${lib_files[@]}" | sed 's/,$//')
clock_list=$(for clock in $clocks; do printf "'%s'," "$clock"; done | sed 's/,$//')

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: $level
verilog_design2_top: $level
liberty_files: [$libs]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clock_list]
constants: {scan_en: 0}
hints: ['$(realpath build/$level/synth)/stages']
budget_wall_s: 900
threads: 4
report_json: report.json
YAML
if [ "$level" = annex_sdd ]; then
  echo "control_rule: off" >> "$work/job.yaml"
fi

cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1 && status=0 || status=$?
grep -m1 "Verdict" eqcheck.log || true
exit $status
