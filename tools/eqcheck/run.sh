#!/usr/bin/env bash
# ============================================================================
# run.sh   Prove a layout netlist equal to the RTL with eqcheck
# ============================================================================
set -euo pipefail

# Arguments
work=$1
netlist=$2
stages=$3
shift 3
sources=("$@")

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
top=${TOP:-sangay_chip}
# The kit's pads are boxes to eqcheck, which would cut the held test inputs
# off the logic behind them: they are read as plain logic instead.
libraries=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
           "$(realpath "$(dirname "$0")")/pads.lib")
for macro in $SYNTH_MACROS; do
    libraries+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done

# eqcheck refuses paths through a link and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
# Bond pads carry no logic, and their pin has no direction
sed -e '/^ *bondpad_70x70 .*;$/d' "$netlist" > "$work/in/net.v"
if grep -q bondpad_70x70 "$work/in/net.v"; then
    echo "eqcheck: a bond pad instance spans several lines in $netlist" >&2
    exit 1
fi
cp -r "$stages" "$work/in/stages"

# Reference from the RTL
lib_flags=()
for library in "${libraries[@]}"; do lib_flags+=(--lib "$library"); done
gatesyn ref --top "$top" "${lib_flags[@]}" -G "NUM_TC=$NUM_TC" --three-state \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}"

# Job
liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty%, }|" \
    -e "s|@THREADS@|${THREADS:-6}|" -e "s|@BUDGET@|${EQCHECK_BUDGET:-1800}|" \
    "$(dirname "$0")/job.yaml.in" | grep -v '^#' > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
