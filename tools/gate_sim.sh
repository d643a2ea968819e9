#!/bin/bash
# Run a gate-level testbench without timing: gate_sim.sh TOP SEED FILES...
top=$1
seed=$2
shift 2
exec poppy sim --top "$top" --seed "$seed" --threads "${SIM_THREADS:-4}" -nospecify "$@"
