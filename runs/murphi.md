# Protocol models

Run: `make model` on commit 67246cc, rumur 2025.02.02, C compiled with
`-O2 -mcx16`, three threads, on a shared machine with a load average of 15
to 20. The whole target took 12 min 27 s and returned 0.

| Run | States | Time |
|---|---|---|
| gap | 275,065 | 7 s |
| between | 2,168,094 | 55 s |
| losses | 4,273,632 | 102 s |
| clock | 747,942 | 15 s |
| reset | 254,211 | 4 s |
| reload | 3,351,018 | 96 s |
| reload, loss without deadline | 1,098,433 | 31 s |
| reload with engine reset | 310,698 | 5 s |
| dispatcher pipeline | 2,657,773 | 71 s |
| dispatcher pipeline, reload | 3,661,265 | 120 s |

The reload of the job protocol model now binds through the drain. Each
engine keeps the job's dictionary flag and image, the installer waits for
jobs bound with the dictionary on only, a drain deadline cuts such jobs with
status 0x05, and the host sends a cut job again. The five runs without a
reload give the same state counts as on commit 3f18691, because the new
fields are undefined or constant there.

The first reload configuration, with one loss and the deadline, passed more
than 21 million states in 300 s without ending, so the loss was dropped from
it and a separate run combines the loss with a reload that has no deadline.
The reload with engine reset has no job on lane 1, as the reset run has; with
one it passed 15 million states without ending.

The job table model now computes `old_jobs_idle` as the dispatcher does,
with the start and accept markers on free clock edges. With four jobs it did
not end within the limit, so its reload configuration has three. The
configuration without a reload keeps four jobs and its former state count.

| Loosened rule | Result |
|---|---|
| install when no engine holds any job (`reload_engine_rule`) | drain held by a job bound with the dictionary off, 131 states |
| install at the deadline (`reload_install_at_deadline`) | dictionary changed inside a job, 377 states |
| deadline stops the lane without ending the engine's job (`reload_cut_without_end`) | deadlock, 102,099 states |
| dictionary-off flag cleared at the accept (`reload_flag_set_at_accept`) | job bound during the load runs with the dictionary on, 2,208 states |
| drain follows each lane's last bind flag (`reload_reader_flag`) | drain held by a job bound with the dictionary off, 941 states |
| no deadline, host stops mid-job (`reload_no_deadline`) | liveness "reload drain ends" violated, 218,533 states |
| installer on the old `bound_idle` (`dispatch_pipeline_bound_idle`) | drain held by a job bound with the dictionary off, 16 states |
| no grant term and no wait after the marker (`dispatch_pipeline_marker_bind`) | install while a job bound with the dictionary on is open, 13 states |

Every one of the 19 loosened runs of the target stopped with its expected
error. Removing only the grant term of `old_jobs_idle` (3,662,381 states) or
only the installer's three-cycle wait (2,870,577 states) passes, each with
one thread in about 175 s and 140 s, so either covers the bind in the
marker's cycle. The run `dispatch_pipeline_idle_input_only` was removed,
because counting the input owners alone is now the rule.

While the reload was added, the model bound a job again after the deadline
had cut it with its first frame still queued. The model's reader now
discards that frame with the rest, as the lane reader does in `DISCARD`.

`make dispatch-test` on the same commit passed at 1, 2 and 8 engines and
seeds 1 to 4 with a new directed reload that has no deadline and a job whose
host stops after its first frame. Its job timeout ended it with status 0x03
between 2,889 and 3,031 cycles after the marker, and the install followed
within 3 to 12 cycles. This case was not run on a planted fault.
