#!/bin/sh
set -eu
files=$1
top=$2
log=$3
shift 3
poppy sim -f "$files" --top "$top" --seed 1 "$@" > "$log" 2>&1
