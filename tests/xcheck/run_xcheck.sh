#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_xcheck.sh  Build and run the unknown-value bench
# ---------------------------------------------------------------------------

set -o pipefail

# The flow's own default, for a shell that does not set it (make signoff of
# R15 ran without it, and the scan simulation found no cell models).
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
cd "$(dirname "$0")/../.."

mode=$1
out=build/xcheck/$mode
seconds=${XCHECK_SECONDS:-300}

stop() {
  echo "XCHECK FAILED: $1"
  exit 1
}

rm -rf "$out"
mkdir -p "$out"

for tool in iverilog vvp yosys python3; do
  command -v "$tool" > /dev/null || stop "$tool not found"
done

design_files() {
  python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$1" ||
    stop "no file list in $1"
}

# ------------------------------- Sources -----------------------------------

expected=
rtl_top=swa_top
rtl_files=$(design_files designs/swa_top.json)
models=(tb/models/fakeram7_128x64.sv tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv)
netlist=()

case "$mode" in
  rtl)
    ;;

  # Each script in tests/cases/xcheck plants one fault in the file of its
  # name, in a copy of the RTL.
  bad)
    mkdir -p "$out/rtl"
    cp rtl/*.sv "$out/rtl/"
    planted=0
    for script in tests/cases/xcheck/*.sed; do
      [ -e "$script" ] || stop "no fault script in tests/cases/xcheck"
      target=$out/rtl/$(basename "$script" .sed).sv
      [ -s "$target" ] || stop "$script names no RTL file"
      sed -f "$script" "$target" > "$target.faulty" || stop "$script failed"
      cmp -s "$target" "$target.faulty" && stop "$script changed nothing in $target"
      mv "$target.faulty" "$target"
      expected=$(sed -n 's/^# expected output: *//p' "$script")
      [ -n "$expected" ] || stop "$script names no expected output"
      planted=$((planted + 1))
    done
    [ $planted -eq 1 ] || stop "$planted fault scripts, one expected"
    echo "xcheck: fault planted in $target, expected unknown $expected"
    rtl_files=$(printf "$out/%s " $rtl_files)
    ;;

  # The netlist keeps swa_part as a black box, so the partition comes from
  # its RTL. The kit's Verilog models are RVT only, and a run-time copy of
  # the netlist maps the other Vt to them, since they share the function.
  netlist)
    [ -n "$XCHECK_NETLIST" ] || stop "XCHECK_NETLIST names no netlist"
    [ -s "$XCHECK_NETLIST" ] || stop "netlist $XCHECK_NETLIST not found"
    cells=("$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
    [ -s "${cells[0]}" ] || stop "no ASAP7 cell models under \$FLOW_HOME/platforms/asap7"
    echo "xcheck: netlist $XCHECK_NETLIST of $(date -u -r "$XCHECK_NETLIST" '+%F %T UTC')"
    sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$XCHECK_NETLIST" > "$out/netlist.v"
    netlist=("${cells[@]}" "$out/netlist.v")
    models=(tb/models/fakeram7_128x64.sv tb/models/fakeram_256x64.sv)
    rtl_top=swa_part
    rtl_files=$(design_files designs/swa_part.json)
    ;;

  *)
    stop "unknown mode '$mode'"
    ;;
esac

for file in $rtl_files "${models[@]}" tests/xcheck/xcheck_tb.sv; do
  [ -s "$file" ] || stop "$file not found"
done

# ------------------------------- Elaboration -------------------------------

# Icarus cannot read the RTL's indexed multi-dimensional arrays and whole
# unpacked array copies. The synthesis front end elaborates the RTL instead,
# and Icarus simulates its process-level output, in which every if and case
# is a multiplexer. An unknown select then spreads to the output rather than
# picking a branch, so this view is the more pessimistic of the two.

# The macros and the clock gate are elaborated from their port lists alone,
# so that Icarus receives their instances without the models' parameters.
for model in tb/models/fakeram7_128x64.sv tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv; do
  sed -n '/^module/,/);/p' "$model"
  echo "endmodule"
done > "$out/macro_ports.sv"
[ "$(grep -c '^module' "$out/macro_ports.sv")" -eq 3 ] || stop "no port lists of the macro models"

cat > "$out/elaborate.ys" <<EOF
read_slang --top $rtl_top --ignore-assertions --keep-hierarchy --blackboxed-module fakeram7_128x64 --blackboxed-module fakeram_256x64 --blackboxed-module ICGx1_ASAP7_75t_R $rtl_files $out/macro_ports.sv
setattr -unset init
hierarchy -check -top $rtl_top
proc
bwmuxmap
write_verilog -noattr $out/$rtl_top.v
EOF

start=$(date +%s)
timeout "$seconds" yosys -m slang -q -l "$out/elaborate.log" -s "$out/elaborate.ys" > /dev/null 2>&1 ||
  stop "elaboration failed, see $out/elaborate.log"
[ -s "$out/$rtl_top.v" ] || stop "elaboration wrote no $out/$rtl_top.v"

# ------------------------------- Build -------------------------------------

timeout "$seconds" iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb "${models[@]}" "${netlist[@]}" "$out/$rtl_top.v" \
  tests/xcheck/xcheck_tb.sv > "$out/compile.log" 2>&1 ||
  { grep -m 10 -i 'error' "$out/compile.log"; stop "compile failed, see $out/compile.log"; }
echo "xcheck: built in $(( $(date +%s) - start )) s"

# ------------------------------- Run ---------------------------------------

start=$(date +%s)
timeout "$seconds" vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1
status=$?
echo "xcheck: ran in $(( $(date +%s) - start )) s"

[ $status -eq 124 ] && stop "time-out after $seconds s, see $out/run.log"
verdict=$(grep -E '^XCHECK (PASSED|FAILED):' "$out/run.log" | tail -n 1)
[ -n "$verdict" ] || stop "no verdict, see $out/run.log"
echo "$verdict"

# Exit 2 is a failing check, which the faulty RTL must give, naming the
# output that its script expects. Anything else that went wrong is exit 1.
case "$verdict" in
  "XCHECK PASSED:"*)
    [ $status -eq 0 ] && exit 0
    ;;
  "XCHECK FAILED:"*)
    [ -z "$expected" ] && exit 2
    [[ "$verdict" == "XCHECK FAILED: $expected "* ]] && exit 2
    echo "xcheck: the bench failed on another output than $expected"
    ;;
esac
exit 1
