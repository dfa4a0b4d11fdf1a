#!/bin/bash
# Simulator wrapper of the checks
set -euo pipefail

tops=()
seed=1
options=()
files=()
plusargs=()

# Turn the checks' options into poppy's
# A netlist runs from X on the kit's cell models with their specify blocks off.
while [ $# -gt 0 ]; do
  case "$1" in
    --top) tops+=(--top "$2"); shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --gates) options+=(-nospecify); shift ;;
    -D) options+=("-D$2"); shift 2 ;;
    +*) plusargs+=("$1"); shift ;;
    *) files+=("$1"); shift ;;
  esac
done

# Compile and run in four states
exec poppy sim --threads "${SIM_THREADS:-1}" --build-threads "${SIM_THREADS:-1}" \
  "${tops[@]}" --seed "$seed" "${options[@]}" "${files[@]}" "${plusargs[@]}"
