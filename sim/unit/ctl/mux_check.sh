#!/bin/sh
# mux_check.sh RTL_CTL_DIR OUT_DIR compares the cell-built ctl_mux and ctl_gather_part netlists with their plain forms
set -eu
rtl=$1
out=$2
cells=$(yosys-config --datdir)/ecp5
mkdir -p "$out"
for bits in 2 3 6; do
    yosys -q -l "$out/gate_$bits.log" -p "read_slang -v $cells/cells_bb.v $rtl/ctl_cells.sv $rtl/ctl_mux.sv \
      -G WIDTH=3 -G SELECT_BITS=$bits --top ctl_mux; synth_ecp5 -top ctl_mux; rename ctl_mux ctl_mux_gate_$bits; \
      write_verilog -noattr $out/gate_$bits.v"
done
for leaves in 2 3 5 6; do
    yosys -q -l "$out/gather_$leaves.log" -p "read_slang -v $cells/cells_bb.v $rtl/ctl_cells.sv $rtl/ctl_gather_part.sv \
      $rtl/ctl_gather_tree.sv -G WIDTH=3 -G LEAVES=$leaves --top ctl_gather_part; synth_ecp5 -top ctl_gather_part; \
      rename ctl_gather_part ctl_gather_gate_$leaves; write_verilog -noattr $out/gather_$leaves.v"
done
iverilog -g2012 -o "$out/mux_tb" -I "$cells" "$(dirname "$0")/mux_tb.v" "$rtl/ctl_mux.sv" "$rtl/ctl_gather_part.sv" \
    "$out/gate_2.v" "$out/gate_3.v" "$out/gate_6.v" "$out/gather_2.v" "$out/gather_3.v" "$out/gather_5.v" \
    "$out/gather_6.v" "$cells/common_sim.vh"
vvp -n "$out/mux_tb" > "$out/mux_tb.log"
cat "$out/mux_tb.log"
grep -q 'mux_tb: PASS' "$out/mux_tb.log"
