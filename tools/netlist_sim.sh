#!/bin/bash
# Gate-level run in Poppy: netlists from X with the kit's cell models, no specify blocks
set -u
list=$1
top=$2
log=$3
threads=${SIM_THREADS:-4}

poppy sim -f "$list" --top "$top" -nospecify --timescale 1ns/1ps --seed 1 \
  --threads "$threads" --build-threads "$threads" > "$log" 2>&1
