#!/bin/sh
set -u
work=$FLOW_DIR/check_test
proof=$FLOW_DIR/io_proof
proof_image=$FLOW_DIR/io_proof-flat/synth.json
rm -rf "$work"
mkdir -p "$work"
failed=0

reject() {
  name=$1
  shift
  if "$@" > "$work/$name.log" 2>&1; then
    echo "FAIL $name: the check passed a broken input"
    failed=1
  else
    echo "ok   $name: $(grep -m1 -E '^(FAIL|timing_report|check_pins|check_pll|check_skew|check_crossings|check_flash|release_pnr|pin_paths)' "$work/$name.log")"
  fi
}

accept() {
  name=$1
  shift
  if "$@" > "$work/$name.log" 2>&1; then
    echo "ok   $name: clean input passes"
  else
    echo "FAIL $name: the check rejected a clean input"
    cat "$work/$name.log"
    failed=1
  fi
}

lpf=constraints/montero.lpf
pins="python3 flow/check_pins.py --netlist $FLOW_DIR/ports.json --bank-vccio 0=3.3,1=3.3,8=3.3,2=2.5,3=2.5,6=2.5,7=2.5"
dqs='phy(\d)_(rxd\[\d\]|rx_ctl|txc|txd\[\d\]|tx_ctl)=phy\1_rxc'

# pin checker
accept pins_clean $pins $lpf --dqs-group "$dqs" --doc doc/pins.rst
sed 's/SITE "G3"/SITE "F3"/' $lpf > "$work/pin_twice.lpf"
reject pin_twice $pins "$work/pin_twice.lpf"
grep -v 'IOBUF PORT "phy2_txd\[1\]"' $lpf > "$work/no_io_type.lpf"
reject no_io_type $pins "$work/no_io_type.lpf"
grep -v 'LOCATE COMP "led_act\[3\]"' $lpf > "$work/no_locate.lpf"
reject no_locate $pins "$work/no_locate.lpf"
sed 's/SITE "C14"/SITE "Z99"/' $lpf > "$work/no_such_pin.lpf"
reject no_such_pin $pins "$work/no_such_pin.lpf"
sed 's/IOBUF PORT "phy1_rst_n" IO_TYPE=LVCMOS25/IOBUF PORT "phy1_rst_n" IO_TYPE=LVCMOS33/' $lpf > "$work/mixed_bank.lpf"
reject mixed_bank $pins "$work/mixed_bank.lpf"
sed 's/IO_TYPE=LVCMOS25/IO_TYPE=LVCMOS33/' $lpf > "$work/wrong_voltage.lpf"
reject wrong_voltage $pins "$work/wrong_voltage.lpf"
sed 's/IOBUF PORT "phy0_txc" IO_TYPE=LVCMOS25/IOBUF PORT "phy0_txc" IO_TYPE=LVCMOS25 DRIVE=8/' $lpf > "$work/drive_2v5.lpf"
reject drive_2v5 $pins "$work/drive_2v5.lpf"
{ cat $lpf; echo 'LOCATE COMP phy0_rxc SITE F2;'; } > "$work/unparsed.lpf"
reject unparsed $pins "$work/unparsed.lpf"
{ cat $lpf; echo 'LOCATE COMP "phy4_rxc" SITE "A3";'; } > "$work/stale_port.lpf"
reject stale_port $pins "$work/stale_port.lpf"
sed -e 's/SITE "L19"/SITE "TMP"/' -e 's/SITE "L17"/SITE "L19"/' -e 's/SITE "TMP"/SITE "L17"/' $lpf > "$work/clock_pin.lpf"
reject clock_pin $pins "$work/clock_pin.lpf"
sed -e 's/"phy0_txd\[3\]" SITE "A2"/"phy0_txd[3]" SITE "TMP"/' -e 's/"phy0_rst_n" SITE "F4"/"phy0_rst_n" SITE "A2"/' \
    -e 's/SITE "TMP"/SITE "F4"/' $lpf > "$work/dqs_group.lpf"
reject dqs_group $pins "$work/dqs_group.lpf" --dqs-group "$dqs"
sed 's/     - J20/     - J19/' doc/pins.rst > "$work/pins.rst"
reject doc_table $pins $lpf --doc "$work/pins.rst"

# PLL checker
accept pll_clean python3 flow/check_pll.py rtl/clock_gen.sv --lpf $lpf
sed 's/\.CLKOS2_DIV    (10)/.CLKOS2_DIV    (12)/' rtl/clock_gen.sv > "$work/pll_frequency.sv"
reject pll_frequency python3 flow/check_pll.py "$work/pll_frequency.sv" --lpf $lpf
sed 's/\.CLKOS_CPHASE  (4)/.CLKOS_CPHASE  (3)/' rtl/clock_gen.sv > "$work/pll_phase.sv"
reject pll_phase python3 flow/check_pll.py "$work/pll_phase.sv" --lpf $lpf
sed -e 's/\.CLKFB_DIV     (5)/.CLKFB_DIV     (10)/' -e 's/\.CLKOP_DIV     (4)/.CLKOP_DIV     (2)/' \
    -e 's/\.CLKOS_DIV     (4)/.CLKOS_DIV     (2)/' -e 's/\.CLKOS2_DIV    (10)/.CLKOS2_DIV    (5)/' \
    -e 's/\.CLKOP_CPHASE  (3)/.CLKOP_CPHASE  (1)/' -e 's/\.CLKOS_CPHASE  (4)/.CLKOS_CPHASE  (2)/' \
    -e 's/\.CLKOS2_CPHASE (9)/.CLKOS2_CPHASE (4)/' rtl/clock_gen.sv > "$work/pll_vco.sv"
reject pll_vco python3 flow/check_pll.py "$work/pll_vco.sv" --lpf $lpf

# timing report
timing="python3 flow/timing_report.py --lpf $lpf --no-paths osc_clk,tx_clk_90"
accept timing_clean $timing "$proof/report.json" --log "$proof/pnr.log" --require-met
python3 -c "import json,sys; r=json.load(open(sys.argv[1])); del r['fmax']['tx_clk']; json.dump(r, open(sys.argv[2],'w'))" \
  "$proof/report.json" "$work/no_clock.json"
reject timing_missing_clock $timing "$work/no_clock.json" --log "$proof/pnr.log"
head -c 2000 "$proof/report.json" > "$work/truncated.json"
reject timing_truncated $timing "$work/truncated.json" --log "$proof/pnr.log"
python3 -c "import json,sys; r=json.load(open(sys.argv[1])); r['fmax']['eng_clk']['achieved']=80.0; json.dump(r, open(sys.argv[2],'w'))" \
  "$proof/report.json" "$work/slow_clock.json"
reject timing_missed $timing "$work/slow_clock.json" --log "$proof/pnr.log" --require-met
{ cat "$proof/pnr.log"; echo "Error: Hold/min time violation for clock 'eng_clk':"; echo "Info: 1 Hold/min time violations (showing 10 worst paths):"; } > "$work/hold.log"
reject timing_hold $timing "$proof/report.json" --log "$work/hold.log" --require-met
grep -v "Routing complete" "$proof/pnr.log" > "$work/unrouted.log"
reject timing_unrouted $timing "$proof/report.json" --log "$work/unrouted.log"
grep -v "Program finished normally" "$proof/pnr.log" > "$work/unfinished.log"
reject timing_unfinished $timing "$proof/report.json" --log "$work/unfinished.log"
{ cat "$proof/pnr.log"; echo "ERROR: Max frequency for clock 'eng_clk': 80.00 MHz (FAIL at 90.00 MHz)"; } > "$work/tally.log"
reject timing_tally $timing "$proof/report.json" --log "$work/tally.log"

# a hold violation in the form nextpnr prints it, before the final figures
python3 - "$proof/pnr.log" "$work/hold_path.log" <<'PY'
import sys
lines = open(sys.argv[1]).read().splitlines()
last = max(index for index, line in enumerate(lines) if line.startswith("Info: Critical path report"))
end = next(index for index in range(last + 1, len(lines)) if not lines[index].startswith("Info:"))
block = ["", "Info: 1 Hold/min time violations (showing 10 worst paths):", "",
         "ERROR: Hold/min time violation for clock 'eng_clk':",
         "Info:       type curr  total name",
         "Info:   clk-to-q  0.40  0.40 Source count_q.Q",
         "Info:    routing  0.10  0.50 Net count_d (1,1) -> (1,1)",
         "Info:       hold -0.60 -0.10 Source count_q.DI",
         "Info: 0.50 ns logic, 0.10 ns routing"]
finish = next(index for index, line in enumerate(lines) if line.startswith("Info: Program finished normally."))
lines = lines[:end] + block + lines[end:finish] + ["0 warnings, 1 error"] + lines[finish:]
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PY
reject timing_hold_path $timing "$proof/report.json" --log "$work/hold_path.log" --require-met
grep -q "eng_clk .* 1 .*worst hold path -0.10 ns" "$work/timing_hold_path.log" || \
  { echo "FAIL timing_hold_path: the hold violation is not reported on eng_clk"; failed=1; }

# release rule over four seeds
seeds="$work/seeds"
release="python3 flow/release_pnr.py --seeds 1,2,3,4 --committed 1 --lpf $lpf --no-paths osc_clk,tx_clk_90"
for seed in 1 2 3 4; do
  mkdir -p "$seeds/seed$seed"
  cp "$proof/report.json" "$proof/pnr.log" "$seeds/seed$seed/"
done
accept release_clean $release "$seeds"
cp "$work/slow_clock.json" "$seeds/seed1/report.json"
reject release_committed_slow $release "$seeds"
cp "$proof/report.json" "$seeds/seed1/report.json"
for seed in 2 3 4; do cp "$work/slow_clock.json" "$seeds/seed$seed/report.json"; done
reject release_others_slow $release "$seeds"
cp "$proof/report.json" "$seeds/seed3/report.json"
accept release_one_other $release "$seeds"
cp "$work/hold_path.log" "$seeds/seed3/pnr.log"
reject release_other_hold $release "$seeds"
cp "$proof/pnr.log" "$seeds/seed3/pnr.log"
rm "$seeds/seed4/report.json"
reject release_missing_seed $release "$seeds"
cp "$proof/report.json" "$seeds/seed4/report.json"
cp "$work/unfinished.log" "$seeds/seed2/pnr.log"
reject release_unparsed_seed $release "$seeds"

# the release target holds every seed's pin paths to their bounds
cp "$proof/pnr.log" "$seeds/seed2/pnr.log"
keep=""
for seed in 1 2 3 4; do
  cp "$proof/report.json" "$proof/routed.json" "$seeds/seed$seed/"
  keep="$keep -o $seeds/seed$seed/report.json"
done
# the proof design's own crossings: its Gray count, and levels of every clock that its LEDs show raw
{
  printf 'Clock crossings\n---------------\n\n.. list-table::\n   :header-rows: 1\n\n'
  printf '   * - From\n     - To\n     - Signals\n     - Method\n     - Gray-coded source registers\n'
  printf '   * - ``eng_clk``\n     - ``tx_clk``\n     - count\n     - Gray code\n     - ``count_sync.src_gray``\n'
  printf '\n.. list-table:: Held-value bounds\n   :header-rows: 1\n\n'
  printf '   * - Crossing\n     - Source\n     - Destination\n     - Bound\n'
  printf '   * - LED levels\n     - ``io_proof``\n     - ``io_proof``\n     - 1 destination\n'
} > "$work/proof_clocks.rst"
release_make="make --no-print-directory release-pnr FLOW_DIR=$seeds FLOW_NO_PATHS=osc_clk,tx_clk_90 \
  RELEASE_CROSSINGS_DOC=$work/proof_clocks.rst $keep"
accept release_pins_clean $release_make
python3 - doc/timing.rst "$work/timing_led.rst" <<'PY'
import sys
text = open(sys.argv[1]).read()
row = "   * - ``led_link*``, ``led_act*``\n     - register to pin\n     - ``tx_clk``\n     - 0\n     - one period\n"
assert text.count(row) == 1
open(sys.argv[2], "w").write(text.replace(row, row[: -len("one period\n")] + "2\n"))
PY
reject release_pins_tight $release_make FLOW_PIN_BOUNDS="$work/timing_led.rst"
grep -q '^FAIL led_' "$work/release_pins_tight.log" || { echo "FAIL release_pins_tight: no LED path reported over 2 ns"; failed=1; }

# routed skew of the Gray-coded count in the proof design
table() {
  printf 'Clock crossings\n---------------\n\n.. list-table::\n   :header-rows: 1\n\n'
  printf '   * - From\n     - To\n     - Signals\n     - Method\n     - Gray-coded source registers\n'
  printf '   * - ``eng_clk``\n     - ``tx_clk``\n     - count\n     - Gray code\n     -%s\n' "$1"
}
table ' ``count_sync.src_gray``' > "$work/clocks.rst"
skew="python3 flow/check_skew.py --routed $proof/routed.json --lpf $lpf"
accept skew_clean $skew "$proof/report.json" --doc "$work/clocks.rst"
table ' ``count_sync.src_gray``, ``other_sync.src_gray``' > "$work/clocks_missing.rst"
reject skew_missing_bus $skew "$proof/report.json" --doc "$work/clocks_missing.rst"
table '' > "$work/clocks_empty.rst"
reject skew_gray_without_bus $skew "$proof/report.json" --doc "$work/clocks_empty.rst"
python3 -c "import json,sys; r=json.load(open(sys.argv[1])); del r['detailed_net_timings']; json.dump(r, open(sys.argv[2],'w'))" \
  "$proof/report.json" "$work/no_net_timings.json"
reject skew_no_section $skew "$work/no_net_timings.json" --doc "$work/clocks.rst"
python3 - "$proof/report.json" "$work/skewed.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
net = next(net for net in report["detailed_net_timings"]
           if any("count_sync.gray_sync_bits.meta" in endpoint["cell"] for endpoint in net["endpoints"]))
for endpoint in net["endpoints"]:
    endpoint["delay"] = [value + 20.0 for value in endpoint["delay"]] if isinstance(endpoint["delay"], list) \
        else endpoint["delay"] + 20.0
json.dump(report, open(sys.argv[2], "w"))
PY
reject skew_over $skew "$work/skewed.json" --doc "$work/clocks.rst"

# routed pin paths of the proof design against the bound table
paths="python3 flow/pin_paths.py --routed $proof/routed.json --lpf $lpf"
accept pins_paths_clean $paths "$proof/report.json" --doc doc/timing.rst
python3 - doc/timing.rst "$work/timing_tight.rst" <<'PY'
import sys
text = open(sys.argv[1]).read()
row = "   * - ``flash_cs_n``, ``flash_mosi``, ``flash_wp_n``, ``flash_hold_n``\n     - register to pin\n     - ``ctl_clk``\n     - 1\n     - 10\n"
assert text.count(row) == 1
open(sys.argv[2], "w").write(text.replace(row, row[: -len("10\n")] + "3\n"))
PY
reject pins_paths_tight $paths "$proof/report.json" --doc "$work/timing_tight.rst"
grep -q '^FAIL flash_cs_n: register to pin on ctl_clk .* MISSED by' "$work/pins_paths_tight.log" || \
  { echo "FAIL pins_paths_tight: the miss is not reported on flash_cs_n"; failed=1; }
sed 's/^   \* - ``led_link\*``, ``led_act\*``$/   * - ``led_link*``/' doc/timing.rst > "$work/timing_unbounded.rst"
reject pins_paths_unbounded $paths "$proof/report.json" --doc "$work/timing_unbounded.rst"
sed 's/^   \* - ``bc_sck``, ``bc_cs_n``, /   * - ``board_rst_n``, ``bc_sck``, ``bc_cs_n``, /' doc/timing.rst > "$work/timing_ioreg.rst"
reject pins_paths_no_ioreg $paths "$proof/report.json" --doc "$work/timing_ioreg.rst"
grep -q '^FAIL board_rst_n: routed from its pad into the fabric' "$work/pins_paths_no_ioreg.log" || \
  { echo "FAIL pins_paths_no_ioreg: the board reset is not reported as routed into the fabric"; failed=1; }
python3 - doc/timing.rst "$work/timing_fabric_miso.rst" <<'PY'
import sys
text = open(sys.argv[1]).read()
listed = "``phy*_int_n``,\n       ``flash_miso``\n     - I/O register\n"
row = "   * - ``flash_miso``\n     - pin to register\n     - ``ctl_clk``\n     - 0\n     - 6\n"
anchor = "   * - ``board_rst_n``\n"
assert text.count(listed) == 1 and text.count(anchor) == 1
text = text.replace(listed, "``phy*_int_n``\n     - I/O register\n").replace(anchor, row + anchor)
open(sys.argv[2], "w").write(text)
PY
reject pins_paths_fabric_miso $paths "$proof/report.json" --doc "$work/timing_fabric_miso.rst"
grep -q '^FAIL flash_miso: the report has no pin to register path for it' "$work/pins_paths_fabric_miso.log" || \
  { echo "FAIL pins_paths_fabric_miso: the missing MISO route is not reported"; failed=1; }
sed 's/"FF.INREGMODE": "FF"/"FF.INREGMODE": "NONE"/' "$proof/routed.json" > "$work/no_ioreg_routed.json"
reject pins_paths_unpacked python3 flow/pin_paths.py --routed "$work/no_ioreg_routed.json" --lpf $lpf \
  "$proof/report.json" --doc doc/timing.rst
grep -q '^FAIL flash_miso: IOLOGIC .* holds no input register' "$work/pins_paths_unpacked.log" || \
  { echo "FAIL pins_paths_unpacked: the MISO register is not reported outside its IOLOGIC"; failed=1; }
reject pins_paths_no_section $paths "$work/no_net_timings.json" --doc doc/timing.rst
sed 's/^\.\. list-table:: Pin path bounds$/.. list-table:: Pin paths/' doc/timing.rst > "$work/timing_no_table.rst"
reject pins_paths_no_table $paths "$proof/report.json" --doc "$work/timing_no_table.rst"

# crossings of a hand-made routed netlist: a Gray bit, a hold_sync of two bits, one through a LUT, and
# its request into a synchronizer
crossings=$work/crossings
mkdir -p "$crossings"
python3 - "$crossings" <<'PY'
import json, sys
folder = sys.argv[1]
cells = {}

def cell(name, kind, src, connections, parameters=None):
    directions = {port: "output" if port in ("Q", "F") else "input" for port in connections}
    cells[name] = {"type": kind, "parameters": parameters or {}, "attributes": {"src": src},
                   "port_directions": directions, "connections": connections}

def flop(name, src, clock, output, **inputs):
    cell(name, "TRELLIS_FF", src + "|/usr/share/yosys/ecp5/cells_map.v:1.1", dict(CLK=[clock], Q=[output], **inputs))

flop("gray.src_gray_TRELLIS_FF_Q", "rtl/port/gray_sync.sv:24.3", 1, 20)
flop("gray.gray_sync_bits.meta_TRELLIS_FF_Q", "rtl/port/sync_bit.sv:33.3", 2, 21, DI=[20])
flop("hold.src_held_TRELLIS_FF_Q", "rtl/port/hold_sync.sv:34.3", 1, 30)
flop("hold.src_held_TRELLIS_FF_Q_1", "rtl/port/hold_sync.sv:34.3", 1, 31)
flop("hold.dst_data_TRELLIS_FF_Q", "rtl/port/hold_sync.sv:61.3", 2, 32, M=[30])
flop("hold.dst_data_TRELLIS_FF_Q_1", "rtl/port/hold_sync.sv:61.3", 2, 34, DI=[33])
flop("hold.dst_valid_TRELLIS_FF_Q", "rtl/port/hold_sync.sv:61.3", 2, 35)
flop("hold.request_TRELLIS_FF_Q", "rtl/port/hold_sync.sv:34.3", 1, 36)
flop("hold.request_sync.meta_TRELLIS_FF_Q", "rtl/port/sync_bit.sv:33.3", 2, 37, DI=[36])
cell("hold.dst_valid_LUT4_Z", "TRELLIS_COMB", "rtl/port/hold_sync.sv:61.3", {"A": [31], "B": [35], "F": [33]})
names = {"$glbnet$clk_a": 1, "$glbnet$clk_b": 2, "gray.src_gray[0]": 20, "gray.meta": 21, "hold.src_held[0]": 30,
         "hold.src_held[1]": 31, "hold.dst_data[0]": 32, "hold.dst_valid_LUT4_Z": 33, "hold.dst_data[1]": 34,
         "hold.dst_valid": 35, "hold.request": 36, "hold.request_sync.meta": 37}
netnames = {name: {"bits": [bit]} for name, bit in names.items()}
routed = {"modules": {"top": {"attributes": {"top": "1"}, "netnames": netnames, "cells": cells}}}
json.dump(routed, open(f"{folder}/routed.json", "w"))
flop("mac.flag_TRELLIS_FF_Q", "rtl/port/tx_mac.sv:40.3", 1, 40)
flop("mac.copy_TRELLIS_FF_Q", "rtl/port/tx_mac.sv:50.3", 2, 41, DI=[40])
netnames.update({"mac.flag": {"bits": [40]}, "mac.copy": {"bits": [41]}})
json.dump(routed, open(f"{folder}/unlisted.json", "w"))

def net(name, driver, launch, *endpoints):
    return {"net": name, "driver": driver, "port": "Q", "event": f"posedge $glbnet${launch}",
            "endpoints": [{"cell": sink, "port": port, "event": f"posedge $glbnet${capture}", "delay": delay}
                          for sink, port, capture, delay in endpoints]}

report = {"fmax": {}, "critical_paths": [], "detailed_net_timings": [
    net("gray.src_gray[0]", "gray.src_gray_TRELLIS_FF_Q", "clk_a",
        ("gray.gray_sync_bits.meta_TRELLIS_FF_Q", "DI", "clk_b", [0.9, 1.0])),
    net("hold.src_held[0]", "hold.src_held_TRELLIS_FF_Q", "clk_a", ("hold.dst_data_TRELLIS_FF_Q", "M", "clk_b", [1.1, 1.2])),
    net("hold.dst_valid_LUT4_Z", "hold.dst_valid_LUT4_Z", "clk_a",
        ("hold.dst_data_TRELLIS_FF_Q_1", "DI", "clk_b", [2.0, 2.5]), ("hold.dst_data_TRELLIS_FF_Q_1", "DI", "clk_b", [1.5, 1.9])),
    net("hold.request", "hold.request_TRELLIS_FF_Q", "clk_a", ("hold.request_sync.meta_TRELLIS_FF_Q", "DI", "clk_b", [0.8, 0.9]))]}
json.dump(report, open(f"{folder}/report.json", "w"))

setup = [{"type": "SetupHold", "pin": pin, "setup": [0, 0, value], "hold": [0, 0, 0]}
         for pin, value in (("DI0", 0), ("M0", 0), ("CE", 0), ("LSR", 287))]
speed = {"SLOGICB": setup + [{"type": "IOPath", "from_pin": "CLK", "to_pin": "Q0", "rising": [329, 362, 395],
                              "falling": [329, 362, 395]}],
         "SDPRAME": [{"type": "IOPath", "from_pin": "WCK", "to_pin": "F0", "rising": [706, 710, 714],
                      "falling": [706, 710, 714]}]}
json.dump(speed, open(f"{folder}/cells.json", "w"))
open(f"{folder}/clocks.lpf", "w").write('FREQUENCY NET "clk_a" 125 MHZ;\nFREQUENCY NET "clk_b" 90 MHZ;\n')
PY
bounds() {
  table ' ``gray.src_gray``'
  printf '\n.. list-table:: Held-value bounds\n   :header-rows: 1\n\n'
  printf '   * - Crossing\n     - Source\n     - Destination\n     - Bound\n'
  printf '   * - request and acknowledge\n     - ``hold_sync``\n     - ``hold_sync``\n     - %s\n' "$1"
}
bounds '2 destination' > "$crossings/clocks.rst"
check="python3 flow/check_crossings.py --lpf $crossings/clocks.lpf --speed-db $crossings/cells.json"
accept crossings_clean $check "$crossings/report.json" --routed "$crossings/routed.json" --doc "$crossings/clocks.rst"
grep -q '^request and acknowledge *hold  *clk_a->clk_b  *2  *2.500  *22.222$' "$work/crossings_clean.log" || \
  { echo "FAIL crossings_clean: the hold_sync bus is not reported with 2 bits, 2.500 ns against 22.222 ns"; failed=1; }
reject crossings_tight $check "$crossings/report.json" --routed "$crossings/routed.json" --doc "$crossings/clocks.rst" \
  --replace 'request and acknowledge=2 ns'
grep -q '^FAIL hold: 2.500 ns from hold.src_held_TRELLIS_FF_Q_1 to hold.dst_data_TRELLIS_FF_Q_1.DI against 2.000 ns' \
  "$work/crossings_tight.log" || { echo "FAIL crossings_tight: the miss is not reported on the LUT path"; failed=1; }
reject crossings_unlisted $check "$crossings/report.json" --routed "$crossings/unlisted.json" --doc "$crossings/clocks.rst"
grep -q '^FAIL mac.flag_TRELLIS_FF_Q (tx_mac.sv, clk_a) -> mac.copy_TRELLIS_FF_Q.DI (tx_mac.sv, clk_b): a crossing of no listed class' \
  "$work/crossings_unlisted.log" || { echo "FAIL crossings_unlisted: the unlisted path is not named"; failed=1; }
sed 's|rtl/port/hold_sync.sv|rtl/port/other_sync.sv|g' "$crossings/routed.json" > "$crossings/no_hold.json"
reject crossings_missing_bus $check "$crossings/report.json" --routed "$crossings/no_hold.json" --doc "$crossings/clocks.rst"
grep -q '^FAIL request and acknowledge: listed, but no such crossing in the routed design' "$work/crossings_missing_bus.log" || \
  { echo "FAIL crossings_missing_bus: the missing bus is not named"; failed=1; }
python3 -c "import json,sys; r=json.load(open(sys.argv[1])); r['detailed_net_timings'].pop(1); json.dump(r, open(sys.argv[2],'w'))" \
  "$crossings/report.json" "$crossings/no_arrival.json"
reject crossings_no_arrival $check "$crossings/no_arrival.json" --routed "$crossings/routed.json" --doc "$crossings/clocks.rst"
python3 -c "import json,sys; r=json.load(open(sys.argv[1])); del r['detailed_net_timings']; json.dump(r, open(sys.argv[2],'w'))" \
  "$crossings/report.json" "$crossings/no_section.json"
reject crossings_no_section $check "$crossings/no_section.json" --routed "$crossings/routed.json" --doc "$crossings/clocks.rst"
sed -e 's|"DI": \[36\]|"DI": [33]|' -e 's|"B": \[35\]|"B": [36]|' "$crossings/routed.json" > "$crossings/logic_sync.json"
reject crossings_logic_sync $check "$crossings/report.json" --routed "$crossings/logic_sync.json" --doc "$crossings/clocks.rst"
grep -q '^FAIL .* -> hold.request_sync.meta_TRELLIS_FF_Q.DI: a synchronizer takes 2 registers of other clocks through logic' \
  "$work/crossings_logic_sync.log" || { echo "FAIL crossings_logic_sync: the merged synchronizer input is not named"; failed=1; }
sed 's|"DI": \[36\]|"DI": [33]|' "$crossings/routed.json" > "$crossings/gated_sync.json"
accept crossings_gated_sync $check "$crossings/report.json" --routed "$crossings/gated_sync.json" --doc "$crossings/clocks.rst"
table ' ``gray.src_gray``' > "$crossings/no_bounds.rst"
reject crossings_no_table $check "$crossings/report.json" --routed "$crossings/routed.json" --doc "$crossings/no_bounds.rst"

# flash image of the proof bitstream in every slot
ecppack --compress --input "$proof/montero.config" --bit "$work/proof.bit" && \
  ecpmulti --flashsize 128 --input "$work/proof.bit" --golden "$work/proof.bit" --goldenaddr 0x800000 \
    --input "$work/proof.bit" --address 0xC40000 --output "$work/flash.bin" > "$work/ecpmulti.log" 2>&1 || \
  { echo "FAIL flash: ecppack or ecpmulti failed"; failed=1; }
accept flash_clean python3 flow/check_flash.py "$work/flash.bin"
python3 - "$work/flash.bin" "$work" <<'PY'
import sys
image = bytearray(open(sys.argv[1], "rb").read().ljust(1 << 24, b"\xff"))
jump = image.rfind(bytes([0x7E, 0, 0, 0, 0x03, 0x80, 0, 0]))
variants = {"flash_jump.bin": (jump + 5, b"\x40"), "flash_golden.bin": (0x800000, b"\xff" * 0x400),
            "flash_unused.bin": (0x600000, b"\x00"), "flash_dictionary.bin": (0xC3FFFF, b"\x00")}
for name, (offset, data) in variants.items():
    broken = bytearray(image)
    broken[offset:offset + len(data)] = data
    open(f"{sys.argv[2]}/{name}", "wb").write(broken)
PY
reject flash_jump python3 flow/check_flash.py "$work/flash_jump.bin"
reject flash_golden python3 flow/check_flash.py "$work/flash_golden.bin"
reject flash_unused python3 flow/check_flash.py "$work/flash_unused.bin"
reject flash_dictionary python3 flow/check_flash.py "$work/flash_dictionary.bin"

# RGMII I/O cells
cells="python3 flow/check_io_cells.py --top io_proof"
accept io_cells_clean $cells "$proof_image"
sed 's/"DEL_MODE": "SCLK_CENTERED"/"DEL_MODE": "USER_DEFINED"/' "$proof_image" > "$work/delay_mode.json"
reject io_cells_delay $cells "$work/delay_mode.json"
python3 -c "
import json, sys
netlist = json.load(open(sys.argv[1]))
cells = netlist['modules']['io_proof']['cells']
capture = next(cell for cell in cells.values() if cell['type'] == 'IDDRX1F')
capture['connections']['SCLK'] = ['0']
json.dump(netlist, open(sys.argv[2], 'w'))
" "$proof_image" "$work/capture_clock.json"
reject io_cells_clock $cells "$work/capture_clock.json"

# primitive models against their tests
mkdir -p "$work/models"
cp sim/ecp5/*.v "$work/models/"
sed -i 's/      Q0 <= rise;/      Q0 <= fall;/' "$work/models/IDDRX1F.v"
sed -i 's/  assign Q = SCLK ? first : second_low;/  assign Q = SCLK ? second_low : first;/' "$work/models/ODDRX1F.v"
sed -i 's/        vco_period = reference_period \* CLKI_DIV \/ (CLKFB_DIV \* FEEDBACK_DIV);/        vco_period = reference_period * CLKI_DIV \/ (CLKFB_DIV * FEEDBACK_DIV + 1);/' \
  "$work/models/EHXPLLL.v"
sed -i 's/        if (address\[1\]) write_word\[17:9\] = data\[17:9\];/        write_word[17:9] = data[17:9];/' \
  "$work/models/DP16KD.v"
sed -i 's/  wire        signed_product = a_q\[18\] || b_q\[18\];/  wire        signed_product = 1'"'"'b0;/' "$work/models/MULT18X18D.v"
sed -i 's/  wire \[35:0\] a_wide = {{18{a_q\[18\] \&\& a_q\[17\]}}, a_q\[17:0\]};/  wire [35:0] a_wide = {18'"'"'h0, a_q[17:0]};/' \
  "$work/models/MULT18X18D.v"
cmp -s sim/ecp5/IDDRX1F.v "$work/models/IDDRX1F.v" && { echo "FAIL the IDDRX1F mutation did not apply"; failed=1; }
cmp -s sim/ecp5/EHXPLLL.v "$work/models/EHXPLLL.v" && { echo "FAIL the EHXPLLL mutation did not apply"; failed=1; }
cmp -s sim/ecp5/DP16KD.v "$work/models/DP16KD.v" && { echo "FAIL the DP16KD mutation did not apply"; failed=1; }
cmp -s sim/ecp5/MULT18X18D.v "$work/models/MULT18X18D.v" && { echo "FAIL the MULT18X18D mutation did not apply"; failed=1; }
for test in tb_ddr tb_clock_gen tb_ram tb_multiplier; do
  reject "model_$test" make --no-print-directory flow-icarus-$test FLOW_MODELS="$work/models" FLOW_SIM="$work/sim"
done
sed 's/    else        chain <= {chain\[STAGES-2:0\], request};/    else        chain <= {STAGES{request}};/' rtl/reset_sync.sv > "$work/reset_sync.sv"
cmp -s rtl/reset_sync.sv "$work/reset_sync.sv" && { echo "FAIL the reset_sync mutation did not apply"; failed=1; }
reject rtl_reset_sync sh -c "iverilog -g2012 -o '$work/misc.vvp' sim/unit/ecp5/tb_misc.sv '$work/reset_sync.sv' \
  sim/ecp5/DCCA.v sim/ecp5/USRMCLK.v && vvp -n '$work/misc.vvp' > '$work/misc.out'; cat '$work/misc.out'; \
  grep -qx 'PASS tb_misc' '$work/misc.out'"

exit $failed
