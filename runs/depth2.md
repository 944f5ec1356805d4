# Lazy depth 2 for release 1.1

Release 1.1 ships lazy depth 2 with the rule of the specification: *c* + 1
weighs its best option, and *c* + 2 weighs its dictionary option alone,
which must beat *B*(*c*) by more than 1. The record below follows the three
engines that were built on the way, and keeps the record of release 1.0's
depth 2 at the end.

## Rule

The depth-2 rule of release 1.0 weighed every option at *c* + 2. It gave
more command bytes than depth 1 on both parts and cost 1.334 cycles per
byte on the mix (section at the end). A model copy that took a cap on the
window length at *c* + 2 and a margin from the environment (not committed)
was run over both parts at eeea401, dictionary on:

| Window option at *c* + 2 | Margin at *c* + 2 | Evaluation | Holdout |
|---|---|---|---|
| full length (the old rule) | 0 | 5,271,879 | 4,985,361 |
| full length | 4 | 5,263,299 | 4,978,118 |
| first 7 bytes | 0 | 5,272,185 | 4,988,151 |
| first 7 bytes | 1 | 5,268,126 | 4,982,652 |
| first 7 bytes | 2 | 5,268,696 | 4,978,182 |
| not weighed (the release 1.1 rule) | 1 | 5,266,336 | 4,977,516 |
| depth 1 | | 5,268,633 | 4,978,068 |

A full window length at *c* + 2 needs an extension before a copy at *c*,
which is what made the old rule slow, and a length cut to the 7 bytes that
the front compares loses to depth 1 on the holdout part at margins 0 to 2
(at 3 or more it weighs no window option at all). The dictionary option
alone needs no length and never loses to depth 1 in total. `make
corpus-runs` at cf75886 prints the three rules and checks depth 2 against
depth 1 (`runs/model-compression.md`).

## Engine cost

`engine_tb --rate` is the single-engine bench of `make engine-test`
(204,800 bytes), and `engine-rate` the eight engines on the evaluation mix
(`make engine-rate`):

| Engine | Commit | `--rate` cycles, depth 2 | Mix, depth 2 | Mix, depth 1 |
|---|---|---|---|---|
| old rule, three slots | a6f3a01 | 247,067 | 1.334 | 1.240 |
| new rule, three slots | c22a3cf, bd4b1a0 | 233,195 | 1.257 | 1.240 |
| new rule, staged record as *c* + 2 | d6e9f0e | 232,138 | 1.240 | 1.240 |

With three slots the new rule still paid one cycle a copy: the decision's
`pull` share rose from 0.296 to 0.348, because after a copy the third slot
held one more passed record and one more record had to come through before
the next decision. The record in the staging register is always *c* + 2
once slot 0 holds the cursor, so d6e9f0e weighs its registered far score
there and keeps two slots at both depths. The bench's depth-2 rate inputs
then cost 4 cycles less than depth 1. Style sheets (1.288) and JSON (1.270)
still miss 1.25 at both depths (README known issue 4).

## Growth and the full image before the release run

`make flow-synth` at d6e9f0e, depth 2: the eight engines take 23,600 LUT4
against their budget of 24,000 (23,496 at depth 1 at a6f3a01), and the
decisions 5,080. `make release-pnr` at d6e9f0e (all four seeds from the
same flat image, run by hand before the release run):

```
clock         target        seed 1        seed 2        seed 3        seed 4
tx_clk        125.00    157.85 (0)    163.24 (0)    128.97 (0)    152.37 (0)
ctl_clk        50.00    104.82 (0)    109.67 (0)     98.04 (0)     90.42 (0)
eng_clk        90.00     96.92 (0)     94.00 (0)     99.58 (0)     99.01 (0)
phy0_rxc      125.00    150.53 (0)    171.44 (0)    171.50 (0)    160.08 (0)
phy1_rxc      125.00    133.87 (0)    152.04 (0)    161.94 (0)    145.69 (0)
phy2_rxc      125.00    156.01 (0)    143.58 (0)    168.72 (0)    148.32 (0)
phy3_rxc      125.00    167.62 (0)    162.89 (0)    167.76 (0)    152.37 (0)
release-pnr: PASS, the committed seed 1 and 3 of the 3 other seeds meet every clock
```

At c572107 (the new rule with three slots) the four rate tests of the long
set passed at depth 2 (`tb_sim --long ... unequal_load rxc_lost_full_load
line_rate line_rate_random`, 4 passed, 0 failed), with `line_rate` at
119.2 to 119.6 MB/s a port.

The release run at c4a3e51 (`runs/release.md`) has the figures of the
engine that ships, with the result check of 1ce0a94 (design review
finding 50).

## Before the rule change: depth 2 against depth 1 at release 1.0

Every figure here is from `make release` at a6f3a01 (`runs/release.md`),
which builds and checks the engine at both depths, unless a line says
otherwise. Release 1.0 ships depth 1.

### Growth of one engine

`make engine-ooc`, the engine synthesized alone with the hierarchy kept
(the measure of the per-unit synthesis table), seed 1 for the clock:

| Figure | Depth 1 | Depth 2 | Growth | Limit |
|---|---|---|---|---|
| LUT4 | 2,960 | 3,049 | +89 (+3.0%) | +10% (3,256) |
| flip-flops | 2,253 | 2,341 | +88 (+3.9%) | none stated |
| EBR (DP16KD) | 7 | 7 | 0 | 7 left on the device (201 of 208 used) |
| multipliers (MULT18X18D) | 6 | 6 | 0 | 108 left |
| packed logic cells, as information | 3,214 | 3,296 | +82 | |
| worst `eng_clk` of seeds 1 to 4 | 126.94 MHz | 125.82 MHz | | 120 MHz |

The eight engines took 23,233 LUT4 in the whole-design synthesis of
fd41dca, against their budget of 24,000. The engine has grown by 50 LUT4
out of context since (2,910 at 827ea3e, whose RTL is fd41dca's), so eight
engines at depth 2 would come to about 23,233 + 8 × (50 + 89) = 24,345
LUT4, over the budget. That sum is an estimate; the whole design was not
synthesized at depth 2.

### Rate

`make engine-rate`, eight engines on the dictionary: 1.334 cycles per
byte on the evaluation mix at depth 2 against 1.240 at depth 1 (bar
1.25), 1.394 on style sheets and 1.384 on JSON. The decision stage is the
limit (`doc/engine.rst`, design review rows 39 to 47).

### Compression

`make corpus-runs` at ad6b952 (the model is that of a6f3a01): dictionary
gain under 4 KB 14.49% (evaluation) and 3.97% (holdout) at depth 2,
against 14.41% and 3.98% at depth 1; depth 2 gives 0.06% and 0.15% more
command bytes than depth 1 with the dictionary on. No expansion-bound
failure at either depth on any corpus (`runs/model-compression.md`).

### Top level at depth 2

At cd92710 `montero_top` takes `LAZY_DEPTH`, and the top-level testbench
and the dispatcher's engine bench build the card and the model at one
depth (`TB_LAZY_DEPTH`, `DISPATCH_LAZY_DEPTH`); a boot fails when the
engines' depth differs from the model's, which was seen once with the
card at 2 and the model at 1. At depth 2, `make tb-short` passes 55 of 55
(15 min 25 s), `make dispatch-engine-test` 96 of 96 jobs at one and two
engines, `make tb-xcheck` passes, and `line_rate` and `line_rate_random`
of the long set pass (118.7 to 119.8 MB/s a port against bars of 117.4
to 117.7), with the engines at 1.35 to 1.42 cycles per byte while busy
and each port's lanes near an even split. A lane that takes more than
about 56% of a port's bytes was not tried.

### Not run at depth 2

The whole image, `make release-pnr`, the rest of `make tb-long`,
coverage and the gate-level smoke test have run at depth 1 only.
