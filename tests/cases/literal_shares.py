#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from build_wordlist import DICT_COPY_BYTES, MAX_WORD, literal_runs  # noqa: E402
from gen_corpus import LANGUAGE_SEED, Language  # noqa: E402

TOKEN = re.compile(rb"[A-Za-z][A-Za-z0-9]+")
SMALL_LIMIT = 4096


def rows_of(corpus, part):
    rows = []
    with open(os.path.join(corpus, "manifest.tsv")) as f:
        f.readline()
        for line in f:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == part:
                rows.append((os.path.join(corpus, fields[1]), int(fields[4])))
    if not rows:
        sys.exit("literal_shares: no %s part in %s" % (part, corpus))
    return rows


def read(path):
    with open(path, "rb") as f:
        return f.read()


def main():
    parser = argparse.ArgumentParser(description="Literal bytes of the small responses by kind of token.")
    parser.add_argument("corpus")
    parser.add_argument("--parts", default="eval,holdout")
    parser.add_argument("--words", help="word list whose tokens are counted on the language words")
    args = parser.parse_args()

    language = set(w.lower().encode() for w in Language(LANGUAGE_SEED).words)
    listed = set()
    if args.words:
        with open(args.words, "rb") as f:
            for line in f:
                if not line.startswith(b"#"):
                    listed.update(t.lower() for t in TOKEN.findall(line))
    train = set()
    for path, _ in rows_of(args.corpus, "train"):
        train.update(t.lower() for t in TOKEN.findall(read(path)))

    print("%-8s %10s %10s %9s %9s %9s %9s %12s %9s" % ("part", "bytes", "literal", "language", "train", "other",
                                                        "no token", "saved", "in list"))
    for part in args.parts.split(","):
        total = literal = saved = long_words = long_listed = 0
        shares = {"language": 0, "train": 0, "other": 0}
        for path, size in rows_of(args.corpus, part):
            if size >= SMALL_LIMIT:
                continue
            data = read(path)
            total += len(data)
            for start, end in literal_runs(data):
                literal += end - start
                for match in TOKEN.finditer(data, start, end):
                    token = match.group().lower()
                    kind = "language" if token in language else "train" if token in train else "other"
                    shares[kind] += len(token)
                    # a copy of the token and one byte beside it, as if every shared token had its own entry
                    if kind != "other":
                        saved += max(0, min(len(token) + 1, MAX_WORD) - DICT_COPY_BYTES)
                    if kind == "language" and len(token) >= 4:
                        long_words += len(token)
                        long_listed += len(token) if token in listed else 0
        plain = literal - sum(shares.values())
        print("%-8s %10d %10d %8.1f%% %8.1f%% %8.1f%% %8.1f%% %12d %8.1f%%" % (
            part, total, literal, 100.0 * shares["language"] / literal, 100.0 * shares["train"] / literal,
            100.0 * shares["other"] / literal, 100.0 * plain / literal, saved, 100.0 * long_listed / long_words))
    return 0


if __name__ == "__main__":
    sys.exit(main())
