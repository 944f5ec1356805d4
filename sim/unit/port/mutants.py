#!/usr/bin/env python3
"""Build copies of the port with one planted fault each and require the unit testbench to catch every one."""
import re
import shutil
import subprocess
import sys
from pathlib import Path

MUTANTS = [
    ("credit_off_by_one", "rtl/port/lane_writer.sv",
     "credit_margin <= limit - header_end;",
     "credit_margin <= limit + 1'b1 - header_end;", []),
    ("binary_crossing", "rtl/port/gray_sync.sv",
     "assign gray_next = src_count ^ (src_count >> 1);",
     "assign gray_next = src_count;", ["-DSIM_RANDOM_SYNC"]),
    ("eof_from_head", "rtl/port/lane_feed.sv",
     "assign tok_eof   = head_end || next_marker;",
     "assign tok_eof   = head_end;", []),
    ("no_discard_mode", "rtl/port/lane_writer.sv",
     "else if (header_flags[FLAG_FIRST] && !one_ahead || (in_order && !discard))",
     "else if (header_flags[FLAG_FIRST] && !one_ahead || in_order)", []),
    ("stamp_lane_swap", "rtl/port/tx_mac.sv",
     "stamp_bytes[7]  = {report[0].generation, report[1].generation};",
     "stamp_bytes[7]  = {report[1].generation, report[0].generation};", []),
    ("stale_action", "rtl/port/lane_writer.sv",
     "  always_ff @(posedge clk or posedge clear) begin\n    if (clear)          action <= ACT_NONE;\n"
     "    else if (mac_rst)   action <= ACT_NONE;\n",
     "  always_ff @(posedge clk or posedge card_rst) begin\n    if (card_rst)       action <= ACT_NONE;\n", []),
    ("no_handover", "rtl/port/lane_feed.sv",
     "handover_commit <= held_commit;",
     "handover_commit <= 1'b0;", []),
    ("skip_length_shifted", "rtl/port/lane_writer.sv",
     "assign mark_data    = mark_first ? {2'b11, mark_length[15:9]} : mark_length[8:0];",
     "assign mark_data    = mark_first ? {2'b11, mark_length[14:8]} : mark_length[8:0];", []),
    ("pop_through_skip", "rtl/port/lane_feed.sv",
     "pop = !skip_seen;",
     "pop = 1'b1;", []),
    ("open_skip_on_line", "rtl/port/lane_writer.sv",
     "assign write_skip = skip_open && room && quiet_seen && !ending",
     "assign write_skip = skip_open && room && !ending", []),
    ("wait_for_idle", "rtl/port/rx_mac.sv",
     "assign frame_start = (state == WAIT_IDLE || state == IDLE) && rx_dv && (state == IDLE || line_idle);",
     "assign frame_start = (state == WAIT_IDLE || state == IDLE) && rx_dv && state == IDLE;", []),
    ("keep_cut_tail", "rtl/port/tx_fifo.sv",
     "assign dropping = cleared && writing;",
     "assign dropping = 1'b0;", []),
    ("whole_without_fcs", "rtl/port/rx_mac.sv",
     "&& (header_length == 16'd0 || tail[2]);",
     "&& (header_length == 16'd0 || data_seen);", []),
    ("activity_one_long", "rtl/port/port_core.sv",
     "led_act          <= activity_on && !activity_end;",
     "led_act          <= activity_on;", []),
    ("narrow_frame_count", "rtl/port/tx_fifo.sv",
     "localparam int FRAME_BITS = 10;",
     "localparam int FRAME_BITS = 8;", []),
    ("destination_five_bytes", "rtl/port/rx_mac.sv",
     "destination && byte_in != mac_expect[47:40];",
     "destination && byte_in != mac_expect[47:40] && count[2:0] != 3'd5;", []),
    ("credit_before_generation", "rtl/port/lane_buffer.sv",
     "credit_limit(eng_consumed_word, credit_enable && credit_open);",
     "credit_limit(eng_consumed_word, credit_enable);", []),
    ("frame_across_generations", "rtl/port/lane_writer.sv",
     "frame_whole && !isolated && !isolated_since;",
     "frame_whole && !isolated;", []),
    ("discard_needs_clear_queue", "rtl/port/lane_writer.sv",
     "      decision = ACT_DISCARD;",
     "      decision = queue_clear ? ACT_DISCARD : ACT_DROP;", []),
    ("slot_shut_in_reset", "rtl/port/tx_mac.sv",
     "report_slot  <= 1'b1;",
     "report_slot  <= 1'b0;", []),
    ("flush_pops_late", "rtl/port/lane_feed.sv",
     "      FLUSH_START, FLUSH_WAIT:\n        pop = have_record;",
     "      FLUSH_START, FLUSH_WAIT:\n        pop = 1'b0;", []),
    ("no_merge", "rtl/port/lane_feed.sv",
     "          if (merge_due && have_record)",
     "          if (1'b0 && merge_due && have_record)", []),
]


def main():
    root = Path(__file__).resolve().parents[3]
    if len(sys.argv) < 2:
        sys.exit("usage: mutants.py BUILD_FOLDER [MUTANT ...]")
    build = Path(sys.argv[1]).resolve()
    sources = re.search(r"PORT_RTL := \\\n((?:  \S+(?: \\)?\n)+)", (root / "mk" / "port.mk").read_text())
    if not sources:
        sys.exit("cannot find PORT_RTL in mk/port.mk")
    rtl = [line.strip().rstrip("\\").strip() for line in sources.group(1).splitlines()]
    cells = re.search(r"^PORT_CELLS := (.+)$", (root / "mk" / "port.mk").read_text(), re.M)
    if not cells:
        sys.exit("cannot find PORT_CELLS in mk/port.mk")
    cells = cells.group(1).split()
    only = sys.argv[2:]
    escaped = 0
    for name, path, old, new, defines in MUTANTS:
        if only and name not in only:
            continue
        work = build / name
        shutil.rmtree(work, ignore_errors=True)
        for file in rtl + cells + ["sim/unit/port/port_tb.sv", "sim/unit/port/port_tests.svh", "sim/unit/port/lint.vlt"]:
            (work / file).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(root / file, work / file)
        text = (work / path).read_text()
        if text.count(old) != 1:
            sys.exit(f"{name}: the line to change is not in {path} exactly once")
        (work / path).write_text(text.replace(old, new))
        command = ["verilator", "--binary", "--timing", "-j", "1", "-Wno-WIDTH", "-Wno-INITIALDLY",
                   "-Wno-ZERODLY", "--timescale", "1ns/1ps", "--top-module", "port_tb",
                   "-Isim/unit/port", "sim/unit/port/lint.vlt", "-MAKEFLAGS",
                   "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "-Mdir", "obj", *defines, *rtl,
                   *cells, "sim/unit/port/port_tb.sv"]
        built = subprocess.run(command, cwd=work, capture_output=True, text=True)
        if built.returncode != 0:
            sys.exit(f"{name}: does not build\n{built.stderr[-2000:]}")
        run = subprocess.run([str(work / "obj" / "Vport_tb"), "+seed=5"], cwd=work,
                             capture_output=True, text=True, timeout=900)
        failed = sorted(set(re.findall(r"^RESULT (\S+) FAIL", run.stdout, re.M)))
        finished = re.search(r"^DONE \d+ failures", run.stdout, re.M)
        if failed or not finished:
            print(f"{name}: caught by {', '.join(failed) if failed else 'a hang'}")
        else:
            print(f"{name}: NOT caught")
            escaped += 1
    if escaped:
        sys.exit(f"{escaped} planted faults escaped")


if __name__ == "__main__":
    main()
