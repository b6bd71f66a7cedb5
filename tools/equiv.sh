#!/usr/bin/env bash
set -euo pipefail

clocks=()
dropped=()
renamed=()
threads=4
extra_keys=()
ref_options=()
defines=()
macros=()
while (($#)); do
  case $1 in
    --top) top=$2; shift 2 ;;
    --files) file_list=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --hints) hints=$2; shift 2 ;;
    --job) job_dir=$2; shift 2 ;;
    --clock) clocks+=("$2"); shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --key) extra_keys+=("$2"); shift 2 ;;
    --drop-output) dropped+=("$2"); shift 2 ;;
    --rename) renamed+=("$2"); shift 2 ;;
    --define) defines+=("$2"); shift 2 ;;
    --macro) macros+=("$2"); shift 2 ;;
    --) shift; ref_options=("$@"); break ;;
    *) echo "equiv.sh: unknown option $1" >&2; exit 5 ;;
  esac
done

# eqcheck refuses paths through a symbolic link and inputs in its working folder, so it runs in the
# real parent of the job folder and reads everything one folder below.
mkdir -p "$job_dir"
job_dir=$(realpath "$job_dir")
work=$(dirname "$job_dir")
job=$(basename "$job_dir")

platform=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for flavour in LVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    libraries+=("$(ls $platform/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*)")
  done
done
if ((${#macros[@]} == 0)); then
  macros=(fakeregfile_128x64 fakeram_256x128)
fi
for macro in "${macros[@]}"; do
  libraries+=("$platform/$macro.lib")
done

# REFERENCE
lib_options=()
for library in "${libraries[@]}"; do
  lib_options+=(--lib "$library")
done
for port in "${dropped[@]}"; do
  ref_options+=(--remove-port "$port")
done
for define in "${defines[@]}"; do
  ref_options+=(-D "$define")
done
mapfile -t sources < "$file_list"
gatesyn ref --top "$top" "${lib_options[@]}" -o "$job_dir/ref.v" --findings "$job_dir/ref.findings" \
  "${ref_options[@]}" "${sources[@]}"

# INPUTS
# The stitched scan outputs are no part of the RTL function, so they come off the reference and become
# plain wires of the netlist copy. A spare flop that a metal-only change made into a register takes
# that register's RTL name in the copy (--rename), because the search pairs registers by name.
RENAMED=$(printf '%s\n' "${renamed[@]}") python3 - "$netlist" "$job_dir/netlist.v" "$top" "${dropped[@]}" <<'END'
import os
import re
import sys

source, target, top, *ports = sys.argv[1:]
text = open(source).read()
for pair in filter(None, os.environ["RENAMED"].split("\n")):
    old, new = pair.split("=", 1)
    text, count = re.subn(r"(?<=\s)" + re.escape(old) + r"(?=\s*\()", lambda match: "\\" + new + " ", text)
    if count != 1:
        sys.exit(f"equiv.sh: no single instance {old} to rename")
for port in ports:
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"equiv.sh: {top} has no port {port}")
    names.remove(port)
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s*\[[^]]*\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", text)
    if count != 1:
        sys.exit(f"equiv.sh: no single output declaration of {port}")
open(target, "w").write(text)
END
rm -rf "$job_dir/hints"
cp -r "$hints" "$job_dir/hints"

# Values that the RTL leaves open may take any value in the netlist.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$job_dir/ref.findings"; then
  golden_x=dont_care
fi

# JOB
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$job_dir/job.yaml" <<EOF
input_paths:
  - ['$job/ref.v', '$job/ref.v.boxes']
  - ['$job/netlist.v', '$job/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$(IFS=,; echo "${clocks[*]}")]
hints: ['$job/hints']
threads: $threads
budget_wall_s: 3600
report_json: '$job/report.json'
log_file: '$job/eqcheck.log'
EOF
for key in "${extra_keys[@]}"; do
  echo "$key" >> "$job_dir/job.yaml"
done

# Only exit 0 is a proof. 1 is a difference, 2 no answer, and above that the job did not run.
cd "$work"
status=0
eqcheck --config "$job/job.yaml" || status=$?
echo "eqcheck exit $status" > "$job/status.txt"
exit $status
