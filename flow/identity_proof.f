flow/identity_proof.sv
