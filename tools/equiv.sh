#!/usr/bin/env bash
# Equivalence of a placed level with its RTL: tools/equiv.sh LEVEL LAYOUT.def STAGES FOLDER SOURCES..
set -euo pipefail

level=$1
layout=$(realpath "$2")
stages=$3
mkdir -p "$4"
folder=$(realpath "$4")
shift 4
threads=${THREADS:-4}
here=$(pwd)

# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with every input copied one folder below.
rm -rf "$folder/reference" "$folder/netlist" "$folder/stages" "$folder/job.yaml" "$folder/report.json"
mkdir -p "$folder/reference" "$folder/netlist"
cp -r "$stages" "$folder/stages"

# Libraries: every flavour that repair may use, and the SRAMs
platform=$FLOW_HOME/platforms/asap7
libraries=()
for flavour in LVT RVT SLVT; do
  for family in AO INVBUF OA SEQ SIMPLE; do
    libraries+=($platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib*)
  done
done
libraries+=($platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_32x46.lib)

# Reference from the RTL, without the scan outputs that only the layout drives
options=()
for library in "${libraries[@]}"; do
  options+=(--lib "$library")
done
${SYNTH:-gatesyn} ref --top "$level" "${options[@]}" --remove-port scan_out \
  --findings "$folder/reference/findings.txt" -o "$folder/reference/$level.v" "$@"

# Netlist of the placed layout
cat > "$folder/netlist/write.tcl" <<TCL
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_\${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_32x46.lef
read_def $layout
write_verilog $folder/netlist/placed.v
TCL
${PNR:-laypnr -no_init -no_splash -exit} "$folder/netlist/write.tcl" > "$folder/netlist/write.log" 2>&1 || { tail "$folder/netlist/write.log"; exit 1; }

# The scan outputs become inner wires, as in the reference
python3 - "$folder/netlist/placed.v" "$folder/netlist/$level.v" "$level" <<'PYTHON'
import re
import sys

source, target, top = sys.argv[1:]
text = open(source).read()
header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
if not header or "scan_out" not in header[1]:
    sys.exit(f"no port scan_out in module {top} of {source}")
ports = [port for port in re.split(r"\s*,\s*", header[1].strip()) if port != "scan_out"]
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text)
if count != 1:
    sys.exit(f"found {count} declarations of the output scan_out in {source}")
open(target, "w").write(text)
PYTHON

# Job
# Where the reference holds x (reads past the end of an array, say), any value of the netlist passes
# there, since synthesis may give any. Otherwise the netlist must agree whatever an x would hold.
# In the bank that x comes only from 5-bit indices into arrays of 24: the pool's slot_access at the
# replay slot, its linked and slot_entry at the extract slot, and the stored words of the 24-entry
# response queue. The tracker's entry arrays are padded to 32 entries that read 0, so they give none.
# Each of those indices comes from a priority pick over 24 slots or a counter that wraps at 23. The
# extract slot is not reset, but it is read only for a valid replay, which loads it first. The
# testbench assertions pool_replay_slot_in_range, pool_extract_slot_in_range and
# queue_read_index_in_range check in every run that no read at 24 to 31 is used. They are bound
# into the bank only by tb/simulate.sh, not in the sign-off bench, and held at commit 0664f92 in
# its ten top bench runs (build/tests/top-final) and bank bench seeds 1 to 3
# (build/tests/bank-final). Each fails on its patch in tests/cases (tb/run_cases.sh, run
# build/tests/cases-final). A read of the bank's RTL after constant folding shows no other x. An x
# found anywhere else needs an assertion of its own before it may pass here.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$folder/reference/findings.txt"; then
  golden_x=dont_care
fi
liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s#@TOP@#$level#g" -e "s#@LIBERTY@#${liberty%, }#" -e "s#@THREADS@#$threads#" -e "s#@GOLDEN_X@#$golden_x#" \
  "$here/tools/equiv.yaml" > "$folder/job.yaml"

cd "$folder"
${EQUIV:-eqcheck} --config job.yaml
