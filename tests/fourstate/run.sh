#!/usr/bin/env bash
# Four-state reset check of polar_decoder in Icarus Verilog. The run with
# +skip_reset never resets the block and must fail, or the check proves nothing.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/fourstate
build=$root/build/fourstate
flow_home=${FLOW_HOME:-/opt/orfs/flow}
fakeram=$flow_home/platforms/asap7/verilog/fakeram_256x128.v

fail() {
  echo "FOURSTATE FAIL: $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -f "$fakeram" ] || fail "$fakeram not found"
mkdir -p "$build"

# RTL files in design.json order
mapfile -t rtl < <(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name)
' "$root/design.json")
[ "${#rtl[@]}" -gt 0 ] || fail "no RTL files in design.json"

# The kit model ORs a write into the old word, so write the plain word
# instead. Its specify block has an edge path that Icarus cannot parse, and
# no delay, so it is left out.
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
  -e '/^ *specify/,/^ *endspecify/d' "$fakeram" > "$build/fakeram_256x128.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$build/fakeram_256x128.v" || fail "fakeram write fix did not apply"

cd "$root"
iverilog -g2012 -o "$build/fourstate.vvp" -s fourstate_tb \
  "$here/fourstate_tb.sv" "$here/icg_model.v" "$build/fakeram_256x128.v" "${rtl[@]}" \
  > "$build/compile.log" 2>&1 || { cat "$build/compile.log"; fail "compile error"; }

# Normal run
status=0
vvp -n "$build/fourstate.vvp" > "$build/reset.log" 2>&1 || status=$?
tail -n 5 "$build/reset.log"
if [ "$status" -ne 0 ] || ! grep -qx 'FOURSTATE PASS' "$build/reset.log"; then
  fail "unknown control output or missing traffic after reset (see $build/reset.log)"
fi

# Without reset the outputs must be unknown
status=0
vvp -n "$build/fourstate.vvp" +skip_reset > "$build/skip_reset.log" 2>&1 || status=$?
if [ "$status" -eq 0 ] || grep -q 'FOURSTATE PASS' "$build/skip_reset.log"; then
  fail "the run without reset passed, so the check cannot see unknown outputs"
fi
echo "run without reset failed as expected: $(grep -m 1 'FOURSTATE FAIL' "$build/skip_reset.log" || true)"
echo "FOURSTATE PASS"
