#!/usr/bin/env bash
# Four-state simulation with poppy
# usage: tools/simulate.sh TOP FILE_LIST
set -euo pipefail

top=$1
file_list=$2
threads=${VERIFY_THREADS:-4}

# Specify blocks are off, because the SRAM models' hold checks fire on zero-delay RTL and the netlists
# carry no delays.
exec poppy sim -nospecify --threads "$threads" --build-threads "$threads" --seed "${SEED:-1}" \
    --top "$top" -f "$file_list"
