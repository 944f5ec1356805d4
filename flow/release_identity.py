#!/usr/bin/env python3
import argparse
import sys

# the window's page buffer carries these 9-bit entries from 0x100, and the golden copy differs in the last
IDENTITY_ENTRY = 0x100
UPDATE_MARK = [0x4D, 0x42, 0x53, 0x01]
GOLDEN_VALUE = 0x02
ENTRIES = 2048
PER_LINE = 8


class ConfigError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        raise ConfigError(str(error))


def bram_blocks(lines):
    # Each ".bram_init N" line is followed by 256 lines of eight 3-digit hex entries in address order
    # of the x9 port, so entry k sits on line k / 8 of the block, in column k % 8.
    blocks = []
    for number, line in enumerate(lines):
        if not line.startswith(".bram_init"):
            continue
        fields = line.split()
        if len(fields) != 2:
            raise ConfigError(f"line {number + 1}: malformed {line!r}")
        first = number + 1
        rows = lines[first:first + ENTRIES // PER_LINE]
        entries = []
        for offset, row in enumerate(rows):
            tokens = row.split()
            if len(tokens) != PER_LINE:
                raise ConfigError(f"line {first + offset + 1}: block {fields[1]} has {len(tokens)} entries "
                                  f"on a line, expected {PER_LINE}")
            try:
                entries.extend(int(token, 16) for token in tokens)
            except ValueError:
                raise ConfigError(f"line {first + offset + 1}: entry of block {fields[1]} is not hex")
        if len(entries) != ENTRIES:
            raise ConfigError(f"block {fields[1]} has {len(entries)} entries, expected {ENTRIES}")
        blocks.append((fields[1], first, entries))
    return blocks


def entry_place(first, entry):
    return first + entry // PER_LINE, entry % PER_LINE


def identity_block(blocks, mark):
    return [block for block in blocks if block[2][IDENTITY_ENTRY:IDENTITY_ENTRY + len(mark)] == mark]


def patch(args):
    lines = read_lines(args.config)
    blocks = bram_blocks(lines)
    found = identity_block(blocks, UPDATE_MARK)
    if len(found) != 1:
        golden = identity_block(blocks, UPDATE_MARK[:-1] + [GOLDEN_VALUE])
        names = ", ".join(block[0] for block in found) or "none"
        note = f"; {len(golden)} already carry the golden value" if golden else ""
        raise ConfigError(f"{len(found)} of {len(blocks)} .bram_init blocks hold "
                          f"{' '.join(f'{b:02X}' for b in UPDATE_MARK)} at entry {IDENTITY_ENTRY:#x} "
                          f"(blocks: {names}){note}, expected exactly one")

    name, first, _ = found[0]
    entry = IDENTITY_ENTRY + len(UPDATE_MARK) - 1
    row, column = entry_place(first, entry)
    tokens = lines[row].split()
    tokens[column] = f"{GOLDEN_VALUE:03x}"
    lines[row] = " ".join(tokens)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"bram_init {name}: entry {entry:#x} on line {row + 1} set to {GOLDEN_VALUE:02X}")


def check(args):
    update = read_lines(args.update)
    golden = read_lines(args.golden)
    if len(update) != len(golden):
        raise ConfigError(f"{args.update} has {len(update)} lines, {args.golden} {len(golden)}")

    differing = [number for number in range(len(update)) if update[number] != golden[number]]
    for number in differing[:5]:
        print(f"line {number + 1}: {update[number]!r} / {golden[number]!r}")
    if len(differing) != 1:
        raise ConfigError(f"{len(differing)} lines differ, expected exactly one")

    blocks = bram_blocks(update)
    golden_blocks = bram_blocks(golden)
    row = differing[0]
    inside = [(index, block) for index, block in enumerate(blocks)
              if block[1] <= row < block[1] + ENTRIES // PER_LINE]
    if not inside:
        raise ConfigError(f"line {row + 1} lies outside every .bram_init block")
    index, (name, first, entries) = inside[0]
    changed = [k for k in range(ENTRIES) if entries[k] != golden_blocks[index][2][k]]
    if len(changed) != 1:
        raise ConfigError(f"block {name}: {len(changed)} entries differ, expected exactly one")

    entry = changed[0]
    expected = IDENTITY_ENTRY + len(UPDATE_MARK) - 1
    got = golden_blocks[index][2][IDENTITY_ENTRY:IDENTITY_ENTRY + len(UPDATE_MARK)]
    if entry != expected or entries[IDENTITY_ENTRY:expected + 1] != UPDATE_MARK or got[-1] != GOLDEN_VALUE:
        raise ConfigError(f"block {name}: entry {entry:#x} differs, "
                          f"{' '.join(f'{b:02X}' for b in entries[IDENTITY_ENTRY:expected + 1])} against "
                          f"{' '.join(f'{b:02X}' for b in got)}")
    print(f"the copies differ only in entry {entry:#x} of bram_init {name}: "
          f"{entries[entry]:02X} (update) and {got[-1]:02X} (golden)")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("patch", help="write the golden copy of a routed config")
    one.add_argument("config")
    one.add_argument("output")
    one.set_defaults(run=patch)
    two = commands.add_parser("check", help="compare the unpacked update and golden copies")
    two.add_argument("update")
    two.add_argument("golden")
    two.set_defaults(run=check)
    args = parser.parse_args()
    try:
        args.run(args)
    except ConfigError as error:
        print(f"release_identity: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
