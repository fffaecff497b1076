#!/bin/bash
set -euo pipefail
design=$1 netlist=$2 stages=$3 folder=$4 clocks=$5
shift 6
macros=${EQUIV_MACRO_LIBS:-}
views=
for view in ${EQUIV_VIEW_LIBS:-}; do
  views="$views $(realpath "$view")"
done

# INPUTS
# The checker refuses links and inputs in its own folder, so it runs in the
# real folder with its inputs one level below.
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# FUNCTIONAL NETLIST
# The scan outputs come off a copy of the netlist as off the reference,
# because in functional mode they show the last flop of each stitched chain,
# which the RTL does not have.
perl -0777 -pe 's/(module\s+\Q'"$design"'\E\s*\([^;]*?),\s*scan_out\b/$1/; s/^(\s*)output(\s*\[\d+:\d+\])?\s+scan_out;/$1wire$2 scan_out;/m' \
  "$netlist" > "$work/in/functional.v"
if grep -Eq "^\s*output(\s*\[[0-9]+:[0-9]+\])?\s+scan_out;" "$work/in/functional.v"; then
  echo "scan_out is still an output of $work/in/functional.v" >&2
  exit 1
fi

# REFERENCE
gatesyn ref --top "$design" $(printf -- "--lib %s " $LIB_FILES $macros) --remove-port scan_out \
  -o "$work/in/reference.v" --findings "$work/in/reference.findings" "$@" > "$work/reference.log" 2>&1

# JOB
# A level's black boxes can be given as its Liberty views, which replace the
# reference's box file, because the synthesis stages name them as cells too.
quoted=$(printf "'%s', " $LIB_FILES $macros $views)
boxes=", 'in/reference.v.boxes'"
if [ -n "$views" ]; then
  boxes=
fi
sed -e "s|, BOXES|$boxes|" -e "s/DESIGN/$design/g" -e "s|LIBRARIES|${quoted%, }|" \
  -e "s/CLOCKS/$(echo $clocks | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")/" \
  -e "s/THREADS/${NUM_CORES:-8}/" -e "s/BUDGET/${EQUIV_BUDGET:-1800}/" \
  "$(dirname "$0")/equiv.yaml" > "$work/job.yaml"
cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1
