#!/bin/sh
# the reset check on small designs: the one that follows the rule must pass, every fault must fail
set -u
work=$FLOW_DIR/reset_check
rm -rf "$work"
mkdir -p "$work"
failed=0

cat > "$work/roots.txt" <<'EOF'
card   constant  0,1                  -  any     tie-off
card   pin       board_rst_n          1  any     board reset
card   pll-lock  pll                  1  any     PLL lock
clock  register  port.monitor.present 1  rx_clk  receive clock present flag
EOF
check="python3 flow/check_resets.py --top reset_proof --card-only eng_clk,tx_clk"

synthesize() {
  yosys -q -l "$work/fault$1.log" -p "read_slang $FLOW_CELLS flow/reset_proof.sv --top reset_proof -G FAULT=$1; \
    synth_ecp5 -top reset_proof; write_json $work/fault$1.json" > /dev/null 2>&1 || \
    { echo "FAIL fault $1: synthesis failed"; failed=1; }
}

# pattern: a line that the report of a broken input must hold
reject() {
  name=$1
  pattern=$2
  shift 2
  if "$@" > "$work/$name.log" 2>&1; then
    echo "FAIL $name: the check passed a broken input"
    failed=1
  elif grep -q -E "$pattern" "$work/$name.log"; then
    echo "ok   $name: $(grep -m1 -E "$pattern" "$work/$name.log")"
  else
    echo "FAIL $name: no line matches $pattern"
    cat "$work/$name.log"
    failed=1
  fi
}

for fault in 0 1 2 3 4 5 6 7 8; do synthesize $fault; done

if $check "$work/fault0.json" --roots "$work/roots.txt" > "$work/clean.txt" 2>&1; then
  echo "ok   clean: $(tail -n 1 "$work/clean.txt")"
else
  echo "FAIL clean: the check rejected a design that follows the rule"
  cat "$work/clean.txt"
  failed=1
fi

reject request '^FAIL eng_card_rst: 4 registers \(eng_clk 4\); not an allowed root: register .*\(ctl_clk, ' \
  $check "$work/fault1.json" --roots "$work/roots.txt"
reject through_d '^FAIL eng_card_rst: 4 registers \(eng_clk 4\); not an allowed root: register eng_request \(ctl_clk, ' \
  $check "$work/fault2.json" --roots "$work/roots.txt"
reject engine_clock_loss '^FAIL fault_present.lost_rst: .*only card_rst may reach these clocks: clock-loss root ' \
  $check "$work/fault3.json" --roots "$work/roots.txt"
reject ddr_reset '^FAIL eng_request: 1 registers \(ctl_clk IDDRX1F 1\)' \
  $check "$work/fault4.json" --roots "$work/roots.txt"
reject ram_reset '^FAIL eng_request: 1 registers \(ctl_clk DP16KD 1\)' \
  $check "$work/fault5.json" --roots "$work/roots.txt"
reject io_register '^FAIL eng_request: 1 registers \(ctl_clk I/O 1\)' \
  $check "$work/fault7.json" --roots "$work/roots.txt"
reject other_clock_loss '^FAIL .*: 1 registers \(ctl_clk IDDRX1F 1\); a clock-loss root reaches another clock: clock-loss root port_present \(rx_clk\)' \
  $check "$work/fault8.json" --roots "$work/roots.txt"
reject port_disable '^FAIL port.rx_rst: .*register port_enable \(ctl_clk, ' \
  $check "$work/fault6.json" --roots "$work/roots.txt"

# inputs that the check cannot judge
python3 - "$work/fault0.json" "$work/unknown.json" <<'PY'
import json, sys
netlist = json.load(open(sys.argv[1]))
cells = netlist["modules"]["reset_proof"]["cells"]
name = next(name for name, cell in cells.items() if cell["type"] == "LUT4")
cells[name]["type"] = "LUT4X"
json.dump(netlist, open(sys.argv[2], "w"))
PY
reject unknown_cell '^FAIL cell type LUT4X \(1 cells\) is not known' $check "$work/unknown.json" --roots "$work/roots.txt"
python3 - "$work/fault0.json" "$work/ram_sync.json" <<'PY'
import json, sys
netlist = json.load(open(sys.argv[1]))
cells = netlist["modules"]["reset_proof"]["cells"]
ram = next(cell for cell in cells.values() if cell["type"] == "DP16KD")
ram["connections"]["RSTB"] = ram["connections"]["CEA"] = ["x"]
json.dump(netlist, open(sys.argv[2], "w"))
PY
python3 - "$work/fault0.json" "$work/two_drivers.json" <<'PY'
import json, sys
netlist = json.load(open(sys.argv[1]))
cells = netlist["modules"]["reset_proof"]["cells"]
name = next(name for name, cell in cells.items() if cell["type"] == "LUT4")
cells["copy"] = json.loads(json.dumps(cells[name]))
json.dump(netlist, open(sys.argv[2], "w"))
PY
reject two_drivers '^FAIL .* has two drivers, ' $check "$work/two_drivers.json" --roots "$work/roots.txt"
sed 's/"SRMODE": "ASYNC"/"SRMODE": "ASYNC_LSR"/' "$work/fault0.json" > "$work/mode.json"
reject reset_mode '^FAIL cell .* \(TRELLIS_FF\) has reset mode ASYNC_LSR' $check "$work/mode.json" --roots "$work/roots.txt"
reject undefined_reset '^FAIL constant x: ' $check "$work/ram_sync.json" --roots "$work/roots.txt"
sed 's/port.monitor.present 1/port.monitor.present 2/' "$work/roots.txt" > "$work/count.txt"
reject root_count '^FAIL root register port.monitor.present matches 1 bits, the list says 2' \
  $check "$work/fault0.json" --roots "$work/count.txt"
sed 's/ rx_clk / phy9_rxc /' "$work/roots.txt" > "$work/domain.txt"
reject root_domain '^FAIL clock-loss domain phy9_rxc is not a clock' $check "$work/fault0.json" --roots "$work/domain.txt"
grep -v present "$work/roots.txt" > "$work/no_present.txt"
reject no_present '^FAIL port.rx_rst: .*not an allowed root: register ' $check "$work/fault0.json" --roots "$work/no_present.txt"
reject no_clock '^FAIL --card-only clock rx_clock clocks no register' $check "$work/fault0.json" --roots "$work/roots.txt" \
  --card-only eng_clk,rx_clock
reject no_netlist '^check_resets: cannot read' $check "$work/missing.json" --roots "$work/roots.txt"
printf 'card pin\n' > "$work/unparsed.txt"
reject unparsed '^check_resets: .*cannot parse' $check "$work/fault0.json" --roots "$work/unparsed.txt"

exit $failed
