#!/usr/bin/env bash
# LEVEL SOURCES..., with the tools, threads and budget from tools/equiv.mk
set -euo pipefail
level=$1
shift
sources=("$@")

# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real folder with its inputs one folder below.
build=$(realpath build)
work=$build/equiv/$level
inputs=$work/inputs
rm -rf "$work"
mkdir -p "$inputs"

# The newest database of the flow is its last netlist. A stage that was redone
# after the route is newer than the routed database, which then belongs to an
# older run.
# the newest database; ls is not piped into head, since under pipefail the
# closed pipe would end the script
newest=($(ls -t build/$level/{place,cts,grt,route,eco,finish}.odb 2>/dev/null || true))
database=${EQUIV_DATABASE:-${newest[0]:-}}
if [ -z "$database" ] || [ ! -f "$database" ]
then
    echo "equiv $level: no placed or routed database"
    exit 1
fi
cp "$database" "$inputs/layout.odb"
cp -r build/$level/synth_stages build/$level/synth_hints "$inputs/"
echo "equiv $level: netlist of $database"
if [ "$database" -ot build/$level/synth.v ]
then
    echo "equiv $level: note: $database is older than build/$level/synth.v, whose stages guide the search"
fi

# libraries, unpacked
libraries=()
for file in $(tclsh tools/equiv_libs.tcl "$level")
do
    copy=$inputs/$(basename "${file%.gz}")
    case $file in
        *.gz) gunzip -c "$file" > "$copy" ;;
        *) cp "$file" "$copy" ;;
    esac
    libraries+=("$copy")
done

# layout netlist without fill, and its copy without scan outputs
LEVEL=$level DATABASE=$inputs/layout.odb NETLIST=$inputs/netlist.v SCAN_FREE=$inputs/netlist_scan_free.v \
    $LAYOUT -no_init -no_splash -threads "$THREADS" -exit tools/equiv_netlist.tcl > "$work/netlist.log" 2>&1 \
    || { tail -n 20 "$work/netlist.log"; exit 1; }
grep '^equiv:' "$work/netlist.log"

# reference
library_options=()
for file in "${libraries[@]}"
do
    library_options+=(--lib "$file")
done
$SYNTHESIS ref --top "$level" "${library_options[@]}" --remove-port scan_out \
    --findings "$inputs/ref.findings" -o "$inputs/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 \
    || { tail -n 20 "$work/ref.log"; exit 1; }

# A partition is a box here, compared at its pins, and the chains of the
# top's layout pass through a top segment before each partition's scan_in,
# where the RTL joins the partitions directly. Its scan_in pins are held at 0
# in both designs, since the partition's own proof shows that with scan_en at
# 0 nothing reads them.
partitions=$(python3 -c 'import json, os, sys; print(" ".join(m for m in json.load(open(sys.argv[1])).get("macros", []) if os.path.exists(f"designs/{m}.json")))' designs/$level.json)
for partition in $partitions
do
    python3 tools/equiv_hold.py "$partition" scan_in "$inputs/netlist_scan_free.v" "$inputs/ref.v"
done

# An x of the RTL (a read past an end, a case left open) may take any value
# in the netlist only where the findings name one.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$inputs/ref.findings"
then
    golden_x=dont_care
fi

clocks=$(python3 -c 'import json, sys; print(", ".join(repr(c["port"]) for c in json.load(open(sys.argv[1]))["clocks"]))' designs/$level.json)
quoted_libraries=$(printf "'inputs/%s', " "${libraries[@]##*/}")

{
    echo "input_paths:"
    echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"
    echo "  - ['inputs/netlist_scan_free.v', 'inputs/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: [${quoted_libraries%, }]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [$clocks]"
    echo "constants: {scan_en: 0}"
    # glitches and crossings between the two clocks are then unchecked
    if [[ $clocks == *,* ]]
    then
        echo "control_rule: off"
    fi
    # keys that the synthesis run asks for, such as clock gates as enables
    sed -n 's/^# the job needs \([a-z_]*: .*\)$/\1/p' "$inputs/synth_hints/hints.lec"
    echo "hints: ['inputs/synth_stages', 'inputs/synth_hints']"
    echo "budget_wall_s: $EQUIV_BUDGET"
    echo "threads: $THREADS"
    echo "report_json: report.json"
    echo "log_file: detail.log"
} > "$work/job.yaml"

# exit 0 alone is a proof; 2 is no answer and fails as well
start=$(date +%s)
set +e
(cd "$work" && timeout $((EQUIV_BUDGET + 600)) $EQUIVALENCE --config job.yaml > eqcheck.log 2>&1)
status=$?
set -e
elapsed=$(( $(date +%s) - start ))
tail -n 5 "$work/eqcheck.log"
case $status in
    0) verdict="equivalent" ;;
    1) verdict="not equivalent" ;;
    2) verdict="no answer" ;;
    3) verdict="netlist refused" ;;
    4) verdict="job, library or reference refused" ;;
    124) verdict="stopped past the budget" ;;
    *) verdict="could not run" ;;
esac
echo "equiv $level: $verdict (exit $status) after $elapsed s, in $work"
exit $status
