#!/bin/bash
# Runs one four-state simulation: simulate.sh [--gates] TOP FILE... [+PLUSARG...]
set -eu
gates=()
if [ "${1:-}" = "--gates" ]; then
  gates=(-nospecify)
  shift
fi
top=$1
shift
sources=()
plusargs=()
for word in "$@"; do
  case $word in
    +*) plusargs+=("$word") ;;
    -I*) sources+=("$word") ;;
    *.f) sources+=(-f "$word") ;;
    *) sources+=("$word") ;;
  esac
done
exec poppy sim "${gates[@]}" --top "$top" --timescale 1ns/1ps --seed 1 "${sources[@]}" "${plusargs[@]}"
