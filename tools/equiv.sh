#!/bin/sh
set -eu

# eqcheck refuses paths through a symbolic link and inputs in its working folder, so it runs in
# the resolved flow folder, with the netlist (a file in its equiv folder) and every other input
# one folder below
work=$(cd "$1" && pwd -P)
netlist=$2
platform=$(cd "$PLATFORM_DIR" && pwd -P)
mkdir -p "$work/equiv"

# libraries as synthesis reads them
libraries=""
for flavour in LVT RVT SLVT; do
  for kind in AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz \
              SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib; do
    libraries="$libraries $platform/lib/NLDM/asap7sc7p5t_$(printf "$kind" "$flavour")"
  done
done
for macro in $SYNTH_MACROS; do
  libraries="$libraries $platform/lib/NLDM/$macro.lib"
done

# reference
options=""
for library in $libraries; do
  options="$options --lib $library"
done
for pair in $SYNTH_PARAMETERS; do
  options="$options -G $pair"
done
for port in $EQUIV_REMOVED_PORTS; do
  options="$options --remove-port $port"
done
gatesyn ref --top "$SYNTH_TOP" $options -I "$SYNTH_INCLUDE" --threads "$SYNTH_THREADS" \
  --findings "$work/equiv/ref.findings" -o "$work/equiv/ref.v" $SYNTH_FILES > "$work/equiv/ref.log" 2>&1 \
  || { cat "$work/equiv/ref.log"; exit 1; }

# an x, undriven net or full or parallel case in the RTL lets the netlist take any value there
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/equiv/ref.findings"; then
  golden_x=dont_care
fi

quoted() {
  printf "'%s', " "$@" | sed 's/, $//'
}
constants=$(printf '%s, ' $EQUIV_CONSTANTS | sed -e 's/=/: /g' -e 's/, $//')

# several clocks need control_rule off, so glitches and crossings stay unchecked here
cat > "$work/equiv/job.yaml" <<EOF
input_paths:
  - ['equiv/ref.v', 'equiv/ref.v.boxes']
  - ['equiv/$netlist', 'equiv/ref.v.boxes']
verilog_design1_top: '$SYNTH_TOP'
verilog_design2_top: '$SYNTH_TOP'
liberty_files: [$(quoted $libraries)]
mode: replace
golden_x: $golden_x
coarse_cells: true
no_guess: true
clock: [$(quoted $EQUIV_CLOCKS)]
control_rule: off
constants: {$constants}
hints: ['stages']
budget_wall_s: $EQUIV_WALL_SECONDS
threads: $SYNTH_THREADS
report_json: 'equiv/report.json'
log_file: 'equiv/eqcheck.log'
EOF

# only exit 0 passes: a fault can also end as 2, no answer
cd "$work"
status=0
eqcheck --config equiv/job.yaml > equiv/run.log 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  tail -n 20 equiv/run.log
else
  grep -h 'Verdict' equiv/run.log
fi
exit $status
