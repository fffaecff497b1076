#!/bin/bash
set -euo pipefail
design=$1 netlist=$2 stages=$3 folder=$4 clocks=$5
shift 6

# INPUTS
# The checker refuses links and inputs in its own folder, so it runs in the
# real folder with its inputs one level below.
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$netlist" "$work/in/functional.v"
cp -r "$stages" "$work/in/stages"

# REFERENCE
gatesyn ref --top "$design" $(printf -- "--lib %s " $LIB_FILES) --remove-port scan_out \
  -o "$work/in/reference.v" --findings "$work/in/reference.findings" "$@" > "$work/reference.log" 2>&1

# JOB
libraries=$(printf "'%s', " $LIB_FILES)
sed -e "s/DESIGN/$design/g" -e "s|LIBRARIES|${libraries%, }|" \
  -e "s/CLOCKS/$(echo $clocks | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")/" \
  "$(dirname "$0")/equiv.yaml" > "$work/job.yaml"
cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1
