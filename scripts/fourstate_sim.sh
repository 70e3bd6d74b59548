#!/bin/bash
# Four-state reset check of the RTL in Icarus
set -uo pipefail

# An argument names another project root, such as a modified copy of the RTL.
# DESIGN names the design description within it, as for the patched release.
here=$(cd "$(dirname "$0")/.." && pwd)
root=$(cd "${1:-$here}" 2>/dev/null && pwd) || { echo "FOURSTATE FAIL: no project at ${1:-}"; exit 1; }
work=${CHECK_WORK:-${TMPDIR:-/tmp}/gayal_dpc_checks}/fourstate
harness=$here/tests/cases/fourstate_tb.sv
design=${DESIGN:-design.json}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
    echo "FOURSTATE FAIL: $*"
    exit 1
}

for tool in iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
for file in "$root/$design" "$root/models/fakeregfile_128x64.sv" "$harness" "$cells"; do
    [ -f "$file" ] || fail "missing $file"
done

rm -rf "$work"
mkdir -p "$work"

# sources
files=$(cd "$root" && python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
    || fail "$design has no file list"
sources=()
while read -r file; do
    [ -f "$root/$file" ] || fail "missing $root/$file"
    sources+=("$root/$file")
done <<<"$files"

# The RTL names the LVT clock gate, and the platform ships only the RVT models, so a
# run-time copy with the LVT names stands in. The cells are identical in function.
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$cells" >"$work/cells_lvt.v"

# build, with Icarus reading the RTL as written
if ! iverilog -g2012 -s fourstate_tb -o "$work/fourstate.vvp" "$harness" "${sources[@]}" \
        "$root/models/fakeregfile_128x64.sv" "$work/cells_lvt.v" >"$work/build.log" 2>&1; then
    grep -v "sorry: ifnone" "$work/build.log" | head -20
    fail "Icarus did not build the harness (log $work/build.log)"
fi

# runs
failed=()
for lanes in quiet idle unknown; do
    log=$work/run_$lanes.log
    timeout 600 vvp -n "$work/fourstate.vvp" "+lanes=$lanes" >"$log" 2>&1
    status=$?
    grep -v "\$finish called" "$log"
    if [ "$status" -ne 0 ]; then
        failed+=("lanes=$lanes exited with $status")
    elif grep -q "FAIL" "$log" || ! grep -q "^FOURSTATE RUN PASS lanes=$lanes\$" "$log"; then
        failed+=("lanes=$lanes")
    fi
done

[ "${#failed[@]}" -eq 0 ] || fail "${failed[*]}"
echo "FOURSTATE PASS"
