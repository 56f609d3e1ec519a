#!/bin/bash
# Equivalence of a block's placed netlist with its RTL: tools/equiv.sh BLOCK STAGE RTL_FILES...
set -euo pipefail

block=$1
stage=$2
shift 2
root=$(pwd -P)
work=$(cd build && pwd -P)/$block/equiv
rm -rf "$work"
mkdir -p "$work/in"
lib_dir=$PLATFORM_DIR/lib/NLDM
libs=$(ls $lib_dir/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_{LVT,RVT,SLVT}_SS_nldm_2*.lib*)
memory_libs=$(ls $lib_dir/{fakeram7_64x256,fakeregfile_64x64,fakeram_256x128}.lib)
lib_flags=$(for lib in $libs $memory_libs; do echo --lib $lib; done)

# Reference without the scan outputs, which the RTL ties low and the
# layout drives from the chains.
gatesyn ref --top "$block" $lib_flags --remove-port 'scan_out' \
  -o "$work/in/reference.v" --findings "$work/findings.txt" --threads "${FLOW_THREADS:-8}" "$@" \
  > "$work/reference.log" 2>&1

# Netlist of the stage without the scan outputs
cat > "$work/strip.tcl" <<TCL
read_db $root/build/$block/$stage/$block.odb
set block [ord::get_db_block]
foreach bterm [\$block getBTerms] {
  if {[string match {scan_out*} [\$bterm getName]]} {
    odb::dbBTerm_destroy \$bterm
  }
}
write_verilog $work/in/netlist.v
TCL
laypnr -threads "${FLOW_THREADS:-8}" -no_splash -exit "$work/strip.tcl" > "$work/strip.log" 2>&1

cp -r "$root/build/$block/synth/stages" "$work/in/stages"
lib_list=$(printf "'%s', " $libs $memory_libs)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$block'
verilog_design2_top: '$block'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'equiv.log'
threads: ${FLOW_THREADS:-8}
budget_wall_s: 900
YAML
cd "$work"
eqcheck --config job.yaml > run.log 2>&1 || { status=$?; tail -n 20 run.log; exit $status; }
tail -n 3 run.log
