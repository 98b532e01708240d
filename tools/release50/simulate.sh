#!/usr/bin/env bash
# Simulator command of the checks

set -euo pipefail

# Read the options: simulate.sh [--gates] [--seed N] [--timing] [--sdf FILE --sdf-scope SCOPE --sdf-delay min|max]
# TOP FILE_LIST
gates=0
seed=1
timing=0
sdf=
sdf_scope=
sdf_delay=max
while [[ $# -gt 2 ]]; do
    case $1 in
        --gates) gates=1; shift ;;
        --seed) seed=$2; shift 2 ;;
        --timing) timing=1; shift ;;
        --sdf) sdf=$2; shift 2 ;;
        --sdf-scope) sdf_scope=$2; shift 2 ;;
        --sdf-delay) sdf_delay=$2; shift 2 ;;
        *) echo "simulate: unknown option $1"; exit 2 ;;
    esac
done
if [[ $# -ne 2 ]]; then
    echo "simulate: usage: simulate.sh [--gates] [--seed N] [--timing] [--sdf FILE --sdf-scope SCOPE" \
         "--sdf-delay min|max] TOP FILE_LIST"
    exit 2
fi
if [[ -n $sdf && ( -z $sdf_scope || $timing -eq 0 ) ]]; then
    echo "simulate: --sdf needs --sdf-scope and --timing"
    exit 2
fi
if [[ $sdf_delay != min && $sdf_delay != max ]]; then
    echo "simulate: --sdf-delay takes min or max, not $sdf_delay"
    exit 2
fi
top=$1
file_list=$2
threads=${THREADS:-4}
threads=$(( threads > 4 ? 4 : threads ))

# Run in four states from an unknown start
# Turn the cell models' specify blocks off for netlists, so that only the register delays of the generated
# models remain.
options=(--top "$top" --seed "$seed" --threads "$threads" --build-threads "$threads")
if [[ $gates -eq 1 && $timing -eq 0 ]]; then
    options+=(-nospecify)
fi
if [[ $timing -eq 0 ]]; then
    exec poppy sim -f "$file_list" "${options[@]}"
fi

# Keep the cell models' paths and checks, and let a violated check make its register unknown
# Negative hold limits of the kit act through the models' delayed inputs. Wires to the block's output ports take
# their rows too.
options+=(+neg_tchk -tchk_xgen)
if [[ -n $sdf ]]; then
    options+=(-sdf "$sdf_delay:$sdf_scope=$sdf" -sdf_mtm "$sdf_delay" -sdf_port_wires)
fi

# Restate the annotation and violation summaries in the checks' own words
# A run with an SDF file and no annotation summary fails.
number='([0-9]+)'
annotation="^\[sdf\] .*cells $number/$number matched \($number not found, $number CELLTYPE mismatch\); "
annotation+="IOPATH $number \($number applied\); INTERCONNECT/PORT $number \($number applied, $number unresolved\); "
annotation+="TIMINGCHECK $number \($number applied\).*parse errors $number"
violations="^\[tchk\] .*: $number violation\(s\) on $number instance"
summary=$(mktemp)
trap 'rm -f "$summary"' EXIT
set +e
poppy sim -f "$file_list" "${options[@]}" 2>&1 | while IFS= read -r line || [[ -n $line ]]; do
    printf '%s\n' "$line"
    if [[ $line =~ $annotation ]]; then
        m=("${BASH_REMATCH[@]}")
        echo "simulate: sdf cells ${m[1]} of ${m[2]} matched, ${m[3]} not found, ${m[4]} of other type;" \
             "delays ${m[6]} of ${m[5]}; wires ${m[8]} of ${m[7]}, ${m[9]} unresolved; checks ${m[11]} of ${m[10]};" \
             "parse errors ${m[12]}"
        echo sdf >> "$summary"
    elif [[ $line =~ ^\[sdf\] ]]; then
        echo "simulate: sdf summary not understood"
    elif [[ $line =~ $violations ]]; then
        echo "simulate: timing violations ${BASH_REMATCH[1]} on ${BASH_REMATCH[2]} instances"
    fi
done
status=${PIPESTATUS[0]}
set -e
if [[ $status -eq 0 && -n $sdf && ! -s $summary ]]; then
    echo "simulate: no sdf annotation summary"
    exit 3
fi
exit "$status"
