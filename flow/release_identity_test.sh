#!/bin/sh
# every identity and flash check must reject a broken input; run by make release-identity-test
set -u
run=$RELEASE_PROOF/seed1
work=$RELEASE_PROOF/broken
rm -rf "$work"
mkdir -p "$work"
failed=0

reject() {
  name=$1
  shift
  if "$@" > "$work/$name.log" 2>&1; then
    echo "FAIL $name was accepted"
    failed=1
  else
    echo "rejected $name: $(tail -n 1 "$work/$name.log")"
  fi
}

changed() {
  cmp -s "$1" "$2" && { echo "FAIL $3: the change did not apply"; failed=1; }
}

# bitstream through ecppack and back through ecpunpack
repack() {
  ecppack --compress --input "$1" --bit "$2.bit" && ecpunpack "$2.bit" "$2.unpacked" > "$2.log" 2>&1 || \
    { echo "FAIL $2: ecppack or ecpunpack failed"; failed=1; }
}

identity="python3 flow/release_identity.py"

# patch: no identity block, or two
reject patch_golden $identity patch "$run/montero-golden.config" "$work/patched.config"
sed 's/^04d 042 053 07f /04d 042 053 001 /' "$run/montero.config" > "$work/two.config"
changed "$run/montero.config" "$work/two.config" patch_two
reject patch_two $identity patch "$work/two.config" "$work/patched.config"
sed 's/^04d 042 053 001 /04d 042 053 000 /' "$run/montero.config" > "$work/none.config"
changed "$run/montero.config" "$work/none.config" patch_none
reject patch_none $identity patch "$work/none.config" "$work/patched.config"

# check: no difference, a second entry, a routing change
reject check_same $identity check "$run/montero.unpacked" "$run/montero.unpacked"
sed 's/^04d 042 053 002 /04d 042 052 002 /' "$run/montero-golden.config" > "$work/second.config"
changed "$run/montero-golden.config" "$work/second.config" check_second
repack "$work/second.config" "$work/second"
reject check_second $identity check "$run/montero.unpacked" "$work/second.unpacked"
awk '!done && /^arc: / { done = 1; next } { print }' "$run/montero-golden.config" > "$work/arc.config"
changed "$run/montero-golden.config" "$work/arc.config" check_arc
repack "$work/arc.config" "$work/arc"
reject check_arc $identity check "$run/montero.unpacked" "$work/arc.unpacked"

# flash image: the copies swapped, and a golden bitstream that boots on to the wrong address
ecpmulti --flashsize 128 --input "$run/montero-golden.bit" --golden "$run/montero.bit" --goldenaddr 0x800000 \
  --input "$run/montero.bit" --address 0xC40000 --output "$work/swapped.bin" > "$work/ecpmulti.log" 2>&1 || \
  { echo "FAIL ecpmulti"; failed=1; }
reject flash_swapped python3 flow/check_flash.py "$work/swapped.bin" --unpack "$work/swapped"
ecpmulti --flashsize 128 --input "$run/montero.bit" --golden "$run/montero-golden.bit" --goldenaddr 0x800000 \
  --input "$run/montero-golden.bit" --address 0xD00000 --output "$work/far.bin" >> "$work/ecpmulti.log" 2>&1 || \
  { echo "FAIL ecpmulti"; failed=1; }
python3 - "$work/far.bin" "$work/chain.bin" <<'PY'
import sys
image = bytearray(open(sys.argv[1], "rb").read().ljust(1 << 24, b"\xff"))
spare = image[0xD00000:0xFFFF00]
image[0xC40000:0xFFFF00] = spare + b"\xff" * (0xFFFF00 - 0xC40000 - len(spare))
open(sys.argv[2], "wb").write(image)
PY
reject flash_chain python3 flow/check_flash.py "$work/chain.bin" --unpack "$work/chain"

# programming file: a dictionary image with a changed byte
python3 - "$RELEASE_PROOF/program.bin" "$work/program.bin" <<'PY'
import sys
image = bytearray(open(sys.argv[1], "rb").read())
image[0x400000 + 20000] ^= 0x01
open(sys.argv[2], "wb").write(image)
PY
reject program_crc python3 flow/check_flash.py "$work/program.bin" --dictionaries

[ "$failed" = 0 ] && echo "release-identity-test: PASS"
exit $failed
