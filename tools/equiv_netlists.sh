#!/usr/bin/env bash
# Equivalence of an ECO round's netlist with the frozen one, scan included:
# tools/equiv_netlists.sh LEVEL FROZEN.v ROUND.v FOLDER [BOX.lib..]
set -euo pipefail

level=$1
frozen=$(realpath "$2")
candidate=$(realpath "$3")
mkdir -p "$4"
folder=$(realpath "$4")
shift 4
threads=${THREADS:-4}
here=$(pwd)

# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with both netlists one folder below.
rm -rf "$folder/netlists" "$folder/job.yaml" "$folder/report.json" "$folder/eqcheck.log"
mkdir -p "$folder/netlists"
cp "$frozen" "$folder/netlists/frozen.v"
cp "$candidate" "$folder/netlists/round.v"

# Libraries: every flavour, the SRAMs and the hardened blocks that the level places
platform=$FLOW_HOME/platforms/asap7
libraries=()
for flavour in LVT RVT SLVT; do
  for family in AO INVBUF OA SEQ SIMPLE; do
    libraries+=($platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib*)
  done
done
libraries+=($platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_32x46.lib)
for box in "$@"; do
  libraries+=("$(realpath "$box")")
done

# Cells without logic: taps, fillers and decaps of every flavour
ignored=()
for flavour in L R SL; do
  for cell in TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
    ignored+=("'${cell}_ASAP7_75t_${flavour}'")
  done
done

# Clocks of the level
clocks="'clk'"
if grep -q -E '^\s*input\s+axi_clk\s*;' "$folder/netlists/frozen.v"; then
  clocks="'clk', 'axi_clk'"
fi

liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s#@TOP@#$level#g" -e "s#@LIBERTY@#${liberty%, }#" -e "s#@THREADS@#$threads#" \
  -e "s#@CLOCKS@#$clocks#" -e "s#@IGNORED@#$(IFS=,; echo "${ignored[*]}")#" \
  "$here/tools/equiv_netlists.yaml" > "$folder/job.yaml"

cd "$folder"
${EQUIV:-eqcheck} --config job.yaml
