#!/bin/sh
# run_tests.sh BUILD_DIR JOBS runs the control unit's tests, JOBS at a time
set -u

if [ "$1" = "--one" ]; then
    log=$2
    shift 2
    "$@" > "$log" 2>&1
    echo $? > "$log.rc"
    exit 0
fi

dir=$1
jobs=$2
plain=$dir/obj/ctl_tb
random=$dir/obj_random/ctl_tb
images=$dir/images
logs=$dir/logs
rm -rf "$logs"
mkdir -p "$logs"

for file in "$plain" "$random" "$images/flash_good.bin" "$images/flash_verify_both.bin"; do
    if [ ! -e "$file" ]; then
        echo "run_tests: $file is missing"
        exit 1
    fi
done

# name, binary, arguments
cat > "$logs/list" <<LIST
spi_registers $plain --test spi_registers
spi_in_reset $plain --test spi_in_reset
spi_first_cycle $plain --test spi_first_cycle
spi_cut_short $plain --test spi_cut_short
mdio $plain --test mdio
snapshot $plain --test snapshot
loader_good $plain --test loader --flash $images/flash_good.bin
loader_corrupt_update $plain --test loader --flash $images/flash_corrupt_update.bin
loader_blank_update $plain --test loader --flash $images/flash_blank_update.bin
loader_bad_count $plain --test loader --flash $images/flash_bad_count.bin
loader_full_count $plain --test loader --flash $images/flash_full_count.bin
loader_both_bad $plain --test loader --flash $images/flash_both_bad.bin
loader_verify_type $plain --test loader --flash $images/flash_verify_type.bin
loader_verify_omit $plain --test loader --flash $images/flash_verify_omit.bin
loader_verify_prefix $plain --test loader --flash $images/flash_verify_prefix.bin
loader_verify_suffix $plain --test loader --flash $images/flash_verify_suffix.bin
loader_verify_edge $plain --test loader --flash $images/flash_verify_edge.bin
loader_verify_both $plain --test loader --flash $images/flash_verify_both.bin
loader_reload_held $plain --test loader_reload_held --flash $images/flash_good.bin
loader_engine_reset $plain --test loader_engine_reset --flash $images/flash_good.bin
loader_request_registers $plain --test loader_request_registers --flash $images/flash_good.bin
random_spi_in_reset $random --test spi_in_reset +verilator+seed+4
random_spi_first_cycle $random --test spi_first_cycle +verilator+seed+3
random_spi_cut_short $random --test spi_cut_short +verilator+seed+8
random_mdio $random --test mdio +verilator+seed+5
random_snapshot $random --test snapshot +verilator+seed+7
random_loader_corrupt_update $random --test loader --flash $images/flash_corrupt_update.bin +verilator+seed+12
random_loader_verify_omit $random --test loader --flash $images/flash_verify_omit.bin +verilator+seed+14
random_loader_reload_held $random --test loader_reload_held --flash $images/flash_good.bin +verilator+seed+13
random_loader_engine_reset $random --test loader_engine_reset --flash $images/flash_good.bin +verilator+seed+11
random_loader_request_registers $random --test loader_request_registers --flash $images/flash_good.bin +verilator+seed+15
window_registers $plain --test window_registers
window_opcodes $plain --test window_opcodes
window_guard $plain --test window_guard
window_program $plain --test window_program
window_load $plain --test window_load --flash $images/flash_good.bin
window_reset $plain --test window_reset
window_reset_address $plain --test window_reset_address
window_race $plain --test window_race
window_busy_timeout $plain --test window_busy_timeout --flash $images/flash_good.bin
random_window_registers $random --test window_registers +verilator+seed+31
random_window_load $random --test window_load --flash $images/flash_good.bin +verilator+seed+32
random_window_race $random --test window_race +verilator+seed+33
counter_values $plain --test counter_values
counter_clocks $plain --test counter_clocks
counter_resets $plain --test counter_resets
random_counter_values $random --test counter_values +verilator+seed+21
random_counter_clocks $random --test counter_clocks +verilator+seed+22
random_counter_resets $random --test counter_resets +verilator+seed+23
LIST

while read -r name command; do
    echo "--one $logs/$name.log $command"
done < "$logs/list" | xargs -P "$jobs" -L 1 sh "$0"

failed=0
total=0
while read -r name command; do
    total=$((total + 1))
    rc=$(cat "$logs/$name.log.rc" 2>/dev/null || echo missing)
    if [ "$rc" = 0 ] && grep -q ': PASS at ' "$logs/$name.log"; then
        echo "PASS $name: $(grep ': PASS at ' "$logs/$name.log")"
    else
        echo "FAIL $name (exit $rc):"
        sed 's/^/    /' "$logs/$name.log" | head -8
        failed=$((failed + 1))
    fi
done < "$logs/list"

echo "ctl-test: $((total - failed)) of $total passed"
[ "$failed" = 0 ]
