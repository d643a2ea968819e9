#!/bin/bash
# Run a unit testbench: unit_sim.sh TOP SEED [-G NAME=VALUE ...] FILES...
top=$1
seed=$2
shift 2
exec poppy sim --top "$top" --seed "$seed" "$@"
