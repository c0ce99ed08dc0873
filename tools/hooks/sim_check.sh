#!/usr/bin/env bash
set -u

log=$1
seconds=$2
shift 2

arguments=(sim --seed 1 --threads 1)
while [ $# -gt 0 ]; do
    case $1 in
        --top) arguments+=(--top "$2"); shift 2 ;;
        --gates) arguments+=(-nospecify); shift ;;
        --random-start) arguments+=(-initreg "random:$2"); shift 2 ;;
        --list) arguments+=(-f "$2"); shift 2 ;;
        --library) arguments+=(-v "$2"); shift 2 ;;
        --define) arguments+=("+define+$2"); shift 2 ;;
        --*) echo "simulation: unknown option $1"; exit 2 ;;
        *) arguments+=("$1"); shift ;;
    esac
done

mkdir -p "$(dirname "$log")"
timeout "$seconds" poppy "${arguments[@]}" > "$log" 2>&1
status=$?

# poppy ends a run with exit 1 on an error, a failed assertion, $fatal or its own -timeout, and
# prints ERROR, FATAL or "error:" for all but the last
if [ $status -eq 124 ]; then
    echo "simulation: timed out after $seconds s ($log)"
    exit 1
fi
problem=$(grep -m 1 -E '^(ERROR|FATAL)|: error:|^error' "$log")
if [ $status -ne 0 ] || [ -n "$problem" ]; then
    echo "simulation: failed with exit code $status: ${problem:-no message} ($log)"
    exit 1
fi
echo "simulation: finished ($log)"
