`verilator_config
lint_off -rule UNUSEDPARAM -file "*/montero_pkg.sv"
// the other domains' resets are read as status through ctl_sync
lint_off -rule SYNCASYNCNET -file "*/ctl_top.sv"
lint_off -rule SYNCASYNCNET -file "*/ctl_sync.sv"
// with one engine the engine counter number needs five of the six select bits
lint_off -rule UNUSEDSIGNAL -file "*/ctl_top.sv" -match "*'snap_select'*"
