#!/bin/bash
# usage: step.sh [--judgement] CHAIN NUMBER NAME 'SOURCE ...' [INPUT ...] -- COMMAND ...
set -u
judgement=0
if [ "${1:-}" = "--judgement" ]; then
    judgement=1
    shift
fi
if [ $# -lt 5 ]; then
    echo "step.sh: usage: step.sh [--judgement] CHAIN NUMBER NAME 'SOURCE ...' [INPUT ...] -- COMMAND ..." >&2
    exit 2
fi
chain=$1 number=$2 name=$3 sources=$4
shift 4
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
if [ $# -lt 2 ]; then
    echo "step.sh: no command after --" >&2
    exit 2
fi
shift

stamps=build/stamps/$chain
mkdir -p "$stamps"
stamp=$stamps/$number-$name

# KEY
listing=$(mktemp)
trap 'rm -f "$listing"' EXIT
{
    for path in $sources; do
        files=$(git ls-files -- "$path")
        if [ -z "$files" ]; then
            echo "step.sh: no tracked file under $path" >&2
            exit 2
        fi
        printf '%s\n' "$files" | tr '\n' '\0' | xargs -0 sha256sum || exit 2
    done
    for input in "${inputs[@]}"; do
        [ -f "$input" ] || { echo "step.sh: input $input is missing" >&2; exit 2; }
        sha256sum "$input" | cut -d' ' -f1
    done
    for tool in openroad yosys signoff; do
        command -v "$tool" > /dev/null || { echo "step.sh: $tool is not on PATH" >&2; exit 2; }
    done
    openroad -version 2>&1 | tail -n 1
    yosys -V
    signoff --version
    printf '%s\n' "$@"
} > "$listing" || exit 2
key=$(sha256sum "$listing" | cut -c1-32)

# A judgement is stamped whatever its verdict, and a skipped one exits with the status it recorded
if [ -f "$stamp.key" ] && [ "$(head -n 1 "$stamp.key")" = "$key" ]; then
    status=$(sed -n 2p "$stamp.key")
    echo "step $chain/$number-$name: inputs unchanged since $(date -r "$stamp.key" '+%F %H:%M'), skipped${status:+ (exit status $status)}"
    exit "${status:-0}"
fi

# A step stopped with its machine session tells its command that it goes on with the same inputs
resumed=0
if [ -f "$stamp.started" ] && [ "$(cat "$stamp.started")" = "$key" ]; then
    resumed=1
fi
for old in "$stamps"/*; do
    [ -e "$old" ] || continue
    step=$(basename "$old")
    step=${step%%-*}
    if [ "$step" = "$number" ] || [ "$step" \> "$number" ]; then
        rm -f "$old"
    fi
done
echo "$key" > "$stamp.started"
echo "step $chain/$number-$name: started $(date '+%F %H:%M')$([ $resumed = 1 ] && echo ', going on with the same inputs')"
VQM_STEP_RESUMED=$resumed "$@"
status=$?
echo "step $chain/$number-$name: ended $(date '+%F %H:%M') with exit status $status"
if [ $status -eq 0 ]; then
    echo "$key" > "$stamp.key"
    rm -f "$stamp.started"
elif [ $judgement = 1 ]; then
    printf '%s\n%s\n' "$key" "$status" > "$stamp.key"
    rm -f "$stamp.started"
fi
exit $status
