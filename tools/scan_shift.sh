#!/bin/bash
# Words: top, work folder, chain count, then the netlists. The simulator runs the testbench
# tests/scan/scan_shift_tb.sv on the stitched netlist with cell models made from the slow
# corner's Liberty.
set -uo pipefail
top=$1
work=$2
chains=$3
shift 3
netlists="$*"
library=$PLATFORM_DIR/lib/NLDM
for netlist in $netlists; do
  if [ ! -s "$netlist" ]; then
    echo "scan shift: no netlist $netlist"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# cell models
# Liberty gives the logic cells and flops. It has no model of the clock gate, which the
# project's own model stands in for under each name that the netlists use, and the tap, fill
# and decap cells get empty modules.
commands=""
for vt in LVT RVT SLVT; do
  for group in INVBUF SIMPLE AO OA; do
    commands+="read_liberty -ignore_miss_func $(ls $library/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz | head -1); "
  done
  commands+="read_liberty -ignore_miss_func $(ls $library/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib); "
done
yosys -q -p "$commands write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 || { tail -5 "$work/cells.log"; exit 1; }
grep -ho 'ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' $netlists | sort -u | while read -r cell; do
  sed "s/module ICGx1_ASAP7_75t_R/module $cell/" tb/cells/ICGx1_ASAP7_75t_R.sv
done > "$work/clock_gates.sv"
grep -hoE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' $netlists | sort -u | sed 's/^ *\(.*\)/module \1; endmodule/' > "$work/physical_cells.v"

# chain order
SCAN_TOP=$top SCAN_CHAINS=$chains SCAN_ORDER=$work/chains.svh SCAN_NETLISTS="$netlists" \
  sta -no_init -no_splash -exit checks/scan_chains.tcl > "$work/chains.log" 2>&1 || { grep -E '^(scan chain|Error)' "$work/chains.log" | tail -5; exit 1; }
test -s "$work/chains.svh" || { echo "scan shift: no chain order"; exit 1; }

# shift
poppy sim -I "$work" -DDESIGN="$top" --top scan_shift_tb --threads "${THREADS:-4}" \
  "$work/cells.v" "$work/clock_gates.sv" "$work/physical_cells.v" tb/sram/*.sv $netlists \
  tests/scan/scan_shift_tb.sv > "$work/shift.log" 2>&1
status=$?
grep -E '^(scan |chain |ERROR|.*error:)' "$work/shift.log" | head -60
grep -q "^scan shift: $chains chains" "$work/shift.log" || { echo "scan shift: the simulation did not finish"; exit 1; }
exit $status
