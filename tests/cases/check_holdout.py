#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys

NOTE = "# generated from the holdout part by tests/cases/check_holdout.py (make corpus-holdout-update), do not edit\n"


class CheckError(Exception):
    pass


def holdout_files(corpus):
    path = os.path.join(corpus, "manifest.tsv")
    if not os.path.exists(path):
        raise CheckError("%s is missing, run gen_corpus.py first" % path)
    names = []
    with open(path) as f:
        header = f.readline().rstrip("\n").split("\t")
        if header[:2] != ["part", "file"]:
            raise CheckError("%s: unexpected header %r" % (path, header))
        for line in f:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "holdout":
                names.append(fields[1])
    if not names:
        raise CheckError("%s names no holdout response" % path)
    return sorted(names)


def digest(corpus, name):
    path = os.path.join(corpus, name)
    if not os.path.isfile(path):
        raise CheckError("%s is missing" % path)
    with open(path, "rb") as f:
        return hashlib.sha256(f.read()).hexdigest()


def read_sums(path):
    if not os.path.exists(path):
        raise CheckError("%s is missing" % path)
    sums = {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("  ")
            if len(fields) != 2 or len(fields[0]) != 64:
                raise CheckError("%s:%d: not a digest line" % (path, number))
            sums[fields[1]] = fields[0]
    if not sums:
        raise CheckError("%s holds no digest" % path)
    return sums


def listing(sums):
    return "".join("%s  %s\n" % (sums[name], name) for name in sorted(sums))


def main():
    parser = argparse.ArgumentParser(description="Compare the holdout part with its committed SHA-256 list.")
    parser.add_argument("--corpus", required=True)
    parser.add_argument("--sums", required=True)
    parser.add_argument("--partial", action="store_true", help="the corpus holds a subset (gen_corpus.py --every)")
    parser.add_argument("--update", action="store_true", help="rewrite the list from a full corpus")
    args = parser.parse_args()

    try:
        names = holdout_files(args.corpus)
        found = {name: digest(args.corpus, name) for name in names}
        if args.update:
            with open(args.sums, "w") as f:
                f.write(NOTE)
                f.write(listing(found))
            print("check_holdout: wrote %d digests, list digest %s" % (
                len(found), hashlib.sha256(listing(found).encode()).hexdigest()))
            return 0

        sums = read_sums(args.sums)
        problems = []
        for name in names:
            if name not in sums:
                problems.append("%s is not in the list" % name)
            elif sums[name] != found[name]:
                problems.append("%s differs: %s, listed %s" % (name, found[name], sums[name]))
        if not args.partial:
            problems += ["%s is listed but absent" % name for name in sorted(set(sums) - set(found))]
    except CheckError as error:
        print("check_holdout: FAIL, %s" % error)
        return 1

    if problems:
        for problem in problems[:20]:
            print("check_holdout: %s" % problem)
        print("check_holdout: FAIL, %d differences between the %d holdout files and %s" % (
            len(problems), len(names), args.sums))
        return 1
    if args.partial:
        print("check_holdout: PASS, %d holdout files of %d listed match" % (len(names), len(sums)))
    else:
        print("check_holdout: PASS, all %d holdout files match, list digest %s" % (
            len(names), hashlib.sha256(listing(found).encode()).hexdigest()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
