`verilator_config
public_flat_rw -module "dispatcher" -var "bind_grant"
public_flat_rw -module "dispatcher" -var "bind_engine"
public_flat_rw -module "dispatcher" -var "bind_request"
public_flat_rw -module "job_table" -var "choice_valid"
public_flat_rw -module "job_table" -var "free"
public_flat_rw -module "job_table" -var "entry_held"
public_flat_rw -module "dispatcher" -var "microsecond"
public_flat_rw -module "dispatcher" -var "tick_due"
public_flat_rw -module "dispatcher" -var "frame_ready"
public_flat_rw -module "dispatcher" -var "framer_idle"
public_flat_rw -module "dispatcher" -var "framer_hold"
public_flat_rw -module "dispatcher" -var "drain_cut"
