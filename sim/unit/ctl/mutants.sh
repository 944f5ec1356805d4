#!/bin/sh
# mutants.sh OUT_DIR [NAME] plants faults in copies of the design and checks that a test catches each one
set -u
out=$1
root=$(pwd)
rm -rf "$out"
mkdir -p "$out"
ctl_dir=$(cd "$out/.." && pwd)
images=$ctl_dir/images
lib=$(cd "$ctl_dir/.." && pwd)/model/libmbrmodel.a
only=${2:-}
caught=0
missed=0

# name | file | sed expression | check
cat > "$out/list" <<'LIST'
status_bit|spi_slave.sv|s/7'd29: miso <= is_read \&\& status\[1\];/7'd29: miso <= is_read \&\& status[0];/|--test spi_in_reset
crc_polynomial|flash_loader.sv|s/32'hEDB8_8320/32'hEDB8_8321/|--test loader --flash IMAGES/flash_good.bin
verify_count_offset|dict_installer.sv|s/if (at == 17'd15) begin/if (at == 17'd14) begin/|--test loader --flash IMAGES/flash_good.bin
mdio_turnaround|mdio_master.sv|s/TURNAROUND = 46/TURNAROUND = 47/|--test mdio
tx_counter_select|reg_bank.sv|/4'd6, 4'd7, 4'd8: begin/,/in_reset = tx_in_reset/s/group = 4'(port);/group = 4'(~port);/|--test snapshot
fifo_clear_ack|image_fifo.sv|s/wr_ack <= rd_clear_at_wr \&\& wr_hold_last;/wr_ack <= 1'b0;/|--test loader --flash IMAGES/flash_good.bin
hold_update|ctl_hold_crossing.sv|s/dirty <= 1'b1;/dirty <= 1'b0;/|--test spi_registers
hold_reset_ack|ctl_hold_crossing.sv|s/        sampled <= 1'b0;/        sampled <= 1'b1;/|--test spi_in_reset
failed_interrupt|reg_bank.sv|s/load_done \&\& load_failed, load_done/load_done, load_done/|--test loader --flash IMAGES/flash_good.bin
mux_cell|ctl_mux.sv|s/16'hCACA)) low_lut/16'hCAAC)) low_lut/|mux
phy_reset_value|reg_bank.sv|/phy_reset <= '1;/d|xcheck
verify_check|flash_loader.sv|s/          verify_bad <= 1'b1;/          verify_bad <= 1'b0;/|--test loader --flash IMAGES/flash_verify_type.bin
verify_omit_type|flash_loader.sv|s/return previous != 8'd1/return previous != 8'd0/|--test loader --flash IMAGES/flash_verify_edge.bin
abort_select|reg_bank.sv|s/group = CAUSE_GROUP;/group = DISPATCH_GROUP;/|--test snapshot
tx_reset_bit|reg_bank.sv|s/tx_reset <= access_wdata\[1\];/tx_reset <= access_wdata[2];/|--test spi_in_reset
group_clear|stat_group.sv|s/if (!selected_copy)/if (1'b0)/|--test snapshot
select_held|reg_bank.sv|s/assign snap_load\[d\] = snap_pending \&\& snap_idle\[d\] \&\& snap_target\[d\];/assign snap_load[d] = snap_pending \&\& snap_target[d];/|--test spi_in_reset
gather_leaf|ctl_gather_tree.sv|s/16'hFFFE)) leaf/16'hFFFC)) leaf/|mux
go_beats_load|flash_window.sv|s/else if (load_ready .. load_owns)/else if (load_owns)/|--test window_race
guard_dictionary_slot|flash_window.sv|s/address\[23:18\] == 6'b010000/address[23:18] == 6'b010001/|--test window_guard
count_limit|flash_window.sv|s/new_count > 9'd256/new_count > 9'd255/|--test window_opcodes
identity_byte|flash_window.sv|s/320'h00253_0844D/320'h00253_0844C/|--test window_registers
request_clear|flash_loader.sv|s/      if (need_load) begin/      if (1'b0) begin/|--test loader_request_registers --flash IMAGES/flash_good.bin
busy_poll_limit|flash_loader.sv|s/end else if (busy_left == '0) begin/end else if (1'b0) begin/|--test window_busy_timeout --flash IMAGES/flash_good.bin
LIST

while IFS='|' read -r name file expression check; do
    if [ -n "$only" ] && [ "$only" != "$name" ]; then
        continue
    fi
    dir=$out/$name
    mkdir -p "$dir/rtl/ctl" "$dir/rtl/io"
    cp "$root/rtl/montero_pkg.sv" "$dir/rtl/"
    cp "$root/rtl/io/input_register.sv" "$dir/rtl/io/"
    cp "$root"/rtl/ctl/*.sv "$dir/rtl/ctl/"
    sed -e "$expression" "$root/rtl/ctl/$file" > "$dir/rtl/ctl/$file"
    if cmp -s "$root/rtl/ctl/$file" "$dir/rtl/ctl/$file"; then
        echo "mutant $name: the fault did not apply to $file"
        missed=$((missed + 1))
        continue
    fi
    if [ "$check" = mux ]; then
        sh "$root/sim/unit/ctl/mux_check.sh" "$dir/rtl/ctl" "$dir/mux" > "$dir/run.log" 2>&1
        status=$?
    elif [ "$check" = xcheck ]; then
        sh "$root/sim/unit/ctl/xcheck.sh" "$dir/rtl" "$dir/xcheck" > "$dir/run.log" 2>&1
        status=$?
    else
        if ! verilator --cc --exe --build -j 2 -Wno-fatal --timescale 1ps/1ps --top-module ctl_tb_top \
              -CFLAGS "-std=c++17 -O2 -I$root/model" -LDFLAGS "$lib" -Mdir "$dir/obj" -o ctl_tb \
              "$root/sim/ecp5/DP16KD.v" "$root/sim/ecp5/IFS1P3BX.v" "$root/sim/ecp5/IFS1P3DX.v" \
              "$dir/rtl/montero_pkg.sv" "$dir/rtl/io/input_register.sv" "$dir"/rtl/ctl/*.sv \
              "$root/sim/unit/ctl/ctl_tb_top.sv" \
              "$root/sim/unit/ctl/ctl_tb.cpp" > "$dir/build.log" 2>&1; then
            echo "mutant $name: does not build, see $dir/build.log"
            missed=$((missed + 1))
            continue
        fi
        # shellcheck disable=SC2086
        "$dir/obj/ctl_tb" $(echo "$check" | sed "s#IMAGES#$images#") > "$dir/run.log" 2>&1
        status=$?
    fi
    if [ "$status" -ne 0 ]; then
        echo "mutant $name: caught, $(grep -m1 -v ': read 0x' "$dir/run.log")"
        caught=$((caught + 1))
    else
        echo "mutant $name: NOT caught by '$check'"
        missed=$((missed + 1))
    fi
done < "$out/list"

# the lint and the budget check on bad input
mkdir -p "$out/lint"
sed -e 's/  logic meta, taken;/  logic meta, taken;\n  logic spare;/' "$root/rtl/ctl/ctl_sync.sv" > "$out/lint/ctl_sync.sv"
if cmp -s "$root/rtl/ctl/ctl_sync.sv" "$out/lint/ctl_sync.sv"; then
    echo "lint: the unused signal did not apply to ctl_sync.sv"
    missed=$((missed + 1))
elif verilator --lint-only -Wall "$root/sim/unit/ctl/lint.vlt" "$out/lint/ctl_sync.sv" --top-module ctl_sync \
      > "$out/lint/lint.log" 2>&1; then
    echo "lint: an unused signal was not reported"
    missed=$((missed + 1))
else
    echo "lint: caught, $(grep -m1 Warning "$out/lint/lint.log")"
    caught=$((caught + 1))
fi
python3 "$root/sim/unit/ctl/lut_budget.py" --budget "loader=400:$ctl_dir/synth/flash_loader.json" \
    > "$out/budget.log" 2>&1
case $? in
    1) echo "budget: caught a figure over its budget"; caught=$((caught + 1)) ;;
    *) echo "budget: a figure over its budget was not reported"; missed=$((missed + 1)) ;;
esac
python3 "$root/sim/unit/ctl/lut_budget.py" --budget "loader=800:$out/absent.json" > "$out/budget_missing.log" 2>&1
case $? in
    2) echo "budget: caught a missing report"; caught=$((caught + 1)) ;;
    *) echo "budget: a missing report was not reported"; missed=$((missed + 1)) ;;
esac

echo "ctl-mutants: $caught caught, $missed missed"
[ "$missed" = 0 ]
