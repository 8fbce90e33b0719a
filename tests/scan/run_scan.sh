#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_scan.sh  Build and run the scan bench on one level
# ---------------------------------------------------------------------------

set -o pipefail

# The flow's own default, for a shell that does not set it (make signoff of
# R15 ran without it, and the scan simulation found no cell models).
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

level=$1
map=$2
shift 2

stop() {
  echo "scan: $1"
  echo "scan: FAIL"
  exit 1
}

# ------------------------------- Netlists ----------------------------------

# The top's netlist is its final one, else one written from its most
# advanced database that has chains.
part_netlist=${SCAN_PART_NETLIST:-build/swa_part/final.v}
top_netlist=${SCAN_TOP_NETLIST:-}
if [ "$level" = top ] && [ -z "$top_netlist" ]; then
  if [ -s build/swa_top/final.v ]; then
    top_netlist=build/swa_top/final.v
  else
    database=
    for stage in final 5_2_route 5_1_grt 4_1_cts 3_4_stitch; do
      if [ -s "build/swa_top/$stage.odb" ]; then
        database=build/swa_top/$stage.odb
        break
      fi
    done
    [ -n "$database" ] || stop "no stitched database of swa_top in build/swa_top"
    echo "scan: database $database of $(date -u -r "$database" '+%F %T UTC')"
    top_netlist=build/scan_sim/swa_top_$(basename "$database" .odb).v
    if [ ! -s "$top_netlist" ] || [ "$database" -nt "$top_netlist" ]; then
      mkdir -p build/scan_sim
      echo "read_db $database
write_verilog $top_netlist" > build/scan_sim/write_top.tcl
      openroad -no_splash -exit build/scan_sim/write_top.tcl > build/scan_sim/write_top.log 2>&1 ||
        stop "write_verilog failed on $database"
    fi
  fi
fi

case "$level" in
  part) netlists=(--part "$part_netlist") ;;
  top)  netlists=(--part "$part_netlist" --top "$top_netlist") ;;
  *)    stop "unknown level '$level'" ;;
esac
for netlist in "$part_netlist" ${top_netlist:+"$top_netlist"}; do
  [ -s "$netlist" ] && echo "scan: netlist $netlist of $(date -u -r "$netlist" '+%F %T UTC')"
done

models=${SCAN_MODELS:-liberty}
out=build/scan_sim/$level-$models
run=$out/$map
mkdir -p "$run"

# ------------------------------- Cell models -------------------------------

# liberty: models that Yosys writes from the typical Liberty of all three
# Vt, with the project's own clock gate model, which Liberty leaves out.
# kit: the platform's RVT models in place. Their flops are tables that
# change QN at once, so without delays a flop behind more clock buffers
# than its neighbour takes the neighbour's new value. Use them only to
# compare.
case "$models" in
  kit)
    cells=("$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
    ;;
  liberty)
    library=build/scan_sim/liberty
    mkdir -p "$library"
    if [ ! -s "$library/cells.v" ]; then
      sources=()
      for lib in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{R,L,SL}VT_TT_nldm_*.lib*; do
        copy=$library/$(basename "${lib%.gz}")
        case "$lib" in
          *.gz) zcat "$lib" > "$copy" ;;
          *)    cp "$lib" "$copy" ;;
        esac
        sources+=("$copy")
      done
      yosys -q -p "read_liberty -ignore_miss_func ${sources[*]}; write_verilog -noattr $library/cells.v" ||
        stop "no models from the Liberty"
    fi
    cells=("$library/cells.v" tb/models/ICGx1_ASAP7_75t_R.sv tb/models/ICGx4_ASAP7_75t_R.sv)
    ;;
  *)
    stop "unknown models '$models'" ;;
esac

# ------------------------------- Map ---------------------------------------

python3 tests/scan/scan_map.py "${netlists[@]}" --models "${cells[@]}" --out "$run" "$@" || exit 1

# ------------------------------- Build -------------------------------------

# The probes are numbered by netlist alone, so every map of a level shares
# one build. It is redone when the hash of its sources changes.
for file in netlist.v cell_aliases.v scan_map.svh scan_probes.svh; do
  cmp -s "$run/$file" "$out/$file" || cp "$run/$file" "$out/$file"
done

defines=()
[ "$level" = top ] && defines=(+define+SCAN_TOP)

inputs=$(cat "${cells[@]}" "$out"/*.v "$out"/*.svh tests/scan/scan_tb.sv tb/models/*.sv | sha1sum | cut -d' ' -f1)
if [ ! -x "$out/obj/Vscan_tb" ] || [ "$(cat "$out/obj/inputs.sha1" 2>/dev/null)" != "$inputs" ]; then
  start=$(date +%s)
  rm -f "$out/obj/inputs.sha1"
  verilator --binary --timing -j "${SCAN_JOBS:-4}" --threads 1 --top-module scan_tb --timescale 1ps/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    -CFLAGS -O1 -Mdir "$out/obj" "${defines[@]}" -I"$out" \
    "${cells[@]}" "$out/cell_aliases.v" tb/models/fakeram7_128x64.sv tb/models/fakeram_256x64.sv \
    "$out/netlist.v" tests/scan/scan_tb.sv > "$out/build.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || [ ! -x "$out/obj/Vscan_tb" ]; then
    grep -m 20 -E '%Error|error:' "$out/build.log"
    stop "build failed, see $out/build.log"
  fi
  echo "$inputs" > "$out/obj/inputs.sha1"
  echo "scan: built in $(( $(date +%s) - start )) s"
fi

# ------------------------------- Run ---------------------------------------

start=$(date +%s)
"$out/obj/Vscan_tb" +map="$run/scan_map.hex" +errors=${SCAN_ERRORS:-10} | tee "$run/scan.log"
echo "scan: ran in $(( $(date +%s) - start )) s"

# Exit 2 is a failing check, which the wrong-order case expects.
grep -q '^scan: .* PASS$' "$run/scan.log" && exit 0
grep -q '^scan: .* FAIL$' "$run/scan.log" && exit 2
exit 1
