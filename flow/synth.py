import os

from pyosys import libyosys as ys

# yosys -y flow/synth.py, with FLOW_CELLS, FLOW_SOURCES, FLOW_TOP, FLOW_GENERICS and FLOW_OUT set
cells = os.environ["FLOW_CELLS"]
sources = os.environ["FLOW_SOURCES"]
top = os.environ["FLOW_TOP"]
generics = os.environ.get("FLOW_GENERICS", "")
out = os.environ["FLOW_OUT"]

# FLOW_FLATTEN=1 flattens before mapping, for the image only, because the per-unit figures need the
# hierarchy
flatten_option = "" if os.environ.get("FLOW_FLATTEN") == "1" else "-noflatten"

# nextpnr-ecp5 gives every logic tile one clock and one LSR net, so a synchronous reset that only a
# few flip-flops share claims whole tiles and leaves the legaliser no room for the rest of its clock;
# below this count the reset is built into the LUT in front of each flip-flop instead
SMALL_RESET = int(os.environ.get("FLOW_SMALL_RESET", "16"))

design = ys.yosys_get_design()


def run(command):
    ys.run_pass(command, design)


run(f"read_slang -v {cells} -f {sources} --top {top} {generics} --best-effort-hierarchy")
run(f"hierarchy -top {top}")

# -cmp2softlogic is left out because Yosys 0.69 maps a comparison whose constant is the left operand
# with the equal case inverted (5 < b gives 1 at b = 5), which the gate-level smoke test found
run(f"synth_ecp5 -top {top} {flatten_option} -nowidelut -run begin:map_ffs")

# small synchronous resets, per module and clock
C, R = ys.IdString("\\C"), ys.IdString("\\R")
mark = ys.IdString("\\small_reset")
moved = 0
for module in design.selected_whole_modules_warn():
    groups = {}
    for cell in module.selected_cells():
        if cell.type.str().startswith("$_SDFF"):
            key = (ys.log_signal(cell.getPort(C)), ys.log_signal(cell.getPort(R)))
            groups.setdefault(key, []).append(cell)
    for members in groups.values():
        if len(members) < SMALL_RESET:
            for cell in members:
                cell.set_bool_attribute(mark, True)
            moved += len(members)
run("dffunmap -srst-only a:small_reset")
run("setattr -unset small_reset a:small_reset")
ys.log(f"small_resets: {moved} flip-flops had a synchronous reset shared by fewer than {SMALL_RESET}\n")

run(f"synth_ecp5 -top {top} {flatten_option} -nowidelut -run map_ffs:")
run(f"tee -q -o {out}/stat.txt stat -top {top}")
run(f"tee -q -o {out}/stat.json stat -json -top {top}")
run("flatten")
run("opt_clean")
run(f"write_json {out}/synth.json.tmp")

# Yosys 0.69 crashes on its way out after a Python script, so the log is flushed and the process
# leaves here; a failing pass has raised before this point and exits non-zero
ys.log("synth: done\n")
ys.log_flush()
os._exit(0)
