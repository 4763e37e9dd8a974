#!/bin/bash
# ============================================================================
# run.sh  Equivalence of the placed netlist with the RTL
# ============================================================================

set -euo pipefail

work=$1
netlist=$2
stages=$3
threads=$4
shift 4

libs=()
while [ "$1" != "--" ]; do
    libs+=("$1")
    shift
done
shift
rtl=("$@")

# The checker refuses links and inputs in its own folder, so it runs in the
# real folder with the inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# The RTL ties the scan outputs low and the netlist drives them from the
# chains, so both lose the port.
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done
gatesyn ref --top mvr "${lib_flags[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl[@]}"
tclsh tools/eqcheck/drop_port.tcl scan_out "$netlist" "$work/in/net.v"

lib_list=$(printf "'%s', " "${libs[@]}")
sed -e "s|@LIBS@|${lib_list%, }|" -e "s|@THREADS@|$threads|" \
    tools/eqcheck/job.yaml > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
