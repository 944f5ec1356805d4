#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import zlib

from release_identity import ConfigError, IDENTITY_ENTRY, UPDATE_MARK, GOLDEN_VALUE, bram_blocks, identity_block

FLASH_BYTES = 16 * 1024 * 1024
PREAMBLE = b"\xff\xff\xbd\xb3"
IMAGE_MAGIC = b"MBRD"
IMAGE_BYTES = 146948

# flash map: name, offset, size, contents
REGIONS = [
    ("update bitstream", 0x000000, 0x400000, "bitstream"),
    ("update dictionary image", 0x400000, 0x40000, "dictionary"),
    ("unused", 0x440000, 0x3C0000, "erased"),
    ("golden bitstream", 0x800000, 0x400000, "bitstream"),
    ("golden dictionary image", 0xC00000, 0x40000, "dictionary"),
    ("spare golden copy", 0xC40000, 0x3BFF00, "bitstream"),
    ("jump table", 0xFFFF00, 0x100, "jump"),
]
GOLDEN = 0x800000

# next boot address that ecpmulti writes into each bitstream, and the identity value it carries
CHAIN = {
    "update bitstream": (0x800000, UPDATE_MARK[-1]),
    "golden bitstream": (0xC40000, GOLDEN_VALUE),
    "spare golden copy": (0x000000, GOLDEN_VALUE),
}


def used_end(image, start, limit):
    # offset after the last byte that is not erased flash
    end = limit
    while end > start and image[end - 1] == 0xFF:
        end -= 1
    return end


def image_problem(data):
    if data[:4] != IMAGE_MAGIC:
        return "no image magic"
    if int.from_bytes(data[8:12], "big") != IMAGE_BYTES:
        return f"length field {int.from_bytes(data[8:12], 'big')}"
    stored = int.from_bytes(data[IMAGE_BYTES - 4:IMAGE_BYTES], "big")
    if zlib.crc32(data[:IMAGE_BYTES - 4]) != stored:
        return "CRC mismatch"
    return None


def unpack(image, name, offset, size, work):
    # ecpunpack takes a .bit file, so the slot gets an empty comment header
    used = used_end(image, offset, offset + size)
    bit = os.path.join(work, name.replace(" ", "_") + ".bit")
    config = bit[:-4] + ".config"
    with open(bit, "wb") as handle:
        handle.write(b"\xff\x00\x00\xff" + image[offset:used])
    result = subprocess.run(["ecpunpack", bit, config], stdout=subprocess.DEVNULL, stderr=subprocess.PIPE,
                            text=True)
    if result.returncode != 0:
        raise ConfigError(f"ecpunpack of the {name} failed: {result.stderr.strip().splitlines()[-1:]}")
    with open(config) as handle:
        lines = handle.read().split("\n")
    boot = 0
    for line in lines:
        if line.startswith("word: BOOTADDR "):
            boot = int(line.split()[2], 2) << 16
    return boot, bram_blocks(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("image", help="flash image written by ecpmulti")
    parser.add_argument("--dictionaries", action="store_true",
                        help="the programming file: both dictionary slots hold an image that passes its CRC")
    parser.add_argument("--unpack", metavar="DIR",
                        help="unpack each bitstream into DIR and check its boot address and identity entry")
    args = parser.parse_args()

    try:
        with open(args.image, "rb") as image_file:
            image = image_file.read()
    except OSError as error:
        print(f"check_flash: {error}", file=sys.stderr)
        return 2

    failures = []
    if len(image) > FLASH_BYTES:
        failures.append(f"image is {len(image)} bytes, the flash {FLASH_BYTES}")
    image = image.ljust(FLASH_BYTES, b"\xff")

    print(f"{'region':<26} {'offset':>9} {'size':>9} {'used':>9}")
    for name, offset, size, _ in REGIONS:
        used = used_end(image, offset, offset + size) - offset
        print(f"{name:<26} {offset:#9x} {size:#9x} {used:#9x}")

    # the map tiles the flash
    position = 0
    for name, offset, size, _ in REGIONS:
        if offset != position:
            failures.append(f"{name} starts at {offset:#x}, expected {position:#x}")
        position = offset + size
    if position != FLASH_BYTES:
        failures.append(f"the map ends at {position:#x}")

    for name, offset, size, contents in REGIONS:
        if contents == "bitstream":
            # each bitstream starts in the first 1 KB of its slot; one too long runs into the next region
            if image[offset:offset + size].find(PREAMBLE, 0, 1024) < 0:
                failures.append(f"{name}: no bitstream preamble in the first 1 KB at {offset:#x}")
        elif contents == "dictionary" and args.dictionaries:
            problem = image_problem(image[offset:offset + IMAGE_BYTES])
            if problem:
                failures.append(f"{name}: {problem} at {offset:#x}")
            elif used_end(image, offset + IMAGE_BYTES, offset + size) != offset + IMAGE_BYTES:
                failures.append(f"{name}: data after the image")
        elif contents in ("dictionary", "erased"):
            if used_end(image, offset, offset + size) != offset:
                failures.append(f"{name}: not erased at {offset:#x}")

    # the jump table sends a failed configuration to the golden slot with READ (0x03)
    table = image[FLASH_BYTES - 256:]
    jump = table.find(PREAMBLE)
    command = bytes([0x7E, 0, 0, 0, 0x03]) + GOLDEN.to_bytes(3, "big")
    if jump < 0:
        failures.append("jump table: no preamble in the last 256 bytes")
    elif table.find(command, jump) < 0:
        failures.append(f"jump table: no jump to {GOLDEN:#x} ({command.hex()})")
    else:
        print(f"jump table at {FLASH_BYTES - 256 + jump:#x} jumps to {GOLDEN:#x}")

    if args.unpack:
        os.makedirs(args.unpack, exist_ok=True)
        for name, offset, size, contents in REGIONS:
            if contents != "bitstream":
                continue
            expected_boot, expected_value = CHAIN[name]
            try:
                boot, blocks = unpack(image, name, offset, size, args.unpack)
            except (ConfigError, OSError) as error:
                failures.append(f"{name}: {error}")
                continue
            mark = UPDATE_MARK[:-1] + [expected_value]
            found = identity_block(blocks, mark)
            print(f"{name} at {offset:#08x}: BOOTADDR {boot:#08x}, "
                  f"{len(found)} block with {' '.join(f'{b:02X}' for b in mark)} at entry {IDENTITY_ENTRY:#x}")
            if boot != expected_boot:
                failures.append(f"{name}: BOOTADDR {boot:#x}, expected {expected_boot:#x}")
            if len(found) != 1:
                failures.append(f"{name}: {len(found)} identity blocks ending in {expected_value:02X}, expected one")

    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
