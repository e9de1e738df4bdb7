#!/bin/bash
set -u

if [ $# -lt 1 ]; then
  echo "usage: $0 OUTPUT_DIR [PATCH]"
  exit 1
fi

output=$1
patch_file=${2:-}
orders="together core_first axi_first"
mkdir -p "$output"
rm -f "$output"/*.log "$output"/*.v "$output"/four_state.vvp

fail () {
  echo "FOUR-STATE FAIL: $*"
  exit 1
}

# tools
for tool in yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
{
  echo "yosys $(command -v yosys): $(yosys -V)"
  echo "iverilog $(command -v iverilog): $(iverilog -V 2>&1 | head -n 1)"
} > "$output/versions.log"
cat "$output/versions.log"

# sources in the order of the design description, patched in a copy
source_root=.
if [ -n "$patch_file" ]; then
  source_root=$output/source
  rm -rf "$source_root"
  mkdir -p "$source_root"
  cp -r rtl "$source_root"/
  if ! patch -s -p1 -d "$source_root" < "$patch_file" > "$output/patch.log" 2>&1; then
    cat "$output/patch.log"
    fail "$patch_file does not apply to rtl/"
  fi
fi
rtl_files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  designs/bergamot_grf.json | sed "s|^|$source_root/|")
[ -n "$rtl_files" ] || fail "no RTL files in designs/bergamot_grf.json"
models="models/fakeram7_64x256.sv models/fakeregfile_64x64.sv tb/kit/ICGx1_ASAP7_75t_L.sv"

# Icarus 13 cannot compile the RTL itself (size casts and bit selects of loop
# variables in always_comb and functions), so Yosys elaborates it as the flow
# reads it and writes it back as Verilog without kit cells. Init values are
# removed, so every flop starts unknown.
elaborated=$output/bergamot_grf_elaborated.v
cat > "$output/elaborate.ys" <<SCRIPT
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top bergamot_grf \\
  --blackboxed-module fakeram7_64x256 --blackboxed-module fakeregfile_64x64 \\
  --blackboxed-module ICGx1_ASAP7_75t_L $(echo $models $rtl_files)
setattr -unset init
hierarchy -check -top bergamot_grf
proc
bwmuxmap
opt_clean
write_verilog -noattr $elaborated
SCRIPT
yosys -q -l "$output/yosys.log" -s "$output/elaborate.ys" > "$output/yosys.out" 2>&1
status=$?
cat "$output/yosys.out"
[ $status -eq 0 ] || fail "Yosys could not elaborate the RTL (exit $status, $output/yosys.log)"
if grep -nE '^\s*initial\b|^\s*reg\b[^;]*=' "$elaborated" | head -n 5 | grep .; then
  fail "the elaborated RTL gives initial values ($elaborated)"
fi

iverilog -g2012 -o "$output/four_state.vvp" -s four_state_tb \
  $source_root/rtl/grf_pkg.sv "$elaborated" $models tests/four_state/four_state_tb.sv \
  > "$output/compile.log" 2>&1
status=$?
cat "$output/compile.log"
[ $status -eq 0 ] || fail "Icarus could not compile the elaborated RTL (exit $status, $output/compile.log)"
# a port bound with the wrong width leaves bits of a signal unchecked
if grep -q 'warning' "$output/compile.log"; then
  fail "Icarus warns on the elaborated RTL or the testbench ($output/compile.log)"
fi

failed=0
for order in $orders; do
  vvp -n "$output/four_state.vvp" +order=$order > "$output/$order.log" 2>&1
  status=$?
  grep -v '^VCD' "$output/$order.log" | grep -E '^(UNKNOWN|unknown|FOUR-STATE|both resets|checking)'
  if [ $status -ne 0 ] || [ "$(tail -n 2 "$output/$order.log" | grep -c '^FOUR-STATE PASS')" -ne 1 ]; then
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "FOUR-STATE FAIL"
  exit 1
fi
echo "FOUR-STATE PASS"
