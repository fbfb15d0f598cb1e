#!/bin/bash
# One four-state simulation run of a file list
set -euo pipefail

# Arguments: the simulate command, threads, top, file list, then plusargs
simulate=$1
threads=$2
top=$3
files=$4
shift 4

# The command word splits into the simulator and its subcommand.
exec $simulate --threads "$threads" -f "$files" --top "$top" "$@"
