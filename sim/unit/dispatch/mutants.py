#!/usr/bin/env python3
"""Plant one bug at a time in a copy of the dispatcher and check that the testbench catches it."""
import argparse
import pathlib
import shutil
import subprocess
import sys

# name, file, original text, planted text, message the testbench must print (None: equivalent, must
# survive), and optionally the number of seeds to try (3 unless given)
MUTANTS = [
    ("framer_ignores_hold", "output_framer.sv",
     "assign start   = state == IDLE && !hold && request[scan];",
     "assign start   = state == IDLE && request[scan];", "token waiting"),
    ("quiet_ignores_drain", "dispatcher.sv",
     "framer_idle[l / LANES] && txq_drained[l / LANES]", "framer_idle[l / LANES]", "output not yet started"),
    ("quiet_ignores_engines", "dispatcher.sv",
     "assign hold_request = event_waiting & ~lane_engaged;", "assign hold_request = event_waiting;",
     "output not yet started"),
    ("quiet_counts_output_entry_only", "dispatcher.sv",
     "if (entry_held[e][s] && entry_lane[e][s][l]) lane_engaged[l] <= 1'b1;",
     "if (output_held[e] && output_lane[e][l]) lane_engaged[l] <= 1'b1;", "output not yet started"),
    ("reset_status_swapped", "lane_reader.sv",
     "end_status <= STATUS_LANE_RESET[2:0];", "end_status <= STATUS_CLOCK_LOST[2:0];", "ended with status"),
    ("descriptor_gap_not_extended", "lane_reader.sv",
     "gap_back <= start_distance;", "gap_back <= '0;", "gap report"),
    ("number_not_advanced", "job_table.sv",
     "number: write_header.number + 1'b1", "number: write_header.number", "frame number"),
    # needs a lane whose request rises in the cycle of another lane's bind, ahead of it in the
    # rotation, which the random traffic gives in about one run of sixteen
    ("bind_after_bind", "job_table.sv",
     "assign bind_open = choice_valid && !bound_before;",
     "assign bind_open = choice_valid;", "busy engine", 16),
    ("old_idle_counts_every_job", "dispatcher.sv",
     "old_jobs_idle <= (input_busy & ~job_dict_off) == '0", "old_jobs_idle <= input_busy == '0",
     "old_jobs_idle low"),
    ("old_idle_ignores_grant", "dispatcher.sv",
     "== '0 && !(bind_target != '0 && bind_dict_on);", "== '0;", "old_jobs_idle high"),
    ("bind_fixed_priority", "job_table.sv",
     "else     bind_lane <= (bind_request & bind_after) != '0 ? first_lane(bind_request & bind_after)",
     "else     bind_lane <= 1'b0 ? first_lane(bind_request & bind_after)", "binds of other lanes"),
    ("framer_ignores_claim", "dispatcher.sv",
     "out_first[e] && output_held[e] && !claimed[e]", "out_first[e] && output_held[e]", "length field"),
    ("timeout_late", "lane_reader.sv",
     "SILENT_END = 5'd23", "SILENT_END = 5'd29", "timed out"),
    ("tag_byte_order", "lane_reader.sv",
     "{bind_tag[23:0], head_item[7:0]}", "{head_item[7:0], bind_tag[31:8]}", "unknown tag"),
    ("header_pair_swapped", "output_framer.sv",
     "4'd0:    frame_pair = {tag[23:16], tag[31:24]};", "4'd0:    frame_pair = {tag[31:24], tag[23:16]};",
     "unknown tag"),
    ("two_ignored", "output_framer.sv",
     "push_pair = {engine_last, engine_two, engine_data};", "push_pair = {engine_last, 1'b1, engine_data};",
     "length field"),
    ("dict_valid_ignored", "dispatcher.sv",
     "(bind_lane & bind_dict_off) == 0 && dict_valid;", "(bind_lane & bind_dict_off) == 0;", "job_dict_off"),
    ("cut_ignores_dictionary", "lane_reader.sv",
     "end else if (cut && dict_on) begin", "end else if (cut) begin", "ended with status 05"),
    ("cut_takes_option_only", "lane_reader.sv",
     "dict_on    <= !bind_dict_off && dict_valid;", "dict_on    <= !bind_dict_off;", "ended with status 05"),
    ("cut_status_timeout", "lane_reader.sv",
     "end_status <= STATUS_RELOAD[2:0];", "end_status <= STATUS_TIMEOUT[2:0];", "consumed"),
    ("deadline_early", "dispatcher.sv",
     "if (drain_left == 0) drain_cut <= 1'b1;", "if (drain_left == 1) drain_cut <= 1'b1;", "drain_cut"),
    ("deadline_zero_limits", "dispatcher.sv",
     "drain_limited <= drain_timeout != 0;", "drain_limited <= 1'b1;", "drain_cut"),
    ("reload_ends_cause", "dispatcher.sv",
     "stat_reload_ends  <= stat_reload_ends + 32'(aborts[4]);",
     "stat_reload_ends  <= stat_reload_ends + 32'(aborts[3]);", "stat_reload_ends"),
    ("input_not_gated", "dispatcher.sv",
     "assign input_load[e] = input_free[e] && source_valid[e] && source_item_valid[e];",
     "assign input_load[e] = input_free[e] && source_item_valid[e];", "no job open"),
    ("gap_lane_swapped", "output_framer.sv",
     "gap_end ? {gap_lane, !gap_lane} : '0;", "gap_end ? {!gap_lane, gap_lane} : '0;", "gap report"),
    ("event_taken_on_space", "lane_reader.sv",
     "tok_ready <= tok_event ? lane_quiet :", "tok_ready <= tok_event ? !spare_valid_next :", "token while job"),
    # equivalent: rst_ahead clears tok_ready from the edge before the reader's reset copy is set, and
    # the flop keeps that value through the copy's last cycle
    ("ready_in_reset", "lane_reader.sv",
     "      spare_valid <= 1'b0;\n      tok_ready   <= 1'b0;", "      spare_valid <= 1'b0;", None),
    ("ready_after_every_take", "lane_reader.sv",
     "tok_ready <= tok_kind == TOK_ENTRY && !tok_eof && !spare_valid_next;", "tok_ready <= !spare_valid_next;",
     "gap report"),
    ("ready_half_rate", "lane_reader.sv",
     "tok_ready <= tok_kind == TOK_ENTRY && !tok_eof && !spare_valid_next;", "tok_ready <= 1'b0;",
     "starved its engine"),
    ("skip_into_spare", "lane_reader.sv",
     "tok_kind == TOK_SKIP ? !stage_valid_next : !spare_valid_next", "!spare_valid_next", "gap report"),
    ("binds_of_one_lane", "dispatcher.sv",
     "if (bind_grant[p * LANES +: LANES] != 0) stat_binds[p]", "if (bind_grant[p * LANES]) stat_binds[p]",
     "stat_binds"),
    ("gap_reports_of_one_lane", "dispatcher.sv",
     "assign gap_start[p] = gap_taken[p * LANES +: LANES] != 0;", "assign gap_start[p] = gap_taken[p * LANES];",
     "stat_gap_reports"),
    ("timeout_ends_cause", "dispatcher.sv",
     "stat_timeout_ends <= stat_timeout_ends + 32'(aborts[2]);",
     "stat_timeout_ends <= stat_timeout_ends + 32'(aborts[3]);", "stat_timeout_ends"),
    ("credit_copy_early", "dispatcher.sv",
     "else               credit <= credit_open;", "else               credit <= credit_open || !load_running;",
     "credit_enable"),
    ("framer_scan_skips", "output_framer.sv",
     "scan <= scan == SOURCE_BITS'(SOURCES - 1) ? '0 : scan + 1'b1;",
     "scan <= scan == SOURCE_BITS'(SOURCES - 1) ? '0 : scan + 2'd2;", "framer idle"),
    ("free_on_idle_copy", "job_table.sv",
     "free[e] = engine_idle[e] && !input_busy[e] &&", "free[e] = engine_idle[e] &&", "busy engine"),
    ("tick_not_early", "dispatcher.sv",
     "timeout_tick <= prescaler_end && tick_due;", "timeout_tick <= microsecond && tick_due;", "timeout_tick"),
]

SOURCES = ["montero_pkg.sv", "ctl_cells.sv", "ctl_mux.sv", "dispatch_queue.sv", "lane_reader.sv",
           "output_framer.sv", "job_table.sv", "dispatcher.sv"]


def run(mutant, work, jobs):
    name, file, before, after, expect = mutant[:5]
    seeds = mutant[5] if len(mutant) > 5 else 3
    directory = work / name
    shutil.rmtree(directory, ignore_errors=True)
    (directory / "rtl").mkdir(parents=True)
    for path in ["rtl/montero_pkg.sv", "rtl/ctl/ctl_cells.sv", "rtl/ctl/ctl_mux.sv"]:
        shutil.copy(path, directory / "rtl")
    for path in pathlib.Path("rtl/dispatch").glob("*.sv"):
        shutil.copy(path, directory / "rtl")
    target = directory / "rtl" / file
    text = target.read_text()
    if text.count(before) != 1:
        return f"FAIL, the text to change occurs {text.count(before)} times in {file}"
    target.write_text(text.replace(before, after))

    build = subprocess.run(
        ["verilator", "--cc", "--exe", "--build", "-j", str(jobs), "-Wno-fatal", "--top-module", "dispatcher",
         "-GENGINES=2", "-CFLAGS", "-std=c++17 -O2 -DENGINES=2", "sim/unit/dispatch/lint.vlt",
         "sim/unit/dispatch/probe.vlt", "-Mdir", str(directory / "obj"), "-o", "dispatch_tb"]
        + [str(directory / "rtl" / source) for source in SOURCES]
        + [str(pathlib.Path("sim/unit/dispatch/dispatch_tb.cpp").resolve())],
        capture_output=True, text=True)
    if build.returncode != 0:
        (directory / "build.log").write_text(build.stdout + build.stderr)
        return f"FAIL, does not build (see {directory}/build.log)"

    for seed in range(1, seeds + 1):
        result = subprocess.run([str(directory / "obj" / "dispatch_tb"), "--seed", str(seed)],
                                capture_output=True, text=True, timeout=600)
        log = result.stdout
        (directory / f"seed{seed}.log").write_text(log)
        lines = log.splitlines()
        if not lines or lines[-1] not in ("PASS", "FAIL"):
            return f"FAIL, no verdict with seed {seed}"
        if lines[-1] == "FAIL":
            first = next((line for line in lines if line.startswith("FAIL cycle")), "")
            if expect is None:
                return f"FAIL, caught although equivalent: {first}"
            if expect not in log:
                return f"FAIL, caught without \"{expect}\": {first}"
            return f"caught with seed {seed}: {first[:100]}"
    if expect is None:
        return f"survives {seeds} seeds, as expected"
    return f"FAIL, survived {seeds} seeds"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--only", help="run only the mutant of this name")
    args = parser.parse_args()
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failed = 0
    chosen = [m for m in MUTANTS if args.only in (None, m[0])]
    if not chosen:
        print(f"no mutant named {args.only}")
        return 1
    for mutant in chosen:
        verdict = run(mutant, work, args.jobs)
        print(f"{mutant[0]}: {verdict}", flush=True)
        failed += verdict.startswith("FAIL")
    print(f"dispatch-mutants: {'FAIL' if failed else 'PASS'}, {len(chosen)} mutants")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
