#!/bin/sh
set -eu
files=$1
top=$2
log=$3
start_seed=$4
module=$5
shift 5
poppy sim -f "$files" --top "$top" --seed 1 --two-state=random:"$start_seed" --two-state-module "$module" "$@" > "$log" 2>&1
