#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
out=${1:-build/verilator_part_select}
mkdir -p "$out"
cd "$out"

# YOSYS
cat > netlist.ys <<YS
read_slang --top lane_store -j 1 --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing --ignore-assertions $here/lane_store.sv
proc
flatten
opt_expr -mux_undef -mux_bool
opt_clean
opt_reduce -fine
wreduce
opt_clean
write_json lane_store.json
design -reset
read_json lane_store.json
pmuxtree
bwmuxmap
write_verilog -noattr lane_store_netlist.v
YS
yosys -q -l yosys.log -s netlist.ys
echo "== netlist written by Yosys"
grep -E '^ *(assign|wire .* = )' lane_store_netlist.v

# SIMULATION
iverilog -g2012 -o icarus_netlist "$here/lane_store_tb.sv" lane_store_netlist.v
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module lane_store_tb \
  --Mdir verilator_netlist -o sim "$here/lane_store_tb.sv" lane_store_netlist.v > verilator_netlist.log 2>&1
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module lane_store_tb \
  --Mdir verilator_rtl -o sim "$here/lane_store_tb.sv" "$here/lane_store.sv" > verilator_rtl.log 2>&1

echo "== Icarus, netlist"
vvp -n icarus_netlist | grep -v finish
echo "== Verilator, RTL"
verilator_rtl/sim | grep -E '^(lane|RESULT)'
echo "== Verilator, netlist"
verilator_netlist/sim | grep -E '^(lane|RESULT)' | tee verilator_netlist.txt
echo "== $(verilator --version), $(yosys -V | cut -d' ' -f1-2), $(iverilog -V 2>&1 | head -1 | cut -d' ' -f1-4)"

# Exit status 1 while Verilator still gets the netlist wrong, so a fixed release shows as a pass.
if grep -q 'RESULT 0 of' verilator_netlist.txt; then
  echo "Verilator reads the negative-offset part-select correctly"
else
  echo "Verilator returns 0 for the negative-offset part-select that Yosys wrote"
  exit 1
fi
