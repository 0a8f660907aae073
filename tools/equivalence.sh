#!/bin/sh
# Prove a netlist of sunshine_dfa equal to the RTL
# Usage: equivalence.sh NETLIST FOLDER HINTS RTL...
set -eu

netlist=$1
folder=$2
hints=$3
shift 3

lib_dir=$(realpath "$FLOW_HOME/platforms/asap7/lib/NLDM")
libraries=""
for flavor in LVT SLVT; do
  for name in AO_${flavor}_SS_nldm_211120.lib.gz INVBUF_${flavor}_SS_nldm_220122.lib.gz \
      OA_${flavor}_SS_nldm_211120.lib.gz SIMPLE_${flavor}_SS_nldm_211120.lib.gz SEQ_${flavor}_SS_nldm_220123.lib; do
    libraries="$libraries $lib_dir/asap7sc7p5t_$name"
  done
done
for macro in fakeram7_2048x39 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64; do
  libraries="$libraries $lib_dir/$macro.lib"
done

# Inputs lie one folder below the real working folder, never behind a link
rm -rf "$folder"
mkdir -p "$folder/in"
gatesyn ref --top sunshine_dfa $(for lib in $libraries; do printf ' --lib %s' "$lib"; done) \
  --remove-port scan_out -o "$folder/in/reference.v" --findings "$folder/in/reference.findings" "$@"
python3 tools/drop_port.py "$netlist" scan_out "$folder/in/netlist.v"
cp -r "$hints" "$folder/in/hints"
cd "$(realpath "$folder")"

# Job
# Two asynchronous clocks need control_rule off, so glitches and crossings are left to other checks.
# scan_en is held at 0 and scan_out is taken off both sides, as the RTL has no scan.
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: 'sunshine_dfa'"
  echo "verilog_design2_top: 'sunshine_dfa'"
  printf "liberty_files: ["
  separator=""
  for lib in $libraries; do
    printf "%s'%s'" "$separator" "$lib"
    separator=", "
  done
  echo "]"
  echo "ignored_cells: ['TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_SL']"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk_core', 'clk_pkt']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "clock_gates: as_enables"
  echo "hints: ['in/hints']"
  echo "budget_wall_s: 1800"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > job.yaml

eqcheck --config job.yaml > result.txt 2>&1 || status=$?
grep "Verdict" result.txt || tail -5 result.txt
exit ${status:-0}
