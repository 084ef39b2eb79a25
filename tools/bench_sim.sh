#!/bin/sh
# Top-level bench in four states, called as bench_sim.sh TOP FILE_LIST [PLUSARG...]
# One simulation thread keeps runs repeatable; BENCH_BUILD_THREADS caps the build.
top=$1
list=$2
shift 2
exec poppy sim -f "$list" --top "$top" --seed 1 --threads 1 --build-threads "${BENCH_BUILD_THREADS:-3}" "$@"
