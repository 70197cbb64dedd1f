#!/bin/sh
# TIMED CLOCK GATES
# usage: icg_libs.sh OUTDIR LIB...
# ASAP7's clock gates (ICGx*) give their CLK-to-GCLK arcs the condition "(ENA) + (!ENA * SE)". Where case
# analysis holds SE at 1, as in the scan shift mode, OpenSTA then passes no clock edge through the gate and
# every register behind it goes untimed, while sign-off times them. The flow's OpenROAD sessions therefore
# read copies of the sequential libraries without that condition on the gates' combinational arcs; the
# minimum pulse width and power conditions stay. A copy is written to OUTDIR when it is missing or older
# than its library, and each library must give exactly ten such arcs (five gate sizes, rise and fall), or
# the script fails and writes nothing for it.
set -e
out=$1
shift
if [ -z "$out" ] || [ $# -eq 0 ]; then
    echo "usage: icg_libs.sh OUTDIR LIB..." >&2
    exit 2
fi
mkdir -p "$out"
for lib in "$@"; do
    copy=$out/$(basename "$lib")
    if [ -f "$copy" ] && [ ! "$lib" -nt "$copy" ]; then
        continue
    fi
    if [ ! -f "$lib" ]; then
        echo "icg_libs.sh: no library $lib" >&2
        exit 1
    fi
    rm -f "$copy"
    awk -v want=10 '
        /^[ \t]*(timing|internal_power) \(\) \{/ { combinational = 0 }
        /^[ \t]*timing_type : combinational/ { combinational = 1 }
        {
            if (combinational && $0 ~ /^[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";[ \t]*$/) { print "        "; found++ }
            else print
        }
        END { if (found != want) { printf "%d conditioned clock-gate arcs, expected %d\n", found, want > "/dev/stderr"; exit 3 } }
    ' "$lib" > "$copy.tmp" || { rm -f "$copy.tmp"; echo "icg_libs.sh: $lib" >&2; exit 1; }
    mv "$copy.tmp" "$copy"
done
