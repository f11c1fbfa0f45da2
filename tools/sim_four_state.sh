#!/bin/sh
set -eu
poppy sim -f "$1" --top "$2" --seed 1 > "$3" 2>&1
