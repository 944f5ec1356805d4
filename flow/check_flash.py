#!/usr/bin/env python3
import argparse
import sys

FLASH_BYTES = 16 * 1024 * 1024
PREAMBLE = b"\xff\xff\xbd\xb3"

# flash map: name, offset, size
REGIONS = [
    ("update bitstream", 0x000000, 0x400000),
    ("golden bitstream", 0x400000, 0x400000),
    ("golden dictionary image", 0x800000, 0x40000),
    ("update dictionary image", 0x840000, 0x40000),
    ("spare golden copy", 0xC00000, 0x3FFF00),
    ("jump table", FLASH_BYTES - 256, 256),
]


def used_end(image, start, limit):
    # offset after the last byte that is not erased flash
    end = limit
    while end > start and image[end - 1] == 0xFF:
        end -= 1
    return end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("image", help="flash image written by ecpmulti")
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
    for name, offset, size in REGIONS:
        used = used_end(image, offset, offset + size) - offset
        print(f"{name:<26} {offset:#9x} {size:#9x} {used:#9x}")

    # each bitstream starts in the first 1 KB of its slot and ends inside it
    for name, offset, size in REGIONS[:2] + REGIONS[4:5]:
        slot = image[offset:offset + size]
        start = slot.find(PREAMBLE, 0, 1024)
        if start < 0:
            failures.append(f"{name}: no bitstream preamble in the first 1 KB at {offset:#x}")
            continue
        if image[offset + size:offset + size + 1024].find(PREAMBLE) == 0:
            failures.append(f"{name}: runs into the next region")

    # dictionary slots are left erased for the image builder
    for name, offset, size in REGIONS[2:4]:
        if used_end(image, offset, offset + size) != offset:
            failures.append(f"{name}: not erased at {offset:#x}")

    # the jump table sends a failed configuration to the golden slot with READ (0x03)
    table = image[FLASH_BYTES - 256:]
    jump = table.find(PREAMBLE)
    golden = REGIONS[1][1]
    command = bytes([0x7E, 0, 0, 0, 0x03]) + golden.to_bytes(3, "big")
    if jump < 0:
        failures.append("jump table: no preamble in the last 256 bytes")
    elif table.find(command, jump) < 0:
        failures.append(f"jump table: no jump to {golden:#x} ({command.hex()})")
    else:
        print(f"jump table at {FLASH_BYTES - 256 + jump:#x} jumps to {golden:#x}")

    # nothing else outside the map
    covered = sorted((offset, offset + size) for _, offset, size in REGIONS)
    position = 0
    for start, end in covered:
        if used_end(image, position, start) != position:
            failures.append(f"data between {position:#x} and {start:#x}, outside the flash map")
        position = end

    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
