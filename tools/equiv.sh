#!/bin/bash
# Equivalence of a block's placed netlist with its RTL: tools/equiv.sh BLOCK STAGE RTL_FILES...
# The proof runs in two jobs: the RTL against the synthesized netlist, guided
# by synthesis's inner stages, then the synthesized netlist against the
# stage's netlist, register by register.
set -euo pipefail

block=$1
stage=$2
shift 2
root=$(pwd -P)
work=$(cd build && pwd -P)/$block/equiv
threads=${FLOW_THREADS:-8}
rm -rf "$work/in" "$work"/eqcheck.work.*
mkdir -p "$work/in"
lib_dir=$PLATFORM_DIR/lib/NLDM
libs=$(ls $lib_dir/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_{LVT,RVT,SLVT}_SS_nldm_2*.lib*)
memory_libs=$(ls $lib_dir/{fakeram7_64x256,fakeregfile_64x64,fakeram_256x128}.lib)
lib_flags=$(for lib in $libs $memory_libs; do echo --lib $lib; done)
lib_list=$(printf "'%s', " $libs $memory_libs)

# Reference without the scan outputs, which the RTL ties low and the
# layout drives from the chains.
gatesyn ref --top "$block" $lib_flags --remove-port 'scan_out' \
  -o "$work/in/reference.v" --findings "$work/findings.txt" --threads "$threads" "$@" \
  > "$work/reference.log" 2>&1

# Both netlists without the scan outputs
cat > "$work/strip.tcl" <<TCL
source $root/flow/common/kit.tcl
proc strip_scan_outputs {file} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [\$bterm getName]]} {
      odb::dbBTerm_destroy \$bterm
    }
  }
  write_verilog \$file
}
read_db $root/build/$block/$stage/$block.odb
strip_scan_outputs $work/in/netlist.v
TCL
cat > "$work/strip_synth.tcl" <<TCL
source $root/flow/common/kit.tcl
proc strip_scan_outputs {file} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [\$bterm getName]]} {
      odb::dbBTerm_destroy \$bterm
    }
  }
  write_verilog \$file
}
read_kit_lefs
read_verilog $root/build/$block/synth/$block.v
link_design $block
strip_scan_outputs $work/in/synthesized.v
TCL
# An x that the RTL leaves (an unknown constant, a read past an array's
# end, a missing case) lets synthesis pick any value, so the check takes
# such an x as free to match whatever the netlist holds.
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/findings.txt"; then
  golden_x=dont_care
else
  golden_x=free
fi

laypnr -threads "$threads" -no_splash -exit "$work/strip.tcl" > "$work/strip.log" 2>&1
laypnr -threads "$threads" -no_splash -exit "$work/strip_synth.tcl" > "$work/strip_synth.log" 2>&1
cp -r "$root/build/$block/synth/stages" "$work/in/stages"

# RTL against the synthesized netlist. Registers are free and start from
# the reset, and the stages guide the search.
cat > "$work/synthesis.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/synthesized.v', 'in/reference.v.boxes']
verilog_design1_top: '$block'
verilog_design2_top: '$block'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk']
reset: {core_rst_n: 0}
reset_cycles: 4
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'synthesis.json'
log_file: 'synthesis.log'
threads: $threads
budget_wall_s: 900
YAML

# Synthesized netlist against the stage's netlist, register by register.
# The block has one clock and synchronous resets only, and the layout adds
# no logic before a clock pin, so the rule on clock and reset pulses is off.
cat > "$work/layout.yaml" <<YAML
input_paths:
  - ['in/synthesized.v']
  - ['in/netlist.v']
verilog_design1_top: '$block'
verilog_design2_top: '$block'
liberty_files: [${lib_list%, }]
registers: paired
clock: ['core_clk']
constants: {scan_en: 0}
control_rule: off
report_json: 'layout.json'
log_file: 'layout.log'
threads: $threads
budget_wall_s: 600
YAML

cd "$work"
for job in layout synthesis; do
  eqcheck --config $job.yaml > $job.run.log 2>&1 || { status=$?; tail -n 20 $job.run.log; exit $status; }
  tail -n 1 $job.run.log
done
