#!/bin/sh
# Equivalence of a block's netlist against its RTL:
#   tools/equiv.sh BLOCK NETLIST STAGES_DIR WORK_DIR "INCLUDE_DIRS" "LIBERTY" "CLOCKS" "RESETS" FILES..
# RESETS are port=level pairs, such as rst_n=0.
# The netlist has its scan outputs removed already, and scan_en is held low.
set -e
block=$1
netlist=$2
stages=$3
work=$4
includes=$5
liberty=$6
clocks=$7
resets=$8
shift 8

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

options=""
for dir in $includes; do
    options="$options -I $dir"
done
libs=""
yaml_libs=""
for lib in $liberty; do
    libs="$libs --lib $lib"
    yaml_libs="$yaml_libs'$lib', "
done

gatesyn ref --top "$block" $libs $options --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# Several clocks leave glitches and crossings unchecked, which the
# sign-off's crossing check covers instead.
yaml_clocks=""
for clock in $clocks; do
    yaml_clocks="$yaml_clocks'$clock', "
done
control=""
if [ $(echo $clocks | wc -w) -gt 1 ]; then
    control="
control_rule: off"
fi

# The proof starts after four cycles of reset, so that registers which take
# their reset value through a pipeline have settled
yaml_resets=""
for reset in $resets; do
    yaml_resets="$yaml_resets${reset%%=*}: ${reset#*=}, "
done
reset_lines=""
if [ -n "$yaml_resets" ]; then
    reset_lines="
reset: {${yaml_resets%, }}
reset_cycles: 4"
fi

# Where the RTL leaves a value open (a read past the end of an array that
# is not a power of two long), the netlist may take any value there
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
fi

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$block'
verilog_design2_top: '$block'
liberty_files: [${yaml_libs%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${yaml_clocks%, }]$control
constants: {scan_en: 0}$reset_lines
hints: ['in/stages']
threads: ${THREADS:-8}
budget_wall_s: ${EQUIV_BUDGET_S:-1800}
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
exec eqcheck --config job.yaml
