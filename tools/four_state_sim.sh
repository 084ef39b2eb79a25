#!/bin/sh
# Four-state simulation of a bench, called as four_state_sim.sh TOP FILE_LIST
# Registers, memories and latches start unknown. One simulation thread keeps runs repeatable.
exec poppy sim -f "$2" --top "$1" --seed 1 --threads 1 --build-threads 4
