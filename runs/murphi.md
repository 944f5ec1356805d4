# Protocol models

Run: `make model` on commit 76da662, rumur 2025.02.02, C compiled with
`-O2 -mcx16`, three threads, on a shared machine with a load average of 9
to 11. The whole target took 22 min 4 s and returned 0.

| Run | States before (67246cc) | States | Time |
|---|---|---|---|
| gap | 275,065 | 350,322 | 9 s |
| between | 2,168,094 | 2,712,837 | 80 s |
| losses | 4,273,632 | 6,258,301 | 163 s |
| merge (new) | | 2,987,642 | 67 s |
| sizes (new) | | 2,105,145 | 48 s |
| clock | 747,942 | 747,942 | 18 s |
| loss with clock loss (new) | | 4,636,515 | 108 s |
| reset | 254,211 | 254,211 | 5 s |
| reload | 3,351,018 | 3,351,018 | 119 s |
| reload, loss without deadline | 1,098,433 | 1,377,062 | 46 s |
| reload with engine reset | 310,698 | 310,698 | 6 s |
| dispatcher pipeline | 2,657,773 | 2,657,773 | 85 s |
| dispatcher pipeline, reload | 3,661,265 | 3,661,265 | 129 s |

The lane writer of the job protocol model now follows the lane rules of
7dfc40d. Every frame that is not behind the expected offset is held to the
credit limit, committed or discarded. A discarded frame opens a skip or
extends the open one, and the open skip is written at any time or closed by
the next first frame up to that frame's offset. The reported committed
offset stops at the start of an open skip, and a receive clock loss drops
the skip. Runs without a loss keep their state counts, because no skip
opens there.

The first run of the losses configuration on the new writer deadlocked in
589,328 states. The first frame of a job was lost and the second opened a
skip, so the committed offset lagged and the host reset the lane. That reset
frame was lost too, the writer then wrote the skip, and the committed offset
caught up. The model's host sent a lane reset only while the lane lagged, so
it waited for a generation that never came. The host now repeats the reset
until the generation changes, as the testbench host does, and the run passes.
The old host rule is kept as `lane_reset_after_open_skip`, which finds the
deadlock in 954,343 states. No test loses a lane reset frame.

Skips merge only where three frames fit in the credit, so no configuration
with a buffer of 4 extends an open skip or closes one with a first frame
ahead. This was seen with an assertion placed in each of those two
branches for one run: neither fired in the losses configuration, and with a
buffer of 8 and two losses on lane 0 alone the extension fired with two jobs
and the close with three. The merge and sizes runs have traffic on lane 0
alone, for these reasons:

| Configuration tried | Result |
|---|---|
| buffer 8, jobs 3 and 1, two losses | time-out at 300 s |
| buffer 8, jobs 3 and 0, two losses, clock loss, frames of two or three entries | time-out at 300 s |
| buffer 8, jobs 2 and 1, one loss, frames of two or three entries | pass, 6,689,708 states, 213 s |
| buffer 8, jobs 2 and 2, one loss | pass, 4,950,591 states, 154 s |

The last two pass but are too close to the limit on this machine and are
not part of the target.

Every one of the 22 loosened runs of the target stopped with its expected
error, each with one thread in at most 28 s. The Skip length assertion never
fired, so no run produced a one-entry gap.
