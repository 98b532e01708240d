#!/usr/bin/env bash
# Simulator command of the checks

set -euo pipefail

# Read the options: simulate.sh [--gates] [--seed N] TOP FILE_LIST
gates=0
seed=1
while [[ $# -gt 2 ]]; do
    case $1 in
        --gates) gates=1; shift ;;
        --seed) seed=$2; shift 2 ;;
        *) echo "simulate: unknown option $1"; exit 2 ;;
    esac
done
if [[ $# -ne 2 ]]; then
    echo "simulate: usage: simulate.sh [--gates] [--seed N] TOP FILE_LIST"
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
if [[ $gates -eq 1 ]]; then
    options+=(-nospecify)
fi
exec poppy sim -f "$file_list" "${options[@]}"
