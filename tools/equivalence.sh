#!/bin/sh
# ----------------------------------------------------------------------------
# equivalence.sh
# Eqcheck of a layout netlist against the RTL
# ----------------------------------------------------------------------------
set -eu

work=$1
top=$2
filelist=$3
netlist=$4
stages=$5
clocks=$6
boxes=$7
shift 7
root=$(pwd)

# Eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the real folder with every input one level below.
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work/eqcheck.log" "$work/report.json"
mkdir -p "$work/in"

# Libraries
lib_options=""
lib_list=""
for lib in "$@"; do
    name=$(basename "$lib" .gz)
    case "$lib" in
        *.gz) gzip -dc "$lib" > "$work/in/$name" ;;
        *)    cp "$lib" "$work/in/$name" ;;
    esac
    lib_options="$lib_options --lib $work/in/$name"
    lib_list="$lib_list${lib_list:+, }'in/$name'"
done

# Reference without the scan outputs, which the RTL ties low. RTL_ROOT
# names an export of an earlier commit's sources.
rtl_root=${RTL_ROOT:-.}
files=$(cd "$rtl_root" && sed -e 's|//.*||' -e 's|#.*||' $filelist | grep -v '^[[:space:]]*$' | awk '!seen[$0]++')
files=$(for file in $files; do echo "$rtl_root/$file"; done)
box_options=""
for box in $boxes; do
    box_options="$box_options --blackbox $box"
done
gatesyn ref --top "$top" $lib_options $box_options --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $files > "$work/ref.log" 2>&1

# Netlist without the scan outputs, and the synthesis stages as hints
python3 "$root/scripts/drop_ports.py" "$netlist" "$work/in/net.v" --module "$top" --port scan_out
cp -r "$stages" "$work/in/stages"

clock_list=$(printf "'%s', " $clocks | sed 's/, $//')
control_rule=""
if [ $(echo $clocks | wc -w) -gt 1 ]; then
    control_rule="control_rule: off"
fi

# The RTL leaves some case defaults as x, so x is a don't-care. Scan is held
# off, and the power-up state is free as the flip-flops have synchronous
# resets.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [$clock_list]
constants: {scan_en: 0}
$control_rule
hints: ['in/stages']
threads: 4
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
end=$(date +%s)
verdict=$(grep -o 'Verdict: .*' eqcheck.out | tail -1 | cut -c1-160)
echo "exit $status, $((end - start)) s: ${verdict:-no verdict}" > result.txt
cat result.txt
exit $status
