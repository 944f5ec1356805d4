# Release flow of release 1.2: identity copies, flash map and engine seeds

## Identity copies

The golden copy is the routed config of the update copy with one block RAM
entry changed. nextpnr 0.11.1 writes each initialized block RAM as a
`.bram_init N` line followed by 256 lines of eight 3-digit hex entries,
2,048 entries in the address order of the x9 port, so the 9-bit entry *k*
is `INITVAL_xx` with xx = *k* / 32, bits 20 × ((*k* mod 32) / 2) + 9 ×
(*k* mod 2) upward. `flow/identity_proof.sv` has the page buffer's
`INITVAL_08` (0x2530844D) and a second block with 7F in entry 0x103. Its
config after `make release-identity-test` at d85a4c3:

```
.bram_init 3      line 34: 04d 042 053 07f 000 000 000 000
.bram_init 4      line 34: 04d 042 053 001 000 000 000 000
bram_init 4: entry 0x103 on line 1892 set to 02
the copies differ only in entry 0x103 of bram_init 4: 01 (update) and 02 (golden)
```

ecpunpack does not give back the config that nextpnr wrote (it differs in
order and in some default settings), so the check compares the two
copies as ecpunpack writes them, never a packed copy with the routed
config. The eight broken inputs of `flow/release_identity_test.sh` were
each rejected.

On a scratch merge of the flash window's RTL (662ac1b) with 58c92c2, not
committed, `make release-bit release-flash FLOW_GENERICS="-G ENGINES=1"`
ran from synthesis in about 13 minutes. Seed 1 met every clock (`eng_clk`
112.92 MHz, `ctl_clk` 114.42, `tx_clk` 167.70, receive clocks 145.94 to
159.52, no hold violation listed), the config held 118 `.bram_init`
blocks, and:

```
bram_init 120: entry 0x103 on line 745216 set to 02
the copies differ only in entry 0x103 of bram_init 120: 01 (update) and 02 (golden)
update bitstream at 0x000000: BOOTADDR 0x800000, 1 block with 4D 42 53 01 at entry 0x100
golden bitstream at 0x800000: BOOTADDR 0xc40000, 1 block with 4D 42 53 02 at entry 0x100
spare golden copy at 0xc40000: BOOTADDR 0x000000, 1 block with 4D 42 53 02 at entry 0x100
```

The eight-engine image was not placed and routed for this record.

## Flash map

ecpmulti with `--goldenaddr 0x800000 --input GOLDEN --address 0xC40000`
writes the jump table at 0xFFFF10 with a READ of 0x800000 and the boot
addresses above. A slot cut out of the flash image is not a `.bit` file
for ecpunpack, which wants a comment header, so `flow/check_flash.py`
puts an empty one (FF 00 00 FF) in front of the slot's bytes. The spare
slot is cut at the jump table, whose preamble ecpunpack would otherwise
read as part of the bitstream.

## Design review finding 45 and the release seeds

`make release-engine-seeds` at 58c92c2 passes all 50 seeds (2 min 29 s).
The fault of finding 45 was planted in a copy of
`rtl/engine/engine_decision.sv` in three forms and run on the same seeds:

| Fault | Lines changed | Depth 1, seeds 1 to 10 | Depth 2, seeds 1 to 40 |
|---|---|---|---|
| extension start gated by `decide` (the review's form at bd4b1a0) | `launch` | pass | pass; the condition arises on seeds 21, 24, 35 and 36 |
| decision allowed while a length is written | `ready` | all fail | all fail |
| decision stage before the fix (`make release-engine-fault`) | `launch` and `ready` | pass | 18 fail: 2, 3, 12, 14, 19 to 22, 24 to 26, 28, 29, 33, 35 to 38 |

Every failure is the assertion `a length completed in the cycle the slots
shift`. The same two targets on a scratch copy of the engine whose verify
results are matched by a tag ring (81d7a81) passed all
50 seeds and caught the planted stage on 18 seeds at depth 2 (2, 3, 7, 12,
14, 20 to 22, 24 to 26, 28, 29, 33 and 35 to 38), so the range does not
depend on the timing of one engine.

The first form was run on seeds 1 to 200 at depth 2 with a print of its
condition (a known decision held back by the full token queue while
an extension is wanted): the condition arose on 4 of the first 40 seeds and
on many later ones, and no seed failed. Since d6e9f0e `ready` excludes the
cycle in which a length is written and the slots shift only on a
decision, so the early extension ends before the decision that it waited
behind, and the form is equivalent. The release check therefore plants the
stage as it was before the fix, and the first form stays as a note in the
README (item 46).

## Tool check

`make release` at 58c92c2 with a `PATH` that held every tool but rumur
stopped at its first line:

```
release: missing tools: rumur
make: *** [mk/release.mk:29: release] Error 2
```

Not run for this record: `make release` as a whole, `make release-bit` on
the eight-engine image, and any board test of the boot address chain.
