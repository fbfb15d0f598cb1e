#!/bin/sh
# Run-time views of the kit's SRAMs for the layout flow
set -eu

kit=${PDK_ROOT:?}/sky130A/libs.ref/sky130_sram_macros
out=${1:?output folder}
shift
mkdir -p "$out"

for name in "$@"; do
    # Drop the 0.04 ns slew limit on address and mask pins. No cell meets it, and
    # repair at the slow corner stops on it. The SDC sets the limit we hold them to.
    sed '/^ *max_transition *: *0\.04 *;/d' \
        "$kit/lib/${name}_TT_1p8V_25C.lib" > "$out/$name.lib"

    # Give every input pin a gate area, so that antenna repair protects the nets
    # into the macro. The kit's LEF states none.
    awk '
        /^ *PIN / { in_pin = 1 }
        { print }
        in_pin && /^ *DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }
        /^ *END / { in_pin = 0 }
    ' "$kit/lef/$name.lef" > "$out/$name.lef"

    if grep -q 'max_transition *: *0\.04' "$out/$name.lib"; then
        echo "slew limit left in $out/$name.lib" >&2
        exit 1
    fi
    inputs=$(grep -c 'DIRECTION INPUT' "$out/$name.lef")
    areas=$(grep -c 'ANTENNAGATEAREA 0.06' "$out/$name.lef")
    if [ "$inputs" -eq 0 ] || [ "$inputs" -ne "$areas" ]; then
        echo "$name.lef: $areas gate areas for $inputs inputs" >&2
        exit 1
    fi
done
