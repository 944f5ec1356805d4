# Test corpora, word list and transform table

The compression figures of the model come from generated web responses. The
dictionary is built from a training part and measured on two others: an
evaluation part written by the same templates for other sites, and a holdout
part written by templates and identifiers that the training part never used.
Every job of those parts and of an incompressible and an adversarial corpus
is checked against the expansion bound. Only the programs, the word list and
the transform table are committed. The corpora are written by `make
corpus-gen` into `build/corpus/`.

| File | Contents |
|---|---|
| `gen_corpus.py` | generator of the corpora and their `manifest.tsv` |
| `build_wordlist.py` | builder of `wordlist.txt` and `transforms.txt` from the training part |
| `wordlist.txt` | test word list, generated, in the word list format of `mbr-image` |
| `transforms.txt` | full transform table with the verify list marked, generated, in the transform format of `mbr-image` |
| `corpus_runs.py` | model runs through `mbr-stats`, summary table and pass or fail |
| `index_hits.cpp`, `index_hits.hpp` | generator of input on which every position passes the index check bits of an image, compiled into the testbench and `engine-rate` |

## Web responses

A response is drawn from one generated site. Every site writes in one shared
generated language of about 6,000 pseudo-words whose frequencies follow a
Zipf law (the word of rank *r* has weight 1 / (*r* + 2.7)), with inflected
forms, a few accented names and numbers. The web's own vocabulary is shared
as well: HTML tags and attributes, entities, CSS properties and values, DOM
and JavaScript names, and common JSON field names. A site adds its brand and
domain, its topic words, its class names in one naming style (kebab, BEM,
camel case, snake case or utility classes), its indentation and quoting,
its script style (ES5, ES6 or jQuery, minified in a given share), its JSON key
case and layout, its colour palette and asset paths.

| Kind | Contents |
|---|---|
| HTML | full pages (head with meta, link and script tags, inline styles and scripts, JSON-LD, navigation, articles, lists, tables, forms, product cards, comments, figures, footer), fragments, and server status pages |
| JavaScript | functions, event handlers, requests, configuration objects, classes, imports, comments, bundles of modules, minified or not |
| CSS | rules with pseudo-classes, media queries, vendor prefixes, font faces, key frames, custom properties, minified or not |
| JSON | paged lists, result sets, single records with nested objects, status and error replies, compact, spaced or indented |

Sizes are drawn log-uniformly within three classes. The class of response
*n* comes from a shuffle of the class counts seeded with the part's response
seed, and the response itself from seed *response seed* + *n*, so a subset
(`--every N`) holds exactly the same bytes as the full run.

| Part | Sites (seeds) | Responses (seeds) | Under 4 KB | 4 to 64 KB | 100 to 450 KB | Bytes |
|---|---|---|---|---|---|---|
| train | 28 (1000 to 1027) | 1,430 (100000 + *n*) | 1,000 | 420 | 10 | 13,111,521 |
| eval | 14 (2000 to 2013) | 1,008 (200000 + *n*) | 700 | 300 | 8 | 10,821,946 |
| holdout | 14 (5000 to 5013) | 1,008 (500000 + *n*) | 700 | 300 | 8 | 9,923,769 |

The language seed is 7 and serves every part. The parts share no site and no
seed, and the generator stops with an error if a response occurs in the
training part and another part, or a site name in two parts.

## Holdout part

The holdout sites have templates of their own: pages with import maps,
inline SVG, `details` menus, microdata, `picture` galleries, ARIA grids,
custom elements and htmx attributes; TypeScript-compiled, component, AMD and
custom-element scripts; style sheets with logical properties, `clamp()`,
`hsl()`, design tokens, `@layer` and `@container`; and API replies as graph
edges, metric series, feature flags, suggestions, ledgers, agendas, search
hits, threads and newline-delimited logs. Their class names, identifiers,
JSON keys and values, asset folders and domain endings come from lists of
their own, and their topic words and names from a lexicon of another syllable
inventory (seed 11).

They share with the training part the language of running text (seed 7, for
75 to 90% of text words), the size classes and kind weights, the names of the
web platform (HTML elements and attributes, the CSS properties `color`,
`display` and `gap`, JavaScript keywords and a few DOM names) and a few fixed
English words. The generator stops when a holdout identifier is an entry of
a training list, a word of the language or a part of a training identifier,
and, when it also writes the training part, when a one-word holdout
identifier occurs in the training files. It then prints the share of holdout
tokens that are words of the language, that occur in the training part, and
that do not, and lists the second kind in `holdout_shared.tsv`. The generator uses Python's `random` module and no
floating-point library function, so the corpora, and with them the word
list, are the same on every machine with Python 3.

## Incompressible corpus

Seed 300000, 33 files, 1,351,146 bytes: random bytes of 0 to 262,144 bytes
(including the sizes around one and two full input frames, 1,472 and 2,952
job bytes), deflate and gzip streams of generated markup, files shaped like
PNG and JPEG images, and base64 and hex text of random bytes.

## Adversarial corpus

Seed 400000, 46 files, 4,071,344 bytes. Each family aims at the copy rule or
the verifier.

| Files | Construction | Aim |
|---|---|---|
| `hex-pairs-*` | `"3f","a1","07",` and the spaced form | many near 4-byte matches, which become short copies |
| `far-tokens-CxL-*` | C random 4-byte tokens, each followed by L − 4 random bytes, repeated | 4-byte matches at distances of 2,050 to 8,095 and just past 8,096, which only a long copy reaches |
| `near-splits-gG-lL-dD` | random bytes with an L-byte repeat at distance D after every G bytes | copies that split literal runs at the break-even point of the rule |
| `over-short-limit`, `over-window-limit`, `at-window-limit`, `twelve-near` | repeats at distances 2,049 to 2,063, 8,097 to 8,111 and 8,090 to 8,096, and 12-byte repeats | the edges of the short copy, the window and the short copy length |
| `triples-*` | period-3 strings, 3-byte groups with a fresh fourth byte, mixed 3-byte groups | long strings of 3-byte repeats |
| `words-verified-*`, `words-unverified-*`, `words-short-random` | words of `wordlist.txt` under verify-list and other table transforms, between random bytes | dictionary copies of 5 bytes that split literal runs, and words that match only under transforms the verifier does not hold |
| `index-probes` | the first 4 bytes of indexed words, each followed by a random byte | a verify request at nearly every word start, with 4-byte dictionary matches |

## Index hits

`index_hit_content` writes bytes in which the four bytes at every position
but the last three select an index entry of the given image that holds a
word and whose two check bits equal the low bits of the dictionary hash,
which is the condition for a verify request. It picks each byte from a
shuffled order of all 256 values that is seeded per job, and steps back to
the previous position when no byte passes. The content is made at run
time from the installed image, so nothing is stored: the testbench builds
it from its own image (variant 0, 199 index entries) and `engine-rate`
from the corpus test image (3,488 entries). `engine-rate` counts the
passing positions and stops if one fails.

## Word list and transform table

`build_wordlist.py` reads only the training part. It works on the bytes that
the engine would leave as literals with the dictionary off, found by a greedy
parse with the engine's copy rule, because a dictionary copy gains nothing
elsewhere. The steps are:

1. At every token start in those bytes, the following 4 to 28 bytes and the
   4 before it are recorded, grouped by the first four bytes with the first
   folded to lower case, which is what selects an index entry.
2. In each group the 16 prefixes that cover the most bytes are scored. A use
   gains its covered bytes minus 3, from 5 covered bytes up. A word counts
   only if it gains on at least 3 training sites, so that names of one site
   do not fill the index. No word ends in a blank, because editors strip
   trailing blanks and a suffix transform adds them back. Responses under
   4 KB weigh 4, and a response of 4 KB or more weighs 4 because only every
   fourth one is read.
3. Each index entry keeps only the best word that reaches it, because a word
   whose entry is taken can never be found.
4. The first scoring uses identity and upper-case first alone. The verify
   list is then chosen greedily among the table's verifiable entries
   (identity, omit last and upper-case first with affixes of up to 4 bytes),
   16 picks by gain, and steps 2 and 3 are repeated under that list.
5. The dictionary is then run on the literal bytes (greedy, with one-step
   lazy evaluation). A word that gains less than 12 bytes gives its entry to
   the next offer in four passes, and is dropped at the end.
6. The list is ordered by gain in the last pass, most valuable first.

The transform table has 121 entries of the five types of the Brotli
format's own table ("Brotli Compressed Data Format", Appendix B):
identity, omit last 1 to 9, upper-case first, upper-case all and omit first
1 to 9. Its affixes were written for markup, scripts, style sheets and JSON,
and are kept in `build_wordlist.py`. Only the verify flags come from the
training statistics.

`make corpus-wordlist` regenerates both files into `build/corpus/` and fails
unless they equal the committed ones byte for byte. `make
corpus-wordlist-update` rewrites the committed files.

## Runs

`corpus_runs.py` runs `mbr-stats` at lazy depth 1 and 2 on every job of the
evaluation, holdout, incompressible and adversarial corpora, with the dictionary on
and off, and once more on the adversarial corpus with the loosened copy rule
(`--loose-copy-rule`). It fails when:

* the command bytes of the evaluation or of the holdout responses under 4 KB,
  summed, are not at least 10% fewer with the dictionary than without it at
  lazy depth 1 (`--allow-miss holdout` prints a holdout miss without
  failing),
* any job's output wire bytes exceed its input wire bytes, or any job fails
  to decode, dictionary on or off, at either depth,
* the loosened rule shows no bound failure,
* a file of the manifest is missing, `mbr-stats` cannot run, exits with
  another status, or prints a line that does not parse or a total that
  differs from the sum of its lines.

| Target | Work | Time |
|---|---|---|
| `corpus-gen` | writes the corpora into `build/corpus/` | 22 s |
| `corpus-wordlist` | regenerates and compares the word list and table | 2 min |
| `corpus-image` | builds and checks `build/corpus/test_image.bin` | 1 s |
| `corpus-runs` | full runs, `build/corpus/summary.txt` | 18 s |
| `corpus-ci` | every fifth evaluation and holdout response and both other corpora, with the holdout miss allowed, then the gain on the responses under 4 KB with a 40-word image, which must miss the 10% bar on both parts | 14 s |

## Limitations

The language is generated, so the text words are pseudo-words, and the gain
on prose cannot be compared with real English text. The evaluation part
comes from the training templates with different sites, so the word list
suits it better than it would suit sites built with other tools. The holdout
part shares almost none of the site vocabulary and misses the 10% bar
(3.97% under 4 KB, `runs/model-compression.md`), so `make corpus-runs`
fails. Real sites are likely to share more of the platform vocabulary than
the holdout part, but no run places them between the two figures. The builder's
literal bytes come from an approximate parse (exact 4-byte matches, no head
table collisions, no lazy evaluation), not from the model itself.
