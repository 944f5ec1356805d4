`verilator_config
lint_off -rule UNUSEDPARAM -file "*/montero_pkg.sv"
// the other domains' resets are read as status through ctl_sync
lint_off -rule SYNCASYNCNET -file "*/ctl_top.sv"
lint_off -rule SYNCASYNCNET -file "*/ctl_sync.sv"
// with one engine the engine domain has four groups, so two of the four group bits stay unused
lint_off -rule UNUSEDSIGNAL -file "*/ctl_top.sv" -match "*'snap_group'*"
// the only group of a receive domain is always selected
lint_off -rule UNUSEDSIGNAL -file "*/stat_group.sv" -match "*'selected'*"
// the page buffer leaves the upper block RAM outputs open, and the primitive models keep GSR unused
lint_off -rule PINCONNECTEMPTY -file "*rtl/ctl/flash_window.sv"
lint_off -rule UNUSEDPARAM -file "*sim/ecp5/*"
