# Model compression runs

The dictionary gain and the expansion bound were measured with the C++ model
(`mbr-stats`) on the generated corpora of `tests/cases/`, with the image
built from the committed word list and transform table. The word list is
built from the training part. It is measured on two parts: the evaluation
part, written by the training part's templates for other sites, and the
holdout part, written by templates and identifier vocabulary that the
training part never used. The runs used Python 3.11.7 and g++ 12.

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
unfamiliar sites from one side only. No word list was built from a broader
training part to see how much of the holdout gain it recovers.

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
