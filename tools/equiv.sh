#!/usr/bin/env bash
# Prove a netlist of one level equal to its RTL, with scan held off
#   equiv.sh DESIGN_JSON NETLIST STAGES FOLDER LIBERTY..
set -euo pipefail

design=$1
netlist=$2
stages=$3
folder=$4
shift 4

top=$(scripts/design_field.py "$design" top)
read -ra rtl <<< "$(scripts/design_field.py "$design" files)"
read -ra clocks <<< "$(python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' "$design")"
reset=$(python3 -c 'import json, sys; r = json.load(open(sys.argv[1]))["reset"]; print(r["port"] + ": " + ("0" if r["active"] == "low" else "1"))' "$design")

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
folder=$(realpath -m "$folder")
rm -rf "$folder"
mkdir -p "$folder/in"

lib_words=()
for lib in "$@"; do
    lib_words+=(--lib "$lib")
done

# Hardened blocks (BLACKBOX, a list of modules) stay boxes, as in synthesis
box_words=()
for module in ${BLACKBOX:-}; do
    box_words+=(--blackbox "$module")
done

# The RTL ties scan_out low and the layout stitches the chains to it, so
# both sides lose that port.
"$SYNTH" ref --top "$top" "${lib_words[@]}" "${box_words[@]}" --remove-port scan_out --threads "$THREADS" \
    --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" "${rtl[@]}" > "$folder/ref.log" 2>&1
python3 tools/drop_output.py scan_out < "$netlist" > "$folder/in/net.v"
cp -r "$stages" "$folder/in/stages"

# An x that the RTL writes may take any value in the netlist
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$folder/in/ref.findings"; then
    golden_x=dont_care
    echo "note: the RTL holds x values or incomplete cases (in/ref.findings), so the proof takes them as don't-care"
fi

quoted() {
    local out=() word
    for word in "$@"; do
        out+=("'$word'")
    done
    local IFS=,
    echo "[${out[*]}]"
}
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBS@|$(quoted "$@")|" \
    -e "s|@CLOCKS@|$(quoted "${clocks[@]}")|" \
    -e "s|@RESET@|$reset|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@THREADS@|$THREADS|" \
    tools/equiv.yaml > "$folder/job.yaml"

cd "$folder"
status=0
"$EQUIV" --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -h "Verdict" eqcheck.log || tail -n 20 eqcheck.log
exit "$status"
