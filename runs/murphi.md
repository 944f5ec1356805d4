# Protocol models

Run: `make model` on commit 3f18691, rumur 2025.02.02, C compiled with
`-O2 -mcx16`, three threads. The whole target took 9 min 14 s and returned
0.

| Run | States | Time |
|---|---|---|
| gap | 275,065 | 9 s |
| between | 2,168,094 | 73 s |
| losses | 4,273,632 | 172 s |
| clock | 747,942 | 20 s |
| reset | 254,211 | 5 s |
| reload | 391,767 | 14 s |
| dispatcher pipeline | 2,139,699 | 72 s |

The full model with every fault switched on did not finish within five
minutes, so it is checked as six configurations. The losses run took 120 to
172 s depending on the machine's load, close to the limit. The buffer-8
configuration with two jobs per lane passed once (3,999,417 states) but
took from 140 s to over 300 s, so `make model` runs it with one job on lane
1.

Thirteen runs with a rule loosened on purpose each stop with their expected
error, among them the old gap rule without gap reports
(`tb_gap_single_frame_job`), a credit limit without the rounding to 4
(`tb_credit_word_rounding`), and three of the job table, which now holds two
entries per engine: an engine that offers a frame in the cycle after its
bind (`dispatch_pipeline_early_frame`, a frame tagged from an unwritten
entry), a bind in the cycle after a bind (`dispatch_pipeline_bind_after_bind`,
`job_start` to an engine that cannot take it) and `bound_idle` that counts
only the input owners (`dispatch_pipeline_idle_input_only`). The pipeline
row comes from a later `make model` with `MURPHI_THREADS=2` on the two-entry
table (ENGINES 2, JOBS 4, FRAMES 3), which returned 0 after about 13 minutes
and gave the other rows the same state counts. Five rules of the specification changed as a
result. They are listed in `doc/protocol_model.rst`, and each
counterexample is a named top-level test.
