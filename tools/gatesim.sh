#!/usr/bin/env bash
# Gate-level run of one testbench in Poppy: four states, the kit's cell models without specify blocks
#   gatesim.sh TOP LOG [include=DIR].. [plusargs=FILE].. FILE.. [+PLUSARG]..
set -uo pipefail

top=$1
log=$2
shift 2

arguments=()
for word in "$@"; do
    case $word in
        include=*)
            arguments+=(-I "${word#include=}")
            ;;
        plusargs=*)
            while read -r line; do
                [ -n "$line" ] && arguments+=("$line")
            done < "${word#plusargs=}"
            ;;
        *)
            arguments+=("$word")
            ;;
    esac
done

# $error and failed assertions end the run with status 1
"${SIMULATOR:-poppy}" sim --top "$top" -nospecify --threads "${THREADS:-4}" --seed 1 "${arguments[@]}" \
    > "$log" 2>&1 < /dev/null
