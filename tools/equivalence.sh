#!/bin/sh
# Equivalence of sunshine_dfa netlists
#   equivalence.sh rtl NETLIST FOLDER HINTS RTL...    the netlist against the RTL, guided by the hints of synthesis
#   equivalence.sh netlist GOLDEN NETLIST FOLDER      a later netlist against an earlier one, register by register
#   equivalence.sh scan GOLDEN NETLIST FOLDER         the same with scan_en free and scan_out compared
set -eu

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

kind=$1
shift
case $kind in
  rtl)
    netlist=$1
    folder=$2
    hints=$3
    shift 3
    ;;
  netlist|scan)
    golden=$1
    netlist=$2
    folder=$3
    ;;
  *)
    echo "equivalence.sh: the first word is rtl, netlist or scan" >&2
    exit 4
    ;;
esac

# Inputs lie one folder below the real working folder, never behind a link.
# scan_out is taken off both sides, as the RTL ties it low and the layout stitches it. The scan proof
# compares two stitched netlists, so it keeps scan_out and leaves scan_en free.
rm -rf "$folder"
mkdir -p "$folder/in"
if [ "$kind" = scan ]; then
  cp "$netlist" "$folder/in/netlist.v"
  cp "$golden" "$folder/in/golden.v"
else
  python3 tools/drop_port.py "$netlist" scan_out "$folder/in/netlist.v"
fi
if [ "$kind" = rtl ]; then
  gatesyn ref --top sunshine_dfa $(for lib in $libraries; do printf ' --lib %s' "$lib"; done) \
    --remove-port scan_out -o "$folder/in/golden.v" --findings "$folder/in/golden.findings" "$@"
  cp -r "$hints" "$folder/in/hints"
elif [ "$kind" = netlist ]; then
  python3 tools/drop_port.py "$golden" scan_out "$folder/in/golden.v"
fi
cd "$(realpath "$folder")"

# Job
# Two asynchronous clocks need control_rule off, so glitches and crossings are left to the crossing check.
# scan_en is held at 0, which is functional mode, except in the scan proof.
{
  echo "input_paths:"
  if [ "$kind" = rtl ]; then
    echo "  - ['in/golden.v', 'in/golden.v.boxes']"
    echo "  - ['in/netlist.v', 'in/golden.v.boxes']"
  else
    echo "  - ['in/golden.v']"
    echo "  - ['in/netlist.v']"
  fi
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
  if [ "$kind" = rtl ]; then
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock_gates: as_enables"
    echo "hints: ['in/hints']"
  else
    echo "registers: paired"
  fi
  echo "clock: ['clk_core', 'clk_pkt']"
  echo "control_rule: off"
  if [ "$kind" != scan ]; then
    echo "constants: {scan_en: 0}"
  fi
  echo "budget_wall_s: 1800"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > job.yaml

eqcheck --config job.yaml > result.txt 2>&1 || status=$?
grep "Verdict" result.txt || tail -5 result.txt
exit ${status:-0}
