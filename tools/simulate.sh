#!/bin/bash
# One four-state simulation run of a file list
set -euo pipefail

# Arguments: the simulate command, threads, top, file list, then plusargs
simulate=$1
threads=$2
top=$3
files=$4
shift 4

# Without delays
if [ -z "${SIMULATION_SDF:-}" ]; then
    # The command word splits into the simulator and its subcommand.
    exec $simulate --threads "$threads" -f "$files" --top "$top" "$@"
fi

# With the delays of an SDF file, given as SCOPE=FILE in SIMULATION_SDF. The
# interconnect from the design's ports is annotated too. The run fails unless
# poppy reports every cell of the file matched, every IOPATH applied, no
# unresolved interconnect and no parse error.
log=$(mktemp)
trap 'rm -f "$log"' EXIT
status=0
$simulate --threads "$threads" -f "$files" --top "$top" -sdf "max:$SIMULATION_SDF" -sdf_port_wires "$@" \
    > "$log" 2>&1 || status=$?
cat "$log"
summary=$(grep -E '^\[sdf\] ' "$log" || true)
if [ -z "$summary" ]; then
    echo "simulate.sh: no SDF annotation summary in the simulator's log"
    exit 1
fi
echo "$summary" | grep -Eq 'cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\)' &&
echo "$summary" | grep -Eq 'IOPATH ([0-9]+) \(\1 applied\)' &&
echo "$summary" | grep -Eq ', 0 unresolved\)' &&
echo "$summary" | grep -Eq 'parse errors 0;' || {
    echo "simulate.sh: SDF annotation incomplete"
    exit 1
}
echo "simulate.sh: SDF annotated in full"
exit $status
