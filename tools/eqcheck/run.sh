#!/bin/sh
# ============================================================================
# run.sh : eqcheck of a cse netlist against the RTL
# ============================================================================
# tools/eqcheck/run.sh NETLIST BUILD THREADS DESIGN_JSON
set -eu

netlist=$(realpath "$1")
build=$2
threads=$3
design=$4
job_template=$(realpath "$(dirname "$0")")/cse.yaml

# eqcheck refuses paths through links and inputs in its own folder, so the
# job runs in the real build folder with its inputs one level below.
work=$(realpath -m "$build")/eqcheck
rm -rf "$work"
mkdir -p "$work/in"

# ============================================================================
# Libraries
# ============================================================================
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=""
for vt in LVT RVT SLVT; do
  libraries="$libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
  libraries="$libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
  for group in SIMPLE AO OA; do
    libraries="$libraries $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz"
  done
done
for macro in fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeram7_128x64; do
  libraries="$libraries $lib_dir/$macro.lib"
done

# ============================================================================
# Reference
# ============================================================================
# Scan outputs are taken off both designs. Chains are compared in functional
# mode only, with scan_en held low by the job.
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
lib_flags=""
for library in $libraries; do
  lib_flags="$lib_flags --lib $library"
done
gatesyn ref --top cse $lib_flags --remove-port scan_out \
  --findings "$work/in/ref.found" -o "$work/in/ref.v" $sources \
  > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; exit 1; }

# ============================================================================
# Candidate
# ============================================================================
# Physical cells of a layout netlist (taps, fill, decap) have no Liberty
# view, and are named to the job as cells without function.
physical=$(python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
masters = sorted(set(re.findall(r'^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s', text, re.M)))
print(', '.join("'%s'" % master for master in masters))
header = re.search(r'module\s+cse\s*\((.*?)\);', text, re.S)
ports = [port.strip() for port in header.group(1).split(',')]
ports = [port for port in ports if port != 'scan_out']
text = text[:header.start(1)] + ', '.join(ports) + text[header.end(1):]
text, found = re.subn(r'\boutput\s+(\[15:0\]\s*)?scan_out\s*;', r'wire \1scan_out;', text, count=1)
if found != 1:
    sys.exit('no scan_out output in ' + sys.argv[1])
open(sys.argv[2], 'w').write(text)
EOF
)

# Stages of the last synthesis guide the search, and are not trusted.
hints=""
if [ -d "$build/synth/stages" ]; then
  cp -r "$build/synth/stages" "$work/in/stages"
  hints="'in/stages'"
fi

# ============================================================================
# Job
# ============================================================================
# An x in the reference (a default or a read past an end) may then take any
# value, as the findings of the reference call for.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.found"; then
  golden_x=dont_care
  echo "eqcheck: the reference holds x, so golden_x is dont_care"
fi

liberty=$(printf "'%s', " $libraries | sed 's/, $//')
sed -e "s|@LIBERTY@|$liberty|" -e "s|@HINTS@|$hints|" -e "s|@THREADS@|$threads|" \
    -e "s|^golden_x: .*|golden_x: $golden_x|" "$job_template" > "$work/job.yaml"
if [ -n "$physical" ]; then
  echo "ignored_cells: [$physical]" >> "$work/job.yaml"
fi

# ============================================================================
# Proof
# ============================================================================
# Only exit 0 is a proof. 1 is a difference, 2 no answer.
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 15 run.log
echo "eqcheck: exit $status for $netlist"
exit $status
