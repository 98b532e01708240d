#!/usr/bin/env bash
# Equivalence check against the RTL

set -euo pipefail
started=$(date +%s)
repository=$(pwd)

# Start a clean work area with the inputs one folder below it
work=${EQUIV_DIR:?}
inputs=$work/in
rm -rf "$work"
mkdir -p "$inputs/lib"

# Copy the libraries, since the checker refuses paths through links
libraries=()
library_words=()
for library in $EQUIV_LIBRARIES; do
    cp "$library" "$inputs/lib/"
    libraries+=(--lib "$library")
    library_words+=("'in/lib/$(basename "$library")'")
done

# Write the reference without the scan outputs, which the RTL drives low
echo "equivalence: writing the reference"
$SYNTH ref --top "$DESIGN_TOP" -G "EVALUATOR_COUNT=$EVALUATOR_COUNT" "${libraries[@]}" \
    --remove-port scan_out --findings "$inputs/findings.txt" -o "$inputs/ref.v" $RTL_FILES \
    > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

# List any x of the reference; under golden_x free the netlist must agree whatever it holds
if grep -qE '^ *(x|z|undriven|full_case|parallel_case) ' "$inputs/findings.txt"; then
    echo "equivalence: the reference holds these, and each x must match every value:"
    grep -E '^ *(x|z|undriven|full_case|parallel_case) ' "$inputs/findings.txt" | sed 's/^ */  /'
fi

# Take the netlist out of the database, without cells that have no function
case $EQUIV_DESIGN in
    *.odb)
        echo "equivalence: writing the netlist of $EQUIV_DESIGN"
        design=$(realpath -e "$EQUIV_DESIGN")
        printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\n' \
            "$design" "$work/full.v" > "$work/netlist.tcl"
        $PNR -no_init -no_splash -exit -threads "$EQUIV_THREADS" "$work/netlist.tcl" > "$work/netlist.log" 2>&1 \
            || { tail -20 "$work/netlist.log"; exit 1; }
        ;;
    *)
        cp "$EQUIV_DESIGN" "$work/full.v"
        ;;
esac

# Remove the scan outputs from the netlist's ports; their nets stay
python3 - "$work/full.v" "$inputs/net.v" "$DESIGN_TOP" <<'PYTHON'
import re
import sys

source, target, top = sys.argv[1:]
text = open(source).read()
header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = ", ".join(port for port in ports if port != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(r"\boutput(\s+\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text, count=1)
if count != 1:
    sys.exit("equivalence: no scan_out output in the netlist")
open(target, "w").write(text)
PYTHON

# Take the synthesis stages as hints
cp -r "$EQUIV_HINTS" "$inputs/stages"

# Fill in the job
sed -e "s|@TOP@|$DESIGN_TOP|" \
    -e "s|@LIBRARIES@|$(IFS=,; echo "${library_words[*]}")|" \
    -e "s|@THREADS@|$EQUIV_THREADS|" \
    -e "s|@BUDGET@|$EQUIV_BUDGET|" \
    "$repository/tools/eqcheck/job.yaml" > "$work/job.yaml"

# Prove
echo "equivalence: proving, log in $work/eqcheck.log"
cd "$work"
status=0
$EQUIV --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
echo "equivalence: exit $status after $(( $(date +%s) - started )) s"
exit $status
