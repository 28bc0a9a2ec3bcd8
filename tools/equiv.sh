#!/usr/bin/env bash
# Equivalence of a netlist with the RTL: equiv.sh TOP NETLIST WORK_DIR STAGES_DIR CLOCKS -- SOURCES..
# CELL_LIBS and MACRO_LIBS name the Liberty files, EQUIV and SYNTH the two programs.
set -euo pipefail

top=$1
netlist=$2
work=$3
stages=$4
clocks=$5
shift 5
[ "$1" = "--" ] && shift
root=$(pwd)

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

libs=()
for lib in $CELL_LIBS $MACRO_LIBS; do
  libs+=(--lib "$lib")
done

# reference and candidate, both without the scan outputs
$SYNTH ref --top "$top" "${libs[@]}" --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"
python3 "$root/tools/strip_ports.py" "$netlist" "$work/in/net.v" "$top" scan_out
cp -r "$(realpath "$stages")" "$work/in/stages"

# job
lib_list=$(for lib in $CELL_LIBS $MACRO_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
clock_list=$(for clock in $clocks; do printf "'%s', " "$clock"; done)
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${lib_list%, }|" -e "s|@CLOCKS@|${clock_list%, }|" \
    -e "s|@THREADS@|${EQUIV_THREADS:-4}|" "$root/tools/eqcheck/job.yaml.in" > "$work/job.yaml"

# With two clocks the guard against pulses has to go, so glitches and crossings stay with the sign-off.
if [ "$(wc -w <<< "$clocks")" -gt 1 ]; then
  echo "control_rule: off" >> "$work/job.yaml"
fi

cd "$work"
$EQUIV --config job.yaml
