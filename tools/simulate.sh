#!/bin/sh
# tools/simulate.sh [--gates] [--define NAME=VALUE]... TOP FILE_LIST [PLUSARG]...
# One run of the simulator in four states, from X. --gates runs netlists on the kit's cell models
# without their timing.
set -u
options="--seed 1 --threads ${SIM_THREADS:-3}"
while true; do
  case "${1:-}" in
    --gates) options="$options -nospecify"; shift ;;
    --define) options="$options -D $2"; shift 2 ;;
    *) break ;;
  esac
done
top=$1
file_list=$2
shift 2
exec poppy sim $options -f "$file_list" --top "$top" "$@"
