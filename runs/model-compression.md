# Model compression runs

The dictionary gain and the expansion bound were measured with the C++ model
(`mbr-stats`) on the generated corpora of `tests/cases/`, with the image
built from the committed word list and transform table. The word list is
built from the training part. It is measured on two parts: the evaluation
part, written by the training part's templates for other sites, and the
holdout part, written by templates and identifier vocabulary that the
training part never used. Since 9e247ec the training part holds three
template families. Only the section on them uses that part, and every other
run here was made with the first family alone. The runs used Python 3.11.7 and g++ 12.

```
make corpus-clean
make corpus-gen
make corpus-wordlist
make corpus-runs
make corpus-ci
```

`corpus-gen` took 22 s, `corpus-wordlist` 94 s, `corpus-runs` 17 s and
`corpus-ci` 12 s. `corpus-wordlist` and `corpus-ci` passed. `corpus-runs`
failed on the 10% bar of the holdout part, and on nothing else.

```
gen_corpus: 3525 files, 39282514 bytes in build/corpus
gen_corpus: eval tokens 1241238: words of the language 29.9%, other tokens found in train 63.9% (2895 kinds), not in train 6.2%
gen_corpus: holdout tokens 1080377: words of the language 21.7%, other tokens found in train 31.7% (263 kinds), not in train 46.6%
corpus-wordlist: committed word list and transform table are current
RESULT: FAIL
  holdout: saving on responses under 4 KB is 3.98%, below 10.0%
```

The training, evaluation, incompressible and adversarial files are byte
for byte those of the generator before the holdout part was added (SHA-256
of all 2,517 files compared), so the word list and every evaluation figure
below are unchanged.

## Three training families at 9e247ec

The training part was widened from one template family to three, to see how
much of the holdout gain a broader training part recovers. The first family
is the former training part, byte for byte (SHA-256 of its 1,430 files
compared at 9e247ec). A shop family and a news family of 14 sites and 1,008 responses
each were added (`tests/cases/README.md`). Neither is one of the holdout's
families, and the generator holds them to two rules. Their name lists may
not meet the holdout's identifier lists (the check that already guarded
the first family), and no file of theirs may hold a token of three or more
characters that occurs in the holdout part, is no word of the language and
is absent from the first family's files. While the families were written
(before fe5d8fc) the first rule stopped the generator twice, on 19 and 5
clashes (among them `Store`, `teaser` and `.news`), and the second four
times, on 14, 3, 1 and 1 tokens (among them `iframe`, `prototype`, `legend`,
`clear` and `unit`). Each name was replaced in the new templates. The word list
was then rebuilt by the unchanged builder with its default settings. No
setting was tried against the holdout part.

```
make corpus-clean
make corpus-gen
make corpus-wordlist
make corpus-holdout
make corpus-literal
make corpus-runs
make corpus-ci
```

All seven ran at 9e247ec with Python 3.11.7 and g++ 12.4, on a machine
shared with other builds. `corpus-gen` took 15 s, `corpus-wordlist` 56 s,
`corpus-literal` 2 s, `corpus-runs` 11 s and `corpus-ci` 6 s.
`corpus-wordlist`, `corpus-holdout` and `corpus-ci` passed. `corpus-runs`
failed on the holdout bar alone.

```
gen_corpus: 5541 files, 58573590 bytes in build/corpus
gen_corpus: eval tokens 1241238: words of the language 29.9%, other tokens found in train 64.0% (3239 kinds), not in train 6.1%
gen_corpus: holdout tokens 1080377: words of the language 21.7%, other tokens found in train 31.7% (263 kinds), not in train 46.6%
build_wordlist: 2687 training responses, 10847246 bytes, 3210334 literal, 69545 prefix groups
build_wordlist: wrote 3748 words (4:265 5:509 6:390 7:398 8:272 9:158 10:254 11:152 12:218 13:131 14:259 15:173 16:119 17:100 18:60 19:52 20:35 21:30 22:27 23:33 24:113) and 121 transforms, 16 verified
check_holdout: PASS, all 1008 holdout files match, list digest ee55de23861b5d277765d6c853d5dd9f1a67022ce282002932d3390953f9575a
RESULT: FAIL
  holdout: saving at lazy 2 on responses under 4 KB is 4.03%, below 10.0%
```

The holdout share of tokens found in the training part stayed at 31.7% of
263 kinds, as the second rule requires. The list has 3,748 words against
3,488, and the verify list holds table entries 4, 93 and 95 in place of
24, 88 and 92.

### Frozen holdout part

The holdout part was not changed. Its digest is the SHA-256 of the
`sha256sum` lines of its 1,008 files in name order, which is also the list
digest that `check_holdout.py` prints.

| Run | Files | Bytes | SHA-256 of the file list |
|---|---|---|---|
| before, `make corpus-gen` at 7017f5f | 1,008 | 9,926,557 | `ee55de23861b5d277765d6c853d5dd9f1a67022ce282002932d3390953f9575a` |
| after, `make corpus-gen` at 9e247ec | 1,008 | 9,926,557 | `ee55de23861b5d277765d6c853d5dd9f1a67022ce282002932d3390953f9575a` |

The evaluation and incompressible parts are unchanged as well. The
adversarial corpus changed in the eight files built from the word list
(`index-probes`, `words-short-random` and the six `words-verified` and
`words-unverified` files).

`tests/cases/holdout.sha256` was written from the 7017f5f corpus by `make
corpus-holdout-update` (with the script of bbf8ced). The check was seen to
fail three times on bad input at 9e247ec:

```
check_holdout: holdout/0005.html differs: dccd72c793324913e1d227e223046f3e489f92580aeeabc252faeafedb142cab, listed 56f8508b113b54d025db122f374725cac28b50ad0e3297786f056a46b208ea17
check_holdout: FAIL, 1 differences between the 202 holdout files and tests/cases/holdout.sha256

check_holdout: holdout/0345.json differs: 57fc82131b79998160aef92032b956ed5f79bf995089e410e1c32db08de2181e, listed 68b424c2d7ec06211221795803c4b075071ad69deea6b4b52fe8fd2145bbc0de
check_holdout: FAIL, 1 differences between the 1008 holdout files and tests/cases/holdout.sha256

check_holdout: holdout/0007.json is listed but absent
check_holdout: FAIL, 1 differences between the 1007 holdout files and tests/cases/holdout.sha256
```

The first comes from `corpus-ci`, which alters one byte of a copy of its
subset on every run and fails unless the check fails. The other two were
run by hand on a copy of the full holdout part with a byte appended to
`0345.json`, and then with `0007.json` left out of the manifest. Both
generator rules were also seen to stop the generator at 9e247ec in local
edits that were not committed (`<iframe` in the oEmbed reply, `Store` in
the shop nouns).

### Dictionary gain before and after

Both columns come from `make corpus-runs`, before at 7017f5f and after at
9e247ec, on the same evaluation and holdout files.

| Responses under 4 KB | Eval, lazy 2 | Eval, lazy 1 | Holdout, lazy 2 | Holdout, lazy 1 |
|---|---|---|---|---|
| one family (7017f5f) | 14.55% | 14.41% | 3.98% (miss) | 3.98% |
| three families (9e247ec) | 13.19% | 13.08% | 4.03% (miss) | 4.02% |

| Lazy 2, saving | Eval before | Eval after | Holdout before | Holdout after |
|---|---|---|---|---|
| HTML under 4 KB | 13.21% | 12.83% | 5.22% | 5.46% |
| JavaScript under 4 KB | 17.71% | 15.54% | 3.88% | 3.74% |
| CSS under 4 KB | 22.02% | 17.80% | 5.17% | 5.02% |
| JSON under 4 KB | 10.58% | 9.98% | 2.32% | 2.43% |
| 4 KB to 64 KB | 9.14% | 8.55% | 3.38% | 3.29% |
| 64 KB and more | 5.58% | 5.16% | 2.07% | 2.05% |
| all | 9.12% | 8.47% | 3.22% | 3.15% |

Command bytes under 4 KB at depth 2 were 592,182 against 682,145 on the
evaluation part and 646,106 against 673,212 on the holdout part. The
holdout responses without gain fell from 33 to 19, and the median saving
per holdout response stayed at 3.7% (1.2 to 7.0 from the 10th to the 90th
percentile). The evaluation median fell from 15.6% to 13.9%. The lazy check
passes in all four columns (depth 2 below depth 1 by 0.04% and 0.01% with
the dictionary on). The `corpus-ci` subset gives 13.13% and 4.02%, and its
40-word image 1.36% and 0.38%, so the negative check still misses on both
parts.

The evaluation part keeps the bar with 3.19 points to spare, having lost
1.36 points, most of them on style sheets and scripts. The likely cause is
that first-family names gave up contested index entries to the names of the
other families, which was not traced word by word. The holdout part gained
0.05 points under 4 KB and lost 0.07 points over all sizes. It remains the
listed miss of `corpus-runs`.

### Verify requests and expansion bound

| Part, lazy 1 | Requests per position, before | After | False passes, before | After |
|---|---|---|---|---|
| eval under 4 KB | 0.341 | 0.359 | 0.194 | 0.216 |
| holdout under 4 KB | 0.281 | 0.299 | 0.210 | 0.230 |

The fuller index (3,748 of 4,096 entries) raises false passes by about a
tenth. No job failed the bound or the decode on any corpus at either depth,
and the worst ratios are unchanged (0.9888, 0.9927, 1.0000 and 0.9987). The
loosened copy rule still fails on the same 30 of 92 adversarial runs, worst
1.1505 (`index-probes`) against 1.1517.

### Engine rate with the new image

`make engine-rate` ran at 9e247ec (12 min) and missed its bound of 1.25
cycles per byte on style sheets and JSON, as before. Its two programs were
then run by hand on the same corpus with the image of the 7017f5f list
(`build/model/bin/mbr-image build` from that commit's word list and table),
so both rows come from the same binaries.

| Image, lazy 1 | Evaluation mix | Markup | Scripts | Style sheets | JSON | Verify stall, mix |
|---|---|---|---|---|---|---|
| 7017f5f list | 1.240 | 1.210 | 1.214 | 1.287 | 1.270 | 0.030 |
| 9e247ec list | 1.244 | 1.215 | 1.217 | 1.294 | 1.274 | 0.034 |

Depth 2 gives the same figures to the third decimal, apart from style
sheets with the old list (1.288). The extra false passes cost 0.004 cycles
per byte on the mix, all of it in the verify stall, and every frame
matched the model (513 jobs at each depth).

### What limits the holdout figure

`make corpus-literal` takes the literal bytes that the builder's parse
leaves with the dictionary off in the responses under 4 KB and splits them
by token (runs of a letter and then letters or digits, folded to lower
case). The `saved` column sums, for every language or training token, its
length plus one byte beside it, less the 3 bytes of a dictionary copy, as
if every such token had an index entry of its own. The last column is the
share of the literal bytes of language words of four or more letters whose
word is a token of the committed list.

```
part          bytes    literal  language     train     other  no token        saved   in list
eval        1025789     450645     26.9%     28.3%     14.6%     30.3%       141068     32.6%
holdout     1026624     448940     15.9%     11.8%     40.4%     31.9%        64931     35.2%
```

With the 7017f5f list the last column reads 30.5% and 33.6%, and the other
columns do not depend on the list. The holdout part needs 67,321 fewer
command bytes to meet the bar. Copies of every shared token would save
64,931, and the list realizes 27,106 of them (42%), against 89,963 of
141,068 (64%) on the evaluation part. The holdout figure is limited by
these facts:

* 40.4% of its literal bytes are tokens that no training file holds (the
  lexicon's topic words and names, identifiers, hashes). The rules of this
  attempt keep every training family away from them, so no list built
  this way can copy them.
* Its shared tokens are a smaller share than on the evaluation part (27.7%
  against 55.2%), and even an entry for each of them would leave the bar
  out of reach unless markup and punctuation bytes gave the rest.
* Language words are most of what it shares. They are many and rare in the
  literal bytes, and the list holds only a third of them by bytes, because
  site vocabulary of every family takes the contested index entries.

The estimate is not a bound. A word can cover punctuation and markup bytes
as well, which the `saved` column leaves out, and an index of 4,096 entries
with two check bits can never give every token an entry of its own.

### Not run

No word list was built from or tuned on the holdout part, and no builder
setting other than the default was tried, so whether another builder
could recover more of the shared language was not measured. Families that
share the holdout's platform vocabulary (for example `iframe` or
`prototype`) were excluded by the rule and not measured. `tb-long`,
the gate-level smoke test and the release flow were not run, and the RTL
saw the new image only in `engine-rate`.

## Release 1.1 decision rule at cf75886

Release 1.1 ships lazy depth 2 with the decision rule of the
specification, which weighs only the dictionary option at *c* + 2 and
defers only when it beats *B*(*c*) by more than 1. At cf75886
`corpus-runs` judges the 10% bar at depth 2 and prints depth 1 beside it,
and prints the full rule (`mbr-stats --lazy-full`, the depth-2 rule before
release 1.1) in the table of command bytes without judging it. Every
depth-2 row and column in the later sections comes from runs before c22a3cf,
so it is of the full rule.

```
make corpus-runs
make corpus-ci
```

Both targets ran at cf75886 with Python 3.11.7 and g++ 12.4. The corpus in
`build/corpus` was copied from an earlier `make corpus-gen` output instead
of being made by `make`, because `tests/cases/gen_corpus.py` is the same at
eeea401 and cf75886. A separate run of `gen_corpus.py` at cf75886 gave the
same 3,525 files and manifest byte for byte. `corpus-wordlist` was not run.
`corpus-runs` took 12 s and failed on the holdout bar alone. `corpus-ci`
took 7 s and passed.

```
Dictionary gain under 4 KB against the 10.0% bar, judged at lazy 2
part          lazy 2    lazy 1
eval          14.55%    14.41%
holdout        3.98%     3.98%

Command bytes of every response by decision rule, lazy 2 against lazy 1
rule                      eval on     eval off   holdout on  holdout off
lazy 1                    5268633      5794997      4978068      5143000
lazy 2                    5266336      5794997      4977516      5143000
full rule                 5271879      5795653      4985361      5149134
lazy 2 saving               0.04%        0.00%        0.01%        0.00%
full rule saving           -0.06%       -0.01%       -0.15%       -0.12%
lazy 2 check                 pass         pass         pass         pass
The full rule (mbr-stats --lazy-full, depth 2 before release 1.1) is printed, not judged
(its runs: 0 bound failures, 0 decode failures).

RESULT: FAIL
  holdout: saving at lazy 2 on responses under 4 KB is 3.98%, below 10.0%
```

### Dictionary gain at depth 2

| Responses | Eval, lazy 2 | Eval, lazy 1 | Holdout, lazy 2 | Holdout, lazy 1 |
|---|---|---|---|---|
| under 4 KB | 14.55% | 14.41% | 3.98% (miss) | 3.98% |
| 4 KB to 64 KB | 9.14% | 9.11% | 3.38% | 3.37% |
| 64 KB and more | 5.58% | 5.60% | 2.07% | 2.07% |
| all | 9.12% | 9.08% | 3.22% | 3.21% |

| Kind, under 4 KB, lazy 2 | Eval | Holdout |
|---|---|---|
| HTML | 13.21% (194) | 5.22% (201) |
| JavaScript | 17.71% (133) | 3.88% (137) |
| CSS | 22.02% (117) | 5.17% (105) |
| JSON | 10.58% (256) | 2.32% (257) |

Command bytes under 4 KB at depth 2 were 582,878 against 682,145 on the
evaluation part and 646,396 against 673,212 on the holdout part. The median
saving per response under 4 KB is 15.6% (8.5 to 24.7 from the 10th to the
90th percentile) on the evaluation part and 3.7% (0.9 to 6.9) on the
holdout part. At depth 2, as at depth 1, 33 holdout responses gain nothing
and none grows with the dictionary. The evaluation part meets the bar at both depths, and the
holdout part misses it at both, which remains the listed miss of
`corpus-runs`.

### Command bytes of the three rules

| Rule | Eval, dictionary on | Eval, off | Holdout, on | Holdout, off |
|---|---|---|---|---|
| depth 1 | 5,268,633 | 5,794,997 | 4,978,068 | 5,143,000 |
| depth 2, release 1.1 | 5,266,336 | 5,794,997 | 4,977,516 | 5,143,000 |
| full rule, not judged | 5,271,879 | 5,795,653 | 4,985,361 | 5,149,134 |

Depth 2 gives fewer command bytes than depth 1 with the dictionary on and
exactly as many with it off, where no option at *c* + 2 is weighed and the
rule reduces to depth 1. The lazy check passes on both parts. The full
rule's figures are those that 3db3d65 reported as depth 2.

To see the check fail, the depth-2 runs of `corpus_runs.py` were given
`--lazy-full` in a local edit that was not committed, and the script was
run on `build/corpus` at cf75886. It failed in all four columns:

```
  eval, dictionary on: lazy 2 gives 5271879 command bytes, 3246 more than lazy 1
  eval, dictionary off: lazy 2 gives 5795653 command bytes, 656 more than lazy 1
  holdout, dictionary on: lazy 2 gives 4985361 command bytes, 7293 more than lazy 1
  holdout, dictionary off: lazy 2 gives 5149134 command bytes, 6134 more than lazy 1
```

### Expansion bound

No job failed the bound or the decode at depth 1 or 2 on any corpus, and
the worst ratios are those of the earlier run: 0.9888 (evaluation), 0.9927
(holdout, `0345.json`), 1.0000 (incompressible, the empty job) and 0.9987
(adversarial, `near-splits-g3-l4-d2049`). The full-rule runs on the
evaluation and holdout parts had no failure either. The loosened copy rule
still breaks the bound in 30 of 92 adversarial runs (worst 1.1517,
`index-probes`), at depth 1 alone.

### CI subset

On every fifth response the lazy check passes too, so cf75886 removed
`--allow-lazy-miss` from `corpus-ci` and from the script, and a depth-2
miss now fails CI. The holdout bar miss is still printed under
`--allow-miss holdout`.

```
part          lazy 2    lazy 1
eval          14.65%    14.50%
holdout        3.98%     3.97%

rule                      eval on     eval off   holdout on  holdout off
lazy 1                    1131773      1255973       916674       950575
lazy 2                    1131562      1255973       916501       950575
full rule                 1134224      1257431       918684       952499
lazy 2 check                 pass         pass         pass         pass

RESULT: PASS
  MISS, not counted by --allow-miss: holdout: saving at lazy 2 on responses under 4 KB is 3.98%, below 10.0%
```

The 40-word image misses the bar on both parts at depth 2, as the
negative check requires.

```
part         jobs     cmd_dict      cmd_off    lazy 2    lazy 1
eval          144       126162       128706     1.98%     1.96%
holdout       134       130748       131461     0.54%     0.54%
corpus-ci: PASS (the 40-word image missed the bar on both parts as it must)
```

The same local edit made the CI subset fail the lazy check in all four
columns (`eval, dictionary on: lazy 2 gives 1134224 command bytes, 2451
more than lazy 1`). No committed run shows the lazy check failing. The
verify request figures are still measured at depth 1, and the RTL was not
run on these corpora.

## Holdout part

| Part | Sites (seeds) | Responses (seeds) | Under 4 KB | 4 to 64 KB | 64 KB and more | Bytes |
|---|---|---|---|---|---|---|
| eval | 14 (2000 to 2013) | 1,008 (200000 + *n*) | 700 | 300 | 8 | 10,821,946 |
| holdout | 14 (5000 to 5013) | 1,008 (500000 + *n*) | 700 | 300 | 8 | 9,926,557 |

The holdout sites have their own templates for every kind of response.

| Kind | Holdout templates |
|---|---|
| HTML | pages with hreflang links, font preloads, module preloads, import maps and subresource integrity, a masthead of inline SVG and a `details` menu, documentation sections with `dl` and `pre`, FAQ microdata, timelines, `picture` galleries with `srcset`, ARIA grids, reviews with `blockquote` and `meter`, custom elements with declarative shadow roots and htmx attributes, dialogs, embedded players and inline state JSON; fragments of htmx partials, table rows and SVG sprites; a maintenance page |
| JavaScript | TypeScript-compiled classes (`__extends`, `__awaiter`), function components calling `jsx` and hooks, AMD modules, custom elements with private fields and async generators, `switch`, `try` with abort signals, optional chaining, spread and destructuring; packed by a joiner of its own instead of the training minifier |
| CSS | logical properties, `clamp()`, `min()`, `hsl()` colours, design tokens in `:where(html)`, `@layer`, `@supports` and `@container`, `:is()`, `:has()` and `[data-state]` selectors; class names in CSS-module, CSS-in-JS hash, SUIT or data-attribute style |
| JSON | graph edges with page info, metric series, feature flags, search suggestion arrays, ledgers, agendas, search hits with aggregations, threads with reactions, and newline-delimited log records; keys in PascalCase, kebab case or as written; tab, 3-space, one record per line or compact sorted layout |

What the holdout part shares with the training part is exactly this:

* The language of running text (seed 7, its 6,000 words and their Zipf
  weights), for the words of sentences, headings, labels and text values.
  A holdout site draws 10 to 25% of its text words from its own topic
  words, which come from a separate lexicon (seed 11) of another syllable
  inventory, as do its brand, person and place names.
* The size classes, the size schedule rule and the weights of the kinds.
* The names of the web platform that both sets of templates use: HTML
  element and attribute names, three CSS properties (`color`, `display`,
  `gap`) and two display values (`flex`, `grid`), JavaScript keywords and
  a few DOM names (`addEventListener`, `className`, `HTMLElement`), the
  `https` scheme and the syntax of each format.

Everything else (class names, identifiers, function names, module and asset
names, JSON keys and values, domain endings, CSS custom properties) is new.
The generator stops when an entry of a holdout identifier list is an entry
of a training list, a word of the language, or a part of a training
identifier split at case changes, hyphens and underscores. A holdout stem
`card` was added once to show that the check stops the generator, and it
did (`holdout vocabulary found in the training vocabulary: stems card`).

The token counts of `corpus-gen` show the result. Of the holdout tokens
(runs of two or more letters and digits, folded to lower case), 21.7% are
words of the language and 31.7% are 263 other tokens that occur in the
training part, most of them HTML element and attribute names, JavaScript
keywords, CSS units and parts of property names (`margin` in
`margin-inline`). They are listed in `build/corpus/holdout_shared.tsv`.
Of the evaluation tokens, 6.2% are absent from the training part, against
46.6% of the holdout tokens.

## Dictionary gain

Command bytes summed over a part, with the dictionary and with the same
engine and the dictionary off. The bar is a saving of at least 10% on the
responses under 4 KB. `corpus-runs` checks it on both parts at lazy depths
1 and 2 since 3db3d65, and at depth 1 alone before.

| Responses | Jobs, eval | Saving, eval, lazy 1 | Lazy 2 | Jobs, holdout | Saving, holdout, lazy 1 | Lazy 2 |
|---|---|---|---|---|---|---|
| under 4 KB | 700 | 14.41% | 14.49% | 700 | 3.98% (miss) | 3.97% |
| 4 KB to 64 KB | 300 | 9.11% | 9.05% | 300 | 3.37% | 3.34% |
| 64 KB and more | 8 | 5.60% | 5.51% | 8 | 2.07% | 2.03% |
| all | 1,008 | 9.08% | 9.04% | 1,008 | 3.21% | 3.18% |

| Kind | Under 4 KB, eval | Under 4 KB, holdout | All sizes, eval | All sizes, holdout |
|---|---|---|---|---|
| HTML | 13.15% (194) | 5.20% (201) | 9.89% | 4.91% |
| JavaScript | 17.63% (133) | 3.89% (137) | 10.50% | 2.35% |
| CSS | 21.96% (117) | 5.18% (105) | 14.17% | 2.50% |
| JSON | 10.27% (256) | 2.32% (257) | 4.05% | 2.05% |

Command bytes under 4 KB were 583,867 against 682,145 on the evaluation part
and 646,407 against 673,212 on the holdout part.

| Saving per response under 4 KB, lazy 1 | Eval | Holdout |
|---|---|---|
| none | 0 | 33 |
| above 0 to 5% | 9 | 482 |
| 5 to 10% | 127 | 172 |
| 10 to 15% | 203 | 13 |
| 15 to 20% | 170 | 0 |
| 20 to 30% | 174 | 0 |
| 30% and more | 17 | 0 |
| median (10th to 90th percentile) | 15.4% (8.3 to 24.5) | 3.7% (0.9 to 6.9) |

No response grows with the dictionary in either part. The 33 holdout
responses without gain are 31 JSON replies (13 status replies of 75 to 77
bytes, metric series and agendas of numbers, hashes and lexicon names) and
2 style sheets.

The holdout part misses the bar by a wide margin. The evaluation figure
rests largely on the site vocabulary that the evaluation sites share with
the training sites (class stems, script names, JSON field names, CSS
property and value lists), and the committed list holds little that a site
built with other tools reuses. The gain that is left comes from the words of
the shared language and from the platform names. Real traffic will share
more of the platform vocabulary than this holdout part does (the common box
model properties, JSON keys such as `id`, `name` and `url`), so its gain
likely lies between the two figures, but no run here measures where.
JSON still gains least on the evaluation part, and on the holdout part
every kind is below 6% at every size.

## Lazy depth 2 against depth 1

Since 3db3d65 `corpus-runs` sums the command bytes of every response of
each part at lazy depths 1 and 2, and fails when depth 2 gives more. At
3db3d65 it fails on both parts, with the dictionary on and off:

```
part       dictionary       lazy 1       lazy 2    saving
eval       on              5268633      5271879    -0.06%  MISS
eval       off             5794997      5795653    -0.01%  MISS
holdout    on              4978068      4985361    -0.15%  MISS
holdout    off             5143000      5149134    -0.12%  MISS
```

The same totals came from `build/model/bin/mbr-stats --image
build/corpus/test_image.bin --lazy 1` and `--lazy 2` on all 1,008 responses
of each part, run directly at 9f8aa95, whose model is that of release 1.0.
No cause was isolated, and no deferral rule other than that of the
specification's Decision section was run. Depth 2 still meets the bar on
the evaluation part (14.49%) and misses it on the holdout part (3.97%), as
depth 1 does.

## Verify requests

| Part | Responses | Requests per position | True passes | False passes |
|---|---|---|---|---|
| eval | under 4 KB | 0.341 | 0.147 | 0.194 |
| eval | all | 0.331 | 0.141 | 0.190 |
| holdout | under 4 KB | 0.281 | 0.071 | 0.210 |
| holdout | all | 0.288 | 0.075 | 0.213 |

The verify capacity was sized for about two fifths of positions, half of
them false passes. On the evaluation part false passes are 57% of the
requests. Their rate of 0.19 per position is close to what two check bits
give on 3,488 filled entries of 4,096 at a position that starts no word
(3,488 / 4,096 / 4 = 0.21), and the holdout part, where fewer positions
start a word of the list, comes closer to that figure. True passes halve on
the holdout part, and the request rate stays below the sized capacity.

## Expansion bound

Every job was run with the dictionary on and off at lazy depths 1 and 2,
and every output was decoded back to its input.

| Corpus | Jobs | Runs | Bound failures | Decode failures | Highest output to input wire ratio |
|---|---|---|---|---|---|
| evaluation | 1,008 | 4,032 | 0 | 0 | 0.9888 |
| holdout | 1,008 | 4,032 | 0 | 0 | 0.9927 (`0345.json`) |
| incompressible | 33 | 132 | 0 | 0 | 1.0000 (the empty job, 84 bytes each way) |
| adversarial | 46 | 184 | 0 | 0 | 0.9987 (`near-splits-g3-l4-d2049`) |

With the loosened copy rule (a copy taken when its command bytes are at most
the bytes it covers) 30 of the 92 adversarial runs break the bound, with a
worst ratio of 1.1517 (`index-probes`, 4-byte dictionary copies). The
failing jobs are every `far-tokens` file (4-byte matches at 2,050 to 8,095
bytes, long copies), `index-probes`, and the `near-splits` files with 4- or
5-byte matches beyond 2,048 bytes. The `hex-pairs` files do not fail, because
their matches are near and become 2-byte short copies. The specification's
example of the loosened rule named that input, and was corrected to the far
4-byte matches.

## Word list tuning

The builder was changed five times, each measured with `mbr-stats` on the
evaluation part. Rows 1 to 3 used the corpus before its sizes and Zipf
weights were made free of floating-point library calls, so they are not
comparable to rows 4 to 9 to the last digit.

| Builder | Words | Under 4 KB | All |
|---|---|---|---|
| 1. best prefix per entry, 6 candidates, no parse | 3,356 | 12.69% | 8.55% |
| 2. with the parse that drops unused words | 3,234 | 12.80% | 8.67% |
| 3. small responses weighted 4 | 3,276 | 13.51% | 8.96% |
| 4. same on the regenerated corpus | 3,313 | 13.65% | 8.63% |
| 5. 10 candidates | 3,388 | 14.06% | 8.87% |
| 6. 16 candidates | 3,520 | 14.30% | 9.04% |
| 7. 24 candidates | 3,627 | 14.35% | 9.08% |
| 8. 16 candidates, words under 48 bytes of gain dropped | 3,437 | 14.33% | 9.03% |
| 9. 16 candidates, no word ends in a blank (committed) | 3,488 | 14.41% | 9.08% |

A weight of 16 on small responses gave 13.59% (row 3 corpus), and a second
round of verify list choice gave the same list. The committed builder uses
16 candidates because 24 take half again the time for 0.05 points. Words
that end in a space were dropped because editors and patch tools strip
trailing blanks, and a suffix transform adds the space back. That change
also gained 0.11 points.

## Not run

The figures hold only for this generated corpus. No real web traffic was
measured, and the language is made of pseudo-words. The holdout part is one
further set of templates from the same generator, so it bounds the gain on
unfamiliar sites from one side only. A word list built from a broader
training part was measured later, at 9e247ec (above).

`corpus-ci` checks the bar on every fifth response of both parts (14.50% on
the evaluation sample, 3.97% on the holdout sample) but runs with
`--allow-miss holdout`, which prints the holdout miss under the result
instead of failing, because CI would otherwise fail on every run until the
word list changes. `corpus-runs` fails on it. `corpus-ci` prints the lazy
depth 2 miss the same way (`--allow-lazy-miss`, −0.22% on both samples with
the dictionary on at 3db3d65), and `corpus-runs` fails on it. No committed
test shows that check passing when depth 2 gives fewer command bytes. The
40-word image of `corpus-ci` must miss the bar on both parts (1.96% and
0.54%), so the bar check is seen to fail on each part in every CI run. The
RTL was not run on these corpora, and no line-rate run used the adversarial
input. The word list was regenerated on one machine and one Python version
only. The builder's literal bytes come from its own approximate parse, and
its dictionary parse is greedy, so its gain figures differ from the
model's.
