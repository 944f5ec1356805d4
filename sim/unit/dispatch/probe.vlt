`verilator_config
public_flat_rw -module "dispatcher" -var "bind_grant"
public_flat_rw -module "dispatcher" -var "bind_engine"
public_flat_rw -module "dispatcher" -var "bind_request"
public_flat_rw -module "job_table" -var "choice_valid"
